// Packet ring pipeline station, passing beats through every reset.
module hc_ring_station #(
  parameter int WIDTH = 544
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic             data_clk;
  logic             valid_q;
  logic [WIDTH-1:0] data_q;

  hc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // NO RESET
  always_ff @(posedge clk) begin
    valid_q <= in_valid;
  end

  always_ff @(posedge data_clk) begin
    data_q <= in_data;
  end

  assign out_valid = valid_q;
  assign out_data = data_q;

endmodule
