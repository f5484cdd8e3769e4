// ============================================================================
// tfe_bootstrap.sv : bootstrap sequencer, rotator and resampler
// ============================================================================

module tfe_bootstrap #(
  parameter int TAPS_PER_PHASE = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 sample_tick,
  input  logic                 boot_start,
  input  tfe_pkg::frame_t      start_record,
  output logic                 boot_valid,
  output logic                 boot_first_next,
  output logic [15:0]          boot_i,
  output logic [15:0]          boot_q,
  output logic                 boot_busy,
  input  logic                 load_valid,
  input  logic [11:0]          load_addr,
  input  logic [63:0]          load_data,
  output logic                 load_done,
  output logic                 load_error,
  output logic                 boot0_enable,
  output logic                 boot0_write,
  output logic [9:0]           boot0_addr,
  output logic [63:0]          boot0_wdata,
  input  logic [63:0]          boot0_rdata,
  output logic                 boot1_enable,
  output logic                 boot1_write,
  output logic [9:0]           boot1_addr,
  output logic [63:0]          boot1_wdata,
  input  logic [63:0]          boot1_rdata,
  output logic                 boot2_enable,
  output logic                 boot2_write,
  output logic [9:0]           boot2_addr,
  output logic [63:0]          boot2_wdata,
  input  logic [63:0]          boot2_rdata,
  output logic                 boot3_enable,
  output logic                 boot3_write,
  output logic [9:0]           boot3_addr,
  output logic [63:0]          boot3_wdata,
  input  logic [63:0]          boot3_rdata
);

  localparam int CYCLES_PER_SAMPLE = tfe_pkg::CYCLES_PER_SAMPLE;
  localparam int DELAY             = tfe_pkg::filter_delay(TAPS_PER_PHASE);
  localparam int LAST_OUTPUT       = DELAY + tfe_pkg::BOOT_SAMPLES - 1;
  localparam int BOOT_LEAD         = tfe_pkg::boot_lead(TAPS_PER_PHASE);

  // Output n is computed in slot n + FIRST_COMPUTE_SLOT at COMPUTE_CYCLE and
  // driven at tick n + BOOT_PIPELINE_TICKS. COMPUTE_CYCLE keeps the result of
  // every accepted tap count (6 to 12 MAC cycles plus 5) inside the slot
  // before the one in which it is driven.
  localparam int FIRST_COMPUTE_SLOT = tfe_pkg::BOOT_PIPELINE_TICKS - 2;
  localparam int COMPUTE_CYCLE      = 6;
  localparam int LOAD_CYCLE         = CYCLES_PER_SAMPLE - 1;

  localparam int FIFO_DEPTH = 4;

  // The rotator shares one multiplier over the four products of a sample
  localparam int ISSUE_SPACING = 4;

  // SRAM request to the captured word in the half-select stage, one less
  // than the rotator's phase lead
  localparam int READ_STAGES = 4;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic             tick_q;
  logic             start_q;
  logic [43:0]      shift_q;
  logic             load_valid_q;
  logic [11:0]      load_addr_q;
  logic [63:0]      load_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_q       <= 1'b0;
      start_q      <= 1'b0;
      load_valid_q <= 1'b0;
    end else begin
      tick_q       <= sample_tick;
      start_q      <= boot_start;
      load_valid_q <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    shift_q     <= start_record.boot_shift;
    load_addr_q <= load_addr;
    load_data_q <= load_data;
  end

  // --------------------------------------------------------------------------
  // Sample slots
  // --------------------------------------------------------------------------

  // The registered tick arrives one cycle late, so the slot position is
  // predicted from it and the output strobe lands in the tick cycle itself.
  logic [3:0]  slot_cycle;
  logic [14:0] slot_index;
  logic        running;
  logic        accept_start;
  logic        compute;
  logic [14:0] output_index;
  logic        finished;

  // A start while a bootstrap runs begins the new one at once, so the new
  // frame keeps its exact lead and the running one is cut at its sample 0.
  always_comb begin
    accept_start = start_q;
    compute      = running
                && (slot_cycle == 4'(COMPUTE_CYCLE))
                && (slot_index >= 15'(FIRST_COMPUTE_SLOT))
                && (slot_index <= 15'(FIRST_COMPUTE_SLOT + LAST_OUTPUT));
    output_index = slot_index - 15'(FIRST_COMPUTE_SLOT + 1);
    finished     = (output_index == 15'(LAST_OUTPUT + 1));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= '0;
    end else if (tick_q) begin
      slot_cycle <= 4'd2;
    end else if (slot_cycle == 4'(CYCLES_PER_SAMPLE - 1)) begin
      slot_cycle <= '0;
    end else begin
      slot_cycle <= slot_cycle + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      slot_index <= '0;
      boot_valid <= 1'b0;
    end else begin
      boot_valid <= 1'b0;
      if (accept_start) begin
        running    <= 1'b1;
        slot_index <= '0;
      end else if (running && slot_cycle == 4'(LOAD_CYCLE)) begin
        slot_index <= slot_index + 15'd1;
        if (slot_index > 15'(FIRST_COMPUTE_SLOT) && output_index >= 15'(DELAY)) begin
          boot_valid <= 1'b1;
        end
      end else if (running && finished) begin
        running <= 1'b0;
      end
    end
  end

  assign boot_busy = running;

  // The gated pipeline is cleared one cycle after a start, when its clock
  // also runs for a start from idle.
  logic pipe_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_clear <= 1'b0;
    end else begin
      pipe_clear <= accept_start;
    end
  end

  // --------------------------------------------------------------------------
  // Bootstrap sample 0 notice
  // --------------------------------------------------------------------------

  // boot_first_next comes with the strobe of the slot before bootstrap sample
  // 0, so the emitter can end the running frame before that slot is decided.
  // A start that cuts a bootstrap still in its lead keeps the older sample 0
  // in first_wait, counted in slots, because the older frame begins there.
  localparam int FIRST_NOTICE_SLOT = BOOT_LEAD - 2;

  logic       first_pending;
  logic [4:0] first_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending   <= 1'b0;
      first_wait      <= '0;
      boot_first_next <= 1'b0;
    end else begin
      boot_first_next <= 1'b0;
      if (accept_start) begin
        if (running && !first_pending && slot_index <= 15'(FIRST_NOTICE_SLOT)) begin
          first_pending <= 1'b1;
          first_wait    <= 5'(FIRST_NOTICE_SLOT) - slot_index[4:0];
        end
      end else if (running && slot_cycle == 4'(LOAD_CYCLE)) begin
        if (slot_index == 15'(FIRST_NOTICE_SLOT)) begin
          boot_first_next <= 1'b1;
        end
        if (first_pending && first_wait == 5'd0) begin
          first_pending   <= 1'b0;
          boot_first_next <= 1'b1;
        end else if (first_pending) begin
          first_wait <= first_wait - 5'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic gated_clk;

  tfe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // Symbol 0 is C A B with B shifted up; symbols 1 to 3 are B C A with B
  // shifted down. B of symbols 1 to 3 is read from the start of the C window,
  // and the shift phase follows the sample's time in the symbol, as in
  // ATSC A/321, System Discovery and Signaling, section 5.2.
  logic [1:0]  symbol;
  logic [1:0]  segment;
  logic [10:0] position;
  logic [11:0] remaining;
  logic        sequence_done;
  logic [2:0]  credits;
  logic [1:0]  issue_wait;
  logic        issue;
  logic        sample_pop;
  logic        segment_rotated;
  logic        segment_end;
  logic [1:0]  next_segment;
  logic [10:0] next_start;
  logic [11:0] next_length;
  logic [10:0] read_address;

  always_comb begin
    if (symbol == 2'd0) begin
      segment_rotated = (segment == 2'd2);
    end else begin
      segment_rotated = (segment == 2'd0);
    end
    read_address = position + shift_q[11 * symbol +: 11];
    issue        = running && !start_q && !sequence_done && (credits != 3'd0) && (issue_wait == 2'd0);
    segment_end  = (remaining == 12'd1);
    next_segment = (segment == 2'd2) ? 2'd0 : segment + 2'd1;
  end

  // window of a segment: C = A[1528..2047], A = A[0..2047], B = A[1544..2047]
  // in symbol 0 and A[1528..2031] in symbols 1 to 3
  always_comb begin
    next_start  = 11'd1528;
    next_length = 12'd520;
    if (segment == 2'd2 && next_segment == 2'd0) begin
      if (symbol == 2'd3) begin
        next_start  = 11'd0;
        next_length = 12'd0;
      end else begin
        next_start  = 11'd1528;
        next_length = 12'd504;
      end
    end else if (symbol == 2'd0) begin
      if (next_segment == 2'd1) begin
        next_start  = 11'd0;
        next_length = 12'd2048;
      end else if (next_segment == 2'd2) begin
        next_start  = 11'd1544;
        next_length = 12'd504;
      end
    end else begin
      if (next_segment == 2'd1) begin
        next_start  = 11'd1528;
        next_length = 12'd520;
      end else if (next_segment == 2'd2) begin
        next_start  = 11'd0;
        next_length = 12'd2048;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol        <= '0;
      segment       <= '0;
      position      <= '0;
      remaining     <= '0;
      sequence_done <= 1'b1;
      credits       <= '0;
      issue_wait    <= '0;
    end else if (accept_start) begin
      symbol        <= '0;
      segment       <= '0;
      position      <= 11'd1528;
      remaining     <= 12'd520;
      sequence_done <= 1'b0;
      credits       <= 3'(FIFO_DEPTH);
      issue_wait    <= '0;
    end else begin
      credits <= credits - 3'(issue) + 3'(sample_pop);
      if (issue) begin
        issue_wait <= 2'(ISSUE_SPACING - 1);
      end else if (issue_wait != 2'd0) begin
        issue_wait <= issue_wait - 2'd1;
      end
      if (issue) begin
        if (segment_end) begin
          segment   <= next_segment;
          position  <= next_start;
          remaining <= next_length;
          if (segment == 2'd2) begin
            symbol <= symbol + 2'd1;
            if (symbol == 2'd3) begin
              sequence_done <= 1'b1;
            end
          end
        end else begin
          position  <= position + 11'd1;
          remaining <= remaining - 12'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // SRAM ports
  // --------------------------------------------------------------------------

  logic [3:0]       port_enable;
  logic [3:0]       port_write;
  logic [9:0]       port_addr [4];
  logic [63:0]      port_wdata;
  logic             load_blocked;

  always_comb begin
    load_blocked = running || start_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= '0;
      port_write  <= '0;
      load_done   <= 1'b0;
      load_error  <= 1'b0;
    end else begin
      port_enable <= '0;
      port_write  <= '0;
      load_done   <= 1'b0;
      load_error  <= 1'b0;
      if (load_valid_q && load_blocked) begin
        load_error <= 1'b1;
      end else if (load_valid_q) begin
        port_enable[load_addr_q[11:10]] <= 1'b1;
        port_write[load_addr_q[11:10]]  <= 1'b1;
        load_done                       <= 1'b1;
      end
      if (issue) begin
        port_enable[symbol] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (issue) begin
        port_addr[k] <= read_address[10:1];
      end else if (load_valid_q) begin
        port_addr[k] <= load_addr_q[9:0];
      end
    end
    port_wdata <= load_data_q;
  end

  always_comb begin
    boot0_enable = port_enable[0];
    boot0_write  = port_write[0];
    boot0_addr   = port_addr[0];
    boot0_wdata  = port_wdata;
    boot1_enable = port_enable[1];
    boot1_write  = port_write[1];
    boot1_addr   = port_addr[1];
    boot1_wdata  = port_wdata;
    boot2_enable = port_enable[2];
    boot2_write  = port_write[2];
    boot2_addr   = port_addr[2];
    boot2_wdata  = port_wdata;
    boot3_enable = port_enable[3];
    boot3_write  = port_write[3];
    boot3_addr   = port_addr[3];
    boot3_wdata  = port_wdata;
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  // Side information travels with each request: valid, symbol, half of the
  // word and rotation. The rotation phase goes to the rotator at once.
  typedef struct packed {
    logic        valid;
    logic [1:0]  symbol;
    logic        half;
    logic        rotate;
    logic        upward;
  } request_t;

  request_t    request;
  logic [10:0] rotation_phase;
  request_t    request_delay [READ_STAGES];
  logic [63:0] captured [4];
  request_t    read_request;
  logic [63:0] captured_word;
  logic [31:0] selected;
  request_t    selected_request;

  always_comb begin
    request.valid  = issue;
    request.symbol = symbol;
    request.half   = read_address[0];
    request.rotate = segment_rotated;
    request.upward = (symbol == 2'd0);
    rotation_phase = (symbol == 2'd0) ? position + 11'd1024 : position;
  end

  // Read data is registered straight from the wrapper, with nothing else
  // in that cycle, because the macro's access time leaves no room.
  always_ff @(posedge gated_clk) begin
    captured[0] <= boot0_rdata;
    captured[1] <= boot1_rdata;
    captured[2] <= boot2_rdata;
    captured[3] <= boot3_rdata;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < READ_STAGES; k++) begin
        request_delay[k] <= '0;
      end
      selected_request <= '0;
    end else begin
      request_delay[0] <= request;
      for (int k = 1; k < READ_STAGES; k++) begin
        request_delay[k] <= request_delay[k-1];
      end
      selected_request <= read_request;

      // Reads of a cut bootstrap still in flight
      if (pipe_clear) begin
        for (int k = 1; k < READ_STAGES; k++) begin
          request_delay[k] <= '0;
        end
        selected_request <= '0;
      end
    end
  end

  always_comb begin
    read_request  = request_delay[READ_STAGES-1];
    captured_word = captured[read_request.symbol];
  end

  always_ff @(posedge gated_clk) begin
    if (read_request.half) begin
      selected <= captured_word[63:32];
    end else begin
      selected <= captured_word[31:0];
    end
  end

  // --------------------------------------------------------------------------
  // Rotator
  // --------------------------------------------------------------------------

  logic        rotated_valid;
  logic [15:0] rotated_i;
  logic [15:0] rotated_q;

  tfe_rotator u_rotator (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .clear       (pipe_clear),
    .phase_valid (issue),
    .phase       (rotation_phase),
    .in_valid    (selected_request.valid),
    .in_i        (selected[15:0]),
    .in_q        (selected[31:16]),
    .rotate      (selected_request.rotate),
    .upward      (selected_request.upward),
    .out_valid   (rotated_valid),
    .out_i       (rotated_i),
    .out_q       (rotated_q)
  );

  // --------------------------------------------------------------------------
  // Prefetch FIFO
  // --------------------------------------------------------------------------

  logic [31:0] fifo_data [FIFO_DEPTH];
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_write;
  logic [2:0]  fifo_count;
  logic        fifo_empty;

  always_comb begin
    fifo_empty = (fifo_count == 3'd0);
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read  <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else if (pipe_clear) begin
      fifo_read  <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      if (rotated_valid) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (sample_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(rotated_valid) - 3'(sample_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rotated_valid) begin
      fifo_data[fifo_write] <= {rotated_q, rotated_i};
    end
  end

  // The resampler must never find the FIFO empty while bootstrap input
  // remains, or a sample would be lost and the bootstrap shortened.
  prefetch_not_empty: assert property (
    @(posedge clk) disable iff (!rst_n) !(sample_pop && fifo_empty)
  );

  // --------------------------------------------------------------------------
  // Resampler
  // --------------------------------------------------------------------------

  logic [15:0] result_i;
  logic [15:0] result_q;

  tfe_resampler #(
    .TAPS_PER_PHASE (TAPS_PER_PHASE)
  ) u_resampler (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .clear        (pipe_clear),
    .compute      (compute),
    .sample       (fifo_data[fifo_read]),
    .sample_pop   (sample_pop),
    .result_i     (result_i),
    .result_q     (result_q)
  );

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (running && slot_cycle == 4'(LOAD_CYCLE)) begin
      boot_i <= result_i;
      boot_q <= result_q;
    end
  end

endmodule
