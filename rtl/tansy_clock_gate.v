// Integrated clock gate, opened by reset so synchronous resets reach gated flops
module tansy_clock_gate (
  input  wire clock,
  input  wire enable,
  input  wire reset,
  input  wire scan_enable,
  output wire gated_clock
);

  wire open_gate;

  assign open_gate = enable | reset;

  ICGx1_ASAP7_75t_L icg (
    .CLK(clock),
    .ENA(open_gate),
    .SE(scan_enable),
    .GCLK(gated_clock)
  );

endmodule
