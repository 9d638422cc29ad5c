// Fill reads, fill intake, error check and correction, and re-reads.
module hc_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   reread_limit,

  // acquires from the window controller
  input  logic         start_valid,
  input  logic [7:0]   start_window,
  input  logic [23:0]  start_handle,
  input  logic [5:0]   start_tag,
  output logic         done_valid,
  output logic         done_error,
  output logic [7:0]   done_window,
  output logic [5:0]   done_tag,
  output logic [23:0]  done_handle,
  input  logic         done_ack,

  // packet memory
  output logic         pm_rd_valid,
  output logic [23:0]  pm_rd_handle,
  output logic         pm_rd_half,
  output logic [7:0]   pm_rd_window,
  input  logic         pm_rd_credit,
  input  logic         pm_fill_valid,
  input  logic [7:0]   pm_fill_window,
  input  logic         pm_fill_half,
  input  logic [511:0] pm_fill_data,
  input  logic [63:0]  pm_fill_ecc,
  output logic         pm_fill_credit,

  // bank claims
  input  logic         claim_half,       // half a fill may claim in this cycle
  output logic         fill_claim_valid,
  output logic         fill_claim_half,
  output logic [7:0]   fill_claim_window,
  output logic [511:0] fill_claim_data,

  // errors and status
  output logic [3:0]   corrected_add,
  output logic         uncorrected_add,
  output logic [4:0]   read_credits
);

  localparam logic [1:0] NEED   = 2'd0;   // read to be sent
  localparam logic [1:0] OUT    = 2'd1;   // read sent, beat not yet checked
  localparam logic [1:0] DONE   = 2'd2;   // beat written to the banks
  localparam logic [1:0] FAILED = 2'd3;   // re-reads used up

  // SLOTS
  logic [7:0]  slot_valid_q;
  logic [7:0]  slot_window_q [8];
  logic [23:0] slot_handle_q [8];
  logic [5:0]  slot_tag_q [8];
  logic [1:0]  state_q [8][2];
  logic [3:0]  retries_q [8][2];
  logic        answered_q [8][2];     // a beat for the read is in the check or send register
  logic [2:0]  start_slot;
  logic [7:0]  slot_failed;
  logic [7:0]  slot_finished;

  // READ REQUESTS
  logic [15:0] read_eligible;
  logic        read_issue;
  logic [2:0]  read_slot;
  logic        read_half;
  logic        rd_valid_q;
  logic [23:0] rd_handle_q;
  logic        rd_half_q;
  logic [7:0]  rd_window_q;
  logic        rd_credit_in_q;
  logic [4:0]  rd_credits_q;

  // INTAKE
  logic         in_clk;
  logic         in_valid_q;
  logic [7:0]   in_window_q;
  logic         in_half_q;
  logic [511:0] in_data_q;
  logic [63:0]  in_ecc_q;
  logic [584:0] in_beat;           // window, half, check bytes, data
  logic         head_clk;
  logic         head_valid_q;
  logic [584:0] head_beat_q;
  logic [584:0] spill_beat [2];
  logic         spill_write_q;
  logic         spill_read_q;
  logic [1:0]   spill_count_q;
  logic         head_load;
  logic         head_from_input;
  logic         head_from_spill;
  logic         spill_push;
  logic         pop;
  logic         fill_credit_q;

  // CHECK
  logic [7:0]   head_window;
  logic         head_half;
  logic [511:0] head_data;
  logic [63:0]  head_ecc;
  logic [511:0] head_corrected;
  logic [7:0]   head_single;
  logic [7:0]   head_double;
  logic [7:0]   head_slot_hit;
  logic         head_match;
  logic [2:0]   head_slot;
  logic         check_clk;
  logic         check_valid_q;
  logic [7:0]   check_window_q;
  logic         check_half_q;
  logic [2:0]   check_slot_q;
  logic         check_match_q;
  logic [7:0]   check_double_q;
  logic         check_double;
  logic [7:0]   check_single_q;
  logic [511:0] check_data_q;
  logic         check_clean;
  logic         check_leave;
  logic         check_free;
  logic         retire;

  // SEND REGISTER
  logic         send_clk;
  logic         send_valid_q;
  logic [7:0]   send_window_q;
  logic         send_half_q;
  logic [2:0]   send_slot_q;
  logic [511:0] send_data_q;
  logic         send_free;
  logic         move;
  logic         claim;
  logic         claim_q;
  logic [3:0]   single_count;
  logic [3:0]   corrected_add_q;
  logic         uncorrected_add_q;

  // COMPLETION
  logic         done_valid_q;
  logic         done_error_q;
  logic [2:0]   done_slot_q;
  logic [7:0]   done_window_q;
  logic [5:0]   done_tag_q;
  logic [23:0]  done_handle_q;

  // SLOT STATE
  always_comb begin
    start_slot = 3'd0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (!slot_valid_q[slot]) begin
        start_slot = 3'(slot);
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      slot_failed[slot] = (state_q[slot][0] == FAILED) | (state_q[slot][1] == FAILED);
      slot_finished[slot] = slot_valid_q[slot]
                          & (state_q[slot][0] != OUT) & (state_q[slot][1] != OUT)
                          & (slot_failed[slot] | ((state_q[slot][0] == DONE) & (state_q[slot][1] == DONE)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= 8'b0;
    end else begin
      if (done_ack) begin
        slot_valid_q[done_slot_q] <= 1'b0;
      end
      if (start_valid) begin
        slot_valid_q[start_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      slot_window_q[start_slot] <= start_window;
      slot_handle_q[start_slot] <= start_handle;
      slot_tag_q[start_slot] <= start_tag;
    end
  end

  // Half states change on a start, a read sent, a beat retired from the
  // check register and a beat claimed from the send register. No two of
  // them meet on one half, since a half matches one beat per read.
  always_ff @(posedge clk) begin
    if (start_valid) begin
      state_q[start_slot][0] <= NEED;
      state_q[start_slot][1] <= NEED;
      retries_q[start_slot][0] <= 4'd0;
      retries_q[start_slot][1] <= 4'd0;
    end
    if (read_issue) begin
      state_q[read_slot][read_half] <= OUT;
    end
    if (claim) begin
      state_q[send_slot_q][send_half_q] <= DONE;
    end
    if (retire && check_double) begin
      if (retries_q[check_slot_q][check_half_q] < reread_limit) begin
        state_q[check_slot_q][check_half_q] <= NEED;
        retries_q[check_slot_q][check_half_q] <= retries_q[check_slot_q][check_half_q] + 4'd1;
      end else begin
        state_q[check_slot_q][check_half_q] <= FAILED;
      end
    end
  end

  // A read counts as answered once a beat for it enters the check
  // register, so a second beat for that half finds no read and is dropped.
  always_ff @(posedge clk) begin
    if (start_valid) begin
      answered_q[start_slot][0] <= 1'b0;
      answered_q[start_slot][1] <= 1'b0;
    end
    if (read_issue) begin
      answered_q[read_slot][read_half] <= 1'b0;
    end
    if (pop && head_match) begin
      answered_q[head_slot][head_half] <= 1'b1;
    end
  end

  // READ REQUESTS
  // Half 1 waits for the first read of half 0. A failed acquire sends no
  // more reads.
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      read_eligible[2*slot] = slot_valid_q[slot] & ~slot_failed[slot] & (state_q[slot][0] == NEED);
      read_eligible[2*slot+1] = slot_valid_q[slot] & ~slot_failed[slot] & (state_q[slot][1] == NEED)
                              & (state_q[slot][0] != NEED);
    end
  end

  always_comb begin
    read_slot = 3'd0;
    read_half = 1'b0;
    for (int index = 15; index >= 0; index--) begin
      if (read_eligible[index]) begin
        read_slot = 3'(index / 2);
        read_half = index[0];
      end
    end
  end

  assign read_issue = (|read_eligible) & (rd_credits_q != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
      rd_credit_in_q <= 1'b0;
      rd_credits_q <= 5'd16;
    end else begin
      rd_valid_q <= read_issue;
      rd_credit_in_q <= pm_rd_credit;
      rd_credits_q <= rd_credits_q + {4'b0, rd_credit_in_q} - {4'b0, read_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      rd_handle_q <= slot_handle_q[read_slot];
      rd_half_q <= read_half;
      rd_window_q <= slot_window_q[read_slot];
    end
  end

  // INTAKE REGISTER
  hc_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (pm_fill_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_window_q <= pm_fill_window;
    in_half_q <= pm_fill_half;
    in_data_q <= pm_fill_data;
    in_ecc_q <= pm_fill_ecc;
  end

  // The input register, two spill entries and the head register together
  // hold the four beats that packet memory may send on its fill credits. A
  // beat waits in the input register while the spill entries are full, and
  // no beat can follow it then.
  assign in_beat = {in_window_q, in_half_q, in_ecc_q, in_data_q};
  assign pop = head_valid_q & check_free;
  assign head_load = ~head_valid_q | pop;
  assign head_from_spill = head_load & (spill_count_q != 2'd0);
  assign head_from_input = head_load & (spill_count_q == 2'd0) & in_valid_q;
  assign spill_push = in_valid_q & ~head_from_input & (spill_count_q != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      head_valid_q <= 1'b0;
      spill_write_q <= 1'b0;
      spill_read_q <= 1'b0;
      spill_count_q <= 2'd0;
      fill_credit_q <= 1'b0;
    end else begin
      in_valid_q <= pm_fill_valid | (in_valid_q & ~head_from_input & ~spill_push);
      head_valid_q <= head_from_spill | head_from_input | (head_valid_q & ~pop);
      spill_write_q <= spill_write_q ^ spill_push;
      spill_read_q <= spill_read_q ^ head_from_spill;
      spill_count_q <= spill_count_q + {1'b0, spill_push} - {1'b0, head_from_spill};
      fill_credit_q <= pop;
    end
  end

  // SPILL ENTRIES
  for (genvar entry = 0; entry < 2; entry++) begin : g_spill
    logic         spill_clk;
    logic [584:0] beat_q;

    hc_clock_gate u_spill_gate (
      .clk         (clk),
      .enable      (spill_push && spill_write_q == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (spill_clk)
    );

    always_ff @(posedge spill_clk) begin
      beat_q <= in_beat;
    end

    assign spill_beat[entry] = beat_q;
  end

  // HEAD REGISTER
  // The decoders read this register directly. Its source is chosen from
  // the spill count and pointer alone, so a pop only opens its gate.
  hc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_spill | head_from_input),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (spill_count_q == 2'd0) begin
      head_beat_q <= in_beat;
    end else begin
      head_beat_q <= spill_beat[spill_read_q];
    end
  end

  // DECODERS
  assign {head_window, head_half, head_ecc, head_data} = head_beat_q;

  for (genvar word = 0; word < 8; word++) begin : g_word
    hc_secded_dec u_dec (
      .data      (head_data[64*word +: 64]),
      .check     (head_ecc[8*word +: 8]),
      .corrected (head_corrected[64*word +: 64]),
      .single_error (head_single[word]),
      .double_error (head_double[word])
    );
  end

  // A beat belongs to the acquire whose window it names and whose half
  // read is out and not yet answered. Other beats are dropped.
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      head_slot_hit[slot] = slot_valid_q[slot] & (slot_window_q[slot] == head_window)
                          & (state_q[slot][head_half] == OUT) & ~answered_q[slot][head_half];
    end
  end

  always_comb begin
    head_slot = 3'd0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (head_slot_hit[slot]) begin
        head_slot = 3'(slot);
      end
    end
  end

  assign head_match = |head_slot_hit;

  // CHECK REGISTER
  // The decoders end in this register. A clean beat moves on to the send
  // register, and a beat with a double error retires from here.
  // The word flags are combined here, a cycle after the decoders, because
  // the decoders sit beside their pins along the south edge.
  assign check_double = |check_double_q;
  assign check_clean = check_match_q & ~check_double;
  assign move = check_valid_q & check_clean & send_free;
  assign check_leave = check_valid_q & (~check_clean | send_free);
  assign check_free = ~check_valid_q | check_leave;
  assign retire = check_leave & check_match_q;

  hc_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_window_q <= head_window;
    check_half_q <= head_half;
    check_slot_q <= head_slot;
    check_match_q <= head_match;
    check_double_q <= head_double;
    check_single_q <= head_single;
    check_data_q <= head_corrected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid_q <= 1'b0;
    end else begin
      check_valid_q <= pop | (check_valid_q & ~check_leave);
    end
  end

  // SEND REGISTER
  // A clean beat claims its banks from here when the scheduler opens its
  // half. The claim is a flop decided from the two registers' flops alone,
  // because it fans out to all sixteen bank arbiters.
  assign claim = claim_q;
  assign send_free = ~send_valid_q | claim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid_q <= 1'b0;
      claim_q <= 1'b0;
    end else begin
      send_valid_q <= move | (send_valid_q & ~claim);
      claim_q <= move ? (check_half_q != claim_half) : (send_valid_q & ~claim & (send_half_q != claim_half));
    end
  end

  hc_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_window_q <= check_window_q;
    send_half_q <= check_half_q;
    send_slot_q <= check_slot_q;
    send_data_q <= check_data_q;
  end

  // ERROR COUNTS
  always_comb begin
    single_count = 4'd0;
    for (int word = 0; word < 8; word++) begin
      single_count = single_count + {3'b0, check_single_q[word]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_add_q <= 4'd0;
      uncorrected_add_q <= 1'b0;
    end else begin
      corrected_add_q <= (retire && !check_double) ? single_count : 4'd0;
      uncorrected_add_q <= retire & check_double;
    end
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
    end else if (done_ack) begin
      done_valid_q <= 1'b0;
    end else if (|slot_finished) begin
      done_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!done_valid_q) begin
      for (int slot = 7; slot >= 0; slot--) begin
        if (slot_finished[slot]) begin
          done_slot_q <= 3'(slot);
          done_error_q <= slot_failed[slot];
          done_window_q <= slot_window_q[slot];
          done_tag_q <= slot_tag_q[slot];
          done_handle_q <= slot_handle_q[slot];
        end
      end
    end
  end

  assign done_valid = done_valid_q;
  assign done_error = done_error_q;
  assign done_window = done_window_q;
  assign done_tag = done_tag_q;
  assign done_handle = done_handle_q;
  assign pm_rd_valid = rd_valid_q;
  assign pm_rd_handle = rd_handle_q;
  assign pm_rd_half = rd_half_q;
  assign pm_rd_window = rd_window_q;
  assign pm_fill_credit = fill_credit_q;
  assign fill_claim_valid = claim;
  assign fill_claim_half = send_half_q;
  assign fill_claim_window = send_window_q;
  assign fill_claim_data = send_data_q;
  assign corrected_add = corrected_add_q;
  assign uncorrected_add = uncorrected_add_q;
  assign read_credits = rd_credits_q;

endmodule
