// ============================================================================
// tfe_emitter.sv : guard interval insertion and sample output
// ============================================================================

module tfe_emitter
  import tfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample_tick,
  input  logic [22:0] sample_count,
  input  logic        boot_start,
  input  frame_t      start_record,

  input  logic        boot_valid,
  input  logic        boot_first_next,
  input  logic [15:0] boot_i,
  input  logic [15:0] boot_q,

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

  output logic        event_underflow,
  output logic        event_frame_discarded,

  output logic        guard0_enable,
  output logic        guard0_write,
  output logic [9:0]  guard0_addr,
  output logic [63:0] guard0_wdata,
  input  logic [63:0] guard0_rdata,

  output logic        guard1_enable,
  output logic        guard1_write,
  output logic [9:0]  guard1_addr,
  output logic [63:0] guard1_wdata,
  input  logic [63:0] guard1_rdata,

  output logic        guard2_enable,
  output logic        guard2_write,
  output logic [9:0]  guard2_addr,
  output logic [63:0] guard2_wdata,
  input  logic [63:0] guard2_rdata
);

  localparam logic [13:0] BOOT_COUNT = 14'(BOOT_SAMPLES);

  // Decision cycles, counted from the tick cycle (0). Guard reads are issued
  // two cycles ahead of the tick and ifft_ready is raised one cycle ahead.
  localparam logic [3:0] READ_DECISION    = 4'd12;
  localparam logic [3:0] READY_DECISION   = 4'd13;
  localparam logic [3:0] DISCARD_LAST     = 4'd10;

  typedef enum logic [1:0] {
    SLOT_IDLE,
    SLOT_STORE,
    SLOT_PASS,
    SLOT_REPLAY
  } slot_t;

  typedef enum logic [1:0] {
    BODY_NONE,
    BODY_LOCKED,
    BODY_MISSED
  } body_t;

  function automatic logic frame_older(input logic [7:0] number, input logic [7:0] reference);
    logic [7:0] distance;
    distance = number - reference;
    return distance[7];
  endfunction

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic [15:0] in_i;
  logic [15:0] in_q;
  logic        in_first;
  logic [7:0]  in_frame;
  logic        in_valid;
  logic        ready_previous;

  logic        boot_in_valid;
  logic        first_next;
  logic [15:0] boot_in_i;
  logic [15:0] boot_in_q;

  always_ff @(posedge clk) begin
    in_i      <= ifft_i;
    in_q      <= ifft_q;
    in_first  <= ifft_first;
    in_frame  <= ifft_frame;
    boot_in_i <= boot_i;
    boot_in_q <= boot_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid       <= 1'b0;
      ready_previous <= 1'b0;
      boot_in_valid  <= 1'b0;
      first_next     <= 1'b0;
    end else begin
      in_valid       <= ifft_valid;
      ready_previous <= ifft_ready;
      boot_in_valid  <= boot_valid;
      first_next     <= boot_first_next;
    end
  end

  logic taken;
  assign taken = in_valid & ready_previous;

  // ---------------------------------------------------------------------------
  // Position within the sample period
  // ---------------------------------------------------------------------------

  logic [3:0] period_cycle;
  logic       sample_tick_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_cycle <= 4'd15;
    end else if (sample_tick) begin
      period_cycle <= 4'd1;
    end else if (period_cycle != 4'd15) begin
      period_cycle <= period_cycle + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Next segment parameters
  // ---------------------------------------------------------------------------

  // Loaded two cycles after a request from the record held by the scheduler.
  logic        next_request;
  logic [2:0]  next_index;
  logic        next_stage;
  segment_t    next_segment;
  logic [15:0] next_useful;
  logic [12:0] next_guard;
  logic [15:0] next_pass;
  logic [11:0] next_symbols;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_stage <= 1'b0;
    end else begin
      next_stage <= next_request;
    end
  end

  always_ff @(posedge clk) begin
    if (next_request) begin
      case (next_index)
        3'd0:    next_segment <= start_record.segment[0];
        3'd1:    next_segment <= start_record.segment[1];
        3'd2:    next_segment <= start_record.segment[2];
        3'd3:    next_segment <= start_record.segment[3];
        default: next_segment <= start_record.segment[4];
      endcase
    end
    if (next_stage) begin
      next_useful  <= 16'd8192 << next_segment.fft_code;
      next_guard   <= start_record.time_aligned ? next_segment.guard + 13'(next_segment.excess)
                                                : next_segment.guard;
      next_symbols <= next_segment.symbols;
    end
    next_pass <= next_useful - 16'(next_guard);
  end

  // ---------------------------------------------------------------------------
  // Slot sequencer
  // ---------------------------------------------------------------------------

  // The slot registers describe the slot of the coming tick. They advance in
  // the tick cycle, when the slot they described goes down the pipeline.
  slot_t       slot_kind;
  logic        slot_start;
  logic        slot_txid;
  logic [15:0] slot_left;
  logic [12:0] slot_index;

  logic [12:0] symbol_guard;
  logic [15:0] symbol_pass;
  logic [11:0] symbols_left;
  logic [2:0]  segment_index;

  logic [7:0]  frame_number;
  logic [2:0]  frame_subframes;
  logic [15:0] txid_amplitude;

  body_t       body;
  logic [13:0] boot_left;
  logic        in_boot;
  logic [7:0]  wanted_frame;
  logic        wanted_valid;

  logic        txid_load;
  logic        start_check;
  logic        start_good;

  assign in_boot     = boot_left != 14'd0;
  assign start_check = sample_tick & slot_start & ready_previous;
  assign start_good  = taken & in_first & (in_frame == frame_number);

  always_ff @(posedge clk) begin
    if (first_next) begin
      frame_number    <= start_record.frame_number;
      frame_subframes <= start_record.subframes;
      txid_amplitude  <= txid_level_amplitude(start_record.txid_level);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_kind     <= SLOT_IDLE;
      slot_start    <= 1'b0;
      slot_txid     <= 1'b0;
      slot_left     <= '0;
      slot_index    <= '0;
      symbol_guard  <= '0;
      symbol_pass   <= '0;
      symbols_left  <= '0;
      segment_index <= '0;
      body          <= BODY_NONE;
      boot_left     <= '0;
      wanted_frame  <= '0;
      wanted_valid  <= 1'b0;
      next_request  <= 1'b0;
      next_index    <= '0;
      txid_load     <= 1'b0;
    end else begin
      next_request <= 1'b0;
      txid_load    <= 1'b0;

      // Bootstrap count
      if (first_next) begin
        // The coming slot is bootstrap sample 0, so a frame still running is
        // cut before that slot's ifft_ready and underflow are decided. The
        // new record is read here, as the running frame no longer needs it.
        boot_left     <= BOOT_COUNT;
        slot_kind     <= SLOT_IDLE;
        slot_start    <= 1'b0;
        slot_txid     <= 1'b0;
        body          <= BODY_NONE;
        next_request  <= 1'b1;
        next_index    <= 3'd0;
        txid_load     <= 1'b1;
      end else if (sample_tick_delayed && boot_left != 14'd0) begin
        boot_left <= boot_left - 14'd1;
        if (boot_left == 14'd1) begin
          slot_kind     <= SLOT_STORE;
          slot_start    <= 1'b1;
          slot_txid     <= txid_amplitude != 16'd0;
          slot_left     <= 16'(next_guard);
          slot_index    <= '0;
          symbol_guard  <= next_guard;
          symbol_pass   <= next_pass;
          symbols_left  <= next_symbols;
          segment_index <= 3'd0;
          next_request  <= 1'b1;
          next_index    <= 3'd1;
        end
      end

      // Frame identity at the first preamble sample
      if (period_cycle == READY_DECISION && slot_start && body == BODY_NONE) begin
        if (in_valid && !(in_first && in_frame == frame_number)) begin
          body <= BODY_MISSED;
        end else begin
          body <= BODY_LOCKED;
        end
      end
      if (start_check && !start_good) begin
        body <= BODY_MISSED;
      end

      // Slot advance
      if (sample_tick && slot_kind != SLOT_IDLE) begin
        slot_start <= 1'b0;
        if (slot_left != 16'd1) begin
          slot_left  <= slot_left - 16'd1;
          slot_index <= slot_index + 13'd1;
        end else begin
          slot_index <= '0;
          case (slot_kind)
            SLOT_STORE: begin
              slot_kind <= SLOT_PASS;
              slot_left <= symbol_pass;
            end
            SLOT_PASS: begin
              slot_kind <= SLOT_REPLAY;
              slot_left <= 16'(symbol_guard);
            end
            default: begin
              slot_txid <= 1'b0;
              if (symbols_left != 12'd1) begin
                slot_kind    <= SLOT_STORE;
                slot_left    <= 16'(symbol_guard);
                symbols_left <= symbols_left - 12'd1;
              end else if (segment_index != frame_subframes) begin
                slot_kind     <= SLOT_STORE;
                slot_left     <= 16'(next_guard);
                symbol_guard  <= next_guard;
                symbol_pass   <= next_pass;
                symbols_left  <= next_symbols;
                segment_index <= segment_index + 3'd1;
                next_request  <= segment_index != 3'd3;
                next_index    <= segment_index + 3'd2;
              end else begin
                slot_kind <= SLOT_IDLE;
                body      <= BODY_NONE;
                if (!frame_older(frame_number + 8'd1, wanted_frame)) begin
                  wanted_frame <= frame_number + 8'd1;
                end
              end
            end
          endcase
        end
      end

      // The frame whose first sample was missed is given up, so its own
      // symbols are discarded from now on.
      if (body == BODY_MISSED && !frame_older(frame_number + 8'd1, wanted_frame)) begin
        wanted_frame <= frame_number + 8'd1;
      end

      // Frame start, placed last so that its frame number wins
      if (boot_start) begin
        wanted_frame <= start_record.frame_number;
        wanted_valid <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Modulator handshake
  // ---------------------------------------------------------------------------

  logic slot_needs_sample;
  logic hold_sample;
  logic discard_window;
  logic discard_sample;
  logic ready_discard;
  logic ready_discard_previous;
  logic running_first;

  assign slot_needs_sample = (slot_kind == SLOT_STORE || slot_kind == SLOT_PASS)
                           & (body != BODY_MISSED);

  // A frame start seen before its slot is held back, and so is the wrong
  // frame at the first preamble sample.
  assign hold_sample = in_valid & (slot_start ? !(in_first && in_frame == frame_number)
                                              : in_first);

  // Discards are paced every third cycle so that the registered view of the
  // port is current at each decision. They stop three cycles before a tick
  // so the view is also current for the slot handshake.
  assign discard_window = (slot_kind == SLOT_IDLE || body == BODY_MISSED)
                        & (sample_tick || period_cycle <= DISCARD_LAST);
  // A newer start names its frame before the frame in its bootstrap has been
  // cut, and that frame's first sample is kept for its preamble until then.
  assign running_first  = in_boot & (in_frame == frame_number);
  assign discard_sample = discard_window & wanted_valid & in_valid
                        & ~ifft_ready & ~ready_previous
                        & (!in_first || (frame_older(in_frame, wanted_frame) & ~running_first));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ifft_ready             <= 1'b0;
      ready_discard          <= 1'b0;
      ready_discard_previous <= 1'b0;
    end else begin
      ready_discard_previous <= ready_discard;
      if (period_cycle == READY_DECISION && slot_needs_sample && !hold_sample) begin
        ifft_ready    <= 1'b1;
        ready_discard <= 1'b0;
      end else if (discard_sample) begin
        ifft_ready    <= 1'b1;
        ready_discard <= 1'b1;
      end else begin
        ifft_ready    <= 1'b0;
        ready_discard <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Guard store reads
  // ---------------------------------------------------------------------------

  logic [11:0] read_word;
  logic [1:0]  read_bank;
  logic        read_half;

  assign read_word = slot_index[12:1];

  logic [63:0] write_data;
  logic [11:0] write_word;
  logic        write_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank    <= '0;
      read_half    <= 1'b0;
    end else begin
      if (period_cycle == READ_DECISION) begin
        read_bank <= read_word[11:10];
        read_half <= slot_index[0];
      end
    end
  end

  // One port a bank, so a read and a write never meet: reads are issued two
  // cycles before a tick and writes two cycles after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard0_enable <= 1'b0;
      guard1_enable <= 1'b0;
      guard2_enable <= 1'b0;
      guard0_write  <= 1'b0;
      guard1_write  <= 1'b0;
      guard2_write  <= 1'b0;
    end else begin
      guard0_enable <= 1'b0;
      guard1_enable <= 1'b0;
      guard2_enable <= 1'b0;
      guard0_write  <= 1'b0;
      guard1_write  <= 1'b0;
      guard2_write  <= 1'b0;
      if (period_cycle == READ_DECISION && slot_kind == SLOT_REPLAY) begin
        guard0_enable <= read_word[11:10] == 2'd0;
        guard1_enable <= read_word[11:10] == 2'd1;
        guard2_enable <= read_word[11:10] == 2'd2;
      end else if (write_request) begin
        guard0_enable <= write_word[11:10] == 2'd0;
        guard1_enable <= write_word[11:10] == 2'd1;
        guard2_enable <= write_word[11:10] == 2'd2;
        guard0_write  <= write_word[11:10] == 2'd0;
        guard1_write  <= write_word[11:10] == 2'd1;
        guard2_write  <= write_word[11:10] == 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (period_cycle == READ_DECISION) begin
      guard0_addr <= read_word[9:0];
      guard1_addr <= read_word[9:0];
      guard2_addr <= read_word[9:0];
    end else if (write_request) begin
      guard0_addr <= write_word[9:0];
      guard1_addr <= write_word[9:0];
      guard2_addr <= write_word[9:0];
    end
    guard0_wdata <= write_data;
    guard1_wdata <= write_data;
    guard2_wdata <= write_data;
  end

  logic [63:0] replay_word;
  logic [31:0] replay_sample;

  always_comb begin
    case (read_bank)
      2'd0:    replay_word = guard0_rdata;
      2'd1:    replay_word = guard1_rdata;
      default: replay_word = guard2_rdata;
    endcase
  end

  assign replay_sample = read_half ? replay_word[63:32] : replay_word[31:0];

  // ---------------------------------------------------------------------------
  // Sample selection (tick cycle)
  // ---------------------------------------------------------------------------

  logic [31:0] sample;
  logic        sample_in_frame;
  logic        sample_store;
  logic        sample_store_last;
  logic [12:0] sample_index;
  logic        sample_txid;
  logic        underflow_next;
  logic        discarded_next;
  logic        slot_used_sample;

  assign slot_used_sample = sample_tick & ready_previous & ~ready_discard_previous
                          & (slot_kind == SLOT_STORE || slot_kind == SLOT_PASS);

  assign underflow_next = (slot_used_sample & ~in_valid)
                        | (period_cycle == READY_DECISION & slot_needs_sample & hold_sample & ~slot_start)
                        | (period_cycle == READY_DECISION & slot_start & body == BODY_NONE
                           & in_valid & !(in_first && in_frame == frame_number));

  assign discarded_next = taken & in_first
                        & (ready_discard_previous
                           | (start_check & !start_good & frame_older(in_frame, frame_number)));

  always_ff @(posedge clk) begin
    if (sample_tick) begin
      sample_index      <= slot_index;
      sample_store      <= slot_kind == SLOT_STORE;
      sample_store_last <= slot_left == 16'd1;
      sample_txid       <= slot_txid;
      if (slot_kind == SLOT_REPLAY) begin
        sample <= replay_sample;
      end else if (slot_used_sample && in_valid && (!slot_start || start_good)) begin
        sample <= {in_q, in_i};
      end else begin
        sample <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_tick_delayed   <= 1'b0;
      sample_in_frame       <= 1'b0;
      event_underflow       <= 1'b0;
      event_frame_discarded <= 1'b0;
    end else begin
      sample_tick_delayed   <= sample_tick;
      if (sample_tick) begin
        sample_in_frame <= slot_kind != SLOT_IDLE;
      end
      event_underflow       <= underflow_next;
      event_frame_discarded <= discarded_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Guard store writes
  // ---------------------------------------------------------------------------

  logic [31:0] even_sample;

  // Samples are paired into words, and an odd guard length leaves the last
  // word half filled.
  always_ff @(posedge clk) begin
    if (sample_tick_delayed && sample_store && !sample_index[0]) begin
      even_sample <= sample;
    end
    write_word <= sample_index[12:1];
    write_data <= sample_index[0] ? {sample, even_sample} : {32'd0, sample};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b0;
    end else begin
      write_request <= sample_tick_delayed & sample_store & (sample_index[0] | sample_store_last);
    end
  end

  // ---------------------------------------------------------------------------
  // TxID overlay and output
  // ---------------------------------------------------------------------------

  logic        chip;
  logic [15:0] overlay_amplitude;
  logic [16:0] overlay_sum;
  logic [15:0] overlay_i;

  tfe_txid u_txid (
    .clk  (clk),
    .load (txid_load),
    .seed (start_record.txid_seed),
    .step (sample_tick_delayed & sample_txid),
    .chip (chip)
  );

  assign overlay_amplitude = sample_txid ? txid_amplitude : 16'd0;
  assign overlay_sum       = chip ? 17'(signed'(sample[15:0])) - 17'(overlay_amplitude)
                                  : 17'(signed'(sample[15:0])) + 17'(overlay_amplitude);

  always_comb begin
    if (overlay_sum[16] != overlay_sum[15]) begin
      overlay_i = overlay_sum[16] ? 16'h8000 : 16'h7FFF;
    end else begin
      overlay_i = overlay_sum[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      duc_i     <= '0;
      duc_q     <= '0;
      duc_valid <= 1'b0;
      duc_frame <= 1'b0;
    end else begin
      duc_valid <= sample_tick_delayed;
      if (sample_tick_delayed) begin
        if (in_boot) begin
          duc_i     <= boot_in_valid ? boot_in_i : '0;
          duc_q     <= boot_in_valid ? boot_in_q : '0;
          duc_frame <= 1'b1;
        end else if (sample_in_frame) begin
          duc_i     <= overlay_i;
          duc_q     <= sample[31:16];
          duc_frame <= 1'b1;
        end else begin
          duc_i     <= '0;
          duc_q     <= '0;
          duc_frame <= 1'b0;
        end
      end
    end
  end

endmodule
