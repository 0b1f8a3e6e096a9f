module tlr_read_queue #(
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

  // four entries addressed by pointers, so a pop moves only the read
  // pointer and the grant does not fan out to the entries.
  reg [WIDTH-1:0] entry [0:3];
  reg [1:0]       write_pointer;
  reg [1:0]       read_pointer;
  reg [2:0]       count;

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer  <= read_pointer + {1'b0, pop};
      count         <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  always @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  assign head_valid = (count != 3'd0);
  assign head_data  = entry[read_pointer];

endmodule
