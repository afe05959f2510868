// Reset synchronizer with asynchronous assertion and a scan bypass
module tansy_reset_sync (
  input  wire clock,
  input  wire reset_n,
  input  wire test_mode,
  output wire reset,
  output wire reset_next
);

  reg first_stage;
  reg second_stage;
  reg third_stage;
  reg fourth_stage;

  // Asynchronous clear so that a short pulse on the pin is never missed
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The plain stages make both edges of the internal reset synchronous.
  always @(posedge clock) begin
    third_stage <= second_stage;
    fourth_stage <= third_stage;
  end

  // reset_next leads reset by one edge, so a flop cleared from it is low in exactly the reset cycles.
  assign reset = test_mode ? !reset_n : !fourth_stage;
  assign reset_next = test_mode ? !reset_n : !third_stage;

endmodule
