// ----------------------------------------------------------------------------
// icg_cells.sv    Models of the clock gates that the flow places
// ----------------------------------------------------------------------------

// The tree stage's gate cells share the function of the RTL's gate cell,
// whose model the testbench holds
// verilator lint_off DECLFILENAME
module ICGx5_ASAP7_75t_SL (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  ICGx1_ASAP7_75t_L gate (.GCLK, .ENA, .SE, .CLK);

endmodule

module ICGx8DC_ASAP7_75t_SL (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  ICGx1_ASAP7_75t_L gate (.GCLK, .ENA, .SE, .CLK);

endmodule
