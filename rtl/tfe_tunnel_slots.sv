// ============================================================================
// tfe_tunnel_slots.sv : slot and column tables, emission pointer
// ============================================================================

module tfe_tunnel_slots (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] column_wait,

  input  logic        header_valid,
  input  logic [15:0] header_sn,
  input  logic        query_valid,
  input  logic        query_parity,
  input  logic [15:0] query_sn,
  input  logic [15:0] query_offset,
  input  logic [15:0] query_timestamp,
  input  logic        query_tail_seen,
  input  logic        query_tail_bad,
  input  logic        query_tail_closed,
  output logic        verdict_valid,
  output logic [2:0]  verdict_kind,
  output logic [3:0]  verdict_slot,

  input  logic        commit_valid,
  input  logic        commit_parity,
  input  logic [3:0]  commit_slot,
  input  logic        commit_good,
  input  logic [7:0]  commit_words,
  output logic        commit_ready,

  output logic        recovery_start,
  output logic [1:0]  recovery_parity_slot,
  output logic [7:0]  recovery_parity_words,
  output logic [3:0]  recovery_data_slot [3],
  output logic [7:0]  recovery_data_words [3],
  input  logic        recovery_busy,
  input  logic        recovery_done,
  output logic        recovery_done_ready,

  output logic        emit_valid,
  output logic [1:0]  emit_kind,
  output logic [3:0]  emit_slot,
  output logic [7:0]  emit_words,
  output logic [15:0] emit_offset,
  input  logic        emit_ready,
  input  logic        emit_done,
  output logic        emit_done_ready,

  output logic        event_lost,
  output logic        event_rebuilt,
  output logic        event_parity_dropped,
  output logic        event_resync
);

  typedef enum logic [1:0] {DATA_FREE, DATA_FILLING, DATA_VALID} data_state_t;
  typedef enum logic [2:0] {
    PARITY_FREE, PARITY_FILLING, PARITY_FULL, PARITY_RECOVERING, PARITY_REBUILT
  } parity_state_t;
  typedef enum logic [2:0] {
    OP_NONE, OP_QUERY, OP_RECOVERED, OP_POINTER, OP_CHECK
  } op_t;

  localparam logic [1:0] EMIT_DATA    = 2'd0;
  localparam logic [1:0] EMIT_REBUILT = 2'd1;
  localparam logic [1:0] EMIT_LOST    = 2'd2;

  localparam logic [2:0] VERDICT_WRITE     = 3'd0;
  localparam logic [2:0] VERDICT_OLD       = 3'd1;
  localparam logic [2:0] VERDICT_DUPLICATE = 3'd2;
  localparam logic [2:0] VERDICT_PARITY    = 3'd3;
  localparam logic [2:0] VERDICT_MALFORMED = 3'd4;

  // ---------------------------------------------------------------------------
  // Tables and pointer
  // ---------------------------------------------------------------------------

  data_state_t   data_state [16];
  logic [15:0]   data_sn [16];
  logic [7:0]    data_words [16];
  logic [15:0]   data_offset [16];

  parity_state_t parity_state [4];
  logic [15:0]   parity_base [4];
  logic [15:0]   parity_length [4];
  logic [15:0]   parity_timestamp [4];
  logic [7:0]    parity_words [4];
  logic [1:0]    parity_row [4];

  logic [15:0]   pointer;
  logic          pointer_loaded;
  logic          drain;
  logic          load_pending;
  logic          resync_load;
  logic [15:0]   load_sn;
  logic          query_retry;
  logic [31:0]   wait_count;
  logic          wait_expired;
  logic [31:0]   wait_limit;
  logic [1:0]    check_column;
  logic [1:0]    rotate;

  // Release actions of emitted descriptors, applied when their reads are issued
  logic          action_close [4];
  logic          action_release [4];
  logic [15:0]   action_sn [4];
  logic [1:0]    action_write_ptr;
  logic [1:0]    action_read_ptr;
  logic [2:0]    action_count;

  // ---------------------------------------------------------------------------
  // Operation select, every other cycle
  // ---------------------------------------------------------------------------

  logic        b_valid;
  op_t         b_op;
  op_t         select_op;
  logic        select_valid;
  logic        pointer_eligible;
  logic        check_eligible;
  logic        retry_eligible;
  logic        parity_full;

  always_comb begin
    parity_full = 1'b0;
    for (int c = 0; c < 4; c++) begin
      if (parity_state[c] == PARITY_FULL) begin
        parity_full = 1'b1;
      end
    end
  end

  assign pointer_eligible = pointer_loaded & ~emit_valid & (action_count < 3'd3);
  assign check_eligible   = ~recovery_busy & ~recovery_start & parity_full;
  assign retry_eligible   = query_valid & query_retry;

  always_comb begin
    select_valid = 1'b1;
    select_op    = OP_QUERY;
    if (query_valid && !query_retry) begin
      select_op = OP_QUERY;
    end else if (recovery_done) begin
      select_op = OP_RECOVERED;
    end else if (rotate == 2'd0 && pointer_eligible) begin
      select_op = OP_POINTER;
    end else if (rotate == 2'd1 && check_eligible) begin
      select_op = OP_CHECK;
    end else if (rotate == 2'd2 && retry_eligible) begin
      select_op = OP_QUERY;
    end else if (pointer_eligible) begin
      select_op = OP_POINTER;
    end else if (check_eligible) begin
      select_op = OP_CHECK;
    end else if (retry_eligible) begin
      select_op = OP_QUERY;
    end else begin
      select_valid = 1'b0;
      select_op    = OP_NONE;
    end
  end

  // Commits and finished descriptors are applied in every decision cycle
  // beside the selected operation. A commit only writes a filling slot and a
  // finished descriptor only an emitted one, which no operation writes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_op    <= OP_NONE;
      rotate  <= '0;
    end else if (b_valid) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= select_valid | commit_valid | emit_done;
      b_op    <= select_op;
      rotate  <= (rotate == 2'd2) ? 2'd0 : rotate + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Lookups, registered for the decision cycle
  // ---------------------------------------------------------------------------

  // Query
  logic [15:0]   q_distance;
  logic [15:0]   q_load_distance;
  logic          q_closed;
  data_state_t   q_data_state;
  logic          q_data_same;
  parity_state_t q_parity_state;
  logic          q_parity_same_base;
  logic          q_parity_target;
  logic [3:0]    q_covered;
  logic [3:0]    q_filling;
  logic          q_parity_newer;
  logic          q_tail_seen;
  logic          q_tail_bad;
  logic          q_tail_closed;

  // Pointer
  data_state_t   p_data_state;
  logic          p_data_same;
  parity_state_t p_parity_state;
  logic          p_parity_target;
  logic          p_parity_matrix;
  logic          p_held;
  logic          p_load_matrix;
  logic          p_reads_done;
  logic [3:0]    p_covered;
  logic [7:0]    p_data_words;
  logic [15:0]   p_data_offset;
  logic [7:0]    p_parity_words;
  logic [15:0]   p_parity_offset;
  logic          p_all_free;

  // Column check
  parity_state_t c_parity_state;
  logic [3:0]    c_covered;
  logic [3:0]    c_filling;
  logic [3:0]    c_behind;
  logic [3:0]    c_held;
  logic [7:0]    c_words [4];
  logic [15:0]   c_offset [4];
  logic [15:0]   c_length;
  logic [15:0]   c_timestamp;
  logic [7:0]    c_parity_words;

  // Commit
  logic          m_valid;
  logic          m_closed;
  logic          m_last;

  // SN behind a reference, in modulo 65,536 arithmetic
  function automatic logic behind(input logic [15:0] sn, input logic [15:0] reference);
    logic [15:0] difference;
    difference = sn - reference;
    return difference[15];
  endfunction

  // A data packet the ingress holds, or whose header is being decoded, is
  // never skipped or rebuilt. The header compare is made in the decision
  // cycle itself, because the query register is one cycle later.
  logic held;
  logic incoming_pointer;

  assign held             = query_valid & ~query_parity;
  assign incoming_pointer = header_valid && header_sn == pointer;

  // Column view: the four rows of the column that the selected operation
  // looks at (query, pointer or check column), read through 4:1 selects.
  typedef struct packed {
    data_state_t state;
    logic [15:0] sn;
  } data_tag_t;

  data_tag_t [3:0] view;
  data_tag_t   view_entry;
  logic [15:0] view_reference;
  logic [1:0]  view_column;
  logic [11:0] view_matrix;

  function automatic data_tag_t row_tag(input int row, input logic [1:0] column);
    data_tag_t tag;
    tag = '0;
    for (int k = 0; k < 4; k++) begin
      if (column == 2'(k)) begin
        tag.state = data_state[4 * row + k];
        tag.sn    = data_sn[4 * row + k];
      end
    end
    return tag;
  endfunction

  function automatic logic [23:0] row_length(input int row, input logic [1:0] column);
    logic [23:0] length;
    length = '0;
    for (int k = 0; k < 4; k++) begin
      if (column == 2'(k)) begin
        length = {data_words[4 * row + k], data_offset[4 * row + k]};
      end
    end
    return length;
  endfunction

  always_comb begin
    view_reference = (select_op == OP_QUERY) ? query_sn : pointer;
    view_column    = (select_op == OP_CHECK) ? check_column : view_reference[1:0];
    view_matrix    = (select_op == OP_CHECK) ? parity_base[check_column][15:4]
                                             : view_reference[15:4];
    for (int r = 0; r < 4; r++) begin
      view[r] = row_tag(r, view_column);
    end
    view_entry = view[view_reference[3:2]];
  end

  // Shared view registers, read by whichever decision runs next
  data_state_t   a_state;
  logic          a_same;
  logic [3:0]    a_covered;
  logic [3:0]    a_filling;
  logic [7:0]    a_words [4];
  logic [15:0]   a_offset [4];

  always_ff @(posedge clk) begin
    if (!b_valid) begin
      a_state <= view_entry.state;
      a_same  <= view_entry.sn == view_reference;
      for (int r = 0; r < 4; r++) begin
        a_covered[r]            <= view[r].state == DATA_VALID && view[r].sn[15:4] == view_matrix;
        a_filling[r]            <= view[r].state == DATA_FILLING && view[r].sn[15:4] == view_matrix;
        {a_words[r], a_offset[r]} <= row_length(r, view_column);
      end
    end
  end

  assign q_data_state  = a_state;
  assign q_data_same   = a_same;
  assign q_covered     = a_covered;
  assign q_filling     = a_filling;
  assign p_data_state  = a_state;
  assign p_data_same   = a_same;
  assign p_covered     = a_covered;
  assign p_data_words  = a_words[pointer[3:2]];
  assign p_data_offset = a_offset[pointer[3:2]];
  assign c_covered     = a_covered;
  assign c_filling     = a_filling;
  assign c_words       = a_words;
  assign c_offset      = a_offset;

  always_ff @(posedge clk) begin
    if (!b_valid) begin
      q_distance         <= query_sn - pointer;
      q_load_distance    <= query_sn - load_sn;
      q_closed           <= behind({query_sn[15:4], 2'b11, query_sn[1:0]}, pointer);
      q_parity_state     <= parity_state[query_sn[1:0]];
      q_parity_same_base <= parity_base[query_sn[1:0]][15:4] == query_sn[15:4]
                         && parity_base[query_sn[1:0]][1:0] == query_sn[1:0];
      q_parity_target    <= parity_base[query_sn[1:0]][15:4] == query_sn[15:4]
                         && parity_row[query_sn[1:0]] == query_sn[3:2];
      q_parity_newer     <= behind(query_sn, parity_base[query_sn[1:0]]);
      q_tail_seen        <= query_tail_seen;
      q_tail_bad         <= query_tail_bad;
      q_tail_closed      <= query_tail_closed;

      p_parity_state  <= parity_state[pointer[1:0]];
      p_parity_target <= parity_base[pointer[1:0]][15:4] == pointer[15:4]
                      && parity_row[pointer[1:0]] == pointer[3:2];
      p_parity_matrix <= parity_base[pointer[1:0]][15:4] == pointer[15:4];
      p_held          <= held && query_sn == pointer;
      p_load_matrix   <= load_sn[15:4] == pointer[15:4];
      p_reads_done    <= action_count == 3'd0;
      p_parity_words  <= parity_length[pointer[1:0]][10:3];
      p_parity_offset <= parity_timestamp[pointer[1:0]];
      p_all_free      <= 1'b1;
      for (int i = 0; i < 16; i++) begin
        if (data_state[i] != DATA_FREE) begin
          p_all_free <= 1'b0;
        end
      end
      for (int c = 0; c < 4; c++) begin
        if (parity_state[c] != PARITY_FREE) begin
          p_all_free <= 1'b0;
        end
      end

      c_parity_state <= parity_state[check_column];
      c_length       <= parity_length[check_column];
      c_timestamp    <= parity_timestamp[check_column];
      c_parity_words <= parity_words[check_column];
      for (int r = 0; r < 4; r++) begin
        c_behind[r]  <= behind({parity_base[check_column][15:4], 2'(r), check_column}, pointer);
        c_held[r]    <= held && query_sn == {parity_base[check_column][15:4], 2'(r), check_column};
      end

      m_valid  <= commit_valid;
      m_closed <= behind({parity_base[commit_slot[1:0]][15:4], 2'b11, commit_slot[1:0]}, pointer);
      m_last   <= pointer == {parity_base[commit_slot[1:0]][15:4], 2'b11, commit_slot[1:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Query decision
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    QUERY_WRITE, QUERY_HOLD, QUERY_OLD, QUERY_DUPLICATE, QUERY_PARITY_DROP, QUERY_RESYNC, QUERY_LOAD,
    QUERY_MALFORMED
  } query_result_t;

  query_result_t query_result;
  logic          pointer_load;
  logic [15:0]   distance;

  // A data packet held behind the loading packet is decided in the cycle of
  // that packet's good commit, against the SN the pointer is loaded from
  assign distance = pointer_loaded ? q_distance : q_load_distance;

  always_comb begin
    query_result = QUERY_HOLD;
    if (!query_parity) begin
      if (!pointer_loaded && !pointer_load) begin
        query_result = query_result_t'(load_pending ? QUERY_HOLD : QUERY_LOAD);
      end else if (drain) begin
        // The packet that started the drain waits for its end, even when
        // the drain has brought the pointer within 32 of it
        query_result = QUERY_HOLD;
      end else if (distance[15]) begin
        query_result = QUERY_OLD;
      end else if (distance >= 16'd32) begin
        // The drain starts only for a packet that is well formed or whose
        // end the input buffer cannot hold
        if (q_tail_seen && q_tail_bad) begin
          query_result = QUERY_MALFORMED;
        end else if (q_tail_seen || q_tail_closed) begin
          query_result = QUERY_RESYNC;
        end
      end else if (q_data_state == DATA_VALID && q_data_same) begin
        query_result = QUERY_DUPLICATE;
      end else if ((q_parity_state == PARITY_REBUILT || q_parity_state == PARITY_RECOVERING)
                   && q_parity_target) begin
        query_result = QUERY_DUPLICATE;
      end else if (distance >= 16'd16 || q_data_state != DATA_FREE) begin
        query_result = QUERY_HOLD;
      end else begin
        query_result = QUERY_WRITE;
      end
    end else begin
      if (load_pending) begin
        query_result = QUERY_HOLD;
      end else if (!pointer_loaded || q_closed) begin
        query_result = QUERY_PARITY_DROP;
      end else if (q_distance >= 16'd32 && !q_distance[15]) begin
        query_result = QUERY_PARITY_DROP;
      end else if (|q_filling || q_parity_state == PARITY_FILLING) begin
        // A commit still due from an earlier packet decides the outcome
        query_result = QUERY_HOLD;
      end else if (&q_covered) begin
        query_result = QUERY_PARITY_DROP;
      end else if (q_parity_state != PARITY_FREE && (q_parity_same_base || q_parity_newer)) begin
        query_result = QUERY_PARITY_DROP;
      end else if (q_parity_state != PARITY_FREE || (q_distance >= 16'd16 && !q_distance[15])) begin
        query_result = QUERY_HOLD;
      end else begin
        query_result = QUERY_WRITE;
      end
    end
  end

  logic query_apply;

  assign query_apply   = b_valid & (b_op == OP_QUERY) & query_valid;
  assign verdict_valid = query_apply & (query_result != QUERY_HOLD) & (query_result != QUERY_RESYNC);
  assign verdict_slot  = query_parity ? {2'b00, query_sn[1:0]} : query_sn[3:0];

  always_comb begin
    case (query_result)
      QUERY_OLD:         verdict_kind = VERDICT_OLD;
      QUERY_DUPLICATE:   verdict_kind = VERDICT_DUPLICATE;
      QUERY_PARITY_DROP: verdict_kind = VERDICT_PARITY;
      QUERY_MALFORMED:   verdict_kind = VERDICT_MALFORMED;
      default:           verdict_kind = VERDICT_WRITE;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Pointer decision
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    POINT_WAIT, POINT_DATA, POINT_REBUILT, POINT_SKIP, POINT_RELOAD
  } point_result_t;

  point_result_t point_result;
  logic          lost_earlier;

  // Parity present and every other row received: recovery will start
  logic recoverable;

  always_comb begin
    recoverable = p_parity_state == PARITY_FULL && p_parity_matrix && !p_covered[pointer[3:2]]
               && 3'(p_covered[0]) + 3'(p_covered[1]) + 3'(p_covered[2]) + 3'(p_covered[3]) == 3'd3;
  end

  // Rows before the SN the pointer was loaded from were never passed, so
  // they do not count as missing.
  always_comb begin
    lost_earlier = 1'b0;
    for (int r = 0; r < 4; r++) begin
      if (r < pointer[3:2] && !p_covered[r]
          && !(p_load_matrix && {2'(r), pointer[1:0]} < load_sn[3:0])) begin
        lost_earlier = 1'b1;
      end
    end
  end

  always_comb begin
    point_result = POINT_WAIT;
    if (drain && p_all_free) begin
      point_result = POINT_RELOAD;
    end else if (p_data_state == DATA_VALID && p_data_same) begin
      point_result = POINT_DATA;
    end else if (p_parity_state == PARITY_REBUILT && p_parity_target) begin
      point_result = POINT_REBUILT;
    end else if (p_parity_state == PARITY_RECOVERING && p_parity_target) begin
      point_result = POINT_WAIT;
    end else if ((p_data_state == DATA_FILLING && p_data_same) || p_held || recoverable
                 || incoming_pointer || (held && query_sn == pointer)) begin
      point_result = POINT_WAIT;
    end else if (drain) begin
      // A drain skips only once earlier reads are issued, because their
      // releases may be all that keeps the slots owned.
      point_result = point_result_t'(p_reads_done ? POINT_SKIP : POINT_WAIT);
    end else if (lost_earlier || wait_expired) begin
      point_result = POINT_SKIP;
    end
  end

  logic pointer_apply;
  logic pointer_step;
  logic pointer_reload;

  assign pointer_apply  = b_valid & (b_op == OP_POINTER);
  assign pointer_reload = pointer_apply & (point_result == POINT_RELOAD);
  assign pointer_step  = pointer_apply
                       & (point_result == POINT_DATA || point_result == POINT_REBUILT
                          || point_result == POINT_SKIP);
  // ---------------------------------------------------------------------------
  // Column check decision
  // ---------------------------------------------------------------------------

  logic [2:0]  covered_count;
  logic [1:0]  missing_row;
  logic        check_start;
  logic [15:0] rebuilt_length;
  logic [15:0] rebuilt_offset;
  logic [7:0]  rebuilt_words;

  always_comb begin
    covered_count  = '0;
    missing_row    = '0;
    rebuilt_length = c_length;
    rebuilt_offset = c_timestamp;
    for (int r = 0; r < 4; r++) begin
      if (c_covered[r]) begin
        covered_count  = covered_count + 3'd1;
        rebuilt_length = rebuilt_length ^ {5'b0, c_words[r], 3'b0};
        rebuilt_offset = rebuilt_offset ^ c_offset[r];
      end else begin
        missing_row = 2'(r);
      end
    end
    rebuilt_words = (rebuilt_length[15:3] > 13'd128) ? 8'd128 : rebuilt_length[10:3];
  end

  logic [1:0] other_row [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      other_row[i] = (2'(i) < missing_row) ? 2'(i) : 2'(i + 1);
    end
  end

  logic incoming_missing;

  assign incoming_missing = header_valid
                         && header_sn == {parity_base[check_column][15:4], missing_row, check_column};

  assign check_start = b_valid & (b_op == OP_CHECK) & (c_parity_state == PARITY_FULL)
                     & (covered_count == 3'd3) & ~c_filling[missing_row] & ~c_behind[missing_row]
                     & ~c_held[missing_row] & ~incoming_missing
                     & ~(held && query_sn == {parity_base[check_column][15:4], missing_row, check_column});

  // ---------------------------------------------------------------------------
  // Handshakes
  // ---------------------------------------------------------------------------

  assign commit_ready        = b_valid & m_valid;
  assign emit_done_ready     = b_valid & emit_done;
  assign recovery_done_ready = b_valid & (b_op == OP_RECOVERED);

  // ---------------------------------------------------------------------------
  // Pointer load, at the good tun_tlast of the packet that claimed it
  // ---------------------------------------------------------------------------

  assign pointer_load = commit_ready & ~commit_parity & load_pending & commit_good;

  // ---------------------------------------------------------------------------
  // Column wait timer
  // ---------------------------------------------------------------------------

  // The wait stands still while reassembly holds any of the pointer's
  // descriptors: one not yet taken, or one whose reads are still being
  // issued. Under bb_tready back-pressure the slots being read out stay
  // full, and the packets and parity that the pointer waits for can be held
  // behind them at the ingress.
  logic output_held;

  assign output_held = emit_valid | (action_count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_limit   <= '0;
      wait_count   <= '0;
      wait_expired <= 1'b0;
    end else begin
      wait_limit <= column_wait;
      if (pointer_step || pointer_reload || pointer_load) begin
        wait_count   <= '0;
        wait_expired <= 1'b0;
      end else if (!output_held) begin
        if (wait_count != 32'hFFFF_FFFF) begin
          wait_count <= wait_count + 32'd1;
        end
        wait_expired <= wait_count >= wait_limit;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // State update
  // ---------------------------------------------------------------------------

  logic [3:0] done_slot;

  assign done_slot = action_sn[action_read_ptr][3:0];

  // Table writes. A data slot takes at most one write a cycle. The parity
  // writes of one cycle go to different slots, except that a column close
  // and a finished rebuilt readout may both free the same slot.
  logic          data_set;
  logic          data_commit;
  logic [15:0]   data_free;
  logic          parity_set;
  logic          parity_commit;
  logic          parity_closed;
  logic          parity_close;
  logic          parity_release;
  parity_state_t parity_next [4];

  // A pointer step in the commit's own cycle can close the column
  assign parity_closed = m_closed | (pointer_step & m_last);

  always_comb begin
    data_set    = query_apply & ~query_parity
                & (query_result == QUERY_WRITE || query_result == QUERY_LOAD);
    data_commit = commit_ready & ~commit_parity;
    data_free   = '0;
    if (pointer_step && pointer[3:2] == 2'b11) begin
      for (int r = 0; r < 3; r++) begin
        if (p_covered[r]) begin
          data_free[4 * r + int'(pointer[1:0])] = 1'b1;
        end
      end
    end
    if (emit_done_ready && action_close[action_read_ptr]) begin
      data_free[done_slot] = 1'b1;
    end

    parity_set     = query_apply & query_parity & (query_result == QUERY_WRITE);
    parity_commit  = commit_ready & commit_parity;
    parity_release = emit_done_ready & action_release[action_read_ptr];
    parity_close   = pointer_step && pointer[3:2] == 2'b11 && p_parity_matrix
                  && (p_parity_state == PARITY_FULL || p_parity_state == PARITY_REBUILT)
                  && point_result != POINT_REBUILT;
    for (int c = 0; c < 4; c++) begin
      parity_next[c] = parity_state[c];
      if (check_start && check_column == 2'(c)) begin
        parity_next[c] = PARITY_RECOVERING;
      end
      if (parity_close && pointer[1:0] == 2'(c)) begin
        parity_next[c] = PARITY_FREE;
      end
      if (recovery_done_ready && recovery_parity_slot == 2'(c)) begin
        parity_next[c] = PARITY_REBUILT;
      end
      if (parity_release && done_slot[1:0] == 2'(c)) begin
        parity_next[c] = PARITY_FREE;
      end
      if (parity_commit && commit_slot[1:0] == 2'(c)) begin
        parity_next[c] = parity_state_t'((commit_good && !parity_closed) ? PARITY_FULL : PARITY_FREE);
      end
      if (parity_set && query_sn[1:0] == 2'(c)) begin
        parity_next[c] = PARITY_FILLING;
      end
    end
  end

  // Data slot fields
  logic data_update;
  logic data_clk;

  assign data_update = data_set | data_commit;

  tfe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_update),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        data_sn[i]     <= '0;
        data_words[i]  <= '0;
        data_offset[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (data_set && query_sn[3:0] == 4'(i)) begin
          data_sn[i]     <= query_sn;
          data_offset[i] <= query_offset;
        end else if (data_commit && commit_slot == 4'(i)) begin
          data_words[i] <= commit_words;
        end
      end
    end
  end

  // Slot states and parity slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        data_state[i] <= DATA_FREE;
      end
      for (int c = 0; c < 4; c++) begin
        parity_state[c]     <= PARITY_FREE;
        parity_base[c]      <= '0;
        parity_length[c]    <= '0;
        parity_timestamp[c] <= '0;
        parity_words[c]     <= '0;
        parity_row[c]       <= '0;
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (data_set && query_sn[3:0] == 4'(i)) begin
          data_state[i] <= DATA_FILLING;
        end else if (data_commit && commit_slot == 4'(i)) begin
          data_state[i] <= data_state_t'(commit_good ? DATA_VALID : DATA_FREE);
        end else if (data_free[i]) begin
          data_state[i] <= DATA_FREE;
        end
      end
      for (int c = 0; c < 4; c++) begin
        parity_state[c] <= parity_next[c];
        if (parity_set && query_sn[1:0] == 2'(c)) begin
          parity_base[c]      <= query_sn;
          parity_length[c]    <= query_offset;
          parity_timestamp[c] <= query_timestamp;
        end
        if (parity_commit && commit_slot[1:0] == 2'(c)) begin
          parity_words[c] <= commit_words;
        end
        if (check_start && check_column == 2'(c)) begin
          parity_row[c]       <= missing_row;
          parity_length[c]    <= {5'b0, rebuilt_words, 3'b0};
          parity_timestamp[c] <= rebuilt_offset;
        end
      end
    end
  end

  // Pointer, events and handoff registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        action_close[c]   <= 1'b0;
        action_release[c] <= 1'b0;
        action_sn[c]      <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        recovery_data_slot[i]  <= '0;
        recovery_data_words[i] <= '0;
      end
      recovery_parity_slot  <= '0;
      recovery_parity_words <= '0;
      emit_kind             <= EMIT_DATA;
      emit_slot             <= '0;
      emit_words            <= '0;
      emit_offset           <= '0;
      pointer              <= '0;
      pointer_loaded       <= 1'b0;
      drain                <= 1'b0;
      load_pending         <= 1'b0;
      resync_load          <= 1'b0;
      load_sn              <= '0;
      query_retry          <= 1'b0;
      check_column         <= '0;
      action_write_ptr     <= '0;
      action_read_ptr      <= '0;
      action_count         <= '0;
      emit_valid           <= 1'b0;
      recovery_start       <= 1'b0;
      event_lost           <= 1'b0;
      event_rebuilt        <= 1'b0;
      event_parity_dropped <= 1'b0;
      event_resync         <= 1'b0;
    end else begin
      event_lost           <= 1'b0;
      event_rebuilt        <= recovery_done_ready;
      event_parity_dropped <= parity_commit & commit_good & parity_closed;
      event_resync         <= pointer_load & resync_load;
      recovery_start       <= check_start;

      if (emit_valid && emit_ready) begin
        emit_valid <= 1'b0;
      end

      // Query
      if (query_apply) begin
        query_retry <= query_result == QUERY_HOLD || query_result == QUERY_RESYNC;
        if (query_result == QUERY_LOAD) begin
          load_sn      <= query_sn;
          load_pending <= 1'b1;
        end
        if (query_result == QUERY_RESYNC) begin
          drain <= 1'b1;
        end
      end

      // Load, or after a malformed loading packet stay unloaded
      if (data_commit && load_pending) begin
        load_pending <= 1'b0;
        resync_load  <= 1'b0;
      end
      if (pointer_load) begin
        pointer        <= load_sn;
        pointer_loaded <= 1'b1;
      end

      if (emit_done_ready) begin
        action_read_ptr <= action_read_ptr + 2'd1;
      end

      // Pointer
      if (pointer_apply) begin
        case (point_result)
          // The drain ends with a loss marker, so reassembly hunts for the
          // next inner header instead of joining two unrelated streams. The
          // held packet then loads the pointer as after a reset.
          POINT_RELOAD: begin
            pointer_loaded                   <= 1'b0;
            resync_load                      <= 1'b1;
            drain                            <= 1'b0;
            emit_valid                       <= 1'b1;
            emit_kind                        <= EMIT_LOST;
            emit_slot                        <= pointer[3:0];
            emit_words                       <= '0;
            emit_offset                      <= 16'hFFFF;
            action_close[action_write_ptr]   <= 1'b0;
            action_release[action_write_ptr] <= 1'b0;
            action_sn[action_write_ptr]      <= pointer;
            action_write_ptr                 <= action_write_ptr + 2'd1;
          end
          POINT_DATA, POINT_REBUILT, POINT_SKIP: begin
            pointer    <= pointer + 16'd1;
            emit_valid <= 1'b1;
            emit_slot  <= pointer[3:0];
            if (point_result == POINT_DATA) begin
              emit_kind   <= EMIT_DATA;
              emit_words  <= p_data_words;
              emit_offset <= p_data_offset;
            end else if (point_result == POINT_REBUILT) begin
              emit_kind   <= EMIT_REBUILT;
              emit_words  <= p_parity_words;
              emit_offset <= p_parity_offset;
            end else begin
              emit_kind   <= EMIT_LOST;
              emit_words  <= '0;
              emit_offset <= 16'hFFFF;
              event_lost  <= 1'b1;
            end
            // When the column closes, rows 0 to 2 are freed at once because
            // their reads were issued at least two descriptors earlier. The
            // last row's own slot waits until its reads are issued.
            action_close[action_write_ptr]   <= pointer[3:2] == 2'b11 && point_result == POINT_DATA;
            action_release[action_write_ptr] <= point_result == POINT_REBUILT;
            action_sn[action_write_ptr]      <= pointer;
            action_write_ptr                 <= action_write_ptr + 2'd1;
          end
          default: ;
        endcase
      end

      action_count <= action_count + {2'b0, pointer_step | pointer_reload} - {2'b0, emit_done_ready};

      // Column check
      if (b_valid && b_op == OP_CHECK) begin
        check_column <= check_column + 2'd1;
      end
      if (check_start) begin
        recovery_parity_slot  <= check_column;
        recovery_parity_words <= c_parity_words;
        for (int i = 0; i < 3; i++) begin
          recovery_data_slot[i]  <= {other_row[i], check_column};
          recovery_data_words[i] <= c_words[other_row[i]];
        end
      end
    end
  end

endmodule
