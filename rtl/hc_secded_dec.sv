// Hsiao (72,64) check and single-bit correction of one 64-bit word.
module hc_secded_dec
  import hc_secded_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected,
  output logic        single_error,   // one bit wrong, corrected
  output logic        double_error    // uncorrectable
);

  logic [7:0]  expected;
  logic [7:0]  syndrome;
  logic [63:0] data_hit;
  logic [7:0]  check_hit;

  hc_secded_enc u_enc (
    .data  (data),
    .check (expected)
  );

  assign syndrome = check ^ expected;

  // SYNDROME MATCH
  for (genvar i = 0; i < 64; i++) begin : g_data
    localparam logic [7:0] COLUMN = column(i);
    assign data_hit[i] = (syndrome == COLUMN);
  end

  for (genvar j = 0; j < 8; j++) begin : g_check
    assign check_hit[j] = (syndrome == 8'(1 << j));
  end

  assign corrected = data ^ data_hit;
  assign single_error = (|data_hit) | (|check_hit);
  assign double_error = (|syndrome) & ~single_error;

endmodule
