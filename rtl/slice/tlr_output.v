module tlr_output (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_enable,

  input  wire         commit_valid,
  input  wire [7:0]   commit_triangle,
  input  wire [15:0]  commit_primitive,
  input  wire         commit_last,
  input  wire         commit_empty,
  output wire         slot_available,

  output reg  [7:0]   head_triangle,
  input  wire         head_pending,

  input  wire         vertex_fill_valid,
  input  wire [8:0]   vertex_fill_position,
  input  wire [7:0]   vertex_fill_triangle,
  input  wire         vertex_fill_error,
  input  wire [63:0]  vertex_fill_data,

  input  wire [1:0]   bin_group,
  input  wire [3:0]   bin_number,
  output wire         bin_advance,

  output reg          tri_valid,
  output reg  [215:0] tri_data,
  input  wire         tri_ready,

  output reg          done,
  output reg  [1:0]   done_group
);

  localparam TRIANGLES = 170;
  localparam META_BITS = 18;
  localparam [7:0] LAST_TRIANGLE = 8'd169;
  localparam [8:0] LAST_POSITION = 9'd507;

  genvar triangle_index;
  genvar bank_index;

  // Metadata is written the cycle after commit. This is safe because a new head is read
  // two cycles after its commit at the earliest.
  reg                 write_valid;
  reg [7:0]           write_triangle;
  reg [META_BITS-1:0] write_meta;

  always @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= commit_valid;
    end
  end

  always @(posedge clk) begin
    write_triangle <= commit_triangle;
    write_meta <= {commit_primitive, commit_last, commit_empty};
  end

  wire [TRIANGLES*META_BITS-1:0] meta_flat;

  generate
    for (triangle_index = 0; triangle_index < TRIANGLES; triangle_index = triangle_index + 1) begin : g_meta
      wire                 meta_clk;
      reg  [META_BITS-1:0] meta;

      tlr_clock_gate u_gate (
        .clk        (clk),
        .enable     ((write_valid & (write_triangle == triangle_index)) | reset),
        .test_enable(test_enable),
        .gated_clk  (meta_clk)
      );

      always @(posedge meta_clk) begin
        meta <= write_meta;
      end

      assign meta_flat[META_BITS*triangle_index +: META_BITS] = meta;
    end
  endgenerate

  // head of the ring
  reg [8:0]           head_position;
  reg [7:0]           head_number;
  reg [7:0]           next_number;
  reg [7:0]           after_next_number;
  reg [7:0]           waiting;
  reg                 waiting_one;
  reg                 waiting_two;
  reg [7:0]           occupancy;
  reg [TRIANGLES-1:0] vertex_error;

  wire [1:0] head_rotation = head_position[1:0];
  wire [6:0] head_row = head_position[8:2];
  wire [6:0] head_row_next = head_row + 7'd1;
  wire [1:0] head_unused_bank = head_rotation - 2'd1;

  reg slot_free;

  assign slot_available = slot_free;

  // A one-hot copy of the head pointer selects the metadata, to keep a 170-way decoder
  // off the issue path.
  reg [TRIANGLES-1:0] head_select;
  reg [META_BITS-1:0] head_meta;
  reg                 head_error;

  always @(*) begin
    head_meta = {META_BITS{1'b0}};
    head_error = 1'b0;
    for (int triangle = 0; triangle < TRIANGLES; triangle = triangle + 1) begin
      if (head_select[triangle]) begin
        head_meta = head_meta | meta_flat[META_BITS*triangle +: META_BITS];
        head_error = head_error | vertex_error[triangle];
      end
    end
  end

  // The pending check is asked about the head until it is complete, then about the triangle after
  // it, so a new head is known complete when it takes over. A triangle is trusted only if it was
  // committed before the cycle of the check.
  reg  head_ready;
  reg  next_ready;
  wire query_known = head_ready ? waiting_two : waiting_one;
  wire query_complete = query_known & !head_pending;
  wire head_ready_after_issue = next_ready | query_complete;

  // stage and buffer state
  reg        stage_valid;
  reg        stage_loaded;
  reg        stage_fresh;
  reg [15:0] stage_primitive;
  reg        stage_last;
  reg        stage_empty;
  reg [1:0]  stage_rotation;
  reg [6:0]  stage_row;
  reg [6:0]  stage_row_next;
  reg [7:0]  stage_triangle;
  reg [1:0]  stage_group;
  reg [3:0]  stage_bin;
  reg        skid_valid;
  reg        slot_release;

  wire [1:0] stage_unused_bank = stage_rotation - 2'd1;

  // write before read
  wire [1:0] write_bank = vertex_fill_position[1:0];
  wire       head_conflict = vertex_fill_valid & (write_bank != head_unused_bank);
  wire       stage_conflict = vertex_fill_valid & (write_bank != stage_unused_bank);

  // While the skid buffer is full, the staged triangle is read again every cycle, so its records
  // are there in the cycle the buffer frees. This keeps tri_ready off the bank enables.
  wire buffer_full = tri_valid & skid_valid;
  wire push = stage_valid & stage_loaded;
  wire stage_leaving = push & !buffer_full;
  wire push_accept = push & (!buffer_full | tri_ready);
  wire reread = stage_valid & !stage_leaving;
  wire stage_read = reread & !stage_conflict;
  wire issue = head_ready & !reread & !head_conflict;

  wire [7:0] waiting_next = waiting + {7'd0, commit_valid} - {7'd0, issue};
  wire [7:0] occupancy_next = occupancy + {7'd0, commit_valid} - {7'd0, slot_release};

  always @(posedge clk) begin
    if (reset) begin
      head_triangle <= 8'd0;
      head_number <= 8'd0;
      next_number <= 8'd1;
      after_next_number <= 8'd2;
      head_select <= {{(TRIANGLES-1){1'b0}}, 1'b1};
      head_position <= 9'd0;
      head_ready <= 1'b0;
      next_ready <= 1'b0;
      waiting <= 8'd0;
      waiting_one <= 1'b0;
      waiting_two <= 1'b0;
      occupancy <= 8'd0;
      slot_free <= 1'b1;
      slot_release <= 1'b0;
      vertex_error <= {TRIANGLES{1'b0}};
      stage_valid <= 1'b0;
      stage_loaded <= 1'b0;
      stage_fresh <= 1'b0;
    end else begin
      if (issue) begin
        head_number <= next_number;
        next_number <= after_next_number;
        after_next_number <= (after_next_number == LAST_TRIANGLE) ? 8'd0 : after_next_number + 8'd1;
        head_select <= {head_select[TRIANGLES-2:0], head_select[TRIANGLES-1]};
        head_position <= (head_position == LAST_POSITION) ? 9'd0 : head_position + 9'd3;
      end

      // completion of the head and the triangle after it
      if (issue) begin
        head_ready <= head_ready_after_issue;
        next_ready <= 1'b0;
        head_triangle <= head_ready_after_issue ? after_next_number : next_number;
      end else if (head_ready) begin
        next_ready <= next_ready | query_complete;
      end else begin
        head_ready <= query_complete;
        if (query_complete) begin
          head_triangle <= next_number;
        end
      end

      waiting <= waiting_next;
      waiting_one <= waiting_next != 8'd0;
      waiting_two <= waiting_next > 8'd1;

      // A slot is freed a cycle after its triangle enters the skid buffer, to keep tri_ready
      // off the occupancy count.
      occupancy <= occupancy_next;
      slot_free <= occupancy_next != 8'd170;
      slot_release <= push_accept;

      // The error bit of an issued slot is cleared a cycle late. This is safe because the slot
      // stays allocated until its triangle has entered the skid buffer.
      for (int triangle = 0; triangle < TRIANGLES; triangle = triangle + 1) begin
        if (vertex_fill_valid && vertex_fill_error && (vertex_fill_triangle == triangle[7:0])) begin
          vertex_error[triangle] <= 1'b1;
        end else if (stage_valid && (stage_triangle == triangle[7:0])) begin
          vertex_error[triangle] <= 1'b0;
        end
      end

      stage_valid <= issue | (stage_valid & !push_accept);
      stage_loaded <= issue | stage_read;
      stage_fresh <= issue;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      stage_primitive <= head_meta[17:2];
      stage_last <= head_meta[1];
      stage_empty <= head_meta[0] | head_error;
      stage_rotation <= head_rotation;
      stage_row <= head_row;
      stage_row_next <= head_row_next;
      stage_triangle <= head_number;
    end
  end

  // The bin queue moves on in the first cycle of a staged triangle, so its bin is kept here.
  always @(posedge clk) begin
    if (stage_fresh) begin
      stage_group <= bin_group;
      stage_bin <= bin_number;
    end
  end

  // vertex banks
  wire [255:0] bank_read_data;

  generate
    for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin : g_bank
      wire       bank_write = vertex_fill_valid & (write_bank == bank_index);
      wire       bank_read = issue & (head_unused_bank != bank_index);
      wire       bank_reread = stage_read & (stage_unused_bank != bank_index);
      wire [6:0] head_address = (bank_index < head_rotation) ? head_row_next : head_row;
      wire [6:0] stage_address = (bank_index < stage_rotation) ? stage_row_next : stage_row;
      wire [6:0] read_address = reread ? stage_address : head_address;

      tlr_sram_vertex u_sram (
        .clk       (clk),
        .enable    (bank_write | bank_read | bank_reread),
        .write     (bank_write),
        .address   (bank_write ? vertex_fill_position[8:2] : read_address),
        .write_data(vertex_fill_data),
        .read_data (bank_read_data[64*bank_index +: 64])
      );
    end
  endgenerate

  // rotate records to vertex order
  reg [191:0] stage_vertices;

  always @(*) begin
    for (int bank = 0; bank < 3; bank = bank + 1) begin
      case ((stage_rotation + bank[1:0]) & 2'd3)
        2'd0: stage_vertices[64*bank +: 64] = bank_read_data[63:0];
        2'd1: stage_vertices[64*bank +: 64] = bank_read_data[127:64];
        2'd2: stage_vertices[64*bank +: 64] = bank_read_data[191:128];
        default: stage_vertices[64*bank +: 64] = bank_read_data[255:192];
      endcase
    end
  end

  wire [191:0] push_vertices = stage_empty ? 192'd0 : stage_vertices;
  wire [1:0]   push_group = stage_fresh ? bin_group : stage_group;
  wire [3:0]   push_bin = stage_fresh ? bin_number : stage_bin;
  wire [215:0] push_data = {stage_last, stage_empty, push_group, push_bin, stage_primitive, push_vertices};

  assign bin_advance = stage_fresh & stage_last;

  // two-entry skid buffer
  reg  [215:0] skid_data;
  wire         output_open = !tri_valid | tri_ready;
  wire         output_load = output_open & (skid_valid | push);
  wire         skid_load = push & (skid_valid ? tri_ready : (tri_valid & !tri_ready));
  wire         output_clk;
  wire         skid_clk;

  always @(posedge clk) begin
    if (reset) begin
      tri_valid <= 1'b0;
      skid_valid <= 1'b0;
      done <= 1'b0;
      done_group <= 2'd0;
    end else begin
      if (output_open) begin
        tri_valid <= skid_valid | push;
      end

      if (skid_valid) begin
        skid_valid <= !tri_ready | push;
      end else begin
        skid_valid <= push & tri_valid & !tri_ready;
      end

      done <= tri_valid & tri_ready & tri_data[215];

      if (tri_valid & tri_ready & tri_data[215]) begin
        done_group <= tri_data[213:212];
      end
    end
  end

  tlr_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load | reset),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  tlr_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load | reset),
    .test_enable(test_enable),
    .gated_clk  (skid_clk)
  );

  always @(posedge output_clk) begin
    tri_data <= skid_valid ? skid_data : push_data;
  end

  always @(posedge skid_clk) begin
    skid_data <= push_data;
  end

endmodule
