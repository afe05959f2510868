// Two-flop synchronizer for one level signal
module tansy_sync (
  input  wire clock,
  input  wire d,
  output wire q
);

  reg first_stage;
  reg second_stage;

  always @(posedge clock) begin
    first_stage <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
