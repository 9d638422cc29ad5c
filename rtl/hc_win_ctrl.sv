// Window command port, free map, window state and directory.
module hc_win_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  // window command port
  input  logic         win_cmd_valid,
  output logic         win_cmd_ready,
  input  logic         win_cmd_release,
  input  logic [23:0]  win_cmd_handle,
  input  logic [7:0]   win_cmd_window,
  input  logic [5:0]   win_cmd_tag,
  output logic         win_rsp_valid,
  output logic         win_rsp_release,
  output logic [7:0]   win_rsp_window,
  output logic [5:0]   win_rsp_tag,
  output logic [1:0]   win_rsp_status,

  // fill
  output logic         fill_start_valid,
  output logic [7:0]   fill_start_window,
  output logic [23:0]  fill_start_handle,
  output logic [5:0]   fill_start_tag,
  input  logic         fill_done_valid,
  input  logic         fill_done_error,
  input  logic [7:0]   fill_done_window,
  input  logic [5:0]   fill_done_tag,
  input  logic [23:0]  fill_done_handle,
  output logic         fill_done_ack,

  // write-back
  output logic         wb_job_valid,
  output logic [7:0]   wb_job_window,
  output logic [23:0]  wb_job_handle,
  output logic [5:0]   wb_job_tag,
  output logic [1:0]   wb_job_dirty,
  input  logic [2:0]   wb_job_space,
  input  logic         wb_done_valid,
  input  logic [7:0]   wb_done_window,
  input  logic [5:0]   wb_done_tag,
  output logic         wb_done_ack,

  // thread writes granted by the banks
  input  logic [15:0]  write_grant_valid,
  input  logic [127:0] write_grant_window,

  // claim scheduler
  output logic         fill_half,
  output logic         wb_half_next,

  output logic [8:0]   free_windows
);

  localparam logic [1:0] OK      = 2'd0;
  localparam logic [1:0] FULL    = 2'd1;
  localparam logic [1:0] BAD     = 2'd2;
  localparam logic [1:0] ERROR   = 2'd3;
  localparam logic [3:0] FILLING = 4'd1;
  localparam logic [3:0] VALID   = 4'd2;

  // COMMAND QUEUE
  logic        head_valid_q;
  logic        head_release_q;
  logic [23:0] head_handle_q;
  logic [7:0]  head_window_q;
  logic [5:0]  head_tag_q;
  logic        next_valid_q;
  logic        next_release_q;
  logic [23:0] next_handle_q;
  logic [7:0]  next_window_q;
  logic [5:0]  next_tag_q;
  logic [1:0]  cmd_count_next;
  logic        ready_q;
  logic [3:0]  acquires_q;        // accepted and not yet answered
  logic [3:0]  acquires_next;
  logic        cmd_push;
  logic        head_take;
  logic        head_from_next;
  logic        head_from_input;
  logic        next_from_input;

  // ISSUE
  logic        wait_q;            // a completion lost the response port
  logic [1:0]  alloc_recent_q;     // allocations of the last two cycles
  logic        release_room;
  logic        issue;
  logic        alloc;
  logic        full;
  logic        dir_busy;
  logic        dir_valid_write;
  logic        dir_ce_q;
  logic        dir_we_q;
  logic [7:0]  dir_addr_q;
  logic [33:0] dir_wd_q;
  logic        acquire_answered;

  // LOWEST-FREE SEARCH
  logic [255:0] free_q;           // 1 = window free
  logic [255:0] free_next;
  logic [15:0]  group_any_q;
  logic [3:0]   group_low_q [16];
  logic         cand_valid_q;
  logic [7:0]   cand_window_q;
  logic         cand_valid_next;
  logic [7:0]   cand_window_next;
  logic [8:0]   free_count_q;

  // WINDOW STATE
  logic [255:0] held_q;
  logic [255:0] dirty_q [2];
  logic [15:0]  grant_valid_q;
  logic [7:0]   grant_window_q [16];
  logic [255:0] dirty_set [2];

  // RELEASE CHECK
  logic         a_valid_q;        // directory access stage
  logic         a_release_q;
  logic [7:0]   a_window_q;
  logic [5:0]   a_tag_q;
  logic         r1_valid_q;
  logic         r1_release_q;
  logic [7:0]   r1_window_q;
  logic [5:0]   r1_tag_q;
  logic         r1_held;
  logic [33:0]  dir_read;
  logic         r2_valid_q;
  logic         r2_release_q;
  logic [7:0]   r2_window_q;
  logic [5:0]   r2_tag_q;
  logic         r2_ok_q;
  logic [1:0]   r2_dirty_q;
  logic [23:0]  r2_handle_q;
  logic         r2_pass;
  logic         r2_dirty;

  // RESPONSES
  logic         rsp_cmd;
  logic [1:0]   rsp_cmd_status;
  logic         grant_wb;
  logic         grant_fill;
  logic         prefer_fill_q;
  logic         free_en;
  logic [7:0]   free_window;
  logic         rsp_valid_q;
  logic         rsp_release_q;
  logic [7:0]   rsp_window_q;
  logic [5:0]   rsp_tag_q;
  logic [1:0]   rsp_status_q;
  logic         start_valid_q;
  logic [7:0]   start_window_q;
  logic [23:0]  start_handle_q;
  logic [5:0]   start_tag_q;

  // COMMAND QUEUE
  // Two places: the head, which the issue logic reads straight from its
  // flops, and the next command behind it.
  assign cmd_push = win_cmd_valid & ready_q;
  assign head_take = ~head_valid_q | issue;
  assign head_from_next = head_take & next_valid_q;
  assign head_from_input = head_take & ~next_valid_q & cmd_push;
  assign next_from_input = cmd_push & ~head_from_input;

  assign cmd_count_next = {1'b0, head_valid_q} + {1'b0, next_valid_q} + {1'b0, cmd_push} - {1'b0, issue};
  assign acquires_next = acquires_q + {3'b0, cmd_push & ~win_cmd_release} - {3'b0, acquire_answered};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
      acquires_q <= 4'd0;
      ready_q <= 1'b0;
    end else begin
      head_valid_q <= head_from_next | head_from_input | (head_valid_q & ~issue);
      next_valid_q <= next_from_input | (next_valid_q & ~head_from_next);
      acquires_q <= acquires_next;
      ready_q <= (cmd_count_next != 2'd2) && (acquires_next != 4'd8);
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_next || head_from_input) begin
      head_release_q <= next_valid_q ? next_release_q : win_cmd_release;
      head_handle_q <= next_valid_q ? next_handle_q : win_cmd_handle;
      head_window_q <= next_valid_q ? next_window_q : win_cmd_window;
      head_tag_q <= next_valid_q ? next_tag_q : win_cmd_tag;
    end
    if (next_from_input) begin
      next_release_q <= win_cmd_release;
      next_handle_q <= win_cmd_handle;
      next_window_q <= win_cmd_window;
      next_tag_q <= win_cmd_tag;
    end
  end

  // ISSUE
  // A release needs a write-back job entry for itself and for every release
  // still ahead of it in the check.
  assign release_room = ({1'b0, wb_job_space} > ({3'b0, a_valid_q & a_release_q} + {3'b0, r1_valid_q & r1_release_q}
                                                 + {3'b0, r2_valid_q & r2_release_q}));

  // The search result lags an allocation by two cycles, so acquires issue at
  // most every third cycle.
  assign issue = head_valid_q & ~wait_q & (head_release_q ? release_room : ~(|alloc_recent_q));
  assign alloc = issue & ~head_release_q & cand_valid_q;
  assign full = issue & ~head_release_q & ~cand_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_recent_q <= 2'b00;
    end else begin
      alloc_recent_q <= {alloc_recent_q[0], alloc};
    end
  end

  // DIRECTORY
  // An acquire writes FILLING and a release reads the owner. A fill that
  // completes writes VALID in a cycle in which no command uses the port.
  // The macro pins are driven from registers, because its clock is led.
  assign dir_busy = alloc | (issue & head_release_q);
  assign dir_valid_write = grant_fill & ~fill_done_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dir_ce_q <= 1'b0;
      dir_we_q <= 1'b0;
    end else begin
      dir_ce_q <= dir_busy | dir_valid_write;
      dir_we_q <= alloc | dir_valid_write;
    end
  end

  always_ff @(posedge clk) begin
    if (dir_busy || dir_valid_write) begin
      dir_addr_q <= dir_busy ? (head_release_q ? head_window_q : cand_window_q) : fill_done_window;
      dir_wd_q <= dir_busy ? {head_handle_q, head_tag_q, FILLING} : {fill_done_handle, fill_done_tag, VALID};
    end
  end

  hc_sram_dir u_dir (
    .clk     (clk),
    .ce_in   (dir_ce_q),
    .we_in   (dir_we_q),
    .addr_in (dir_addr_q),
    .wd_in   (dir_wd_q),
    .rd_out  (dir_read)
  );

  // CLAIM SCHEDULER
  hc_claim_sched u_claim_sched (
    .clk            (clk),
    .rst_n          (rst_n),
    .fill_half      (fill_half),
    .wb_half_next   (wb_half_next)
  );

  // FILL START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid_q <= 1'b0;
    end else begin
      start_valid_q <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      start_window_q <= cand_window_q;
      start_handle_q <= head_handle_q;
      start_tag_q <= head_tag_q;
    end
  end

  // FREE MAP
  always_comb begin
    free_next = free_q;
    if (alloc) begin
      free_next[cand_window_q] = 1'b0;
    end
    if (free_en) begin
      free_next[free_window] = 1'b1;
    end
    if (!rst_n) begin
      free_next = '1;
    end
  end

  always_ff @(posedge clk) begin
    free_q <= free_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count_q <= 9'd256;
    end else begin
      free_count_q <= free_count_q + {8'b0, free_en} - {8'b0, alloc};
    end
  end

  // LOWEST-FREE SEARCH
  // First stage: lowest free window of each group of 16.
  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      group_any_q[group] <= |free_q[16*group +: 16];
      group_low_q[group] <= 4'd0;
      for (int index = 15; index >= 0; index--) begin
        if (free_q[16*group + index]) begin
          group_low_q[group] <= 4'(index);
        end
      end
    end
  end

  // Second stage: lowest group with a free window.
  always_comb begin
    cand_valid_next = |group_any_q;
    cand_window_next = 8'd0;
    for (int group = 15; group >= 0; group--) begin
      if (group_any_q[group]) begin
        cand_window_next = {4'(group), group_low_q[group]};
      end
    end
  end

  always_ff @(posedge clk) begin
    cand_valid_q <= cand_valid_next;
    cand_window_q <= cand_window_next;
  end

  // DIRTY BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= 16'b0;
    end else begin
      grant_valid_q <= write_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 16; bank++) begin
      grant_window_q[bank] <= write_grant_window[8*bank +: 8];
    end
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      dirty_set[half] = '0;
      for (int bank = 8*half; bank < 8*half + 8; bank++) begin
        if (grant_valid_q[bank]) begin
          dirty_set[half][grant_window_q[bank]] = 1'b1;
        end
      end
    end
  end

  // The dirty bits need no reset: an acquire clears both bits of its window.
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      for (int window = 0; window < 256; window++) begin
        if (alloc && cand_window_q == 8'(window)) begin
          dirty_q[half][window] <= 1'b0;
        end else if (dirty_set[half][window]) begin
          dirty_q[half][window] <= 1'b1;
        end
      end
    end
  end

  // HELD FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
    end else begin
      if (grant_fill && !fill_done_error) begin
        held_q[fill_done_window] <= 1'b1;
      end
      if (r2_pass) begin
        held_q[r2_window_q] <= 1'b0;
      end
    end
  end

  // RELEASE CHECK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
      r1_valid_q <= 1'b0;
    end else begin
      a_valid_q <= issue & (head_release_q | full);
      r1_valid_q <= a_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      a_release_q <= head_release_q;
      a_window_q <= head_release_q ? head_window_q : 8'd0;
      a_tag_q <= head_tag_q;
    end
    if (a_valid_q) begin
      r1_release_q <= a_release_q;
      r1_window_q <= a_window_q;
      r1_tag_q <= a_tag_q;
    end
  end

  // A release passing now clears the held flag that the next one reads.
  assign r1_held = held_q[r1_window_q] & ~(r2_pass & (r2_window_q == r1_window_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid_q <= 1'b0;
    end else begin
      r2_valid_q <= r1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_valid_q) begin
      r2_release_q <= r1_release_q;
      r2_window_q <= r1_window_q;
      r2_tag_q <= r1_tag_q;
      r2_ok_q <= r1_held & ~free_q[r1_window_q] & (dir_read[9:4] == r1_tag_q);
      r2_dirty_q <= {dirty_q[1][r1_window_q], dirty_q[0][r1_window_q]};
    end
    if (r1_valid_q && r1_release_q) begin
      r2_handle_q <= dir_read[33:10];
    end
  end

  assign r2_pass = r2_valid_q & r2_release_q & r2_ok_q;
  assign r2_dirty = |r2_dirty_q;

  assign wb_job_valid = r2_pass & r2_dirty;
  assign wb_job_window = r2_window_q;
  assign wb_job_handle = r2_handle_q;
  assign wb_job_tag = r2_tag_q;
  assign wb_job_dirty = r2_dirty_q;

  // RESPONSE ARBITER
  // Command answers come first. A completion that loses the response port,
  // or a fill that loses the directory port, stops new commands until the
  // check stages have drained.
  assign rsp_cmd = r2_valid_q & ~(r2_pass & r2_dirty);
  assign rsp_cmd_status = !r2_release_q ? FULL : (r2_pass ? OK : BAD);
  assign grant_wb = ~rsp_cmd & wb_done_valid & (~fill_done_valid | ~prefer_fill_q);
  assign grant_fill = ~rsp_cmd & fill_done_valid & ~grant_wb & (fill_done_error | ~dir_busy);
  assign acquire_answered = (rsp_cmd & ~r2_release_q) | grant_fill;

  assign free_en = (rsp_cmd & r2_pass) | grant_wb | (grant_fill & fill_done_error);
  assign free_window = grant_wb ? wb_done_window : (grant_fill ? fill_done_window : r2_window_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q <= 1'b0;
      prefer_fill_q <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      wait_q <= (rsp_cmd & (wb_done_valid | fill_done_valid)) | (dir_busy & fill_done_valid);
      if (grant_wb) begin
        prefer_fill_q <= 1'b1;
      end else if (grant_fill) begin
        prefer_fill_q <= 1'b0;
      end
      rsp_valid_q <= rsp_cmd | grant_wb | grant_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_cmd) begin
      rsp_release_q <= r2_release_q;
      rsp_window_q <= r2_window_q;
      rsp_tag_q <= r2_tag_q;
      rsp_status_q <= rsp_cmd_status;
    end else if (grant_wb) begin
      rsp_release_q <= 1'b1;
      rsp_window_q <= wb_done_window;
      rsp_tag_q <= wb_done_tag;
      rsp_status_q <= OK;
    end else if (grant_fill) begin
      rsp_release_q <= 1'b0;
      rsp_window_q <= fill_done_window;
      rsp_tag_q <= fill_done_tag;
      rsp_status_q <= fill_done_error ? ERROR : OK;
    end
  end

  assign win_cmd_ready = ready_q;
  assign win_rsp_valid = rsp_valid_q;
  assign win_rsp_release = rsp_release_q;
  assign win_rsp_window = rsp_window_q;
  assign win_rsp_tag = rsp_tag_q;
  assign win_rsp_status = rsp_status_q;
  assign fill_start_valid = start_valid_q;
  assign fill_start_window = start_window_q;
  assign fill_start_handle = start_handle_q;
  assign fill_start_tag = start_tag_q;
  assign fill_done_ack = grant_fill;
  assign wb_done_ack = grant_wb;
  assign free_windows = free_count_q;

endmodule
