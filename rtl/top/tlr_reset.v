module tlr_reset (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       reg_clk,
  input  wire       reg_rst_n,
  input  wire       test_mode,
  output wire       core_active,
  output wire       port_active,
  output wire       port_core_active,
  output reg  [3:0] slice_rst_n,
  output reg        dispatch_rst_n,
  output reg        arbiter_rst_n,
  output reg        cache_rst_n,
  output reg        regs_core_rst_n,
  output reg        regs_port_rst_n
);

  reg core_sync1;
  reg core_sync2;
  reg port_sync1;
  reg port_sync2;
  reg port_core_sync1;
  reg port_core_sync2;
  wire core_released;
  wire port_released;

  // core reset synchronizer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_sync1 <= 1'b0;
      core_sync2 <= 1'b0;
    end else begin
      core_sync1 <= 1'b1;
      core_sync2 <= core_sync1;
    end
  end

  // register-port reset synchronizer
  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_sync1 <= 1'b0;
      port_sync2 <= 1'b0;
    end else begin
      port_sync1 <= 1'b1;
      port_sync2 <= port_sync1;
    end
  end

  // core reset synchronizer on reg_clk
  always @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_core_sync1 <= 1'b0;
      port_core_sync2 <= 1'b0;
    end else begin
      port_core_sync1 <= 1'b1;
      port_core_sync2 <= port_core_sync1;
    end
  end

  // test-mode bypass
  assign core_released = test_mode ? rst_n : core_sync2;
  assign port_released = test_mode ? reg_rst_n : port_sync2;
  assign port_core_active = test_mode ? rst_n : port_core_sync2;

  // these fall together with rst_n and reg_rst_n, because the second
  // synchronizer flop clears asynchronously. the handshake outputs are gated
  // with them so that they drop before the registers behind them see the
  // synchronous reset.
  assign core_active = core_released;
  assign port_active = port_released;

  // one register per slice and per unit, placed near its loads. the keep
  // attribute stops synthesis from merging the equal copies.
  genvar k;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_slice_copy
      (* keep *)
      always @(posedge clk) begin
        slice_rst_n[k] <= core_released;
      end
    end
  endgenerate

  (* keep *)
  always @(posedge clk) begin
    dispatch_rst_n  <= core_released;
    arbiter_rst_n   <= core_released;
    cache_rst_n     <= core_released;
    regs_core_rst_n <= core_released;
  end

  // register-port fan-out copy
  (* keep *)
  always @(posedge reg_clk) begin
    regs_port_rst_n <= port_released;
  end

endmodule
