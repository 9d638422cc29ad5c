// Thread port: request queue with every entry offered to the bank arbiters, and the response register.
module hc_thread_port #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [7:0]  req_window,
  input  logic [4:0]  req_offset,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_be,
  input  logic [5:0]  req_tag,

  // two allocation passes per cycle
  input  logic [15:0] bank_open_read,
  input  logic [15:0] bank_open_write,
  output logic [15:0] first_bank,        // one-hot, zero when nothing is eligible
  output logic        first_write,
  output logic [7:0]  first_window,
  input  logic        first_grant,
  input  logic [15:0] first_requested,   // banks asked for in the first pass
  output logic [15:0] second_bank,
  output logic        second_write,
  output logic [7:0]  second_window,
  input  logic        second_grant,

  // entry granted at the last edge, still held in its slot
  output logic        present_half,
  output logic [31:0] present_wdata,
  output logic [3:0]  present_be,

  output logic [15:0] response_select,   // one-hot bank whose response register holds this port's response
  input  logic [31:0] response_data,
  output logic        rsp_valid,
  output logic [5:0]  rsp_tag,
  output logic [31:0] rsp_data
);

  // QUEUE STATE
  logic [QUEUE_DEPTH-1:0]                  entry_valid;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] older;      // older[j][i]: entry j was taken before entry i
  logic [QUEUE_DEPTH-1:0]                  entry_write;
  logic [QUEUE_DEPTH-1:0][7:0]             entry_window;
  logic [QUEUE_DEPTH-1:0][4:0]             entry_offset;
  logic [QUEUE_DEPTH-1:0][31:0]            entry_wdata;
  logic [QUEUE_DEPTH-1:0][3:0]             entry_be;
  logic [QUEUE_DEPTH-1:0][5:0]             entry_tag;

  // ELIGIBILITY
  logic [QUEUE_DEPTH-1:0] blocked;
  logic [QUEUE_DEPTH-1:0] eligible;
  logic [QUEUE_DEPTH-1:0] eligible_second;
  logic [QUEUE_DEPTH-1:0] select_first;
  logic [QUEUE_DEPTH-1:0] select_second;

  // An entry never passes an older entry of this port to the same bank.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (j != i && entry_valid[j] && older[j][i] && entry_offset[j][4:1] == entry_offset[i][4:1]) begin
          blocked[i] = 1'b1;
        end
      end
      if (entry_write[i]) begin
        eligible[i] = entry_valid[i] && !blocked[i] && bank_open_write[entry_offset[i][4:1]];
      end else begin
        eligible[i] = entry_valid[i] && !blocked[i] && bank_open_read[entry_offset[i][4:1]];
      end
      eligible_second[i] = eligible[i] && !first_requested[entry_offset[i][4:1]];
    end
  end

  // Oldest eligible entry of each pass
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      select_first[i] = eligible[i];
      select_second[i] = eligible_second[i];
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (j != i && eligible[j] && older[j][i]) begin
          select_first[i] = 1'b0;
        end
        if (j != i && eligible_second[j] && older[j][i]) begin
          select_second[i] = 1'b0;
        end
      end
    end
  end

  // NOMINATIONS
  always_comb begin
    first_bank    = '0;
    first_write   = 1'b0;
    first_window  = '0;
    second_bank   = '0;
    second_write  = 1'b0;
    second_window = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (select_first[i]) begin
        first_bank[entry_offset[i][4:1]] = 1'b1;
      end
      if (select_second[i]) begin
        second_bank[entry_offset[i][4:1]] = 1'b1;
      end
      first_write   = first_write | (select_first[i] & entry_write[i]);
      first_window  = first_window | ({8{select_first[i]}} & entry_window[i]);
      second_write  = second_write | (select_second[i] & entry_write[i]);
      second_window = second_window | ({8{select_second[i]}} & entry_window[i]);
    end
  end

  // ENQUEUE AND DEQUEUE
  logic                   accept;
  logic [QUEUE_DEPTH-1:0] free_slot;
  logic [QUEUE_DEPTH-1:0] leave;
  logic [QUEUE_DEPTH-1:0] valid_next;

  assign accept = req_valid && req_ready;
  assign leave  = (select_first & {QUEUE_DEPTH{first_grant}}) | (select_second & {QUEUE_DEPTH{second_grant}});

  // Lowest free slot
  always_comb begin
    free_slot = '0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_slot = '0;
        free_slot[i] = 1'b1;
      end
    end
  end

  assign valid_next = (entry_valid & ~leave) | (free_slot & {QUEUE_DEPTH{accept}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      req_ready <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      req_ready <= !(&valid_next);
    end
  end

  // The new entry becomes the youngest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else if (accept) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        for (int j = 0; j < QUEUE_DEPTH; j++) begin
          if (free_slot[i] && j != i) begin
            older[j][i] <= 1'b1;
            older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // ENTRY DATA
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic        write_q;
    logic [7:0]  window_q;
    logic [4:0]  offset_q;
    logic [31:0] wdata_q;
    logic [3:0]  be_q;
    logic [5:0]  tag_q;

    hc_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && free_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      write_q  <= req_write;
      window_q <= req_window;
      offset_q <= req_offset;
      wdata_q  <= req_wdata;
      be_q     <= req_be;
      tag_q    <= req_tag;
    end

    assign entry_write[i]  = write_q;
    assign entry_window[i] = window_q;
    assign entry_offset[i] = offset_q;
    assign entry_wdata[i]  = wdata_q;
    assign entry_be[i]     = be_q;
    assign entry_tag[i]    = tag_q;
  end

  // GRANTED ENTRY
  // A slot freed at the grant edge is refilled one edge later at the earliest, so its data
  // are still held in the cycle after the grant and cross to the banks from there.
  logic [QUEUE_DEPTH-1:0] granted_slot;

  always_ff @(posedge clk) begin
    granted_slot <= leave;
  end

  always_comb begin
    present_half  = 1'b0;
    present_wdata = '0;
    present_be    = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      present_half  = present_half | (granted_slot[i] & entry_offset[i][0]);
      present_wdata = present_wdata | ({32{granted_slot[i]}} & entry_wdata[i]);
      present_be    = present_be | ({4{granted_slot[i]}} & entry_be[i]);
    end
  end

  // GRANTED BANK AND TAG
  logic       granted;
  logic [3:0] granted_bank;
  logic [5:0] granted_tag;

  assign granted = first_grant || second_grant;

  always_comb begin
    granted_bank = '0;
    granted_tag  = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      granted_bank = granted_bank | ({4{leave[i]}} & entry_offset[i][4:1]);
      granted_tag  = granted_tag | ({6{leave[i]}} & entry_tag[i]);
    end
  end

  // RESPONSE TRACKING
  // Every access responds four cycles after its grant edge, so the port keeps the bank and the
  // tag itself and picks the bank's response register when it is due.
  logic [3:0]       track_valid;
  logic [3:0][3:0]  track_bank;
  logic [3:0][5:0]  track_tag;
  logic [3:0]       stage_load;
  logic [3:0][3:0]  stage_bank;
  logic [3:0][5:0]  stage_tag;

  assign stage_load = {track_valid[2:0], granted};
  assign stage_bank = {track_bank[2:0], granted_bank};
  assign stage_tag  = {track_tag[2:0], granted_tag};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid <= '0;
    end else begin
      track_valid <= stage_load;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_track
    logic       stage_clk;
    logic [3:0] bank_q;
    logic [5:0] tag_q;

    hc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      bank_q <= stage_bank[s];
      tag_q  <= stage_tag[s];
    end

    assign track_bank[s] = bank_q;
    assign track_tag[s]  = tag_q;
  end

  always_comb begin
    response_select = '0;
    response_select[track_bank[3]] = track_valid[3];
  end

  // RESPONSE REGISTER
  logic response_clk;

  hc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (track_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= track_valid[3];
    end
  end

  always_ff @(posedge response_clk) begin
    rsp_tag  <= track_tag[3];
    rsp_data <= response_data;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(first_grant && second_grant));
    end
  end

endmodule
