module tlr_bin_queue (
  input  wire       clk,
  input  wire       reset,

  input  wire       push,
  input  wire [3:0] push_bin,
  input  wire [1:0] push_group,
  output wire       full,

  input  wire       rob_advance,
  output wire [1:0] rob_group,

  input  wire       gather_advance,
  output wire [1:0] gather_group,

  input  wire       output_advance,
  output wire [1:0] output_group,
  output wire [3:0] output_bin
);

  reg [3:0] entry_bin [0:31];
  reg [1:0] entry_group [0:31];
  reg [4:0] write_pointer;
  reg [4:0] rob_pointer;
  reg [4:0] gather_pointer;
  reg [4:0] output_pointer;
  reg [5:0] count;

  always @(posedge clk) begin
    if (push) begin
      entry_bin[write_pointer] <= push_bin;
      entry_group[write_pointer] <= push_group;
    end
  end

  // read pointers per stage
  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 5'd0;
      rob_pointer <= 5'd0;
      gather_pointer <= 5'd0;
      output_pointer <= 5'd0;
      count <= 6'd0;
    end else begin
      write_pointer <= write_pointer + {4'd0, push};
      rob_pointer <= rob_pointer + {4'd0, rob_advance};
      gather_pointer <= gather_pointer + {4'd0, gather_advance};
      output_pointer <= output_pointer + {4'd0, output_advance};
      count <= count + {5'd0, push} - {5'd0, output_advance};
    end
  end

  assign full = count[5];
  assign rob_group = entry_group[rob_pointer];
  assign gather_group = entry_group[gather_pointer];
  assign output_group = entry_group[output_pointer];
  assign output_bin = entry_bin[output_pointer];

endmodule
