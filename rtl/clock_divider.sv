// ----------------------------------------------------------------------------
// clock_divider.sv    Control clock enable, divide by two
// ----------------------------------------------------------------------------

module clock_divider (
  input  logic clk,
  input  logic core_reset,
  input  logic ctl_reset,
  output logic phase,
  output logic gate_enable
);

  logic both_reset;

  assign both_reset = core_reset & ctl_reset;

  // Phase restarts at 0 only in a joint reset
  always_ff @(posedge clk) begin
    if (both_reset) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // The gate stays open during a joint reset so that the control
  // registers see every core edge and leave their power-up state.
  assign gate_enable = phase | both_reset;

endmodule
