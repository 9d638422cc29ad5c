// Two-stage synchronizer of a level onto clk.
module hc_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic meta_q;   // first stage, may go metastable
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= async_in;
    sync_q <= meta_q;
  end

  assign sync_out = sync_q;

endmodule
