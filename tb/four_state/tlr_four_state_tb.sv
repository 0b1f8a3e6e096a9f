`timescale 1ns/1ps

module tlr_four_state_tb;

  localparam [39:0] TREE_BASE   = 40'h00_0001_0000;
  localparam [39:0] INDEX_BASE  = 40'h01_0000_0000;
  localparam [39:0] VERTEX_BASE = 40'h02_0000_0000;
  localparam integer DEPTH      = 256;

  // clocks and resets
  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n;
  reg reg_rst_n;
  integer cycle = 0;

  always #0.625 clk = ~clk;

  initial begin
    #1.7;
    forever #5.0 reg_clk = ~reg_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // block ports
  reg          bin_valid = 1'b0;
  reg  [63:0]  bin_data = 64'd0;
  wire         bin_ready;
  wire         m_axi_arvalid;
  reg          m_axi_arready = 1'b0;
  wire [39:0]  m_axi_araddr;
  wire [7:0]   m_axi_arid;
  reg          m_axi_rvalid = 1'b0;
  wire         m_axi_rready;
  reg  [255:0] m_axi_rdata = 256'd0;
  reg  [7:0]   m_axi_rid = 8'd0;
  reg  [1:0]   m_axi_rresp = 2'd0;
  wire [3:0]   tri_valid;
  reg  [3:0]   tri_ready = 4'd0;
  wire [215:0] tri_data [0:3];
  reg          reg_req = 1'b0;
  reg          reg_write = 1'b0;
  reg  [11:0]  reg_addr = 12'd0;
  reg  [31:0]  reg_wdata = 32'd0;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [20:0]  scan_out;

  tlr_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (21'd0),
    .scan_out     (scan_out),
    .bin_valid    (bin_valid),
    .bin_ready    (bin_ready),
    .bin_data     (bin_data),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr (m_axi_araddr),
    .m_axi_arid   (m_axi_arid),
    .m_axi_rvalid (m_axi_rvalid),
    .m_axi_rready (m_axi_rready),
    .m_axi_rdata  (m_axi_rdata),
    .m_axi_rid    (m_axi_rid),
    .m_axi_rresp  (m_axi_rresp),
    .tri0_valid   (tri_valid[0]),
    .tri0_ready   (tri_ready[0]),
    .tri0_data    (tri_data[0]),
    .tri1_valid   (tri_valid[1]),
    .tri1_ready   (tri_ready[1]),
    .tri1_data    (tri_data[1]),
    .tri2_valid   (tri_valid[2]),
    .tri2_ready   (tri_ready[2]),
    .tri2_data    (tri_data[2]),
    .tri3_valid   (tri_valid[3]),
    .tri3_ready   (tri_ready[3]),
    .tri3_data    (tri_data[3]),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // failures
  integer unknowns = 0;
  integer failures = 0;

  task stop_early;
    begin
      if (unknowns + failures >= 20) begin
        $display("FOUR-STATE FAIL: stopped after %0d unknown control samples and %0d other failures", unknowns,
                 failures);
        $finish;
      end
    end
  endtask

  task fail(input [8*96-1:0] text);
    begin
      failures = failures + 1;
      $display("FOUR-STATE FAIL at %0.3f ns: %0s", $realtime, text);
      stop_early;
    end
  endtask

  // unknown control outputs, sampled mid-cycle of both clocks once each reset has acted
  reg checking = 1'b0;

  task check_known(input [8*32-1:0] name, input value);
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        unknowns = unknowns + 1;
        $display("FOUR-STATE FAIL at %0.3f ns: %0s is %b", $realtime, name, value);
        stop_early;
      end
    end
  endtask

  task check_controls;
    begin
      check_known("bin_ready", bin_ready);
      check_known("m_axi_arvalid", m_axi_arvalid);
      check_known("m_axi_rready", m_axi_rready);
      check_known("tri0_valid", tri_valid[0]);
      check_known("tri1_valid", tri_valid[1]);
      check_known("tri2_valid", tri_valid[2]);
      check_known("tri3_valid", tri_valid[3]);
      check_known("reg_ack", reg_ack);
      if (m_axi_arvalid === 1'b1 && ^{m_axi_araddr, m_axi_arid} === 1'bx) begin
        fail("m_axi_araddr or m_axi_arid unknown with m_axi_arvalid");
      end
      if (reg_ack === 1'b1 && ^reg_rdata === 1'bx) begin
        fail("reg_rdata unknown with reg_ack");
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_controls;
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      check_controls;
    end
  end

  // pseudo-random stream for latencies and ready
  reg [31:0] lfsr = 32'h1d87_2b41;

  always @(posedge clk) begin
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
  end

  // memory image: tree masks, leaf coverage, index triples and vertex records
  integer outside_reads = 0;

  function [63:0] lane_word(input [39:0] address, input integer lane);
    reg [39:0] offset;
    reg [31:0] word;
    reg [31:0] leaf;
    integer j;
    begin
      lane_word = 64'd0;
      if (address >= TREE_BASE && address < TREE_BASE + 40'd1024) begin
        offset = address - TREE_BASE;
        word = offset[31:3] + lane;
        if (word == 0) begin
          lane_word = 64'h0000_0000_0000_0009;
        end else begin
          lane_word = 64'h0000_0000_0000_0005 << (word % 3);
        end
      end else if (address >= TREE_BASE + 40'd1024 && address < TREE_BASE + 40'd132096) begin
        leaf = address - TREE_BASE - 40'd1024;
        for (j = 0; j < 4; j = j + 1) begin
          lane_word[16*j +: 16] = (leaf[5] ? 16'h2222 : 16'h1111) << (j % 4);
        end
      end else if (address >= INDEX_BASE && address < INDEX_BASE + 40'h1_0000_0) begin
        offset = address - INDEX_BASE;
        word = offset[31:3] + lane;
        lane_word = {16'd0, 6'd0, word[9:0] ^ 10'h2a5, 6'd0, word[9:0] + 10'd7, 6'd0, word[9:0]};
      end else if (address >= VERTEX_BASE && address < VERTEX_BASE + 40'h1_0000_0) begin
        offset = address - VERTEX_BASE;
        word = offset[31:3] + lane;
        lane_word = {word[15:0], 8'd0, word[15:0] * 16'd3, 8'd0, word[15:0] * 16'd5};
      end else begin
        outside_reads = outside_reads + 1;
      end
    end
  endfunction

  function [255:0] beat(input [39:0] address);
    begin
      beat = {lane_word(address, 3), lane_word(address, 2), lane_word(address, 1), lane_word(address, 0)};
    end
  endfunction

  // AXI read slave: in-order answers after 6 to 37 cycles, ARREADY 3 cycles in 4
  reg  [39:0] pending_address [0:DEPTH-1];
  reg  [7:0]  pending_id [0:DEPTH-1];
  integer     pending_due [0:DEPTH-1];
  integer     head = 0;
  integer     tail = 0;
  integer     read_beats = 0;
  reg         rvalid_next;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      head = 0;
      tail = 0;
      m_axi_rvalid <= 1'b0;
      m_axi_arready <= 1'b0;
    end else begin
      if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
        if (tail - head >= DEPTH) begin
          fail("more reads outstanding than the slave holds");
        end
        pending_address[tail % DEPTH] = m_axi_araddr;
        pending_id[tail % DEPTH] = m_axi_arid;
        pending_due[tail % DEPTH] = cycle + 6 + lfsr[4:0];
        tail = tail + 1;
      end
      m_axi_arready <= lfsr[7:6] != 2'b00;

      rvalid_next = m_axi_rvalid;
      if (m_axi_rvalid && m_axi_rready === 1'b1) begin
        rvalid_next = 1'b0;
        read_beats = read_beats + 1;
      end
      if (!rvalid_next && head != tail && pending_due[head % DEPTH] <= cycle) begin
        m_axi_rdata <= beat(pending_address[head % DEPTH]);
        m_axi_rid <= pending_id[head % DEPTH];
        m_axi_rresp <= 2'b00;
        rvalid_next = 1'b1;
        head = head + 1;
      end
      m_axi_rvalid <= rvalid_next;
    end
  end

  // triangle sinks, each output ready about three cycles in four
  integer beats [0:3];
  integer k;

  initial begin
    for (k = 0; k < 4; k = k + 1) begin
      beats[k] = 0;
    end
  end

  always @(posedge clk) begin
    for (k = 0; k < 4; k = k + 1) begin
      if (tri_valid[k] === 1'b1 && tri_ready[k]) begin
        beats[k] = beats[k] + 1;
        if (^tri_data[k] === 1'bx) begin
          fail("triangle data unknown with its valid");
        end
      end
    end
    tri_ready <= (rst_n === 1'b1) ? {lfsr[9:8] != 2'b00, lfsr[11:10] != 2'b00, lfsr[13:12] != 2'b00,
                                     lfsr[15:14] != 2'b00} : 4'd0;
  end

  // register host
  task reg_access(input write, input [11:0] address, input [31:0] value, output [31:0] data);
    integer waited;
    begin
      @(posedge reg_clk);
      reg_write <= write;
      reg_addr <= address;
      reg_wdata <= value;
      @(posedge reg_clk);
      reg_req <= 1'b1;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 100) begin
        @(posedge reg_clk);
        waited = waited + 1;
      end
      if (waited >= 100) begin
        fail("register access without acknowledge");
      end
      data = reg_rdata;
      reg_req <= 1'b0;
      waited = 0;
      while (reg_ack !== 1'b0 && waited < 100) begin
        @(posedge reg_clk);
        waited = waited + 1;
      end
    end
  endtask

  // descriptor {flush, base_set, group_tag, bin_mask, reserved, tree_base[39:10]}
  task send(input flush, input [1:0] group, input [15:0] mask);
    integer waited;
    begin
      @(posedge clk);
      bin_valid <= 1'b1;
      bin_data <= {flush, 2'd0, group, mask, 13'd0, TREE_BASE[39:10]};
      waited = 0;
      @(posedge clk);
      while (bin_ready !== 1'b1 && waited < 20000) begin
        @(posedge clk);
        waited = waited + 1;
      end
      if (waited >= 20000) begin
        fail("descriptor not accepted");
      end
      bin_valid <= 1'b0;
      bin_data <= 64'd0;
    end
  endtask

  reg [31:0] data;
  integer    polls;
  integer    total;

  initial begin
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #40.0;
    checking = 1'b1;
    #60.0;
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge reg_clk);
    #3.0;
    reg_rst_n = 1'b1;

    reg_access(1'b0, 12'h000, 32'd0, data);
    if (data !== 32'h544C_5201) begin
      fail("ID does not read 0x544C5201");
    end
    reg_access(1'b1, 12'h024, INDEX_BASE[39:32], data);
    reg_access(1'b1, 12'h02c, VERTEX_BASE[39:32], data);

    send(1'b0, 2'd0, 16'h1111);
    send(1'b0, 2'd1, 16'h0f00);
    send(1'b1, 2'd2, 16'h0000);
    send(1'b0, 2'd3, 16'h8001);

    polls = 0;
    data = 32'd1;
    while (data !== 32'd0 && polls < 400) begin
      repeat (20) @(posedge clk);
      reg_access(1'b0, 12'h008, 32'd0, data);
      polls = polls + 1;
    end
    if (polls >= 400) begin
      fail("the block does not go idle");
    end
    repeat (20) @(posedge clk);

    if (outside_reads != 0) begin
      fail("reads outside the tree, index and vertex areas");
    end
    total = beats[0] + beats[1] + beats[2] + beats[3];
    reg_access(1'b0, 12'h084, 32'd0, data);
    if (data !== total) begin
      fail("TRIANGLES differs from the beats seen");
    end
    for (k = 0; k < 4; k = k + 1) begin
      if (beats[k] == 0) begin
        fail("an output sent no beat");
      end
    end
    $display("four-state: %0d core cycles, %0d read beats, triangle beats %0d %0d %0d %0d", cycle, read_beats,
             beats[0], beats[1], beats[2], beats[3]);
    if (unknowns == 0 && failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL: %0d unknown control samples, %0d other failures", unknowns, failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #400000.0;
    $display("FOUR-STATE FAIL: watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
