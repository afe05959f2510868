// Scan shift through the eight chains of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 8;
  localparam MAX_CYCLES = 8192;

  reg clock = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  always #5.0 clock = !clock;

  // Shift mode: both clocks together, resets released, functional inputs at 0
  tansy_ecc dut (
    .clk_core(clock),
    .rst_core_n(1'b1),
    .in0_valid(1'b0),
    .in0_data(256'd0),
    .in0_check(32'd0),
    .in0_severity(2'd0),
    .in0_slot(8'd0),
    .in1_valid(1'b0),
    .in1_data(256'd0),
    .in1_check(32'd0),
    .in1_severity(2'd0),
    .in1_slot(8'd0),
    .out0_valid(),
    .out0_data(),
    .out0_poison(),
    .out0_class(),
    .out0_slot(),
    .out0_ready(1'b0),
    .out1_valid(),
    .out1_data(),
    .out1_poison(),
    .out1_class(),
    .out1_slot(),
    .out1_ready(1'b0),
    .sched0_alloc_valid(1'b0),
    .sched0_alloc_addr(34'd0),
    .sched0_write_valid(1'b0),
    .sched0_write_addr(34'd0),
    .sched0_retry_ready(1'b0),
    .sched0_alloc_ready(),
    .sched0_alloc_slot(),
    .sched0_retry_valid(),
    .sched0_retry_addr(),
    .sched0_retry_slot(),
    .sched1_alloc_valid(1'b0),
    .sched1_alloc_addr(34'd0),
    .sched1_write_valid(1'b0),
    .sched1_write_addr(34'd0),
    .sched1_retry_ready(1'b0),
    .sched1_alloc_ready(),
    .sched1_alloc_slot(),
    .sched1_retry_valid(),
    .sched1_retry_addr(),
    .sched1_retry_slot(),
    .clk_csr(clock),
    .rst_csr_n(1'b1),
    .csr_req(1'b0),
    .csr_write(1'b0),
    .csr_addr(12'd0),
    .csr_wdata(32'd0),
    .csr_ack(),
    .csr_rdata(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift pattern: a walking one, the chain's number, alternating bits, then pairs.
  // The number tells a chain from its neighbour if two are crossed.
  function pattern(input integer chain, input integer cycle);
    begin
      if (cycle == 8) begin
        pattern = 1'b1;
      end else if (cycle >= 16 && cycle < 19) begin
        pattern = (chain >> (cycle - 16)) & 1;
      end else if (cycle >= 24 && cycle < 56) begin
        pattern = cycle & 1;
      end else if (cycle >= 56 && cycle < 88) begin
        pattern = (cycle >> 1) & 1;
      end else begin
        pattern = 1'b0;
      end
    end
  endfunction

  reg [7:0] observed [0:MAX_CYCLES - 1];
  integer cycles;
  integer cycle;
  integer chain;
  integer first_known;
  integer length;
  integer mismatches;
  reg inverted;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: +cycles missing or above %0d", MAX_CYCLES);
      $finish;
    end

    // Drive on the falling edge, sample what the rising edge shifted out
    for (cycle = 0; cycle <= cycles; cycle = cycle + 1) begin
      @(negedge clock);
      if (cycle > 0) begin
        observed[cycle - 1] = scan_out;
      end
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    // The first known bit out is the first bit in, so it gives the chain's inversion. The walking one
    // then gives its length: cycle 8 comes out length - 1 cycles after it went in.
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      first_known = -1;
      length = 0;
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        if (first_known < 0 && observed[cycle][chain] !== 1'bx && observed[cycle][chain] !== 1'bz) begin
          first_known = cycle;
          inverted = observed[cycle][chain];
        end else if (first_known >= 0 && length == 0 && observed[cycle][chain] !== inverted) begin
          length = cycle - 7;
        end
      end
      mismatches = 0;
      if (length > 0) begin
        for (cycle = length - 1; cycle < cycles; cycle = cycle + 1) begin
          if (observed[cycle][chain] !== (pattern(chain, cycle - length + 1) ^ inverted)) begin
            mismatches = mismatches + 1;
          end
        end
      end
      if (length == 0) begin
        $display("chain %0d FAIL: no walking one at scan_out[%0d] within %0d cycles", chain, chain, cycles);
      end else if (mismatches > 0) begin
        $display("chain %0d FAIL: length %0d, %0d cycles differ from the pattern", chain, length, mismatches);
      end else begin
        $display("chain %0d length %0d inverted %0d", chain, length, inverted);
      end
    end
    $finish;
  end

endmodule
