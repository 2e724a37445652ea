// Clock tree root select, scan clock in test mode
module clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic select,
  output logic clk_out
);

  assign clk_out = select ? scan_clk : functional_clk;

endmodule
