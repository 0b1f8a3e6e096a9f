module tlr_mask_queue #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire             head_valid,
  output wire [WIDTH-1:0] head_data
);

  // four entries kept in order with the head in entry 0, so the head reaches
  // the grant muxes straight from a flop. occupancy is a thermometer code.
  reg  [WIDTH-1:0] entry0;
  reg  [WIDTH-1:0] entry1;
  reg  [WIDTH-1:0] entry2;
  reg  [WIDTH-1:0] entry3;
  reg  [3:0]       occupied;
  wire [3:0]       kept;
  wire [3:0]       write_here;

  assign kept       = pop ? {1'b0, occupied[3:1]} : occupied;
  assign write_here = {4{push}} & ~kept & {kept[2:0], 1'b1};

  always @(posedge clk) begin
    if (reset) begin
      occupied <= 4'b0000;
    end else if (push) begin
      occupied <= {kept[2:0], 1'b1};
    end else begin
      occupied <= kept;
    end
  end

  always @(posedge clk) begin
    if (write_here[0]) begin
      entry0 <= push_data;
    end else if (pop) begin
      entry0 <= entry1;
    end

    if (write_here[1]) begin
      entry1 <= push_data;
    end else if (pop) begin
      entry1 <= entry2;
    end

    if (write_here[2]) begin
      entry2 <= push_data;
    end else if (pop) begin
      entry2 <= entry3;
    end

    if (write_here[3]) begin
      entry3 <= push_data;
    end
  end

  assign head_valid = occupied[0];
  assign head_data  = entry0;

endmodule
