// ============================================================================
// tfe_tunnel.sv : tunnel ingress, recovery and reassembly
// ============================================================================

module tfe_tunnel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] tun_tdata,
  input  logic [7:0]  tun_tkeep,
  input  logic        tun_tlast,
  input  logic        tun_tvalid,
  output logic        tun_tready,

  output logic [63:0] bb_tdata,
  output logic [7:0]  bb_tkeep,
  output logic        bb_tlast,
  output logic [5:0]  bb_tid,
  output logic        bb_tvalid,
  input  logic        bb_tready,

  output logic [63:0] timing_tdata,
  output logic        timing_tlast,
  output logic        timing_tvalid,
  input  logic        timing_tready,

  input  logic [31:0] column_wait,

  output logic        event_old,
  output logic        event_duplicate,
  output logic        event_lost,
  output logic        event_rebuilt,
  output logic        event_malformed,
  output logic        event_parity_dropped,
  output logic        event_resync,
  output logic        event_inner_dropped,

  output logic        matrix0_enable,
  output logic        matrix0_write,
  output logic [9:0]  matrix0_addr,
  output logic [63:0] matrix0_wdata,
  input  logic [63:0] matrix0_rdata,
  output logic        matrix1_enable,
  output logic        matrix1_write,
  output logic [9:0]  matrix1_addr,
  output logic [63:0] matrix1_wdata,
  input  logic [63:0] matrix1_rdata,
  output logic        parity_enable,
  output logic        parity_write,
  output logic [8:0]  parity_addr,
  output logic [63:0] parity_wdata,
  input  logic [63:0] parity_rdata
);

  // Ingress to slot table
  logic        header_valid;
  logic [15:0] header_sn;
  logic        query_valid;
  logic        query_parity;
  logic [15:0] query_sn;
  logic [15:0] query_offset;
  logic [15:0] query_timestamp;
  logic        query_tail_seen;
  logic        query_tail_bad;
  logic        query_tail_closed;
  logic        verdict_valid;
  logic [2:0]  verdict_kind;
  logic [3:0]  verdict_slot;
  logic        commit_valid;
  logic        commit_parity;
  logic [3:0]  commit_slot;
  logic        commit_good;
  logic [7:0]  commit_words;
  logic        commit_ready;

  // Parity drops, at the packet's end or at a commit into a closed column.
  // A commit holds the next packet's end back, so the two never coincide.
  logic        ingress_parity_dropped;
  logic        slots_parity_dropped;

  assign event_parity_dropped = ingress_parity_dropped | slots_parity_dropped;

  // Slot table to recovery
  logic        recovery_start;
  logic [1:0]  recovery_parity_slot;
  logic [7:0]  recovery_parity_words;
  logic [3:0]  recovery_data_slot [3];
  logic [7:0]  recovery_data_words [3];
  logic        recovery_busy;
  logic        recovery_done;
  logic        recovery_done_ready;

  // Slot table to reassembly
  logic        emit_valid;
  logic [1:0]  emit_kind;
  logic [3:0]  emit_slot;
  logic [7:0]  emit_words;
  logic [15:0] emit_offset;
  logic        emit_ready;
  logic        emit_done;
  logic        emit_done_ready;

  // Memory requests
  logic        ingress_write;
  logic [1:0]  ingress_memory;
  logic [9:0]  ingress_addr;
  logic [63:0] ingress_wdata;
  logic        recovery_read;
  logic [1:0]  recovery_read_memory;
  logic [9:0]  recovery_read_addr;
  logic        recovery_read_grant;
  logic        recovery_write;
  logic [8:0]  recovery_write_addr;
  logic [63:0] recovery_wdata;
  logic        recovery_write_grant;
  logic        reassembly_read;
  logic [1:0]  reassembly_memory;
  logic [9:0]  reassembly_addr;
  logic        reassembly_grant;

  tfe_ingress u_ingress (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .tun_tdata            (tun_tdata),
    .tun_tkeep            (tun_tkeep),
    .tun_tlast            (tun_tlast),
    .tun_tvalid           (tun_tvalid),
    .tun_tready           (tun_tready),
    .header_valid         (header_valid),
    .header_sn            (header_sn),
    .query_valid          (query_valid),
    .query_parity         (query_parity),
    .query_sn             (query_sn),
    .query_offset         (query_offset),
    .query_timestamp      (query_timestamp),
    .query_tail_seen      (query_tail_seen),
    .query_tail_bad       (query_tail_bad),
    .query_tail_closed    (query_tail_closed),
    .verdict_valid        (verdict_valid),
    .verdict_kind         (verdict_kind),
    .verdict_slot         (verdict_slot),
    .commit_valid         (commit_valid),
    .commit_parity        (commit_parity),
    .commit_slot          (commit_slot),
    .commit_good          (commit_good),
    .commit_words         (commit_words),
    .commit_ready         (commit_ready),
    .write                (ingress_write),
    .write_memory         (ingress_memory),
    .write_addr           (ingress_addr),
    .write_data           (ingress_wdata),
    .event_old            (event_old),
    .event_duplicate      (event_duplicate),
    .event_parity_dropped (ingress_parity_dropped),
    .event_malformed      (event_malformed)
  );

  tfe_tunnel_slots u_slots (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .column_wait           (column_wait),
    .header_valid          (header_valid),
    .header_sn             (header_sn),
    .query_valid           (query_valid),
    .query_parity          (query_parity),
    .query_sn              (query_sn),
    .query_offset          (query_offset),
    .query_timestamp       (query_timestamp),
    .query_tail_seen       (query_tail_seen),
    .query_tail_bad        (query_tail_bad),
    .query_tail_closed     (query_tail_closed),
    .verdict_valid         (verdict_valid),
    .verdict_kind          (verdict_kind),
    .verdict_slot          (verdict_slot),
    .commit_valid          (commit_valid),
    .commit_parity         (commit_parity),
    .commit_slot           (commit_slot),
    .commit_good           (commit_good),
    .commit_words          (commit_words),
    .commit_ready          (commit_ready),
    .recovery_start        (recovery_start),
    .recovery_parity_slot  (recovery_parity_slot),
    .recovery_parity_words (recovery_parity_words),
    .recovery_data_slot    (recovery_data_slot),
    .recovery_data_words   (recovery_data_words),
    .recovery_busy         (recovery_busy),
    .recovery_done         (recovery_done),
    .recovery_done_ready   (recovery_done_ready),
    .emit_valid            (emit_valid),
    .emit_kind             (emit_kind),
    .emit_slot             (emit_slot),
    .emit_words            (emit_words),
    .emit_offset           (emit_offset),
    .emit_ready            (emit_ready),
    .emit_done             (emit_done),
    .emit_done_ready       (emit_done_ready),
    .event_lost            (event_lost),
    .event_rebuilt         (event_rebuilt),
    .event_parity_dropped  (slots_parity_dropped),
    .event_resync          (event_resync)
  );

  tfe_recovery u_recovery (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (recovery_start),
    .parity_slot   (recovery_parity_slot),
    .parity_words  (recovery_parity_words),
    .data_slot     (recovery_data_slot),
    .data_words    (recovery_data_words),
    .busy          (recovery_busy),
    .done          (recovery_done),
    .done_ready    (recovery_done_ready),
    .read          (recovery_read),
    .read_memory   (recovery_read_memory),
    .read_addr     (recovery_read_addr),
    .read_grant    (recovery_read_grant),
    .write         (recovery_write),
    .write_addr    (recovery_write_addr),
    .write_data    (recovery_wdata),
    .write_grant   (recovery_write_grant),
    .matrix0_rdata (matrix0_rdata),
    .matrix1_rdata (matrix1_rdata),
    .parity_rdata  (parity_rdata)
  );

  tfe_reassembly u_reassembly (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .emit_valid          (emit_valid),
    .emit_kind           (emit_kind),
    .emit_slot           (emit_slot),
    .emit_words          (emit_words),
    .emit_offset         (emit_offset),
    .emit_ready          (emit_ready),
    .emit_done           (emit_done),
    .emit_done_ready     (emit_done_ready),
    .read                (reassembly_read),
    .read_memory         (reassembly_memory),
    .read_addr           (reassembly_addr),
    .read_grant          (reassembly_grant),
    .matrix0_rdata       (matrix0_rdata),
    .matrix1_rdata       (matrix1_rdata),
    .parity_rdata        (parity_rdata),
    .bb_tdata            (bb_tdata),
    .bb_tkeep            (bb_tkeep),
    .bb_tlast            (bb_tlast),
    .bb_tid              (bb_tid),
    .bb_tvalid           (bb_tvalid),
    .bb_tready           (bb_tready),
    .timing_tdata        (timing_tdata),
    .timing_tlast        (timing_tlast),
    .timing_tvalid       (timing_tvalid),
    .timing_tready       (timing_tready),
    .event_inner_dropped (event_inner_dropped)
  );

  tfe_tunnel_memory u_memory (
    .clk                  (clk),
    .rst_n                (rst_n),
    .ingress_write        (ingress_write),
    .ingress_memory       (ingress_memory),
    .ingress_addr         (ingress_addr),
    .ingress_wdata        (ingress_wdata),
    .recovery_read        (recovery_read),
    .recovery_read_memory (recovery_read_memory),
    .recovery_read_addr   (recovery_read_addr),
    .recovery_read_grant  (recovery_read_grant),
    .recovery_write       (recovery_write),
    .recovery_write_addr  (recovery_write_addr),
    .recovery_wdata       (recovery_wdata),
    .recovery_write_grant (recovery_write_grant),
    .reassembly_read      (reassembly_read),
    .reassembly_memory    (reassembly_memory),
    .reassembly_addr      (reassembly_addr),
    .reassembly_grant     (reassembly_grant),
    .matrix0_enable       (matrix0_enable),
    .matrix0_write        (matrix0_write),
    .matrix0_addr         (matrix0_addr),
    .matrix0_wdata        (matrix0_wdata),
    .matrix1_enable       (matrix1_enable),
    .matrix1_write        (matrix1_write),
    .matrix1_addr         (matrix1_addr),
    .matrix1_wdata        (matrix1_wdata),
    .parity_enable        (parity_enable),
    .parity_write         (parity_write),
    .parity_addr          (parity_addr),
    .parity_wdata         (parity_wdata)
  );

endmodule
