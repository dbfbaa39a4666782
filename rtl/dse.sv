// Top of the DHCP snooping and lease-binding engine.
module dse
  import dse_pkg::*;
(
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [30:0]  s_axis_tuser,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [30:0]  m_axis_tuser,

  input  logic         sg_req_valid,
  output logic         sg_req_ready,
  input  logic [77:0]  sg_req_key,
  output logic         sg_rsp_valid,
  output logic         sg_rsp_hit,
  output logic [63:0]  sg_rsp_addr,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data
);

  // CORE SIGNALS
  logic core_rst;
  logic ring_rst;
  logic clearing;
  logic core_busy;
  logic frame_enable;
  config_t cfg;
  status_t status;
  frame_events_t frame_events;
  table_events_t table_events;

  // LEARN REQUESTS
  logic learn_req_valid;
  logic learn_req_ready;
  learn_req_t learn_req;
  logic learn_rsp_valid;
  logic learn_rsp_refused;

  // RING HANDSHAKE
  logic ring_req;
  logic ring_req_write;
  logic [11:0] ring_req_addr;
  logic [31:0] ring_req_wdata;
  logic ring_ack;
  logic [1:0] ring_ack_status;
  logic [31:0] ring_ack_rdata;

  // Scan chains are stitched by the flow after placement
  assign scan_out = '0;

  // Frames start only once the table is cleared
  always_ff @(posedge clk) begin
    frame_enable <= ~(core_rst | clearing);
  end

  // RESET SYNCHRONIZERS
  dse_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst(core_rst)
  );

  dse_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst(ring_rst)
  );

  // REGISTER RING
  dse_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .core_busy(core_busy),
    .req(ring_req),
    .req_write(ring_req_write),
    .req_addr(ring_req_addr),
    .req_wdata(ring_req_wdata),
    .ack(ring_ack),
    .ack_status(ring_ack_status),
    .ack_rdata(ring_ack_rdata)
  );

  dse_regs u_regs (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .req(ring_req),
    .req_write(ring_req_write),
    .req_addr(ring_req_addr),
    .req_wdata(ring_req_wdata),
    .ack(ring_ack),
    .ack_status(ring_ack_status),
    .ack_rdata(ring_ack_rdata),
    .cfg(cfg),
    .frame_events(frame_events),
    .table_events(table_events),
    .status(status),
    .core_busy(core_busy)
  );

  // FRAME PATH SIGNALS
  logic               frame_write_valid;
  logic               frame_write_buffer;
  logic [5:0]         frame_write_addr;
  logic [255:0]       frame_write_data;
  logic [1:0]         frame_buffer_full;
  logic [1:0][11:0]   frame_buffer_length;
  logic [1:0][25:0]   frame_buffer_sum;
  tuser_t [1:0]       frame_buffer_user;
  logic [1:0]         frame_walk_release;
  logic [1:0]         frame_emit_release;
  logic               frame_walk_read;
  logic               frame_walk_buffer;
  logic [5:0]         frame_walk_addr;
  logic [255:0]       frame_walk_data;
  logic               frame_emit_read;
  logic               frame_emit_buffer;
  logic [5:0]         frame_emit_addr;
  logic [255:0]       frame_emit_data;
  logic               emit_idle;
  logic               emit_start;
  logic               emit_buffer;
  logic [1:0]         emit_mode;
  logic [11:0]        emit_length;
  tuser_t             emit_user;
  logic [10:0]        emit_end_offset;
  logic [5:0]         emit_grow;
  logic [15:0]        emit_ip_length;
  logic [15:0]        emit_ip_checksum;
  logic [15:0]        emit_udp_length;
  logic [15:0]        emit_udp_checksum;
  logic [15:0]        emit_message_length;
  logic [255:0]       emit_block;
  logic               tx_in_valid;
  logic               tx_in_ready;
  logic [255:0]       tx_in_data;
  logic [31:0]        tx_in_keep;
  logic               tx_in_last;
  logic [30:0]        tx_in_user;
  frame_events_t      rx_events;
  frame_events_t      parser_events;
  frame_events_t      tx_events;

  assign frame_events = rx_events | parser_events | tx_events;

  dse_rx u_rx (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .frame_enable   (frame_enable),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .write_valid    (frame_write_valid),
    .write_buffer   (frame_write_buffer),
    .write_addr     (frame_write_addr),
    .write_data     (frame_write_data),
    .buffer_full    (frame_buffer_full),
    .buffer_length  (frame_buffer_length),
    .buffer_sum     (frame_buffer_sum),
    .buffer_user    (frame_buffer_user),
    .walk_release   (frame_walk_release),
    .emit_release   (frame_emit_release),
    .events         (rx_events)
  );

  dse_frame_store u_frame_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_valid  (frame_write_valid),
    .write_buffer (frame_write_buffer),
    .write_addr   (frame_write_addr),
    .write_data   (frame_write_data),
    .walk_read    (frame_walk_read),
    .walk_buffer  (frame_walk_buffer),
    .walk_addr    (frame_walk_addr),
    .walk_data    (frame_walk_data),
    .emit_read    (frame_emit_read),
    .emit_buffer  (frame_emit_buffer),
    .emit_addr    (frame_emit_addr),
    .emit_data    (frame_emit_data)
  );

  dse_parser u_parser (
    .clk                 (clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .frame_enable        (frame_enable),
    .cfg                 (cfg),
    .buffer_full         (frame_buffer_full),
    .buffer_length       (frame_buffer_length),
    .buffer_sum          (frame_buffer_sum),
    .buffer_user         (frame_buffer_user),
    .walk_release        (frame_walk_release),
    .walk_read           (frame_walk_read),
    .walk_buffer         (frame_walk_buffer),
    .walk_addr           (frame_walk_addr),
    .walk_data           (frame_walk_data),
    .learn_req_valid     (learn_req_valid),
    .learn_req_ready     (learn_req_ready),
    .learn_req           (learn_req),
    .learn_rsp_valid     (learn_rsp_valid),
    .learn_rsp_refused   (learn_rsp_refused),
    .emit_idle           (emit_idle),
    .emit_release        (frame_emit_release),
    .emit_start          (emit_start),
    .emit_buffer         (emit_buffer),
    .emit_mode           (emit_mode),
    .emit_length         (emit_length),
    .emit_user           (emit_user),
    .emit_end_offset     (emit_end_offset),
    .emit_grow           (emit_grow),
    .emit_ip_length      (emit_ip_length),
    .emit_ip_checksum    (emit_ip_checksum),
    .emit_udp_length     (emit_udp_length),
    .emit_udp_checksum   (emit_udp_checksum),
    .emit_message_length (emit_message_length),
    .emit_block          (emit_block),
    .events              (parser_events)
  );

  dse_inserter u_inserter (
    .clk                 (clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .emit_start          (emit_start),
    .emit_buffer         (emit_buffer),
    .emit_mode           (emit_mode),
    .emit_length         (emit_length),
    .emit_user           (emit_user),
    .emit_end_offset     (emit_end_offset),
    .emit_grow           (emit_grow),
    .emit_ip_length      (emit_ip_length),
    .emit_ip_checksum    (emit_ip_checksum),
    .emit_udp_length     (emit_udp_length),
    .emit_udp_checksum   (emit_udp_checksum),
    .emit_message_length (emit_message_length),
    .emit_block          (emit_block),
    .emit_idle           (emit_idle),
    .emit_release        (frame_emit_release),
    .read_valid          (frame_emit_read),
    .read_buffer         (frame_emit_buffer),
    .read_addr           (frame_emit_addr),
    .read_data           (frame_emit_data),
    .out_valid           (tx_in_valid),
    .out_ready           (tx_in_ready),
    .out_data            (tx_in_data),
    .out_keep            (tx_in_keep),
    .out_last            (tx_in_last),
    .out_user            (tx_in_user)
  );

  dse_tx u_tx (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .in_valid      (tx_in_valid),
    .in_ready      (tx_in_ready),
    .in_data       (tx_in_data),
    .in_keep       (tx_in_keep),
    .in_last       (tx_in_last),
    .in_user       (tx_in_user),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .events        (tx_events)
  );

  // BINDING TABLE
  dse_pkg::table_events_t lookup_events;
  dse_pkg::table_events_t learner_events;
  dse_pkg::table_events_t aging_events;
  logic lookup_valid;
  dse_pkg::key_t lookup_key;
  dse_pkg::bucket_t lookup_index0;
  dse_pkg::bucket_t lookup_index1;
  logic lookup_hold;
  logic [3:0] slot_match;
  dse_pkg::binding_t [3:0] slot_binding;
  dse_pkg::key_t compare_key;
  logic stash_hit;
  logic stash_removed;
  dse_pkg::addr_t stash_addr;
  dse_pkg::addr_t [3:0] read_addr;
  logic learn_table_req;
  logic learn_table_active;
  logic learn_table_write;
  logic [7:0] learn_table_enable;
  dse_pkg::bucket_t learn_table_index0;
  dse_pkg::bucket_t learn_table_index1;
  dse_pkg::binding_t learn_table_data;
  logic learn_table_grant;
  logic age_table_req;
  logic age_table_active;
  logic age_table_write;
  logic [3:0] age_table_enable;
  dse_pkg::bucket_t age_table_index;
  logic age_table_grant;
  logic table_read_valid;
  logic table_write_done;
  logic stash_check;
  logic [dse_pkg::STASH_INDEX_BITS-1:0] stash_check_index;
  logic stash_evicted;
  logic table_evicted;
  logic [4:0] stash_used;
  logic [4:0] stash_parked;
  dse_pkg::expiry_t time_base;

  dse_lookup u_lookup (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .sg_req_valid(sg_req_valid),
    .sg_req_ready(sg_req_ready),
    .sg_req_key(sg_req_key),
    .sg_rsp_valid(sg_rsp_valid),
    .sg_rsp_hit(sg_rsp_hit),
    .sg_rsp_addr(sg_rsp_addr),
    .lookup_valid(lookup_valid),
    .lookup_key(lookup_key),
    .lookup_index0(lookup_index0),
    .lookup_index1(lookup_index1),
    .lookup_hold(lookup_hold),
    .slot_match(slot_match),
    .slot_binding(slot_binding),
    .stash_hit(stash_hit),
    .stash_removed(stash_removed),
    .stash_addr(stash_addr),
    .maint_read(table_read_valid),
    .read_addr(read_addr),
    .events(lookup_events)
  );

  dse_table u_table (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .lookup_valid(lookup_valid),
    .lookup_key(lookup_key),
    .lookup_index0(lookup_index0),
    .lookup_index1(lookup_index1),
    .lookup_hold(lookup_hold),
    .slot_match(slot_match),
    .slot_binding(slot_binding),
    .compare_key(compare_key),
    .learn_table_req(learn_table_req),
    .learn_table_active(learn_table_active),
    .learn_table_write(learn_table_write),
    .learn_table_enable(learn_table_enable),
    .learn_table_index0(learn_table_index0),
    .learn_table_index1(learn_table_index1),
    .learn_table_data(learn_table_data),
    .learn_table_grant(learn_table_grant),
    .age_table_req(age_table_req),
    .age_table_active(age_table_active),
    .age_table_write(age_table_write),
    .age_table_enable(age_table_enable),
    .age_table_index(age_table_index),
    .age_table_grant(age_table_grant),
    .read_valid(table_read_valid),
    .write_done(table_write_done),
    .clearing(clearing)
  );

  dse_learner u_learner (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .time_base(time_base),
    .learn_req_valid(learn_req_valid),
    .learn_req_ready(learn_req_ready),
    .learn_req(learn_req),
    .learn_rsp_valid(learn_rsp_valid),
    .learn_rsp_refused(learn_rsp_refused),
    .learn_table_req(learn_table_req),
    .learn_table_active(learn_table_active),
    .learn_table_write(learn_table_write),
    .learn_table_enable(learn_table_enable),
    .learn_table_index0(learn_table_index0),
    .learn_table_index1(learn_table_index1),
    .learn_table_data(learn_table_data),
    .learn_table_grant(learn_table_grant),
    .read_valid(table_read_valid),
    .write_done(table_write_done),
    .slot_match(slot_match),
    .slot_binding(slot_binding),
    .read_addr(read_addr),
    .probe_key(compare_key),
    .probe_hit(stash_hit),
    .probe_removed(stash_removed),
    .probe_addr(stash_addr),
    .stash_check(stash_check),
    .stash_check_index(stash_check_index),
    .stash_evicted(stash_evicted),
    .table_evicted(table_evicted),
    .stash_used(stash_used),
    .parked(stash_parked),
    .events(learner_events)
  );

  dse_aging u_aging (
    .clk(clk),
    .core_rst(core_rst),
    .cfg(cfg),
    .time_base(time_base),
    .age_table_req(age_table_req),
    .age_table_active(age_table_active),
    .age_table_write(age_table_write),
    .age_table_enable(age_table_enable),
    .age_table_index(age_table_index),
    .age_table_grant(age_table_grant),
    .read_valid(table_read_valid),
    .slot_binding(slot_binding),
    .stash_check(stash_check),
    .stash_check_index(stash_check_index),
    .stash_evicted(stash_evicted),
    .table_evicted(table_evicted),
    .events(aging_events)
  );

  // Each unit drives only its own event bits
  assign table_events = lookup_events | learner_events | aging_events;

  always_comb begin
    status.clearing = clearing;
    status.stash_used = stash_used;
    status.parked = stash_parked;
    status.time_base = time_base;
  end

endmodule
