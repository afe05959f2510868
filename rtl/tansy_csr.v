// Register port on clk_csr
//
// Accesses use a four-phase handshake. ID, SCRATCH, STATUS and every unmapped
// address are answered from this domain at the first edge that sees csr_req.
// Core registers go through a level handshake with the core bridge: we raise
// the request, take the holding register once the synchronized answer is
// high, acknowledge and drop the request. While the core is in reset, or
// until we have seen it out of reset with the answer low, core accesses are
// answered at once with zero and writes are dropped.
module tansy_csr #(
  parameter RETRY_DEPTH = 8
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        reset_next,
  input  wire        core_reset,
  input  wire        scan_en,
  input  wire        csr_req,
  input  wire        csr_write,
  input  wire [11:0] csr_addr,
  input  wire [31:0] csr_wdata,
  output reg         csr_ack,
  output reg  [31:0] csr_rdata,
  output reg         request,
  output reg  [11:2] held_address,
  output reg         held_write,
  output reg  [1:0]  held_wdata,
  input  wire        answer,
  input  wire [31:0] holding
);

  localparam [31:0] IDENTIFICATION = {16'h7A5E, 8'h01, RETRY_DEPTH[7:0]};

  // Answer synchronizer
  wire answer_synced;

  tansy_sync answer_sync (
    .clock(clk),
    .d(answer),
    .q(answer_synced)
  );

  // Core availability
  reg core_seen;
  wire core_ready;

  assign core_ready = core_seen & !core_reset;

  always @(posedge clk) begin
    if (reset | core_reset) begin
      core_seen <= 1'b0;
    end else begin
      core_seen <= core_seen | !answer_synced;
    end
  end

  // Address decode
  reg [31:0] scratch;
  wire [9:0] word;
  wire core_target;
  wire [31:0] local_data;

  assign word = csr_addr[11:2];
  assign core_target = (word == 10'h003) | (csr_addr[11:8] == 4'h1) | (csr_addr[11:8] == 4'h2);
  assign local_data = ({32{word == 10'h000}} & IDENTIFICATION)
                    | ({32{word == 10'h001}} & scratch)
                    | ({32{word == 10'h002}} & {31'd0, core_ready});

  // Access control
  wire start;
  wire local_done;
  wire core_start;
  wire core_done;
  wire core_abort;
  wire finish;

  assign start = csr_req & !csr_ack & !request;
  assign local_done = start & !(core_target & core_ready);
  assign core_start = start & core_target & core_ready & !answer_synced;
  assign core_done = request & core_ready & answer_synced;
  assign core_abort = request & !core_ready;
  assign finish = local_done | core_done | core_abort;

  // csr_ack and csr_rdata are also cleared one edge ahead of the internal
  // reset, so they are low in every reset cycle, the first one included.
  always @(posedge clk) begin
    if (reset | reset_next) begin
      csr_ack <= 1'b0;
    end else begin
      csr_ack <= finish | (csr_ack & csr_req);
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= core_start | (request & !core_done & !core_abort);
    end
  end

  // Read data
  // Core data is taken once the synchronized answer is high, by which time
  // the holding register has been stable for more than two clk_csr periods.
  wire rdata_clock;
  wire [31:0] next_rdata;

  assign next_rdata = local_done ? (csr_write ? 32'd0 : local_data) : (core_done & !held_write ? holding : 32'd0);

  tansy_clock_gate rdata_gate (
    .clock(clk),
    .enable(finish),
    .reset(reset | reset_next),
    .scan_enable(scan_en),
    .gated_clock(rdata_clock)
  );

  always @(posedge rdata_clock) begin
    if (reset | reset_next) begin
      csr_rdata <= 32'd0;
    end else begin
      csr_rdata <= next_rdata;
    end
  end

  // SCRATCH
  wire scratch_clock;
  wire scratch_write;

  assign scratch_write = local_done & csr_write & (word == 10'h001);

  tansy_clock_gate scratch_gate (
    .clock(clk),
    .enable(scratch_write),
    .reset(reset),
    .scan_enable(scan_en),
    .gated_clock(scratch_clock)
  );

  always @(posedge scratch_clock) begin
    if (reset) begin
      scratch <= 32'd0;
    end else begin
      scratch <= csr_wdata;
    end
  end

  // Held access for the core
  wire held_clock;

  tansy_clock_gate held_gate (
    .clock(clk),
    .enable(core_start),
    .reset(1'b0),
    .scan_enable(scan_en),
    .gated_clock(held_clock)
  );

  always @(posedge held_clock) begin
    held_address <= csr_addr[11:2];
    held_write <= csr_write;
    held_wdata <= csr_wdata[1:0];
  end

endmodule
