// SEC-DED read return path of one HBM3E channel, two pseudo-channel lanes
module tansy_ecc #(
  parameter RETRY_DEPTH = 16
) (
  input  wire           clk_core,
  input  wire           rst_core_n,
  input  wire           in0_valid,
  input  wire [255:0]   in0_data,
  input  wire [31:0]    in0_check,
  input  wire [1:0]     in0_severity,
  input  wire [7:0]     in0_slot,
  input  wire           in1_valid,
  input  wire [255:0]   in1_data,
  input  wire [31:0]    in1_check,
  input  wire [1:0]     in1_severity,
  input  wire [7:0]     in1_slot,
  output wire           out0_valid,
  output wire [255:0]   out0_data,
  output wire [3:0]     out0_poison,
  output wire [1:0]     out0_class,
  output wire [7:0]     out0_slot,
  input  wire           out0_ready,
  output wire           out1_valid,
  output wire [255:0]   out1_data,
  output wire [3:0]     out1_poison,
  output wire [1:0]     out1_class,
  output wire [7:0]     out1_slot,
  input  wire           out1_ready,
  input  wire           sched0_alloc_valid,
  input  wire [33:0]    sched0_alloc_addr,
  input  wire           sched0_write_valid,
  input  wire [33:0]    sched0_write_addr,
  input  wire           sched0_retry_ready,
  output wire           sched0_alloc_ready,
  output wire [7:0]     sched0_alloc_slot,
  output wire           sched0_retry_valid,
  output wire [33:0]    sched0_retry_addr,
  output wire [7:0]     sched0_retry_slot,
  input  wire           sched1_alloc_valid,
  input  wire [33:0]    sched1_alloc_addr,
  input  wire           sched1_write_valid,
  input  wire [33:0]    sched1_write_addr,
  input  wire           sched1_retry_ready,
  output wire           sched1_alloc_ready,
  output wire [7:0]     sched1_alloc_slot,
  output wire           sched1_retry_valid,
  output wire [33:0]    sched1_retry_addr,
  output wire [7:0]     sched1_retry_slot,
  input  wire           clk_csr,
  input  wire           rst_csr_n,
  input  wire           csr_req,
  input  wire           csr_write,
  input  wire [11:0]    csr_addr,
  input  wire [31:0]    csr_wdata,
  output wire           csr_ack,
  output wire [31:0]    csr_rdata,
  input  wire           scan_en,
  input  wire           test_mode,
  input  wire [7:0]     scan_in,
  output wire [7:0]     scan_out
);

  // Reset synchronizers
  wire core_reset;
  wire core_reset_next;
  wire csr_reset;
  wire csr_reset_next;
  wire csr_core_reset;

  tansy_reset_sync core_reset_sync (
    .clock(clk_core),
    .reset_n(rst_core_n),
    .test_mode(test_mode),
    .reset(core_reset),
    .reset_next(core_reset_next)
  );

  tansy_reset_sync csr_reset_sync (
    .clock(clk_csr),
    .reset_n(rst_csr_n),
    .test_mode(test_mode),
    .reset(csr_reset),
    .reset_next(csr_reset_next)
  );

  // The register port keeps its own view of the core reset on clk_csr.
  tansy_reset_sync csr_core_reset_sync (
    .clock(clk_csr),
    .reset_n(rst_core_n),
    .test_mode(test_mode),
    .reset(csr_core_reset),
    .reset_next()
  );

  // Lanes
  wire [5:0] read_index;
  wire [1:0] clear_lane;
  wire [31:0] lane0_read_data;
  wire [31:0] lane1_read_data;

  tansy_lane #(
    .RETRY_DEPTH(RETRY_DEPTH)
  ) lane0 (
    .clk(clk_core),
    .reset(core_reset),
    .reset_next(core_reset_next),
    .scan_en(scan_en),
    .in_valid(in0_valid),
    .in_data(in0_data),
    .in_check(in0_check),
    .in_severity(in0_severity),
    .in_slot(in0_slot),
    .out_valid(out0_valid),
    .out_data(out0_data),
    .out_poison(out0_poison),
    .out_class(out0_class),
    .out_slot(out0_slot),
    .out_ready(out0_ready),
    .alloc_valid(sched0_alloc_valid),
    .alloc_addr(sched0_alloc_addr),
    .alloc_ready(sched0_alloc_ready),
    .alloc_slot(sched0_alloc_slot),
    .write_valid(sched0_write_valid),
    .write_addr(sched0_write_addr),
    .retry_valid(sched0_retry_valid),
    .retry_addr(sched0_retry_addr),
    .retry_slot(sched0_retry_slot),
    .retry_ready(sched0_retry_ready),
    .clear(clear_lane[0]),
    .read_index(read_index),
    .read_data(lane0_read_data)
  );

  tansy_lane #(
    .RETRY_DEPTH(RETRY_DEPTH)
  ) lane1 (
    .clk(clk_core),
    .reset(core_reset),
    .reset_next(core_reset_next),
    .scan_en(scan_en),
    .in_valid(in1_valid),
    .in_data(in1_data),
    .in_check(in1_check),
    .in_severity(in1_severity),
    .in_slot(in1_slot),
    .out_valid(out1_valid),
    .out_data(out1_data),
    .out_poison(out1_poison),
    .out_class(out1_class),
    .out_slot(out1_slot),
    .out_ready(out1_ready),
    .alloc_valid(sched1_alloc_valid),
    .alloc_addr(sched1_alloc_addr),
    .alloc_ready(sched1_alloc_ready),
    .alloc_slot(sched1_alloc_slot),
    .write_valid(sched1_write_valid),
    .write_addr(sched1_write_addr),
    .retry_valid(sched1_retry_valid),
    .retry_addr(sched1_retry_addr),
    .retry_slot(sched1_retry_slot),
    .retry_ready(sched1_retry_ready),
    .clear(clear_lane[1]),
    .read_index(read_index),
    .read_data(lane1_read_data)
  );

  // Register port
  wire request;
  wire [11:2] held_address;
  wire held_write;
  wire [1:0] held_wdata;
  wire answer;
  wire [31:0] holding;

  tansy_csr #(
    .RETRY_DEPTH(RETRY_DEPTH)
  ) csr (
    .clk(clk_csr),
    .reset(csr_reset),
    .reset_next(csr_reset_next),
    .core_reset(csr_core_reset),
    .scan_en(scan_en),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .request(request),
    .held_address(held_address),
    .held_write(held_write),
    .held_wdata(held_wdata),
    .answer(answer),
    .holding(holding)
  );

  tansy_csr_bridge csr_bridge (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .request(request),
    .held_address(held_address),
    .held_write(held_write),
    .held_wdata(held_wdata),
    .lane0_read_data(lane0_read_data),
    .lane1_read_data(lane1_read_data),
    .answer(answer),
    .holding(holding),
    .read_index(read_index),
    .clear_lane(clear_lane)
  );

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

endmodule
