module tlr_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         reg_clk,
  input  wire         reg_rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [20:0]  scan_in,
  output wire [20:0]  scan_out,
  input  wire         bin_valid,
  output wire         bin_ready,
  input  wire [63:0]  bin_data,
  output wire         m_axi_arvalid,
  input  wire         m_axi_arready,
  output wire [39:0]  m_axi_araddr,
  output wire [7:0]   m_axi_arid,
  input  wire         m_axi_rvalid,
  output wire         m_axi_rready,
  input  wire [255:0] m_axi_rdata,
  input  wire [7:0]   m_axi_rid,
  input  wire [1:0]   m_axi_rresp,
  output wire         tri0_valid,
  input  wire         tri0_ready,
  output wire [215:0] tri0_data,
  output wire         tri1_valid,
  input  wire         tri1_ready,
  output wire [215:0] tri1_data,
  output wire         tri2_valid,
  input  wire         tri2_ready,
  output wire [215:0] tri2_data,
  output wire         tri3_valid,
  input  wire         tri3_ready,
  output wire [215:0] tri3_data,
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [11:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata
);

  // resets
  wire       core_active;
  wire       port_active;
  wire       port_core_active;
  wire [3:0] slice_rst_n;
  wire       dispatch_rst_n;
  wire       arbiter_rst_n;
  wire       cache_rst_n;
  wire       regs_core_rst_n;
  wire       regs_port_rst_n;

  tlr_reset u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .test_mode        (test_mode),
    .core_active      (core_active),
    .port_active      (port_active),
    .port_core_active (port_core_active),
    .slice_rst_n      (slice_rst_n),
    .dispatch_rst_n   (dispatch_rst_n),
    .arbiter_rst_n    (arbiter_rst_n),
    .cache_rst_n      (cache_rst_n),
    .regs_core_rst_n  (regs_core_rst_n),
    .regs_port_rst_n  (regs_port_rst_n)
  );

  // slice interface, per-slice fields packed by slice number
  wire [3:0]   asg_valid;
  wire [3:0]   asg_bin;
  wire [1:0]   asg_group;
  wire [3:0]   asg_credit;
  wire [3:0]   done;
  wire [7:0]   done_group;
  wire [3:0]   mreq_valid;
  wire [3:0]   mreq_kind;
  wire [23:0]  mreq_index;
  wire [7:0]   mreq_group;
  wire [3:0]   mreq_credit;
  wire [3:0]   req_valid;
  wire [7:0]   req_kind;
  wire [63:0]  req_offset;
  wire [7:0]   req_group;
  wire [19:0]  req_tag;
  wire [3:0]   req_credit;
  wire [3:0]   rsp_valid;
  wire [4:0]   rsp_tag;
  wire         rsp_error;
  wire [255:0] rsp_data;
  wire [3:0]   msk_valid;
  wire         msk_error;
  wire [63:0]  msk_data;
  wire [3:0]   tri_valid;
  wire [3:0]   tri_ready;
  wire [215:0] tri_data [0:3];

  tlr_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .asg_valid  (asg_valid[0]),
    .asg_bin    (asg_bin),
    .asg_group  (asg_group),
    .asg_credit (asg_credit[0]),
    .done       (done[0]),
    .done_group (done_group[1:0]),
    .mreq_valid (mreq_valid[0]),
    .mreq_kind  (mreq_kind[0]),
    .mreq_index (mreq_index[5:0]),
    .mreq_group (mreq_group[1:0]),
    .mreq_credit(mreq_credit[0]),
    .req_valid  (req_valid[0]),
    .req_kind   (req_kind[1:0]),
    .req_offset (req_offset[15:0]),
    .req_group  (req_group[1:0]),
    .req_tag    (req_tag[4:0]),
    .req_credit (req_credit[0]),
    .rsp_valid  (rsp_valid[0]),
    .rsp_tag    (rsp_tag),
    .rsp_error  (rsp_error),
    .rsp_data   (rsp_data),
    .msk_valid  (msk_valid[0]),
    .msk_error  (msk_error),
    .msk_data   (msk_data),
    .tri_valid  (tri_valid[0]),
    .tri_ready  (tri_ready[0]),
    .tri_data   (tri_data[0])
  );

  tlr_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .asg_valid  (asg_valid[1]),
    .asg_bin    (asg_bin),
    .asg_group  (asg_group),
    .asg_credit (asg_credit[1]),
    .done       (done[1]),
    .done_group (done_group[3:2]),
    .mreq_valid (mreq_valid[1]),
    .mreq_kind  (mreq_kind[1]),
    .mreq_index (mreq_index[11:6]),
    .mreq_group (mreq_group[3:2]),
    .mreq_credit(mreq_credit[1]),
    .req_valid  (req_valid[1]),
    .req_kind   (req_kind[3:2]),
    .req_offset (req_offset[31:16]),
    .req_group  (req_group[3:2]),
    .req_tag    (req_tag[9:5]),
    .req_credit (req_credit[1]),
    .rsp_valid  (rsp_valid[1]),
    .rsp_tag    (rsp_tag),
    .rsp_error  (rsp_error),
    .rsp_data   (rsp_data),
    .msk_valid  (msk_valid[1]),
    .msk_error  (msk_error),
    .msk_data   (msk_data),
    .tri_valid  (tri_valid[1]),
    .tri_ready  (tri_ready[1]),
    .tri_data   (tri_data[1])
  );

  tlr_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .asg_valid  (asg_valid[2]),
    .asg_bin    (asg_bin),
    .asg_group  (asg_group),
    .asg_credit (asg_credit[2]),
    .done       (done[2]),
    .done_group (done_group[5:4]),
    .mreq_valid (mreq_valid[2]),
    .mreq_kind  (mreq_kind[2]),
    .mreq_index (mreq_index[17:12]),
    .mreq_group (mreq_group[5:4]),
    .mreq_credit(mreq_credit[2]),
    .req_valid  (req_valid[2]),
    .req_kind   (req_kind[5:4]),
    .req_offset (req_offset[47:32]),
    .req_group  (req_group[5:4]),
    .req_tag    (req_tag[14:10]),
    .req_credit (req_credit[2]),
    .rsp_valid  (rsp_valid[2]),
    .rsp_tag    (rsp_tag),
    .rsp_error  (rsp_error),
    .rsp_data   (rsp_data),
    .msk_valid  (msk_valid[2]),
    .msk_error  (msk_error),
    .msk_data   (msk_data),
    .tri_valid  (tri_valid[2]),
    .tri_ready  (tri_ready[2]),
    .tri_data   (tri_data[2])
  );

  tlr_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .asg_valid  (asg_valid[3]),
    .asg_bin    (asg_bin),
    .asg_group  (asg_group),
    .asg_credit (asg_credit[3]),
    .done       (done[3]),
    .done_group (done_group[7:6]),
    .mreq_valid (mreq_valid[3]),
    .mreq_kind  (mreq_kind[3]),
    .mreq_index (mreq_index[23:18]),
    .mreq_group (mreq_group[7:6]),
    .mreq_credit(mreq_credit[3]),
    .req_valid  (req_valid[3]),
    .req_kind   (req_kind[7:6]),
    .req_offset (req_offset[63:48]),
    .req_group  (req_group[7:6]),
    .req_tag    (req_tag[19:15]),
    .req_credit (req_credit[3]),
    .rsp_valid  (rsp_valid[3]),
    .rsp_tag    (rsp_tag),
    .rsp_error  (rsp_error),
    .rsp_data   (rsp_data),
    .msk_valid  (msk_valid[3]),
    .msk_error  (msk_error),
    .msk_data   (msk_data),
    .tri_valid  (tri_valid[3]),
    .tri_ready  (tri_ready[3]),
    .tri_data   (tri_data[3])
  );

  // top scan chains are stitched by the flow
  assign scan_out[20:16] = 5'd0;

  // triangle outputs, gated by the asynchronously asserted reset

  assign tri0_valid  = tri_valid[0] & core_active;
  assign tri0_data   = tri_data[0];
  assign tri_ready[0] = tri0_ready;

  assign tri1_valid  = tri_valid[1] & core_active;
  assign tri1_data   = tri_data[1];
  assign tri_ready[1] = tri1_ready;

  assign tri2_valid  = tri_valid[2] & core_active;
  assign tri2_data   = tri_data[2];
  assign tri_ready[2] = tri2_ready;

  assign tri3_valid  = tri_valid[3] & core_active;
  assign tri3_data   = tri_data[3];
  assign tri_ready[3] = tri3_ready;

  wire [3:0] triangle_accept;

  assign triangle_accept = {tri3_valid & tri3_ready, tri2_valid & tri2_ready, tri1_valid & tri1_ready, tri0_valid & tri0_ready};

  // dispatcher
  wire         dispatch_ready;
  wire [3:0]   slice_enable;
  wire [139:0] index_base_sets;
  wire [139:0] vertex_base_sets;
  wire [119:0] context_tree_base;
  wire [139:0] context_index_base;
  wire [139:0] context_vertex_base;
  wire         miss_allocated;
  wire         cache_flush;
  wire [3:0]   bin_done;
  wire         status_busy;
  wire [3:0]   status_slice_busy;
  wire [3:0]   status_group_in_use;
  wire         status_flush_pending;

  tlr_dispatch u_dispatch (
    .clk                 (clk),
    .rst_n               (dispatch_rst_n),
    .test_enable         (scan_en),
    .bin_valid           (bin_valid),
    .bin_ready           (dispatch_ready),
    .bin_data            (bin_data),
    .slice_enable        (slice_enable),
    .index_base_sets     (index_base_sets),
    .vertex_base_sets    (vertex_base_sets),
    .miss_allocated      (miss_allocated),
    .slice_asg_credit    (asg_credit),
    .slice_done          (done),
    .slice_done_group    (done_group),
    .asg_valid           (asg_valid),
    .asg_bin             (asg_bin),
    .asg_group           (asg_group),
    .context_tree_base   (context_tree_base),
    .context_index_base  (context_index_base),
    .context_vertex_base (context_vertex_base),
    .cache_flush         (cache_flush),
    .bin_done            (bin_done),
    .status_busy         (status_busy),
    .status_slice_busy   (status_slice_busy),
    .status_group_in_use (status_group_in_use),
    .status_flush_pending(status_flush_pending)
  );

  assign bin_ready = dispatch_ready & core_active;

  // read arbiter and AXI master
  wire         lookup_valid;
  wire [1:0]   lookup_slice;
  wire [34:0]  lookup_line;
  wire [1:0]   lookup_lane;
  wire         lookup_block;
  wire [3:0]   entry_needs_issue;
  wire [139:0] entry_line;
  wire [3:0]   fill_issue;
  wire         fill_valid;
  wire [1:0]   fill_entry;
  wire         fill_error;
  wire [255:0] fill_data;
  wire [34:0]  fill_line;
  wire         arbiter_arvalid;
  wire         arbiter_rready;
  wire         read_beat;
  wire         error_valid;
  wire [7:0]   error_rid;
  wire         error_fill;

  tlr_read_arbiter u_read_arbiter (
    .clk                (clk),
    .rst_n              (arbiter_rst_n),
    .test_enable        (scan_en),
    .mreq_valid         (mreq_valid),
    .mreq_kind          (mreq_kind),
    .mreq_index         (mreq_index),
    .mreq_group         (mreq_group),
    .mreq_credit        (mreq_credit),
    .req_valid          (req_valid),
    .req_kind           (req_kind),
    .req_offset         (req_offset),
    .req_group          (req_group),
    .req_tag            (req_tag),
    .req_credit         (req_credit),
    .context_tree_base  (context_tree_base),
    .context_index_base (context_index_base),
    .context_vertex_base(context_vertex_base),
    .lookup_valid       (lookup_valid),
    .lookup_slice       (lookup_slice),
    .lookup_line        (lookup_line),
    .lookup_lane        (lookup_lane),
    .lookup_block       (lookup_block),
    .entry_needs_issue  (entry_needs_issue),
    .entry_line         (entry_line),
    .fill_issue         (fill_issue),
    .fill_valid         (fill_valid),
    .fill_entry         (fill_entry),
    .fill_error         (fill_error),
    .fill_data          (fill_data),
    .m_axi_arvalid      (arbiter_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arid         (m_axi_arid),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (arbiter_rready),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rid          (m_axi_rid),
    .m_axi_rresp        (m_axi_rresp),
    .rsp_valid          (rsp_valid),
    .rsp_tag            (rsp_tag),
    .rsp_error          (rsp_error),
    .rsp_data           (rsp_data),
    .read_beat          (read_beat),
    .error_valid        (error_valid),
    .error_rid          (error_rid),
    .error_fill         (error_fill)
  );

  assign m_axi_arvalid = arbiter_arvalid & core_active;
  assign m_axi_rready  = arbiter_rready & core_active;

  // mask cache
  wire cache_hit;
  wire cache_miss;

  tlr_mask_cache u_mask_cache (
    .clk              (clk),
    .rst_n            (cache_rst_n),
    .lookup_valid     (lookup_valid),
    .lookup_slice     (lookup_slice),
    .lookup_line      (lookup_line),
    .lookup_lane      (lookup_lane),
    .lookup_block     (lookup_block),
    .entry_needs_issue(entry_needs_issue),
    .entry_line       (entry_line),
    .fill_issue       (fill_issue),
    .fill_valid       (fill_valid),
    .fill_entry       (fill_entry),
    .fill_error       (fill_error),
    .fill_data        (fill_data),
    .fill_line        (fill_line),
    .flush            (cache_flush),
    .miss_allocated   (miss_allocated),
    .msk_valid        (msk_valid),
    .msk_error        (msk_error),
    .msk_data         (msk_data),
    .hit_event        (cache_hit),
    .miss_event       (cache_miss)
  );

  // register port
  wire regs_ack;

  tlr_regs u_regs (
    .clk                 (clk),
    .rst_n               (regs_core_rst_n),
    .test_enable         (scan_en),
    .reg_clk             (reg_clk),
    .reg_rst_n           (regs_port_rst_n),
    .core_active         (port_core_active),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (regs_ack),
    .reg_rdata           (reg_rdata),
    .slice_enable        (slice_enable),
    .index_base_sets     (index_base_sets),
    .vertex_base_sets    (vertex_base_sets),
    .status_busy         (status_busy),
    .status_slice_busy   (status_slice_busy),
    .status_group_in_use (status_group_in_use),
    .status_flush_pending(status_flush_pending),
    .bin_done            (bin_done),
    .triangle_accept     (triangle_accept),
    .read_beat           (read_beat),
    .cache_hit           (cache_hit),
    .cache_miss          (cache_miss),
    .error_valid         (error_valid),
    .error_rid           (error_rid),
    .error_fill          (error_fill),
    .error_line          (fill_line)
  );

  // the gate stays in front of the port because the acknowledge flop clears only two
  // reg_clk edges after reg_rst_n falls. the constraints time it as a reg_clk port-to-port path.
  assign reg_ack = regs_ack & port_active;

endmodule
