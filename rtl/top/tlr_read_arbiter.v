module tlr_read_arbiter (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,
  input  wire [3:0]   mreq_valid,
  input  wire [3:0]   mreq_kind,
  input  wire [23:0]  mreq_index,
  input  wire [7:0]   mreq_group,
  output reg  [3:0]   mreq_credit,
  input  wire [3:0]   req_valid,
  input  wire [7:0]   req_kind,
  input  wire [63:0]  req_offset,
  input  wire [7:0]   req_group,
  input  wire [19:0]  req_tag,
  output reg  [3:0]   req_credit,
  input  wire [119:0] context_tree_base,
  input  wire [139:0] context_index_base,
  input  wire [139:0] context_vertex_base,
  output wire         lookup_valid,
  output wire [1:0]   lookup_slice,
  output wire [34:0]  lookup_line,
  output wire [1:0]   lookup_lane,
  input  wire         lookup_block,
  input  wire [3:0]   entry_needs_issue,
  input  wire [139:0] entry_line,
  output wire [3:0]   fill_issue,
  output wire         fill_valid,
  output wire [1:0]   fill_entry,
  output wire         fill_error,
  output wire [255:0] fill_data,
  output wire         m_axi_arvalid,
  input  wire         m_axi_arready,
  output wire [39:0]  m_axi_araddr,
  output wire [7:0]   m_axi_arid,
  input  wire         m_axi_rvalid,
  output wire         m_axi_rready,
  input  wire [255:0] m_axi_rdata,
  input  wire [7:0]   m_axi_rid,
  input  wire [1:0]   m_axi_rresp,
  output reg  [3:0]   rsp_valid,
  output reg  [4:0]   rsp_tag,
  output reg          rsp_error,
  output reg  [255:0] rsp_data,
  output wire         read_beat,
  output wire         error_valid,
  output wire [7:0]   error_rid,
  output wire         error_fill
);

  localparam [1:0] KIND_LEAF  = 2'd0;
  localparam [1:0] KIND_INDEX = 2'd1;
  localparam [2:0] SOURCE_FILL = 3'd4;

  wire reset;

  assign reset = ~rst_n;

  genvar k;

  // request queues, pushed straight from the slice ports
  wire [3:0]  mask_head_valid;
  wire [35:0] mask_head;
  wire [3:0]  mask_pop;
  wire [3:0]  read_head_valid;
  wire [99:0] read_head;
  wire [3:0]  read_pop;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_queue
      tlr_mask_queue #(
        .WIDTH(9)
      ) u_mask_queue (
        .clk       (clk),
        .reset     (reset),
        .push      (mreq_valid[k]),
        .push_data ({mreq_kind[k], mreq_index[k*6 +: 6], mreq_group[k*2 +: 2]}),
        .pop       (mask_pop[k]),
        .head_valid(mask_head_valid[k]),
        .head_data (mask_head[k*9 +: 9])
      );

      tlr_read_queue #(
        .WIDTH(25)
      ) u_read_queue (
        .clk       (clk),
        .reset     (reset),
        .push      (req_valid[k]),
        .push_data ({req_kind[k*2 +: 2], req_offset[k*16 +: 16], req_group[k*2 +: 2], req_tag[k*5 +: 5]}),
        .pop       (read_pop[k]),
        .head_valid(read_head_valid[k]),
        .head_data (read_head[k*25 +: 25])
      );
    end
  endgenerate

  // credits back to the slices
  always @(posedge clk) begin
    if (reset) begin
      mreq_credit <= 4'b0000;
      req_credit  <= 4'b0000;
    end else begin
      mreq_credit <= mask_pop;
      req_credit  <= read_pop;
    end
  end

  // mask grant: one lookup a cycle unless a fill holds the cache macros
  wire [3:0] mask_grant;
  wire       mask_advance;
  reg  [8:0] mask_selected;
  reg  [1:0] mask_slice;
  integer    m;

  assign mask_advance = ~lookup_block;

  tlr_round_robin #(
    .WIDTH(4)
  ) u_mask_select (
    .clk    (clk),
    .reset  (reset),
    .request(mask_head_valid),
    .advance(mask_advance),
    .grant  (mask_grant)
  );

  always @(*) begin
    mask_selected = 9'd0;
    mask_slice    = 2'd0;
    for (m = 0; m < 4; m = m + 1) begin
      if (mask_grant[m]) begin
        mask_selected = mask_head[m*9 +: 9];
        mask_slice    = m[1:0];
      end
    end
  end

  assign mask_pop = mask_grant & {4{mask_advance}};

  // mask word w (0 root, m+1 middle mask m) is in tree line w>>2, lane w&3
  wire        mask_kind;
  wire [5:0]  mask_index;
  wire [1:0]  mask_group;
  wire [6:0]  mask_word;
  wire [29:0] mask_tree_base;

  assign mask_kind      = mask_selected[8];
  assign mask_index     = mask_selected[7:2];
  assign mask_group     = mask_selected[1:0];
  assign mask_word      = mask_kind ? ({1'b0, mask_index} + 7'd1) : 7'd0;
  assign mask_tree_base = context_tree_base[mask_group*30 +: 30];

  assign lookup_valid = (|mask_head_valid) & mask_advance;
  assign lookup_slice = mask_slice;
  assign lookup_line  = {mask_tree_base, mask_word[6:2]};
  assign lookup_lane  = mask_word[1:0];

  // read grant over the four slices and the cache fills (source 4)
  wire [4:0]  read_request;
  wire [4:0]  read_grant;
  wire        read_advance;
  wire        fill_request;
  wire [3:0]  fill_choice;
  wire [1:0]  fill_choice_entry;
  reg  [24:0] read_selected;
  reg  [2:0]  read_source;
  integer     r;

  assign fill_request      = |entry_needs_issue;
  assign fill_choice       = entry_needs_issue & (~entry_needs_issue + 4'd1);
  assign fill_choice_entry = {fill_choice[3] | fill_choice[2], fill_choice[3] | fill_choice[1]};
  assign read_request      = {fill_request, read_head_valid};

  tlr_round_robin #(
    .WIDTH(5)
  ) u_read_select (
    .clk    (clk),
    .reset  (reset),
    .request(read_request),
    .advance(read_advance),
    .grant  (read_grant)
  );

  always @(*) begin
    read_selected = {KIND_LEAF, 16'd0, 2'd0, 3'd0, fill_choice_entry};
    read_source   = SOURCE_FILL;
    for (r = 0; r < 4; r = r + 1) begin
      if (read_grant[r]) begin
        read_selected = read_head[r*25 +: 25];
        read_source   = r[2:0];
      end
    end
  end

  assign read_pop   = read_grant[3:0] & {4{read_advance}};
  assign fill_issue = fill_choice & {4{read_grant[4] & read_advance}};

  // address pipeline: grant, base select and low add, high increment
  reg         stage1_valid;
  reg  [2:0]  stage1_source;
  reg  [1:0]  stage1_kind;
  reg  [15:0] stage1_offset;
  reg  [1:0]  stage1_group;
  reg  [4:0]  stage1_tag;
  reg         stage2_valid;
  reg  [7:0]  stage2_id;
  reg  [20:0] stage2_high;
  reg         stage2_carry;
  reg  [13:0] stage2_low;
  reg  [1:0]  buffer_valid;
  reg         write_pointer;
  reg         read_pointer;
  reg  [7:0]  buffer_id0;
  reg  [7:0]  buffer_id1;
  reg  [34:0] buffer_line0;
  reg  [34:0] buffer_line1;
  wire        buffer_full;
  wire        stage2_ready;
  wire        stage1_ready;
  wire        push;
  wire        pop;

  // stalls come only from the registered buffer state, never from ARREADY,
  // so the grant and the queue pops do not wait on the port input.
  assign buffer_full  = &buffer_valid;
  assign stage2_ready = ~stage2_valid | ~buffer_full;
  assign stage1_ready = ~stage1_valid | stage2_ready;
  assign read_advance = (|read_request) & stage1_ready;
  assign push         = stage2_valid & ~buffer_full;

  always @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else if (stage1_ready) begin
      stage1_valid <= |read_request;
    end
  end

  always @(posedge clk) begin
    if (read_advance) begin
      stage1_source <= read_source;
      stage1_kind   <= read_selected[24:23];
      stage1_offset <= read_selected[22:7];
      stage1_group  <= read_selected[6:5];
      stage1_tag    <= read_selected[4:0];
    end
  end

  // base and addend in 32-byte units
  reg  [34:0] base;
  reg  [13:0] addend;
  wire [14:0] low_sum;

  always @(*) begin
    if (stage1_source == SOURCE_FILL) begin
      base   = entry_line[stage1_tag[1:0]*35 +: 35];
      addend = 14'd0;
    end else if (stage1_kind == KIND_LEAF) begin
      base   = {context_tree_base[stage1_group*30 +: 30], 5'd0};
      addend = {2'd0, stage1_offset[11:0]} + 14'd32;
    end else if (stage1_kind == KIND_INDEX) begin
      base   = context_index_base[stage1_group*35 +: 35];
      addend = stage1_offset[15:2];
    end else begin
      base   = context_vertex_base[stage1_group*35 +: 35];
      addend = stage1_offset[15:2];
    end
  end

  assign low_sum = {1'b0, base[13:0]} + {1'b0, addend};

  always @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else if (stage2_ready) begin
      stage2_valid <= stage1_valid;
    end
  end

  always @(posedge clk) begin
    if (stage2_ready && stage1_valid) begin
      stage2_id    <= {stage1_source, stage1_tag};
      stage2_high  <= base[34:14];
      stage2_carry <= low_sum[14];
      stage2_low   <= low_sum[13:0];
    end
  end

  // AR output: two registers, the one under the read pointer is presented
  // and held stable until ARREADY, the other takes the next push
  wire [34:0] stage2_line;

  assign stage2_line = {stage2_high + {20'd0, stage2_carry}, stage2_low};
  assign pop         = buffer_valid[read_pointer] & m_axi_arready;

  always @(posedge clk) begin
    if (reset) begin
      buffer_valid  <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      buffer_valid  <= (buffer_valid & ~({1'b0, pop} << read_pointer)) | ({1'b0, push} << write_pointer);
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
    end
  end

  always @(posedge clk) begin
    if (push && !write_pointer) begin
      buffer_id0   <= stage2_id;
      buffer_line0 <= stage2_line;
    end
    if (push && write_pointer) begin
      buffer_id1   <= stage2_id;
      buffer_line1 <= stage2_line;
    end
  end

  assign m_axi_arvalid = buffer_valid[read_pointer];
  assign m_axi_araddr  = {(read_pointer ? buffer_line1 : buffer_line0), 5'd0};
  assign m_axi_arid    = read_pointer ? buffer_id1 : buffer_id0;

  // R input register, ready whenever out of reset
  reg         ready;
  reg         beat_valid;
  reg  [7:0]  beat_id;
  reg  [1:0]  beat_resp;
  reg  [255:0] beat_data;
  wire [2:0]  beat_source;
  wire        beat_error;

  always @(posedge clk) begin
    if (reset) begin
      ready      <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      ready      <= 1'b1;
      beat_valid <= m_axi_rvalid & ready;
    end
  end

  always @(posedge clk) begin
    beat_id   <= m_axi_rid;
    beat_resp <= m_axi_rresp;
    beat_data <= m_axi_rdata;
  end

  assign m_axi_rready = ready;
  assign beat_source  = beat_id[7:5];
  assign beat_error   = beat_resp[1];

  // route by RID source: slices to the response broadcast, 4 to the cache
  wire slice_beat;
  wire rsp_clk;

  assign slice_beat = beat_valid & ~beat_source[2];

  always @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 4'b0000;
    end else begin
      rsp_valid <= {4{slice_beat}} & (4'b0001 << beat_source[1:0]);
    end
  end

  tlr_clock_gate u_rsp_gate (
    .clk        (clk),
    .enable     (slice_beat | reset),
    .test_enable(test_enable),
    .gated_clk  (rsp_clk)
  );

  always @(posedge rsp_clk) begin
    rsp_tag   <= beat_id[4:0];
    rsp_error <= beat_error;
    rsp_data  <= beat_data;
  end

  assign fill_valid = beat_valid & (beat_source == SOURCE_FILL);
  assign fill_entry = beat_id[1:0];
  assign fill_error = beat_error;
  assign fill_data  = beat_data;

  // events for the register file
  assign read_beat   = beat_valid;
  assign error_valid = beat_valid & beat_error;
  assign error_rid   = beat_id;
  assign error_fill  = beat_source == SOURCE_FILL;

endmodule
