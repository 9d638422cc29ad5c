// Response crossbar: one-hot select of the responding bank for every port.
module hc_rsp_xbar (
  input  logic [7:0][15:0]  response_select,
  input  logic [15:0][31:0] bank_data,
  output logic [7:0][31:0]  port_data
);

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_data[p] = '0;
      for (int b = 0; b < 16; b++) begin
        port_data[p] = port_data[p] | ({32{response_select[p][b]}} & bank_data[b]);
      end
    end
  end

endmodule
