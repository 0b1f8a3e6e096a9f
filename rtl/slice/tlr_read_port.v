module tlr_read_port (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_enable,

  output reg          req_valid,
  output reg  [1:0]   req_kind,
  output reg  [15:0]  req_offset,
  output reg  [1:0]   req_group,
  output reg  [4:0]   req_tag,
  input  wire         req_credit,

  input  wire         rsp_valid,
  input  wire [4:0]   rsp_tag,
  input  wire         rsp_error,
  input  wire [255:0] rsp_data,

  input  wire         vertex_valid,
  input  wire [15:0]  vertex_index,
  input  wire [7:0]   vertex_triangle,
  input  wire [8:0]   vertex_position,
  input  wire [1:0]   vertex_group,
  output wire         vertex_grant,

  input  wire         index_valid,
  input  wire [15:0]  index_primitive,
  input  wire [5:0]   index_entry,
  input  wire [1:0]   index_group,
  output wire         index_grant,

  input  wire         leaf_valid,
  input  wire [11:0]  leaf_offset,
  input  wire [4:0]   leaf_slot,
  input  wire [3:0]   leaf_bin,
  input  wire [1:0]   leaf_group,
  output wire         leaf_grant,

  output wire         leaf_fill_valid,
  output wire [4:0]   leaf_fill_slot,
  output wire [27:0]  leaf_fill_data,

  output wire         index_fill_valid,
  output wire [5:0]   index_fill_entry,
  output wire         index_fill_error,
  output wire [63:0]  index_fill_data,

  output wire         vertex_fill_valid,
  output wire [8:0]   vertex_fill_position,
  output wire [7:0]   vertex_fill_triangle,
  output wire         vertex_fill_error,
  output wire [63:0]  vertex_fill_data,

  input  wire [7:0]   head_triangle,
  output reg          head_pending
);

  localparam [1:0] KIND_LEAF = 2'd0;
  localparam [1:0] KIND_INDEX = 2'd1;
  localparam [1:0] KIND_VERTEX = 2'd2;
  localparam TAGS = 32;
  localparam ENTRY_BITS = 27;

  genvar entry_index;

  // port registers
  reg         req_credit_q;
  reg         rsp_valid_q;
  reg [4:0]   rsp_tag_q;
  reg         rsp_error_q;
  reg [255:0] rsp_data_q;

  always @(posedge clk) begin
    if (reset) begin
      req_credit_q <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      req_credit_q <= req_credit;
      rsp_valid_q <= rsp_valid;
    end
  end

  always @(posedge clk) begin
    rsp_tag_q <= rsp_tag;
    rsp_error_q <= rsp_error;
    rsp_data_q <= rsp_data;
  end

  // free tag and credit
  reg  [TAGS-1:0] tag_busy;
  reg  [2:0]      credit_count;
  wire            tag_found = tag_busy != {TAGS{1'b1}};
  wire [4:0]      tag_free;
  wire [TAGS-1:0] tag_free_onehot;
  wire            tag_many;
  reg             tag_available;
  reg             credit_available;

  tlr_find_first #(
    .WIDTH      (TAGS),
    .INDEX_WIDTH(5)
  ) u_tag_find (
    .mask    (~tag_busy),
    .index   (tag_free),
    .first   (tag_free_onehot),
    .multiple(tag_many)
  );

  // Later pipeline stages win (vertex, index, leaf), so the stages that free resources
  // are never starved by the walker.
  wire can_issue = tag_available & credit_available;

  assign vertex_grant = can_issue & vertex_valid;
  assign index_grant = can_issue & index_valid & !vertex_valid;
  assign leaf_grant = can_issue & leaf_valid & !vertex_valid & !index_valid;

  wire grant = vertex_grant | index_grant | leaf_grant;

  // request port registers
  always @(posedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
      req_kind <= KIND_LEAF;
      req_offset <= 16'd0;
      req_group <= 2'd0;
      req_tag <= 5'd0;
    end else begin
      req_valid <= grant;
      if (grant) begin
        req_tag <= tag_free;
        if (vertex_valid) begin
          req_kind <= KIND_VERTEX;
          req_offset <= vertex_index;
          req_group <= vertex_group;
        end else if (index_valid) begin
          req_kind <= KIND_INDEX;
          req_offset <= index_primitive;
          req_group <= index_group;
        end else begin
          req_kind <= KIND_LEAF;
          req_offset <= {4'd0, leaf_offset};
          req_group <= leaf_group;
        end
      end
    end
  end

  // tag table entry
  reg [ENTRY_BITS-1:0] write_entry;

  always @(*) begin
    if (vertex_valid) begin
      write_entry = {KIND_VERTEX, vertex_triangle, 6'd0, vertex_index[1:0], vertex_position};
    end else if (index_valid) begin
      write_entry = {KIND_INDEX, index_primitive, 3'd0, index_entry};
    end else begin
      write_entry = {KIND_LEAF, 4'd0, leaf_offset, leaf_bin, leaf_slot};
    end
  end

  wire [TAGS*ENTRY_BITS-1:0] table_flat;

  generate
    for (entry_index = 0; entry_index < TAGS; entry_index = entry_index + 1) begin : g_tag
      wire                  entry_clk;
      reg  [ENTRY_BITS-1:0] entry;

      tlr_clock_gate u_gate (
        .clk        (clk),
        .enable     ((grant & tag_free_onehot[entry_index]) | reset),
        .test_enable(test_enable),
        .gated_clk  (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= write_entry;
      end

      assign table_flat[ENTRY_BITS*entry_index +: ENTRY_BITS] = entry;
    end
  endgenerate

  // pending vertex reads of the output head
  always @(*) begin
    head_pending = 1'b0;
    for (int tag = 0; tag < TAGS; tag = tag + 1) begin
      if (tag_busy[tag] && (table_flat[ENTRY_BITS*tag+25 +: 2] == KIND_VERTEX)) begin
        if (table_flat[ENTRY_BITS*tag+17 +: 8] == head_triangle) begin
          head_pending = 1'b1;
        end
      end
    end
  end

  // response lookup
  reg [ENTRY_BITS-1:0] response_entry;

  always @(*) begin
    response_entry = {ENTRY_BITS{1'b0}};
    for (int tag = 0; tag < TAGS; tag = tag + 1) begin
      if (rsp_tag_q == tag[4:0]) begin
        response_entry = response_entry | table_flat[ENTRY_BITS*tag +: ENTRY_BITS];
      end
    end
  end

  wire [1:0]  response_kind = response_entry[26:25];
  wire [15:0] response_offset = response_entry[24:9];
  wire [8:0]  response_destination = response_entry[8:0];
  wire [3:0]  response_bin = response_destination[8:5];
  wire [1:0]  response_lane = response_offset[1:0];

  // reduce the leaf word to one bin column
  reg [15:0] response_coverage;

  always @(*) begin
    for (int lane_primitive = 0; lane_primitive < 16; lane_primitive = lane_primitive + 1) begin
      response_coverage[lane_primitive] = rsp_data_q[16*lane_primitive + {28'd0, response_bin}] & !rsp_error_q;
    end
  end

  reg [63:0] response_lane_data;

  always @(*) begin
    case (response_lane)
      2'd0: response_lane_data = rsp_data_q[63:0];
      2'd1: response_lane_data = rsp_data_q[127:64];
      2'd2: response_lane_data = rsp_data_q[191:128];
      default: response_lane_data = rsp_data_q[255:192];
    endcase
  end

  reg [63:0] response_fill_data;

  always @(*) begin
    if (response_kind == KIND_LEAF) begin
      response_fill_data = {36'd0, response_offset[11:0], response_coverage};
    end else if (response_kind == KIND_INDEX) begin
      response_fill_data = {response_offset, response_lane_data[47:0]};
    end else begin
      response_fill_data = response_lane_data;
    end
  end

  // fill stage
  reg        fill_valid;
  reg [1:0]  fill_kind;
  reg        fill_error;
  reg [4:0]  fill_tag;
  reg [8:0]  fill_destination;
  reg [7:0]  fill_triangle;
  reg [63:0] fill_data;
  wire       fill_clk;

  always @(posedge clk) begin
    if (reset) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= rsp_valid_q;
    end
  end

  always @(posedge clk) begin
    fill_kind <= response_kind;
    fill_error <= rsp_error_q;
    fill_tag <= rsp_tag_q;
    fill_destination <= response_destination;
    fill_triangle <= response_offset[15:8];
  end

  tlr_clock_gate u_fill_gate (
    .clk        (clk),
    .enable     (rsp_valid_q | reset),
    .test_enable(test_enable),
    .gated_clk  (fill_clk)
  );

  always @(posedge fill_clk) begin
    fill_data <= response_fill_data;
  end

  // A tag stays busy until its fill is written, so the output stage never reads a record
  // before it is in its bank.
  reg [TAGS-1:0] tag_release;

  always @(*) begin
    tag_release = {TAGS{1'b0}};
    for (int tag = 0; tag < TAGS; tag = tag + 1) begin
      if (fill_valid && (fill_tag == tag[4:0])) begin
        tag_release[tag] = 1'b1;
      end
    end
  end

  // Tag and credit availability are registered to keep the grant two gates from a flop.
  wire [2:0] credit_next = credit_count - {2'd0, grant} + {2'd0, req_credit_q};
  wire       tag_left = tag_many | !grant | (tag_release != {TAGS{1'b0}});

  always @(posedge clk) begin
    if (reset) begin
      tag_busy <= {TAGS{1'b0}};
      tag_available <= 1'b1;
      credit_count <= 3'd4;
      credit_available <= 1'b1;
    end else begin
      tag_busy <= (tag_busy | (tag_free_onehot & {TAGS{grant}})) & ~tag_release;
      tag_available <= (tag_found & tag_left) | (tag_release != {TAGS{1'b0}});
      credit_count <= credit_next;
      credit_available <= credit_next != 3'd0;
    end
  end

  assign leaf_fill_valid = fill_valid & (fill_kind == KIND_LEAF);
  assign leaf_fill_slot = fill_destination[4:0];
  assign leaf_fill_data = fill_data[27:0];

  assign index_fill_valid = fill_valid & (fill_kind == KIND_INDEX);
  assign index_fill_entry = fill_destination[5:0];
  assign index_fill_error = fill_error;
  assign index_fill_data = fill_data;

  assign vertex_fill_valid = fill_valid & (fill_kind == KIND_VERTEX);
  assign vertex_fill_position = fill_destination;
  assign vertex_fill_triangle = fill_triangle;
  assign vertex_fill_error = fill_error;
  assign vertex_fill_data = fill_data;

endmodule
