// ============================================================================
// climate_tfe.sv : STL timing and frame emission unit, top level
// ============================================================================

module climate_tfe #(
  parameter int TAPS_PER_PHASE = 12
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0] scan_out,

  input  logic [63:0] tun_tdata,
  input  logic [7:0]  tun_tkeep,
  input  logic        tun_tlast,
  input  logic        tun_tvalid,
  output logic        tun_tready,

  input  logic [31:0] tod_seconds,
  input  logic        tod_pps,

  output logic [63:0] bb_tdata,
  output logic [7:0]  bb_tkeep,
  output logic        bb_tlast,
  output logic [5:0]  bb_tid,
  output logic        bb_tvalid,
  input  logic        bb_tready,

  input  logic [15:0] ifft_i,
  input  logic [15:0] ifft_q,
  input  logic        ifft_first,
  input  logic [7:0]  ifft_frame,
  input  logic        ifft_valid,
  output logic        ifft_ready,

  output logic [15:0] duc_i,
  output logic [15:0] duc_q,
  output logic        duc_valid,
  output logic        duc_frame,

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid
);

  // ==========================================================================
  // Resets and scan
  // ==========================================================================

  logic core_reset_n;
  logic ring_reset_n;

  tfe_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  tfe_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_reset_n)
  );

  // Scan chains are stitched after synthesis, which connects scan_in and
  // replaces this tie
  assign scan_out = 17'd0;

  // ==========================================================================
  // Internal nets
  // ==========================================================================

  // Tunnel to parser
  logic [63:0] timing_tdata;
  logic        timing_tlast;
  logic        timing_tvalid;
  logic        timing_tready;

  // Parser to scheduler
  logic            frame_valid;
  tfe_pkg::frame_t frame;
  logic            frame_ready;

  // Sample grid and frame start
  logic            sample_tick;
  logic [22:0]     sample_count;
  logic            boot_start;
  tfe_pkg::frame_t start_record;

  // Bootstrap to emitter
  logic        boot_valid;
  logic        boot_first_next;
  logic [15:0] boot_i;
  logic [15:0] boot_q;
  logic        boot_busy;

  // Boot load port
  logic        load_valid;
  logic [11:0] load_addr;
  logic [63:0] load_data;
  logic        load_done;
  logic        load_error;

  // Register requests
  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [63:0] req_wdata;
  logic        resp_valid;
  logic        resp_error;
  logic [63:0] resp_rdata;
  logic [31:0] column_wait;

  // Events
  logic event_old;
  logic event_duplicate;
  logic event_lost;
  logic event_rebuilt;
  logic event_malformed;
  logic event_parity_dropped;
  logic event_resync;
  logic event_inner_dropped;
  logic event_invalid;
  logic event_started;
  logic event_late;
  logic event_underflow;
  logic event_frame_discarded;

  // SRAM ports
  logic        matrix0_enable, matrix0_write;
  logic [9:0]  matrix0_addr;
  logic [63:0] matrix0_wdata, matrix0_rdata;
  logic        matrix1_enable, matrix1_write;
  logic [9:0]  matrix1_addr;
  logic [63:0] matrix1_wdata, matrix1_rdata;
  logic        parity_enable, parity_write;
  logic [8:0]  parity_addr;
  logic [63:0] parity_wdata, parity_rdata;

  logic        boot0_enable, boot0_write;
  logic [9:0]  boot0_addr;
  logic [63:0] boot0_wdata, boot0_rdata;
  logic        boot1_enable, boot1_write;
  logic [9:0]  boot1_addr;
  logic [63:0] boot1_wdata, boot1_rdata;
  logic        boot2_enable, boot2_write;
  logic [9:0]  boot2_addr;
  logic [63:0] boot2_wdata, boot2_rdata;
  logic        boot3_enable, boot3_write;
  logic [9:0]  boot3_addr;
  logic [63:0] boot3_wdata, boot3_rdata;

  logic        guard0_enable, guard0_write;
  logic [9:0]  guard0_addr;
  logic [63:0] guard0_wdata, guard0_rdata;
  logic        guard1_enable, guard1_write;
  logic [9:0]  guard1_addr;
  logic [63:0] guard1_wdata, guard1_rdata;
  logic        guard2_enable, guard2_write;
  logic [9:0]  guard2_addr;
  logic [63:0] guard2_wdata, guard2_rdata;

  // ==========================================================================
  // Tunnel, parser and scheduler
  // ==========================================================================

  tfe_tunnel u_tunnel (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .tun_tdata            (tun_tdata),
    .tun_tkeep            (tun_tkeep),
    .tun_tlast            (tun_tlast),
    .tun_tvalid           (tun_tvalid),
    .tun_tready           (tun_tready),
    .bb_tdata             (bb_tdata),
    .bb_tkeep             (bb_tkeep),
    .bb_tlast             (bb_tlast),
    .bb_tid               (bb_tid),
    .bb_tvalid            (bb_tvalid),
    .bb_tready            (bb_tready),
    .timing_tdata         (timing_tdata),
    .timing_tlast         (timing_tlast),
    .timing_tvalid        (timing_tvalid),
    .timing_tready        (timing_tready),
    .column_wait          (column_wait),
    .event_old            (event_old),
    .event_duplicate      (event_duplicate),
    .event_lost           (event_lost),
    .event_rebuilt        (event_rebuilt),
    .event_malformed      (event_malformed),
    .event_parity_dropped (event_parity_dropped),
    .event_resync         (event_resync),
    .event_inner_dropped  (event_inner_dropped),
    .matrix0_enable       (matrix0_enable),
    .matrix0_write        (matrix0_write),
    .matrix0_addr         (matrix0_addr),
    .matrix0_wdata        (matrix0_wdata),
    .matrix0_rdata        (matrix0_rdata),
    .matrix1_enable       (matrix1_enable),
    .matrix1_write        (matrix1_write),
    .matrix1_addr         (matrix1_addr),
    .matrix1_wdata        (matrix1_wdata),
    .matrix1_rdata        (matrix1_rdata),
    .parity_enable        (parity_enable),
    .parity_write         (parity_write),
    .parity_addr          (parity_addr),
    .parity_wdata         (parity_wdata),
    .parity_rdata         (parity_rdata)
  );

  tfe_timing_parser u_parser (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .timing_tdata  (timing_tdata),
    .timing_tlast  (timing_tlast),
    .timing_tvalid (timing_tvalid),
    .timing_tready (timing_tready),
    .frame_valid   (frame_valid),
    .frame         (frame),
    .frame_ready   (frame_ready),
    .event_invalid (event_invalid)
  );

  tfe_scheduler #(
    .TAPS_PER_PHASE (TAPS_PER_PHASE)
  ) u_scheduler (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .tod_seconds   (tod_seconds),
    .tod_pps       (tod_pps),
    .frame_valid   (frame_valid),
    .frame         (frame),
    .frame_ready   (frame_ready),
    .sample_tick   (sample_tick),
    .sample_count  (sample_count),
    .boot_start    (boot_start),
    .start_record  (start_record),
    .event_started (event_started),
    .event_late    (event_late)
  );

  // ==========================================================================
  // Bootstrap and emitter
  // ==========================================================================

  tfe_bootstrap #(
    .TAPS_PER_PHASE (TAPS_PER_PHASE)
  ) u_bootstrap (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .sample_tick     (sample_tick),
    .boot_start      (boot_start),
    .start_record    (start_record),
    .boot_valid      (boot_valid),
    .boot_first_next (boot_first_next),
    .boot_i          (boot_i),
    .boot_q          (boot_q),
    .boot_busy       (boot_busy),
    .load_valid      (load_valid),
    .load_addr       (load_addr),
    .load_data       (load_data),
    .load_done       (load_done),
    .load_error      (load_error),
    .boot0_enable    (boot0_enable),
    .boot0_write     (boot0_write),
    .boot0_addr      (boot0_addr),
    .boot0_wdata     (boot0_wdata),
    .boot0_rdata     (boot0_rdata),
    .boot1_enable    (boot1_enable),
    .boot1_write     (boot1_write),
    .boot1_addr      (boot1_addr),
    .boot1_wdata     (boot1_wdata),
    .boot1_rdata     (boot1_rdata),
    .boot2_enable    (boot2_enable),
    .boot2_write     (boot2_write),
    .boot2_addr      (boot2_addr),
    .boot2_wdata     (boot2_wdata),
    .boot2_rdata     (boot2_rdata),
    .boot3_enable    (boot3_enable),
    .boot3_write     (boot3_write),
    .boot3_addr      (boot3_addr),
    .boot3_wdata     (boot3_wdata),
    .boot3_rdata     (boot3_rdata)
  );

  tfe_emitter u_emitter (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .sample_tick           (sample_tick),
    .sample_count          (sample_count),
    .boot_start            (boot_start),
    .start_record          (start_record),
    .boot_valid            (boot_valid),
    .boot_first_next       (boot_first_next),
    .boot_i                (boot_i),
    .boot_q                (boot_q),
    .ifft_i                (ifft_i),
    .ifft_q                (ifft_q),
    .ifft_first            (ifft_first),
    .ifft_frame            (ifft_frame),
    .ifft_valid            (ifft_valid),
    .ifft_ready            (ifft_ready),
    .duc_i                 (duc_i),
    .duc_q                 (duc_q),
    .duc_valid             (duc_valid),
    .duc_frame             (duc_frame),
    .event_underflow       (event_underflow),
    .event_frame_discarded (event_frame_discarded),
    .guard0_enable         (guard0_enable),
    .guard0_write          (guard0_write),
    .guard0_addr           (guard0_addr),
    .guard0_wdata          (guard0_wdata),
    .guard0_rdata          (guard0_rdata),
    .guard1_enable         (guard1_enable),
    .guard1_write          (guard1_write),
    .guard1_addr           (guard1_addr),
    .guard1_wdata          (guard1_wdata),
    .guard1_rdata          (guard1_rdata),
    .guard2_enable         (guard2_enable),
    .guard2_write          (guard2_write),
    .guard2_addr           (guard2_addr),
    .guard2_wdata          (guard2_wdata),
    .guard2_rdata          (guard2_rdata)
  );

  // ==========================================================================
  // Ring node and registers
  // ==========================================================================

  tfe_ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .resp_valid     (resp_valid),
    .resp_error     (resp_error),
    .resp_rdata     (resp_rdata)
  );

  tfe_regs u_regs (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .req_valid             (req_valid),
    .req_write             (req_write),
    .req_addr              (req_addr),
    .req_wdata             (req_wdata),
    .resp_valid            (resp_valid),
    .resp_error            (resp_error),
    .resp_rdata            (resp_rdata),
    .column_wait           (column_wait),
    .event_old             (event_old),
    .event_duplicate       (event_duplicate),
    .event_lost            (event_lost),
    .event_rebuilt         (event_rebuilt),
    .event_malformed       (event_malformed),
    .event_parity_dropped  (event_parity_dropped),
    .event_resync          (event_resync),
    .event_inner_dropped   (event_inner_dropped),
    .event_started         (event_started),
    .event_late            (event_late),
    .event_invalid         (event_invalid),
    .event_underflow       (event_underflow),
    .event_frame_discarded (event_frame_discarded),
    .load_valid            (load_valid),
    .load_addr             (load_addr),
    .load_data             (load_data),
    .load_done             (load_done),
    .load_error            (load_error),
    .boot_busy             (boot_busy)
  );

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  tfe_sram_1024x64 u_matrix0 (
    .clk    (core_clk),
    .enable (matrix0_enable),
    .write  (matrix0_write),
    .addr   (matrix0_addr),
    .wdata  (matrix0_wdata),
    .rdata  (matrix0_rdata)
  );

  tfe_sram_1024x64 u_matrix1 (
    .clk    (core_clk),
    .enable (matrix1_enable),
    .write  (matrix1_write),
    .addr   (matrix1_addr),
    .wdata  (matrix1_wdata),
    .rdata  (matrix1_rdata)
  );

  tfe_sram_512x64 u_parity (
    .clk    (core_clk),
    .enable (parity_enable),
    .write  (parity_write),
    .addr   (parity_addr),
    .wdata  (parity_wdata),
    .rdata  (parity_rdata)
  );

  tfe_sram_1024x64 u_boot0 (
    .clk    (core_clk),
    .enable (boot0_enable),
    .write  (boot0_write),
    .addr   (boot0_addr),
    .wdata  (boot0_wdata),
    .rdata  (boot0_rdata)
  );

  tfe_sram_1024x64 u_boot1 (
    .clk    (core_clk),
    .enable (boot1_enable),
    .write  (boot1_write),
    .addr   (boot1_addr),
    .wdata  (boot1_wdata),
    .rdata  (boot1_rdata)
  );

  tfe_sram_1024x64 u_boot2 (
    .clk    (core_clk),
    .enable (boot2_enable),
    .write  (boot2_write),
    .addr   (boot2_addr),
    .wdata  (boot2_wdata),
    .rdata  (boot2_rdata)
  );

  tfe_sram_1024x64 u_boot3 (
    .clk    (core_clk),
    .enable (boot3_enable),
    .write  (boot3_write),
    .addr   (boot3_addr),
    .wdata  (boot3_wdata),
    .rdata  (boot3_rdata)
  );

  tfe_sram_1024x64 u_guard0 (
    .clk    (core_clk),
    .enable (guard0_enable),
    .write  (guard0_write),
    .addr   (guard0_addr),
    .wdata  (guard0_wdata),
    .rdata  (guard0_rdata)
  );

  tfe_sram_1024x64 u_guard1 (
    .clk    (core_clk),
    .enable (guard1_enable),
    .write  (guard1_write),
    .addr   (guard1_addr),
    .wdata  (guard1_wdata),
    .rdata  (guard1_rdata)
  );

  tfe_sram_1024x64 u_guard2 (
    .clk    (core_clk),
    .enable (guard2_enable),
    .write  (guard2_write),
    .addr   (guard2_addr),
    .wdata  (guard2_wdata),
    .rdata  (guard2_rdata)
  );

endmodule
