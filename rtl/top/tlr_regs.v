module tlr_regs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,
  input  wire         reg_clk,
  input  wire         reg_rst_n,
  input  wire         core_active,
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [11:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output reg          reg_ack,
  output wire [31:0]  reg_rdata,
  output reg  [3:0]   slice_enable,
  output wire [139:0] index_base_sets,
  output wire [139:0] vertex_base_sets,
  input  wire         status_busy,
  input  wire [3:0]   status_slice_busy,
  input  wire [3:0]   status_group_in_use,
  input  wire         status_flush_pending,
  input  wire [3:0]   bin_done,
  input  wire [3:0]   triangle_accept,
  input  wire         read_beat,
  input  wire         cache_hit,
  input  wire         cache_miss,
  input  wire         error_valid,
  input  wire [7:0]   error_rid,
  input  wire         error_fill,
  input  wire [34:0]  error_line
);

  localparam [31:0] ID_VALUE = 32'h544C_5201;

  wire reset;
  wire port_reset;

  assign reset      = ~rst_n;
  assign port_reset = ~reg_rst_n;

  // reg_clk side: idle, request held, acknowledged
  reg         done;
  reg         request;
  reg         held_write;
  reg  [9:0]  held_word;
  reg  [31:0] held_wdata;
  wire        done_sync;
  wire        start;
  wire        acknowledge;
  wire        answered;
  wire        ack_clear;
  wire        port_step;
  wire        port_clk;

  // a new request starts only once the previous done has been seen low, so a
  // done left over from before a port reset is never taken as this one's.
  assign start     = reg_req & ~request & ~reg_ack & ~done_sync;
  assign answered  = request & ~reg_ack & done_sync;
  assign ack_clear = reg_ack & ~reg_req;

  // core_active clears as rst_n falls and rises two reg_clk edges after the release, by
  // which time a done flag from before the core reset has left the synchronizer.
  assign acknowledge = answered & core_active;

  // rst_n changes core_active at any time, so it reaches one latch only, the enable of the
  // port gate. request, reg_ack and the port read word step on the gated clock and take
  // their next values from reg_clk flops alone, so they agree on every acknowledge.
  assign port_step = port_reset | start | acknowledge | ack_clear;

  tlr_clock_gate u_port_gate (
    .clk        (reg_clk),
    .enable     (port_step),
    .test_enable(test_enable),
    .gated_clk  (port_clk)
  );

  always @(posedge port_clk) begin
    if (port_reset) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (answered) begin
      request <= 1'b0;
      reg_ack <= 1'b1;
    end else if (ack_clear) begin
      reg_ack <= 1'b0;
    end
  end

  // held for the core, unaffected by a port reset
  always @(posedge reg_clk) begin
    if (start) begin
      held_write <= reg_write;
      held_word  <= reg_addr[11:2];
      held_wdata <= reg_wdata;
    end
  end

  tlr_sync #(
    .WIDTH(1)
  ) u_done_sync (
    .clk     (reg_clk),
    .async_in(done),
    .sync_out(done_sync)
  );

  // core side: one access per request, after the request is seen high
  wire request_sync;
  wire access;

  tlr_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk     (clk),
    .async_in(request),
    .sync_out(request_sync)
  );

  assign access = request_sync & ~done & ~reset;

  always @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= request_sync;
    end
  end

  // decode
  wire write_access;
  wire read_access;

  assign write_access = access & held_write;
  assign read_access  = access & ~held_write;

  wire write_control;
  wire write_error_status;
  wire counter_clear;

  assign write_control      = write_access & (held_word == 10'h001);
  assign write_error_status = write_access & (held_word == 10'h003);
  assign counter_clear      = write_control & held_wdata[8];

  // control
  always @(posedge clk) begin
    if (reset) begin
      slice_enable <= 4'b1111;
    end else if (write_control) begin
      slice_enable <= held_wdata[3:0];
    end
  end

  // base-address sets, one gated register per word
  genvar s;

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_base_set
      localparam [9:0] WORD = 10'h008 + 10'h004 * s;
      reg  [26:0] index_low;
      reg  [7:0]  index_high;
      reg  [26:0] vertex_low;
      reg  [7:0]  vertex_high;
      wire [3:0]  base_write;
      wire [3:0]  base_clk;

      assign base_write[0] = write_access & (held_word == WORD);
      assign base_write[1] = write_access & (held_word == WORD + 10'h001);
      assign base_write[2] = write_access & (held_word == WORD + 10'h002);
      assign base_write[3] = write_access & (held_word == WORD + 10'h003);

      tlr_clock_gate u_index_low_gate (
        .clk        (clk),
        .enable     (base_write[0] | reset),
        .test_enable(test_enable),
        .gated_clk  (base_clk[0])
      );

      tlr_clock_gate u_index_high_gate (
        .clk        (clk),
        .enable     (base_write[1] | reset),
        .test_enable(test_enable),
        .gated_clk  (base_clk[1])
      );

      tlr_clock_gate u_vertex_low_gate (
        .clk        (clk),
        .enable     (base_write[2] | reset),
        .test_enable(test_enable),
        .gated_clk  (base_clk[2])
      );

      tlr_clock_gate u_vertex_high_gate (
        .clk        (clk),
        .enable     (base_write[3] | reset),
        .test_enable(test_enable),
        .gated_clk  (base_clk[3])
      );

      always @(posedge base_clk[0]) begin
        if (reset) begin
          index_low <= 27'd0;
        end else begin
          index_low <= held_wdata[31:5];
        end
      end

      always @(posedge base_clk[1]) begin
        if (reset) begin
          index_high <= 8'd0;
        end else begin
          index_high <= held_wdata[7:0];
        end
      end

      always @(posedge base_clk[2]) begin
        if (reset) begin
          vertex_low <= 27'd0;
        end else begin
          vertex_low <= held_wdata[31:5];
        end
      end

      always @(posedge base_clk[3]) begin
        if (reset) begin
          vertex_high <= 8'd0;
        end else begin
          vertex_high <= held_wdata[7:0];
        end
      end

      assign index_base_sets[s*35 +: 35]  = {index_high, index_low};
      assign vertex_base_sets[s*35 +: 35] = {vertex_high, vertex_low};
    end
  endgenerate

  // events, registered where they enter the register file
  reg  [3:0]  done_event;
  reg  [3:0]  triangle_event;
  reg         beat_event;
  reg         hit_event;
  reg         miss_event;
  reg         error_event;
  reg  [7:0]  error_event_rid;
  reg         error_event_fill;
  reg  [34:0] error_event_line;

  always @(posedge clk) begin
    if (reset) begin
      done_event     <= 4'b0000;
      triangle_event <= 4'b0000;
      beat_event     <= 1'b0;
      hit_event      <= 1'b0;
      miss_event     <= 1'b0;
      error_event    <= 1'b0;
    end else begin
      done_event     <= bin_done;
      triangle_event <= triangle_accept;
      beat_event     <= read_beat;
      hit_event      <= cache_hit;
      miss_event     <= cache_miss;
      error_event    <= error_valid;
    end
  end

  always @(posedge clk) begin
    error_event_rid  <= error_rid;
    error_event_fill <= error_fill;
    error_event_line <= error_line;
  end

  // counters
  reg  [31:0] bins_done;
  reg  [31:0] triangles;
  reg  [31:0] read_beats;
  reg  [31:0] cache_hits;
  reg  [31:0] cache_misses;
  wire [2:0]  done_count;
  wire [2:0]  triangle_count;

  assign done_count     = {2'd0, done_event[0]} + {2'd0, done_event[1]} + {2'd0, done_event[2]} + {2'd0, done_event[3]};
  assign triangle_count = {2'd0, triangle_event[0]} + {2'd0, triangle_event[1]} + {2'd0, triangle_event[2]} + {2'd0, triangle_event[3]};

  always @(posedge clk) begin
    if (reset || counter_clear) begin
      bins_done    <= 32'd0;
      triangles    <= 32'd0;
      read_beats   <= 32'd0;
      cache_hits   <= 32'd0;
      cache_misses <= 32'd0;
    end else begin
      bins_done    <= bins_done + {29'd0, done_count};
      triangles    <= triangles + {29'd0, triangle_count};
      read_beats   <= read_beats + {31'd0, beat_event};
      cache_hits   <= cache_hits + {31'd0, hit_event};
      cache_misses <= cache_misses + {31'd0, miss_event};
    end
  end

  // error status
  reg         fill_error_flag;
  reg         read_error_flag;
  reg  [7:0]  first_error_rid;
  reg  [15:0] error_count;
  reg  [34:0] first_error_line;
  wire        fill_error_seen;
  wire        read_error_seen;
  wire        flags_clear;

  assign fill_error_seen = error_event & error_event_fill;
  assign read_error_seen = error_event & ~error_event_fill;
  assign flags_clear     = ~fill_error_flag & ~read_error_flag;

  always @(posedge clk) begin
    if (reset) begin
      fill_error_flag <= 1'b0;
      read_error_flag <= 1'b0;
      first_error_rid <= 8'd0;
    end else begin
      fill_error_flag <= fill_error_seen | (fill_error_flag & ~(write_error_status & held_wdata[0]));
      read_error_flag <= read_error_seen | (read_error_flag & ~(write_error_status & held_wdata[1]));
      if (error_event && flags_clear) begin
        first_error_rid <= error_event_rid;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      first_error_line <= 35'd0;
    end else if (fill_error_seen && !fill_error_flag) begin
      first_error_line <= error_event_line;
    end
  end

  always @(posedge clk) begin
    if (reset || counter_clear) begin
      error_count <= 16'd0;
    end else if (error_event && error_count != 16'hFFFF) begin
      error_count <= error_count + 16'd1;
    end
  end

  // read data, captured with the access and held until the next read
  reg  [31:0] read_data;
  reg  [31:0] read_value;
  integer     i;

  always @(*) begin
    read_value = 32'd0;
    case (held_word)
      10'h000: read_value = ID_VALUE;
      10'h001: read_value = {28'd0, slice_enable};
      10'h002: read_value = {19'd0, status_flush_pending, status_group_in_use, status_slice_busy, 3'd0, status_busy};
      10'h003: read_value = {error_count, first_error_rid, 6'd0, read_error_flag, fill_error_flag};
      10'h004: read_value = {first_error_line[26:0], 5'd0};
      10'h005: read_value = {24'd0, first_error_line[34:27]};
      10'h020: read_value = bins_done;
      10'h021: read_value = triangles;
      10'h022: read_value = read_beats;
      10'h023: read_value = cache_hits;
      10'h024: read_value = cache_misses;
      default: read_value = 32'd0;
    endcase
    for (i = 0; i < 4; i = i + 1) begin
      if (held_word == 10'h008 + 10'h004 * i[9:0]) begin
        read_value = {index_base_sets[i*35 +: 27], 5'd0};
      end
      if (held_word == 10'h009 + 10'h004 * i[9:0]) begin
        read_value = {24'd0, index_base_sets[i*35+27 +: 8]};
      end
      if (held_word == 10'h00A + 10'h004 * i[9:0]) begin
        read_value = {vertex_base_sets[i*35 +: 27], 5'd0};
      end
      if (held_word == 10'h00B + 10'h004 * i[9:0]) begin
        read_value = {24'd0, vertex_base_sets[i*35+27 +: 8]};
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      read_data <= 32'd0;
    end else if (read_access) begin
      read_data <= read_value;
    end
  end

  // port read word, taken from the held core word on the edge that sets reg_ack
  reg  [31:0] port_data;

  always @(posedge port_clk) begin
    if (port_reset) begin
      port_data <= 32'd0;
    end else if (answered && !held_write) begin
      port_data <= read_data;
    end
  end

  assign reg_rdata = port_data;

endmodule
