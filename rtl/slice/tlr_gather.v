module tlr_gather (
  input  wire        clk,
  input  wire        reset,
  input  wire        test_enable,

  input  wire        retire_valid,
  input  wire [15:0] retire_primitive,
  input  wire [47:0] retire_vertices,
  input  wire        retire_last,
  input  wire        retire_empty,
  output wire        gather_ready,

  input  wire [1:0]  bin_group,
  output wire        bin_advance,

  output wire        vertex_valid,
  output reg  [15:0] vertex_index,
  output wire [7:0]  vertex_triangle,
  output wire [8:0]  vertex_position,
  output wire [1:0]  vertex_group,
  input  wire        vertex_grant,

  input  wire        slot_available,
  output wire        commit_valid,
  output wire [7:0]  commit_triangle,
  output wire [15:0] commit_primitive,
  output wire        commit_last,
  output wire        commit_empty
);

  localparam [7:0] LAST_TRIANGLE = 8'd169;
  localparam [8:0] LAST_POSITION = 9'd507;

  // Two triangles are held, the one being gathered and the next retired one, so the reorder
  // buffer can retire while the current triangle still issues its reads.
  reg        triangle_valid;
  reg [15:0] triangle_primitive;
  reg [47:0] triangle_vertices;
  reg        triangle_last;
  reg        triangle_empty;
  reg        waiting_valid;
  reg [15:0] waiting_primitive;
  reg [47:0] waiting_vertices;
  reg        waiting_last;
  reg        waiting_empty;
  reg [1:0]  vertex_number;
  wire       commit;
  wire       triangle_clk;
  wire       waiting_clk;

  wire triangle_load = (commit | !triangle_valid) & (waiting_valid | retire_valid);
  wire waiting_load = retire_valid & (waiting_valid | (triangle_valid & !commit));

  tlr_clock_gate u_triangle_gate (
    .clk        (clk),
    .enable     (triangle_load | reset),
    .test_enable(test_enable),
    .gated_clk  (triangle_clk)
  );

  tlr_clock_gate u_waiting_gate (
    .clk        (clk),
    .enable     (waiting_load | reset),
    .test_enable(test_enable),
    .gated_clk  (waiting_clk)
  );

  always @(posedge triangle_clk) begin
    if (waiting_valid) begin
      triangle_primitive <= waiting_primitive;
      triangle_vertices <= waiting_vertices;
      triangle_last <= waiting_last;
      triangle_empty <= waiting_empty;
    end else begin
      triangle_primitive <= retire_primitive;
      triangle_vertices <= retire_vertices;
      triangle_last <= retire_last;
      triangle_empty <= retire_empty;
    end
  end

  always @(posedge waiting_clk) begin
    waiting_primitive <= retire_primitive;
    waiting_vertices <= retire_vertices;
    waiting_last <= retire_last;
    waiting_empty <= retire_empty;
  end

  // Triangle t owns records 3t to 3t+2 of a 510-record ring, and record r sits in bank r mod 4,
  // so the three records of a triangle are always in three different banks.
  reg [7:0] alloc_triangle;
  reg [8:0] alloc_position;

  assign vertex_valid = triangle_valid & !triangle_empty & slot_available;
  assign vertex_triangle = alloc_triangle;
  assign vertex_position = alloc_position + {7'd0, vertex_number};
  assign vertex_group = bin_group;

  always @(*) begin
    case (vertex_number)
      2'd0: vertex_index = triangle_vertices[15:0];
      2'd1: vertex_index = triangle_vertices[31:16];
      default: vertex_index = triangle_vertices[47:32];
    endcase
  end

  // commit
  assign commit = triangle_valid & slot_available & (triangle_empty | (vertex_grant & (vertex_number == 2'd2)));

  // A retire reaches this stage two edges after it is granted, and at most one is in flight,
  // so a free waiting entry is enough.
  assign gather_ready = !waiting_valid;
  assign bin_advance = commit & triangle_last;
  assign commit_valid = commit;
  assign commit_triangle = alloc_triangle;
  assign commit_primitive = triangle_primitive;
  assign commit_last = triangle_last;
  assign commit_empty = triangle_empty;

  always @(posedge clk) begin
    if (reset) begin
      triangle_valid <= 1'b0;
      waiting_valid <= 1'b0;
      vertex_number <= 2'd0;
      alloc_triangle <= 8'd0;
      alloc_position <= 9'd0;
    end else begin
      triangle_valid <= triangle_load | (triangle_valid & !commit);
      waiting_valid <= waiting_load | (waiting_valid & !commit);

      if (commit) begin
        vertex_number <= 2'd0;
      end else if (vertex_grant) begin
        vertex_number <= vertex_number + 2'd1;
      end

      if (commit) begin
        alloc_triangle <= (alloc_triangle == LAST_TRIANGLE) ? 8'd0 : alloc_triangle + 8'd1;
        alloc_position <= (alloc_position == LAST_POSITION) ? 9'd0 : alloc_position + 9'd3;
      end
    end
  end

endmodule
