module tlr_find_first #(
  parameter WIDTH = 64,
  parameter INDEX_WIDTH = 6
) (
  input  wire [WIDTH-1:0]       mask,
  output reg  [INDEX_WIDTH-1:0] index,
  output wire [WIDTH-1:0]       first,
  output wire                   multiple
);

  reg [WIDTH-1:0] prefix;

  // log-depth prefix or
  always @(*) begin
    prefix = mask;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
  end

  assign first = mask & ~{prefix[WIDTH-2:0], 1'b0};

  // two or more bits set
  reg [WIDTH-1:0] tree_any;
  reg [WIDTH-1:0] tree_several;

  always @(*) begin
    tree_any = mask;
    tree_several = {WIDTH{1'b0}};
    for (int span = 1; span < WIDTH; span = span * 2) begin
      for (int node = 0; node + span < WIDTH; node = node + 2 * span) begin
        tree_several[node] = tree_several[node] | tree_several[node + span] | (tree_any[node] & tree_any[node + span]);
        tree_any[node] = tree_any[node] | tree_any[node + span];
      end
    end
  end

  assign multiple = tree_several[0];

  always @(*) begin
    for (int bit_index = 0; bit_index < INDEX_WIDTH; bit_index = bit_index + 1) begin
      index[bit_index] = 1'b0;
      for (int position = 0; position < WIDTH; position = position + 1) begin
        if (((position >> bit_index) & 1) == 1) begin
          index[bit_index] = index[bit_index] | first[position];
        end
      end
    end
  end

endmodule
