module tlr_dispatch (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,
  input  wire         bin_valid,
  output reg          bin_ready,
  input  wire [63:0]  bin_data,
  input  wire [3:0]   slice_enable,
  input  wire [139:0] index_base_sets,
  input  wire [139:0] vertex_base_sets,
  input  wire         miss_allocated,
  input  wire [3:0]   slice_asg_credit,
  input  wire [3:0]   slice_done,
  input  wire [7:0]   slice_done_group,
  output reg  [3:0]   asg_valid,
  output reg  [3:0]   asg_bin,
  output reg  [1:0]   asg_group,
  output wire [119:0] context_tree_base,
  output wire [139:0] context_index_base,
  output wire [139:0] context_vertex_base,
  output reg          cache_flush,
  output wire [3:0]   bin_done,
  output wire         status_busy,
  output wire [3:0]   status_slice_busy,
  output wire [3:0]   status_group_in_use,
  output wire         status_flush_pending
);

  wire reset;

  assign reset = ~rst_n;

  // slice outputs, registered at the top boundary
  reg [3:0] credit_return;
  reg [3:0] done_pulse;
  reg [7:0] done_group;

  always @(posedge clk) begin
    if (reset) begin
      credit_return <= 4'b0000;
      done_pulse    <= 4'b0000;
    end else begin
      credit_return <= slice_asg_credit;
      done_pulse    <= slice_done;
    end
  end

  always @(posedge clk) begin
    done_group <= slice_done_group;
  end

  assign bin_done = done_pulse;

  // descriptor register
  reg         held;
  reg         started;
  reg         held_flush;
  reg  [1:0]  held_group;
  reg  [15:0] held_mask;
  reg  [29:0] held_tree_base;
  reg  [34:0] held_index_base;
  reg  [34:0] held_vertex_base;
  wire        accept;
  wire [1:0]  accept_set;
  wire        held_clk;

  assign accept     = bin_valid & bin_ready;
  assign accept_set = bin_data[62:61];

  tlr_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (accept | reset),
    .test_enable(test_enable),
    .gated_clk  (held_clk)
  );

  // bases are bound when the descriptor is accepted
  always @(posedge held_clk) begin
    held_tree_base   <= bin_data[29:0];
    held_index_base  <= index_base_sets[accept_set*35 +: 35];
    held_vertex_base <= vertex_base_sets[accept_set*35 +: 35];
  end

  // bins in flight per slice and per group
  wire [3:0]  slice_idle;
  wire [3:0]  group_idle;
  wire [3:0]  has_credit;
  wire        all_idle;

  genvar k;

  assign all_idle = &slice_idle;

  // start: group free, and for a flush no bin in flight and no miss entry
  wire start;

  assign start = held & ~started & group_idle[held_group] & (~held_flush | (all_idle & ~miss_allocated));

  // assignment: lowest set bin to the next enabled slice with a credit
  wire [3:0]  eligible;
  wire [3:0]  slice_grant;
  wire        assign_now;
  wire [15:0] lowest_bin;
  reg  [3:0]  lowest_index;
  wire [15:0] remaining_mask;
  wire        finish;
  integer     b;

  assign eligible   = slice_enable & has_credit;
  assign assign_now = held & started & (|held_mask) & (|eligible);

  tlr_round_robin #(
    .WIDTH(4)
  ) u_slice_select (
    .clk    (clk),
    .reset  (reset),
    .request(eligible),
    .advance(assign_now),
    .grant  (slice_grant)
  );

  assign lowest_bin = held_mask & (~held_mask + 16'd1);

  always @(*) begin
    lowest_index = 4'd0;
    for (b = 0; b < 16; b = b + 1) begin
      if (lowest_bin[b]) begin
        lowest_index = b[3:0];
      end
    end
  end

  assign remaining_mask = assign_now ? (held_mask & ~lowest_bin) : held_mask;
  assign finish         = held & started & (remaining_mask == 16'd0);

  wire held_next;

  assign held_next = accept | (held & ~finish);

  always @(posedge clk) begin
    if (reset) begin
      held      <= 1'b0;
      started   <= 1'b0;
      bin_ready <= 1'b0;
    end else begin
      held      <= held_next;
      started   <= ~accept & (started | start);
      bin_ready <= ~held_next;
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      held_flush <= bin_data[63];
      held_group <= bin_data[60:59];
      held_mask  <= bin_data[58:43];
    end else begin
      held_mask  <= remaining_mask;
    end
  end

  // assignment push to the slices
  always @(posedge clk) begin
    if (reset) begin
      asg_valid <= 4'b0000;
    end else begin
      asg_valid <= {4{assign_now}} & slice_grant;
    end
  end

  always @(posedge clk) begin
    if (assign_now) begin
      asg_bin   <= lowest_index;
      asg_group <= held_group;
    end
  end

  // credits and counts
  wire [2:0] done_in_group [0:3];

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_done_group
      localparam [1:0] GROUP = k;
      wire [3:0] hit;

      assign hit[0] = done_pulse[0] & (done_group[1:0] == GROUP);
      assign hit[1] = done_pulse[1] & (done_group[3:2] == GROUP);
      assign hit[2] = done_pulse[2] & (done_group[5:4] == GROUP);
      assign hit[3] = done_pulse[3] & (done_group[7:6] == GROUP);
      assign done_in_group[k] = {2'd0, hit[0]} + {2'd0, hit[1]} + {2'd0, hit[2]} + {2'd0, hit[3]};
    end
  endgenerate

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_count
      localparam [1:0] GROUP = k;
      reg  [1:0] credit;
      reg  [6:0] slice_count;
      reg  [4:0] group_count;
      wire       to_slice;
      wire       to_group;

      assign to_slice = assign_now & slice_grant[k];
      assign to_group = assign_now & (held_group == GROUP);

      always @(posedge clk) begin
        if (reset) begin
          credit      <= 2'd2;
          slice_count <= 7'd0;
          group_count <= 5'd0;
        end else begin
          credit      <= credit - {1'b0, to_slice} + {1'b0, credit_return[k]};
          slice_count <= slice_count + {6'd0, to_slice} - {6'd0, done_pulse[k]};
          group_count <= group_count + {4'd0, to_group} - {2'd0, done_in_group[k]};
        end
      end

      assign has_credit[k] = (credit != 2'd0);
      assign slice_idle[k] = (slice_count == 7'd0);
      assign group_idle[k] = (group_count == 5'd0);
    end
  endgenerate

  // group contexts, loaded at start
  wire [3:0] context_clk;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_context
      localparam [1:0] GROUP = k;
      reg [29:0] tree_base;
      reg [34:0] index_base;
      reg [34:0] vertex_base;

      tlr_clock_gate u_context_gate (
        .clk        (clk),
        .enable     ((start & (held_group == GROUP)) | reset),
        .test_enable(test_enable),
        .gated_clk  (context_clk[k])
      );

      always @(posedge context_clk[k]) begin
        tree_base   <= held_tree_base;
        index_base  <= held_index_base;
        vertex_base <= held_vertex_base;
      end

      assign context_tree_base[k*30 +: 30]   = tree_base;
      assign context_index_base[k*35 +: 35]  = index_base;
      assign context_vertex_base[k*35 +: 35] = vertex_base;
    end
  endgenerate

  // flush: one-cycle clear of the cache valid bits
  always @(posedge clk) begin
    if (reset) begin
      cache_flush <= 1'b0;
    end else begin
      cache_flush <= start & held_flush;
    end
  end

  // status
  assign status_busy          = held | ~all_idle;
  assign status_slice_busy    = ~slice_idle;
  assign status_group_in_use  = ~group_idle | ({4{held & started}} & (4'b0001 << held_group));
  assign status_flush_pending = held & held_flush & ~started;

endmodule
