// Alternates the bank halves open to fill and write-back claims.
module hc_claim_sched (
  input  logic clk,
  input  logic rst_n,
  output logic fill_half,         // half a fill may claim in this cycle
  output logic wb_half_next       // half a write-back may claim in the next cycle
);

  // Fill owns half phase_q and write-back the other half in each cycle, so
  // the two never claim the same half together. Write-back claims come from
  // a register loaded one cycle ahead.
  logic phase_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  assign fill_half = phase_q;
  assign wb_half_next = phase_q;

endmodule
