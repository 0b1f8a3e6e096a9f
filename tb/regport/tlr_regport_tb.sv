`timescale 1ns/1ps

module tlr_regport_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real REG_CLK_PERIOD = 10.0;
  localparam real REG_CLK_PHASE = 3.3;
  localparam real SETTLE = 2.0;
  localparam real CROSSING_LIMIT = 1.25;
  localparam integer RESET_CYCLES = 10;
  localparam integer ACCESS_TIMEOUT = 64;
  localparam [11:0] ID_ADDR = 12'h000;
  localparam [11:0] CONTROL_ADDR = 12'h004;
  localparam [31:0] ID_WORD = 32'h544C5201;
  localparam [31:0] CONTROL_WORD = 32'h0000000F;

  // clocks
  reg clk = 1'b0;
  reg reg_clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(REG_CLK_PHASE);
    forever begin
      reg_clk = 1'b1;
      #(REG_CLK_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_CLK_PERIOD / 2.0);
    end
  end

  // block ports
  reg          rst_n = 1'b0;
  reg          reg_rst_n = 1'b0;
  reg          reg_req = 1'b0;
  reg          reg_write = 1'b0;
  reg  [11:0]  reg_addr = 12'd0;
  reg  [31:0]  reg_wdata = 32'd0;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [20:0]  scan_out;
  wire [39:0]  m_axi_araddr;
  wire [7:0]   m_axi_arid;
  wire [3:0]   tri_valid;
  wire [215:0] tri_data [0:3];
  wire         bin_ready;
  wire         m_axi_arvalid;
  wire         m_axi_rready;

  tlr_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (21'd0),
    .scan_out     (scan_out),
    .bin_valid    (1'b0),
    .bin_ready    (bin_ready),
    .bin_data     (64'd0),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(1'b0),
    .m_axi_araddr (m_axi_araddr),
    .m_axi_arid   (m_axi_arid),
    .m_axi_rvalid (1'b0),
    .m_axi_rready (m_axi_rready),
    .m_axi_rdata  (256'd0),
    .m_axi_rid    (8'd0),
    .m_axi_rresp  (2'd0),
    .tri0_valid   (tri_valid[0]),
    .tri0_ready   (1'b0),
    .tri0_data    (tri_data[0]),
    .tri1_valid   (tri_valid[1]),
    .tri1_ready   (1'b0),
    .tri1_data    (tri_data[1]),
    .tri2_valid   (tri_valid[2]),
    .tri2_ready   (1'b0),
    .tri2_data    (tri_data[2]),
    .tri3_valid   (tri_valid[3]),
    .tri3_ready   (1'b0),
    .tri3_data    (tri_data[3]),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // delays
  reg [1023:0] sdf_file;

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("FATAL: no +sdf given");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
    $display("sdf: annotation done at %0t", $time);
  end

  // point state
  integer checking = 0;
  integer failures = 0;
  string first_failure = "";
  reg [31:0] wrong_word = 32'd0;
  integer wrong_words = 0;
  integer acks = 0;
  real ack_edge = 0.0;
  reg [31:0] expected_word = 32'd0;

  task automatic fail(input string message);
    begin
      if (failures == 0) begin
        first_failure = message;
      end
      failures = failures + 1;
      $display("check: %0s at %0.3f ns", message, $realtime);
    end
  endtask

  // edges and settling windows
  real edge_time = -100.0;
  real rst_fall_time = 0.0;
  integer rst_low_at_edge = 0;
  integer in_window = 0;
  integer ack_rose = 0;
  integer rdata_changed = 0;

  always @(negedge rst_n) begin
    rst_fall_time = $realtime;
  end

  always @(posedge reg_clk) begin
    edge_time = $realtime;
    rst_low_at_edge = (rst_n === 1'b0);
    in_window = 1;
    ack_rose = 0;
    rdata_changed = 0;
    #(SETTLE);
    in_window = 0;
    if (checking && rdata_changed && !ack_rose) begin
      fail("reg_rdata changed without reg_ack");
      wrong_word = reg_rdata;
      wrong_words = wrong_words + 1;
    end
    if (checking && ack_rose && reg_rdata !== expected_word) begin
      fail("acknowledged read returned a wrong word");
      wrong_word = reg_rdata;
      wrong_words = wrong_words + 1;
    end
  end

  // acknowledge
  // A fall of rst_n less than one core period before the edge may still lose the race to the reg_clk
  // flops, because the constraints hold that crossing to one core period.
  always @(posedge reg_ack) begin
    if (checking) begin
      if (!in_window) begin
        fail("reg_ack rose outside the settling window of a reg_clk edge");
      end
      if (reg_req !== 1'b1) begin
        fail("reg_ack rose without reg_req");
      end
      if (rst_low_at_edge && edge_time - rst_fall_time > CROSSING_LIMIT - 0.0005) begin
        fail("reg_ack rose while rst_n was low");
      end
      ack_rose = 1;
      acks = acks + 1;
      ack_edge = edge_time;
    end
  end

  always @(negedge reg_ack) begin
    if (checking && reg_req === 1'b1) begin
      fail("reg_ack fell while reg_req was held");
    end
  end

  // read data
  always @(reg_rdata) begin
    if (checking) begin
      if (!in_window) begin
        fail("reg_rdata changed outside the settling window of a reg_clk edge");
        wrong_word = reg_rdata;
        wrong_words = wrong_words + 1;
      end
      rdata_changed = 1;
    end
  end

  always @(reg_ack or reg_rdata) begin
    if (checking && ($isunknown(reg_ack) || $isunknown(reg_rdata))) begin
      fail("reg_ack or reg_rdata unknown");
    end
  end

  // host
  real request_time = 0.0;
  integer hung = 0;

  task automatic read(input [11:0] address);
    integer cycles;
    begin
      @(negedge reg_clk);
      reg_addr = address;
      reg_write = 1'b0;
      expected_word = (address == ID_ADDR) ? ID_WORD : CONTROL_WORD;
      acks = 0;
      reg_req = 1'b1;
      request_time = $realtime;
      cycles = 0;
      while (reg_ack !== 1'b1 && cycles < ACCESS_TIMEOUT) begin
        @(negedge reg_clk);
        cycles = cycles + 1;
      end
      if (reg_ack !== 1'b1) begin
        fail("no reg_ack");
        hung = 1;
      end
      reg_req = 1'b0;
      cycles = 0;
      while (reg_ack !== 1'b0 && cycles < ACCESS_TIMEOUT) begin
        @(negedge reg_clk);
        cycles = cycles + 1;
      end
      if (reg_ack !== 1'b0) begin
        fail("reg_ack stays 1 after reg_req fell");
        hung = 1;
      end
    end
  endtask

  task automatic idle(input integer cycles);
    begin
      repeat (cycles) @(negedge reg_clk);
    end
  endtask

  // Both resets are asserted together from the start, and again to recover after a hung access.
  task automatic reset_all;
    begin
      checking = 0;
      reg_req = 1'b0;
      @(negedge reg_clk);
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      idle(RESET_CYCLES);
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      idle(RESET_CYCLES);
      hung = 0;
      checking = 1;
    end
  endtask

  // sweep
  integer first_d = -100;
  integer last_d = 500;
  integer d;
  integer ack_edges;
  integer passed = 0;
  integer failed = 0;
  real edge_offset;
  real release_time;
  string outcome;

  initial begin
    void'($value$plusargs("first=%d", first_d));
    void'($value$plusargs("last=%d", last_d));
    #(0.001);
    reset_all;

    // reference access without a reset
    read(CONTROL_ADDR);
    read(ID_ADDR);
    idle(4);
    ack_edges = $rtoi((ack_edge - request_time - REG_CLK_PERIOD / 2.0) / REG_CLK_PERIOD + 0.5) + 1;
    edge_offset = REG_CLK_PERIOD / 2.0 + (ack_edges - 1) * REG_CLK_PERIOD;
    if (failures != 0 || acks != 1 || ack_edge - request_time < 0.0 || ack_edges < 1) begin
      $display("reference: FAIL %0s", first_failure);
      $finish;
    end
    $display("reference: ID read acknowledged at rising edge %0d after reg_req, %0.3f ns later",
             ack_edges, ack_edge - request_time);

    for (d = first_d; d <= last_d; d = d + 1) begin
      failures = 0;
      wrong_words = 0;
      read(CONTROL_ADDR);
      if (!hung) begin
        // rst_n falls d before the reference acknowledge edge
        fork
          begin
            @(negedge reg_clk);
            #(edge_offset - d * 0.001);
            rst_n = 1'b0;
            #(RESET_CYCLES * CLK_PERIOD);
            rst_n = 1'b1;
            release_time = $realtime;
          end
          read(ID_ADDR);
        join
        idle(4);
        if (!hung && acks != 1) begin
          fail($sformatf("ID read acknowledged %0d times", acks));
        end
      end
      if (ack_edge - request_time - edge_offset < 0.0005 && ack_edge - request_time - edge_offset > -0.0005) begin
        outcome = "acknowledged at its edge";
      end else if (ack_edge > release_time) begin
        outcome = $sformatf("performed again after the release, acknowledged %0.3f ns after it",
                            ack_edge - release_time);
      end else begin
        outcome = $sformatf("acknowledged %0.3f ns after the fall of rst_n", ack_edge - rst_fall_time);
      end
      if (failures == 0) begin
        passed = passed + 1;
        $display("point d=%0d ps: pass, %0s", d, outcome);
      end else begin
        failed = failed + 1;
        if (wrong_words != 0) begin
          $display("point d=%0d ps: FAIL, %0s, %0s, word 0x%08h", d, first_failure, outcome, wrong_word);
        end else begin
          $display("point d=%0d ps: FAIL, %0s, %0s", d, first_failure, outcome);
        end
      end
      if (hung) begin
        reset_all;
      end
    end

    $display("done: %0d points run, %0d failed", passed + failed, failed);
    $finish;
  end

endmodule
