// Four-state reset simulation: no control output is X or Z once the reset synchronizers have acted
`timescale 1ns/1ps

module reset_x_tb;

  // version byte of the ID register, 8'h02 with the first-error log
  parameter [7:0] ID_VERSION = 8'h01;

  reg clk_core = 1'b0;
  reg clk_csr = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_csr_n = 1'b0;
  reg csr_req = 1'b0;
  reg csr_write = 1'b0;
  reg [11:0] csr_addr = 12'd0;

  wire out0_valid;
  wire out1_valid;
  wire sched0_alloc_ready;
  wire sched1_alloc_ready;
  wire [7:0] sched0_alloc_slot;
  wire [7:0] sched1_alloc_slot;
  wire sched0_retry_valid;
  wire sched1_retry_valid;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire [7:0] scan_out;

  always #0.4705 clk_core = !clk_core;
  always #2.0 clk_csr = !clk_csr;

  // Every data input is held at 0, valids low, ready low.
  tansy_ecc dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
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
    .out0_valid(out0_valid),
    .out0_data(),
    .out0_poison(),
    .out0_class(),
    .out0_slot(),
    .out0_ready(1'b0),
    .out1_valid(out1_valid),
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
    .sched0_alloc_ready(sched0_alloc_ready),
    .sched0_alloc_slot(sched0_alloc_slot),
    .sched0_retry_valid(sched0_retry_valid),
    .sched0_retry_addr(),
    .sched0_retry_slot(),
    .sched1_alloc_valid(1'b0),
    .sched1_alloc_addr(34'd0),
    .sched1_write_valid(1'b0),
    .sched1_write_addr(34'd0),
    .sched1_retry_ready(1'b0),
    .sched1_alloc_ready(sched1_alloc_ready),
    .sched1_alloc_slot(sched1_alloc_slot),
    .sched1_retry_valid(sched1_retry_valid),
    .sched1_retry_addr(),
    .sched1_retry_slot(),
    .clk_csr(clk_csr),
    .rst_csr_n(rst_csr_n),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(32'd0),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Control output monitor
  reg checking = 1'b0;
  integer unknowns = 0;
  integer failures = 0;

  task expect_known(input [255:0] name, input [7:0] value);
    if (^value === 1'bx) begin
      unknowns = unknowns + 1;
      if (unknowns <= 20) begin
        $display("X at %0.3f ns: %0s = %b", $realtime, name, value);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      expect_known("out0_valid", out0_valid);
      expect_known("out1_valid", out1_valid);
      expect_known("sched0_alloc_ready", sched0_alloc_ready);
      expect_known("sched1_alloc_ready", sched1_alloc_ready);
      expect_known("sched0_alloc_slot", sched0_alloc_slot);
      expect_known("sched1_alloc_slot", sched1_alloc_slot);
      expect_known("sched0_retry_valid", sched0_retry_valid);
      expect_known("sched1_retry_valid", sched1_retry_valid);
      expect_known("csr_ack", csr_ack);
      expect_known("scan_out", scan_out);
    end
  end

  // Register read through the port
  task read_register(input [11:0] address, input [31:0] expected);
    integer cycles;
    begin
      @(posedge clk_csr);
      csr_addr <= address;
      csr_req <= 1'b1;
      cycles = 0;
      while (csr_ack !== 1'b1 && cycles < 100) begin
        @(posedge clk_csr);
        cycles = cycles + 1;
      end
      if (csr_ack !== 1'b1) begin
        $display("FAIL read 0x%03h: no csr_ack within 100 cycles", address);
        failures = failures + 1;
      end else if (csr_rdata !== expected) begin
        $display("FAIL read 0x%03h: 0x%08h, expected 0x%08h", address, csr_rdata, expected);
        failures = failures + 1;
      end else begin
        $display("read 0x%03h: 0x%08h", address, csr_rdata);
      end
      csr_req <= 1'b0;
      cycles = 0;
      while (csr_ack !== 1'b0 && cycles < 100) begin
        @(posedge clk_csr);
        cycles = cycles + 1;
      end
    end
  endtask

  // Resets for ten csr cycles, checked from the fifth, when both synchronizers have passed the reset through
  initial begin
    repeat (5) @(posedge clk_csr);
    checking = 1'b1;
    repeat (5) @(posedge clk_csr);
    rst_core_n = 1'b1;
    rst_csr_n = 1'b1;
    $display("resets released at %0.3f ns", $realtime);
    repeat (10) @(posedge clk_csr);

    read_register(12'h000, {16'h7A5E, ID_VERSION, dut.RETRY_DEPTH[7:0]});
    read_register(12'h008, 32'd1);
    read_register(12'h100, 32'd0);
    read_register(12'h120, 32'd0);
    read_register(12'h220, 32'd0);
    repeat (5) @(posedge clk_csr);

    if (unknowns == 0 && failures == 0) begin
      $display("RESET X CHECK PASS");
    end else begin
      $display("RESET X CHECK FAIL: %0d unknown samples, %0d failed reads", unknowns, failures);
    end
    $finish;
  end

endmodule
