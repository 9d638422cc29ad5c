// Corrected and uncorrected error counters with overflow flags.
module hc_err_count (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       csr_cycle_first,
  input  logic [3:0] corrected_add,       // corrected words of one beat
  input  logic       uncorrected_add,
  input  logic       clear_corrected,     // register-domain pulses
  input  logic       clear_uncorrected,
  input  logic [1:0] clear_overflow,
  output logic [7:0] corrected_count,
  output logic [7:0] uncorrected_count,
  output logic [1:0] overflow
);

  logic [7:0] corrected_q;
  logic [7:0] uncorrected_q;
  logic [1:0] overflow_q;
  logic [8:0] corrected_sum;
  logic [8:0] uncorrected_sum;
  logic       corrected_clear;
  logic       uncorrected_clear;
  logic [1:0] overflow_clear;
  logic [1:0] wrap;

  // A register-domain pulse lasts two core cycles, so it acts only in the
  // first of them.
  assign corrected_clear = clear_corrected & csr_cycle_first;
  assign uncorrected_clear = clear_uncorrected & csr_cycle_first;
  assign overflow_clear = clear_overflow & {2{csr_cycle_first}};

  assign corrected_sum = {1'b0, corrected_q} + {5'b0, corrected_add};
  assign uncorrected_sum = {1'b0, uncorrected_q} + {8'b0, uncorrected_add};
  assign wrap[0] = corrected_sum[8] & ~corrected_clear;
  assign wrap[1] = uncorrected_sum[8] & ~uncorrected_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_q <= 8'd0;
      uncorrected_q <= 8'd0;
      overflow_q <= 2'b00;
    end else begin
      corrected_q <= corrected_clear ? 8'd0 : corrected_sum[7:0];
      uncorrected_q <= uncorrected_clear ? 8'd0 : uncorrected_sum[7:0];
      overflow_q <= (overflow_q & ~overflow_clear) | wrap;
    end
  end

  assign corrected_count = corrected_q;
  assign uncorrected_count = uncorrected_q;
  assign overflow = overflow_q;

endmodule
