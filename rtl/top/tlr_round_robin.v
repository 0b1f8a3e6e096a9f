module tlr_round_robin #(
  parameter WIDTH = 4
) (
  input  wire             clk,
  input  wire             reset,
  input  wire [WIDTH-1:0] request,
  input  wire             advance,
  output wire [WIDTH-1:0] grant
);

  reg  [WIDTH-1:0] last_grant;
  wire [WIDTH-1:0] above_last;
  wire [WIDTH-1:0] masked_request;
  wire [WIDTH-1:0] masked_grant;
  wire [WIDTH-1:0] plain_grant;

  // requesters after the last grant first, then from the bottom
  assign above_last     = ~(last_grant | (last_grant - 1'b1));
  assign masked_request = request & above_last;
  assign masked_grant   = masked_request & (~masked_request + 1'b1);
  assign plain_grant    = request & (~request + 1'b1);
  assign grant          = (|masked_request) ? masked_grant : plain_grant;

  always @(posedge clk) begin
    if (reset) begin
      last_grant <= {1'b1, {(WIDTH-1){1'b0}}};
    end else if (advance && (|request)) begin
      last_grant <= grant;
    end
  end

endmodule
