module tlr_walker (
  input  wire        clk,
  input  wire        reset,
  input  wire        test_enable,

  input  wire        asg_valid,
  input  wire [3:0]  asg_bin,
  input  wire [1:0]  asg_group,
  output reg         asg_credit,

  output wire        bin_push,
  output wire [3:0]  bin_push_bin,
  output wire [1:0]  bin_push_group,
  input  wire        bin_full,

  output reg         mreq_valid,
  output reg         mreq_kind,
  output reg  [5:0]  mreq_index,
  output reg  [1:0]  mreq_group,
  input  wire        mreq_credit,

  input  wire        msk_valid,
  input  wire        msk_error,
  input  wire [63:0] msk_data,

  output wire        leaf_valid,
  output wire [11:0] leaf_offset,
  output wire [4:0]  leaf_slot,
  output wire [3:0]  leaf_bin,
  output wire [1:0]  leaf_group,
  input  wire        leaf_grant,

  input  wire        leaf_fill_valid,
  input  wire [4:0]  leaf_fill_slot,
  input  wire [27:0] leaf_fill_data,

  output wire        head_valid,
  output wire        head_marker,
  output wire [15:0] head_coverage,
  output wire [11:0] head_leaf,
  input  wire        head_pop
);

  localparam KIND_ROOT = 1'b0;
  localparam KIND_MID = 1'b1;
  localparam SLOTS = 32;
  localparam SLOT_BITS = 28;

  genvar slot_index;

  // port registers
  reg        asg_valid_q;
  reg [3:0]  asg_bin_q;
  reg [1:0]  asg_group_q;
  reg        mreq_credit_q;
  reg        msk_valid_q;
  reg        msk_error_q;
  reg [63:0] msk_data_q;

  always @(posedge clk) begin
    if (reset) begin
      asg_valid_q <= 1'b0;
      mreq_credit_q <= 1'b0;
      msk_valid_q <= 1'b0;
    end else begin
      asg_valid_q <= asg_valid;
      mreq_credit_q <= mreq_credit;
      msk_valid_q <= msk_valid;
    end
  end

  always @(posedge clk) begin
    asg_bin_q <= asg_bin;
    asg_group_q <= asg_group;
    msk_error_q <= msk_error;
    msk_data_q <= msk_data;
  end

  // assignment queue
  reg [3:0] assignment_bin [0:1];
  reg [1:0] assignment_group [0:1];
  reg       assignment_write_pointer;
  reg       assignment_read_pointer;
  reg [1:0] assignment_count;

  wire start;

  always @(posedge clk) begin
    if (asg_valid_q) begin
      assignment_bin[assignment_write_pointer] <= asg_bin_q;
      assignment_group[assignment_write_pointer] <= asg_group_q;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      assignment_write_pointer <= 1'b0;
      assignment_read_pointer <= 1'b0;
      assignment_count <= 2'd0;
      asg_credit <= 1'b0;
    end else begin
      assignment_write_pointer <= assignment_write_pointer ^ asg_valid_q;
      assignment_read_pointer <= assignment_read_pointer ^ start;
      assignment_count <= assignment_count + {1'b0, asg_valid_q} - {1'b0, start};
      asg_credit <= start;
    end
  end

  // root stage
  reg        root_active;
  reg [3:0]  root_bin;
  reg [1:0]  root_group;
  reg        root_pending;
  reg        root_loaded;
  reg [63:0] root_mask;
  reg        mask_outstanding;
  reg        outstanding_kind;
  reg [5:0]  outstanding_index;
  reg [2:0]  mask_credit;

  // The middle mask queue holds the current mask, which issues leaves, and the next one.
  // An end entry closes its bin.
  reg [63:0] current_mask;
  reg [5:0]  current_index;
  reg [3:0]  current_bin;
  reg [1:0]  current_group;
  reg        current_end;
  reg        next_valid;
  reg        next_end;
  reg [63:0] next_mask;
  reg [5:0]  next_index;
  reg [3:0]  next_bin;
  reg [1:0]  next_group;
  reg [4:0]  alloc_pointer;
  reg [4:0]  head_pointer;
  reg [5:0]  slot_count;

  // Each mask keeps a flop that tells whether it still has a bit, to keep the 64-bit
  // zero test out of the skip loops.
  reg         root_found;
  reg         current_found;
  reg         next_found;
  reg         slot_free;
  wire [5:0]  root_first;
  wire [63:0] root_first_onehot;
  wire        root_multiple;
  wire [5:0]  current_first;
  wire [63:0] current_first_onehot;
  wire        current_multiple;

  tlr_find_first #(
    .WIDTH      (64),
    .INDEX_WIDTH(6)
  ) u_root_find (
    .mask    (root_mask),
    .index   (root_first),
    .first   (root_first_onehot),
    .multiple(root_multiple)
  );

  tlr_find_first #(
    .WIDTH      (64),
    .INDEX_WIDTH(6)
  ) u_current_find (
    .mask    (current_mask),
    .index   (current_first),
    .first   (current_first_onehot),
    .multiple(current_multiple)
  );

  // One mask request is outstanding at a time, and it reserves its place in the queue.
  wire       current_busy = current_found | current_end;
  wire       mask_credit_ok = mask_credit != 3'd0;
  wire       mask_port_free = !mask_outstanding | msk_valid_q;
  wire [1:0] mids_held = {1'b0, current_busy} + {1'b0, next_valid} + {1'b0, mask_outstanding};
  wire       mid_room = mids_held < 2'd2;
  wire       root_request = root_active & root_pending & mask_port_free & mask_credit_ok;
  wire       mid_request = root_active & root_loaded & root_found & mask_port_free & mask_credit_ok & mid_room;
  wire       end_push = root_active & root_loaded & !root_found & !mask_outstanding & mid_room;
  wire       mask_fire = root_request | mid_request;

  wire        response_root = msk_valid_q & (outstanding_kind == KIND_ROOT);
  wire        response_mid = msk_valid_q & (outstanding_kind == KIND_MID);
  wire [63:0] response_mask = msk_error_q ? 64'd0 : msk_data_q;
  wire        response_any = !msk_error_q & (msk_data_q != 64'd0);

  assign start = !root_active & (assignment_count != 2'd0) & !bin_full;
  assign bin_push = start;
  assign bin_push_bin = assignment_bin[assignment_read_pointer];
  assign bin_push_group = assignment_group[assignment_read_pointer];

  always @(posedge clk) begin
    if (reset) begin
      root_active <= 1'b0;
      root_pending <= 1'b0;
      root_loaded <= 1'b0;
      root_mask <= 64'd0;
      root_found <= 1'b0;
      mask_outstanding <= 1'b0;
      outstanding_kind <= KIND_ROOT;
      mask_credit <= 3'd4;
      mreq_valid <= 1'b0;
      mreq_kind <= KIND_ROOT;
      mreq_index <= 6'd0;
      mreq_group <= 2'd0;
    end else begin
      if (start) begin
        root_active <= 1'b1;
        root_pending <= 1'b1;
        root_loaded <= 1'b0;
      end else if (end_push) begin
        root_active <= 1'b0;
      end

      if (root_request) begin
        root_pending <= 1'b0;
      end

      if (response_root) begin
        root_loaded <= 1'b1;
        root_mask <= response_mask;
        root_found <= response_any;
      end else if (mid_request) begin
        root_mask <= root_mask & ~root_first_onehot;
        root_found <= root_multiple;
      end

      if (mask_fire) begin
        mask_outstanding <= 1'b1;
        outstanding_kind <= mid_request;
      end else if (msk_valid_q) begin
        mask_outstanding <= 1'b0;
      end

      mask_credit <= mask_credit - {2'd0, mask_fire} + {2'd0, mreq_credit_q};
      mreq_valid <= mask_fire;

      if (mask_fire) begin
        mreq_kind <= mid_request;
        mreq_index <= mid_request ? root_first : 6'd0;
        mreq_group <= root_group;
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      root_bin <= bin_push_bin;
      root_group <= bin_push_group;
    end
  end

  always @(posedge clk) begin
    if (mask_fire) begin
      outstanding_index <= root_first;
    end
  end

  // leaf issue and end marker
  wire leaf_full;
  wire leaf_issue = current_found & slot_free & !leaf_full;
  wire marker_issue = current_end & slot_free;
  wire allocate = leaf_issue | marker_issue;

  // queue arrivals
  wire arrive = response_mid | end_push;
  wire arrive_found = response_mid & response_any;
  wire take_next = !current_busy & next_valid;
  wire arrive_to_current = arrive & !current_busy & !next_valid;
  wire arrive_to_next = arrive & !arrive_to_current;
  wire next_clk;

  always @(posedge clk) begin
    if (reset) begin
      current_mask <= 64'd0;
      current_found <= 1'b0;
      current_end <= 1'b0;
      next_valid <= 1'b0;
      next_found <= 1'b0;
      next_end <= 1'b0;
    end else begin
      if (leaf_issue) begin
        current_mask <= current_mask & ~current_first_onehot;
        current_found <= current_multiple;
      end else if (marker_issue) begin
        current_end <= 1'b0;
      end else if (take_next) begin
        current_mask <= next_mask;
        current_found <= next_found;
        current_end <= next_end;
      end else if (arrive_to_current) begin
        current_mask <= response_mask;
        current_found <= arrive_found;
        current_end <= end_push;
      end

      if (arrive_to_next) begin
        next_found <= arrive_found;
        next_end <= end_push;
      end

      next_valid <= (next_valid & !take_next) | arrive_to_next;
    end
  end

  always @(posedge clk) begin
    if (take_next) begin
      current_index <= next_index;
      current_bin <= next_bin;
      current_group <= next_group;
    end else if (arrive_to_current) begin
      current_index <= outstanding_index;
      current_bin <= root_bin;
      current_group <= root_group;
    end
  end

  tlr_clock_gate u_next_gate (
    .clk        (clk),
    .enable     (arrive_to_next | reset),
    .test_enable(test_enable),
    .gated_clk  (next_clk)
  );

  always @(posedge next_clk) begin
    next_mask <= response_mask;
    next_index <= outstanding_index;
    next_bin <= root_bin;
    next_group <= root_group;
  end

  // Leaf requests wait in two entries, so an issue never depends on this cycle's grant.
  tlr_issue_queue #(
    .WIDTH(23)
  ) u_leaf_queue (
    .clk      (clk),
    .reset    (reset),
    .push     (leaf_issue),
    .push_data({current_index, current_first, alloc_pointer, current_bin, current_group}),
    .full     (leaf_full),
    .valid    (leaf_valid),
    .data     ({leaf_offset, leaf_slot, leaf_bin, leaf_group}),
    .pop      (leaf_grant)
  );

  // leaf buffer
  reg  [SLOTS-1:0] slot_filled;
  reg  [SLOTS-1:0] slot_marker;
  wire [5:0]       slot_next = slot_count + {5'd0, allocate} - {5'd0, head_pop};

  always @(posedge clk) begin
    if (reset) begin
      alloc_pointer <= 5'd0;
      head_pointer <= 5'd0;
      slot_count <= 6'd0;
      slot_free <= 1'b1;
      slot_filled <= {SLOTS{1'b0}};
      slot_marker <= {SLOTS{1'b0}};
    end else begin
      if (allocate) begin
        alloc_pointer <= alloc_pointer + 5'd1;
      end

      if (head_pop) begin
        head_pointer <= head_pointer + 5'd1;
      end

      slot_count <= slot_next;
      slot_free <= slot_next != 6'd32;

      for (int slot = 0; slot < SLOTS; slot = slot + 1) begin
        if (allocate && (alloc_pointer == slot[4:0])) begin
          slot_filled[slot] <= marker_issue;
          slot_marker[slot] <= marker_issue;
        end else if (leaf_fill_valid && (leaf_fill_slot == slot[4:0])) begin
          slot_filled[slot] <= 1'b1;
        end
      end
    end
  end

  wire [SLOTS*SLOT_BITS-1:0] slot_flat;

  generate
    for (slot_index = 0; slot_index < SLOTS; slot_index = slot_index + 1) begin : g_slot
      wire                 slot_clk;
      reg  [SLOT_BITS-1:0] slot_data;

      tlr_clock_gate u_gate (
        .clk        (clk),
        .enable     ((leaf_fill_valid & (leaf_fill_slot == slot_index)) | reset),
        .test_enable(test_enable),
        .gated_clk  (slot_clk)
      );

      always @(posedge slot_clk) begin
        slot_data <= leaf_fill_data;
      end

      assign slot_flat[SLOT_BITS*slot_index +: SLOT_BITS] = slot_data;
    end
  endgenerate

  // head slot to the decoder
  reg [SLOT_BITS-1:0] head_data;

  always @(*) begin
    head_data = {SLOT_BITS{1'b0}};
    for (int slot = 0; slot < SLOTS; slot = slot + 1) begin
      if (head_pointer == slot[4:0]) begin
        head_data = head_data | slot_flat[SLOT_BITS*slot +: SLOT_BITS];
      end
    end
  end

  assign head_valid = (slot_count != 6'd0) & slot_filled[head_pointer];
  assign head_marker = slot_marker[head_pointer];
  assign head_coverage = head_data[15:0];
  assign head_leaf = head_data[27:16];

endmodule
