// Bank arbiters, pending-entry accounting and the per-bank granted-request register.
module hc_req_xbar #(
  parameter int PEND_DEPTH = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // PORT NOMINATIONS
  output logic [15:0]       bank_open_read,
  output logic [15:0]       bank_open_write,
  input  logic [7:0][15:0]  first_bank,
  input  logic [7:0]        first_write,
  input  logic [7:0][7:0]   first_window,
  output logic [7:0]        first_grant,
  output logic [15:0]       first_requested,
  input  logic [7:0][15:0]  second_bank,
  input  logic [7:0]        second_write,
  input  logic [7:0][7:0]   second_window,
  output logic [7:0]        second_grant,

  // data of the entries granted at the last edge
  input  logic [7:0]        present_half,
  input  logic [7:0][31:0]  present_wdata,
  input  logic [7:0][3:0]   present_be,

  // CLAIMS
  // A claim takes its banks in the cycle in which it is valid.
  input  logic              fill_claim_valid,
  input  logic              fill_claim_half,
  input  logic              wb_claim_valid,
  input  logic              wb_claim_half,

  // GRANTED REQUESTS
  output logic [15:0]       request_valid,
  output logic [15:0]       request_write,
  output logic [15:0]       request_drain,
  output logic [15:0][7:0]  request_window,
  output logic [15:0]       request_half,
  output logic [15:0][31:0] request_wdata,
  output logic [15:0][3:0]  request_be,
  output logic [15:0][1:0]  request_index,

  output logic [15:0]       write_grant_valid,
  output logic [15:0][7:0]  write_grant_window
);

  // Round robin: the first request at or after the port that follows the last grant.
  function automatic logic [7:0] round_robin(input logic [7:0] requests, input logic [7:0] priority_mask);
    logic [7:0] masked;
    logic [7:0] pick;
    masked = requests & priority_mask;
    pick = '0;
    for (int p = 7; p >= 0; p--) begin
      if (masked[p] || (masked == '0 && requests[p])) begin
        pick = '0;
        pick[p] = 1'b1;
      end
    end
    return pick;
  endfunction

  logic [15:0][7:0] grant_first;    // grant_first[b][p]
  logic [15:0][7:0] grant_second;

  // FIRST-PASS RESULT PER PORT
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      first_grant[p] = 1'b0;
      second_grant[p] = 1'b0;
      for (int b = 0; b < 16; b++) begin
        first_grant[p] = first_grant[p] | grant_first[b][p];
        second_grant[p] = second_grant[p] | grant_second[b][p];
      end
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_bank

    // CLAIM
    logic claim;

    assign claim = (fill_claim_valid && fill_claim_half == (b >= 8)) || (wb_claim_valid && wb_claim_half == (b >= 8));

    // STAGE 1 REGISTER
    logic        valid_q;
    logic        write_q;
    logic        drain_q;
    logic [7:0]  window_q;
    logic [7:0]  port_q;
    logic [1:0]  drain_index_q;

    // PENDING-ENTRY SHADOW
    // An entry is taken when a missing write is granted and freed when its drain is granted.
    // The address compare of a granted write is made from the stage 1 register in the next
    // cycle, and that cycle's decisions already count the entry it takes.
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
    logic [PEND_DEPTH-1:0] taken;

    assign stage_write = valid_q && write_q;

    always_comb begin
      hit_index = '0;
      free_index = '0;
      for (int i = PEND_DEPTH - 1; i >= 0; i--) begin
        stage_match[i] = shadow_valid[i] && shadow_window[i] == window_q;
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

    always_comb begin
      for (int i = 0; i < PEND_DEPTH; i++) begin
        taken[i] = shadow_valid[i] || (take_entry && free_index == 2'(i));
      end
    end

    // DRAIN CHOICE
    // The write granted in the last slot is still in B during a drain's A, so its entry waits.
    logic                  full;
    logic [PEND_DEPTH-1:0] drainable;
    logic [PEND_DEPTH-1:0] drain_pick;
    logic                  drain_any;
    logic [1:0]            drain_index;
    logic                  drain_first;

    assign full = &taken;

    always_comb begin
      drain_index = '0;
      for (int i = 0; i < PEND_DEPTH; i++) begin
        drainable[i] = shadow_valid[i] && !(stage_write && write_index == 2'(i));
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

    assign drain_any   = |drainable;
    assign drain_first = full && drain_any;

    // With the buffer full and nothing drainable (PEND_DEPTH 1 only), writes wait one slot
    // rather than be checked for a hit.
    assign bank_open_read[b]  = !claim && !drain_first;
    assign bank_open_write[b] = !claim && !full;

    // ARBITRATION
    // The second pass offers the banks that nobody asked for in the first pass to the ports
    // that lost there.
    logic [7:0] priority_mask;     // ports after the last one granted
    logic [7:0] requests_first;
    logic [7:0] requests_second;
    logic       thread_grant;
    logic       drain_grant;
    logic [7:0] grant;

    always_comb begin
      for (int p = 0; p < 8; p++) begin
        requests_first[p] = first_bank[p][b];
        requests_second[p] = second_bank[p][b] && !first_grant[p];
      end
    end

    assign first_requested[b] = |requests_first;
    assign grant_first[b]     = round_robin(requests_first, priority_mask);
    assign grant_second[b]    = round_robin(requests_second, priority_mask);
    assign grant              = grant_first[b] | grant_second[b];
    assign thread_grant       = |requests_first || |requests_second;
    assign drain_grant        = !claim && !thread_grant && drain_any;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_mask <= '0;
      end else if (thread_grant) begin
        for (int p = 0; p < 8; p++) begin
          priority_mask[p] <= |(grant & 8'((1 << p) - 1));
        end
      end
    end

    // GRANTED WRITE AND WINDOW
    logic       granted_write;
    logic [7:0] granted_window;

    always_comb begin
      granted_write  = 1'b0;
      granted_window = '0;
      for (int p = 0; p < 8; p++) begin
        granted_write  = granted_write | (grant_first[b][p] & first_write[p]) | (grant_second[b][p] & second_write[p]);
        granted_window = granted_window | ({8{grant_first[b][p]}} & first_window[p]) | ({8{grant_second[b][p]}} & second_window[p]);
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
          end else if (drain_grant && drain_index == 2'(i)) begin
            shadow_valid[i] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < PEND_DEPTH; i++) begin
        if (take_entry && free_index == 2'(i)) begin
          shadow_window[i] <= window_q;
        end
      end
    end

    // STAGE 1 REGISTER
    logic request_clk;

    hc_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (thread_grant || drain_grant),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        write_q <= 1'b0;
        drain_q <= 1'b0;
      end else begin
        valid_q <= thread_grant || drain_grant;
        write_q <= thread_grant && granted_write;
        drain_q <= drain_grant;
      end
    end

    always_ff @(posedge request_clk) begin
      window_q      <= granted_window;
      port_q        <= grant;
      drain_index_q <= drain_index;
    end

    // TRANSFER TO THE BANK
    logic        half_select;
    logic [31:0] wdata_select;
    logic [3:0]  be_select;

    always_comb begin
      half_select  = 1'b0;
      wdata_select = '0;
      be_select    = '0;
      for (int p = 0; p < 8; p++) begin
        half_select  = half_select | (port_q[p] & present_half[p]);
        wdata_select = wdata_select | ({32{port_q[p]}} & present_wdata[p]);
        be_select    = be_select | ({4{port_q[p]}} & present_be[p]);
      end
    end

    assign request_valid[b]  = valid_q;
    assign request_write[b]  = write_q;
    assign request_drain[b]  = drain_q;
    assign request_window[b] = window_q;
    assign request_half[b]   = half_select;
    assign request_wdata[b]  = wdata_select;
    assign request_be[b]     = be_select;
    assign request_index[b]  = drain_q ? drain_index_q : write_index;

    assign write_grant_valid[b]  = stage_write;
    assign write_grant_window[b] = window_q;

    // CHECKS
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(stage_write && !stage_hit && &shadow_valid));
        assert (!(thread_grant && claim));
      end
    end

  end

  // At most one grant per port per cycle
  logic [7:0][15:0] grant_by_port;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int b = 0; b < 16; b++) begin
        grant_by_port[p][b] = grant_first[b][p] || grant_second[b][p];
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
