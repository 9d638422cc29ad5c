// Bank pipeline: request register, SRAM, pending writes, forwarding and read-modify-write merge.
module hc_bank #(
  parameter int PEND_DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // granted thread request or drain, from the request crossbar
  input  logic        request_valid,
  input  logic        request_write,
  input  logic        request_drain,
  input  logic [7:0]  request_window,
  input  logic        request_half,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_be,
  input  logic [1:0]  request_index,

  // claims of this bank, taken in the cycle they are valid
  input  logic        fill_valid,
  input  logic [7:0]  fill_window,
  input  logic [63:0] fill_word,
  input  logic        writeback_valid,
  input  logic [7:0]  writeback_window,

  output logic        response_writeback,
  output logic [63:0] response_data,

  // thread write in stage A, for the dirty bits
  output logic        write_grant_valid,
  output logic [7:0]  write_grant_window
);

  // CLAIM REGISTER
  // Fill data come from the south edge straight into the bank column.
  logic        claim_fill;
  logic        claim_writeback;
  logic [7:0]  claim_window;
  logic [63:0] claim_word;
  logic        claim_clk;

  hc_clock_gate u_claim_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (claim_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_fill <= 1'b0;
      claim_writeback <= 1'b0;
    end else begin
      claim_fill <= fill_valid;
      claim_writeback <= writeback_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid || writeback_valid) begin
      claim_window <= fill_valid ? fill_window : writeback_window;
    end
  end

  always_ff @(posedge claim_clk) begin
    claim_word <= fill_word;
  end

  // STAGE A REGISTER
  logic        a_read;
  logic        a_write;
  logic        a_fill;
  logic        a_writeback;
  logic        a_drain;
  logic [7:0]  a_window;
  logic        a_half;
  logic [63:0] a_data;
  logic [3:0]  a_be;
  logic [1:0]  a_index;
  logic        a_load;
  logic        a_clk;

  assign a_load = request_valid || claim_fill || claim_writeback;

  hc_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (a_load),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_read <= 1'b0;
      a_write <= 1'b0;
      a_fill <= 1'b0;
      a_writeback <= 1'b0;
      a_drain <= 1'b0;
    end else begin
      a_read <= request_valid && !request_write && !request_drain;
      a_write <= request_valid && request_write;
      a_fill <= claim_fill;
      a_writeback <= claim_writeback;
      a_drain <= request_valid && request_drain;
    end
  end

  // Write data are copied to both halves so that the merge needs no shift.
  always_ff @(posedge a_clk) begin
    a_window <= (claim_fill || claim_writeback) ? claim_window : request_window;
    a_half   <= request_half;
    a_data   <= claim_fill ? claim_word : {request_wdata, request_wdata};
    a_be     <= request_be;
    a_index  <= request_index;
  end

  assign write_grant_valid  = a_write;
  assign write_grant_window = a_window;

  // PENDING ENTRIES
  logic [PEND_DEPTH-1:0]        entry_valid;
  logic [PEND_DEPTH-1:0][7:0]   entry_window;
  logic [PEND_DEPTH-1:0][63:0]  entry_data;

  // STAGE B REGISTER
  logic        b_read;
  logic        b_write;
  logic        b_writeback;
  logic [7:0]  b_window;
  logic        b_half;
  logic [31:0] b_wdata;
  logic [3:0]  b_be;
  logic [1:0]  b_index;
  logic        b_hit;
  logic [1:0]  b_hit_index;

  // STAGE A
  logic                  drain_valid;
  logic [7:0]            drain_window;
  logic [63:0]           drain_data;
  logic                  drain_cancel;
  logic                  drain_go;
  logic [PEND_DEPTH-1:0] entry_match;
  logic                  bypass_match;
  logic                  forward_hit;
  logic [1:0]            forward_index;
  logic                  sram_ce;
  logic                  sram_we;
  logic [7:0]            sram_addr;
  logic [63:0]           sram_wd;
  logic [63:0]           sram_rd;

  always_comb begin
    drain_valid  = 1'b0;
    drain_window = '0;
    drain_data   = '0;
    for (int i = 0; i < PEND_DEPTH; i++) begin
      if (a_index == 2'(i)) begin
        drain_valid  = entry_valid[i];
        drain_window = entry_window[i];
        drain_data   = entry_data[i];
      end
    end
  end

  // A drain is dropped when a fill has cleared its entry or the write in B still updates it.
  assign drain_cancel = !drain_valid || (b_write && b_index == a_index);
  assign drain_go     = a_drain && !drain_cancel;

  assign bypass_match = b_write && b_window == a_window;

  always_comb begin
    forward_index = '0;
    for (int i = 0; i < PEND_DEPTH; i++) begin
      entry_match[i] = entry_valid[i] && entry_window[i] == a_window;
      if (entry_match[i]) begin
        forward_index = 2'(i);
      end
    end
    if (bypass_match) begin
      forward_index = b_index;
    end
  end

  assign forward_hit = bypass_match || (|entry_match);

  assign sram_ce   = a_read || a_write || a_writeback || a_fill || drain_go;
  assign sram_we   = a_fill || drain_go;
  assign sram_addr = a_drain ? drain_window : a_window;
  assign sram_wd   = a_fill ? a_data : drain_data;

  hc_sram_bank u_sram (
    .clk     (clk),
    .ce_in   (sram_ce),
    .we_in   (sram_we),
    .addr_in (sram_addr),
    .wd_in   (sram_wd),
    .rd_out  (sram_rd)
  );

  logic b_load;
  logic b_clk;

  assign b_load = a_read || a_write || a_writeback;

  hc_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (b_load),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_read <= 1'b0;
      b_write <= 1'b0;
      b_writeback <= 1'b0;
    end else begin
      b_read <= a_read;
      b_write <= a_write;
      b_writeback <= a_writeback;
    end
  end

  always_ff @(posedge b_clk) begin
    b_window    <= a_window;
    b_half      <= a_half;
    b_wdata     <= a_data[31:0];
    b_be        <= a_be;
    b_index     <= a_index;
    b_hit       <= forward_hit;
    b_hit_index <= forward_index;
  end

  // STAGE B
  // The entry that a hit points to already holds the result of the write that was in B
  // one cycle earlier, so the bypass and the pending entry share one forwarding mux.
  logic [63:0] forward_data;
  logic [63:0] base_word;
  logic [7:0]  byte_enable;
  logic [63:0] merged_word;
  logic        update_block;

  always_comb begin
    forward_data = '0;
    for (int i = 0; i < PEND_DEPTH; i++) begin
      if (b_hit_index == 2'(i)) begin
        forward_data = entry_data[i];
      end
    end
  end

  assign base_word   = b_hit ? forward_data : sram_rd;
  assign byte_enable = b_half ? {b_be, 4'b0000} : {4'b0000, b_be};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      merged_word[8*k +: 8] = byte_enable[k] ? b_wdata[8*(k%4) +: 8] : base_word[8*k +: 8];
    end
  end

  // A fill in A removes the stale write of the previous owner that is finishing in B.
  assign update_block = a_fill && bypass_match;

  // ENTRY UPDATE
  for (genvar i = 0; i < PEND_DEPTH; i++) begin : g_entry
    logic        update;
    logic        release_entry;
    logic        entry_clk;
    logic        valid_q;
    logic [7:0]  window_q;
    logic [63:0] data_q;

    assign update        = b_write && !update_block && b_index == 2'(i);
    assign release_entry = (a_fill && entry_match[i]) || (drain_go && a_index == 2'(i));

    hc_clock_gate u_gate (
      .clk         (clk),
      .enable      (update),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (update) begin
        valid_q <= 1'b1;
      end else if (release_entry) begin
        valid_q <= 1'b0;
      end
    end

    always_ff @(posedge entry_clk) begin
      window_q <= b_window;
      data_q   <= merged_word;
    end

    assign entry_valid[i]  = valid_q;
    assign entry_window[i] = window_q;
    assign entry_data[i]   = data_q;
  end

  // RESPONSE REGISTER
  logic response_clk;

  hc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (b_read || b_write || b_writeback),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_writeback <= 1'b0;
    end else begin
      response_writeback <= b_writeback;
    end
  end

  // A thread read returns its half in the low word, a write returns 0.
  always_ff @(posedge response_clk) begin
    response_data[63:32] <= base_word[63:32];
    if (b_writeback) begin
      response_data[31:0] <= base_word[31:0];
    end else if (b_read) begin
      response_data[31:0] <= b_half ? base_word[63:32] : base_word[31:0];
    end else begin
      response_data[31:0] <= '0;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < PEND_DEPTH; i++) begin
        for (int j = i + 1; j < PEND_DEPTH; j++) begin
          assert (!(entry_valid[i] && entry_valid[j] && entry_window[i] == entry_window[j]));
        end
      end
      for (int i = 0; i < PEND_DEPTH; i++) begin
        if (b_write && b_index == 2'(i)) begin
          assert (!entry_valid[i] || entry_window[i] == b_window);
        end
      end
      assert (!(b_write && b_hit && b_hit_index != b_index));
      assert (!((a_write || a_drain) && a_index >= 2'(PEND_DEPTH)));
    end
  end

endmodule
