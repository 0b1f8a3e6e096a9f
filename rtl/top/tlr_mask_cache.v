module tlr_mask_cache (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         lookup_valid,
  input  wire [1:0]   lookup_slice,
  input  wire [34:0]  lookup_line,
  input  wire [1:0]   lookup_lane,
  output wire         lookup_block,
  output wire [3:0]   entry_needs_issue,
  output wire [139:0] entry_line,
  input  wire [3:0]   fill_issue,
  input  wire         fill_valid,
  input  wire [1:0]   fill_entry,
  input  wire         fill_error,
  input  wire [255:0] fill_data,
  output wire [34:0]  fill_line,
  input  wire         flush,
  output wire         miss_allocated,
  output reg  [3:0]   msk_valid,
  output reg          msk_error,
  output reg  [63:0]  msk_data,
  output reg          hit_event,
  output reg          miss_event
);

  wire reset;

  assign reset = ~rst_n;

  genvar k;

  // any fill takes the lookup slot, so a lookup never reads a line in the
  // cycle it is written. the arbiter sees this before its grant.
  wire fill_write;

  assign lookup_block = fill_valid;
  assign fill_write   = fill_valid & ~fill_error;
  assign fill_line    = entry_line[fill_entry*35 +: 35];

  // macro access: the fill write, else the lookup read
  wire         ram_enable;
  wire [7:0]   ram_address;
  wire [31:0]  tag_read;
  wire [127:0] data_read_low;
  wire [127:0] data_read_high;

  assign ram_enable  = fill_write | lookup_valid;
  assign ram_address = fill_write ? fill_line[7:0] : lookup_line[7:0];

  tlr_sram_mask_tag u_tag (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (fill_write),
    .address   (ram_address),
    .write_data({5'd0, fill_line[34:8]}),
    .read_data (tag_read)
  );

  tlr_sram_mask_data u_data_low (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (fill_write),
    .address   (ram_address),
    .write_data(fill_data[127:0]),
    .read_data (data_read_low)
  );

  tlr_sram_mask_data u_data_high (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (fill_write),
    .address   (ram_address),
    .write_data(fill_data[255:128]),
    .read_data (data_read_high)
  );

  // valid bits
  reg [255:0] line_valid;

  always @(posedge clk) begin
    if (reset || flush) begin
      line_valid <= 256'd0;
    end else if (fill_write) begin
      line_valid[fill_line[7:0]] <= 1'b1;
    end
  end

  // lookup in the read cycle
  reg        read_valid;
  reg [1:0]  read_slice;
  reg [34:0] read_line;
  reg [1:0]  read_lane;

  always @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
    end
  end

  always @(posedge clk) begin
    read_slice <= lookup_slice;
    read_line  <= lookup_line;
    read_lane  <= lookup_lane;
  end

  // tag compare, miss-entry match and word select
  wire [3:0]  entry_valid;
  wire [3:0]  entry_match;
  wire [3:0]  fill_now;
  wire        any_match;
  wire        match_filling;
  wire        tag_hit;
  wire        hit;
  wire        merge;
  wire        allocate;
  wire        answer_now;
  wire [3:0]  free_entry;
  reg  [63:0] read_word;
  reg  [1:0]  match_index;
  reg  [1:0]  free_index;
  integer     e;

  assign any_match     = |entry_match;
  assign match_filling = |(entry_match & fill_now);
  assign tag_hit       = line_valid[read_line[7:0]] & (tag_read[26:0] == read_line[34:8]);

  // a line with a miss entry is never read from the macros: the lookup
  // joins the entry, or the fill answering in this same cycle.
  assign hit        = read_valid & ~any_match & tag_hit;
  assign allocate   = read_valid & ~any_match & ~tag_hit;
  assign merge      = read_valid & any_match & ~match_filling;
  assign answer_now = read_valid & match_filling;
  assign free_entry = ~entry_valid & (entry_valid + 4'd1);

  always @(*) begin
    match_index = 2'd0;
    free_index  = 2'd0;
    for (e = 0; e < 4; e = e + 1) begin
      if (entry_match[e]) begin
        match_index = e[1:0];
      end
      if (free_entry[e]) begin
        free_index = e[1:0];
      end
    end
  end

  always @(*) begin
    case (read_lane)
      2'd0: read_word = data_read_low[63:0];
      2'd1: read_word = data_read_low[127:64];
      2'd2: read_word = data_read_high[63:0];
      default: read_word = data_read_high[127:64];
    endcase
  end

  // miss entries
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_entry
      localparam [1:0] ENTRY = k;
      reg        valid;
      reg        pending;
      reg [34:0] address;
      wire       allocate_here;

      assign allocate_here = allocate & (free_index == ENTRY);
      assign fill_now[k]   = fill_valid & (fill_entry == ENTRY);

      always @(posedge clk) begin
        if (reset) begin
          valid   <= 1'b0;
          pending <= 1'b0;
        end else begin
          valid   <= allocate_here | (valid & ~fill_now[k]);
          pending <= allocate_here | (pending & ~fill_issue[k]);
        end
      end

      // a free entry follows the lookup, so allocation only sets the valid bit
      always @(posedge clk) begin
        if (!valid) begin
          address <= read_line;
        end
      end

      assign entry_valid[k]          = valid;
      assign entry_match[k]          = valid & (address == read_line);
      assign entry_needs_issue[k]    = pending;
      assign entry_line[k*35 +: 35]  = address;
    end
  endgenerate

  assign miss_allocated = |entry_valid;

  // requesters, one mask request at most per slice
  wire [3:0]   answer_pending;
  wire [3:0]   answer_error;
  wire [255:0] answer_word;
  wire [3:0]   answer_sent;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_requester
      localparam [1:0] SLICE = k;
      reg        waiting;
      reg [1:0]  waiting_entry;
      reg [1:0]  waiting_lane;
      reg        pending;
      reg        error;
      reg [63:0] word;
      wire       own_lookup;
      wire       filled;
      wire       joins;
      wire [1:0] lane;

      assign own_lookup = read_valid & (read_slice == SLICE);
      assign filled     = waiting & fill_valid & (fill_entry == waiting_entry);
      assign joins      = (merge | allocate) & (read_slice == SLICE);
      assign lane       = own_lookup ? read_lane : waiting_lane;

      always @(posedge clk) begin
        if (reset) begin
          waiting <= 1'b0;
          pending <= 1'b0;
        end else begin
          waiting <= joins | (waiting & ~filled);
          pending <= filled | (answer_now & own_lookup) | (pending & ~answer_sent[k]);
        end
      end

      always @(posedge clk) begin
        if (joins) begin
          waiting_entry <= merge ? match_index : free_index;
          waiting_lane  <= read_lane;
        end
      end

      // every fill is captured while no answer is held, so the load enable
      // does not wait for the late match of the lookup in the read cycle.
      always @(posedge clk) begin
        if (fill_valid && !pending) begin
          word  <= fill_data[lane*64 +: 64];
          error <= fill_error;
        end
      end

      assign answer_pending[k]       = pending;
      assign answer_error[k]         = error;
      assign answer_word[k*64 +: 64] = word;
    end
  endgenerate

  // hit result register
  reg        result_valid;
  reg [1:0]  result_slice;
  reg [63:0] result_word;

  always @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      hit_event    <= 1'b0;
      miss_event   <= 1'b0;
    end else begin
      result_valid <= hit;
      hit_event    <= hit;
      miss_event   <= read_valid & ~hit;
    end
  end

  always @(posedge clk) begin
    result_slice <= read_slice;
    result_word  <= read_word;
  end

  // mask broadcast register: a hit goes first, fill answers take free cycles
  wire       send_answer;
  reg  [1:0] answer_index;

  assign send_answer = ~result_valid & (|answer_pending);
  assign answer_sent = {4{send_answer}} & answer_pending & (~answer_pending + 4'd1);

  always @(*) begin
    answer_index = 2'd0;
    for (e = 0; e < 4; e = e + 1) begin
      if (answer_sent[e]) begin
        answer_index = e[1:0];
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      msk_valid <= 4'b0000;
    end else if (result_valid) begin
      msk_valid <= 4'b0001 << result_slice;
    end else begin
      msk_valid <= answer_sent;
    end
  end

  always @(posedge clk) begin
    if (result_valid) begin
      msk_error <= 1'b0;
      msk_data  <= result_word;
    end else if (send_answer) begin
      msk_error <= answer_error[answer_index];
      msk_data  <= answer_word[answer_index*64 +: 64];
    end
  end

endmodule
