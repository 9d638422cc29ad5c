// Header-cache slice: thread access, window control, fill, write-back, registers and ring.
module estuary_hc #(
  parameter int PEND_DEPTH = 2
) (
  // clock, reset, test
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         rst_csr_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // thread requests and responses
  input  logic [7:0]   thr_req_valid,
  output logic [7:0]   thr_req_ready,
  input  logic [7:0]   thr_req_write,
  input  logic [63:0]  thr_req_window,
  input  logic [39:0]  thr_req_offset,
  input  logic [255:0] thr_req_wdata,
  input  logic [31:0]  thr_req_be,
  input  logic [47:0]  thr_req_tag,
  output logic [7:0]   thr_rsp_valid,
  output logic [47:0]  thr_rsp_tag,
  output logic [255:0] thr_rsp_data,

  // window commands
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

  // fill reads
  output logic         pm_rd_valid,
  output logic [23:0]  pm_rd_handle,
  output logic         pm_rd_half,
  output logic [7:0]   pm_rd_window,
  input  logic         pm_rd_credit,

  // write-backs
  output logic         pm_wr_valid,
  output logic [23:0]  pm_wr_handle,
  output logic         pm_wr_half,
  output logic [511:0] pm_wr_data,
  output logic [63:0]  pm_wr_ecc,
  input  logic         pm_wr_credit,

  // fill data
  input  logic         pm_fill_valid,
  input  logic [7:0]   pm_fill_window,
  input  logic         pm_fill_half,
  input  logic [511:0] pm_fill_data,
  input  logic [63:0]  pm_fill_ecc,
  output logic         pm_fill_credit,

  // packet ring
  input  logic         ring_in_valid,
  input  logic [543:0] ring_in_data,
  output logic         ring_out_valid,
  output logic [543:0] ring_out_data,

  // register port
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [7:0]   csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [7:0]   csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_irq,
  output logic         csr_phase
);

  // CLOCKS AND RESETS
  logic         csr_clk;
  logic         csr_cycle_first;
  logic         core_rst_n;
  logic         csr_rst_n;
  logic         phase_rst_n;

  // CLAIMS
  logic         fill_half;
  logic         wb_half_next;
  logic         fill_claim_valid;
  logic         fill_claim_half;
  logic [7:0]   fill_claim_window;
  logic [511:0] fill_claim_data;
  logic         wb_claim_valid;
  logic         wb_claim_half;
  logic [7:0]   wb_claim_window;
  logic         wb_data_valid;
  logic [511:0] wb_data;
  logic [15:0]  write_grant_valid;
  logic [127:0] write_grant_window;

  // WINDOW CONTROL
  logic         fill_start_valid;
  logic [7:0]   fill_start_window;
  logic [23:0]  fill_start_handle;
  logic [5:0]   fill_start_tag;
  logic         fill_done_valid;
  logic         fill_done_error;
  logic [7:0]   fill_done_window;
  logic [5:0]   fill_done_tag;
  logic [23:0]  fill_done_handle;
  logic         fill_done_ack;
  logic         wb_job_valid;
  logic [7:0]   wb_job_window;
  logic [23:0]  wb_job_handle;
  logic [5:0]   wb_job_tag;
  logic [1:0]   wb_job_dirty;
  logic [2:0]   wb_job_space;
  logic         wb_done_valid;
  logic [7:0]   wb_done_window;
  logic [5:0]   wb_done_tag;
  logic         wb_done_ack;

  // REGISTERS AND COUNTS
  logic [3:0]   reread_limit;
  logic         clear_corrected;
  logic         clear_uncorrected;
  logic [1:0]   clear_overflow;
  logic [8:0]   free_windows;
  logic [4:0]   read_credits;
  logic [4:0]   write_credits;
  logic [3:0]   corrected_add;
  logic         uncorrected_add;
  logic [7:0]   corrected_count;
  logic [7:0]   uncorrected_count;
  logic [1:0]   overflow;

  // RING
  logic         ring_mid_valid;
  logic [543:0] ring_mid_data;

  hc_clkrst u_clkrst (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .rst_csr_n       (rst_csr_n),
    .test_mode       (test_mode),
    .csr_clk         (csr_clk),
    .csr_cycle_first (csr_cycle_first),
    .core_rst_n      (core_rst_n),
    .csr_rst_n       (csr_rst_n),
    .phase_rst_n     (phase_rst_n)
  );

  hc_access #(
    .PEND_DEPTH (PEND_DEPTH)
  ) u_access (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .thr_req_valid      (thr_req_valid),
    .thr_req_ready      (thr_req_ready),
    .thr_req_write      (thr_req_write),
    .thr_req_window     (thr_req_window),
    .thr_req_offset     (thr_req_offset),
    .thr_req_wdata      (thr_req_wdata),
    .thr_req_be         (thr_req_be),
    .thr_req_tag        (thr_req_tag),
    .thr_rsp_valid      (thr_rsp_valid),
    .thr_rsp_tag        (thr_rsp_tag),
    .thr_rsp_data       (thr_rsp_data),
    .fill_claim_valid   (fill_claim_valid),
    .fill_claim_half    (fill_claim_half),
    .fill_claim_window  (fill_claim_window),
    .fill_claim_data    (fill_claim_data),
    .wb_claim_valid     (wb_claim_valid),
    .wb_claim_half      (wb_claim_half),
    .wb_claim_window    (wb_claim_window),
    .wb_data_valid      (wb_data_valid),
    .wb_data            (wb_data),
    .write_grant_valid  (write_grant_valid),
    .write_grant_window (write_grant_window)
  );

  hc_win_ctrl u_win_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .win_cmd_valid      (win_cmd_valid),
    .win_cmd_ready      (win_cmd_ready),
    .win_cmd_release    (win_cmd_release),
    .win_cmd_handle     (win_cmd_handle),
    .win_cmd_window     (win_cmd_window),
    .win_cmd_tag        (win_cmd_tag),
    .win_rsp_valid      (win_rsp_valid),
    .win_rsp_release    (win_rsp_release),
    .win_rsp_window     (win_rsp_window),
    .win_rsp_tag        (win_rsp_tag),
    .win_rsp_status     (win_rsp_status),
    .fill_start_valid   (fill_start_valid),
    .fill_start_window  (fill_start_window),
    .fill_start_handle  (fill_start_handle),
    .fill_start_tag     (fill_start_tag),
    .fill_done_valid    (fill_done_valid),
    .fill_done_error    (fill_done_error),
    .fill_done_window   (fill_done_window),
    .fill_done_tag      (fill_done_tag),
    .fill_done_handle   (fill_done_handle),
    .fill_done_ack      (fill_done_ack),
    .wb_job_valid       (wb_job_valid),
    .wb_job_window      (wb_job_window),
    .wb_job_handle      (wb_job_handle),
    .wb_job_tag         (wb_job_tag),
    .wb_job_dirty       (wb_job_dirty),
    .wb_job_space       (wb_job_space),
    .wb_done_valid      (wb_done_valid),
    .wb_done_window     (wb_done_window),
    .wb_done_tag        (wb_done_tag),
    .wb_done_ack        (wb_done_ack),
    .write_grant_valid  (write_grant_valid),
    .write_grant_window (write_grant_window),
    .fill_half          (fill_half),
    .wb_half_next       (wb_half_next),
    .free_windows       (free_windows)
  );

  hc_fill u_fill (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .reread_limit      (reread_limit),
    .start_valid       (fill_start_valid),
    .start_window      (fill_start_window),
    .start_handle      (fill_start_handle),
    .start_tag         (fill_start_tag),
    .done_valid        (fill_done_valid),
    .done_error        (fill_done_error),
    .done_window       (fill_done_window),
    .done_tag          (fill_done_tag),
    .done_handle       (fill_done_handle),
    .done_ack          (fill_done_ack),
    .pm_rd_valid       (pm_rd_valid),
    .pm_rd_handle      (pm_rd_handle),
    .pm_rd_half        (pm_rd_half),
    .pm_rd_window      (pm_rd_window),
    .pm_rd_credit      (pm_rd_credit),
    .pm_fill_valid     (pm_fill_valid),
    .pm_fill_window    (pm_fill_window),
    .pm_fill_half      (pm_fill_half),
    .pm_fill_data      (pm_fill_data),
    .pm_fill_ecc       (pm_fill_ecc),
    .pm_fill_credit    (pm_fill_credit),
    .claim_half        (fill_half),
    .fill_claim_valid  (fill_claim_valid),
    .fill_claim_half   (fill_claim_half),
    .fill_claim_window (fill_claim_window),
    .fill_claim_data   (fill_claim_data),
    .corrected_add     (corrected_add),
    .uncorrected_add   (uncorrected_add),
    .read_credits      (read_credits)
  );

  hc_wb u_wb (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .job_valid       (wb_job_valid),
    .job_window      (wb_job_window),
    .job_handle      (wb_job_handle),
    .job_tag         (wb_job_tag),
    .job_dirty       (wb_job_dirty),
    .job_space       (wb_job_space),
    .done_valid      (wb_done_valid),
    .done_window     (wb_done_window),
    .done_tag        (wb_done_tag),
    .done_ack        (wb_done_ack),
    .claim_half_next (wb_half_next),
    .wb_claim_valid  (wb_claim_valid),
    .wb_claim_half   (wb_claim_half),
    .wb_claim_window (wb_claim_window),
    .wb_data_valid   (wb_data_valid),
    .wb_data         (wb_data),
    .pm_wr_valid     (pm_wr_valid),
    .pm_wr_handle    (pm_wr_handle),
    .pm_wr_half      (pm_wr_half),
    .pm_wr_data      (pm_wr_data),
    .pm_wr_ecc       (pm_wr_ecc),
    .pm_wr_credit    (pm_wr_credit),
    .write_credits   (write_credits)
  );

  hc_err_count u_err_count (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .csr_cycle_first   (csr_cycle_first),
    .corrected_add     (corrected_add),
    .uncorrected_add   (uncorrected_add),
    .clear_corrected   (clear_corrected),
    .clear_uncorrected (clear_uncorrected),
    .clear_overflow    (clear_overflow),
    .corrected_count   (corrected_count),
    .uncorrected_count (uncorrected_count),
    .overflow          (overflow)
  );

  hc_csr u_csr (
    .csr_clk           (csr_clk),
    .rst_n             (csr_rst_n),
    .phase_rst_n       (phase_rst_n),
    .core_rst_n        (core_rst_n),
    .csr_awvalid       (csr_awvalid),
    .csr_awready       (csr_awready),
    .csr_awaddr        (csr_awaddr),
    .csr_wvalid        (csr_wvalid),
    .csr_wready        (csr_wready),
    .csr_wdata         (csr_wdata),
    .csr_wstrb         (csr_wstrb),
    .csr_bvalid        (csr_bvalid),
    .csr_bready        (csr_bready),
    .csr_bresp         (csr_bresp),
    .csr_arvalid       (csr_arvalid),
    .csr_arready       (csr_arready),
    .csr_araddr        (csr_araddr),
    .csr_rvalid        (csr_rvalid),
    .csr_rready        (csr_rready),
    .csr_rdata         (csr_rdata),
    .csr_rresp         (csr_rresp),
    .csr_irq           (csr_irq),
    .csr_phase         (csr_phase),
    .reread_limit      (reread_limit),
    .clear_corrected   (clear_corrected),
    .clear_uncorrected (clear_uncorrected),
    .clear_overflow    (clear_overflow),
    .free_windows      (free_windows),
    .read_credits      (read_credits),
    .write_credits     (write_credits),
    .corrected_count   (corrected_count),
    .uncorrected_count (uncorrected_count),
    .overflow          (overflow)
  );

  hc_ring_station u_ring_west (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_mid_valid),
    .out_data  (ring_mid_data)
  );

  hc_ring_station u_ring_east (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (ring_mid_valid),
    .in_data   (ring_mid_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // The scan chains are inserted in the layout, which connects scan_in.
  assign scan_out = 16'b0;

endmodule
