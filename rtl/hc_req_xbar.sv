// Bank arbiters, pending-entry accounting and the per-bank granted-request register.
module hc_req_xbar #(
  parameter int PEND_DEPTH = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // PORT REQUESTS
  input  logic [7:0][15:0]  read_request,
  input  logic [7:0][15:0]  write_request,
  output logic [7:0][15:0]  bank_grant,
  input  logic [7:0][15:0]  accepted_bank,

  // data of the entries granted at the last edge
  input  logic [7:0][7:0]   present_window,
  input  logic [7:0]        present_half,
  input  logic [7:0][31:0]  present_wdata,
  input  logic [7:0][3:0]   present_be,

  // bank halves taken by claims in this cycle
  input  logic [1:0]        claimed_half,

  // GRANTED REQUESTS
  output logic [15:0]       request_valid,
  output logic [15:0]       request_write,
  output logic [15:0]       request_drain,
  output logic [15:0][7:0]  request_window,
  output logic [15:0]       request_half,
  output logic [15:0][31:0] request_wdata,
  output logic [15:0][3:0]  request_be,
  output logic [15:0][1:0]  request_index
);

  logic [15:0][7:0] thread_taken;    // thread_taken[b][p], in the cycle of the transfer to the bank

  for (genvar b = 0; b < 16; b++) begin : g_bank

    // CLAIM
    // A claim takes the bank slot of the pick in stage 1, which is dropped. Its port is not passed
    // over in the claim's cycle, and the pointer has not moved past it, so it comes first again.
    logic claim;

    assign claim = claimed_half[b / 8];

    // PICK REGISTERS
    // Stage 1 holds the pick while the port chooses among its picks, stage 2 while the bank learns
    // whether its pick was taken and the data cross.
    logic       pick_thread_q;
    logic       pick_write_q;
    logic       pick_drain_q;
    logic       pick_drain_ready_q;
    logic [7:0] pick_port_q;
    logic [1:0] pick_drain_index_q;
    logic       pick_keep_q;           // the round-robin pointer stays for a write held by the count

    logic       thread_q;
    logic       write_q;
    logic       drain_q;
    logic       drain_ready_q;
    logic [7:0] port_q;
    logic [1:0] drain_index_q;

    logic       pick_live;
    logic       pick_drain_live;

    assign pick_live       = pick_thread_q && !claim;
    assign pick_drain_live = pick_drain_q && !claim;

    always_comb begin
      for (int p = 0; p < 8; p++) begin
        bank_grant[p][b] = pick_thread_q && pick_port_q[p];
      end
    end

    // PICK TAKEN OR TURNED INTO A DRAIN
    // A port may be picked by several banks and takes only one. A bank learns two cycles after
    // its pick whether it was taken, and a pick that was not taken becomes a drain of the entry
    // chosen in the pick's cycle, as a drain granted in that slot would have been.
    logic taken;
    logic thread_valid;
    logic convert;

    always_comb begin
      taken = 1'b0;
      for (int p = 0; p < 8; p++) begin
        thread_taken[b][p] = thread_q && port_q[p] && accepted_bank[p][b];
        taken = taken | (port_q[p] & accepted_bank[p][b]);
      end
    end

    assign thread_valid = thread_q && taken;
    assign convert      = thread_q && !taken && drain_ready_q;

    // TRANSFER TO THE BANK
    logic [7:0]  window_select;
    logic        half_select;
    logic [31:0] wdata_select;
    logic [3:0]  be_select;

    always_comb begin
      window_select = '0;
      half_select   = 1'b0;
      wdata_select  = '0;
      be_select     = '0;
      for (int p = 0; p < 8; p++) begin
        window_select = window_select | ({8{port_q[p]}} & present_window[p]);
        half_select   = half_select | (port_q[p] & present_half[p]);
        wdata_select  = wdata_select | ({32{port_q[p]}} & present_wdata[p]);
        be_select     = be_select | ({4{port_q[p]}} & present_be[p]);
      end
    end

    // PENDING-ENTRY SHADOW
    // An entry is taken when a missing write reaches stage 2 taken, and freed when a drain leaves
    // stage 1 without a claim or a pick not taken turns into a drain.
    logic [PEND_DEPTH-1:0]                 shadow_valid;
    logic [PEND_DEPTH-1:0][7:0]            shadow_window;
    logic [PEND_DEPTH-1:0][PEND_DEPTH-1:0] shadow_older;   // shadow_older[j][i]: entry j taken before entry i

    logic                  stage_write;
    logic [PEND_DEPTH-1:0] stage_match;
    logic                  stage_hit;
    logic [1:0]            hit_index;
    logic [1:0]            free_index;
    logic                  take_entry;
    logic [1:0]            write_index;

    assign stage_write = thread_valid && write_q;

    always_comb begin
      hit_index = '0;
      free_index = '0;
      for (int i = PEND_DEPTH - 1; i >= 0; i--) begin
        stage_match[i] = stage_write && shadow_valid[i] && shadow_window[i] == window_select;
        if (stage_match[i]) begin
          hit_index = 2'(i);
        end
        if (!shadow_valid[i]) begin
          free_index = 2'(i);
        end
      end
    end

    assign stage_hit   = |stage_match;
    assign take_entry  = stage_write && !stage_hit;
    assign write_index = stage_hit ? hit_index : free_index;

    // OPEN BANKS
    // The writes in both stages count as taking an entry, since neither is known to hit in time
    // for the pick, except a write that a claim takes back in this cycle. Counted, or holding back
    // the drain choice, that write kept itself from being picked again in the claim's cycle, and
    // with a claim in every second cycle it was never served. A full buffer drains first when it
    // has an entry that can be drained.
    logic       held_write;            // write in stage 1 that goes on to stage 2
    logic [2:0] occupied;
    logic       full;
    logic       drain_first;
    logic [PEND_DEPTH-1:0] drain_held;   // entries that a pick going on from stage 1 may still drain

    assign held_write = pick_thread_q && pick_write_q && !claim;

    always_comb begin
      occupied = 3'(thread_q && write_q) + 3'(held_write);
      for (int i = 0; i < PEND_DEPTH; i++) begin
        occupied = occupied + 3'(shadow_valid[i]);
        drain_held[i] = (pick_drain_q || (pick_thread_q && pick_drain_ready_q)) && !claim && pick_drain_index_q == 2'(i);
      end
    end

    assign full        = occupied >= 3'(PEND_DEPTH);
    assign drain_first = full && (|(shadow_valid & ~drain_held)) && !held_write;

    // DRAIN CHOICE
    // The write in stage 2 is still in B during a drain's A, so its entry waits. The write in
    // stage 1 has no address at the bank yet, so no drain is chosen behind it.
    logic [PEND_DEPTH-1:0] drainable;
    logic [PEND_DEPTH-1:0] drain_pick;
    logic                  drain_any;
    logic [1:0]            drain_index;

    always_comb begin
      drain_index = '0;
      for (int i = 0; i < PEND_DEPTH; i++) begin
        drainable[i] = shadow_valid[i] && !stage_match[i] && !(convert && drain_index_q == 2'(i)) && !drain_held[i];
      end
      for (int i = 0; i < PEND_DEPTH; i++) begin
        drain_pick[i] = drainable[i];
        for (int j = 0; j < PEND_DEPTH; j++) begin
          if (j != i && drainable[j] && shadow_older[j][i]) begin
            drain_pick[i] = 1'b0;
          end
        end
        if (drain_pick[i]) begin
          drain_index = 2'(i);
        end
      end
    end

    assign drain_any = (|drainable) && !held_write;

    // ROUND ROBIN OVER PORTS
    // The port picked in the last cycle still shows the same entry, so it is passed over unless a
    // claim took that pick back. The
    // pointer moves past a pick when it leaves stage 1, except when the first port from the pointer
    // offered a write that the count held back. That write then comes first once an entry is free,
    // where moving on would let the other writers take every freed entry ahead of it.
    logic [7:0] offers;
    logic [7:0] requests;
    logic [7:0] priority_mask;     // ports after the last one picked
    logic [7:0] masked;
    logic [7:0] pick;
    logic [7:0] first_offer;
    logic       keep;
    logic       picked;
    logic       drain_grant;
    logic       picked_write;

    always_comb begin
      for (int p = 0; p < 8; p++) begin
        offers[p]   = (read_request[p][b] || write_request[p][b]) && !(pick_live && pick_port_q[p]);
        requests[p] = offers[p] && ((read_request[p][b] && !drain_first) || (write_request[p][b] && !full));
      end
    end

    assign masked = requests & priority_mask;

    always_comb begin
      pick = '0;
      first_offer = '0;
      for (int p = 7; p >= 0; p--) begin
        if (masked[p] || (masked == '0 && requests[p])) begin
          pick = '0;
          pick[p] = 1'b1;
        end
        if ((offers[p] && priority_mask[p]) || ((offers & priority_mask) == '0 && offers[p])) begin
          first_offer = '0;
          first_offer[p] = 1'b1;
        end
      end
    end

    always_comb begin
      keep = 1'b0;
      for (int p = 0; p < 8; p++) begin
        keep = keep | (first_offer[p] & write_request[p][b] & full);
      end
    end

    always_comb begin
      picked_write = 1'b0;
      for (int p = 0; p < 8; p++) begin
        picked_write = picked_write | (pick[p] & write_request[p][b]);
      end
    end

    assign picked      = |requests;
    assign drain_grant = !picked && drain_any;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_mask <= '0;
      end else if (pick_live && !pick_keep_q) begin
        for (int p = 0; p < 8; p++) begin
          priority_mask[p] <= |(pick_port_q & 8'((1 << p) - 1));
        end
      end
    end

    // SHADOW UPDATE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shadow_valid <= '0;
        shadow_older <= '0;
      end else begin
        for (int i = 0; i < PEND_DEPTH; i++) begin
          if (take_entry && free_index == 2'(i)) begin
            shadow_valid[i] <= 1'b1;
            for (int j = 0; j < PEND_DEPTH; j++) begin
              if (j != i) begin
                shadow_older[j][i] <= 1'b1;
                shadow_older[i][j] <= 1'b0;
              end
            end
          end else if ((pick_drain_live && pick_drain_index_q == 2'(i)) || (convert && drain_index_q == 2'(i))) begin
            shadow_valid[i] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < PEND_DEPTH; i++) begin
        if (take_entry && free_index == 2'(i)) begin
          shadow_window[i] <= window_select;
        end
      end
    end

    // STAGE LOADS
    logic pick_clk;
    logic request_clk;

    hc_clock_gate u_pick_gate (
      .clk         (clk),
      .enable      (picked),
      .test_enable (scan_en),
      .gated_clk   (pick_clk)
    );

    hc_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (pick_live),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pick_thread_q <= 1'b0;
        pick_write_q <= 1'b0;
        pick_drain_q <= 1'b0;
        thread_q <= 1'b0;
        write_q <= 1'b0;
        drain_q <= 1'b0;
      end else begin
        pick_thread_q <= picked;
        pick_write_q <= picked && picked_write;
        pick_drain_q <= drain_grant;
        thread_q <= pick_live;
        write_q <= pick_live && pick_write_q;
        drain_q <= pick_drain_live;
      end
    end

    always_ff @(posedge clk) begin
      pick_drain_index_q <= drain_index;
      pick_drain_ready_q <= drain_any;
      pick_keep_q <= keep;
      drain_index_q <= pick_drain_index_q;
      drain_ready_q <= pick_drain_ready_q;
    end

    always_ff @(posedge pick_clk) begin
      pick_port_q <= pick;
    end

    always_ff @(posedge request_clk) begin
      port_q <= pick_port_q;
    end

    assign request_valid[b]  = thread_valid || drain_q || convert;
    assign request_write[b]  = stage_write;
    assign request_drain[b]  = drain_q || convert;
    assign request_window[b] = window_select;
    assign request_half[b]   = half_select;
    assign request_wdata[b]  = wdata_select;
    assign request_be[b]     = be_select;
    assign request_index[b]  = (drain_q || convert) ? drain_index_q : write_index;

    // CHECKS
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(take_entry && &shadow_valid));
        assert (!(drain_q && thread_q));
        assert (!(pick_drain_q && pick_thread_q));
      end
    end

  end

  // At most one grant per port per cycle
  logic [7:0][15:0] grant_by_port;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int b = 0; b < 16; b++) begin
        grant_by_port[p][b] = thread_taken[b][p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 8; p++) begin
        assert ((grant_by_port[p] & (grant_by_port[p] - 16'd1)) == '0);
      end
    end
  end

endmodule
