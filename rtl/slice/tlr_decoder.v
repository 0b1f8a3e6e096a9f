module tlr_decoder #(
  parameter PRIMS_PER_CYCLE = 16
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        test_enable,

  input  wire        head_valid,
  input  wire        head_marker,
  input  wire [15:0] head_coverage,
  input  wire [11:0] head_leaf,
  output wire        head_pop,

  output reg         hit_valid,
  output reg         hit_marker,
  output reg         hit_last,
  output reg  [15:0] hit_primitive,
  input  wire        hit_pop
);

  localparam WIDTH = PRIMS_PER_CYCLE;
  localparam PASSES = (16 + WIDTH - 1) / WIDTH;
  localparam ROWS = 4;
  localparam ROW_BITS = 4 * WIDTH + 20;
  localparam [31:0] WIDTH_VALUE = WIDTH;

  genvar row_index;

  // input register
  reg        input_valid;
  reg        input_marker;
  reg        input_pass;
  reg [15:0] input_coverage;
  reg [11:0] input_leaf;

  reg  compact_valid;
  wire compact_advance;

  wire input_last_pass = input_marker | input_pass | (PASSES == 1);
  wire compact_take = input_valid & (!compact_valid | compact_advance);
  wire input_done = compact_take & input_last_pass;

  assign head_pop = head_valid & (!input_valid | input_done);

  always @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_pass <= 1'b0;
    end else begin
      if (head_pop) begin
        input_valid <= 1'b1;
      end else if (input_done) begin
        input_valid <= 1'b0;
      end

      if (head_pop | input_done) begin
        input_pass <= 1'b0;
      end else if (compact_take) begin
        input_pass <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (head_pop) begin
      input_marker <= head_marker;
      input_coverage <= head_coverage;
      input_leaf <= head_leaf;
    end
  end

  // pass window and prefix counts
  reg  [WIDTH-1:0] window;

  always @(*) begin
    for (int position = 0; position < WIDTH; position = position + 1) begin
      if (input_pass) begin
        window[position] = !input_marker & (position + WIDTH < 16) & input_coverage[(position + WIDTH) % 16];
      end else begin
        window[position] = !input_marker & input_coverage[position];
      end
    end
  end

  wire [3:0]       window_base = (PASSES > 1 && input_pass) ? WIDTH_VALUE[3:0] : 4'd0;

  reg [5*WIDTH-1:0] prefix;

  always @(*) begin
    for (int position = 0; position < WIDTH; position = position + 1) begin
      prefix[5*position +: 5] = {4'd0, window[position]};
    end
    for (int half = 1; half < WIDTH; half = half * 2) begin
      for (int position = 0; position < WIDTH; position = position + 1) begin
        if (((position / half) % 2) == 1) begin
          prefix[5*position +: 5] = prefix[5*position +: 5] + prefix[5*((position / half) * half - 1) +: 5];
        end
      end
    end
  end

  // compaction stage
  reg               compact_marker;
  reg [WIDTH-1:0]   compact_bits;
  reg [4*WIDTH-1:0] compact_rank;
  reg [4:0]         compact_count;
  reg [11:0]        compact_leaf;
  reg [3:0]         compact_base;

  always @(posedge clk) begin
    if (reset) begin
      compact_valid <= 1'b0;
    end else if (compact_take) begin
      compact_valid <= 1'b1;
    end else if (compact_advance) begin
      compact_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (compact_take) begin
      compact_marker <= input_marker;
      compact_bits <= window;
      compact_rank[3:0] <= 4'd0;
      for (int position = 1; position < WIDTH; position = position + 1) begin
        compact_rank[4*position +: 4] <= prefix[5*(position-1) +: 4];
      end
      compact_count <= prefix[5*(WIDTH-1) +: 5];
      compact_leaf <= input_leaf;
      compact_base <= window_base;
    end
  end

  reg [4*WIDTH-1:0] compact_offsets;

  always @(*) begin
    compact_offsets = {4*WIDTH{1'b0}};
    for (int output_index = 0; output_index < WIDTH; output_index = output_index + 1) begin
      for (int position = output_index; position < WIDTH; position = position + 1) begin
        if (compact_bits[position] && (compact_rank[4*position +: 4] == output_index[3:0])) begin
          compact_offsets[4*output_index +: 4] = compact_offsets[4*output_index +: 4] | position[3:0];
        end
      end
    end
  end

  // hit queue rows
  reg [ROWS-1:0] row_valid;
  reg [ROWS-1:0] row_end;
  reg [ROWS-1:0] row_empty;
  reg [1:0]      row_tail;
  reg [1:0]      row_head;
  reg [2:0]      row_count;
  reg [3:0]      read_index;
  reg            bin_has_hits;

  wire compact_hits = compact_count != 5'd0;
  wire compact_needs_row = compact_hits | (compact_marker & !bin_has_hits);
  wire row_room = row_count != ROWS;

  assign compact_advance = compact_valid & (!compact_needs_row | row_room);

  wire            row_write = compact_advance & compact_needs_row;
  wire            end_mark = compact_advance & compact_marker & bin_has_hits;
  wire [1:0]      row_last_written = row_tail - 2'd1;
  wire [3:0]      compact_last_index = compact_count[3:0] - 4'd1;
  wire [ROW_BITS-1:0] row_write_data = {compact_offsets, compact_last_index, compact_leaf, compact_base};
  wire            row_pop;
  wire            read_take;

  wire [ROWS*ROW_BITS-1:0] row_flat;

  generate
    for (row_index = 0; row_index < ROWS; row_index = row_index + 1) begin : g_row
      wire                row_clk;
      reg  [ROW_BITS-1:0] row_data;

      tlr_clock_gate u_gate (
        .clk        (clk),
        .enable     ((row_write & (row_tail == row_index)) | reset),
        .test_enable(test_enable),
        .gated_clk  (row_clk)
      );

      always @(posedge row_clk) begin
        row_data <= row_write_data;
      end

      assign row_flat[ROW_BITS*row_index +: ROW_BITS] = row_data;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      row_valid <= {ROWS{1'b0}};
      row_end <= {ROWS{1'b0}};
      row_empty <= {ROWS{1'b0}};
      row_tail <= 2'd0;
      row_head <= 2'd0;
      row_count <= 3'd0;
      read_index <= 4'd0;
      bin_has_hits <= 1'b0;
    end else begin
      for (int row = 0; row < ROWS; row = row + 1) begin
        if (row_write && (row_tail == row[1:0])) begin
          row_valid[row] <= 1'b1;
          row_end[row] <= compact_marker;
          row_empty[row] <= compact_marker;
        end else if (end_mark && (row_last_written == row[1:0])) begin
          row_end[row] <= 1'b1;
        end else if (row_pop && (row_head == row[1:0])) begin
          row_valid[row] <= 1'b0;
        end
      end

      if (row_write) begin
        row_tail <= row_tail + 2'd1;
      end

      if (row_pop) begin
        row_head <= row_head + 2'd1;
      end

      row_count <= row_count + {2'd0, row_write} - {2'd0, row_pop};

      if (row_pop) begin
        read_index <= 4'd0;
      end else if (read_take) begin
        read_index <= read_index + 4'd1;
      end

      if (compact_advance && compact_marker) begin
        bin_has_hits <= 1'b0;
      end else if (row_write && compact_hits) begin
        bin_has_hits <= 1'b1;
      end
    end
  end

  // hit reader
  reg [ROW_BITS-1:0] first_row;

  always @(*) begin
    first_row = {ROW_BITS{1'b0}};
    for (int row = 0; row < ROWS; row = row + 1) begin
      if (row_head == row[1:0]) begin
        first_row = first_row | row_flat[ROW_BITS*row +: ROW_BITS];
      end
    end
  end

  wire [4*WIDTH-1:0] row_offsets = first_row[ROW_BITS-1:20];
  wire [3:0]         row_last_index = first_row[19:16];
  wire [11:0]        row_leaf = first_row[15:4];
  wire [3:0]         row_base = first_row[3:0];

  reg [3:0] row_offset;

  always @(*) begin
    row_offset = 4'd0;
    for (int position = 0; position < WIDTH; position = position + 1) begin
      if (read_index == position[3:0]) begin
        row_offset = row_offset | row_offsets[4*position +: 4];
      end
    end
  end

  // The last hit of the newest row is held until another row or the bin end arrives,
  // because its last flag is not known before.
  wire read_final = read_index == row_last_index;
  wire row_is_empty = row_empty[row_head];
  wire row_is_end = row_end[row_head];

  wire read_valid = row_valid[row_head] & (row_is_empty | !read_final | row_is_end | (row_count > 3'd1));
  assign read_take = read_valid & (!hit_valid | hit_pop);

  assign row_pop = read_take & (row_is_empty | read_final);

  // hit register
  always @(posedge clk) begin
    if (reset) begin
      hit_valid <= 1'b0;
    end else if (read_take) begin
      hit_valid <= 1'b1;
    end else if (hit_pop) begin
      hit_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (read_take) begin
      hit_marker <= row_is_empty;
      hit_last <= row_is_empty | (read_final & row_is_end);
      hit_primitive <= row_is_empty ? 16'd0 : {row_leaf, row_base + row_offset};
    end
  end

endmodule
