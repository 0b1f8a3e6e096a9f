package tlr_tb_pkg;

  typedef logic [215:0] beat_t;
  typedef beat_t beat_queue_t[$];

  localparam logic [39:0] TREE_BYTES = 40'd132096;
  localparam logic [39:0] TABLE_BYTES = 40'd524288;

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [63:0] hash3(input logic [63:0] seed, input logic [7:0] kind, input logic [39:0] index);
    return mix64(seed ^ mix64({16'h7a3c, kind, index}));
  endfunction

  function automatic string beat_text(input beat_t beat);
    return $sformatf("last %0d empty %0d tag %0d bin %0d prim %0d v2 %016h v1 %016h v0 %016h",
                     beat[215], beat[214], beat[213:212], beat[211:208], beat[207:192],
                     beat[191:128], beat[127:64], beat[63:0]);
  endfunction

  // procedural bitmask tree
  class tree_shape;
    logic [39:0] base;
    logic [63:0] seed;
    int unsigned version;
    int root_density;
    bit root_fixed_on;
    logic [63:0] root_fixed;
    int mid_density;
    logic [63:0] mid_fixed_on;
    logic [63:0] mid_fixed [64];
    int hit_density;
    int cold_density;
    logic [15:0] hot_bins;
    bit full_leaf [int];
    logic [255:0] leaf_fixed [int];

    function new(input logic [39:0] tree_base, input logic [63:0] tree_seed);
      base = tree_base;
      seed = tree_seed;
      version = 0;
      root_density = 16;
      root_fixed_on = 0;
      root_fixed = 64'd0;
      mid_density = 6;
      mid_fixed_on = 64'd0;
      for (int m = 0; m < 64; m++) begin
        mid_fixed[m] = 64'd0;
      end
      hit_density = 24;
      cold_density = 24;
      hot_bins = 16'hffff;
    endfunction

    function logic [63:0] key();
      return seed ^ mix64({32'h5eed0000, version});
    endfunction

    function logic [63:0] density_mask(input logic [7:0] kind, input int index, input int density);
      logic [63:0] mask;
      logic [63:0] h;
      mask = 64'd0;
      for (int i = 0; i < 64; i += 8) begin
        h = hash3(key(), kind, 40'(index * 8 + i / 8));
        for (int k = 0; k < 8; k++) begin
          if (int'(h[8 * k +: 6]) < density) begin
            mask[i + k] = 1'b1;
          end
        end
      end
      return mask;
    endfunction

    function logic [63:0] root();
      if (root_fixed_on) begin
        return root_fixed;
      end
      return density_mask(8'd1, 0, root_density);
    endfunction

    function logic [63:0] mid(input int m);
      logic [63:0] mask;
      logic [63:0] root_mask;
      logic [63:0] pick;
      root_mask = root();
      if (!root_mask[m]) begin
        return 64'd0;
      end
      if (mid_fixed_on[m]) begin
        return mid_fixed[m];
      end
      mask = density_mask(8'd2, m, mid_density);
      pick = hash3(key(), 8'd3, 40'(m));
      if (mask == 64'd0) begin
        mask[pick[5:0]] = 1'b1;
      end
      return mask;
    endfunction

    function logic [255:0] leaf(input int m, input int l);
      logic [255:0] word;
      logic [63:0] low;
      logic [63:0] high;
      logic [63:0] pick;
      logic [63:0] mid_mask;
      int density;
      mid_mask = mid(m);
      if (!mid_mask[l]) begin
        return 256'd0;
      end
      if (full_leaf.exists(64 * m + l)) begin
        return {256{1'b1}};
      end
      if (leaf_fixed.exists(64 * m + l)) begin
        return leaf_fixed[64 * m + l];
      end
      word = 256'd0;
      for (int j = 0; j < 16; j++) begin
        low = hash3(key(), 8'd4, 40'((64 * m + l) * 32 + 2 * j));
        high = hash3(key(), 8'd4, 40'((64 * m + l) * 32 + 2 * j + 1));
        for (int b = 0; b < 16; b++) begin
          density = hot_bins[b] ? hit_density : cold_density;
          if (b < 8) begin
            if (int'(low[8 * b +: 8]) < density) begin
              word[16 * j + b] = 1'b1;
            end
          end else begin
            if (int'(high[8 * (b - 8) +: 8]) < density) begin
              word[16 * j + b] = 1'b1;
            end
          end
        end
      end
      if (word == 256'd0) begin
        pick = hash3(key(), 8'd5, 40'(64 * m + l));
        for (int b = 0; b < 16; b++) begin
          if (hot_bins[(int'(pick[3:0]) + b) % 16] && word == 256'd0) begin
            word[16 * int'(pick[7:4]) + (int'(pick[3:0]) + b) % 16] = 1'b1;
          end
        end
        if (word == 256'd0) begin
          word[16 * int'(pick[7:4]) + int'(pick[3:0])] = 1'b1;
        end
      end
      return word;
    endfunction

    function bit contains(input logic [39:0] address);
      logic [39:0] offset;
      offset = address - base;
      return offset < TREE_BYTES;
    endfunction

    function logic [255:0] beat(input logic [39:0] address);
      logic [39:0] offset;
      logic [255:0] line;
      int word;
      int index;
      offset = address - base;
      line = 256'd0;
      if (offset < 40'd1024) begin
        for (int lane = 0; lane < 4; lane++) begin
          word = 4 * int'(offset[9:5]) + lane;
          if (word == 0) begin
            line[64 * lane +: 64] = root();
          end else if (word <= 64) begin
            line[64 * lane +: 64] = mid(word - 1);
          end
        end
        return line;
      end
      index = int'((offset - 40'd1024) >> 5);
      return leaf(index / 64, index % 64);
    endfunction

    // mask-fill lines are 0..16, leaf reads only where the tree has a set bit
    function bit legal_fill(input logic [39:0] address);
      logic [39:0] offset;
      offset = address - base;
      return offset < 40'd544;
    endfunction

    function bit legal_leaf(input logic [39:0] address);
      logic [39:0] offset;
      logic [63:0] mid_mask;
      logic [63:0] root_mask;
      int index;
      offset = address - base;
      if (offset < 40'd1024) begin
        return 0;
      end
      index = int'((offset - 40'd1024) >> 5);
      root_mask = root();
      mid_mask = mid(index / 64);
      return root_mask[index / 64] && mid_mask[index % 64];
    endfunction
  endclass

  // memory content as a pure function of address
  class memory_image;
    tree_shape trees[$];
    logic [63:0] seed;
    bit error_line [logic [39:0]];
    logic [39:0] error_range_base[$];
    logic [39:0] error_range_bytes[$];
    int error_range_percent[$];
    bit case_mode;
    logic [255:0] case_data [logic [39:0]];

    function new(input logic [63:0] image_seed);
      seed = image_seed;
      case_mode = 0;
    endfunction

    // where trees overlap, the tree that has written the line holds it
    function tree_shape find_tree(input logic [39:0] address);
      tree_shape first;
      int count;
      first = null;
      count = 0;
      foreach (trees[i]) begin
        if (trees[i].contains(address)) begin
          if (first == null) begin
            first = trees[i];
          end
          count++;
        end
      end
      if (count < 2) begin
        return first;
      end
      foreach (trees[i]) begin
        if (trees[i].contains(address) && (trees[i].legal_fill(address) || trees[i].legal_leaf(address))) begin
          return trees[i];
        end
      end
      return first;
    endfunction

    function logic [255:0] data(input logic [39:0] address);
      tree_shape tree;
      logic [255:0] line;
      if (case_mode) begin
        if (case_data.exists(address)) begin
          return case_data[address];
        end
        return 256'd0;
      end
      tree = find_tree(address);
      if (tree != null) begin
        return tree.beat(address);
      end
      for (int lane = 0; lane < 4; lane++) begin
        line[64 * lane +: 64] = hash3(seed, 8'd9, {address[39:5], 3'd0, 2'(lane)});
      end
      return line;
    endfunction

    // lines of a range fail at a given share, chosen by a hash of the address
    function bit error(input logic [39:0] address);
      logic [63:0] h;
      if (error_line.exists(address)) begin
        return 1;
      end
      foreach (error_range_base[i]) begin
        if (40'(address - error_range_base[i]) < error_range_bytes[i]) begin
          h = hash3(seed, 8'd10, address);
          if (int'(h[31:0] % 32'd100) < error_range_percent[i]) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction
  endclass

  // one assigned bin and its expected beats
  class bin_record;
    int order;
    int descriptor;
    logic [1:0] tag;
    logic [3:0] bin;
    logic [39:0] tree_base;
    logic [39:0] index_base;
    logic [39:0] vertex_base;
    logic [3:0] allowed;
    bit computed;
    bit given;
    beat_t expected[$];
    beat_t given_beats[$];
    int position;
    int output_port;
    int leaf_reads;
    int lookups;
    int hits;
    int index_failures;
    int vertex_failures;
    bit errored;

    function new();
      computed = 0;
      given = 0;
      position = 0;
      output_port = -1;
      leaf_reads = 0;
      lookups = 0;
      hits = 0;
      index_failures = 0;
      vertex_failures = 0;
      errored = 0;
    endfunction

    function logic [63:0] lane(input logic [255:0] line, input logic [1:0] index);
      return line[64 * index +: 64];
    endfunction

    function void compute(memory_image image);
      logic [39:0] line_address;
      logic [39:0] leaf_address;
      logic [39:0] index_address;
      logic [39:0] vertex_address [3];
      logic [63:0] root_mask;
      logic [63:0] mid_mask;
      logic [255:0] leaf_word;
      logic [63:0] triple;
      logic [63:0] record [3];
      logic [15:0] vertex;
      logic [15:0] primitive_index;
      bit failed;
      beat_t beat;
      expected.delete();
      leaf_reads = 0;
      lookups = 1;
      hits = 0;
      index_failures = 0;
      vertex_failures = 0;
      errored = 0;
      root_mask = lane(image.data(tree_base), 2'd0);
      if (image.error(tree_base)) begin
        root_mask = 64'd0;
        errored = 1;
      end
      for (int m = 0; m < 64; m++) begin
        if (root_mask[m]) begin
          lookups++;
          line_address = tree_base + 40'(32 * ((m + 1) / 4));
          mid_mask = lane(image.data(line_address), 2'((m + 1) % 4));
          if (image.error(line_address)) begin
            mid_mask = 64'd0;
            errored = 1;
          end
          for (int l = 0; l < 64; l++) begin
            if (mid_mask[l]) begin
              leaf_reads++;
              leaf_address = tree_base + 40'd1024 + 40'(32 * (64 * m + l));
              leaf_word = image.data(leaf_address);
              if (image.error(leaf_address)) begin
                leaf_word = 256'd0;
                errored = 1;
              end
              for (int j = 0; j < 16; j++) begin
                if (leaf_word[16 * j + int'(bin)]) begin
                  hits++;
                  primitive_index = 16'(1024 * m + 16 * l + j);
                  index_address = index_base + {19'd0, primitive_index[15:2], 5'd0};
                  triple = lane(image.data(index_address), primitive_index[1:0]);
                  failed = image.error(index_address);
                  if (failed) begin
                    index_failures++;
                  end
                  for (int k = 0; k < 3; k++) begin
                    vertex = triple[16 * k +: 16];
                    vertex_address[k] = vertex_base + {19'd0, vertex[15:2], 5'd0};
                    record[k] = lane(image.data(vertex_address[k]), vertex[1:0]);
                    if (!failed && image.error(vertex_address[k])) begin
                      failed = 1;
                      vertex_failures++;
                    end
                  end
                  if (failed) begin
                    errored = 1;
                    beat = {1'b0, 1'b1, tag, bin, primitive_index, 192'd0};
                  end else begin
                    beat = {1'b0, 1'b0, tag, bin, primitive_index, record[2], record[1], record[0]};
                  end
                  expected.push_back(beat);
                end
              end
            end
          end
        end
      end
      if (expected.size() == 0) begin
        expected.push_back({1'b1, 1'b1, tag, bin, 16'd0, 192'd0});
      end else begin
        expected[expected.size() - 1][215] = 1'b1;
      end
      computed = 1;
    endfunction
  endclass

endpackage
