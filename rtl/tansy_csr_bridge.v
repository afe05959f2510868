// Core side of the register port crossing
//
// The request level from clk_csr is synchronized, and a request is served
// only when the bridge is armed, the request is high and the answer is low.
// Serving takes the held access into a command register, then captures the
// selected lane register into a holding register, issues any CLEAR pulse and
// raises the answer level, which falls again once the request has fallen.
module tansy_csr_bridge (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        request,
  input  wire [11:2] held_address,
  input  wire        held_write,
  input  wire [1:0]  held_wdata,
  input  wire [31:0] lane0_read_data,
  input  wire [31:0] lane1_read_data,
  output reg         answer,
  output reg  [31:0] holding,
  output wire [5:0]  read_index,
  output wire [1:0]  clear_lane
);

  // Request synchronizer
  // It has no reset, so a request held across a core reset still reads high
  // when the reset ends and keeps the bridge from arming.
  wire request_synced;

  tansy_sync request_sync (
    .clock(clk),
    .d(request),
    .q(request_synced)
  );

  // Handshake control
  // The bridge arms only after it has seen the request low, so a request left
  // high across a core reset, which the register port is about to abandon, is
  // never served. A capture after the request has fallen raises no answer, to
  // avoid a late answer pulse after a clk_csr reset.
  reg armed;
  reg capture;
  wire serve;

  assign serve = armed & request_synced & !answer & !capture;

  always @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      capture <= 1'b0;
      answer <= 1'b0;
    end else begin
      armed <= armed | !request_synced;
      capture <= serve;
      answer <= request_synced & (answer | capture);
    end
  end

  // Command register
  // The held access is stable while the synchronized request is high, and
  // this register loads only then.
  wire command_clock;
  reg [11:2] command_address;
  reg command_write;
  reg [1:0] command_wdata;

  tansy_clock_gate command_gate (
    .clock(clk),
    .enable(serve),
    .reset(reset),
    .scan_enable(scan_en),
    .gated_clock(command_clock)
  );

  always @(posedge command_clock) begin
    if (reset) begin
      command_address <= 10'd0;
      command_write <= 1'b0;
      command_wdata <= 2'b00;
    end else begin
      command_address <= held_address;
      command_write <= held_write;
      command_wdata <= held_wdata;
    end
  end

  assign read_index = command_address[7:2];

  // CLEAR pulses
  wire clear_access;

  assign clear_access = capture & request_synced & command_write & (command_address == 10'h003);
  assign clear_lane = {2{clear_access}} & command_wdata;

  // Holding register
  wire holding_clock;
  wire lane0_selected;
  wire lane1_selected;

  assign lane0_selected = command_address[11:8] == 4'h1;
  assign lane1_selected = command_address[11:8] == 4'h2;

  tansy_clock_gate holding_gate (
    .clock(clk),
    .enable(capture),
    .reset(1'b0),
    .scan_enable(scan_en),
    .gated_clock(holding_clock)
  );

  always @(posedge holding_clock) begin
    holding <= ({32{lane0_selected}} & lane0_read_data) | ({32{lane1_selected}} & lane1_read_data);
  end

endmodule
