// ============================================================================
// tfe_ingress.sv : tunnel ingress, header decode and slot writes
// ============================================================================

module tfe_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] tun_tdata,
  input  logic [7:0]  tun_tkeep,
  input  logic        tun_tlast,
  input  logic        tun_tvalid,
  output logic        tun_tready,

  output logic        query_valid,
  output logic        query_parity,
  output logic [15:0] query_sn,
  output logic [15:0] query_offset,
  output logic [15:0] query_timestamp,
  output logic        query_tail_seen,
  output logic        query_tail_bad,
  output logic        query_tail_closed,
  output logic        header_valid,
  output logic [15:0] header_sn,
  input  logic        verdict_valid,
  input  logic [2:0]  verdict_kind,
  input  logic [3:0]  verdict_slot,

  output logic        commit_valid,
  output logic        commit_parity,
  output logic [3:0]  commit_slot,
  output logic        commit_good,
  output logic [7:0]  commit_words,
  input  logic        commit_ready,

  output logic        write,
  output logic [1:0]  write_memory,
  output logic [9:0]  write_addr,
  output logic [63:0] write_data,

  output logic        event_old,
  output logic        event_duplicate,
  output logic        event_parity_dropped,
  output logic        event_malformed
);

  localparam logic [6:0] PT_DATA   = 7'd97;
  localparam logic [6:0] PT_PARITY = 7'd96;
  localparam int         DEPTH     = 8;

  localparam logic [2:0] VERDICT_WRITE     = 3'd0;
  localparam logic [2:0] VERDICT_OLD       = 3'd1;
  localparam logic [2:0] VERDICT_DUPLICATE = 3'd2;
  localparam logic [2:0] VERDICT_PARITY    = 3'd3;
  localparam logic [2:0] VERDICT_MALFORMED = 3'd4;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic [63:0] in_data;
  logic [7:0]  in_keep;
  logic        in_last;
  logic        in_valid;
  logic        in_ready;
  logic        in_accept;
  logic        aligned;

  always_ff @(posedge clk) begin
    in_data <= tun_tdata;
    in_keep <= tun_tkeep;
    in_last <= tun_tlast;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= tun_tvalid;
      in_ready <= tun_tready;
    end
  end

  assign in_accept = in_valid & in_ready;

  // A reset can cut a packet, so words are dropped through the first tlast.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (in_accept && in_last) begin
      aligned <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid FIFO
  // ---------------------------------------------------------------------------

  logic [63:0] fifo_data [DEPTH];
  logic [7:0]  fifo_keep [DEPTH];
  logic        fifo_last [DEPTH];
  logic [2:0]  fifo_write_ptr;
  logic [2:0]  fifo_read_ptr;
  logic [3:0]  fifo_count;
  logic [3:0]  fifo_count_next;
  logic        fifo_push;
  logic        fifo_pop;

  logic [DEPTH-1:0] entry_open;
  logic [2:0]       fifo_write_ptr_next;
  logic             aligned_next;

  assign fifo_push           = in_accept & aligned;
  assign fifo_count_next     = fifo_count + {3'b0, fifo_push} - {3'b0, fifo_pop};
  assign fifo_write_ptr_next = fifo_write_ptr + {2'b0, fifo_push};
  assign aligned_next        = aligned | (in_accept & in_last);

  // The entry that the next word may write is decoded a cycle early, so that
  // the registered tun_tvalid meets one AND gate ahead of each entry's enable
  // tree instead of the accept, alignment and pointer decode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_open <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        entry_open[entry] <= tun_tready & aligned_next & (fifo_write_ptr_next == 3'(entry));
      end
    end
  end

  logic fifo_clk;

  tfe_clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (in_valid && entry_open[entry]) begin
        fifo_data[entry] <= in_data;
        fifo_keep[entry] <= in_keep;
        fifo_last[entry] <= in_last;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr  <= '0;
      fifo_count     <= '0;
      tun_tready     <= 1'b0;
    end else begin
      fifo_write_ptr <= fifo_write_ptr_next;
      fifo_read_ptr  <= fifo_read_ptr + {2'b0, fifo_pop};
      fifo_count     <= fifo_count_next;
      tun_tready     <= fifo_count_next <= 4'(DEPTH - 3);
    end
  end

  // ---------------------------------------------------------------------------
  // Header stage
  // ---------------------------------------------------------------------------

  logic        h_valid;
  logic [63:0] h_data;
  logic [7:0]  h_keep;
  logic        h_last;
  logic [7:0]  h_index;
  logic [7:0]  word_count;
  logic        h_stall;
  logic        w_stall;
  logic        h_load;

  assign h_load   = ~w_stall & (~h_valid | ~h_stall);
  assign fifo_pop = h_load & (fifo_count != 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_valid    <= 1'b0;
      word_count <= '0;
    end else if (h_load) begin
      h_valid <= fifo_count != 0;
      if (fifo_count != 0) begin
        word_count <= fifo_last[fifo_read_ptr] ? 8'd0
                    : (word_count == 8'hFF) ? word_count
                    : word_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (h_load) begin
      h_data  <= fifo_data[fifo_read_ptr];
      h_keep  <= fifo_keep[fifo_read_ptr];
      h_last  <= fifo_last[fifo_read_ptr];
      h_index <= word_count;
    end
  end

  // Field decode
  logic        first_word;
  logic        version_ok;
  logic [6:0]  payload_type;
  logic        head_data;
  logic        head_parity;
  logic        packet_parity;
  logic        is_parity;
  logic [15:0] base_sn;
  logic [15:0] length_recovery;
  logic [15:0] timestamp_recovery;
  logic        fec_ok;

  assign first_word   = h_index == 8'd0;
  assign version_ok   = h_data[7:6] == 2'd2;
  assign payload_type = h_data[14:8];
  assign head_data    = version_ok && payload_type == PT_DATA;
  assign head_parity  = version_ok && payload_type == PT_PARITY;
  assign is_parity    = first_word ? head_parity : packet_parity;

  always_ff @(posedge clk) begin
    if (h_valid && !h_stall && !w_stall) begin
      if (first_word) begin
        packet_parity <= head_parity;
      end
      if (h_index == 8'd1) begin
        base_sn         <= {h_data[39:32], h_data[47:40]};
        length_recovery <= {h_data[55:48], h_data[63:56]};
      end
      if (h_index == 8'd2) begin
        timestamp_recovery <= {h_data[55:48], h_data[63:56]};
      end
    end
  end

  // FEC header word: D bit, offset L, NA, and SNBase in the first row
  assign fec_ok = ~h_data[6] && h_data[15:8] == 8'd4 && h_data[23:16] == 8'd4
               && base_sn[3:2] == 2'b00;

  // Header actions: a query to the slot table, or a malformed verdict
  logic issue_query;
  logic issue_malformed;
  logic queue_full;

  always_comb begin
    issue_query     = 1'b0;
    issue_malformed = 1'b0;
    if (h_valid) begin
      if (first_word) begin
        if (!head_data && !head_parity) begin
          issue_malformed = 1'b1;
        end else if (h_last) begin
          issue_malformed = 1'b1;
        end else if (head_data) begin
          issue_query = 1'b1;
        end
      end else if (packet_parity && h_index <= 8'd3) begin
        if (h_index == 8'd3) begin
          issue_query     = fec_ok;
          issue_malformed = ~fec_ok;
        end else if (h_last) begin
          issue_malformed = 1'b1;
        end
      end
    end
  end

  assign h_stall = (issue_query | issue_malformed) & (query_valid | queue_full);

  // Data header passed on in this cycle, seen by the skip and recovery
  // decisions. A header that waits behind a held query is not counted, or a
  // drain for that query would wait for it.
  assign header_valid = issue_query & first_word & ~h_stall & ~w_stall;
  assign header_sn    = {h_data[23:16], h_data[31:24]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      query_valid <= 1'b0;
    end else if (verdict_valid) begin
      query_valid <= 1'b0;
    end else if (issue_query && !h_stall && !w_stall) begin
      query_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_query && !h_stall && !w_stall) begin
      query_parity    <= ~first_word;
      query_sn        <= first_word ? {h_data[23:16], h_data[31:24]} : base_sn;
      query_offset    <= first_word ? {h_data[55:48], h_data[63:56]} : length_recovery;
      query_timestamp <= timestamp_recovery;
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict queue, one entry a packet in arrival order
  // ---------------------------------------------------------------------------

  logic [2:0] queue_kind [4];
  logic [3:0] queue_slot [4];
  logic [1:0] queue_write_ptr;
  logic [1:0] queue_read_ptr;
  logic [2:0] queue_count;
  logic       queue_push;
  logic       queue_pop;
  logic [2:0] push_kind;

  assign queue_full = queue_count == 3'd4;
  assign queue_push = verdict_valid | (issue_malformed & ~h_stall & ~w_stall);
  assign push_kind  = verdict_valid ? verdict_kind : VERDICT_MALFORMED;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_kind[queue_write_ptr] <= push_kind;
      queue_slot[queue_write_ptr] <= verdict_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
    end else begin
      queue_write_ptr <= queue_write_ptr + {1'b0, queue_push};
      queue_read_ptr  <= queue_read_ptr + {1'b0, queue_pop};
      queue_count     <= queue_count + {2'b0, queue_push} - {2'b0, queue_pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Delay stages, so the verdict is back before the first payload word
  // ---------------------------------------------------------------------------

  logic        d1_valid;
  logic [63:0] d1_data;
  logic [7:0]  d1_keep;
  logic        d1_last;
  logic [7:0]  d1_index;
  logic        d1_parity;
  logic        d2_valid;
  logic [63:0] d2_data;
  logic [7:0]  d2_keep;
  logic        d2_last;
  logic [7:0]  d2_index;
  logic        d2_parity;
  logic        w_valid;
  logic [63:0] w_data;
  logic [7:0]  w_keep;
  logic        w_last;
  logic [7:0]  w_index;
  logic        w_parity;
  logic        w_payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      w_valid  <= 1'b0;
    end else if (!w_stall) begin
      d1_valid <= h_valid & ~h_stall;
      d2_valid <= d1_valid;
      w_valid  <= d2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!w_stall) begin
      d1_data   <= h_data;
      d1_keep   <= h_keep;
      d1_last   <= h_last;
      d1_index  <= h_index;
      d1_parity <= is_parity;
      d2_data   <= d1_data;
      d2_keep   <= d1_keep;
      d2_last   <= d1_last;
      d2_index  <= d1_index;
      d2_parity <= d1_parity;
      w_data    <= d2_data;
      w_keep    <= d2_keep;
      w_last    <= d2_last;
      w_index   <= d2_index;
      w_parity  <= d2_parity;
      w_payload <= d2_index >= (d2_parity ? 8'd4 : 8'd2);
    end
  end

  // ---------------------------------------------------------------------------
  // Write stage: realign the payload by four bytes and write the slot
  // ---------------------------------------------------------------------------

  logic [31:0] upper_half;
  logic [7:0]  payload_index;
  logic        payload_word;
  logic        needs_verdict;
  logic [2:0]  head_kind;
  logic        head_write;
  logic [3:0]  head_slot;
  logic [7:0]  payload_words;
  logic        length_good;

  assign payload_index  = w_index - (w_parity ? 8'd4 : 8'd2);
  assign payload_word   = w_payload;
  assign needs_verdict  = w_valid & (payload_word | w_last);
  assign head_kind      = queue_kind[queue_read_ptr];
  assign head_write     = head_kind == VERDICT_WRITE;
  assign head_slot      = queue_slot[queue_read_ptr];

  assign w_stall = needs_verdict & ((queue_count == 3'd0) | (w_last & commit_valid));

  assign queue_pop = w_valid & w_last & ~w_stall;

  // Payload length: whole words only, at most 128
  assign payload_words = w_index - (w_parity ? 8'd3 : 8'd1);
  assign length_good   = w_keep == 8'h0F && w_index >= (w_parity ? 8'd3 : 8'd1)
                      && w_index <= (w_parity ? 8'd131 : 8'd129);

  always_ff @(posedge clk) begin
    if (w_valid && !w_stall) begin
      upper_half <= w_data[63:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write                <= 1'b0;
      commit_valid         <= 1'b0;
      event_old            <= 1'b0;
      event_duplicate      <= 1'b0;
      event_parity_dropped <= 1'b0;
      event_malformed      <= 1'b0;
    end else begin
      write <= w_valid & ~w_stall & payload_word & head_write & ~payload_index[7];

      // Drop verdicts count at the packet's end, and a malformed packet
      // counts as malformed only
      event_old            <= queue_pop & length_good & (head_kind == VERDICT_OLD);
      event_duplicate      <= queue_pop & length_good & (head_kind == VERDICT_DUPLICATE);
      event_parity_dropped <= queue_pop & length_good & (head_kind == VERDICT_PARITY);
      event_malformed      <= queue_pop & ((head_kind == VERDICT_MALFORMED) | ~length_good);

      if (commit_ready) begin
        commit_valid <= 1'b0;
      end else if (queue_pop && head_write) begin
        commit_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_data <= {w_data[31:0], upper_half};
    if (w_parity) begin
      write_memory <= 2'd2;
      write_addr   <= {1'b0, head_slot[1:0], payload_index[6:0]};
    end else begin
      write_memory <= {1'b0, payload_index[0]};
      write_addr   <= {head_slot, payload_index[6:1]};
    end
    if (queue_pop && head_write) begin
      commit_parity <= w_parity;
      commit_slot   <= head_slot;
      commit_good   <= length_good;
      commit_words  <= payload_words;
    end
  end

  // ---------------------------------------------------------------------------
  // Tail of the queried packet
  // ---------------------------------------------------------------------------

  // End of the queried packet, from the words that have passed the header
  // stage, the word in it and the input buffer. A resynchronising packet is
  // judged by it before the slots are drained for it. The buffer counts as
  // closed once the packet's own payload waits at the write stage and the
  // port is stopped, since no word can move in or out of it then.
  logic tail_open;
  logic tail_passed;
  logic tail_passed_bad;
  logic buffer_seen;
  logic buffer_bad;

  always_comb begin
    buffer_seen = 1'b0;
    buffer_bad  = 1'b0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (4'(k) < fifo_count && fifo_last[fifo_read_ptr + 3'(k)]) begin
        buffer_seen = 1'b1;
        buffer_bad  = fifo_keep[fifo_read_ptr + 3'(k)] != 8'h0F;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_open         <= 1'b0;
      tail_passed       <= 1'b0;
      tail_passed_bad   <= 1'b0;
      query_tail_seen   <= 1'b0;
      query_tail_bad    <= 1'b0;
      query_tail_closed <= 1'b0;
    end else begin
      if (issue_query && !h_stall && !w_stall) begin
        tail_open       <= 1'b1;
        tail_passed     <= 1'b0;
        query_tail_seen <= buffer_seen;
        query_tail_bad  <= buffer_bad;
      end else begin
        if (tail_open && h_valid && h_last && !h_stall && !w_stall) begin
          tail_open       <= 1'b0;
          tail_passed     <= 1'b1;
          tail_passed_bad <= h_keep != 8'h0F;
        end
        query_tail_seen <= tail_passed | (tail_open & ((h_valid & h_last) | buffer_seen));
        query_tail_bad  <= tail_passed ? tail_passed_bad
                         : (h_valid && h_last) ? h_keep != 8'h0F : buffer_bad;
      end
      query_tail_closed <= ~tun_tready & ~in_ready & needs_verdict & (queue_count == 3'd0);
    end
  end

endmodule
