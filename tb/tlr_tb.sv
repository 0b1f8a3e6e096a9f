`timescale 1ns / 1ps

module tlr_tb;

  import tlr_tb_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR_STATUS = 12'h00c;
  localparam logic [11:0] REG_ERROR_ADDR_LO = 12'h010;
  localparam logic [11:0] REG_ERROR_ADDR_HI = 12'h014;
  localparam logic [11:0] REG_BINS_DONE = 12'h080;
  localparam logic [11:0] REG_TRIANGLES = 12'h084;
  localparam logic [11:0] REG_READ_BEATS = 12'h088;
  localparam logic [11:0] REG_CACHE_HITS = 12'h08c;
  localparam logic [11:0] REG_CACHE_MISSES = 12'h090;
  localparam logic [31:0] ID_VALUE = 32'h544c5201;

  localparam int CASE_LINES = 65536;
  localparam int CASE_BEATS = 65536;
  localparam int CASE_ITEMS = 4096;

  // run options
  string test_name = "";
  int seed = 1;
  real period_ns = 1.25;
  real reg_half_ns = 5.0;
  real reg_phase_ns = 3.37;
  longint max_cycles = 150000;

  // clocks and resets
  bit clocks_go = 1'b0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic monitors_on = 1'b0;
  realtime cut_fall_time = 0.0;
  longint cycle = 0;
  int cycles_in_run = 0;

  // block ports
  logic bin_valid = 1'b0;
  logic [63:0] bin_data = 64'd0;
  wire bin_ready;
  wire m_axi_arvalid;
  logic m_axi_arready = 1'b0;
  wire [39:0] m_axi_araddr;
  wire [7:0] m_axi_arid;
  logic m_axi_rvalid = 1'b0;
  wire m_axi_rready;
  logic [255:0] m_axi_rdata = 256'd0;
  logic [7:0] m_axi_rid = 8'd0;
  logic [1:0] m_axi_rresp = 2'd0;
  wire [3:0] tri_valid;
  logic [3:0] tri_ready = 4'd0;
  wire [215:0] tri_data [4];
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [20:0] scan_out;

  tlr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(21'd0),
    .scan_out(scan_out),
    .bin_valid(bin_valid),
    .bin_ready(bin_ready),
    .bin_data(bin_data),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arid(m_axi_arid),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rid(m_axi_rid),
    .m_axi_rresp(m_axi_rresp),
    .tri0_valid(tri_valid[0]),
    .tri0_ready(tri_ready[0]),
    .tri0_data(tri_data[0]),
    .tri1_valid(tri_valid[1]),
    .tri1_ready(tri_ready[1]),
    .tri1_data(tri_data[1]),
    .tri2_valid(tri_valid[2]),
    .tri2_ready(tri_ready[2]),
    .tri2_data(tri_data[2]),
    .tri3_valid(tri_valid[3]),
    .tri3_ready(tri_ready[3]),
    .tri3_data(tri_data[3]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // failures
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %0t cycle %0d: %s", $realtime, cycle, message);
    if (failures >= 20) begin
      $display("BENCH FAIL %0d failures, run stopped", failures);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("note %0t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // bench random numbers
  logic [63:0] random_state = 64'h1;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random32() % 32'd100) < percent;
  endfunction

  // clocks
  initial begin
    wait (clocks_go);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    wait (clocks_go);
    #(reg_phase_ns);
    forever begin
      reg_clk = ~reg_clk;
      #(reg_half_ns);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (monitors_on) begin
      cycles_in_run <= cycles_in_run + 1;
      if (longint'(cycles_in_run) > max_cycles) begin
        fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
        report_open();
        $finish;
      end
    end
  end

  memory_image image = new(64'h0);

  // register shadow
  logic [31:0] shadow_control = 32'h0000000f;
  logic [31:0] shadow_index_lo [4] = '{default: 32'd0};
  logic [31:0] shadow_index_hi [4] = '{default: 32'd0};
  logic [31:0] shadow_vertex_lo [4] = '{default: 32'd0};
  logic [31:0] shadow_vertex_hi [4] = '{default: 32'd0};
  logic [3:0] enable_writing = 4'd0;
  bit known_base [logic [39:0]];

  function automatic logic [39:0] index_base_of(input int set);
    return {shadow_index_hi[set][7:0], shadow_index_lo[set][31:5], 5'd0};
  endfunction

  function automatic logic [39:0] vertex_base_of(input int set);
    return {shadow_vertex_hi[set][7:0], shadow_vertex_lo[set][31:5], 5'd0};
  endfunction

  function automatic void note_bases();
    for (int s = 0; s < 4; s++) begin
      known_base[index_base_of(s)] = 1'b1;
      known_base[vertex_base_of(s)] = 1'b1;
    end
  endfunction

  // error status model
  logic [1:0] error_flags = 2'd0;
  logic [7:0] error_rid = 8'd0;
  logic [39:0] error_address = 40'd0;
  int unsigned error_count = 0;

  // epoch counts, cleared by core reset and COUNTER_CLEAR
  int unsigned bins_done_epoch = 0;
  int unsigned beats_epoch = 0;
  int unsigned read_beats_epoch = 0;
  int unsigned lookups_epoch = 0;
  int unsigned fills_epoch = 0;
  int unsigned leaf_reads_epoch = 0;
  int unsigned table_reads_epoch = 0;
  int unsigned expected_leaf_reads_epoch = 0;
  int unsigned expected_table_reads_epoch = 0;
  bit counts_exact = 1'b1;
  bit table_counts_exact = 1'b1;
  int unsigned error_beats_total = 0;
  int fills_by_line [logic [39:0]];
  int error_hits [logic [39:0]];

  function automatic void clear_counts();
    bins_done_epoch = 0;
    beats_epoch = 0;
    read_beats_epoch = 0;
    lookups_epoch = 0;
    fills_epoch = 0;
    leaf_reads_epoch = 0;
    table_reads_epoch = 0;
    expected_leaf_reads_epoch = 0;
    expected_table_reads_epoch = 0;
    counts_exact = 1'b1;
    table_counts_exact = 1'b1;
    error_count = 0;
  endfunction

  function automatic void reset_shadow();
    shadow_control = 32'h0000000f;
    for (int s = 0; s < 4; s++) begin
      shadow_index_lo[s] = 32'd0;
      shadow_index_hi[s] = 32'd0;
      shadow_vertex_lo[s] = 32'd0;
      shadow_vertex_hi[s] = 32'd0;
    end
    note_bases();
    error_flags = 2'd0;
    error_rid = 8'd0;
    error_address = 40'd0;
    clear_counts();
  endfunction

  // scoreboard state
  bin_record waiting [64][$];
  bin_record open_bins[$];
  bin_record current [4] = '{default: null};
  int last_order [4] = '{default: -1};
  int next_order = 0;
  int descriptor_count = 0;
  int unsigned beats_total = 0;
  int unsigned bins_total = 0;
  int unsigned beats_on_port [4] = '{default: 0};
  int unsigned index_errors_on_port [4] = '{default: 0};
  int unsigned vertex_errors_on_port [4] = '{default: 0};
  bit case_mode = 1'b0;
  beat_queue_t case_expect[$];

  function automatic void clear_scoreboard();
    for (int k = 0; k < 64; k++) begin
      waiting[k].delete();
    end
    open_bins.delete();
    for (int k = 0; k < 4; k++) begin
      current[k] = null;
      last_order[k] = -1;
    end
    case_expect.delete();
  endfunction

  function automatic void accept_descriptor(input logic [63:0] descriptor);
    bin_record record;
    logic [15:0] mask;
    int set;
    descriptor_count++;
    mask = descriptor[58:43];
    set = int'(descriptor[62:61]);
    for (int b = 0; b < 16; b++) begin
      if (mask[b]) begin
        record = new();
        record.order = next_order;
        next_order++;
        record.descriptor = descriptor_count;
        record.tag = descriptor[60:59];
        record.bin = 4'(b);
        record.tree_base = {descriptor[29:0], 10'd0};
        record.index_base = index_base_of(set);
        record.vertex_base = vertex_base_of(set);
        record.allowed = shadow_control[3:0] | enable_writing;
        if (case_mode) begin
          if (case_expect.size() == 0) begin
            fail($sformatf("case expectation has no beats for descriptor %0d bin %0d", descriptor_count, b));
          end else begin
            record.given_beats = case_expect.pop_front();
            record.given = 1'b1;
          end
        end
        waiting[{record.tag, record.bin}].push_back(record);
        open_bins.push_back(record);
      end
    end
  endfunction

  function automatic void start_bin(input int port, input bin_record record);
    string difference;
    record.compute(image);
    if (record.given) begin
      difference = "";
      if (record.given_beats.size() != record.expected.size()) begin
        difference = $sformatf("%0d beats in the case file, %0d from the bench reference",
                               record.given_beats.size(), record.expected.size());
      end else begin
        foreach (record.given_beats[i]) begin
          if (difference == "" && record.given_beats[i] !== record.expected[i]) begin
            difference = $sformatf("beat %0d: case file %s, bench reference %s", i,
                                   beat_text(record.given_beats[i]), beat_text(record.expected[i]));
          end
        end
      end
      if (difference != "") begin
        fail($sformatf("descriptor %0d bin %0d: case file and bench reference differ, %s",
                       record.descriptor, record.bin, difference));
      end
      record.expected = record.given_beats;
    end
    record.output_port = port;
    current[port] = record;
    last_order[port] = record.order;
  endfunction

  function automatic void finish_bin(input int port, input bin_record record);
    int key;
    key = int'({record.tag, record.bin});
    if (waiting[key].size() > 0 && waiting[key][0] == record) begin
      void'(waiting[key].pop_front());
    end
    foreach (open_bins[i]) begin
      if (open_bins[i] == record) begin
        open_bins.delete(i);
        break;
      end
    end
    current[port] = null;
    index_errors_on_port[port] += record.index_failures;
    vertex_errors_on_port[port] += record.vertex_failures;
    bins_done_epoch++;
    bins_total++;
    lookups_epoch += record.lookups;
    expected_leaf_reads_epoch += record.leaf_reads;
    expected_table_reads_epoch += 4 * record.hits - 3 * record.index_failures;
    if (record.errored) begin
      counts_exact = 1'b0;
    end
  endfunction

  function automatic void take_beat(input int port, input beat_t beat);
    bin_record record;
    int key;
    beat_t wanted;
    record = current[port];
    if (record == null) begin
      key = int'(beat[213:208]);
      if (waiting[key].size() == 0) begin
        fail($sformatf("output %0d: beat of a bin that is not assigned: %s", port, beat_text(beat)));
        return;
      end
      record = waiting[key][0];
      if (record.output_port >= 0) begin
        fail($sformatf("output %0d: bin tag %0d bin %0d of descriptor %0d starts again, already on output %0d",
                       port, record.tag, record.bin, record.descriptor, record.output_port));
        return;
      end
      if (!record.allowed[port]) begin
        fail($sformatf("output %0d: bin tag %0d bin %0d on a slice that was not enabled (allowed %b)",
                       port, record.tag, record.bin, record.allowed));
      end
      if (record.order <= last_order[port]) begin
        fail($sformatf("output %0d: bin tag %0d bin %0d of descriptor %0d is out of assignment order",
                       port, record.tag, record.bin, record.descriptor));
      end
      foreach (open_bins[i]) begin
        if (open_bins[i].tag == record.tag && open_bins[i].descriptor < record.descriptor) begin
          fail($sformatf("output %0d: descriptor %0d bin %0d started while bin %0d of earlier descriptor %0d with group tag %0d is open",
                         port, record.descriptor, record.bin, open_bins[i].bin, open_bins[i].descriptor, record.tag));
          break;
        end
      end
      start_bin(port, record);
    end
    beats_epoch++;
    beats_total++;
    beats_on_port[port]++;
    if (record.position >= record.expected.size()) begin
      fail($sformatf("output %0d: beat after the end of descriptor %0d bin %0d: %s",
                     port, record.descriptor, record.bin, beat_text(beat)));
    end else begin
      wanted = record.expected[record.position];
      if (beat !== wanted) begin
        fail($sformatf("output %0d: descriptor %0d bin %0d beat %0d of %0d\n    got      %s\n    expected %s",
                       port, record.descriptor, record.bin, record.position, record.expected.size(),
                       beat_text(beat), beat_text(wanted)));
      end
    end
    record.position++;
    if (beat[215]) begin
      if (record.position != record.expected.size()) begin
        fail($sformatf("output %0d: descriptor %0d bin %0d ended after %0d of %0d beats",
                       port, record.descriptor, record.bin, record.position, record.expected.size()));
      end
      finish_bin(port, record);
    end
  endfunction

  // descriptor driver
  logic [63:0] send_queue[$];
  int send_gap_percent = 0;

  always @(posedge clk) begin
    if (bin_valid && bin_ready) begin
      if (!rst_n) begin
        fail("descriptor accepted while rst_n is low");
      end else begin
        accept_descriptor(bin_data);
      end
    end
    if (!bin_valid || (bin_ready && rst_n)) begin
      if (send_queue.size() > 0 && !chance(send_gap_percent)) begin
        bin_valid <= 1'b1;
        bin_data <= send_queue.pop_front();
      end else begin
        bin_valid <= 1'b0;
      end
    end
  end

  // triangle outputs
  int ready_mode [4] = '{default: 0};
  int ready_percent = 50;
  logic [3:0] hold_valid = 4'd0;
  beat_t hold_data [4] = '{default: '0};

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        if (monitors_on && tri_valid[k]) begin
          fail($sformatf("tri%0d_valid is 1 while rst_n is low", k));
        end
        hold_valid[k] <= 1'b0;
      end else begin
        if (monitors_on && hold_valid[k]) begin
          if (!tri_valid[k]) begin
            fail($sformatf("tri%0d_valid dropped before tri%0d_ready", k, k));
          end else if (tri_data[k] !== hold_data[k]) begin
            fail($sformatf("tri%0d_data changed while waiting for ready", k));
          end
        end
        if (tri_valid[k] && tri_ready[k]) begin
          take_beat(k, tri_data[k]);
        end
        hold_valid[k] <= tri_valid[k] && !tri_ready[k];
        if (tri_valid[k] && !tri_ready[k]) begin
          stalled_beats++;
        end
        hold_data[k] <= tri_data[k];
      end
      case (ready_mode[k])
        0: tri_ready[k] <= 1'b1;
        1: tri_ready[k] <= ~tri_ready[k];
        2: tri_ready[k] <= chance(ready_percent);
        3: tri_ready[k] <= 1'b0;
        default: tri_ready[k] <= ~tri_ready[k] & chance(ready_percent);
      endcase
    end
    if (!rst_n) begin
      clear_scoreboard();
    end
  end

  // memory side
  typedef struct {
    logic [7:0] id;
    logic [39:0] address;
    logic [255:0] data;
    logic [1:0] response;
    longint due;
    int unsigned issue;
  } read_entry_t;

  read_entry_t reads_pending[$];
  read_entry_t read_shown;
  bit id_busy [256] = '{default: 1'b0};
  int latency_mode = 0;
  int latency_fixed = 100;
  int latency_low = 1;
  int latency_high = 120;
  bit pick_random = 1'b0;
  int ar_ready_percent = 100;
  int exokay_percent = 0;
  bit error_decerr = 1'b0;
  logic hold_ar = 1'b0;
  logic [39:0] hold_ar_address = 40'd0;
  logic [7:0] hold_ar_id = 8'd0;
  int cycles_since_reset = 0;
  int unsigned reads_issued = 0;
  int unsigned latest_issue_returned = 0;
  int unsigned reordered_returns = 0;
  int unsigned stalled_beats = 0;
  bit hold_fills = 1'b0;
  logic [3:0] hold_slices = 4'd0;

  typedef struct {
    longint at;
    logic [39:0] address;
    logic [7:0] id;
  } ar_note_t;

  ar_note_t ar_notes[$];
  bit ar_notes_on = 1'b0;

  function automatic int next_latency();
    case (latency_mode)
      0: return latency_fixed;
      1: return random_range(latency_low, latency_high);
      default: return chance(50) ? random_range(1, 8) : random_range(latency_high - 20, latency_high);
    endcase
  endfunction

  function automatic bit in_table(input logic [39:0] address);
    foreach (known_base[base]) begin
      if (40'(address - base) < TABLE_BYTES) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void accept_read(input logic [7:0] id, input logic [39:0] address);
    read_entry_t entry;
    tree_shape tree;
    logic [2:0] source;
    source = id[7:5];
    if (address[4:0] != 5'd0) begin
      fail($sformatf("ARADDR %010h is not 32-byte aligned", address));
    end
    if (source > 3'd4 || (source == 3'd4 && id[4:0] > 5'd3)) begin
      fail($sformatf("ARID %02h has no valid source and tag", id));
    end
    if (id_busy[id]) begin
      fail($sformatf("ARID %02h issued again while outstanding", id));
    end
    id_busy[id] = 1'b1;
    if (!case_mode) begin
      tree = image.find_tree(address);
      if (source == 3'd4) begin
        fills_epoch++;
        if (fills_by_line.exists(address)) begin
          fills_by_line[address]++;
        end else begin
          fills_by_line[address] = 1;
        end
        if (tree == null || !tree.legal_fill(address)) begin
          fail($sformatf("mask fill ARADDR %010h is not a mask line of any tree", address));
        end
      end else if (tree != null) begin
        leaf_reads_epoch++;
        if (!tree.legal_leaf(address)) begin
          fail($sformatf("slice read ARADDR %010h (ARID %02h) is no leaf word under set mask bits", address, id));
        end
      end else begin
        table_reads_epoch++;
        if (!in_table(address)) begin
          fail($sformatf("slice read ARADDR %010h (ARID %02h) is outside every tree and base table", address, id));
        end
      end
    end
    entry.id = id;
    entry.address = address;
    entry.data = image.data(address);
    if (image.error(address)) begin
      entry.response = error_decerr ? 2'd3 : 2'd2;
      error_decerr = ~error_decerr;
    end else begin
      entry.response = chance(exokay_percent) ? 2'd1 : 2'd0;
    end
    entry.due = cycle + longint'(next_latency()) - 1;
    if (hold_fills && source == 3'd4) begin
      entry.due = cycle + 64'd1000000;
    end
    if (source < 3'd4 && hold_slices[source[1:0]]) begin
      entry.due = cycle + 64'd1000000;
    end
    if (ar_notes_on) begin
      ar_notes.push_back('{cycle, address, id});
    end
    reads_issued++;
    entry.issue = reads_issued;
    reads_pending.push_back(entry);
  endfunction

  function automatic bit fill_waiting(input logic [39:0] address);
    foreach (reads_pending[i]) begin
      if (reads_pending[i].address == address && reads_pending[i].id[7:5] == 3'd4) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void release_fill(input logic [39:0] address, input longint due);
    foreach (reads_pending[i]) begin
      if (reads_pending[i].address == address && reads_pending[i].id[7:5] == 3'd4) begin
        reads_pending[i].due = due;
        return;
      end
    end
    fail($sformatf("no held mask fill of line %010h to release", address));
  endfunction

  function automatic void release_read(input logic [7:0] id, input longint due);
    foreach (reads_pending[i]) begin
      if (reads_pending[i].id == id) begin
        reads_pending[i].due = due;
        return;
      end
    end
    fail($sformatf("no held read with ARID %02h to release", id));
  endfunction

  function automatic void release_slice(input int slice, input longint due);
    foreach (reads_pending[i]) begin
      if (reads_pending[i].id[7:5] == 3'(slice) && reads_pending[i].due > due) begin
        reads_pending[i].due = due;
      end
    end
  endfunction

  function automatic void finish_read(input read_entry_t entry);
    read_beats_epoch++;
    if (entry.issue < latest_issue_returned) begin
      reordered_returns++;
    end else begin
      latest_issue_returned = entry.issue;
    end
    if (!id_busy[entry.id]) begin
      fail($sformatf("R beat for ARID %02h, which is not outstanding", entry.id));
    end
    if (entry.response[1]) begin
      error_beats_total++;
      if (error_hits.exists(entry.address)) begin
        error_hits[entry.address]++;
      end else begin
        error_hits[entry.address] = 1;
      end
      if (error_count < 32'hffff) begin
        error_count++;
      end
      if (error_flags == 2'd0) begin
        error_rid = entry.id;
      end
      if (entry.id[7:5] == 3'd4) begin
        if (!error_flags[0]) begin
          error_address = entry.address;
        end
        error_flags[0] = 1'b1;
      end else begin
        error_flags[1] = 1'b1;
      end
    end
    id_busy[entry.id] = 1'b0;
  endfunction

  always @(posedge clk) begin
    int chosen;
    if (!rst_n) begin
      if (monitors_on) begin
        if (m_axi_arvalid) begin
          fail("m_axi_arvalid is 1 while rst_n is low");
        end
        if (m_axi_rready) begin
          fail("m_axi_rready is 1 while rst_n is low");
        end
      end
      reads_pending.delete();
      for (int i = 0; i < 256; i++) begin
        id_busy[i] = 1'b0;
      end
      m_axi_rvalid <= 1'b0;
      hold_ar <= 1'b0;
      cycles_since_reset <= 0;
    end else begin
      cycles_since_reset <= cycles_since_reset + 1;
      if (monitors_on && cycles_since_reset > 16 && !m_axi_rready) begin
        fail("m_axi_rready is 0 outside reset");
      end
      if (monitors_on && hold_ar) begin
        if (!m_axi_arvalid) begin
          fail("m_axi_arvalid dropped before m_axi_arready");
        end else if (m_axi_araddr !== hold_ar_address || m_axi_arid !== hold_ar_id) begin
          fail($sformatf("AR changed while waiting for ready: %010h/%02h became %010h/%02h",
                         hold_ar_address, hold_ar_id, m_axi_araddr, m_axi_arid));
        end
      end
      hold_ar <= m_axi_arvalid && !m_axi_arready;
      hold_ar_address <= m_axi_araddr;
      hold_ar_id <= m_axi_arid;
      if (m_axi_rvalid && m_axi_rready) begin
        finish_read(read_shown);
      end
      if (m_axi_arvalid && m_axi_arready) begin
        accept_read(m_axi_arid, m_axi_araddr);
      end
      if (!m_axi_rvalid || m_axi_rready) begin
        chosen = -1;
        foreach (reads_pending[i]) begin
          if (reads_pending[i].due <= cycle) begin
            if (chosen < 0 || (!pick_random && reads_pending[i].due < reads_pending[chosen].due)) begin
              chosen = i;
            end else if (pick_random && chance(40)) begin
              chosen = i;
            end
          end
        end
        if (chosen >= 0) begin
          read_shown = reads_pending[chosen];
          reads_pending.delete(chosen);
          m_axi_rvalid <= 1'b1;
          m_axi_rid <= read_shown.id;
          m_axi_rdata <= read_shown.data;
          m_axi_rresp <= read_shown.response;
        end else begin
          m_axi_rvalid <= 1'b0;
        end
      end
    end
    m_axi_arready <= chance(ar_ready_percent);
  end

  // core reset monitor
  always @(posedge clk) begin
    if (!rst_n) begin
      if (monitors_on && bin_ready) begin
        fail("bin_ready is 1 while rst_n is low");
      end
      reset_shadow();
    end
  end

  always @(negedge rst_n) begin
    #0.001;
    if (monitors_on) begin
      if (bin_ready || m_axi_arvalid || m_axi_rready || tri_valid != 4'd0) begin
        fail($sformatf("handshake outputs not gated when rst_n fell: bin_ready %b arvalid %b rready %b tri_valid %b",
                       bin_ready, m_axi_arvalid, m_axi_rready, tri_valid));
      end
    end
  end

  // register-port reset monitor
  bit reg_lock = 1'b0;
  realtime ack_time = 0.0;
  int reg_reset_checks = 0;
  logic [31:0] port_word = 32'd0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_checks <= reg_reset_checks + 1;
      port_word = 32'd0;
      if (monitors_on && reg_reset_checks >= 2 && reg_ack) begin
        fail("reg_ack is 1 while reg_rst_n is low");
      end
      if (monitors_on && reg_reset_checks >= 2 && reg_rdata !== 32'd0) begin
        fail($sformatf("reg_rdata is %08h in register-port reset, expected 0", reg_rdata));
      end
    end else begin
      reg_reset_checks <= 0;
    end
  end

  always @(negedge reg_rst_n) begin
    #0.001;
    if (monitors_on && reg_ack) begin
      fail("reg_ack not gated when reg_rst_n fell");
    end
  end

  // reg_rdata holds the last word read, or 0 after a register-port reset, outside an acknowledge
  always @(posedge reg_clk) begin
    if (monitors_on && reg_rst_n && reg_reset_checks == 0 && !reg_ack && reg_rdata !== port_word) begin
      fail($sformatf("reg_rdata is %08h between accesses, expected the last word read %08h", reg_rdata, port_word));
    end
  end

  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] value);
    int set;
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    set = int'(word[5:4]) - 2;
    if (word == REG_CONTROL) begin
      shadow_control = {28'd0, value[3:0]};
      if (value[8]) begin
        clear_counts();
      end
    end else if (word == REG_ERROR_STATUS) begin
      error_flags = error_flags & ~value[1:0];
    end else if (word >= 12'h020 && word < 12'h060) begin
      case (word[3:2])
        2'd0: shadow_index_lo[set] = {value[31:5], 5'd0};
        2'd1: shadow_index_hi[set] = {24'd0, value[7:0]};
        2'd2: shadow_vertex_lo[set] = {value[31:5], 5'd0};
        default: shadow_vertex_hi[set] = {24'd0, value[7:0]};
      endcase
      note_bases();
    end
  endfunction

  // register host
  // Accesses queue up for one serving process, so the four-phase sequence is generated once.
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] value;
    bit presetup;
  } reg_request_t;

  reg_request_t reg_requests[$];
  int reg_tickets = 0;
  int reg_served = 0;
  event reg_served_event;
  logic [31:0] reg_result = 32'd0;
  bit reg_result_done = 1'b0;

  task automatic reg_serve(input reg_request_t request, output logic [31:0] data, output bit completed);
    int waited;
    logic [31:0] first;
    completed = 1'b0;
    data = 32'd0;
    while (!reg_rst_n) begin
      @(posedge reg_clk);
    end
    if (!request.presetup) begin
      @(posedge reg_clk);
      reg_write <= request.write;
      reg_addr <= request.address;
      reg_wdata <= request.value;
      if (request.write && {request.address[11:2], 2'b00} == REG_CONTROL) begin
        enable_writing = request.value[3:0];
        foreach (open_bins[i]) begin
          open_bins[i].allowed |= request.value[3:0];
        end
      end
    end
    @(posedge reg_clk);
    reg_req <= 1'b1;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        reg_req <= 1'b0;
        enable_writing = 4'd0;
        return;
      end
      if (reg_ack) begin
        ack_time = $realtime;
        break;
      end
      if (rst_n) begin
        waited++;
      end
      if (waited > 300) begin
        fail($sformatf("register access to %03h has no acknowledge", request.address));
        reg_req <= 1'b0;
        return;
      end
    end
    first = reg_rdata;
    if (request.write) begin
      shadow_write(request.address, request.value);
      if (reg_rdata !== port_word) begin
        fail($sformatf("reg_rdata is %08h at the acknowledge of a write, expected the last word read %08h",
                       reg_rdata, port_word));
      end
    end else begin
      port_word = first;
    end
    enable_writing = 4'd0;
    @(posedge reg_clk);
    if (reg_ack && reg_rdata !== first && !request.write) begin
      fail($sformatf("reg_rdata of %03h changed while reg_ack is 1", request.address));
    end
    data = first;
    reg_req <= 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_ack || !reg_rst_n) begin
        break;
      end
      waited++;
      if (waited > 300) begin
        fail($sformatf("reg_ack stays 1 after the request of %03h ended", request.address));
        break;
      end
    end
    completed = 1'b1;
  endtask

  initial begin
    reg_request_t request;
    logic [31:0] data;
    bit completed;
    forever begin
      wait (reg_requests.size() > 0 && !reg_lock);
      reg_lock = 1'b1;
      request = reg_requests.pop_front();
      reg_serve(request, data, completed);
      reg_result = data;
      reg_result_done = completed;
      reg_served++;
      reg_lock = 1'b0;
      -> reg_served_event;
    end
  end

  // presetup leaves the address and data that the caller has set
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] data, output bit completed, input bit presetup = 1'b0);
    int ticket;
    ticket = reg_tickets;
    reg_tickets++;
    reg_requests.push_back('{write, address, value, presetup});
    while (reg_served <= ticket) begin
      @(reg_served_event);
    end
    data = reg_result;
    completed = reg_result_done;
  endtask

  task automatic reg_put(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit completed;
    reg_access(1'b1, address, value, unused, completed);
  endtask

  task automatic reg_get(input logic [11:0] address, output logic [31:0] value);
    bit completed;
    reg_access(1'b0, address, 32'd0, value, completed);
  endtask

  task automatic serve_reg_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_get(address, data);
    if (data !== value) begin
      fail($sformatf("register %03h (%s) reads %08h, expected %08h", address, what, data, value));
    end
  endtask

  // utility functions
  int unsigned read_beats_total = 0;

  always @(posedge clk) begin
    if (rst_n && m_axi_rvalid && m_axi_rready) begin
      read_beats_total <= read_beats_total + 1;
    end
  end

  function automatic logic [63:0] descriptor_word(input bit flush, input int set, input int tag,
                                                  input logic [15:0] mask, input logic [39:0] tree_base);
    return {flush, 2'(set), 2'(tag), mask, 13'd0, tree_base[39:10]};
  endfunction

  function automatic logic [39:0] tree_slot(input int slot);
    return 40'h10_0000_0000 + 40'(slot) * 40'h40400;
  endfunction

  function automatic tree_shape add_tree(input logic [39:0] base);
    tree_shape tree;
    logic [63:0] tree_seed;
    // a function call as a constructor argument reaches new() as zero in Verilator 5.046
    tree_seed = mix64(image.seed ^ {24'd0, base});
    tree = new(base, tree_seed);
    image.trees.push_back(tree);
    return tree;
  endfunction

  task automatic program_set(input int set, input logic [39:0] index_base, input logic [39:0] vertex_base);
    reg_put(12'(12'h020 + 16 * set), index_base[31:0]);
    reg_put(12'(12'h024 + 16 * set), {24'd0, index_base[39:32]});
    reg_put(12'(12'h028 + 16 * set), vertex_base[31:0]);
    reg_put(12'(12'h02c + 16 * set), {24'd0, vertex_base[39:32]});
  endtask

  task automatic program_default_sets();
    for (int s = 0; s < 4; s++) begin
      program_set(s, 40'h20_0000_0000 + 40'(s) * 40'h0100_0000 + 40'(s) * 40'h60,
                  40'h30_0000_0000 + 40'(s) * 40'h0100_0000 + 40'(s) * 40'ha0);
    end
  endtask

  task automatic send(input logic [63:0] descriptor);
    send_queue.push_back(descriptor);
  endtask

  function automatic void report_open();
    foreach (open_bins[i]) begin
      if (i < 8) begin
        note($sformatf("open: descriptor %0d tag %0d bin %0d, output %0d, %0d beats taken, %0d expected",
                       open_bins[i].descriptor, open_bins[i].tag, open_bins[i].bin, open_bins[i].output_port,
                       open_bins[i].position, open_bins[i].computed ? open_bins[i].expected.size() : -1));
      end
    end
    note($sformatf("%0d bins open, %0d reads pending, %0d descriptors unsent, bin_valid %b bin_ready %b",
                   open_bins.size(), reads_pending.size(), send_queue.size(), bin_valid, bin_ready));
  endfunction

  task automatic serve_wait_idle(input int limit, input string what);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 24) begin
      @(posedge clk);
      waited++;
      if (send_queue.size() == 0 && !bin_valid && open_bins.size() == 0 && reads_pending.size() == 0 &&
          !m_axi_rvalid && !m_axi_arvalid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (waited > limit) begin
        fail($sformatf("%s: no end after %0d cycles", what, limit));
        report_open();
        return;
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  task automatic all_ready(input int mode);
    for (int k = 0; k < 4; k++) begin
      ready_mode[k] = mode;
    end
  endtask

  task automatic serve_check_status_idle();
    serve_reg_expect(REG_STATUS, 32'd0, "STATUS when idle");
  endtask

  task automatic serve_check_counters(input string what);
    logic [31:0] hits;
    logic [31:0] misses;
    serve_reg_expect(REG_BINS_DONE, bins_done_epoch, {what, ": BINS_DONE"});
    serve_reg_expect(REG_TRIANGLES, beats_epoch, {what, ": TRIANGLES"});
    serve_reg_expect(REG_READ_BEATS, read_beats_epoch, {what, ": READ_BEATS"});
    reg_get(REG_CACHE_HITS, hits);
    reg_get(REG_CACHE_MISSES, misses);
    if (misses < fills_epoch) begin
      fail($sformatf("%s: CACHE_MISSES %0d is below the %0d mask fills seen", what, misses, fills_epoch));
    end
    if (counts_exact) begin
      if (hits + misses != lookups_epoch) begin
        fail($sformatf("%s: CACHE_HITS %0d + CACHE_MISSES %0d, expected %0d mask lookups",
                       what, hits, misses, lookups_epoch));
      end
      if (leaf_reads_epoch != expected_leaf_reads_epoch) begin
        fail($sformatf("%s: %0d leaf reads, expected %0d", what, leaf_reads_epoch, expected_leaf_reads_epoch));
      end
    end
    // read errors leave the table reads exact: one INDEX read a hit, three VERTEX reads unless the INDEX read failed
    if (table_counts_exact) begin
      if (table_reads_epoch != expected_table_reads_epoch) begin
        fail($sformatf("%s: %0d index and vertex reads, expected %0d (4 per hit, 1 after an INDEX error)",
                       what, table_reads_epoch, expected_table_reads_epoch));
      end
    end
    note($sformatf("%s: %0d bins, %0d beats, %0d read beats, %0d hits, %0d misses, %0d fills",
                   what, bins_done_epoch, beats_epoch, read_beats_epoch, hits, misses, fills_epoch));
  endtask

  task automatic serve_check_error_status(input string what);
    serve_reg_expect(REG_ERROR_STATUS, {16'(error_count), error_rid, 6'd0, error_flags}, {what, ": ERROR_STATUS"});
    serve_reg_expect(REG_ERROR_ADDR_LO, error_address[31:0], {what, ": ERROR_ADDR_LO"});
    serve_reg_expect(REG_ERROR_ADDR_HI, {24'd0, error_address[39:32]}, {what, ": ERROR_ADDR_HI"});
  endtask

  task automatic serve_check_config(input string what);
    serve_reg_expect(REG_CONTROL, shadow_control, {what, ": CONTROL"});
    for (int s = 0; s < 4; s++) begin
      serve_reg_expect(12'(12'h020 + 16 * s), shadow_index_lo[s], $sformatf("%s: INDEX_BASE_LO[%0d]", what, s));
      serve_reg_expect(12'(12'h024 + 16 * s), shadow_index_hi[s], $sformatf("%s: INDEX_BASE_HI[%0d]", what, s));
      serve_reg_expect(12'(12'h028 + 16 * s), shadow_vertex_lo[s], $sformatf("%s: VERTEX_BASE_LO[%0d]", what, s));
      serve_reg_expect(12'(12'h02c + 16 * s), shadow_vertex_hi[s], $sformatf("%s: VERTEX_BASE_HI[%0d]", what, s));
    end
  endtask

  // checks served by one process
  // Each check body is generated once instead of at every call.
  typedef struct {
    int kind;
    string what;
    logic [11:0] address;
    logic [31:0] value;
    int limit;
  } check_request_t;

  check_request_t check_requests[$];
  int check_tickets = 0;
  int checks_served = 0;
  event checks_served_event;

  task automatic check_call(input int kind, input string what, input logic [11:0] address, input logic [31:0] value,
                            input int limit);
    int ticket;
    ticket = check_tickets;
    check_tickets++;
    check_requests.push_back('{kind, what, address, value, limit});
    while (checks_served <= ticket) begin
      @(checks_served_event);
    end
  endtask

  initial begin
    check_request_t request;
    forever begin
      wait (check_requests.size() > 0);
      request = check_requests.pop_front();
      case (request.kind)
        0: serve_reg_expect(request.address, request.value, request.what);
        1: serve_wait_idle(request.limit, request.what);
        2: serve_check_status_idle();
        3: serve_check_counters(request.what);
        4: serve_check_error_status(request.what);
        default: serve_check_config(request.what);
      endcase
      checks_served++;
      -> checks_served_event;
    end
  end

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    check_call(0, what, address, value, 0);
  endtask

  task automatic wait_idle(input int limit, input string what);
    check_call(1, what, 12'd0, 32'd0, limit);
  endtask

  task automatic check_status_idle();
    check_call(2, "", 12'd0, 32'd0, 0);
  endtask

  task automatic check_counters(input string what);
    check_call(3, what, 12'd0, 32'd0, 0);
  endtask

  task automatic check_error_status(input string what);
    check_call(4, what, 12'd0, 32'd0, 0);
  endtask

  task automatic check_config(input string what);
    check_call(5, what, 12'd0, 32'd0, 0);
  endtask


  task automatic counter_clear();
    reg_put(REG_CONTROL, shadow_control | 32'h100);
  endtask

  // random content
  function automatic tree_shape random_tree(input logic [39:0] base);
    tree_shape tree;
    tree = add_tree(base);
    tree.root_density = random_range(2, 8);
    tree.mid_density = random_range(2, 8);
    tree.hit_density = random_range(2, 20);
    tree.cold_density = chance(30) ? 0 : tree.hit_density;
    tree.hot_bins = chance(30) ? 16'(random32()) : 16'hffff;
    if (tree.hot_bins == 16'd0) begin
      tree.hot_bins = 16'h0001;
    end
    return tree;
  endfunction

  function automatic logic [15:0] random_mask();
    int pick;
    pick = random_range(0, 99);
    if (pick < 8) begin
      return 16'd0;
    end else if (pick < 30) begin
      return 16'(1) << random_range(0, 15);
    end else if (pick < 42) begin
      return 16'hffff;
    end
    return 16'(random32());
  endfunction

  task automatic program_random_sets();
    logic [39:0] index_base;
    logic [39:0] vertex_base;
    for (int s = 0; s < 4; s++) begin
      index_base = 40'h20_0000_0000 + 40'(s) * 40'h0100_0000 + {19'd0, 16'(random32()), 5'd0};
      vertex_base = 40'h30_0000_0000 + 40'(s) * 40'h0100_0000 + {19'd0, 16'(random32()), 5'd0};
      if (s == 3) begin
        vertex_base = 40'hff_fff8_0000 + {24'd0, 11'(random32()), 5'd0};
      end
      program_set(s, index_base, vertex_base);
    end
  endtask

  // workload
  task automatic workload_phase(input string name, input int first_slot, input int trees, input int descriptors,
                                input logic [15:0] mask, input int start_at, output int figure,
                                output realtime start_time, output realtime end_time);
    int first;
    longint start_cycle;
    int unsigned start_beats;
    first = descriptor_count;
    for (int i = 0; i < descriptors; i++) begin
      send(descriptor_word(1'b0, i % 4, i % 4, mask, tree_slot(first_slot + i % trees)));
    end
    wait (descriptor_count >= first + start_at);
    start_cycle = cycle;
    start_beats = read_beats_total;
    start_time = $realtime;
    wait (descriptor_count >= first + descriptors);
    end_time = $realtime;
    figure = int'(longint'(read_beats_total - start_beats) * 1000 / (cycle - start_cycle));
    note($sformatf("workload %s: %0d read beats in %0d cycles, %0d per 1000 cycles",
                   name, read_beats_total - start_beats, cycle - start_cycle, figure));
  endtask

  task automatic test_workload();
    tree_shape tree;
    int figure_hits;
    int figure_sparse;
    realtime start_time;
    realtime end_time;
    realtime unused;
    program_default_sets();
    for (int k = 0; k < 4; k++) begin
      tree = add_tree(tree_slot(k));
      tree.root_density = 8;
      tree.mid_density = 4;
      tree.hit_density = 8;
      tree.cold_density = 8;
    end
    for (int k = 4; k < 8; k++) begin
      tree = add_tree(tree_slot(k));
      tree.root_density = 8;
      tree.mid_density = 4;
      tree.hot_bins = 16'h8000;
      tree.hit_density = 24;
      tree.cold_density = 1;
    end
    latency_mode = 0;
    latency_fixed = 100;
    ar_ready_percent = 100;
    all_ready(0);
    workload_phase("with hits", 0, 4, 10, 16'hffff, 4, figure_hits, start_time, unused);
    workload_phase("almost no hits", 4, 4, 14, 16'h7fff, 6, figure_sparse, unused, end_time);
    wait_idle(200000, "workload");
    check_counters("workload");
    check_status_idle();
    $display("FIGURE read_beats_per_kcycle %0d", figure_hits < figure_sparse ? figure_hits : figure_sparse);
    $display("FIGURE window_start_ns %0d", int'(start_time));
    $display("FIGURE window_end_ns %0d", int'(end_time));
    if (figure_hits < 900) begin
      fail($sformatf("workload with hits: %0d read beats per 1000 cycles, below 900", figure_hits));
    end
    if (figure_sparse < 900) begin
      fail($sformatf("workload with almost no hits: %0d read beats per 1000 cycles, below 900", figure_sparse));
    end
  endtask

  // random traffic
  bit background_on = 1'b0;

  task automatic background_registers();
    logic [31:0] value;
    while (background_on) begin
      case (random_range(0, 5))
        0: reg_get(REG_STATUS, value);
        1: reg_get(REG_READ_BEATS, value);
        2: reg_expect(REG_ID, ID_VALUE, "ID under traffic");
        3: reg_put(REG_CONTROL, {28'd0, 4'(random_range(1, 15))});
        4: reg_expect(12'h024, shadow_index_hi[0], "INDEX_BASE_HI[0] under traffic");
        default: reg_get(REG_CACHE_HITS, value);
      endcase
      repeat (random_range(1, 20)) begin
        @(posedge reg_clk);
      end
    end
  endtask

  task automatic test_random();
    tree_shape trees[$];
    tree_shape tree;
    int segments;
    program_random_sets();
    for (int k = 0; k < 6; k++) begin
      tree = random_tree(tree_slot(3 * k + random_range(0, 2)));
      trees.push_back(tree);
    end
    exokay_percent = 5;
    background_on = 1'b1;
    fork
      background_registers();
    join_none
    segments = 4;
    for (int segment = 0; segment < segments; segment++) begin
      case (segment)
        0: begin
          latency_mode = 1;
          latency_low = 1;
          latency_high = 150;
          pick_random = 1'b1;
          ar_ready_percent = 70;
          all_ready(1);
        end
        1: begin
          latency_mode = 0;
          latency_fixed = 60;
          pick_random = 1'b0;
          ar_ready_percent = 100;
          ready_percent = 60;
          all_ready(2);
        end
        2: begin
          latency_mode = 2;
          latency_high = 120;
          pick_random = 1'b1;
          ar_ready_percent = 50;
          ready_percent = 70;
          all_ready(4);
        end
        default: begin
          latency_mode = 1;
          latency_low = 1;
          latency_high = 40;
          pick_random = 1'b1;
          ar_ready_percent = 90;
          ready_percent = 50;
          for (int k = 0; k < 4; k++) begin
            ready_mode[k] = random_range(0, 3);
            if (ready_mode[k] == 3) begin
              ready_mode[k] = 4;
            end
          end
        end
      endcase
      send_gap_percent = segment == 2 ? 30 : 0;
      for (int i = 0; i < 7; i++) begin
        tree = trees[random_range(0, trees.size() - 1)];
        send(descriptor_word(chance(5), random_range(0, 3), random_range(0, 3), random_mask(), tree.base));
      end
      wait (send_queue.size() == 0);
      wait_cycles(random_range(0, 400));
      note($sformatf("random segment %0d: %0d descriptors, %0d bins done, %0d beats, %0d read beats",
                     segment, descriptor_count, bins_total, beats_total, read_beats_total));
    end
    background_on = 1'b0;
    wait (!reg_lock);
    reg_put(REG_CONTROL, 32'h0000000f);
    all_ready(2);
    wait_idle(300000, "random");
    all_ready(0);
    check_counters("random");
    check_status_idle();
    if (seed % 2 == 1) begin
      mask_arbitration(0, 1, 3);
    end else begin
      mask_arbitration(2, 1, 3);
    end
    reg_put(REG_CONTROL, 32'h0000000f);
  endtask

  // mask request round robin
  tree_shape empty_tree = null;
  tree_shape last_tree = null;
  tree_shape rival_tree = null;

  task automatic arbitration_steer(input int slice, input int tag, input tree_shape tree, input string what);
    int waited;
    reg_put(REG_CONTROL, 32'(1) << slice);
    send(descriptor_word(1'b0, 0, tag, 16'h0001, tree.base));
    waited = 0;
    while (!fill_waiting(tree.base)) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%s: no root fill from slice %0d", what, slice));
        return;
      end
    end
  endtask

  // The blocking fill beat comes late when offset is 0.
  task automatic arbitration_trial(input int last, input int rival, input int blocker, input int offset,
                                   output longint last_read, output longint rival_read);
    string what;
    longint start;
    logic [39:0] last_line;
    logic [39:0] rival_line;
    what = $sformatf("mask arbitration, slices %0d %0d %0d, offset %0d", last, rival, blocker, offset);
    last_line = last_tree.base + 40'd32;
    rival_line = rival_tree.base + 40'd32;
    send(descriptor_word(1'b1, 0, 0, 16'h0000, empty_tree.base));
    wait_idle(10000, what);

    // root lookups in the order blocker, rival, last
    hold_fills = 1'b1;
    arbitration_steer(blocker, 1, empty_tree, what);
    arbitration_steer(rival, 2, rival_tree, what);
    arbitration_steer(last, 3, last_tree, what);

    // root answers one cycle apart, then the blocking fill beat
    @(posedge clk);
    start = cycle + 4;
    ar_notes.delete();
    ar_notes_on = 1'b1;
    release_fill(last_tree.base, start);
    release_fill(rival_tree.base, start + 1);
    release_fill(empty_tree.base, offset > 0 ? start + 1 + longint'(offset) : start + 400);
    hold_fills = 1'b0;
    wait_idle(10000, what);
    ar_notes_on = 1'b0;

    // middle-mask fill reads, counted from the release
    last_read = -1;
    rival_read = -1;
    foreach (ar_notes[i]) begin
      if (ar_notes[i].address == last_line && last_read < 0) begin
        last_read = ar_notes[i].at - start;
      end
      if (ar_notes[i].address == rival_line && rival_read < 0) begin
        rival_read = ar_notes[i].at - start;
      end
    end
    if (last_read < 0 || rival_read < 0) begin
      fail($sformatf("%s: a middle-mask fill is missing", what));
    end
  endtask

  // Slice last has the latest root lookup. The fill beat of slice blocker takes the lookup slot at a swept
  // offset, so that at one offset the middle-mask requests of last and rival wait together, and the round
  // robin must then grant rival first. With the read path idle a fill read follows its lookup by a fixed
  // time, so the earliest read of each request over all offsets bounds the cycle from which it waits.
  task automatic mask_arbitration(input int last, input int rival, input int blocker);
    longint last_read [$];
    longint rival_read [$];
    longint last_time;
    longint rival_time;
    longint last_first;
    longint rival_first;
    longint waiting_both;
    int together;
    string what;
    what = $sformatf("mask arbitration, slices %0d %0d %0d", last, rival, blocker);
    if (empty_tree == null) begin
      empty_tree = add_tree(tree_slot(40));
      empty_tree.root_fixed_on = 1'b1;
      empty_tree.root_fixed = 64'd0;
      last_tree = add_tree(tree_slot(41));
      last_tree.root_fixed_on = 1'b1;
      last_tree.root_fixed = 64'h20;
      last_tree.mid_fixed_on[5] = 1'b1;
      last_tree.mid_fixed[5] = 64'h200;
      rival_tree = add_tree(tree_slot(42));
      rival_tree.root_fixed_on = 1'b1;
      rival_tree.root_fixed = 64'h20;
      rival_tree.mid_fixed_on[5] = 1'b1;
      rival_tree.mid_fixed[5] = 64'h200;
    end
    latency_mode = 0;
    latency_fixed = 20;
    pick_random = 1'b0;
    ar_ready_percent = 100;
    all_ready(0);

    arbitration_trial(last, rival, blocker, 0, last_time, rival_time);
    last_read.push_back(last_time);
    rival_read.push_back(rival_time);
    for (int offset = 1; offset <= last_read[0] && offset < 40; offset++) begin
      arbitration_trial(last, rival, blocker, offset, last_time, rival_time);
      last_read.push_back(last_time);
      rival_read.push_back(rival_time);
    end

    last_first = last_read[0];
    rival_first = rival_read[0];
    foreach (last_read[i]) begin
      if (last_read[i] < last_first) begin
        last_first = last_read[i];
      end
      if (rival_read[i] < rival_first) begin
        rival_first = rival_read[i];
      end
    end
    waiting_both = last_first > rival_first ? last_first : rival_first;
    together = 0;
    foreach (last_read[i]) begin
      if ((last_read[i] < rival_read[i] ? last_read[i] : rival_read[i]) >= waiting_both) begin
        together++;
        note($sformatf("%s: both requests wait at offset %0d, fill reads %0d and %0d cycles after the release",
                       what, i, last_read[i], rival_read[i]));
        if (last_read[i] < rival_read[i]) begin
          fail($sformatf("%s: slice %0d was granted again before slice %0d, which was waiting (offset %0d, fill reads %0d and %0d cycles after the release)",
                         what, last, rival, i, last_read[i], rival_read[i]));
        end
      end
    end
    if (together == 0) begin
      fail($sformatf("%s: no offset left both middle-mask requests waiting together", what));
    end
    note($sformatf("%s: %0d offsets, %0d with both requests waiting", what, last_read.size(), together));
  endtask

  // group contexts and base binding
  task automatic test_groups();
    tree_shape trees[$];
    tree_shape tree;
    tree_shape dense;
    int first;
    logic [31:0] status;
    program_default_sets();
    for (int k = 0; k < 4; k++) begin
      tree = add_tree(tree_slot(k));
      tree.root_density = 6;
      tree.mid_density = 6;
      tree.hit_density = 16;
      tree.cold_density = 16;
      trees.push_back(tree);
    end
    latency_mode = 1;
    latency_low = 20;
    latency_high = 100;
    pick_random = 1'b1;
    ready_percent = 40;
    all_ready(2);
    ready_mode[1] = 1;

    // back-to-back descriptors, sets and tags crossed
    for (int i = 0; i < 10; i++) begin
      send(descriptor_word(1'b0, (3 * i + 1) % 4, i % 4, 16'(random32()) & 16'h3c3c | 16'h0101, trees[i % 4].base));
    end
    send(descriptor_word(1'b0, 2, 1, 16'h00f0, trees[0].base));
    send(descriptor_word(1'b0, 3, 1, 16'h0f00, trees[1].base));
    send(descriptor_word(1'b0, 0, 1, 16'h8421, trees[2].base));
    wait_idle(200000, "groups back-to-back");

    // a base set rewritten under a descriptor in flight
    dense = add_tree(tree_slot(5));
    dense.root_fixed_on = 1'b1;
    dense.root_fixed = 64'h0000_0000_0000_0020;
    dense.mid_fixed_on[5] = 1'b1;
    dense.mid_fixed[5] = 64'h0000_000f_ffff_0000;
    for (int l = 16; l < 36; l++) begin
      dense.full_leaf[64 * 5 + l] = 1'b1;
    end
    all_ready(3);
    first = descriptor_count;
    send(descriptor_word(1'b0, 2, 1, 16'h0007, dense.base));
    wait (descriptor_count == first + 1);
    wait_cycles(2);
    wait (bin_ready);
    wait_cycles(600);
    reg_get(REG_STATUS, status);
    if (status[0] !== 1'b1 || status[9] !== 1'b1) begin
      fail($sformatf("STATUS %08h with group tag 1 in flight, expected busy and tag 1 in use", status));
    end
    program_set(2, 40'h24_0000_0000 + 40'h1_2340, 40'h34_0000_0000 + 40'h5_6780);
    foreach (open_bins[i]) begin
      if (open_bins[i].position != 0) begin
        fail("descriptor under test moved while its outputs were held");
      end
    end
    if (open_bins.size() != 3) begin
      fail($sformatf("%0d bins open at the base rewrite, expected 3", open_bins.size()));
    end
    send(descriptor_word(1'b0, 2, 2, 16'h0010, dense.base));
    wait (descriptor_count == first + 2);
    wait_cycles(200);
    all_ready(2);
    ready_percent = 70;
    wait_idle(200000, "groups base rewrite");
    all_ready(0);
    check_counters("groups");
    check_status_idle();
  endtask

  // one bin, sent after the last one has ended
  task automatic one_bin(input tree_shape tree, input int step);
    int unsigned target;
    target = bins_total + 1;
    send(descriptor_word(1'b0, step % 4, step % 4, 16'(1) << (step % 16), tree.base));
    wait (bins_total == target);
  endtask

  // lines of one cache index whose tags differ in one address bit
  // Variants below bit 18 overlap the reference's 129 KiB, and the image gives each line to the tree that wrote it.
  task automatic tag_alias();
    tree_shape reference;
    tree_shape variant;
    int step;
    int walks;
    reference = add_tree(40'h4a_4000_0000);
    reference.root_fixed_on = 1'b1;
    reference.root_fixed = 64'h0000_0000_0000_0020;
    reference.mid_fixed_on[5] = 1'b1;
    reference.mid_fixed[5] = 64'h0000_0000_0000_0008;
    reference.full_leaf[64 * 5 + 3] = 1'b1;
    latency_mode = 1;
    latency_low = 4;
    latency_high = 24;
    pick_random = 1'b1;
    step = 0;
    one_bin(reference, step);
    walks = 1;
    for (int b = 13; b < 40; b++) begin
      variant = add_tree(reference.base ^ (40'd1 << b));
      variant.root_fixed_on = 1'b1;
      variant.root_fixed = 64'h0000_0000_0000_0200;
      variant.mid_fixed_on[9] = 1'b1;
      variant.mid_fixed[9] = 64'h0000_0000_0000_0010;
      variant.full_leaf[64 * 9 + 4] = 1'b1;
      step++;
      one_bin(variant, step);
      step++;
      one_bin(reference, step);
      walks++;
      if (fills_by_line[reference.base] != walks) begin
        fail($sformatf("tree %010h: its root line was fetched %0d times in %0d walks, each after the line of tree %010h replaced it",
                       reference.base, fills_by_line[reference.base], walks, variant.base));
      end
    end
    wait_idle(100000, "lines of one index with tags one bit apart");
  endtask

  // flush against a fresh assignment
  task automatic test_flush();
    tree_shape tree;
    int target;
    int bin;
    int fills_before;
    logic [63:0] old_root;
    program_default_sets();
    tree = add_tree(tree_slot(2));
    tree.root_density = 10;
    tree.mid_density = 6;
    tree.hit_density = 12;
    tree.cold_density = 12;
    latency_mode = 0;
    latency_fixed = 100;
    all_ready(0);
    for (int round = 0; round < 6; round++) begin
      bin = random_range(0, 15);
      target = bins_total + 1;
      send(descriptor_word(1'b0, round % 4, round % 4, 16'(1) << bin, tree.base));
      if (round % 2 == 0) begin
        send(descriptor_word(1'b1, 0, (round + 1) % 4, 16'd0, 40'd0));
      end else begin
        send(descriptor_word(1'b1, (round + 1) % 4, (round + 1) % 4, 16'(random32()) | 16'h8001, tree.base));
      end
      wait (bins_total == target);
      old_root = tree.root();
      tree.version++;
      if (tree.root() == old_root) begin
        fail("flush test: the rewritten tree keeps its root mask");
      end
      fills_before = fills_by_line.exists(tree.base) ? fills_by_line[tree.base] : 0;
      if (round % 2 == 0) begin
        send(descriptor_word(1'b0, (round + 2) % 4, (round + 2) % 4, (16'(1) << bin) | 16'(random32()), tree.base));
      end
      wait_idle(100000, $sformatf("flush round %0d", round));
      if (!fills_by_line.exists(tree.base) || fills_by_line[tree.base] <= fills_before) begin
        fail($sformatf("flush round %0d: the root line was not fetched again after the flush", round));
      end
    end
    tag_alias();
    check_counters("flush");
    check_status_idle();
  endtask

  // read errors
  function automatic logic [15:0] first_hit(input tree_shape tree, input int bin, input int skip);
    logic [63:0] root_mask;
    logic [63:0] mid_mask;
    logic [255:0] leaf_word;
    int found;
    found = 0;
    root_mask = tree.root();
    for (int m = 0; m < 64; m++) begin
      if (root_mask[m]) begin
        mid_mask = tree.mid(m);
        for (int l = 0; l < 64; l++) begin
          if (mid_mask[l]) begin
            leaf_word = tree.leaf(m, l);
            for (int j = 0; j < 16; j++) begin
              if (leaf_word[16 * j + bin]) begin
                if (found == skip) begin
                  return 16'(1024 * m + 16 * l + j);
                end
                found++;
              end
            end
          end
        end
      end
    end
    return 16'hffff;
  endfunction

  function automatic logic [39:0] leaf_address(input tree_shape tree, input int rank);
    logic [63:0] root_mask;
    logic [63:0] mid_mask;
    int found;
    found = 0;
    root_mask = tree.root();
    for (int m = 0; m < 64; m++) begin
      if (root_mask[m]) begin
        mid_mask = tree.mid(m);
        for (int l = 0; l < 64; l++) begin
          if (mid_mask[l]) begin
            if (found == rank) begin
              return tree.base + 40'd1024 + 40'(32 * (64 * m + l));
            end
            found++;
          end
        end
      end
    end
    return tree.base + 40'd1024;
  endfunction

  logic [39:0] injected[$];

  function automatic void inject(input logic [39:0] address);
    image.error_line[address] = 1'b1;
    injected.push_back(address);
  endfunction

  task automatic errors_descriptor(input int set, input int tag, input logic [15:0] mask, input tree_shape tree,
                                   input string what);
    send(descriptor_word(1'b0, set, tag, mask, tree.base));
    wait_idle(100000, what);
    foreach (injected[i]) begin
      if (!error_hits.exists(injected[i])) begin
        fail($sformatf("%s: no read of the failing beat %010h, so the case did not happen", what, injected[i]));
      end
    end
    injected.delete();
  endtask

  task automatic test_errors();
    tree_shape root_error;
    tree_shape mid_error;
    tree_shape leaf_error;
    tree_shape table_error;
    tree_shape late_error;
    tree_shape spread;
    tree_shape long_tree;
    int unsigned beats_before [4];
    int unsigned index_errors_before [4];
    int unsigned vertex_errors_before [4];
    logic [15:0] primitive_index;
    logic [63:0] triple;
    logic [15:0] vertex;
    logic [39:0] address;
    int fills_before;
    program_default_sets();
    root_error = add_tree(tree_slot(0));
    root_error.root_density = 8;
    mid_error = add_tree(tree_slot(1));
    mid_error.root_fixed_on = 1'b1;
    mid_error.root_fixed = 64'h0000_0000_0000_0783;
    leaf_error = add_tree(tree_slot(2));
    leaf_error.root_density = 8;
    leaf_error.hit_density = 30;
    leaf_error.cold_density = 30;
    late_error = add_tree(tree_slot(4));
    table_error = add_tree(tree_slot(3));
    table_error.root_density = 8;
    table_error.hit_density = 30;
    table_error.cold_density = 30;
    latency_mode = 1;
    latency_low = 20;
    latency_high = 100;
    pick_random = 1'b1;
    all_ready(0);
    check_error_status("after reset");

    // root fill error, four slices on one group
    inject(root_error.base);
    errors_descriptor(0, 0, 16'h000f, root_error, "root error");
    check_error_status("root error");
    if (!fills_by_line.exists(root_error.base)) begin
      fail("root error: no fill of the root line");
    end

    // a later lookup of the errored line misses again
    fills_before = fills_by_line[root_error.base];
    errors_descriptor(1, 1, 16'h0020, root_error, "root error again");
    if (fills_by_line[root_error.base] <= fills_before) begin
      fail("root error: the errored root line was not fetched again");
    end
    image.error_line.delete(root_error.base);
    errors_descriptor(2, 2, 16'h0f0f, root_error, "root line repaired");
    check_error_status("root line repaired");

    // W1C and read-only fields
    reg_put(REG_ERROR_STATUS, 32'hfffffffc);
    check_error_status("ERROR_STATUS write without flag bits");
    reg_put(REG_ERROR_STATUS, 32'h00000001);
    check_error_status("ERROR_STATUS bit 0 cleared");

    // mid fill error: line 2 holds mids 7 to 10
    inject(mid_error.base + 40'd64);
    errors_descriptor(3, 3, 16'h4204, mid_error, "mid error");
    check_error_status("mid error");
    image.error_line.delete(mid_error.base + 40'd64);

    // leaf errors, then index and vertex errors
    inject(leaf_address(leaf_error, 1));
    inject(leaf_address(leaf_error, 4));
    errors_descriptor(0, 1, 16'h0a0a, leaf_error, "leaf error");
    check_error_status("leaf error");
    reg_put(REG_ERROR_STATUS, 32'h00000003);
    check_error_status("ERROR_STATUS both flags cleared");

    primitive_index = first_hit(table_error, 4, 0);
    inject(index_base_of(1) + {19'd0, primitive_index[15:2], 5'd0});
    primitive_index = first_hit(table_error, 12, 3);
    address = index_base_of(1) + {19'd0, primitive_index[15:2], 5'd0};
    triple = image.data(address)[64 * int'(primitive_index[1:0]) +: 64];
    vertex = triple[31:16];
    inject(vertex_base_of(1) + {19'd0, vertex[15:2], 5'd0});
    errors_descriptor(1, 2, 16'h1010, table_error, "index and vertex error");
    check_error_status("index and vertex error");

    // mask error after a slice error keeps the first RID
    inject(late_error.base);
    errors_descriptor(2, 0, 16'h0003, late_error, "root error after slice error");
    check_error_status("root error after slice error");
    image.error_line.delete();

    counter_clear();
    check_error_status("after COUNTER_CLEAR");
    errors_descriptor(0, 3, 16'h00ff, leaf_error, "after errors");
    check_error_status("after errors");

    // index and vertex errors in every bin, other hits of the bin filled before and after them
    spread = add_tree(tree_slot(5));
    spread.root_fixed_on = 1'b1;
    spread.root_fixed = 64'h0000_0200_0010_0042;
    spread.mid_density = 5;
    spread.hit_density = 24;
    spread.cold_density = 24;
    for (int b = 0; b < 16; b++) begin
      for (int rank = 1; rank < 6; rank += 3) begin
        primitive_index = first_hit(spread, b, rank);
        address = index_base_of(2) + {19'd0, primitive_index[15:2], 5'd0};
        if (primitive_index != 16'hffff && !image.error(address)) begin
          inject(address);
        end
      end
    end
    for (int b = 0; b < 16; b++) begin
      for (int rank = 7; rank < 64; rank++) begin
        primitive_index = first_hit(spread, b, rank);
        address = index_base_of(2) + {19'd0, primitive_index[15:2], 5'd0};
        if (primitive_index != 16'hffff && !image.error(address)) begin
          triple = image.data(address)[64 * int'(primitive_index[1:0]) +: 64];
          vertex = triple[16 * (b % 3) +: 16];
          inject(vertex_base_of(2) + {19'd0, vertex[15:2], 5'd0});
          break;
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      index_errors_before[k] = index_errors_on_port[k];
      vertex_errors_before[k] = vertex_errors_on_port[k];
    end
    latency_mode = 2;
    latency_high = 100;
    all_ready(2);
    errors_descriptor(2, 1, 16'hffff, spread, "index and vertex errors on every output");
    all_ready(0);
    for (int k = 0; k < 4; k++) begin
      if (index_errors_on_port[k] == index_errors_before[k] || vertex_errors_on_port[k] == vertex_errors_before[k]) begin
        fail($sformatf("output %0d: %0d INDEX and %0d VERTEX error beats, so the case did not happen on it",
                       k, index_errors_on_port[k] - index_errors_before[k],
                       vertex_errors_on_port[k] - vertex_errors_before[k]));
      end
    end
    note($sformatf("INDEX error beats by output %0d %0d %0d %0d, VERTEX error beats %0d %0d %0d %0d",
                   index_errors_on_port[0] - index_errors_before[0], index_errors_on_port[1] - index_errors_before[1],
                   index_errors_on_port[2] - index_errors_before[2], index_errors_on_port[3] - index_errors_before[3],
                   vertex_errors_on_port[0] - vertex_errors_before[0], vertex_errors_on_port[1] - vertex_errors_before[1],
                   vertex_errors_on_port[2] - vertex_errors_before[2], vertex_errors_on_port[3] - vertex_errors_before[3]));
    check_error_status("index and vertex errors on every output");

    // every vertex slot of every slice in a VERTEX error, then INDEX errors on half the lines
    // Two turns of the 170-triangle ring on each output put a VERTEX error in every slot, and ten
    // turns of the 64-entry reorder buffer give each entry failed and good INDEX fills.
    long_tree = add_tree(tree_slot(6));
    long_tree.root_fixed_on = 1'b1;
    long_tree.root_fixed = 64'h0000_8000_0400_1002;
    long_tree.mid_density = 8;
    long_tree.hit_density = 64;
    long_tree.cold_density = 64;
    latency_mode = 1;
    latency_low = 1;
    latency_high = 60;
    pick_random = 1'b1;
    all_ready(0);
    for (int k = 0; k < 4; k++) begin
      beats_before[k] = beats_on_port[k];
      vertex_errors_before[k] = vertex_errors_on_port[k];
    end
    image.error_range_base.push_back(vertex_base_of(3));
    image.error_range_bytes.push_back(TABLE_BYTES);
    image.error_range_percent.push_back(100);
    errors_descriptor(3, 2, 16'hffff, long_tree, "VERTEX errors in every slot");
    for (int k = 0; k < 4; k++) begin
      if (vertex_errors_on_port[k] - vertex_errors_before[k] < 340 ||
          vertex_errors_on_port[k] - vertex_errors_before[k] != beats_on_port[k] - beats_before[k]) begin
        fail($sformatf("output %0d: %0d VERTEX error beats of %0d, expected every beat and at least 340",
                       k, vertex_errors_on_port[k] - vertex_errors_before[k], beats_on_port[k] - beats_before[k]));
      end
    end
    image.error_range_base.delete();
    image.error_range_bytes.delete();
    image.error_range_percent.delete();

    for (int k = 0; k < 4; k++) begin
      beats_before[k] = beats_on_port[k];
      index_errors_before[k] = index_errors_on_port[k];
    end
    image.error_range_base.push_back(index_base_of(0));
    image.error_range_bytes.push_back(TABLE_BYTES);
    image.error_range_percent.push_back(50);
    send(descriptor_word(1'b0, 0, 3, 16'hffff, long_tree.base));
    errors_descriptor(0, 0, 16'hffff, long_tree, "INDEX errors on half the lines");
    for (int k = 0; k < 4; k++) begin
      if (beats_on_port[k] - beats_before[k] < 640 ||
          index_errors_on_port[k] - index_errors_before[k] < (beats_on_port[k] - beats_before[k]) / 4 ||
          index_errors_on_port[k] - index_errors_before[k] > 3 * (beats_on_port[k] - beats_before[k]) / 4) begin
        fail($sformatf("output %0d: %0d INDEX error beats of %0d, expected at least 640 beats and a quarter to three quarters failed",
                       k, index_errors_on_port[k] - index_errors_before[k], beats_on_port[k] - beats_before[k]));
      end
    end
    note($sformatf("beats by output %0d %0d %0d %0d with INDEX errors on half the lines",
                   beats_on_port[0] - beats_before[0], beats_on_port[1] - beats_before[1],
                   beats_on_port[2] - beats_before[2], beats_on_port[3] - beats_before[3]));
    image.error_range_base.delete();
    image.error_range_bytes.delete();
    image.error_range_percent.delete();
    check_error_status("errors in every slot and entry");
    check_counters("errors");
    note($sformatf("%0d error beats in all", error_beats_total));
  endtask

  // error count saturation
  bit count_seen_high = 1'b0;
  bit count_seen_full = 1'b0;
  bit count_held = 1'b0;
  int unsigned error_beats_at_full = 0;

  task automatic error_count_step(input int set, input int tag, input logic [15:0] mask, input tree_shape tree,
                                  input string what);
    errors_descriptor(set, tag, mask, tree, what);
    check_error_status(what);
    note($sformatf("%s: error count %04h, %0d error beats in the run", what, error_count, error_beats_total));
    if (error_count >= 32'hff00 && error_count < 32'hffff) begin
      count_seen_high = 1'b1;
    end else if (error_count == 32'hffff && count_seen_high) begin
      if (!count_seen_full) begin
        count_seen_full = 1'b1;
        error_beats_at_full = error_beats_total;
      end else if (error_beats_total > error_beats_at_full) begin
        count_held = 1'b1;
      end
    end
  endtask

  task automatic test_error_count();
    tree_shape wide;
    tree_shape narrow;
    tree_shape single;
    tree_shape short_leaf;
    logic [255:0] word;
    program_default_sets();

    // full leaves, so every bin has 16 hits a leaf
    wide = add_tree(tree_slot(0));
    wide.root_fixed_on = 1'b1;
    wide.root_fixed = 64'h0000_0000_0000_0200;
    wide.mid_fixed_on[9] = 1'b1;
    wide.mid_fixed[9] = 64'hffff_ffff_ffff_ffff;
    for (int l = 0; l < 64; l++) begin
      wide.full_leaf[64 * 9 + l] = 1'b1;
    end
    narrow = add_tree(tree_slot(1));
    narrow.root_fixed_on = 1'b1;
    narrow.root_fixed = 64'h0000_0100_0000_0004;
    narrow.mid_fixed_on[2] = 1'b1;
    narrow.mid_fixed[2] = 64'h0000_0000_ffff_ffff;
    narrow.mid_fixed_on[40] = 1'b1;
    narrow.mid_fixed[40] = 64'hffff_fffe_0000_0000;
    for (int l = 0; l < 64; l++) begin
      narrow.full_leaf[64 * 2 + l] = 1'b1;
      narrow.full_leaf[64 * 40 + l] = 1'b1;
    end
    single = add_tree(tree_slot(2));
    single.root_fixed_on = 1'b1;
    single.root_fixed = 64'h8000_0000_0000_0000;
    single.mid_fixed_on[63] = 1'b1;
    single.mid_fixed[63] = 64'h8000_0000_0000_0000;
    single.full_leaf[64 * 63 + 63] = 1'b1;
    short_leaf = add_tree(tree_slot(3));
    short_leaf.root_fixed_on = 1'b1;
    short_leaf.root_fixed = 64'h0000_0000_0000_0020;
    short_leaf.mid_fixed_on[5] = 1'b1;
    short_leaf.mid_fixed[5] = 64'h0000_0000_0000_0080;
    word = 256'd0;
    for (int j = 0; j < 15; j++) begin
      word[16 * j + 9] = 1'b1;
    end
    short_leaf.leaf_fixed[64 * 5 + 7] = word;

    // every INDEX read fails, so each hit is one error beat and no VERTEX read follows
    for (int s = 0; s < 4; s++) begin
      image.error_range_base.push_back(index_base_of(s));
      image.error_range_bytes.push_back(TABLE_BYTES);
      image.error_range_percent.push_back(100);
    end
    latency_mode = 1;
    latency_low = 1;
    latency_high = 12;
    pick_random = 1'b1;
    ar_ready_percent = 100;
    all_ready(0);
    check_error_status("after reset");

    // 3 x 16384 + 16128 errors give 0xFF00, then 240 give 0xFFF0 and 15 give 0xFFFF
    for (int k = 0; k < 3; k++) begin
      error_count_step(k, k, 16'hffff, wide, $sformatf("wide tree %0d", k));
    end
    error_count_step(3, 3, 16'hffff, narrow, "narrow tree");
    error_count_step(0, 0, 16'h7fff, single, "one leaf in 15 bins");
    error_count_step(1, 1, 16'h0200, short_leaf, "count reaches 0xFFFF");
    error_count_step(2, 2, 16'hffff, single, "count held at 0xFFFF");
    if (!count_held) begin
      fail($sformatf("error count not seen in 0xFF00 to 0xFFFE, at 0xFFFF and held (%0d error beats), so the case did not happen",
                     error_beats_total));
    end

    // restart from 0
    counter_clear();
    check_error_status("after COUNTER_CLEAR");
    error_count_step(3, 3, 16'hffff, single, "count after COUNTER_CLEAR");
    if (error_count == 0 || error_count >= 32'hff00) begin
      fail($sformatf("error count %0d after COUNTER_CLEAR and one leaf in 16 bins, so the case did not happen",
                     error_count));
    end

    image.error_range_base.delete();
    image.error_range_bytes.delete();
    image.error_range_percent.delete();
    check_counters("error count");
    check_status_idle();
    note($sformatf("%0d error beats in all", error_beats_total));
  endtask

  // core reset in mid-traffic
  realtime core_release_time = 0.0;

  task automatic drop_core_reset(input int hold_cycles);
    @(posedge clk);
    #(period_ns * (0.05 + 0.9 * real'(random_range(0, 1000)) / 1000.0));
    cut_fall_time = $realtime;
    rst_n = 1'b0;
    send_queue.delete();
    repeat (hold_cycles) begin
      @(posedge clk);
    end
    #(period_ns * (0.05 + 0.9 * real'(random_range(0, 1000)) / 1000.0));
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic test_core_reset();
    tree_shape trees[$];
    tree_shape tree;
    logic [31:0] data;
    logic [11:0] address;
    bit completed;
    int hold;
    int overlapped;
    int unsigned target;
    int waited;
    overlapped = 0;
    for (int k = 0; k < 4; k++) begin
      tree = random_tree(tree_slot(k));
      trees.push_back(tree);
    end
    for (int round = 0; round < 6; round++) begin
      program_random_sets();
      latency_mode = 1;
      latency_low = 5;
      latency_high = 100;
      pick_random = 1'b1;
      ar_ready_percent = 80;
      ready_percent = 70;
      all_ready(2);
      for (int i = 0; i < 8; i++) begin
        tree = trees[random_range(0, 3)];
        send(descriptor_word(1'b0, random_range(0, 3), random_range(0, 3), chance(50) ? 16'hffff : random_mask() | 16'h0100,
                             tree.base));
      end
      target = beats_total + random_range(1, 150);
      waited = 0;
      while (beats_total < target && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(random_range(0, 40));
      while ((open_bins.size() == 0 || reads_pending.size() == 0) && waited < 8000) begin
        @(posedge clk);
        waited++;
      end

      // reset with every handshake input offered
      all_ready(0);
      ar_ready_percent = 100;
      hold = (round % 2 == 0) ? random_range(40, 80) : random_range(24, 40);
      fork
        drop_core_reset(hold);
      join_none
      wait (!rst_n);
      if (open_bins.size() > 0 && reads_pending.size() > 0) begin
        overlapped++;
      end
      if (!bin_valid) begin
        send(descriptor_word(1'b0, 0, round % 4, 16'h0421, trees[round % 4].base));
      end
      @(posedge clk);
      @(posedge clk);
      address = 12'(12'h028 + 16 * ((int'(bin_data[62:61]) + 1) % 4));
      if (round % 2 == 0) begin
        // access waits through the reset
        reg_access(1'b0, REG_CONTROL, 32'd0, data, completed);
        if (data !== 32'h0000000f) begin
          fail($sformatf("CONTROL read across core reset gives %08h", data));
        end
        if (ack_time < core_release_time) begin
          fail("register access acknowledged while rst_n was low");
        end
      end else begin
        // access in the first reg_clk cycle after the reset
        @(posedge reg_clk);
        reg_write <= 1'b1;
        reg_addr <= address;
        reg_wdata <= 32'h0000_1240;
        if (rst_n) begin
          fail("core reset ended before the register access was set up");
        end
        wait (rst_n);
        reg_access(1'b1, address, 32'h0000_1240, data, completed, 1'b1);
        reg_expect(address, 32'h0000_1240, "VERTEX_BASE_LO written in the first cycle after core reset");
      end
      wait (rst_n);
      wait_idle(100000, $sformatf("core reset round %0d, work accepted after reset", round));
      check_counters($sformatf("core reset round %0d", round));
      check_status_idle();
      check_config("after core reset");
    end

    if (overlapped < 5) begin
      fail($sformatf("only %0d of 6 core resets met bins and reads in flight", overlapped));
    end

    // traffic after the last reset
    program_random_sets();
    all_ready(2);
    for (int i = 0; i < 6; i++) begin
      tree = trees[random_range(0, 3)];
      send(descriptor_word(1'b0, random_range(0, 3), random_range(0, 3), random_mask(), tree.base));
    end
    wait_idle(200000, "core reset final traffic");
    all_ready(0);
    check_counters("core reset final traffic");
  endtask

  // register access cut by a core reset
  bit cut_watch = 1'b0;
  bit cut_acknowledged = 1'b0;
  string cut_what = "";

  always @(negedge rst_n) begin
    cut_fall_time = $realtime;
  end

  // every test: no acknowledge while rst_n is low
  always @(posedge reg_ack) begin
    if (monitors_on && !rst_n) begin
      if ($realtime > cut_fall_time) begin
        fail($sformatf("%s: reg_ack rose %0.3f ns after rst_n fell, with rst_n still low",
                       cut_watch ? cut_what : "register port", $realtime - cut_fall_time));
      end else if (cut_watch) begin
        // a rise in the time step of the fall counts as an acknowledge before the reset, because the
        // asynchronous fall cannot be ordered against that reg_clk edge
        cut_acknowledged = 1'b1;
      end
    end
  end

  always @(negedge reg_ack) begin
    if (cut_watch && cut_acknowledged && reg_req) begin
      fail($sformatf("%s: reg_ack of an access acknowledged before the core reset fell while reg_req is 1", cut_what));
    end
  end

  task automatic test_reg_core_reset();
    logic [31:0] data;
    logic [31:0] expected;
    bit completed;
    bit write;
    logic [11:0] address;
    string kind;
    real offset;
    int cut;
    cut = 0;
    cut_watch = 1'b1;
    for (int point = 0; point <= 32; point++) begin
      offset = 20.0 + 0.625 * real'(point);
      write = (point % 2 == 0);
      address = REG_ID;
      kind = "read";
      if (write) begin
        address = 12'h030;
        kind = "write";
      end
      cut_what = $sformatf("%s of %03h, rst_n fell %0.3f ns after reg_req rose", kind, address, offset);
      cut_acknowledged = 1'b0;
      fork
        reg_access(write, address, 32'h1234_5660, data, completed);
        begin
          @(posedge reg_req);
          #(offset);
          cut_acknowledged = cut_acknowledged | reg_ack;
          cut_fall_time = $realtime;
          rst_n = 1'b0;
          send_queue.delete();
          #(8.0 * period_ns);
          rst_n = 1'b1;
          core_release_time = $realtime;
        end
      join
      if (!completed) begin
        fail($sformatf("%s: the handshake did not complete", cut_what));
      end
      if (!cut_acknowledged) begin
        cut++;
      end

      // the write lands again unless it was acknowledged before the reset
      if (write) begin
        expected = cut_acknowledged ? 32'd0 : 32'h1234_5660;
        reg_get(address, data);
        if (data !== expected) begin
          fail($sformatf("%s: INDEX_BASE_LO[1] reads %08h after the release, expected %08h", cut_what, data,
                         expected));
        end
        shadow_write(address, data);
      end else if (data !== ID_VALUE) begin
        fail($sformatf("%s: ID reads %08h, expected %08h", cut_what, data, ID_VALUE));
      end
      repeat (20) begin
        @(posedge reg_clk);
      end
    end
    cut_watch = 1'b0;
    note($sformatf("%0d of 33 accesses cut by the core reset before their acknowledge", cut));
    if (cut == 0) begin
      fail("no core reset fell before the acknowledge of its access");
    end
    check_config("after register accesses cut by core reset");
    check_counters("register accesses cut by core reset");
    check_status_idle();
  endtask

  // register-port reset alone
  task automatic drop_reg_reset(input int hold_cycles);
    #(real'(random_range(0, 9000)) / 1000.0);
    reg_rst_n = 1'b0;
    repeat (hold_cycles) begin
      @(posedge reg_clk);
    end
    #(real'(random_range(500, 9500)) / 1000.0);
    reg_rst_n = 1'b1;
  endtask

  task automatic test_reg_reset();
    tree_shape trees[$];
    tree_shape tree;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit completed;
    logic [11:0] address;
    int overlapped;
    program_random_sets();
    for (int k = 0; k < 4; k++) begin
      tree = random_tree(tree_slot(k));
      trees.push_back(tree);
    end
    latency_mode = 1;
    latency_low = 10;
    latency_high = 100;
    pick_random = 1'b1;
    ready_percent = 60;
    all_ready(2);
    overlapped = 0;
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 3; i++) begin
        tree = trees[random_range(0, 3)];
        send(descriptor_word(1'b0, random_range(0, 2), random_range(0, 3), random_mask() | 16'h0011, tree.base));
      end
      wait_cycles(random_range(20, 200));
      if (open_bins.size() > 0) begin
        overlapped++;
      end
      address = (round % 2 == 0) ? 12'h03c + 12'h020 : 12'h038 + 12'h020;
      old_value = (round % 2 == 0) ? shadow_vertex_hi[3] : shadow_vertex_lo[3];
      new_value = (round % 2 == 0) ? {24'd0, 8'(random32())} : {random32() & 32'hffffffe0};
      case (round % 3)
        0: begin
          // reset during an access
          fork
            reg_access(1'b1, address, new_value, data, completed);
          join_none
          wait (reg_req);
          drop_reg_reset(random_range(1, 6));
          wait (!reg_lock);
        end
        1: begin
          // reset after the acknowledge, before the request ends
          @(posedge reg_clk);
          reg_lock = 1'b1;
          reg_write <= 1'b1;
          reg_addr <= address;
          reg_wdata <= new_value;
          @(posedge reg_clk);
          reg_req <= 1'b1;
          wait (reg_ack);
          old_value = new_value;
          #(real'(random_range(100, 9000)) / 1000.0);
          reg_rst_n = 1'b0;
          reg_req <= 1'b0;
          repeat (random_range(2, 5)) begin
            @(posedge reg_clk);
          end
          #(real'(random_range(500, 9500)) / 1000.0);
          reg_rst_n = 1'b1;
          reg_lock = 1'b0;
        end
        default: begin
          // reset while idle
          new_value = old_value;
          drop_reg_reset(random_range(2, 8));
        end
      endcase
      // access in the first reg_clk cycle after the reset
      reg_write <= 1'b0;
      reg_addr <= address;
      reg_wdata <= 32'd0;
      wait (reg_rst_n);
      reg_access(1'b0, address, 32'd0, data, completed, 1'b1);
      if (data !== old_value && data !== new_value) begin
        fail($sformatf("register %03h reads %08h after a reset during its write, expected %08h or %08h",
                       address, data, old_value, new_value));
      end
      shadow_write(address, data);
      reg_put(address, new_value ^ 32'h0000_0040);
      reg_expect(address, (new_value ^ 32'h0000_0040) & ((round % 2 == 0) ? 32'h0000_00ff : 32'hffff_ffe0),
                 "write after register-port reset");
      check_config($sformatf("register-port reset round %0d", round));
      wait_cycles(random_range(50, 600));
    end
    if (overlapped < 4) begin
      fail($sformatf("only %0d of 6 register-port resets overlapped core traffic", overlapped));
    end
    wait_idle(200000, "register-port reset traffic");
    all_ready(0);
    check_counters("register-port reset");
    check_status_idle();
  endtask

  // register map
  task automatic test_regs();
    logic [11:0] unmapped [11] = '{12'h018, 12'h01c, 12'h060, 12'h07c, 12'h094, 12'h0fc, 12'h104, 12'h120,
                                 12'h400, 12'h880, 12'hffc};
    logic [31:0] status;
    logic [3:0] busy_outputs;
    logic [63:0] pattern;
    int unsigned beats_before;
    int unsigned reads_before;
    tree_shape tree;
    tree_shape dense;
    int waited;

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    check_config("reset values");
    reg_expect(REG_STATUS, 32'd0, "STATUS reset value");
    check_error_status("reset values");
    check_counters("reset values");
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 32'd0, "unmapped address");
    end

    // read-write and alignment
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < 4; r++) begin
        pattern = mix64(64'(16 * s + 4 * r));
        reg_put(12'(12'h020 + 16 * s + 4 * r), pattern[31:0]);
      end
    end
    check_config("distinct base patterns");
    for (int r = 0; r < 4; r++) begin
      reg_put(12'(12'h020 + 4 * r), 32'hffffffff);
    end
    reg_expect(12'h020, 32'hffffffe0, "INDEX_BASE_LO[0] all ones");
    reg_expect(12'h024, 32'h000000ff, "INDEX_BASE_HI[0] all ones");
    reg_expect(12'h028, 32'hffffffe0, "VERTEX_BASE_LO[0] all ones");
    reg_expect(12'h02c, 32'h000000ff, "VERTEX_BASE_HI[0] all ones");
    reg_put(12'h023, 32'h12345678);
    reg_expect(12'h021, 32'h12345660, "INDEX_BASE_LO[0] by unaligned byte addresses");
    reg_put(REG_CONTROL, 32'hfffffeff);
    reg_expect(12'h006, 32'h0000000f, "CONTROL all ones except COUNTER_CLEAR");
    reg_put(REG_CONTROL, 32'h00000005);
    reg_expect(REG_CONTROL, 32'h00000005, "CONTROL");

    // read-only and unmapped writes
    reg_put(REG_ID, 32'h0);
    reg_put(REG_STATUS, 32'hffffffff);
    reg_put(REG_ERROR_ADDR_LO, 32'hffffffff);
    reg_put(REG_ERROR_ADDR_HI, 32'hffffffff);
    reg_put(REG_ERROR_STATUS, 32'hffffffff);
    for (int r = 0; r < 5; r++) begin
      reg_put(12'(12'h080 + 4 * r), 32'hffffffff);
    end
    foreach (unmapped[i]) begin
      reg_put(unmapped[i], 32'hffffffff);
    end
    reg_expect(REG_ID, ID_VALUE, "ID after writes");
    reg_expect(REG_STATUS, 32'd0, "STATUS after writes");
    check_error_status("read-only after writes");
    check_counters("read-only after writes");
    check_config("after read-only and unmapped writes");
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 32'd0, "unmapped address after a write");
    end

    // counters with two slices enabled
    program_default_sets();
    for (int k = 0; k < 3; k++) begin
      tree = add_tree(tree_slot(k));
    end
    latency_mode = 1;
    latency_low = 10;
    latency_high = 80;
    all_ready(0);
    send(descriptor_word(1'b0, 0, 0, 16'h0f0f, tree_slot(0)));
    send(descriptor_word(1'b0, 1, 1, 16'h00f0, tree_slot(1)));
    wait_idle(100000, "regs traffic on slices 0 and 2");
    if (beats_on_port[1] != 0 || beats_on_port[3] != 0) begin
      fail("beats on outputs 1 or 3 with SLICE_ENABLE 0101");
    end
    check_counters("slices 0 and 2");

    // no slice enabled: bins wait
    reg_put(REG_CONTROL, 32'h0);
    beats_before = beats_total;
    reads_before = fills_epoch + leaf_reads_epoch + table_reads_epoch;
    send(descriptor_word(1'b0, 2, 2, 16'h0003, tree_slot(2)));
    wait_cycles(400);
    reg_get(REG_STATUS, status);
    if (beats_total != beats_before || fills_epoch + leaf_reads_epoch + table_reads_epoch != reads_before) begin
      fail("bins moved with no slice enabled");
    end
    if (status[0] !== 1'b1 || status[10] !== 1'b1 || status[7:4] !== 4'd0) begin
      fail($sformatf("STATUS %08h with a descriptor held and no slice enabled", status));
    end
    reg_put(REG_CONTROL, 32'hf);
    wait_idle(100000, "regs after enabling slices");
    check_counters("after enabling slices");
    counter_clear();
    check_counters("after COUNTER_CLEAR");
    reg_expect(REG_CONTROL, 32'hf, "CONTROL after COUNTER_CLEAR");

    // STATUS with bins in flight and a flush pending
    dense = add_tree(tree_slot(4));
    dense.root_fixed_on = 1'b1;
    dense.root_fixed = 64'h0000_0000_0001_0000;
    dense.mid_fixed_on[16] = 1'b1;
    dense.mid_fixed[16] = 64'h0000_0000_0000_ff00;
    for (int l = 8; l < 16; l++) begin
      dense.full_leaf[64 * 16 + l] = 1'b1;
    end
    all_ready(3);
    send(descriptor_word(1'b0, 3, 2, 16'h0f00, dense.base));
    waited = 0;
    while (tri_valid != 4'hf && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(200);
    busy_outputs = tri_valid;
    reg_get(REG_STATUS, status);
    if (status[0] !== 1'b1 || status[11:8] !== 4'b0100 || status[7:4] !== busy_outputs || status[12] !== 1'b0) begin
      fail($sformatf("STATUS %08h with tag 2 in flight on outputs %b", status, busy_outputs));
    end
    send(descriptor_word(1'b1, 0, 0, 16'h0, 40'd0));
    wait_cycles(100);
    reg_get(REG_STATUS, status);
    if (status[0] !== 1'b1 || status[12] !== 1'b1) begin
      fail($sformatf("STATUS %08h with a flush pending", status));
    end
    all_ready(2);
    wait_idle(100000, "regs status traffic");
    all_ready(0);
    check_status_idle();

    // error flags
    image.error_line[leaf_address(tree, 0)] = 1'b1;
    send(descriptor_word(1'b0, 2, 3, 16'h0101, tree.base));
    wait_idle(100000, "regs error traffic");
    image.error_line.delete();
    check_error_status("leaf error");
    reg_put(REG_ERROR_STATUS, 32'h0);
    check_error_status("ERROR_STATUS written with zero");
    reg_put(REG_ERROR_STATUS, 32'h2);
    check_error_status("ERROR_STATUS bit 1 cleared");

    // accesses during core reset wait for its end, and reg_rdata keeps the word read before it
    reg_expect(REG_ID, ID_VALUE, "ID before core reset");
    @(posedge clk);
    #(period_ns * 0.4);
    cut_fall_time = $realtime;
    rst_n = 1'b0;
    fork
      reg_put(12'h040, 32'h0abc_de40);
    join_none
    repeat (40) begin
      @(posedge reg_clk);
      if (reg_ack) begin
        fail("reg_ack while rst_n is low");
      end
    end
    #(3.3);
    rst_n = 1'b1;
    core_release_time = $realtime;
    wait (!reg_lock);
    reg_expect(12'h040, 32'h0abc_de40, "INDEX_BASE_LO[2] written during core reset");
    if (ack_time < core_release_time) begin
      fail("register write acknowledged while rst_n was low");
    end
    reg_expect(REG_CONTROL, 32'hf, "CONTROL after core reset");
    check_config("after core reset");
    check_counters("after core reset");
  endtask

  // model-generated cases
  logic [31:0] case_count_lines [4];
  logic [295:0] case_memory_lines [CASE_LINES];
  logic [47:0] case_register_lines [CASE_ITEMS];
  logic [63:0] case_descriptor_lines [CASE_ITEMS];
  logic [215:0] case_beat_lines [CASE_BEATS];

  task automatic core_reset_pulse();
    @(posedge clk);
    #(period_ns * 0.3);
    cut_fall_time = $realtime;
    rst_n = 1'b0;
    wait_cycles(6);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    core_release_time = $realtime;
    wait_cycles(8);
  endtask

  task automatic run_case(input int number);
    string stem;
    int descriptors;
    int position;
    int lines;
    logic [63:0] descriptor;
    beat_queue_t beats;
    stem = $sformatf("tb/vectors/case%0d", number);
    for (int i = 0; i < CASE_LINES; i++) begin
      case_memory_lines[i] = '1;
    end
    for (int i = 0; i < CASE_ITEMS; i++) begin
      case_register_lines[i] = '1;
      case_descriptor_lines[i] = '1;
    end
    for (int i = 0; i < CASE_BEATS; i++) begin
      case_beat_lines[i] = '1;
    end
    $readmemh({stem, ".mem"}, case_memory_lines);
    $readmemh({stem, ".reg"}, case_register_lines);
    $readmemh({stem, ".dsc"}, case_descriptor_lines);
    $readmemh({stem, ".exp"}, case_beat_lines);
    if ($isunknown(case_memory_lines[0]) || case_memory_lines[0] == '1 ||
        $isunknown(case_descriptor_lines[0]) || case_descriptor_lines[0] == '1) begin
      fail($sformatf("%s.mem or %s.dsc is missing or empty", stem, stem));
      return;
    end

    core_reset_pulse();
    case_mode = 1'b1;
    image.case_mode = 1'b1;
    image.case_data.delete();
    lines = 0;
    for (int i = 0; i < CASE_LINES; i++) begin
      if ($isunknown(case_memory_lines[i]) || case_memory_lines[i][260:256] != 5'd0) begin
        break;
      end
      image.case_data[case_memory_lines[i][295:256]] = case_memory_lines[i][255:0];
      lines++;
    end
    for (int i = 0; i < CASE_ITEMS; i++) begin
      if ($isunknown(case_register_lines[i]) || case_register_lines[i][47:44] != 4'd0) begin
        break;
      end
      reg_put(case_register_lines[i][43:32], case_register_lines[i][31:0]);
    end

    // expected beats per bin, in descriptor order
    descriptors = 0;
    position = 0;
    for (int i = 0; i < CASE_ITEMS; i++) begin
      descriptor = case_descriptor_lines[i];
      if ($isunknown(descriptor) || descriptor == '1) begin
        break;
      end
      descriptors++;
      for (int b = 0; b < 16; b++) begin
        if (descriptor[43 + b]) begin
          beats.delete();
          forever begin
            if (position >= CASE_BEATS || $isunknown(case_beat_lines[position]) || case_beat_lines[position] == '1) begin
              fail($sformatf("%s.exp ends inside descriptor %0d bin %0d", stem, i, b));
              break;
            end
            if (case_beat_lines[position][211:208] != 4'(b) || case_beat_lines[position][213:212] != descriptor[60:59]) begin
              fail($sformatf("%s.exp line %0d: %s is not of descriptor %0d bin %0d", stem, position,
                             beat_text(case_beat_lines[position]), i, b));
            end
            beats.push_back(case_beat_lines[position]);
            position++;
            if (beats[beats.size() - 1][215]) begin
              break;
            end
          end
          case_expect.push_back(beats);
        end
      end
    end
    if (position < CASE_BEATS && !$isunknown(case_beat_lines[position]) && case_beat_lines[position] != '1) begin
      fail($sformatf("%s.exp has beats after the last descriptor's bins (line %0d)", stem, position));
    end
    note($sformatf("%s: %0d memory lines, %0d descriptors, %0d expected beats", stem, lines, descriptors, position));

    send(descriptor_word(1'b1, 0, 0, 16'd0, 40'd0));
    for (int i = 0; i < descriptors; i++) begin
      send(case_descriptor_lines[i]);
    end
    wait_idle(400000, stem);
    counts_exact = 1'b0;
    table_counts_exact = 1'b0;
    reg_expect(REG_BINS_DONE, bins_done_epoch, {stem, ": BINS_DONE"});
    reg_expect(REG_TRIANGLES, beats_epoch, {stem, ": TRIANGLES"});
    reg_expect(REG_READ_BEATS, read_beats_epoch, {stem, ": READ_BEATS"});
    case_mode = 1'b0;
    image.case_mode = 1'b0;
    image.case_data.delete();
  endtask

  task automatic run_cases();
    int cases;
    for (int i = 0; i < 4; i++) begin
      case_count_lines[i] = '1;
    end
    $readmemh("tb/vectors/cases.lst", case_count_lines);
    if ($isunknown(case_count_lines[0]) || case_count_lines[0] == '1) begin
      fail("tb/vectors/cases.lst is missing or holds no case count, so the model-generated cases did not run");
      return;
    end
    cases = int'(case_count_lines[0]);
    if (cases == 0) begin
      fail("tb/vectors/cases.lst lists no case");
    end
    for (int k = 0; k < cases; k++) begin
      run_case(k);
    end
  endtask

  // two-bit roots on every sibling pair of the find-first tree
  task automatic sibling_roots();
    tree_shape tree;
    int slot;
    int high;
    int leaf;
    latency_mode = 1;
    latency_low = 1;
    latency_high = 8;
    pick_random = 1'b1;
    all_ready(0);
    slot = 8;
    for (int span = 1; span < 64; span = span * 2) begin
      for (int low = 0; low < 64; low++) begin
        if ((low & span) == 0) begin
          high = low + span;
          tree = add_tree(tree_slot(slot));
          tree.root_fixed_on = 1'b1;
          tree.root_fixed = (64'd1 << low) | (64'd1 << high);
          for (int m = low; m <= high; m = m + span) begin
            leaf = (7 * m + span) % 64;
            tree.mid_fixed_on[m] = 1'b1;
            tree.mid_fixed[m] = 64'd1 << leaf;
            tree.leaf_fixed[64 * m + leaf] = 256'(16'hffff) << (16 * (m % 16));
          end
          send(descriptor_word(1'b0, 0, slot % 4, 16'(1) << (slot % 16), tree.base));
          slot++;
        end
      end
    end
    wait_idle(100000, "sibling roots");
    check_counters("sibling roots");
  endtask

  // reads of one slice in AR order
  function automatic int slice_note_count(input int slice);
    int count;
    count = 0;
    foreach (ar_notes[i]) begin
      if (ar_notes[i].id[7:5] == 3'(slice)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic ar_note_t slice_note(input int slice, input int rank);
    int count;
    count = 0;
    foreach (ar_notes[i]) begin
      if (ar_notes[i].id[7:5] == 3'(slice)) begin
        if (count == rank) begin
          return ar_notes[i];
        end
        count++;
      end
    end
    return '{-1, 40'd0, 8'hff};
  endfunction

  function automatic bit group_busy(input int group);
    for (int tag = 4 * group; tag < 4 * group + 4; tag++) begin
      if (tag != 0 && id_busy[tag]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_slice_notes(input int count, input int limit, input string what, output bit seen);
    int waited;
    waited = 0;
    while (slice_note_count(0) < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    seen = slice_note_count(0) >= count;
    if (!seen) begin
      fail($sformatf("%s: %0d reads of slice 0 after %0d cycles, expected %0d", what, slice_note_count(0),
                     limit, count));
    end
  endtask

  // Slice 0 walks 32 leaves, which take tags 0 to 31 and are held. Leaf 0 then returns, and its
  // first hit takes tag 0 for its INDEX read. The leaves on one group of four tags return while the
  // slice has nothing to send, so the first VERTEX reads find tag 0 and that group free.
  task automatic vertex_tag_trial(input tree_shape tree, input int bin, input int group);
    string what;
    bit seen;
    ar_note_t read;
    ar_note_t vertex_read [3];
    logic [15:0] primitive_index;
    logic [39:0] index_address;
    logic [63:0] triple;
    logic [15:0] vertex;
    logic [39:0] vertex_address;
    int tag;
    int waited;
    if (group == 0) begin
      what = "VERTEX reads with tags 0 to 3 free";
    end else begin
      what = $sformatf("VERTEX reads with tags 0 and %0d to %0d free", 4 * group, 4 * group + 3);
    end
    primitive_index = first_hit(tree, bin, 0);
    index_address = index_base_of(0) + {19'd0, primitive_index[15:2], 5'd0};
    triple = image.data(index_address)[64 * int'(primitive_index[1:0]) +: 64];
    ar_notes.delete();
    ar_notes_on = 1'b1;
    hold_slices = 4'b0001;
    send(descriptor_word(1'b0, 0, group % 4, 16'(1) << bin, tree.base));

    // every tag on a held leaf
    wait_slice_notes(32, 3000, what, seen);
    for (int rank = 0; rank < 32 && seen; rank++) begin
      read = slice_note(0, rank);
      if (read.id != 8'(rank) || read.address != leaf_address(tree, rank)) begin
        fail($sformatf("%s: slice read %0d is %010h with ARID %02h, expected leaf %0d on tag %0d",
                       what, rank, read.address, read.id, rank, rank));
        seen = 1'b0;
      end
    end

    // INDEX read of the first hit on tag 0
    if (seen) begin
      release_read(8'h00, cycle);
      wait_slice_notes(33, 2000, what, seen);
    end
    if (seen) begin
      read = slice_note(0, 32);
      if (read.id != 8'h00 || read.address != index_address) begin
        fail($sformatf("%s: read %010h with ARID %02h after leaf 0, expected the INDEX read %010h on tag 0",
                       what, read.address, read.id, index_address));
        seen = 1'b0;
      end
    end

    // free one group, then release the INDEX read
    if (seen) begin
      for (int k = 0; k < 4; k++) begin
        tag = 4 * group + k;
        if (tag != 0) begin
          release_read(8'(tag), cycle);
        end
      end
      waited = 0;
      while (waited < 200 && group_busy(group)) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(16);
      if (slice_note_count(0) != 33) begin
        fail($sformatf("%s: slice 0 sent %0d reads before the INDEX read returned, expected none",
                       what, slice_note_count(0) - 33));
        seen = 1'b0;
      end
    end
    if (seen) begin
      release_read(8'h00, cycle);
      wait_slice_notes(36, 2000, what, seen);
    end

    // three VERTEX reads in vertex order on consecutive cycles
    if (seen) begin
      for (int k = 0; k < 3; k++) begin
        vertex_read[k] = slice_note(0, 33 + k);
        vertex = triple[16 * k +: 16];
        vertex_address = vertex_base_of(0) + {19'd0, vertex[15:2], 5'd0};
        if (vertex_read[k].address != vertex_address) begin
          fail($sformatf("%s: read %0d of primitive %0d is %010h, expected vertex%0d at %010h",
                         what, k, primitive_index, vertex_read[k].address, k, vertex_address));
        end
      end
      if (vertex_read[1].at != vertex_read[0].at + 1 || vertex_read[2].at != vertex_read[1].at + 1) begin
        fail($sformatf("%s: VERTEX reads of primitive %0d left at cycles %0d, %0d and %0d, expected back to back",
                       what, primitive_index, vertex_read[0].at, vertex_read[1].at, vertex_read[2].at));
      end
      note($sformatf("%s: ARIDs %02h %02h %02h at cycles %0d to %0d", what, vertex_read[0].id, vertex_read[1].id,
                     vertex_read[2].id, vertex_read[0].at, vertex_read[2].at));
    end

    hold_slices = 4'b0000;
    release_slice(0, cycle);
    ar_notes_on = 1'b0;
    wait_idle(20000, what);
  endtask

  task automatic vertex_tag_groups();
    tree_shape tree;
    int bin;
    bin = 6;
    tree = add_tree(tree_slot(7));
    tree.root_fixed_on = 1'b1;
    tree.root_fixed = 64'h0000_0000_0000_0200;
    tree.mid_fixed_on[9] = 1'b1;
    tree.mid_fixed[9] = 64'h0000_0000_ffff_ffff;
    tree.hot_bins = ~(16'd1 << bin);
    tree.cold_density = 0;

    // The decoder holds a bin's newest hit until its end marker, so leaf 0 has a second hit.
    tree.leaf_fixed[64 * 9] = (256'd1 << (16 * 5 + bin)) | (256'd1 << (16 * 11 + bin)) | (256'd1 << (16 * 11 + 2));
    latency_mode = 0;
    latency_fixed = 12;
    ar_ready_percent = 100;
    all_ready(0);
    reg_put(REG_CONTROL, 32'h1);
    for (int group = 0; group < 8; group++) begin
      vertex_tag_trial(tree, bin, group);
    end
    reg_put(REG_CONTROL, 32'hf);
    check_counters("VERTEX reads by tag group");
  endtask

  // edge cases
  task automatic test_edges();
    tree_shape full;
    tree_shape top_bit;
    tree_shape mid_bit;
    tree_shape empty;
    int beats_before;
    int reads_before;
    program_default_sets();
    program_set(1, 40'hff_fffc_0020, 40'hff_ffff_ffe0);
    full = add_tree(tree_slot(0));
    full.root_fixed_on = 1'b1;
    full.root_fixed = '1;
    full.mid_density = 2;
    full.mid_fixed_on[0] = 1'b1;
    full.mid_fixed[0] = '1;
    full.mid_fixed_on[63] = 1'b1;
    full.mid_fixed[63] = '1;
    full.hit_density = 3;
    full.cold_density = 3;
    full.full_leaf[0] = 1'b1;
    full.full_leaf[63] = 1'b1;
    full.full_leaf[64 * 63] = 1'b1;
    full.full_leaf[64 * 63 + 63] = 1'b1;
    top_bit = add_tree(tree_slot(1));
    top_bit.root_fixed_on = 1'b1;
    top_bit.root_fixed = 64'h8000_0000_0000_0000;
    top_bit.mid_fixed_on[63] = 1'b1;
    top_bit.mid_fixed[63] = 64'h8000_0000_0000_0001;
    top_bit.full_leaf[64 * 63 + 63] = 1'b1;
    mid_bit = add_tree(tree_slot(2));
    mid_bit.root_density = 6;
    mid_bit.mid_fixed_on = '1;
    for (int m = 0; m < 64; m++) begin
      mid_bit.mid_fixed[m] = 64'h8000_0000_0000_0000 | (64'd1 << m);
    end
    empty = add_tree(tree_slot(3));
    empty.hot_bins = 16'h00ff;
    empty.cold_density = 0;
    latency_mode = 1;
    latency_low = 10;
    latency_high = 100;
    pick_random = 1'b1;
    all_ready(0);

    // full masks, bit 63 of root and mid, empty bins
    send(descriptor_word(1'b0, 0, 0, 16'hffff, full.base));
    send(descriptor_word(1'b0, 1, 1, 16'h8181, top_bit.base));
    send(descriptor_word(1'b0, 1, 2, 16'hffff, mid_bit.base));
    send(descriptor_word(1'b0, 0, 3, 16'hff0f, empty.base));
    wait_idle(200000, "edges masks");

    // zero bin mask: no reads and no beats
    beats_before = beats_total;
    reads_before = fills_epoch + leaf_reads_epoch + table_reads_epoch;
    send(descriptor_word(1'b0, 0, 0, 16'h0000, full.base));
    wait_idle(1000, "zero bin mask");
    if (beats_total != beats_before || fills_epoch + leaf_reads_epoch + table_reads_epoch != reads_before) begin
      fail("a descriptor with a zero bin mask produced reads or beats");
    end
    check_status_idle();
    send(descriptor_word(1'b0, 2, 1, 16'h0401, empty.base));
    send(descriptor_word(1'b0, 1, 1, 16'h0000, top_bit.base));
    send(descriptor_word(1'b0, 3, 1, 16'h8000, top_bit.base));
    wait_idle(100000, "zero bin mask between descriptors");

    // long back-pressure hold on every output, then on one
    all_ready(3);
    send(descriptor_word(1'b0, 0, 2, 16'h8421, full.base));
    send(descriptor_word(1'b0, 1, 3, 16'h8181, top_bit.base));
    wait_cycles(2500);
    all_ready(0);
    ready_mode[2] = 3;
    send(descriptor_word(1'b0, 2, 0, 16'hffff, mid_bit.base));
    wait_cycles(1500);
    ready_mode[2] = 0;
    wait_idle(200000, "edges back-pressure hold");
    check_counters("edges");
    check_status_idle();

    sibling_roots();
    vertex_tag_groups();
    check_status_idle();

    run_cases();
  endtask

  // run selection
  bit test_start = 1'b0;
  bit test_done = 1'b0;

  function automatic logic [63:0] name_hash(input string text);
    logic [63:0] value;
    value = 64'hcbf29ce484222325;
    for (int i = 0; i < text.len(); i++) begin
      value = (value ^ 64'(text[i])) * 64'h100000001b3;
    end
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    $timeformat(-9, 3, " ns", 0);
    random_state = mix64(name_hash(test_name) ^ 64'(seed)) | 64'h1;
    image.seed = mix64(random_state);
    reg_phase_ns = 2.0 + real'(random_range(0, 5000)) / 1000.0 + 0.137;
    reset_shadow();
    clocks_go = 1'b1;
    wait_cycles(4);
    monitors_on = 1'b1;
    wait_cycles(6);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    @(posedge reg_clk);
    #(3.1);
    reg_rst_n = 1'b1;
    wait_cycles(20);
    note($sformatf("test %s seed %0d, clk %0.3f ns, reg_clk first edge at %0.3f ns",
                   test_name, seed, period_ns, reg_phase_ns));
    if (!(test_name inside {"workload", "random", "groups", "flush", "errors", "error_count", "core_reset",
                             "reg_core_reset", "reg_reset", "regs", "edges"})) begin
      fail($sformatf("unknown test '%s'", test_name));
      test_done = 1'b1;
    end else begin
      test_start = 1'b1;
    end
    wait (test_done);
    wait_idle(100000, "end of run");
    if (open_bins.size() != 0) begin
      fail($sformatf("%0d assigned bins never appeared", open_bins.size()));
    end
    note($sformatf("%0d descriptors, %0d bins, %0d beats (%0d %0d %0d %0d by output), %0d read beats",
                   descriptor_count, bins_total, beats_total, beats_on_port[0], beats_on_port[1],
                   beats_on_port[2], beats_on_port[3], read_beats_total));
    note($sformatf("%0d read beats returned out of issue order, %0d output cycles with valid held against ready",
                   reordered_returns, stalled_beats));
    $display("FIGURE cycles %0d", cycles_in_run);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

  // tests
  // Every test runs in its own process to keep each generated function small.
  initial begin
    wait (test_start);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "random") begin
      test_random();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "groups") begin
      test_groups();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "flush") begin
      test_flush();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "errors") begin
      test_errors();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "error_count") begin
      test_error_count();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "reg_core_reset") begin
      test_reg_core_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "reg_reset") begin
      test_reg_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "regs") begin
      test_regs();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "edges") begin
      test_edges();
      test_done = 1'b1;
    end
  end

endmodule
