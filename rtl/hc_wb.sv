// Write-back of dirty window halves to packet memory.
module hc_wb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // releases from the window controller
  input  logic         job_valid,
  input  logic [7:0]   job_window,
  input  logic [23:0]  job_handle,
  input  logic [5:0]   job_tag,
  input  logic [1:0]   job_dirty,
  output logic [2:0]   job_space,
  output logic         done_valid,
  output logic [7:0]   done_window,
  output logic [5:0]   done_tag,
  input  logic         done_ack,

  // bank claims
  input  logic         claim_half_next,
  output logic         wb_claim_valid,
  output logic         wb_claim_half,
  output logic [7:0]   wb_claim_window,
  input  logic         wb_data_valid,
  input  logic [511:0] wb_data,

  // packet memory
  output logic         pm_wr_valid,
  output logic [23:0]  pm_wr_handle,
  output logic         pm_wr_half,
  output logic [511:0] pm_wr_data,
  output logic [63:0]  pm_wr_ecc,
  input  logic         pm_wr_credit,

  output logic [4:0]   write_credits
);

  // JOB QUEUE
  logic [7:0]   job_window_q [4];
  logic [23:0]  job_handle_q [4];
  logic [5:0]   job_tag_q [4];
  logic [1:0]   job_dirty_q [4];
  logic [1:0]   job_write_q;
  logic [1:0]   job_read_q;
  logic [2:0]   job_count_q;
  logic         job_pop;
  logic [1:0]   head_dirty;
  logic         head_last;

  // CLAIMS
  logic         claim_issue;
  logic         claim_q;
  logic         claim_half_q;
  logic [7:0]   claim_window_q;
  logic [23:0]  claim_handle_q;
  logic [5:0]   claim_tag_q;
  logic         claim_last_q;

  // BEATS AWAITING DATA
  logic [23:0]  data_handle_q [8];
  logic         data_half_q [8];
  logic [2:0]   data_write_q;
  logic [2:0]   data_read_q;
  logic [3:0]   data_count_q;

  // BEATS AWAITING CREDIT
  logic         credit_last_q [16];
  logic [7:0]   credit_window_q [16];
  logic [5:0]   credit_tag_q [16];
  logic [3:0]   credit_write_q;
  logic [3:0]   credit_read_q;
  logic [4:0]   credit_count_q;
  logic [4:0]   returned_q;         // credits back, entry not yet retired
  logic         credit_in_q;
  logic         credit_pop;
  logic [4:0]   credits_q;

  // ENCODE
  logic         beat_clk;
  logic         beat_valid_q;
  logic [23:0]  beat_handle_q;
  logic         beat_half_q;
  logic [511:0] beat_data_q;
  logic [63:0]  beat_ecc;
  logic         out_clk;
  logic         out_valid_q;
  logic [23:0]  out_handle_q;
  logic         out_half_q;
  logic [511:0] out_data_q;
  logic [63:0]  out_ecc_q;

  // COMPLETION
  logic         done_valid_q;
  logic [7:0]   done_window_q;
  logic [5:0]   done_tag_q;

  // JOB QUEUE
  assign head_dirty = job_dirty_q[job_read_q];
  assign head_last = ~head_dirty[~claim_half_next];
  assign job_pop = claim_issue & head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_write_q <= 2'd0;
      job_read_q <= 2'd0;
      job_count_q <= 3'd0;
    end else begin
      job_write_q <= job_write_q + {1'b0, job_valid};
      job_read_q <= job_read_q + {1'b0, job_pop};
      job_count_q <= job_count_q + {2'b0, job_valid} - {2'b0, job_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      job_window_q[job_write_q] <= job_window;
      job_handle_q[job_write_q] <= job_handle;
      job_tag_q[job_write_q] <= job_tag;
    end
    // A full queue takes no job, so the two never write one entry.
    if (claim_issue) begin
      job_dirty_q[job_read_q][claim_half_next] <= 1'b0;
    end
    if (job_valid) begin
      job_dirty_q[job_write_q] <= job_dirty;
    end
  end

  // CLAIMS
  // A claim waits for room to track its beat until the credit returns, so
  // every beat finds a write credit when it reaches the port. The claim in
  // the claim register is counted too, because it enters the lists one
  // cycle later.
  assign claim_issue = (job_count_q != 3'd0) & head_dirty[claim_half_next]
                     & ({1'b0, credit_count_q} + {5'b0, claim_q} < 6'd16)
                     & ({1'b0, data_count_q} + {4'b0, claim_q} < 5'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_q <= 1'b0;
    end else begin
      claim_q <= claim_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (claim_issue) begin
      claim_half_q <= claim_half_next;
      claim_window_q <= job_window_q[job_read_q];
      claim_handle_q <= job_handle_q[job_read_q];
      claim_tag_q <= job_tag_q[job_read_q];
      claim_last_q <= head_last;
    end
  end

  // BEATS AWAITING DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_write_q <= 3'd0;
      data_read_q <= 3'd0;
      data_count_q <= 4'd0;
    end else begin
      data_write_q <= data_write_q + {2'b0, claim_q};
      data_read_q <= data_read_q + {2'b0, wb_data_valid};
      data_count_q <= data_count_q + {3'b0, claim_q} - {3'b0, wb_data_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (claim_q) begin
      data_handle_q[data_write_q] <= claim_handle_q;
      data_half_q[data_write_q] <= claim_half_q;
    end
  end

  // ENCODE
  hc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (wb_data_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_handle_q <= data_handle_q[data_read_q];
    beat_half_q <= data_half_q[data_read_q];
    beat_data_q <= wb_data;
  end

  for (genvar word = 0; word < 8; word++) begin : g_word
    hc_secded_enc u_enc (
      .data  (beat_data_q[64*word +: 64]),
      .check (beat_ecc[8*word +: 8])
    );
  end

  hc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (beat_valid_q),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_handle_q <= beat_handle_q;
    out_half_q <= beat_half_q;
    out_data_q <= beat_data_q;
    out_ecc_q <= beat_ecc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= wb_data_valid;
      out_valid_q <= beat_valid_q;
    end
  end

  // WRITE CREDITS
  // Credits return in the order the beats were sent. The entry of a
  // release's last beat answers the release.
  assign credit_pop = (returned_q != 5'd0) & (~credit_last_q[credit_read_q] | ~done_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_write_q <= 4'd0;
      credit_read_q <= 4'd0;
      credit_count_q <= 5'd0;
      returned_q <= 5'd0;
      credit_in_q <= 1'b0;
      credits_q <= 5'd16;
    end else begin
      credit_write_q <= credit_write_q + {3'b0, claim_q};
      credit_read_q <= credit_read_q + {3'b0, credit_pop};
      credit_count_q <= credit_count_q + {4'b0, claim_q} - {4'b0, credit_pop};
      returned_q <= returned_q + {4'b0, credit_in_q} - {4'b0, credit_pop};
      credit_in_q <= pm_wr_credit;
      credits_q <= credits_q + {4'b0, credit_in_q} - {4'b0, out_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    if (claim_q) begin
      credit_last_q[credit_write_q] <= claim_last_q;
      credit_window_q[credit_write_q] <= claim_window_q;
      credit_tag_q[credit_write_q] <= claim_tag_q;
    end
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
    end else if (credit_pop && credit_last_q[credit_read_q]) begin
      done_valid_q <= 1'b1;
    end else if (done_ack) begin
      done_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (credit_pop && credit_last_q[credit_read_q]) begin
      done_window_q <= credit_window_q[credit_read_q];
      done_tag_q <= credit_tag_q[credit_read_q];
    end
  end

  assign job_space = 3'd4 - job_count_q;
  assign wb_claim_valid = claim_q;
  assign wb_claim_half = claim_half_q;
  assign wb_claim_window = claim_window_q;
  assign pm_wr_valid = out_valid_q;
  assign pm_wr_handle = out_handle_q;
  assign pm_wr_half = out_half_q;
  assign pm_wr_data = out_data_q;
  assign pm_wr_ecc = out_ecc_q;
  assign done_valid = done_valid_q;
  assign done_window = done_window_q;
  assign done_tag = done_tag_q;
  assign write_credits = credits_q;

endmodule
