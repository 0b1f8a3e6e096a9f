module tlr_issue_queue #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             reset,

  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  output reg              full,

  output reg              valid,
  output wire [WIDTH-1:0] data,
  input  wire             pop
);

  reg [WIDTH-1:0] entry [0:1];
  reg             write_pointer;
  reg             read_pointer;
  reg [1:0]       count;

  wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

  always @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      full <= 1'b0;
      valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
      full <= count_next == 2'd2;
      valid <= count_next != 2'd0;
    end
  end

  assign data = entry[read_pointer];

endmodule
