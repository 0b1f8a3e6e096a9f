module tlr_slice #(
  parameter PRIMS_PER_CYCLE = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,

  input  wire         asg_valid,
  input  wire [3:0]   asg_bin,
  input  wire [1:0]   asg_group,
  output wire         asg_credit,
  output wire         done,
  output wire [1:0]   done_group,

  output wire         mreq_valid,
  output wire         mreq_kind,
  output wire [5:0]   mreq_index,
  output wire [1:0]   mreq_group,
  input  wire         mreq_credit,

  output wire         req_valid,
  output wire [1:0]   req_kind,
  output wire [15:0]  req_offset,
  output wire [1:0]   req_group,
  output wire [4:0]   req_tag,
  input  wire         req_credit,

  input  wire         rsp_valid,
  input  wire [4:0]   rsp_tag,
  input  wire         rsp_error,
  input  wire [255:0] rsp_data,

  input  wire         msk_valid,
  input  wire         msk_error,
  input  wire [63:0]  msk_data,

  output wire         tri_valid,
  output wire [215:0] tri_data,
  input  wire         tri_ready
);

  // Scan chains are stitched by the flow.
  assign scan_out = 4'd0;

  wire test_enable = scan_en | test_mode;

  // reset copies per unit
  reg reset_walker;
  reg reset_decoder;
  reg reset_rob;
  reg reset_gather;
  reg reset_output;
  reg reset_read_port;
  reg reset_bin_queue;

  always @(posedge clk) begin
    reset_walker <= !rst_n;
    reset_decoder <= !rst_n;
    reset_rob <= !rst_n;
    reset_gather <= !rst_n;
    reset_output <= !rst_n;
    reset_read_port <= !rst_n;
    reset_bin_queue <= !rst_n;
  end

  // bin queue
  wire       bin_push;
  wire [3:0] bin_push_bin;
  wire [1:0] bin_push_group;
  wire       bin_full;
  wire       rob_bin_advance;
  wire [1:0] rob_bin_group;
  wire       gather_bin_advance;
  wire [1:0] gather_bin_group;
  wire       output_bin_advance;
  wire [1:0] output_bin_group;
  wire [3:0] output_bin_number;

  tlr_bin_queue u_bin_queue (
    .clk           (clk),
    .reset         (reset_bin_queue),
    .push          (bin_push),
    .push_bin      (bin_push_bin),
    .push_group    (bin_push_group),
    .full          (bin_full),
    .rob_advance   (rob_bin_advance),
    .rob_group     (rob_bin_group),
    .gather_advance(gather_bin_advance),
    .gather_group  (gather_bin_group),
    .output_advance(output_bin_advance),
    .output_group  (output_bin_group),
    .output_bin    (output_bin_number)
  );

  // walker and leaf buffer
  wire        leaf_valid;
  wire [11:0] leaf_offset;
  wire [4:0]  leaf_slot;
  wire [3:0]  leaf_bin;
  wire [1:0]  leaf_group;
  wire        leaf_grant;
  wire        leaf_fill_valid;
  wire [4:0]  leaf_fill_slot;
  wire [27:0] leaf_fill_data;
  wire        head_valid;
  wire        head_marker;
  wire [15:0] head_coverage;
  wire [11:0] head_leaf;
  wire        head_pop;

  tlr_walker u_walker (
    .clk            (clk),
    .reset          (reset_walker),
    .test_enable    (test_enable),
    .asg_valid      (asg_valid),
    .asg_bin        (asg_bin),
    .asg_group      (asg_group),
    .asg_credit     (asg_credit),
    .bin_push       (bin_push),
    .bin_push_bin   (bin_push_bin),
    .bin_push_group (bin_push_group),
    .bin_full       (bin_full),
    .mreq_valid     (mreq_valid),
    .mreq_kind      (mreq_kind),
    .mreq_index     (mreq_index),
    .mreq_group     (mreq_group),
    .mreq_credit    (mreq_credit),
    .msk_valid      (msk_valid),
    .msk_error      (msk_error),
    .msk_data       (msk_data),
    .leaf_valid     (leaf_valid),
    .leaf_offset    (leaf_offset),
    .leaf_slot      (leaf_slot),
    .leaf_bin       (leaf_bin),
    .leaf_group     (leaf_group),
    .leaf_grant     (leaf_grant),
    .leaf_fill_valid(leaf_fill_valid),
    .leaf_fill_slot (leaf_fill_slot),
    .leaf_fill_data (leaf_fill_data),
    .head_valid     (head_valid),
    .head_marker    (head_marker),
    .head_coverage  (head_coverage),
    .head_leaf      (head_leaf),
    .head_pop       (head_pop)
  );

  // coverage decoder and hit queue
  wire        hit_valid;
  wire        hit_marker;
  wire        hit_last;
  wire [15:0] hit_primitive;
  wire        hit_pop;

  tlr_decoder #(
    .PRIMS_PER_CYCLE(PRIMS_PER_CYCLE)
  ) u_decoder (
    .clk          (clk),
    .reset        (reset_decoder),
    .test_enable  (test_enable),
    .head_valid   (head_valid),
    .head_marker  (head_marker),
    .head_coverage(head_coverage),
    .head_leaf    (head_leaf),
    .head_pop     (head_pop),
    .hit_valid    (hit_valid),
    .hit_marker   (hit_marker),
    .hit_last     (hit_last),
    .hit_primitive(hit_primitive),
    .hit_pop      (hit_pop)
  );

  // reorder buffer
  wire        index_valid;
  wire [15:0] index_primitive;
  wire [5:0]  index_entry;
  wire [1:0]  index_group;
  wire        index_grant;
  wire        index_fill_valid;
  wire [5:0]  index_fill_entry;
  wire        index_fill_error;
  wire [63:0] index_fill_data;
  wire        gather_ready;
  wire        retire_valid;
  wire [15:0] retire_primitive;
  wire [47:0] retire_vertices;
  wire        retire_last;
  wire        retire_empty;

  tlr_rob u_rob (
    .clk             (clk),
    .reset           (reset_rob),
    .hit_valid       (hit_valid),
    .hit_marker      (hit_marker),
    .hit_last        (hit_last),
    .hit_primitive   (hit_primitive),
    .hit_pop         (hit_pop),
    .bin_group       (rob_bin_group),
    .bin_advance     (rob_bin_advance),
    .index_valid     (index_valid),
    .index_primitive (index_primitive),
    .index_entry     (index_entry),
    .index_group     (index_group),
    .index_grant     (index_grant),
    .index_fill_valid(index_fill_valid),
    .index_fill_entry(index_fill_entry),
    .index_fill_error(index_fill_error),
    .index_fill_data (index_fill_data),
    .gather_ready    (gather_ready),
    .retire_valid    (retire_valid),
    .retire_primitive(retire_primitive),
    .retire_vertices (retire_vertices),
    .retire_last     (retire_last),
    .retire_empty    (retire_empty)
  );

  // vertex gatherer
  wire        vertex_valid;
  wire [15:0] vertex_index;
  wire [7:0]  vertex_triangle;
  wire [8:0]  vertex_position;
  wire [1:0]  vertex_group;
  wire        vertex_grant;
  wire        slot_available;
  wire        commit_valid;
  wire [7:0]  commit_triangle;
  wire [15:0] commit_primitive;
  wire        commit_last;
  wire        commit_empty;

  tlr_gather u_gather (
    .clk             (clk),
    .reset           (reset_gather),
    .test_enable     (test_enable),
    .retire_valid    (retire_valid),
    .retire_primitive(retire_primitive),
    .retire_vertices (retire_vertices),
    .retire_last     (retire_last),
    .retire_empty    (retire_empty),
    .gather_ready    (gather_ready),
    .bin_group       (gather_bin_group),
    .bin_advance     (gather_bin_advance),
    .vertex_valid    (vertex_valid),
    .vertex_index    (vertex_index),
    .vertex_triangle (vertex_triangle),
    .vertex_position (vertex_position),
    .vertex_group    (vertex_group),
    .vertex_grant    (vertex_grant),
    .slot_available  (slot_available),
    .commit_valid    (commit_valid),
    .commit_triangle (commit_triangle),
    .commit_primitive(commit_primitive),
    .commit_last     (commit_last),
    .commit_empty    (commit_empty)
  );

  // read requests, tags and responses
  wire        vertex_fill_valid;
  wire [8:0]  vertex_fill_position;
  wire [7:0]  vertex_fill_triangle;
  wire        vertex_fill_error;
  wire [63:0] vertex_fill_data;
  wire [7:0]  head_triangle;
  wire        head_pending;

  tlr_read_port u_read_port (
    .clk                 (clk),
    .reset               (reset_read_port),
    .test_enable         (test_enable),
    .req_valid           (req_valid),
    .req_kind            (req_kind),
    .req_offset          (req_offset),
    .req_group           (req_group),
    .req_tag             (req_tag),
    .req_credit          (req_credit),
    .rsp_valid           (rsp_valid),
    .rsp_tag             (rsp_tag),
    .rsp_error           (rsp_error),
    .rsp_data            (rsp_data),
    .vertex_valid        (vertex_valid),
    .vertex_index        (vertex_index),
    .vertex_triangle     (vertex_triangle),
    .vertex_position     (vertex_position),
    .vertex_group        (vertex_group),
    .vertex_grant        (vertex_grant),
    .index_valid         (index_valid),
    .index_primitive     (index_primitive),
    .index_entry         (index_entry),
    .index_group         (index_group),
    .index_grant         (index_grant),
    .leaf_valid          (leaf_valid),
    .leaf_offset         (leaf_offset),
    .leaf_slot           (leaf_slot),
    .leaf_bin            (leaf_bin),
    .leaf_group          (leaf_group),
    .leaf_grant          (leaf_grant),
    .leaf_fill_valid     (leaf_fill_valid),
    .leaf_fill_slot      (leaf_fill_slot),
    .leaf_fill_data      (leaf_fill_data),
    .index_fill_valid    (index_fill_valid),
    .index_fill_entry    (index_fill_entry),
    .index_fill_error    (index_fill_error),
    .index_fill_data     (index_fill_data),
    .vertex_fill_valid   (vertex_fill_valid),
    .vertex_fill_position(vertex_fill_position),
    .vertex_fill_triangle(vertex_fill_triangle),
    .vertex_fill_error   (vertex_fill_error),
    .vertex_fill_data    (vertex_fill_data),
    .head_triangle       (head_triangle),
    .head_pending        (head_pending)
  );

  // output stage
  tlr_output u_output (
    .clk                 (clk),
    .reset               (reset_output),
    .test_enable         (test_enable),
    .commit_valid        (commit_valid),
    .commit_triangle     (commit_triangle),
    .commit_primitive    (commit_primitive),
    .commit_last         (commit_last),
    .commit_empty        (commit_empty),
    .slot_available      (slot_available),
    .head_triangle       (head_triangle),
    .head_pending        (head_pending),
    .vertex_fill_valid   (vertex_fill_valid),
    .vertex_fill_position(vertex_fill_position),
    .vertex_fill_triangle(vertex_fill_triangle),
    .vertex_fill_error   (vertex_fill_error),
    .vertex_fill_data    (vertex_fill_data),
    .bin_group           (output_bin_group),
    .bin_number          (output_bin_number),
    .bin_advance         (output_bin_advance),
    .tri_valid           (tri_valid),
    .tri_data            (tri_data),
    .tri_ready           (tri_ready),
    .done                (done),
    .done_group          (done_group)
  );

endmodule
