// Thread access path: eight thread ports, the request crossbar, sixteen banks and the response crossbar.
module hc_access #(
  parameter int PEND_DEPTH = 2,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // THREAD PORTS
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

  // FILL WRITE CLAIM
  input  logic         fill_claim_valid,
  input  logic         fill_claim_half,
  input  logic [7:0]   fill_claim_window,
  input  logic [511:0] fill_claim_data,

  // WRITE-BACK READ CLAIM
  // wb_data_valid is high in the fourth cycle after the cycle of the claim.
  input  logic         wb_claim_valid,
  input  logic         wb_claim_half,
  input  logic [7:0]   wb_claim_window,
  output logic         wb_data_valid,
  output logic [511:0] wb_data,

  // THREAD WRITES GRANTED
  // Valid while the write is in stage A, three cycles before its response.
  output logic [15:0]  write_grant_valid,
  output logic [127:0] write_grant_window
);

  // CLAIMED HALVES
  // A claim takes its banks in the cycle in which it is valid.
  logic [1:0] claimed_half;

  assign claimed_half[0] = (fill_claim_valid && !fill_claim_half) || (wb_claim_valid && !wb_claim_half);
  assign claimed_half[1] = (fill_claim_valid && fill_claim_half) || (wb_claim_valid && wb_claim_half);

  // PORTS
  logic [7:0][15:0] read_request;
  logic [7:0][15:0] write_request;
  logic [7:0][15:0] bank_grant;
  logic [7:0][15:0] accepted_bank;
  logic [7:0][7:0]  present_window;
  logic [7:0]       present_half;
  logic [7:0][31:0] present_wdata;
  logic [7:0][3:0]  present_be;
  logic [7:0][15:0] response_select;
  logic [7:0][31:0] port_data;

  for (genvar p = 0; p < 8; p++) begin : g_port
    hc_thread_port #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_port (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .req_valid       (thr_req_valid[p]),
      .req_ready       (thr_req_ready[p]),
      .req_write       (thr_req_write[p]),
      .req_window      (thr_req_window[8*p +: 8]),
      .req_offset      (thr_req_offset[5*p +: 5]),
      .req_wdata       (thr_req_wdata[32*p +: 32]),
      .req_be          (thr_req_be[4*p +: 4]),
      .req_tag         (thr_req_tag[6*p +: 6]),
      .read_request    (read_request[p]),
      .write_request   (write_request[p]),
      .bank_grant      (bank_grant[p]),
      .claimed_half    (claimed_half),
      .accepted_bank   (accepted_bank[p]),
      .present_window  (present_window[p]),
      .present_half    (present_half[p]),
      .present_wdata   (present_wdata[p]),
      .present_be      (present_be[p]),
      .response_select (response_select[p]),
      .response_data   (port_data[p]),
      .rsp_valid       (thr_rsp_valid[p]),
      .rsp_tag         (thr_rsp_tag[6*p +: 6]),
      .rsp_data        (thr_rsp_data[32*p +: 32])
    );
  end

  // REQUEST CROSSBAR
  logic [15:0]       request_valid;
  logic [15:0]       request_write;
  logic [15:0]       request_drain;
  logic [15:0][7:0]  request_window;
  logic [15:0]       request_half;
  logic [15:0][31:0] request_wdata;
  logic [15:0][3:0]  request_be;
  logic [15:0][1:0]  request_index;

  hc_req_xbar #(
    .PEND_DEPTH (PEND_DEPTH)
  ) u_req_xbar (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .read_request     (read_request),
    .write_request    (write_request),
    .bank_grant       (bank_grant),
    .accepted_bank    (accepted_bank),
    .present_window   (present_window),
    .present_half     (present_half),
    .present_wdata    (present_wdata),
    .present_be       (present_be),
    .claimed_half     (claimed_half),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_drain    (request_drain),
    .request_window   (request_window),
    .request_half     (request_half),
    .request_wdata    (request_wdata),
    .request_be       (request_be),
    .request_index    (request_index)
  );

  // BANKS
  logic [15:0]       response_writeback;
  logic [15:0][63:0] response_data;
  logic [15:0][31:0] response_low;

  for (genvar b = 0; b < 16; b++) begin : g_bank
    hc_bank #(
      .PEND_DEPTH (PEND_DEPTH)
    ) u_bank (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .request_valid      (request_valid[b]),
      .request_write      (request_write[b]),
      .request_drain      (request_drain[b]),
      .request_window     (request_window[b]),
      .request_half       (request_half[b]),
      .request_wdata      (request_wdata[b]),
      .request_be         (request_be[b]),
      .request_index      (request_index[b]),
      .fill_valid         (fill_claim_valid && fill_claim_half == (b >= 8)),
      .fill_window        (fill_claim_window),
      .fill_word          (fill_claim_data[64*(b%8) +: 64]),
      .writeback_valid    (wb_claim_valid && wb_claim_half == (b >= 8)),
      .writeback_window   (wb_claim_window),
      .response_writeback (response_writeback[b]),
      .response_data      (response_data[b]),
      .write_grant_valid  (write_grant_valid[b]),
      .write_grant_window (write_grant_window[8*b +: 8])
    );

    assign response_low[b] = response_data[b][31:0];
  end

  // RESPONSE CROSSBAR
  hc_rsp_xbar u_rsp_xbar (
    .response_select (response_select),
    .bank_data       (response_low),
    .port_data       (port_data)
  );

  // WRITE-BACK DATA
  // Word k comes from bank k or bank 8+k, whichever read it for the claim.
  assign wb_data_valid = response_writeback[0] || response_writeback[8];

  for (genvar k = 0; k < 8; k++) begin : g_wb_word
    assign wb_data[64*k +: 64] = ({64{response_writeback[k]}} & response_data[k])
                               | ({64{response_writeback[8+k]}} & response_data[8+k]);
  end

endmodule
