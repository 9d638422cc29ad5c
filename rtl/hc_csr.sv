// AXI4-Lite register slave in the register clock domain.
module hc_csr (
  input  logic        csr_clk,
  input  logic        rst_n,              // register reset
  input  logic        phase_rst_n,
  input  logic        core_rst_n,

  // register port
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [7:0]  csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [7:0]  csr_araddr,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  output logic        csr_irq,
  output logic        csr_phase,

  // fields
  output logic [3:0]  reread_limit,
  output logic        clear_corrected,
  output logic        clear_uncorrected,
  output logic [1:0]  clear_overflow,
  input  logic [8:0]  free_windows,
  input  logic [4:0]  read_credits,
  input  logic [4:0]  write_credits,
  input  logic [7:0]  corrected_count,
  input  logic [7:0]  uncorrected_count,
  input  logic [1:0]  overflow
);

  localparam logic [5:0] ID_INDEX          = 6'h00;
  localparam logic [5:0] CONTROL_INDEX     = 6'h01;
  localparam logic [5:0] STATUS_INDEX      = 6'h02;
  localparam logic [5:0] CORRECTED_INDEX   = 6'h03;
  localparam logic [5:0] UNCORRECTED_INDEX = 6'h04;
  localparam logic [5:0] OVERFLOW_INDEX    = 6'h05;
  localparam logic [31:0] ID_VALUE         = 32'h4843_0001;
  localparam logic [1:0] OKAY              = 2'b00;
  localparam logic [1:0] SLVERR            = 2'b10;

  logic        core_up_q;
  logic        aw_held_q;
  logic [5:0]  aw_index_q;
  logic        w_held_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic [3:0]  limit_q;
  logic [1:0]  irq_enable_q;
  logic        clear_corrected_q;
  logic        clear_uncorrected_q;
  logic [1:0]  clear_overflow_q;
  logic        irq_q;
  logic        phase_q;

  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        write_now;
  logic [5:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_mapped;
  logic [5:0]  read_index;
  logic [31:0] read_value;
  logic        read_mapped;

  // CORE READINESS
  always_ff @(posedge csr_clk) begin
    if (!rst_n) begin
      core_up_q <= 1'b0;
    end else begin
      core_up_q <= core_rst_n;
    end
  end

  // HANDSHAKES
  assign csr_awready = core_up_q & ~aw_held_q & ~bvalid_q;
  assign csr_wready = core_up_q & ~w_held_q & ~bvalid_q;
  assign csr_arready = core_up_q & ~rvalid_q;

  assign aw_fire = csr_awvalid & csr_awready;
  assign w_fire = csr_wvalid & csr_wready;
  assign ar_fire = csr_arvalid & csr_arready;
  assign write_now = (aw_held_q | aw_fire) & (w_held_q | w_fire);

  assign write_index = aw_held_q ? aw_index_q : csr_awaddr[7:2];
  assign write_data = w_held_q ? wdata_q : csr_wdata;
  assign write_strobe = w_held_q ? wstrb_q : csr_wstrb;
  assign write_mapped = (write_index <= OVERFLOW_INDEX);

  // WRITE CHANNELS
  always_ff @(posedge csr_clk) begin
    if (!rst_n) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else if (write_now) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      bvalid_q <= 1'b1;
    end else begin
      if (aw_fire) begin
        aw_held_q <= 1'b1;
      end
      if (w_fire) begin
        w_held_q <= 1'b1;
      end
      if (csr_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge csr_clk) begin
    if (aw_fire) begin
      aw_index_q <= csr_awaddr[7:2];
    end
    if (w_fire) begin
      wdata_q <= csr_wdata;
      wstrb_q <= csr_wstrb;
    end
    if (write_now) begin
      bresp_q <= write_mapped ? OKAY : SLVERR;
    end
  end

  // CONTROL AND CLEARS
  always_ff @(posedge csr_clk) begin
    if (!rst_n) begin
      limit_q <= 4'd3;
      irq_enable_q <= 2'b11;
      clear_corrected_q <= 1'b0;
      clear_uncorrected_q <= 1'b0;
      clear_overflow_q <= 2'b00;
    end else begin
      if (write_now && write_index == CONTROL_INDEX && write_strobe[0]) begin
        limit_q <= write_data[3:0];
      end
      if (write_now && write_index == CONTROL_INDEX && write_strobe[1]) begin
        irq_enable_q <= write_data[9:8];
      end
      clear_corrected_q <= write_now && write_index == CORRECTED_INDEX && write_strobe[0];
      clear_uncorrected_q <= write_now && write_index == UNCORRECTED_INDEX && write_strobe[0];
      clear_overflow_q <= (write_now && write_index == OVERFLOW_INDEX && write_strobe[0]) ?
                          write_data[1:0] : 2'b00;
    end
  end

  // READ CHANNEL
  assign read_index = csr_araddr[7:2];
  assign read_mapped = (read_index <= OVERFLOW_INDEX);

  always_comb begin
    case (read_index)
      ID_INDEX:          read_value = ID_VALUE;
      CONTROL_INDEX:     read_value = {22'b0, irq_enable_q, 4'b0, limit_q};
      STATUS_INDEX:      read_value = {3'b0, write_credits, 3'b0, read_credits, 7'b0, free_windows};
      CORRECTED_INDEX:   read_value = {24'b0, corrected_count};
      UNCORRECTED_INDEX: read_value = {24'b0, uncorrected_count};
      OVERFLOW_INDEX:    read_value = {30'b0, overflow};
      default:           read_value = 32'b0;
    endcase
  end

  always_ff @(posedge csr_clk) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
    end else if (ar_fire) begin
      rvalid_q <= 1'b1;
    end else if (csr_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge csr_clk) begin
    if (ar_fire) begin
      rdata_q <= read_value;
      rresp_q <= read_mapped ? OKAY : SLVERR;
    end
  end

  // INTERRUPT AND PHASE
  always_ff @(posedge csr_clk) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(overflow & irq_enable_q);
    end
  end

  always_ff @(posedge csr_clk) begin
    if (!phase_rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  assign csr_bvalid = bvalid_q;
  assign csr_bresp = bresp_q;
  assign csr_rvalid = rvalid_q;
  assign csr_rdata = rdata_q;
  assign csr_rresp = rresp_q;
  assign csr_irq = irq_q;
  assign csr_phase = phase_q;
  assign reread_limit = limit_q;
  assign clear_corrected = clear_corrected_q;
  assign clear_uncorrected = clear_uncorrected_q;
  assign clear_overflow = clear_overflow_q;

endmodule
