// Register clock divider, reset synchronizers and reset fan-out.
module hc_clkrst (
  input  logic clk,
  input  logic rst_core_n,
  input  logic rst_csr_n,
  input  logic test_mode,
  output logic csr_clk,
  output logic csr_cycle_first,   // first core cycle after a csr_clk edge
  output logic core_rst_n,
  output logic csr_rst_n,
  output logic phase_rst_n
);

  logic core_sync_n;
  logic csr_sync_n;
  logic core_stage_n;
  logic csr_stage_n;
  logic core_rst_q;
  logic csr_rst_q;
  logic restart_q;                // both resets overlapped, until both are released
  logic phase_rst_q;
  logic divide_q;

  // SYNCHRONIZERS
  hc_sync u_sync_core (
    .clk      (clk),
    .async_in (rst_core_n),
    .sync_out (core_sync_n)
  );

  hc_sync u_sync_csr (
    .clk      (clk),
    .async_in (rst_csr_n),
    .sync_out (csr_sync_n)
  );

  // FAN-OUT PIPELINE
  always_ff @(posedge clk) begin
    core_stage_n <= core_sync_n;
    csr_stage_n <= csr_sync_n;
    core_rst_q <= core_stage_n;
    csr_rst_q <= csr_stage_n;
    phase_rst_q <= ~restart_q;
  end

  // DIVIDER RESTART
  always_ff @(posedge clk) begin
    if (!core_sync_n && !csr_sync_n) begin
      restart_q <= 1'b1;
    end else if (core_sync_n && csr_sync_n) begin
      restart_q <= 1'b0;
    end
  end

  // The enable is held high during a restart, so the register domain is
  // clocked at the core rate while it is reset.
  always_ff @(posedge clk) begin
    if (restart_q) begin
      divide_q <= 1'b1;
    end else begin
      divide_q <= ~divide_q;
    end
  end

  hc_clock_gate u_csr_gate (
    .clk         (clk),
    .enable      (divide_q),
    .test_enable (test_mode),
    .gated_clk   (csr_clk)
  );

  assign csr_cycle_first = ~divide_q;
  assign core_rst_n = core_rst_q;
  assign csr_rst_n = csr_rst_q;
  assign phase_rst_n = phase_rst_q;

endmodule
