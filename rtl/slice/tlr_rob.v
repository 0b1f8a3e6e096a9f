module tlr_rob (
  input  wire        clk,
  input  wire        reset,

  input  wire        hit_valid,
  input  wire        hit_marker,
  input  wire        hit_last,
  input  wire [15:0] hit_primitive,
  output wire        hit_pop,

  input  wire [1:0]  bin_group,
  output wire        bin_advance,

  output wire        index_valid,
  output wire [15:0] index_primitive,
  output wire [5:0]  index_entry,
  output wire [1:0]  index_group,
  input  wire        index_grant,

  input  wire        index_fill_valid,
  input  wire [5:0]  index_fill_entry,
  input  wire        index_fill_error,
  input  wire [63:0] index_fill_data,

  input  wire        gather_ready,
  output reg         retire_valid,
  output wire [15:0] retire_primitive,
  output wire [47:0] retire_vertices,
  output reg         retire_last,
  output wire        retire_empty
);

  localparam ENTRIES = 64;

  reg [ENTRIES-1:0] entry_valid;
  reg [ENTRIES-1:0] entry_last;
  reg [ENTRIES-1:0] entry_marker;
  reg [ENTRIES-1:0] entry_error;
  reg [5:0]         tail_pointer;
  reg [5:0]         head_pointer;
  reg [6:0]         count;
  reg               retire_marker;
  reg               retire_error;

  // allocation in primitive order
  reg  entries_free;
  wire index_full;
  wire allocate = hit_valid & entries_free & (hit_marker | !index_full);
  wire request = allocate & !hit_marker;

  assign hit_pop = allocate;
  assign bin_advance = allocate & hit_last;

  tlr_issue_queue #(
    .WIDTH(24)
  ) u_index_queue (
    .clk      (clk),
    .reset    (reset),
    .push     (request),
    .push_data({hit_primitive, tail_pointer, bin_group}),
    .full     (index_full),
    .valid    (index_valid),
    .data     ({index_primitive, index_entry, index_group}),
    .pop      (index_grant)
  );

  // in-order retire, flags selected by a one-hot head copy
  reg [ENTRIES-1:0] head_select;

  wire head_ready = |(entry_valid & head_select);
  wire head_marker = |(entry_marker & head_select);
  wire retire = head_ready & gather_ready & !retire_valid;
  wire [6:0] count_next = count + {6'd0, allocate} - {6'd0, retire};

  always @(posedge clk) begin
    if (reset) begin
      entry_valid <= {ENTRIES{1'b0}};
      entry_last <= {ENTRIES{1'b0}};
      entry_marker <= {ENTRIES{1'b0}};
      entry_error <= {ENTRIES{1'b0}};
      tail_pointer <= 6'd0;
      head_pointer <= 6'd0;
      head_select <= {{(ENTRIES-1){1'b0}}, 1'b1};
      count <= 7'd0;
      entries_free <= 1'b1;
      retire_valid <= 1'b0;
      retire_last <= 1'b0;
      retire_marker <= 1'b0;
      retire_error <= 1'b0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry = entry + 1) begin
        if (allocate && (tail_pointer == entry[5:0])) begin
          entry_valid[entry] <= hit_marker;
          entry_last[entry] <= hit_last;
          entry_marker[entry] <= hit_marker;
          entry_error[entry] <= 1'b0;
        end else if (index_fill_valid && (index_fill_entry == entry[5:0])) begin
          entry_valid[entry] <= 1'b1;
          entry_error[entry] <= index_fill_error;
        end else if (retire && head_select[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
      end

      if (allocate) begin
        tail_pointer <= tail_pointer + 6'd1;
      end

      if (retire) begin
        head_pointer <= head_pointer + 6'd1;
        head_select <= {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};
      end

      count <= count_next;
      entries_free <= count_next != 7'd64;
      retire_valid <= retire;

      if (retire) begin
        retire_last <= |(entry_last & head_select);
        retire_marker <= head_marker;
        retire_error <= |(entry_error & head_select);
      end
    end
  end

  // primitive index and triple
  wire [63:0] read_data;

  tlr_sram_rob u_sram (
    .clk          (clk),
    .write_enable (index_fill_valid),
    .write_address(index_fill_entry),
    .write_data   (index_fill_data),
    .read_enable  (retire & !head_marker),
    .read_address (head_pointer),
    .read_data    (read_data)
  );

  assign retire_primitive = retire_marker ? 16'd0 : read_data[63:48];
  assign retire_vertices = read_data[47:0];
  assign retire_empty = retire_marker | retire_error;

endmodule
