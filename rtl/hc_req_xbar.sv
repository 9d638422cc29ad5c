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

  logic [15:0][7:0] thread_taken;    // thread_taken[b][p], in the cycle after the grant edge

  for (genvar b = 0; b < 16; b++) begin : g_bank

    // CLAIM
    logic claim;

    assign claim = claimed_half[b / 8];

    // STAGE 1 REGISTER
    logic       thread_q;
    logic       write_q;
    logic       drain_q;
    logic       drain_ready_q;
    logic [7:0] port_q;
    logic [1:0] drain_index_q;

    // PICK TAKEN OR TURNED INTO A DRAIN
    // A port may be picked by several banks and takes only one. A bank learns in the next
    // cycle whether its pick was taken, and a pick that was not taken becomes a drain of the
    // entry chosen in the pick's cycle, as a drain granted in that slot would have been.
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
    // An entry is taken when a missing write is granted and freed when its drain is granted.
    // The address of a granted write arrives in the next cycle with its data, so that cycle
    // counts the write as taking an entry, and the compare settles the entry at its end.
    logic [PEND_DEPTH-1:0]                 shadow_valid;
    logic [PEND_DEPTH-1:0][7:0]            shadow_window;
    logic [PEND_DEPTH-1:0][PEND_DEPTH-1:0] shadow_older;   // shadow_older[j][i]: entry j taken before entry i

    logic                  stage_write;
    logic [PEND_DEPTH-1:0] stage_match;
    logic                  stage_hit;
    logic [1:0]            hit_index;
    logic [1:0]            free_index;
    logic [PEND_DEPTH-1:0] free_slot;
    logic                  take_entry;
    logic [1:0]            write_index;

    assign stage_write = thread_valid && write_q;

    always_comb begin
      hit_index = '0;
      free_index = '0;
      free_slot = '0;
      for (int i = PEND_DEPTH - 1; i >= 0; i--) begin
        stage_match[i] = stage_write && shadow_valid[i] && shadow_window[i] == window_select;
        if (stage_match[i]) begin
          hit_index = 2'(i);
        end
        if (!shadow_valid[i]) begin
          free_index = 2'(i);
          free_slot = '0;
          free_slot[i] = 1'b1;
        end
      end
    end

    assign stage_hit   = |stage_match;
    assign take_entry  = stage_write && !stage_hit;
    assign write_index = stage_hit ? hit_index : free_index;

    // OPEN BANKS
    // A full buffer drains first. When the only entry counted is the one of the write in
    // stage 1 (PEND_DEPTH 1), reads pass and writes wait a slot rather than be checked for a hit.
    logic full;
    logic drain_first;

    assign full        = &(shadow_valid | (free_slot & {PEND_DEPTH{thread_q && write_q}}));
    assign drain_first = full && (|shadow_valid);

    // DRAIN CHOICE
    // The write granted in the last slot is still in B during a drain's A, so its entry waits.
    logic [PEND_DEPTH-1:0] drainable;
    logic [PEND_DEPTH-1:0] drain_pick;
    logic                  drain_any;
    logic [1:0]            drain_index;

    always_comb begin
      drain_index = '0;
      for (int i = 0; i < PEND_DEPTH; i++) begin
        drainable[i] = shadow_valid[i] && !stage_match[i] && !(convert && drain_index_q == 2'(i));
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

    assign drain_any = |drainable;

    // ROUND ROBIN OVER PORTS
    // The pointer moves past the port picked. A claim arrives late in the cycle, so it voids
    // the pick rather than mask the requests, and the ports see the claims themselves.
    logic [7:0] requests;
    logic [7:0] priority_mask;     // ports after the last one picked
    logic [7:0] masked;
    logic [7:0] pick;
    logic       picked;
    logic       drain_grant;
    logic       picked_write;

    always_comb begin
      for (int p = 0; p < 8; p++) begin
        requests[p] = (read_request[p][b] && !drain_first) || (write_request[p][b] && !full);
      end
    end

    assign masked = requests & priority_mask;

    always_comb begin
      pick = '0;
      for (int p = 7; p >= 0; p--) begin
        if (masked[p] || (masked == '0 && requests[p])) begin
          pick = '0;
          pick[p] = 1'b1;
        end
      end
    end

    always_comb begin
      picked_write = 1'b0;
      for (int p = 0; p < 8; p++) begin
        bank_grant[p][b] = pick[p];
        picked_write = picked_write | (pick[p] & write_request[p][b]);
      end
    end

    assign picked      = !claim && (|requests);
    assign drain_grant = !claim && !(|requests) && drain_any;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_mask <= '0;
      end else if (picked) begin
        for (int p = 0; p < 8; p++) begin
          priority_mask[p] <= |(pick & 8'((1 << p) - 1));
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
          end else if ((drain_grant && drain_index == 2'(i)) || (convert && drain_index_q == 2'(i))) begin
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

    // STAGE 1 LOAD
    logic request_clk;

    hc_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (picked),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        thread_q <= 1'b0;
        write_q <= 1'b0;
        drain_q <= 1'b0;
      end else begin
        thread_q <= picked;
        write_q <= picked && picked_write;
        drain_q <= drain_grant;
      end
    end

    always_ff @(posedge clk) begin
      drain_index_q <= drain_index;
      drain_ready_q <= drain_any;
    end

    always_ff @(posedge request_clk) begin
      port_q <= pick;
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
