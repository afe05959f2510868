// Per-lane event counters, last-error log and their read mux
//
// Seven 32-bit wrapping counters and the two log words sit behind their own
// clock gates, which open on an event, on CLEAR or on reset. The counters add
// their events one cycle late from a register, and CLEAR wins over an event
// in the same cycle. The read mux decodes read_index one-hot and returns zero
// for every index without a register.
module tansy_lane_counters (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        clear,
  input  wire        count_clean,
  input  wire        count_corrected,
  input  wire        count_retried,
  input  wire        count_poisoned,
  input  wire        count_overflow,
  input  wire        count_stray,
  input  wire [4:0]  count_cancelled,
  input  wire        log_write,
  input  wire [31:0] log_status,
  input  wire [31:0] log_syndrome,
  input  wire [5:0]  read_index,
  output wire [31:0] read_data
);

  // Event register
  // Events and CLEAR are registered together, so the increment starts from
  // flops and an event in the cycle of a CLEAR pulse is dropped, as it is in
  // the log.
  reg [6:0] event_seen;
  reg [4:0] cancelled_seen;
  reg clear_seen;

  always @(posedge clk) begin
    if (reset) begin
      event_seen <= 7'd0;
      cancelled_seen <= 5'd0;
      clear_seen <= 1'b0;
    end else begin
      event_seen <= {count_stray, count_overflow, |count_cancelled, count_poisoned, count_retried, count_corrected, count_clean};
      cancelled_seen <= count_cancelled;
      clear_seen <= clear;
    end
  end

  wire [4:0] step [0:6];

  assign step[0] = 5'd1;
  assign step[1] = 5'd1;
  assign step[2] = 5'd1;
  assign step[3] = 5'd1;
  assign step[4] = cancelled_seen;
  assign step[5] = 5'd1;
  assign step[6] = 5'd1;

  wire [31:0] counter_value [0:6];

  genvar index;
  genvar position;

  // Counters
  // The low five bits add the step. Each upper bit toggles on the carry out of
  // them when every upper bit below it is one, an AND per bit with no ripple.
  generate
    for (index = 0; index < 7; index = index + 1) begin : counter
      wire gated_clock;
      wire [5:0] low_sum;
      wire [26:0] high_carry;
      wire [31:0] next_value;
      reg [31:0] value;

      tansy_clock_gate gate (
        .clock(clk),
        .enable(event_seen[index] | clear_seen),
        .reset(reset),
        .scan_enable(scan_en),
        .gated_clock(gated_clock)
      );

      assign low_sum = {1'b0, value[4:0]} + {1'b0, step[index]};
      assign high_carry[0] = low_sum[5];

      for (position = 1; position < 27; position = position + 1) begin : carry
        assign high_carry[position] = low_sum[5] & (&value[position + 4:5]);
      end

      assign next_value = {value[31:5] ^ high_carry, low_sum[4:0]};

      always @(posedge gated_clock) begin
        if (reset | clear_seen) begin
          value <= 32'd0;
        end else begin
          value <= next_value;
        end
      end

      assign counter_value[index] = value;
    end
  endgenerate

  // Last-error log
  wire log_clock;
  reg [31:0] last_status;
  reg [31:0] last_syndrome;

  tansy_clock_gate log_gate (
    .clock(clk),
    .enable(log_write | clear),
    .reset(reset),
    .scan_enable(scan_en),
    .gated_clock(log_clock)
  );

  always @(posedge log_clock) begin
    if (reset | clear) begin
      last_status <= 32'd0;
      last_syndrome <= 32'd0;
    end else begin
      last_status <= log_status;
      last_syndrome <= log_syndrome;
    end
  end

  // Read mux
  wire [6:0] select_counter;
  wire select_status;
  wire select_syndrome;
  wire [31:0] selected [0:8];

  generate
    for (index = 0; index < 7; index = index + 1) begin : pick_counter
      assign select_counter[index] = read_index == index;
      assign selected[index] = {32{select_counter[index]}} & counter_value[index];
    end
  endgenerate

  assign select_status = read_index == 6'd8;
  assign select_syndrome = read_index == 6'd9;
  assign selected[7] = {32{select_status}} & last_status;
  assign selected[8] = {32{select_syndrome}} & last_syndrome;
  assign read_data = selected[0] | selected[1] | selected[2] | selected[3] | selected[4]
                   | selected[5] | selected[6] | selected[7] | selected[8];

endmodule
