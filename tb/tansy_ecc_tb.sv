// Self-checking top-level testbench of tansy_ecc
`timescale 1ns/1ps

module tansy_ecc_tb;

  localparam int LANES = 2;
  localparam int RECORDS = 1024;
  localparam int RING = 32;
  localparam int STRAY_ITEMS = 64;
  localparam int WRITE_ITEMS = 64;
  localparam int PLAN_ITEMS = 512;
  localparam int CSR_OPS = 256;
  localparam int RESET_GRACE = 5;
  localparam int RESET_ASSERT_EDGES = 2;
  localparam int MAX_ERRORS = 20;

  // word error kinds, two bits per word in a plan
  localparam logic [1:0] WORD_NONE = 2'd0;
  localparam logic [1:0] WORD_DATA_BIT = 2'd1;
  localparam logic [1:0] WORD_CHECK_BIT = 2'd2;
  localparam logic [1:0] WORD_DOUBLE = 2'd3;

  // write anchors
  localparam logic [1:0] ANCHOR_NONE = 2'd0;
  localparam logic [1:0] ANCHOR_LAUNCH = 2'd1;
  localparam logic [1:0] ANCHOR_REQUEST = 2'd2;
  localparam logic [1:0] ANCHOR_REREAD = 2'd3;

  // lane register indices
  localparam int COUNT_CLEAN = 0;
  localparam int COUNT_CORRECTED = 1;
  localparam int COUNT_RETRIED = 2;
  localparam int COUNT_POISONED = 3;
  localparam int COUNT_CANCELLED = 4;
  localparam int COUNT_OVERFLOW = 5;
  localparam int COUNT_STRAY = 6;
  localparam int COUNTERS = 7;

  // register map
  localparam logic [11:0] REGISTER_ID = 12'h000;
  localparam logic [11:0] REGISTER_SCRATCH = 12'h004;
  localparam logic [11:0] REGISTER_STATUS = 12'h008;
  localparam logic [11:0] REGISTER_CLEAR = 12'h00C;

  // register checks
  localparam int CHECK_NONE = 0;
  localparam int CHECK_EXACT = 1;
  localparam int CHECK_COUNTER = 2;
  localparam int CHECK_STATUS = 3;

  // north ready modes
  localparam int READY_HELD = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PATTERN = 2;

  typedef struct packed {
    logic [33:0] address;
    logic [7:0]  first_errors;
    logic [1:0]  first_severity;
    logic [8:0]  first_flip;
    logic [7:0]  reread_errors;
    logic [1:0]  reread_severity;
    logic [7:0]  latency;
    logic [7:0]  reread_latency;
    logic [15:0] accept_delay;
    logic [1:0]  write_anchor;
    logic [7:0]  write_offset;
    logic [1:0]  write_extra;
    logic        write_after_accept;
    logic [3:0]  dup_first;
    logic [3:0]  dup_second;
    logic [3:0]  dup_reread;
    logic [3:0]  dup_reread_second;
    logic        prewrite;
    logic        early_stray;
  } plan_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  syndrome;
    logic [3:0]   corrected;
    logic [3:0]   uncorrectable;
  } decode_t;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_csr = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_csr_n = 1'b0;

  // lane pins, by lane
  logic [1:0] in_valid = '0;
  logic [1:0][255:0] in_data = '0;
  logic [1:0][31:0] in_check = '0;
  logic [1:0][1:0] in_severity = '0;
  logic [1:0][7:0] in_slot = '0;
  wire [1:0] out_valid;
  wire [1:0][255:0] out_data;
  wire [1:0][3:0] out_poison;
  wire [1:0][1:0] out_class;
  wire [1:0][7:0] out_slot;
  logic [1:0] out_ready = '0;
  logic [1:0] alloc_valid = '0;
  logic [1:0][33:0] alloc_addr = '0;
  wire [1:0] alloc_ready;
  wire [1:0][7:0] alloc_slot;
  logic [1:0] write_valid = '0;
  logic [1:0][33:0] write_addr = '0;
  wire [1:0] retry_valid;
  wire [1:0][33:0] retry_addr;
  wire [1:0][7:0] retry_slot;
  logic [1:0] retry_ready = '0;

  // register port and test pins
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [11:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire csr_ack;
  wire [31:0] csr_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  tansy_ecc dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .in0_valid(in_valid[0]),
    .in0_data(in_data[0]),
    .in0_check(in_check[0]),
    .in0_severity(in_severity[0]),
    .in0_slot(in_slot[0]),
    .in1_valid(in_valid[1]),
    .in1_data(in_data[1]),
    .in1_check(in_check[1]),
    .in1_severity(in_severity[1]),
    .in1_slot(in_slot[1]),
    .out0_valid(out_valid[0]),
    .out0_data(out_data[0]),
    .out0_poison(out_poison[0]),
    .out0_class(out_class[0]),
    .out0_slot(out_slot[0]),
    .out0_ready(out_ready[0]),
    .out1_valid(out_valid[1]),
    .out1_data(out_data[1]),
    .out1_poison(out_poison[1]),
    .out1_class(out_class[1]),
    .out1_slot(out_slot[1]),
    .out1_ready(out_ready[1]),
    .sched0_alloc_valid(alloc_valid[0]),
    .sched0_alloc_addr(alloc_addr[0]),
    .sched0_alloc_ready(alloc_ready[0]),
    .sched0_alloc_slot(alloc_slot[0]),
    .sched0_write_valid(write_valid[0]),
    .sched0_write_addr(write_addr[0]),
    .sched0_retry_valid(retry_valid[0]),
    .sched0_retry_addr(retry_addr[0]),
    .sched0_retry_slot(retry_slot[0]),
    .sched0_retry_ready(retry_ready[0]),
    .sched1_alloc_valid(alloc_valid[1]),
    .sched1_alloc_addr(alloc_addr[1]),
    .sched1_alloc_ready(alloc_ready[1]),
    .sched1_alloc_slot(alloc_slot[1]),
    .sched1_write_valid(write_valid[1]),
    .sched1_write_addr(write_addr[1]),
    .sched1_retry_valid(retry_valid[1]),
    .sched1_retry_addr(retry_addr[1]),
    .sched1_retry_slot(retry_slot[1]),
    .sched1_retry_ready(retry_ready[1]),
    .clk_csr(clk_csr),
    .rst_csr_n(rst_csr_n),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "workload";
  int seed = 1;
  int error_count = 0;
  int core_cycle = 0;
  int csr_cycle = 0;
  int cycle_limit = 60000;
  int retry_depth = 0;
  int write_slips = 0;
  bit bench_done = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR at core cycle %0d (%0t): %s", core_cycle, $realtime, message);
  endfunction

  // clocks
  real core_period_ns = 0.941;
  real core_high_ns = 0.470;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.941;
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(core_period_ns - core_high_ns);
      clk_core = 1'b1;
      #(core_high_ns);
      clk_core = 1'b0;
    end
  end

  // The register clock starts off the core grid so that its edges drift against clk_core.
  initial begin
    #0.313;
    forever begin
      #2.0;
      clk_csr = 1'b1;
      #2.0;
      clk_csr = 1'b0;
    end
  end

  // random numbers
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic logic [63:0] random64();
    logic [63:0] x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state = x;
    return x;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random64() % 64'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [255:0] random256();
    return {random64(), random64(), random64(), random64()};
  endfunction

  function automatic logic [33:0] random_address();
    return {random64()[33:5], 5'b00000};
  endfunction

  // SEC-DED code
  logic [7:0] column [64];
  logic [63:0] row_mask [8];

  function automatic void build_code();
    int k = 0;
    for (int value = 0; value < 256; value++)
      if ($countones(8'(value)) == 3) begin
        column[k] = 8'(value);
        k++;
      end
    for (int i = 0; i < 8; i++)
      column[56 + i] = ~8'((1 << i) | (1 << ((i + 1) % 8)) | (1 << ((i + 3) % 8)));
    for (int j = 0; j < 8; j++)
      for (int b = 0; b < 64; b++)
        row_mask[j][b] = column[b][j];
  endfunction

  function automatic logic [7:0] encode_word(logic [63:0] data);
    logic [7:0] check;
    for (int j = 0; j < 8; j++)
      check[j] = ^(data & row_mask[j]);
    return check;
  endfunction

  function automatic logic [31:0] encode_sector(logic [255:0] data);
    logic [31:0] check;
    for (int w = 0; w < 4; w++)
      check[8 * w +: 8] = encode_word(data[64 * w +: 64]);
    return check;
  endfunction

  function automatic decode_t decode_sector(logic [255:0] data, logic [31:0] check);
    decode_t result;
    result.data = data;
    result.corrected = '0;
    result.uncorrectable = '0;
    for (int w = 0; w < 4; w++) begin
      logic [7:0] syndrome = encode_word(data[64 * w +: 64]) ^ check[8 * w +: 8];
      int found = -1;
      result.syndrome[8 * w +: 8] = syndrome;
      for (int k = 0; k < 64; k++)
        if (column[k] == syndrome)
          found = k;
      if (syndrome == 8'h00) begin
      end else if ($countones(syndrome) == 1) begin
        result.corrected[w] = 1'b1;
      end else if (found >= 0) begin
        result.data[64 * w + found] = ~result.data[64 * w + found];
        result.corrected[w] = 1'b1;
      end else begin
        result.uncorrectable[w] = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic void flip_position(inout logic [255:0] data, inout logic [31:0] check, input int word, input int position);
    if (position < 64)
      data[64 * word + position] = ~data[64 * word + position];
    else
      check[8 * word + position - 64] = ~check[8 * word + position - 64];
  endfunction

  function automatic void inject(input logic [255:0] clean, input logic [7:0] errors, input logic [8:0] flip,
                                 output logic [255:0] data, output logic [31:0] check);
    data = clean;
    check = encode_sector(clean);
    for (int w = 0; w < 4; w++) begin
      case (errors[2 * w +: 2])
        WORD_DATA_BIT: flip_position(data, check, w, random_below(64));
        WORD_CHECK_BIT: flip_position(data, check, w, 64 + random_below(8));
        WORD_DOUBLE: begin
          int first = random_below(72);
          int second = random_below(71);
          if (second >= first)
            second++;
          flip_position(data, check, w, first);
          flip_position(data, check, w, second);
        end
        default: begin
        end
      endcase
    end
    if (flip != 0) begin
      if (flip <= 256)
        data[flip - 1] = ~data[flip - 1];
      else
        check[flip - 257] = ~check[flip - 257];
    end
  endfunction

  function automatic bit needs_retry(decode_t result, logic [1:0] severity);
    return (result.uncorrectable != 0) || (severity == 2'd3);
  endfunction

  function automatic logic [3:0] poison_mask(decode_t result, logic [1:0] severity);
    if (result.uncorrectable == 0 && severity == 2'd3)
      return 4'hF;
    return result.uncorrectable;
  endfunction

  // Known vectors, typed from the column rule
  localparam int KNOWN = 6;
  logic [63:0] known_data [KNOWN] = '{64'h0000000000000000, 64'h0000000000000001, 64'h8000000000000000,
                                      64'hFFFFFFFFFFFFFFFF, 64'h0123456789ABCDEF, 64'hDEADBEEFCAFEF00D};
  logic [7:0] known_check [KNOWN] = '{8'h00, 8'h07, 8'h7A, 8'h00, 8'hA9, 8'h41};

  function automatic void check_code();
    logic [255:0] sector = {64'hFFFFFFFFFFFFFFFF, 64'h0, 64'hDEADBEEFCAFEF00D, 64'h0123456789ABCDEF};
    for (int i = 0; i < KNOWN; i++)
      if (encode_word(known_data[i]) != known_check[i])
        fail($sformatf("bench encoder gives %02h for %016h, the code table gives %02h",
                       encode_word(known_data[i]), known_data[i], known_check[i]));
    if (encode_sector(sector) != 32'h000041A9)
      fail("bench encoder disagrees with the known sector");
    if (column[27] != 8'h52 || column[56] != 8'hF4 || column[63] != 8'h7A)
      fail("bench column table is wrong");
    for (int j = 0; j < 8; j++)
      if ($countones(row_mask[j]) != 26)
        fail("bench row weight is not 26");
  endfunction

  // Scheduler, PHY and L2 state, by lane
  int alloc_seq [LANES];
  int retire_seq [LANES];
  logic [33:0] record_address [LANES][RECORDS];
  logic [255:0] record_data [LANES][RECORDS];
  plan_t record_plan [LANES][RECORDS];
  int record_ready_cycle [LANES][RECORDS];
  bit record_launched [LANES][RECORDS];
  int record_launch_cycle [LANES][RECORDS];
  bit record_final [LANES][RECORDS];
  logic [255:0] record_final_data [LANES][RECORDS];
  logic [3:0] record_final_poison [LANES][RECORDS];
  logic [1:0] record_final_class [LANES][RECORDS];
  int record_final_edge [LANES][RECORDS];
  bit record_by_launch [LANES][RECORDS];
  int record_final_launch [LANES][RECORDS];

  // retry entries as the bench sees them, by slot
  bit entry_held [LANES][256];
  bit entry_decided [LANES][256];
  int entry_seq [LANES][256];
  logic [33:0] entry_address [LANES][256];
  int entry_launch [LANES][256];
  bit entry_early_write [LANES][256];
  bit entry_cancelled [LANES][256];
  int entry_cancel_edge [LANES][256];
  bit entry_requested [LANES][256];
  bit entry_accepted [LANES][256];
  bit entry_reread_pending [LANES][256];
  int entry_reread_ready [LANES][256];
  logic [255:0] entry_reread_data [LANES][256];
  logic [255:0] entry_first_data [LANES][256];
  int entry_stray_block [LANES][256];
  int entry_count [LANES];
  int retry_busy [LANES];
  int slot_free_cycle [LANES][256];
  int slot_drop_cycle [LANES][256];
  int held_allocations [LANES];
  int held_ring [RING][LANES];
  int read_run [LANES];
  int port_read_ring [RING][LANES];
  bit alloc_fired [LANES];
  bit alloc_ready_before [LANES];
  int free_ring [RING][LANES];
  int busy_ring [RING][LANES];

  // address read burst, by allocation number
  int burst_first [LANES];
  int burst_last [LANES];
  int burst_alloc_cycle [LANES];
  int burst_held_peak [LANES];
  int burst_read_peak [LANES];

  // merges in flight, by launch cycle
  bit merge_valid [LANES][8];
  int merge_seq [LANES][8];
  bit merge_reread [LANES][8];
  decode_t merge_decode [LANES][8];
  logic [1:0] merge_severity [LANES][8];

  // timed strays and planned writes
  bit stray_valid [LANES][STRAY_ITEMS];
  int stray_cycle [LANES][STRAY_ITEMS];
  int stray_slot [LANES][STRAY_ITEMS];
  bit write_plan_valid [LANES][WRITE_ITEMS];
  int write_plan_cycle [LANES][WRITE_ITEMS];
  logic [33:0] write_plan_address [LANES][WRITE_ITEMS];
  bit write_plan_forced [LANES][WRITE_ITEMS];

  // directed plans
  plan_t plan_queue [LANES][PLAN_ITEMS];
  int plan_head [LANES];
  int plan_tail [LANES];

  // scheduler handshake state
  bit alloc_pending [LANES];
  plan_t pending_plan [LANES];
  bit pending_from_queue [LANES];
  bit prewrite_issued [LANES];
  bit early_stray_issued [LANES];
  bit request_active [LANES];
  bit request_known [LANES];
  int request_slot [LANES];
  logic [33:0] request_address [LANES];
  int request_accept_cycle [LANES];
  bit accepting [LANES];
  bit held_pending [LANES];
  logic [7:0] held_slot [LANES];
  logic [255:0] held_data [LANES];
  logic [3:0] held_poison [LANES];
  logic [1:0] held_class [LANES];
  bit driven_alloc_ready [LANES];
  bit driven_retry_valid [LANES];
  bit driven_out_valid [LANES];
  int ready_low_cycle [LANES];
  int previous_retire_edge [LANES];
  int last_progress_cycle [LANES];

  int pending_reads [logic [34:0]];
  logic [255:0] memory_image [logic [34:0]];

  // counters, bounded by the earliest and latest edge of each event
  int counter_early [LANES][COUNTERS];
  int counter_late [LANES][COUNTERS];
  int ring_early [RING][LANES][COUNTERS];
  int ring_late [RING][LANES][COUNTERS];
  logic [31:0] log_status [LANES];
  logic [31:0] log_syndrome [LANES];

  // traffic knobs, by lane
  bit traffic_on [LANES];
  bit random_traffic [LANES];
  bit first_access [LANES];
  int alloc_percent [LANES];
  int latency_min [LANES];
  int latency_max [LANES];
  int reorder_percent [LANES];
  int mix_clean [LANES];
  int mix_corrected [LANES];
  int reread_clean [LANES];
  int reread_corrected [LANES];
  int reread_latency_max [LANES];
  int accept_delay_max [LANES];
  int write_percent [LANES];
  int address_pool [LANES];
  int ready_mode [LANES];
  int ready_percent [LANES];
  int pattern_period [LANES];
  int pattern_low [LANES];
  int ready_low_until [LANES];
  bit retry_hold [LANES];
  bit retry_guard [LANES];
  int stray_percent [LANES];
  int dup_percent [LANES];

  // events seen, over the whole run
  int seen_events [COUNTERS];
  int seen_sectors = 0;
  int seen_cancel_free = 0;
  int seen_cancel_loaded = 0;
  int seen_cancel_sent = 0;
  int seen_dropped = 0;
  int seen_wrap_stall = 0;
  int seen_head_latency = 0;
  int seen_same_cycle = 0;
  int seen_register_reads = 0;
  int seen_alloc_checks = 0;
  int seen_drop_realloc = 0;
  int seen_cancel_exit = 0;
  int seen_head_retry = 0;
  int seen_head_retry_moving = 0;

  // figures
  bit measure = 1'b0;
  int window_start = 0;
  int window_end = 0;
  int window_sectors = 0;
  int worst_latency = 0;
  int latency_samples = 0;

  // core reset control
  bit core_pin_seen_low = 1'b0;
  bit core_resetting = 1'b1;
  bit core_poke = 1'b0;
  int core_reset_request = 0;
  int core_reset_left = 16;
  int core_reset_start = 0;
  int core_release_cycle = 0;
  int core_reset_epoch = 0;
  realtime core_assert_time = 0.0;
  realtime core_release_time = 0.0;
  real core_pulse_ns = 0.0;
  int core_pulse_rise_cycle = 0;
  int csr_edges_after_core_fall = 0;
  int seen_reset_full = 0;
  event core_pulse_start;

  function automatic int slot_of(int seq_number);
    return seq_number % 256;
  endfunction

  function automatic int record_of(int seq_number);
    return seq_number % RECORDS;
  endfunction

  function automatic logic [34:0] memory_key(int lane, logic [33:0] address);
    return {1'(lane), address};
  endfunction

  function automatic logic [255:0] memory_read(int lane, logic [33:0] address);
    logic [34:0] key = memory_key(lane, address);
    if (!memory_image.exists(key))
      memory_image[key] = random256();
    return memory_image[key];
  endfunction

  function automatic int reads_outstanding(int lane, logic [33:0] address);
    logic [34:0] key = memory_key(lane, address);
    if (!pending_reads.exists(key))
      return 0;
    return pending_reads[key];
  endfunction

  function automatic void read_issued(int lane, logic [33:0] address);
    logic [34:0] key = memory_key(lane, address);
    pending_reads[key] = reads_outstanding(lane, address) + 1;
  endfunction

  function automatic void read_arrived(int lane, logic [33:0] address);
    logic [34:0] key = memory_key(lane, address);
    if (reads_outstanding(lane, address) <= 1)
      pending_reads.delete(key);
    else
      pending_reads[key] = pending_reads[key] - 1;
  endfunction

  // A counter event at an offset of zero counts at once, since the ring slot of this cycle is already taken.
  function automatic void count_event(int lane, int index, int early, int late);
    seen_events[index]++;
    if (early == 0)
      counter_early[lane][index]++;
    else
      ring_early[(core_cycle + early) % RING][lane][index]++;
    ring_late[(core_cycle + late) % RING][lane][index]++;
  endfunction

  function automatic void write_log(int lane, bit reread, logic [1:0] class_code, logic [1:0] severity, decode_t result, int slot);
    log_status[lane] = {1'b1, reread, class_code, severity, 2'b00, result.uncorrectable, result.corrected, 8'h00, 8'(slot)};
    log_syndrome[lane] = result.syndrome;
  endfunction

  function automatic void release_busy(int lane, int delay);
    if (delay == 0)
      retry_busy[lane]--;
    else
      busy_ring[(core_cycle + delay) % RING][lane]++;
  endfunction

  function automatic void clear_lane_counters(int lane);
    for (int i = 0; i < COUNTERS; i++) begin
      counter_early[lane][i] = 0;
      counter_late[lane][i] = 0;
      for (int r = 0; r < RING; r++) begin
        ring_early[r][lane][i] = 0;
        ring_late[r][lane][i] = 0;
      end
    end
    log_status[lane] = '0;
    log_syndrome[lane] = '0;
  endfunction

  function automatic void reset_lane_model(int lane);
    alloc_seq[lane] = 0;
    retire_seq[lane] = 0;
    entry_count[lane] = 0;
    retry_busy[lane] = 0;
    plan_head[lane] = 0;
    plan_tail[lane] = 0;
    alloc_pending[lane] = 0;
    prewrite_issued[lane] = 0;
    early_stray_issued[lane] = 0;
    request_active[lane] = 0;
    request_known[lane] = 0;
    accepting[lane] = 0;
    held_pending[lane] = 0;
    previous_retire_edge[lane] = 0;
    last_progress_cycle[lane] = core_cycle;
    held_allocations[lane] = 0;
    read_run[lane] = 0;
    alloc_fired[lane] = 0;
    alloc_ready_before[lane] = 0;
    burst_first[lane] = -1;
    burst_last[lane] = -2;
    for (int s = 0; s < 256; s++) begin
      slot_free_cycle[lane][s] = 0;
      slot_drop_cycle[lane][s] = -100;
      entry_held[lane][s] = 0;
      entry_reread_pending[lane][s] = 0;
      entry_cancelled[lane][s] = 0;
      entry_requested[lane][s] = 0;
      entry_accepted[lane][s] = 0;
      entry_stray_block[lane][s] = 0;
    end
    for (int r = 0; r < RING; r++) begin
      free_ring[r][lane] = 0;
      busy_ring[r][lane] = 0;
      port_read_ring[r][lane] = 0;
      held_ring[r][lane] = 0;
    end
    for (int i = 0; i < 8; i++)
      merge_valid[lane][i] = 0;
    for (int i = 0; i < STRAY_ITEMS; i++)
      stray_valid[lane][i] = 0;
    for (int i = 0; i < WRITE_ITEMS; i++)
      write_plan_valid[lane][i] = 0;
    clear_lane_counters(lane);
  endfunction

  function automatic void set_default_knobs(int lane);
    traffic_on[lane] = 0;
    random_traffic[lane] = 0;
    first_access[lane] = 0;
    alloc_percent[lane] = 100;
    latency_min[lane] = 0;
    latency_max[lane] = 12;
    reorder_percent[lane] = 0;
    mix_clean[lane] = 50;
    mix_corrected[lane] = 50;
    reread_clean[lane] = 50;
    reread_corrected[lane] = 30;
    reread_latency_max[lane] = 8;
    accept_delay_max[lane] = 4;
    write_percent[lane] = 0;
    address_pool[lane] = 0;
    ready_mode[lane] = READY_HELD;
    ready_percent[lane] = 100;
    pattern_period[lane] = 4;
    pattern_low[lane] = 1;
    ready_low_until[lane] = 0;
    retry_hold[lane] = 0;
    retry_guard[lane] = 1;
    stray_percent[lane] = 0;
    dup_percent[lane] = 0;
  endfunction

  // Plans
  function automatic logic [7:0] corrected_pattern();
    logic [7:0] pattern = '0;
    for (int w = 0; w < 4; w++) begin
      int pick = random_below(100);
      pattern[2 * w +: 2] = pick < 50 ? WORD_NONE : (pick < 80 ? WORD_DATA_BIT : WORD_CHECK_BIT);
    end
    return pattern;
  endfunction

  function automatic logic [7:0] uncorrectable_pattern();
    logic [7:0] pattern = corrected_pattern();
    pattern[2 * random_below(4) +: 2] = WORD_DOUBLE;
    for (int w = 0; w < 4; w++)
      if (chance(15))
        pattern[2 * w +: 2] = WORD_DOUBLE;
    return pattern;
  endfunction

  function automatic void random_errors(input int clean_percent, input int corrected_percent,
                                        output logic [7:0] pattern, output logic [1:0] severity);
    int pick = random_below(100);
    if (pick < clean_percent) begin
      pattern = '0;
      severity = 2'd0;
    end else if (pick < clean_percent + corrected_percent) begin
      pattern = corrected_pattern();
      severity = chance(50) ? 2'd0 : 2'(random_range(1, 2));
    end else if (chance(75)) begin
      pattern = uncorrectable_pattern();
      severity = 2'(random_below(4));
    end else begin
      pattern = corrected_pattern();
      severity = 2'd3;
    end
  endfunction

  function automatic logic [33:0] traffic_address(int lane);
    if (address_pool[lane] > 0)
      return {2'b10, 27'(random_below(address_pool[lane])), 5'b00000};
    return random_address();
  endfunction

  function automatic plan_t base_plan();
    plan_t plan = '0;
    plan.address = random_address();
    plan.write_anchor = ANCHOR_NONE;
    plan.latency = 8'd3;
    plan.reread_latency = 8'd3;
    plan.accept_delay = 16'd2;
    return plan;
  endfunction

  function automatic plan_t random_plan(int lane);
    plan_t plan = base_plan();
    plan.address = traffic_address(lane);
    random_errors(mix_clean[lane], mix_corrected[lane], plan.first_errors, plan.first_severity);
    random_errors(reread_clean[lane], reread_corrected[lane], plan.reread_errors, plan.reread_severity);
    plan.latency = 8'(random_range(latency_min[lane], latency_max[lane]));
    plan.reread_latency = 8'(random_below(reread_latency_max[lane] + 1));
    plan.accept_delay = 16'(random_below(accept_delay_max[lane] + 1));
    if (chance(dup_percent[lane]))
      plan.dup_first = 4'(random_range(1, 4));
    return plan;
  endfunction

  function automatic void push_plan(int lane, plan_t plan);
    if (plan_tail[lane] - plan_head[lane] >= PLAN_ITEMS) begin
      fail("bench plan queue overflow");
      return;
    end
    plan_queue[lane][plan_tail[lane] % PLAN_ITEMS] = plan;
    plan_tail[lane]++;
  endfunction

  function automatic bit plan_needs_retry(logic [7:0] errors, logic [1:0] severity);
    bit double = 0;
    for (int w = 0; w < 4; w++)
      if (errors[2 * w +: 2] == WORD_DOUBLE)
        double = 1;
    return double || severity == 2'd3;
  endfunction

  // Timed strays and planned writes
  function automatic void add_stray(int lane, int cycle, int slot);
    int when = cycle;
    bit taken = 1;
    while (taken) begin
      taken = 0;
      for (int i = 0; i < STRAY_ITEMS; i++)
        if (stray_valid[lane][i] && stray_cycle[lane][i] == when)
          taken = 1;
      if (taken)
        when++;
    end
    for (int i = 0; i < STRAY_ITEMS; i++)
      if (!stray_valid[lane][i]) begin
        stray_valid[lane][i] = 1;
        stray_cycle[lane][i] = when;
        stray_slot[lane][i] = slot;
        if (entry_held[lane][slot] && entry_stray_block[lane][slot] < when + 2)
          entry_stray_block[lane][slot] = when + 2;
        return;
      end
    fail("bench stray list overflow");
  endfunction

  function automatic void add_write(int lane, int cycle, logic [33:0] address, bit forced = 0);
    for (int i = 0; i < WRITE_ITEMS; i++)
      if (!write_plan_valid[lane][i]) begin
        write_plan_valid[lane][i] = 1;
        write_plan_cycle[lane][i] = cycle;
        write_plan_address[lane][i] = address;
        write_plan_forced[lane][i] = forced;
        return;
      end
    fail("bench write list overflow");
  endfunction

  function automatic void add_plan_writes(int lane, int cycle, logic [33:0] address, plan_t plan);
    for (int i = 0; i <= int'(plan.write_extra); i++)
      add_write(lane, cycle + i, address);
  endfunction

  function automatic bit write_due(int lane, logic [33:0] address, int cycle);
    for (int i = 0; i < WRITE_ITEMS; i++)
      if (write_plan_valid[lane][i] && write_plan_cycle[lane][i] <= cycle && write_plan_address[lane][i] == address)
        return 1;
    return 0;
  endfunction

  // A write is legal unless a first read of the address has been issued and its sector has not reached the
  // south pins. A write while a reread is on its way is legal and cancels the retry.
  function automatic bit write_legal(int lane, logic [33:0] address);
    return reads_outstanding(lane, address) == 0;
  endfunction

  function automatic bit stray_target(int lane, logic [33:0] address);
    for (int s = 0; s < 256; s++)
      if (entry_held[lane][s] && entry_address[lane][s] == address && entry_stray_block[lane][s] >= core_cycle)
        return 1;
    return 0;
  endfunction

  // North ready
  function automatic bit decide_ready(int lane);
    bit ready;
    case (ready_mode[lane])
      READY_RANDOM: ready = chance(ready_percent[lane]);
      READY_PATTERN: ready = (core_cycle % pattern_period[lane]) >= pattern_low[lane];
      default: ready = 1;
    endcase
    if (core_cycle < ready_low_until[lane])
      ready = 0;
    return ready;
  endfunction

  // Retry requests
  function automatic void note_request(int lane);
    int s = int'(retry_slot[lane]);
    int r;
    plan_t plan;
    request_active[lane] = 1;
    request_known[lane] = 0;
    request_slot[lane] = s;
    request_address[lane] = retry_addr[lane];
    request_accept_cycle[lane] = core_cycle;
    if (!entry_held[lane][s] || !entry_decided[lane][s]) begin
      fail($sformatf("lane %0d raised a retry request for slot %0d, which has no retry pending", lane, s));
      return;
    end
    if (entry_requested[lane][s]) begin
      fail($sformatf("lane %0d raised a second retry request for slot %0d", lane, s));
      return;
    end
    request_known[lane] = 1;
    entry_requested[lane][s] = 1;
    if (retry_addr[lane] != entry_address[lane][s])
      fail($sformatf("lane %0d retry request for slot %0d has address %09h, allocated with %09h",
                     lane, s, retry_addr[lane], entry_address[lane][s]));
    if (entry_cancelled[lane][s] && core_cycle > entry_cancel_edge[lane][s])
      fail($sformatf("lane %0d raised a retry request for slot %0d after its entry was cancelled at edge %0d",
                     lane, s, entry_cancel_edge[lane][s]));
    if (entry_cancelled[lane][s] && core_cycle == entry_cancel_edge[lane][s])
      seen_cancel_loaded++;
    if (core_cycle < entry_launch[lane][s] + 6)
      fail($sformatf("lane %0d retry request for slot %0d came %0d cycles after its launch",
                     lane, s, core_cycle - entry_launch[lane][s]));
    r = record_of(entry_seq[lane][s]);
    plan = record_plan[lane][r];
    request_accept_cycle[lane] = core_cycle + int'(plan.accept_delay);
    if (plan.write_anchor == ANCHOR_REQUEST)
      add_plan_writes(lane, core_cycle + int'(plan.write_offset), entry_address[lane][s], plan);
  endfunction

  function automatic void take_accept(int lane);
    int s = request_slot[lane];
    int r;
    plan_t plan;
    request_active[lane] = 0;
    if (!request_known[lane])
      return;
    r = record_of(entry_seq[lane][s]);
    plan = record_plan[lane][r];
    entry_accepted[lane][s] = 1;
    entry_reread_pending[lane][s] = 1;
    entry_reread_ready[lane][s] = core_cycle + int'(plan.reread_latency);
    entry_reread_data[lane][s] = memory_read(lane, entry_address[lane][s]);
    if (!entry_cancelled[lane][s] && entry_reread_data[lane][s] != record_data[lane][r])
      fail($sformatf("bench broke the scheduler rule: address %09h changed while slot %0d waited", entry_address[lane][s], s));
    if (plan.write_after_accept)
      add_write(lane, core_cycle + int'(plan.write_offset), entry_address[lane][s], 1);
  endfunction

  // Allocation
  function automatic void take_allocation(int lane);
    int q = alloc_seq[lane];
    int s = slot_of(q);
    int r = record_of(q);
    plan_t plan = pending_plan[lane];
    if (alloc_slot[lane] != 8'(s))
      fail($sformatf("lane %0d allocated slot %0d, expected %0d", lane, alloc_slot[lane], s));
    if (entry_held[lane][s])
      fail($sformatf("lane %0d allocated slot %0d while a retry entry still holds it", lane, s));
    if (core_cycle < slot_drop_cycle[lane][s] + 3)
      fail($sformatf("lane %0d allocated slot %0d %0d cycles after its cancelled reread, before the entry could free",
                     lane, s, core_cycle - slot_drop_cycle[lane][s]));
    if (core_cycle == slot_drop_cycle[lane][s] + 3)
      seen_drop_realloc++;
    if (q >= 256) begin
      int previous = record_of(q - 256);
      if (!record_final[lane][previous] || core_cycle + 1 < record_final_edge[lane][previous] + 2)
        fail($sformatf("lane %0d allocated slot %0d again before its previous sector was done", lane, s));
    end
    record_address[lane][r] = alloc_addr[lane];
    record_data[lane][r] = memory_read(lane, alloc_addr[lane]);
    record_plan[lane][r] = plan;
    record_ready_cycle[lane][r] = core_cycle + int'(plan.latency);
    record_launched[lane][r] = 0;
    record_final[lane][r] = 0;
    record_by_launch[lane][r] = 0;
    read_issued(lane, alloc_addr[lane]);
    alloc_seq[lane]++;
    alloc_pending[lane] = 0;
    prewrite_issued[lane] = 0;
    early_stray_issued[lane] = 0;
    first_access[lane] = 0;
    if (pending_from_queue[lane])
      plan_head[lane]++;
  endfunction

  // Launches on the south pins
  function automatic void drive_sector(int lane, logic [255:0] data, logic [31:0] check, logic [1:0] severity, int slot);
    in_valid[lane] = 1'b1;
    in_data[lane] = data;
    in_check[lane] = check;
    in_severity[lane] = severity;
    in_slot[lane] = 8'(slot);
  endfunction

  function automatic void queue_merge(int lane, int q, bit reread, decode_t result, logic [1:0] severity);
    int index = core_cycle % 8;
    merge_valid[lane][index] = 1;
    merge_seq[lane][index] = q;
    merge_reread[lane][index] = reread;
    merge_decode[lane][index] = result;
    merge_severity[lane][index] = severity;
  endfunction

  function automatic void launch_first(int lane, int q);
    int r = record_of(q);
    int s = slot_of(q);
    plan_t plan = record_plan[lane][r];
    logic [7:0] errors = plan.first_errors;
    logic [1:0] severity = plan.first_severity;
    logic [255:0] data;
    logic [31:0] check;
    decode_t result;
    if (plan_needs_retry(errors, severity) && retry_guard[lane] && retry_busy[lane] >= retry_depth) begin
      for (int w = 0; w < 4; w++)
        if (errors[2 * w +: 2] == WORD_DOUBLE)
          errors[2 * w +: 2] = WORD_DATA_BIT;
      if (severity == 2'd3)
        severity = 2'd2;
    end
    inject(record_data[lane][r], errors, plan.first_flip, data, check);
    result = decode_sector(data, check);
    drive_sector(lane, data, check, severity, s);
    read_arrived(lane, record_address[lane][r]);
    record_launched[lane][r] = 1;
    record_launch_cycle[lane][r] = core_cycle;
    seen_sectors++;
    if (record_ready_cycle[lane][r] - int'(plan.latency) == core_cycle)
      seen_same_cycle++;
    record_final_launch[lane][r] = core_cycle;
    queue_merge(lane, q, 0, result, severity);
    if (needs_retry(result, severity)) begin
      port_read_ring[(core_cycle + 4) % RING][lane] = 1;
      entry_held[lane][s] = 1;
      entry_decided[lane][s] = 0;
      entry_seq[lane][s] = q;
      entry_address[lane][s] = record_address[lane][r];
      entry_launch[lane][s] = core_cycle;
      entry_early_write[lane][s] = 0;
      entry_cancelled[lane][s] = 0;
      entry_requested[lane][s] = 0;
      entry_accepted[lane][s] = 0;
      entry_reread_pending[lane][s] = 0;
      entry_first_data[lane][s] = result.data;
      entry_stray_block[lane][s] = 0;
      retry_busy[lane]++;
    end
    if (plan.write_anchor == ANCHOR_LAUNCH)
      add_plan_writes(lane, core_cycle + int'(plan.write_offset), record_address[lane][r], plan);
    if (plan.dup_first != 0)
      add_stray(lane, core_cycle + int'(plan.dup_first), s);
    if (plan.dup_second != 0)
      add_stray(lane, core_cycle + int'(plan.dup_second), s);
  endfunction

  function automatic void launch_reread(int lane, int s);
    int q = entry_seq[lane][s];
    int r = record_of(q);
    plan_t plan = record_plan[lane][r];
    logic [255:0] data;
    logic [31:0] check;
    decode_t result;
    inject(entry_reread_data[lane][s], plan.reread_errors, 9'd0, data, check);
    result = decode_sector(data, check);
    drive_sector(lane, data, check, plan.reread_severity, s);
    entry_reread_pending[lane][s] = 0;
    entry_held[lane][s] = 0;
    if (entry_cancelled[lane][s]) begin
      seen_dropped++;
      slot_free_cycle[lane][s] = core_cycle + 3;
      slot_drop_cycle[lane][s] = core_cycle;
      free_ring[(core_cycle + 2) % RING][lane]++;
      release_busy(lane, 3);
      if (plan.dup_reread != 0)
        add_stray(lane, core_cycle + int'(plan.dup_reread), s);
      if (plan.dup_reread_second != 0)
        add_stray(lane, core_cycle + int'(plan.dup_reread_second), s);
      return;
    end
    release_busy(lane, 6);
    record_final_launch[lane][r] = core_cycle;
    queue_merge(lane, q, 1, result, plan.reread_severity);
    if (plan.write_anchor == ANCHOR_REREAD)
      add_plan_writes(lane, core_cycle + int'(plan.write_offset), entry_address[lane][s], plan);
    if (plan.dup_reread != 0)
      add_stray(lane, core_cycle + int'(plan.dup_reread), s);
  endfunction

  function automatic void launch_stray(int lane, int slot);
    drive_sector(lane, random256(), random64()[31:0], 2'(random_below(4)), slot);
    count_event(lane, COUNT_STRAY, 1, 6);
  endfunction

  // A random stray picks a slot whose state makes it a stray for certain: free and far from the tail,
  // finished, or waiting for a request that the bench holds back.
  function automatic bit random_stray(int lane);
    int kind = random_below(3);
    if (kind == 0) begin
      int s = slot_of(alloc_seq[lane] + 128);
      if (alloc_seq[lane] - retire_seq[lane] < 100 && !entry_held[lane][s] && !entry_reread_pending[lane][s]) begin
        launch_stray(lane, s);
        return 1;
      end
    end else if (kind == 1) begin
      for (int q = alloc_seq[lane] - 1; q >= retire_seq[lane]; q--) begin
        int r = record_of(q);
        int s = slot_of(q);
        if (record_final[lane][r] && record_by_launch[lane][r] && core_cycle >= record_final_launch[lane][r] + 4
            && !entry_held[lane][s] && !entry_reread_pending[lane][s]) begin
          launch_stray(lane, s);
          return 1;
        end
      end
    end else begin
      for (int s = 0; s < 256; s++)
        if (entry_held[lane][s] && entry_decided[lane][s] && !entry_cancelled[lane][s] && !entry_accepted[lane][s]
            && !(accepting[lane] && request_slot[lane] == s) && core_cycle >= entry_launch[lane][s] + 4) begin
          launch_stray(lane, s);
          entry_stray_block[lane][s] = core_cycle + 2;
          return 1;
        end
    end
    return 0;
  endfunction

  // A first attempt sent to retry while it is the lane's oldest, or becomes the oldest at its own merge edge
  // because the slot before it is read then, with north ready high
  function automatic void note_head_retry(int lane, int q);
    if (ready_low_cycle[lane] >= core_cycle - 8)
      return;
    if (q == retire_seq[lane]) begin
      seen_head_retry++;
    end else if (q - 1 >= retire_seq[lane]) begin
      int previous = record_of(q - 1);
      for (int older = retire_seq[lane]; older < q; older++)
        if (!record_final[lane][record_of(older)])
          return;
      if (record_by_launch[lane][previous] && record_final_edge[lane][previous] == core_cycle - 1)
        seen_head_retry_moving++;
    end
  endfunction

  // Merges at M4, four edges after the launch
  function automatic void settle_merge(int lane);
    int index = (core_cycle - 4) % 8;
    int q;
    int r;
    int s;
    decode_t result;
    logic [1:0] severity;
    if (core_cycle < 4 || !merge_valid[lane][index])
      return;
    merge_valid[lane][index] = 0;
    q = merge_seq[lane][index];
    r = record_of(q);
    s = slot_of(q);
    result = merge_decode[lane][index];
    severity = merge_severity[lane][index];
    if (needs_retry(result, severity) && !merge_reread[lane][index]) begin
      write_log(lane, 0, 2'd2, severity, result, s);
      if (entry_count[lane] < retry_depth) begin
        entry_count[lane]++;
        entry_decided[lane][s] = 1;
        count_event(lane, COUNT_RETRIED, 0, 2);
        note_head_retry(lane, q);
        if (entry_early_write[lane][s])
          cancel_entry(lane, s, entry_launch[lane][s] + 5);
        return;
      end
      entry_held[lane][s] = 0;
      release_busy(lane, 0);
      count_event(lane, COUNT_OVERFLOW, 0, 2);
    end
    record_final[lane][r] = 1;
    record_final_data[lane][r] = result.data;
    record_final_edge[lane][r] = core_cycle;
    record_by_launch[lane][r] = 1;
    if (needs_retry(result, severity)) begin
      record_final_poison[lane][r] = poison_mask(result, severity);
      record_final_class[lane][r] = 2'd2;
      count_event(lane, COUNT_POISONED, 0, 2);
      if (merge_reread[lane][index])
        write_log(lane, 1, 2'd2, severity, result, s);
    end else if (result.corrected != 0 || severity != 2'd0) begin
      record_final_poison[lane][r] = 4'h0;
      record_final_class[lane][r] = 2'd1;
      count_event(lane, COUNT_CORRECTED, 0, 2);
      write_log(lane, merge_reread[lane][index], 2'd1, severity, result, s);
    end else begin
      record_final_poison[lane][r] = 4'h0;
      record_final_class[lane][r] = 2'd0;
      count_event(lane, COUNT_CLEAN, 0, 2);
    end
    if (merge_reread[lane][index])
      free_ring[core_cycle % RING][lane]++;
  endfunction

  function automatic void cancel_entry(int lane, int s, int edge_number);
    int r = record_of(entry_seq[lane][s]);
    if (entry_requested[lane][s])
      seen_cancel_sent++;
    entry_cancelled[lane][s] = 1;
    entry_cancel_edge[lane][s] = edge_number;
    record_final[lane][r] = 1;
    record_final_data[lane][r] = entry_first_data[lane][s];
    record_final_poison[lane][r] = 4'hF;
    record_final_class[lane][r] = 2'd2;
    record_final_edge[lane][r] = edge_number;
    record_by_launch[lane][r] = 0;
    count_event(lane, COUNT_CANCELLED, edge_number - core_cycle, edge_number - core_cycle + 2);
  endfunction

  // Entry frees take effect for merges after their edge, so they are applied one cycle later.
  function automatic void settle_entries(int lane);
    int previous = (core_cycle + RING - 1) % RING;
    entry_count[lane] -= free_ring[previous][lane];
    free_ring[previous][lane] = 0;
    retry_busy[lane] -= busy_ring[core_cycle % RING][lane];
    busy_ring[core_cycle % RING][lane] = 0;
    for (int s = 0; s < 256; s++)
      if (entry_held[lane][s] && entry_cancelled[lane][s] && !entry_requested[lane][s]
          && core_cycle > entry_cancel_edge[lane][s]) begin
        entry_held[lane][s] = 0;
        entry_count[lane]--;
        release_busy(lane, 0);
        slot_free_cycle[lane][s] = core_cycle + 2;
        seen_cancel_free++;
      end
  endfunction

  // Write snoop
  function automatic void take_write(int lane);
    logic [33:0] address = write_addr[lane];
    memory_image[memory_key(lane, address)] = random256();
    for (int s = 0; s < 256; s++)
      if (entry_held[lane][s] && entry_address[lane][s] == address && !entry_cancelled[lane][s]
          && (!entry_accepted[lane][s] || entry_reread_pending[lane][s])) begin
        if (!entry_decided[lane][s])
          entry_early_write[lane][s] = 1;
        else
          cancel_entry(lane, s, core_cycle + 2 > entry_launch[lane][s] + 5 ? core_cycle + 2 : entry_launch[lane][s] + 5);
      end
  endfunction

  // North retire
  function automatic void take_retire(int lane);
    int q = retire_seq[lane];
    int r = record_of(q);
    int s = slot_of(q);
    int edge_number = core_cycle + 1;
    if (q >= alloc_seq[lane]) begin
      fail($sformatf("lane %0d offered slot %0d on the north pins with no read outstanding", lane, out_slot[lane]));
      return;
    end
    if (out_slot[lane] != 8'(s)) begin
      fail($sformatf("lane %0d retired slot %0d, the oldest is slot %0d", lane, out_slot[lane], s));
    end else if (!record_final[lane][r]) begin
      fail($sformatf("lane %0d retired slot %0d before its outcome was settled", lane, s));
    end else begin
      if (edge_number < record_final_edge[lane][r] + (record_by_launch[lane][r] ? 3 : 4))
        fail($sformatf("lane %0d retired slot %0d at edge %0d, its merge or cancel was at edge %0d", lane, s, edge_number,
                       record_final_edge[lane][r]));
      if (out_class[lane] != record_final_class[lane][r] || out_poison[lane] != record_final_poison[lane][r])
        fail($sformatf("lane %0d slot %0d left with class %0d poison %04b, expected class %0d poison %04b", lane, s,
                       out_class[lane], out_poison[lane], record_final_class[lane][r], record_final_poison[lane][r]));
      if (out_data[lane] != record_final_data[lane][r])
        fail($sformatf("lane %0d slot %0d data mismatch in words %04b", lane, s, {
                       out_data[lane][255:192] != record_final_data[lane][r][255:192],
                       out_data[lane][191:128] != record_final_data[lane][r][191:128],
                       out_data[lane][127:64] != record_final_data[lane][r][127:64],
                       out_data[lane][63:0] != record_final_data[lane][r][63:0]}));
      if (record_by_launch[lane][r] && ready_low_cycle[lane] < record_final_launch[lane][r]
          && previous_retire_edge[lane] <= record_final_edge[lane][r] + 2) begin
        int latency = edge_number - record_final_launch[lane][r];
        if (latency != 7)
          fail($sformatf("lane %0d slot %0d took %0d cycles from the south pins to the north handshake as the oldest, not 7",
                         lane, s, latency));
        if (record_final_launch[lane][r] != record_launch_cycle[lane][r])
          seen_head_latency++;
        if (measure && latency > worst_latency)
          worst_latency = latency;
        if (measure)
          latency_samples++;
      end

      // A cancelled slot that is the oldest leaves four edges after its cancel, whatever other entries do.
      if (!record_by_launch[lane][r] && ready_low_cycle[lane] < record_final_edge[lane][r]
          && previous_retire_edge[lane] <= record_final_edge[lane][r] + 3) begin
        if (edge_number != record_final_edge[lane][r] + 4)
          fail($sformatf("lane %0d cancelled slot %0d left at edge %0d as the oldest, its cancel was at edge %0d",
                         lane, s, edge_number, record_final_edge[lane][r]));
        seen_cancel_exit++;
      end
    end
    if (measure && core_cycle >= window_start && core_cycle < window_end)
      window_sectors++;
    previous_retire_edge[lane] = edge_number;
    retire_seq[lane]++;
    last_progress_cycle[lane] = core_cycle;
  endfunction

  // Every first attempt that needs a retry is taken as an address read at launch + 3, overflows included, so
  // the bench never counts fewer held allocations than the lane. An allocation is held from its handshake edge
  // until the end of the first cycle without a read that finds it oldest. alloc_ready may fall for queue room
  // only at a handshake whose cycle held RETRY_DEPTH + 2 or more, and it rises at the edge after that clears.
  function automatic void address_queue(int lane);
    int k = core_cycle;
    int s = slot_of(alloc_seq[lane]);
    int limit = retry_depth + 2;
    int held_before = held_ring[(k + RING - 1) % RING][lane];
    int held_earlier = held_ring[(k + RING - 2) % RING][lane];
    bit read_now = port_read_ring[(k + 1) % RING][lane] != 0;
    bit settled = k >= core_release_cycle + 8;
    bit in_burst = alloc_seq[lane] > burst_first[lane] && alloc_seq[lane] <= burst_last[lane] + 1;
    bit blocked;

    held_ring[k % RING][lane] = held_allocations[lane];
    read_run[lane] = read_now ? read_run[lane] + 1 : 0;
    if (in_burst && held_allocations[lane] > burst_held_peak[lane])
      burst_held_peak[lane] = held_allocations[lane];
    if (in_burst && read_run[lane] > burst_read_peak[lane])
      burst_read_peak[lane] = read_run[lane];
    if (!read_now && held_allocations[lane] > 0)
      held_allocations[lane]--;
    port_read_ring[(k + 1) % RING][lane] = 0;

    blocked = (alloc_seq[lane] >= 256 && retire_seq[lane] <= alloc_seq[lane] - 256)
              || entry_held[lane][s] || entry_reread_pending[lane][s] || k < slot_free_cycle[lane][s];
    if (settled && alloc_ready_before[lane] && !alloc_ready[lane]) begin
      if (!alloc_fired[lane])
        fail($sformatf("lane %0d dropped alloc_ready at an edge with no allocation", lane));
      else if (!blocked && held_before < limit)
        fail($sformatf("lane %0d dropped alloc_ready after an allocation whose cycle held %0d allocations, below RETRY_DEPTH + 2 = %0d",
                       lane, held_before, limit));
    end
    if (settled && !blocked) begin
      seen_alloc_checks++;
      if (!alloc_ready[lane] && held_before < limit && held_earlier < limit)
        fail($sformatf("lane %0d holds alloc_ready low with slot %0d free and %0d, then %0d allocations held, below RETRY_DEPTH + 2 = %0d",
                       lane, s, held_earlier, held_before, limit));
    end
    alloc_ready_before[lane] = alloc_ready[lane];
  endfunction

  // One lane, at the drive point of a cycle
  function automatic void drive_lane(int lane);
    int k = core_cycle;
    bit launched = 0;
    bit write_done = 0;
    logic [33:0] prewrite_address = '0;
    bit prewrite_now = 0;
    int early_stray_slot = -1;

    settle_entries(lane);
    settle_merge(lane);

    driven_alloc_ready[lane] = alloc_ready[lane];
    driven_retry_valid[lane] = retry_valid[lane];
    driven_out_valid[lane] = out_valid[lane];

    // north ready
    out_ready[lane] = decide_ready(lane);
    if (!out_ready[lane])
      ready_low_cycle[lane] = k;

    // retry request
    accepting[lane] = 0;
    retry_ready[lane] = 0;
    if (retry_valid[lane]) begin
      if (!request_active[lane])
        note_request(lane);
      else if (retry_slot[lane] != 8'(request_slot[lane]) || retry_addr[lane] != request_address[lane])
        fail($sformatf("lane %0d retry request changed from slot %0d to %0d before it was accepted", lane, request_slot[lane], retry_slot[lane]));
      if (!request_known[lane]
          || (k >= request_accept_cycle[lane] && !retry_hold[lane] && k >= entry_stray_block[lane][request_slot[lane]]
              && !write_due(lane, request_address[lane], k))) begin
        retry_ready[lane] = 1;
        accepting[lane] = 1;
        take_accept(lane);
      end
    end else begin
      if (request_active[lane])
        fail($sformatf("lane %0d dropped its retry request for slot %0d before it was accepted", lane, request_slot[lane]));
      request_active[lane] = 0;
      retry_ready[lane] = chance(50);
    end

    // allocation
    address_queue(lane);
    if (!alloc_pending[lane]) begin
      alloc_valid[lane] = 0;
      if (first_access[lane] || (traffic_on[lane] && !accepting[lane] && chance(alloc_percent[lane]))) begin
        plan_t plan;
        bit have_plan = 0;
        if (plan_head[lane] != plan_tail[lane]) begin
          plan = plan_queue[lane][plan_head[lane] % PLAN_ITEMS];
          have_plan = 1;
          pending_from_queue[lane] = 1;
        end else if (random_traffic[lane] || first_access[lane]) begin
          plan = random_plan(lane);
          have_plan = 1;
          pending_from_queue[lane] = 0;
        end
        if (have_plan && plan.prewrite && !prewrite_issued[lane]) begin
          if (write_legal(lane, plan.address)) begin
            prewrite_now = 1;
            prewrite_address = plan.address;
            prewrite_issued[lane] = 1;
          end
        end else if (have_plan && plan.early_stray && !early_stray_issued[lane]) begin
          if (alloc_ready[lane]) begin
            early_stray_slot = slot_of(alloc_seq[lane]);
            early_stray_issued[lane] = 1;
          end
        end else if (have_plan) begin
          alloc_valid[lane] = 1;
          alloc_addr[lane] = plan.address;
          pending_plan[lane] = plan;
          alloc_pending[lane] = 1;
        end
      end
    end
    alloc_fired[lane] = alloc_valid[lane] && alloc_ready[lane];
    if (alloc_fired[lane]) begin
      if (alloc_seq[lane] > burst_first[lane] && alloc_seq[lane] <= burst_last[lane] && k != burst_alloc_cycle[lane] + 1)
        fail($sformatf("lane %0d took allocation %0d of the address read burst %0d cycles after the one before",
                       lane, alloc_seq[lane] - burst_first[lane], k - burst_alloc_cycle[lane]));
      burst_alloc_cycle[lane] = k;
      take_allocation(lane);
      held_allocations[lane]++;
    end

    // south pins
    in_valid[lane] = 0;
    if (early_stray_slot >= 0) begin
      launch_stray(lane, early_stray_slot);
      launched = 1;
    end
    if (!launched) begin
      int due = -1;
      for (int i = 0; i < STRAY_ITEMS; i++)
        if (stray_valid[lane][i] && stray_cycle[lane][i] <= k && (due < 0 || stray_cycle[lane][i] < stray_cycle[lane][due]))
          due = i;
      if (due >= 0) begin
        launch_stray(lane, stray_slot[lane][due]);
        stray_valid[lane][due] = 0;
        launched = 1;
      end
    end
    if (!launched && stray_percent[lane] > 0 && chance(stray_percent[lane]))
      launched = random_stray(lane);
    if (!launched) begin
      int best_slot = -1;
      int best_seq = -1;
      int best_ready = 0;
      int candidates = 0;
      int pick;
      bit shuffle = chance(reorder_percent[lane]);
      for (int s = 0; s < 256; s++)
        if (entry_reread_pending[lane][s] && entry_reread_ready[lane][s] <= k) begin
          candidates++;
          if ((best_slot < 0 && best_seq < 0) || entry_reread_ready[lane][s] < best_ready) begin
            best_slot = s;
            best_ready = entry_reread_ready[lane][s];
          end
        end
      for (int q = retire_seq[lane]; q < alloc_seq[lane]; q++) begin
        int r = record_of(q);
        if (!record_launched[lane][r] && record_ready_cycle[lane][r] <= k) begin
          candidates++;
          if ((best_slot < 0 && best_seq < 0) || record_ready_cycle[lane][r] < best_ready) begin
            best_slot = -1;
            best_seq = q;
            best_ready = record_ready_cycle[lane][r];
          end
        end
      end
      if (shuffle && candidates > 1) begin
        pick = random_below(candidates);
        best_slot = -1;
        best_seq = -1;
        for (int s = 0; s < 256; s++)
          if (entry_reread_pending[lane][s] && entry_reread_ready[lane][s] <= k) begin
            if (pick == 0)
              best_slot = s;
            pick--;
          end
        for (int q = retire_seq[lane]; q < alloc_seq[lane]; q++) begin
          int r = record_of(q);
          if (!record_launched[lane][r] && record_ready_cycle[lane][r] <= k) begin
            if (pick == 0)
              best_seq = q;
            pick--;
          end
        end
      end
      if (best_slot >= 0)
        launch_reread(lane, best_slot);
      else if (best_seq >= 0)
        launch_first(lane, best_seq);
    end

    // writes
    write_valid[lane] = 0;
    if (prewrite_now) begin
      write_valid[lane] = 1;
      write_addr[lane] = prewrite_address;
      write_done = 1;
    end
    if (!write_done) begin
      int due = -1;
      for (int i = 0; i < WRITE_ITEMS; i++)
        if (write_plan_valid[lane][i] && write_plan_cycle[lane][i] <= k
            && (due < 0 || write_plan_cycle[lane][i] < write_plan_cycle[lane][due]))
          due = i;
      if (due >= 0) begin
        if (write_plan_forced[lane][due] || write_legal(lane, write_plan_address[lane][due])) begin
          write_valid[lane] = 1;
          write_addr[lane] = write_plan_address[lane][due];
          write_plan_valid[lane][due] = 0;
          write_done = 1;
        end else begin
          write_plan_cycle[lane][due] = k + 1;
          write_slips++;
        end
      end
    end
    if (!write_done && write_percent[lane] > 0 && chance(write_percent[lane])) begin
      logic [33:0] address = traffic_address(lane);
      if (chance(60) && alloc_seq[lane] > retire_seq[lane])
        address = record_address[lane][record_of(random_range(retire_seq[lane], alloc_seq[lane] - 1))];
      if (write_legal(lane, address) && !stray_target(lane, address)) begin
        write_valid[lane] = 1;
        write_addr[lane] = address;
      end
    end
  endfunction

  // One lane while the core reset pin is low
  function automatic void drive_lane_in_reset(int lane);
    bit poke = core_poke && core_cycle >= core_reset_start + RESET_GRACE;
    out_ready[lane] = poke;
    retry_ready[lane] = poke;
    alloc_valid[lane] = poke;
    alloc_addr[lane] = random_address();
    write_valid[lane] = poke && chance(50);
    write_addr[lane] = random_address();
    in_valid[lane] = poke;
    in_data[lane] = random256();
    in_check[lane] = random64()[31:0];
    in_severity[lane] = 2'(random_below(4));
    in_slot[lane] = 8'(random_below(256));
    driven_alloc_ready[lane] = alloc_ready[lane];
    driven_retry_valid[lane] = retry_valid[lane];
    driven_out_valid[lane] = out_valid[lane];
  endfunction

  // One lane, at the sample point of a cycle
  function automatic void sample_lane(int lane);
    if (alloc_ready[lane] != driven_alloc_ready[lane])
      fail($sformatf("lane %0d alloc_ready changed within the cycle", lane));
    if (retry_valid[lane] != driven_retry_valid[lane])
      fail($sformatf("lane %0d retry_valid changed within the cycle", lane));
    if (out_valid[lane] != driven_out_valid[lane])
      fail($sformatf("lane %0d out_valid changed within the cycle", lane));

    // The internal reset is high from the second edge after the pin falls until the fourth after it rises. The
    // power-up reset has no fall, so it is judged only from the fifth edge.
    if (core_resetting || core_cycle <= core_release_cycle + 3) begin
      if (core_cycle >= core_reset_start + (core_reset_epoch > 0 ? RESET_ASSERT_EDGES : RESET_GRACE)
          && (alloc_ready[lane] || retry_valid[lane] || out_valid[lane]))
        fail($sformatf("lane %0d offers a transfer %0d cycles after the core reset pin fell (alloc_ready %0b retry_valid %0b out_valid %0b)",
                       lane, core_cycle - core_reset_start, alloc_ready[lane], retry_valid[lane], out_valid[lane]));
    end
    if (core_resetting) begin
      held_pending[lane] = 0;
      return;
    end

    if (held_pending[lane]) begin
      if (!out_valid[lane])
        fail($sformatf("lane %0d dropped out_valid for slot %0d without a handshake", lane, held_slot[lane]));
      else if (out_slot[lane] != held_slot[lane] || out_data[lane] != held_data[lane]
               || out_poison[lane] != held_poison[lane] || out_class[lane] != held_class[lane])
        fail($sformatf("lane %0d changed the north payload of slot %0d while ready was low", lane, held_slot[lane]));
      held_pending[lane] = 0;
    end

    if (alloc_ready[lane] && alloc_slot[lane] != 8'(slot_of(alloc_seq[lane])) && !alloc_valid[lane])
      fail($sformatf("lane %0d shows alloc_slot %0d, the next slot is %0d", lane, alloc_slot[lane], slot_of(alloc_seq[lane])));
    if (out_valid[lane] && out_class[lane] == 2'd3)
      fail($sformatf("lane %0d sent the reserved class", lane));

    if (write_valid[lane])
      take_write(lane);
    if (!alloc_ready[lane] && entry_held[lane][slot_of(alloc_seq[lane])] && entry_cancelled[lane][slot_of(alloc_seq[lane])])
      seen_wrap_stall++;

    if (out_valid[lane] && out_ready[lane]) begin
      take_retire(lane);
    end else if (out_valid[lane]) begin
      held_pending[lane] = 1;
      held_slot[lane] = out_slot[lane];
      held_data[lane] = out_data[lane];
      held_poison[lane] = out_poison[lane];
      held_class[lane] = out_class[lane];
    end

    if (alloc_seq[lane] != retire_seq[lane] && core_cycle - last_progress_cycle[lane] > 3000)
      fail($sformatf("lane %0d retired nothing for 3000 cycles with %0d sectors outstanding", lane, alloc_seq[lane] - retire_seq[lane]));
    if (alloc_seq[lane] == retire_seq[lane])
      last_progress_cycle[lane] = core_cycle;
  endfunction

  function automatic void apply_counter_ring();
    int index = core_cycle % RING;
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < COUNTERS; i++) begin
        counter_early[lane][i] += ring_early[index][lane][i];
        counter_late[lane][i] += ring_late[index][lane][i];
        ring_early[index][lane][i] = 0;
        ring_late[index][lane][i] = 0;
      end
  endfunction

  function automatic void core_reset_control();
    if (!core_resetting && core_reset_request > 0) begin
      for (int lane = 0; lane < LANES; lane++)
        if (out_valid[lane] && retry_valid[lane] && !out_ready[lane] && !retry_ready[lane])
          seen_reset_full++;
      rst_core_n = 1'b0;
      csr_edges_after_core_fall = 0;
      if (core_pulse_ns > 0.0)
        -> core_pulse_start;
      core_resetting = 1;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      core_reset_start = core_cycle;
      core_assert_time = $realtime;
      core_reset_epoch++;
      core_pin_seen_low = 1;
      pending_reads.delete();
      for (int lane = 0; lane < LANES; lane++)
        reset_lane_model(lane);
    end
    if (core_resetting) begin
      core_reset_left--;
      if (core_reset_left <= 0) begin
        core_resetting = 0;
        if (core_pulse_ns > 0.0) begin
          core_release_cycle = core_pulse_rise_cycle;
        end else begin
          rst_core_n = 1'b1;
          core_release_cycle = core_cycle;
          core_release_time = $realtime;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          in_valid[lane] = 0;
          write_valid[lane] = 0;
          alloc_valid[lane] = 0;
          first_access[lane] = 1;
          last_progress_cycle[lane] = core_cycle;
        end
      end
    end
  endfunction

  // A short core reset pulse rises off the clock grid, while the bench keeps its lanes quiet for the cycles asked.
  initial begin : core_pulse
    forever begin
      @(core_pulse_start);
      #(core_pulse_ns);
      rst_core_n = 1'b1;
      core_pulse_rise_cycle = core_cycle;
      core_release_time = $realtime;
    end
  end

  task automatic finish_bench();
    bench_done = 1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in +test=%s", error_count, test_name);
    end
    $finish;
  endtask

  // Core side: drive just after each clk_core edge, sample late in the cycle
  initial begin : core_side
    for (int i = 0; i < COUNTERS; i++)
      seen_events[i] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      set_default_knobs(lane);
      reset_lane_model(lane);
      ready_low_cycle[lane] = 0;
    end
    forever begin
      @(posedge clk_core);
      #0.1;
      core_cycle++;
      apply_counter_ring();
      core_reset_control();
      for (int lane = 0; lane < LANES; lane++) begin
        if (!core_resetting && core_cycle <= core_release_cycle + 3 && alloc_ready[lane])
          fail($sformatf("lane %0d raised alloc_ready %0d edges after the core reset pin rose, before its reset released",
                         lane, core_cycle - core_release_cycle));
        if (core_resetting) begin
          drive_lane_in_reset(lane);
        end else begin
          drive_lane(lane);
          if (first_access[lane] && core_cycle > core_release_cycle + 12) begin
            fail($sformatf("lane %0d took no allocation within 12 cycles of the core reset release", lane));
            first_access[lane] = 0;
          end
        end
      end
      #0.25;
      for (int lane = 0; lane < LANES; lane++)
        sample_lane(lane);
      if (error_count >= MAX_ERRORS || core_cycle > cycle_limit) begin
        if (core_cycle > cycle_limit)
          fail($sformatf("watchdog: +test=%s ran past %0d core cycles", test_name, cycle_limit));
        finish_bench();
      end
    end
  end

  // Register port master
  bit op_write [CSR_OPS + 1];
  logic [11:0] op_address [CSR_OPS + 1];
  logic [31:0] op_wdata [CSR_OPS + 1];
  int op_kind [CSR_OPS + 1];
  logic [31:0] op_expected [CSR_OPS + 1];
  logic [31:0] op_result [CSR_OPS + 1];
  bit op_done [CSR_OPS + 1];
  bit op_aborted [CSR_OPS + 1];
  int op_low [CSR_OPS + 1];
  bit op_zero_ok [CSR_OPS + 1];
  bit op_fast [CSR_OPS + 1];
  int op_epoch [CSR_OPS + 1];
  int op_start_cycle [CSR_OPS + 1];
  bit op_core_down [CSR_OPS + 1];
  int csr_queue_head = 0;
  int csr_queue_tail = 0;
  int csr_state = 0;
  int csr_current = 0;
  int csr_wait = 0;
  bit csr_poll = 0;
  int csr_poll_count = 0;

  bit csr_resetting = 1'b1;
  int csr_reset_request = 0;
  int csr_reset_left = 5;
  int csr_reset_start = 0;
  int csr_release_cycle = 0;
  int csr_poke = 0;
  bit csr_read_at_core_release = 0;
  bit csr_fall_seen = 0;

  // an access held on the port across a register reset
  int csr_hold_start = -1;
  int csr_hold_fall = -1;
  int csr_hold_length = 0;
  bit csr_hold_released = 0;
  int seen_ack_before_reset = 0;
  int seen_waiting_at_fall = 0;
  int seen_ended_at_third = 0;

  function automatic bit core_register(logic [11:0] address);
    return address[11:8] == 4'h1 || address[11:8] == 4'h2 || (address & 12'hFFC) == REGISTER_CLEAR;
  endfunction

  function automatic int register_lane(logic [11:0] address);
    return address[11:8] == 4'h2 ? 1 : 0;
  endfunction

  function automatic logic [11:0] lane_register(int lane, int index);
    return 12'(((lane + 1) << 8) + 4 * index);
  endfunction

  function automatic int csr_push(bit write, logic [11:0] address, logic [31:0] data, int kind, logic [31:0] expected);
    int index = csr_queue_tail % CSR_OPS;
    op_write[index] = write;
    op_address[index] = address;
    op_wdata[index] = data;
    op_kind[index] = kind;
    op_expected[index] = expected;
    op_done[index] = 0;
    op_aborted[index] = 0;
    csr_queue_tail++;
    return index;
  endfunction

  function automatic void csr_start(int index);
    logic [11:0] address = op_address[index] & 12'hFFC;
    realtime now = $realtime;
    csr_req = 1'b1;
    csr_write = op_write[index];
    csr_addr = op_address[index];
    csr_wdata = op_wdata[index];
    csr_current = index;
    csr_wait = 0;
    csr_state = 1;
    op_start_cycle[index] = csr_cycle;
    op_epoch[index] = core_reset_epoch;
    op_low[index] = 0;
    if (address[11:8] == 4'h1 || address[11:8] == 4'h2)
      if (int'(address[7:2]) < COUNTERS)
        op_low[index] = counter_late[register_lane(address)][int'(address[7:2])];
    op_zero_ok[index] = !rst_core_n || core_resetting || now - core_release_time < 160.0
                        || csr_cycle - csr_release_cycle < 40;
    op_core_down[index] = !rst_core_n && now - core_assert_time > 24.0;
    op_fast[index] = core_register(address) && op_core_down[index];
  endfunction

  function automatic void csr_evaluate(int index, logic [31:0] value);
    logic [11:0] address = op_address[index] & 12'hFFC;
    bit zero_ok = op_zero_ok[index] || op_epoch[index] != core_reset_epoch || !rst_core_n;
    op_result[index] = value;

    // A core access still waiting when rst_core_n falls ends at the edge after the port's view of the core reset
    // asserts, the third clk_csr edge after the fall, with read data 0. Only an answer taken before then may
    // carry a value from before the reset.
    if (core_register(address) && op_epoch[index] == core_reset_epoch - 1) begin
      seen_waiting_at_fall++;
      if (csr_edges_after_core_fall == 3)
        seen_ended_at_third++;
      if (csr_edges_after_core_fall > 3)
        fail($sformatf("core register %03h, waiting when rst_core_n fell, was answered at clk_csr edge %0d after the fall, not by the third",
                       address, csr_edges_after_core_fall));
      else if (csr_edges_after_core_fall == 3 && value != 0 && !op_write[index])
        fail($sformatf("core register %03h, waiting when rst_core_n fell, read %08h at the third clk_csr edge after the fall instead of 0",
                       address, value));
    end
    if (op_fast[index] && rst_core_n == 1'b0) begin
      if (csr_cycle - op_start_cycle[index] > 5)
        fail($sformatf("core register %03h was not answered at once during the core reset", address));
      if (value != 0 && !op_write[index])
        fail($sformatf("core register %03h read %08h during the core reset", address, value));
    end
    if (op_write[index])
      return;
    case (op_kind[index])
      CHECK_EXACT: begin
        if (value != op_expected[index])
          fail($sformatf("register %03h read %08h, expected %08h", address, value, op_expected[index]));
      end
      CHECK_COUNTER: begin
        int lane = register_lane(address);
        int register_index = int'(address[7:2]);
        if (register_index < COUNTERS) begin
          int high = counter_early[lane][register_index];
          if (op_epoch[index] != core_reset_epoch) begin
            if (value != 0 && int'(value) < op_low[index])
              fail($sformatf("lane %0d register %0d read %0d across a core reset, expected 0 or at least %0d",
                             lane, register_index, value, op_low[index]));
          end else if ((int'(value) < op_low[index] || int'(value) > high) && !(zero_ok && value == 0)) begin
            fail($sformatf("lane %0d register %0d read %0d, expected %0d to %0d", lane, register_index, value, op_low[index], high));
          end
        end else if (register_index == 7 || register_index >= 10 || address == REGISTER_CLEAR) begin
          if (value != 0)
            fail($sformatf("register %03h read %08h, expected 0", address, value));
        end
      end
      CHECK_STATUS: begin
        realtime now = $realtime;
        if (value[31:1] != 0)
          fail($sformatf("STATUS read %08h, its upper bits must be 0", value));
        if (op_core_down[index] && !rst_core_n && value[0])
          fail("STATUS bit 0 is set while the core is in reset");
        if (rst_core_n && now - core_release_time > 200.0 && op_epoch[index] == core_reset_epoch
            && csr_cycle - csr_release_cycle > 50 && !value[0])
          fail("STATUS bit 0 is clear long after both resets");
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void csr_step();
    // The internal reset is high from the second edge after the pin falls until the fourth after it rises, and
    // csr_ack and csr_rdata are 0 in all of those cycles. The power-up reset has no fall and is judged from the
    // fourth edge.
    if ((csr_resetting || csr_cycle <= csr_release_cycle + 3)
        && csr_cycle >= csr_reset_start + (csr_fall_seen ? 2 : 4) && (csr_ack || csr_rdata != 0))
      fail($sformatf("csr_ack %0b csr_rdata %08h %0d edges after rst_csr_n fell, within the register reset",
                     csr_ack, csr_rdata, csr_cycle - csr_reset_start));
    if (csr_resetting && csr_cycle == csr_reset_start + 1 && csr_ack)
      seen_ack_before_reset++;

    if (csr_cycle == csr_hold_fall)
      csr_reset_request = csr_hold_length;
    if (!csr_resetting && csr_reset_request > 0) begin
      rst_csr_n = 1'b0;
      csr_fall_seen = 1;
      csr_resetting = 1;
      csr_reset_left = csr_reset_request;
      csr_reset_request = 0;
      csr_reset_start = csr_cycle;
      if (csr_state != 3) begin
        if (csr_state != 0) begin
          op_aborted[csr_current] = 1;
          op_done[csr_current] = 1;
        end
        csr_state = 0;
        csr_req = 1'b0;
      end
    end
    if (csr_cycle == csr_hold_start) begin
      csr_start(CSR_OPS);
      csr_state = 3;
      csr_hold_released = 0;
    end

    if (csr_resetting) begin
      if (csr_state != 3)
        csr_req = 1'b0;
      if (csr_poke != 0 && csr_cycle >= csr_reset_start + 4) begin
        csr_req = 1'b1;
        csr_write = csr_poke == 1;
        csr_addr = csr_poke == 1 ? REGISTER_SCRATCH : REGISTER_ID;
        csr_wdata = 32'hBAD05EED;
        if (csr_poke == 1 && csr_reset_left <= 2)
          csr_req = 1'b0;
      end
      csr_reset_left--;
      if (csr_reset_left > 0)
        return;
      rst_csr_n = 1'b1;
      csr_resetting = 0;
      csr_release_cycle = csr_cycle;
      if (csr_state == 3)
        csr_hold_released = 1;
      if (csr_poke == 2) begin
        int index = CSR_OPS;
        op_write[index] = 0;
        op_address[index] = REGISTER_ID;
        op_kind[index] = CHECK_EXACT;
        op_expected[index] = {16'h7A5E, 8'h01, 8'(retry_depth)};
        op_done[index] = 0;
        op_aborted[index] = 0;
        op_core_down[index] = 0;
        csr_current = index;
        csr_state = 1;
        csr_wait = 0;
        op_start_cycle[index] = csr_cycle;
        op_epoch[index] = core_reset_epoch;
        op_fast[index] = 0;
        op_zero_ok[index] = 1;
        return;
      end
    end

    case (csr_state)
      0: begin
        if (csr_ack)
          fail("csr_ack is high with no access");
        if (csr_read_at_core_release && core_pin_seen_low && rst_core_n) begin
          csr_read_at_core_release = 0;
          core_pin_seen_low = 0;
          void'(csr_push(0, lane_register(0, COUNT_CLEAN), 0, CHECK_COUNTER, 0));
        end
        if (csr_queue_head == csr_queue_tail && csr_poll && chance(40)) begin
          int lane = random_below(2);
          csr_poll_count++;
          void'(csr_push(0, lane_register(lane, random_below(8)), 0, CHECK_COUNTER, 0));
        end
        if (csr_queue_head != csr_queue_tail) begin
          csr_start(csr_queue_head % CSR_OPS);
          csr_queue_head++;
        end
      end
      1: begin
        csr_wait++;
        if (csr_ack && csr_cycle <= csr_release_cycle + 4)
          fail($sformatf("csr_ack rose %0d edges after the register reset pin rose, before its reset released",
                         csr_cycle - csr_release_cycle));
        if (csr_ack) begin
          seen_register_reads++;
          csr_evaluate(csr_current, csr_rdata);
          csr_req = 1'b0;
          csr_state = 2;
          csr_wait = 0;
        end else if (csr_wait > 60) begin
          fail($sformatf("register %03h got no csr_ack within 60 cycles", csr_addr));
          csr_req = 1'b0;
          csr_state = 2;
          csr_wait = 0;
        end
      end
      3: begin
        // The held access ignores csr_ack until the register reset has released, and is then a new access.
        if (csr_hold_released) begin
          csr_wait++;
          if (csr_ack) begin
            if (csr_cycle <= csr_release_cycle + 4)
              fail($sformatf("csr_ack rose %0d edges after the register reset pin rose, before its reset released",
                             csr_cycle - csr_release_cycle));
            seen_register_reads++;
            csr_evaluate(csr_current, csr_rdata);
            csr_req = 1'b0;
            csr_state = 2;
            csr_wait = 0;
            csr_hold_released = 0;
          end else if (csr_wait > 60) begin
            fail($sformatf("register %03h, held across the register reset, got no csr_ack within 60 cycles", csr_addr));
            csr_req = 1'b0;
            csr_state = 2;
            csr_wait = 0;
            csr_hold_released = 0;
          end
        end
      end
      default: begin
        csr_wait++;
        if (!csr_ack) begin
          op_done[csr_current] = 1;
          csr_state = 0;
        end else if (csr_wait > 20) begin
          fail("csr_ack stayed high after csr_req fell");
          op_done[csr_current] = 1;
          csr_state = 0;
        end
      end
    endcase
  endfunction

  initial begin : register_side
    forever begin
      @(posedge clk_csr);
      csr_edges_after_core_fall++;
      #1.0;
      csr_cycle++;
      csr_step();
    end
  end

  // Directed sequences
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic csr_wait_op(int index);
    while (!op_done[index])
      @(posedge clk_csr);
  endtask

  task automatic csr_idle();
    while (csr_queue_head != csr_queue_tail || csr_state != 0)
      @(posedge clk_csr);
  endtask

  task automatic csr_read(logic [11:0] address, int kind, logic [31:0] expected, output logic [31:0] value);
    int index = csr_push(0, address, 0, kind, expected);
    csr_wait_op(index);
    value = op_result[index];
  endtask

  task automatic csr_check(logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    csr_read(address, CHECK_EXACT, expected, value);
  endtask

  task automatic csr_store(logic [11:0] address, logic [31:0] data);
    int index = csr_push(1, address, data, CHECK_NONE, 0);
    csr_wait_op(index);
  endtask

  task automatic poll_off();
    csr_poll = 0;
    csr_idle();
  endtask

  function automatic bit lane_quiet(int lane);
    if (alloc_seq[lane] != retire_seq[lane] || plan_head[lane] != plan_tail[lane] || retry_busy[lane] != 0 || alloc_pending[lane])
      return 0;
    for (int s = 0; s < 256; s++)
      if (entry_held[lane][s] || entry_reread_pending[lane][s])
        return 0;
    for (int i = 0; i < STRAY_ITEMS; i++)
      if (stray_valid[lane][i])
        return 0;
    for (int i = 0; i < WRITE_ITEMS; i++)
      if (write_plan_valid[lane][i])
        return 0;
    return 1;
  endfunction

  task automatic wait_plans();
    int waited = 0;
    while ((plan_head[0] != plan_tail[0] || plan_head[1] != plan_tail[1]) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 20000)
      fail("directed plans were not allocated within 20000 cycles");
  endtask

  task automatic drain();
    int waited = 0;
    wait_plans();
    for (int lane = 0; lane < LANES; lane++) begin
      random_traffic[lane] = 0;
      stray_percent[lane] = 0;
      write_percent[lane] = 0;
      retry_hold[lane] = 0;
      ready_low_until[lane] = 0;
      if (ready_mode[lane] != READY_HELD && ready_percent[lane] < 50)
        ready_percent[lane] = 50;
    end
    while (!(lane_quiet(0) && lane_quiet(1)) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("traffic did not drain (lane 0 %0d outstanding, lane 1 %0d outstanding)",
                     alloc_seq[0] - retire_seq[0], alloc_seq[1] - retire_seq[1]));
    wait_core(40);
  endtask

  task automatic check_registers();
    int last = 0;
    poll_off();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < COUNTERS; i++)
        last = csr_push(0, lane_register(lane, i), 0, CHECK_EXACT, counter_late[lane][i]);
      last = csr_push(0, lane_register(lane, 7), 0, CHECK_EXACT, 0);
      last = csr_push(0, lane_register(lane, 8), 0, CHECK_EXACT, log_status[lane]);
      last = csr_push(0, lane_register(lane, 9), 0, CHECK_EXACT, log_syndrome[lane]);
    end
    csr_wait_op(last);
  endtask

  task automatic clear_lanes(logic [1:0] lanes);
    poll_off();
    csr_store(REGISTER_CLEAR, {30'b0, lanes});
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane])
        clear_lane_counters(lane);
  endtask

  task automatic start_traffic(int clean, int corrected);
    for (int lane = 0; lane < LANES; lane++) begin
      mix_clean[lane] = clean;
      mix_corrected[lane] = corrected;
      traffic_on[lane] = 1;
      random_traffic[lane] = 1;
    end
  endtask

  task automatic startup();
    logic [31:0] value;
    int tries = 0;
    while (core_resetting || csr_resetting)
      @(posedge clk_csr);
    wait_core(2);
    csr_read(REGISTER_ID, CHECK_NONE, 0, value);
    if (value[31:8] != 24'h7A5E01)
      fail($sformatf("ID reads %08h, expected 7A5E01xx", value));
    retry_depth = int'(value[7:0]);
    if (retry_depth < 4 || retry_depth > 16) begin
      fail($sformatf("ID gives a retry depth of %0d, outside 4 to 16", retry_depth));
      retry_depth = 4;
    end
    value = 0;
    while (!value[0] && tries < 40) begin
      csr_read(REGISTER_STATUS, CHECK_STATUS, 0, value);
      tries++;
    end
    if (!value[0])
      fail("STATUS bit 0 never rose after reset");
    csr_check(REGISTER_SCRATCH, 0);
    for (int lane = 0; lane < LANES; lane++)
      traffic_on[lane] = 1;
  endtask

  // Tests
  task automatic test_workload();
    cycle_limit = 30000;
    start_traffic(55, 45);
    for (int lane = 0; lane < LANES; lane++) begin
      latency_min[lane] = 12;
      latency_max[lane] = 12;
      write_percent[lane] = 5;
    end
    csr_poll = 1;
    wait_core(1000);
    window_start = core_cycle + 500;
    window_end = window_start + 16000;
    measure = 1;
    wait_core(17000);
    measure = 0;
    poll_off();
    drain();
    check_registers();
    $display("FIGURE sectors_per_cycle %0.3f", real'(window_sectors) / real'(window_end - window_start));
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (window_sectors != 2 * (window_end - window_start))
      fail($sformatf("%0d sectors left the north pins in %0d cycles, full rate is %0d",
                     window_sectors, window_end - window_start, 2 * (window_end - window_start)));
    if (latency_samples < 1000)
      fail($sformatf("only %0d sectors qualified for the latency figure", latency_samples));
  endtask

  task automatic directed_errors();
    plan_t plan;
    logic [1:0] kinds [3] = '{WORD_DATA_BIT, WORD_CHECK_BIT, WORD_DOUBLE};
    for (int lane = 0; lane < LANES; lane++) begin
      for (int w = 0; w < 4; w++)
        for (int kind = 0; kind < 3; kind++)
          for (int severity = 0; severity < 4; severity++) begin
            plan = base_plan();
            plan.first_errors = 8'(kinds[kind]) << (2 * w);
            plan.first_severity = 2'(severity);
            plan.latency = 8'(random_below(10));
            plan.reread_latency = 8'(random_below(6));
            plan.accept_delay = 16'(random_below(5));
            random_errors(40, 30, plan.reread_errors, plan.reread_severity);
            push_plan(lane, plan);
          end
      for (int severity = 0; severity < 4; severity++) begin
        plan = base_plan();
        plan.first_severity = 2'(severity);
        plan.reread_severity = 2'(severity);
        push_plan(lane, plan);
        plan = base_plan();
        plan.first_errors = 8'hFF;
        plan.first_severity = 2'(severity);
        plan.reread_errors = 8'hFF;
        push_plan(lane, plan);
        plan = base_plan();
        plan.first_errors = 8'h99;
        plan.first_severity = 2'(severity);
        plan.reread_errors = 8'h66;
        plan.reread_severity = 2'(severity);
        push_plan(lane, plan);
      end
    end
  endtask

  // Typed syndromes: data bit 0 of word 0 gives 07, data bit 63 gives 7A, and check bit 0 of word 1 gives 01.
  task automatic known_syndromes();
    plan_t plan;
    logic [8:0] flips [3] = '{9'd1, 9'd64, 9'd265};
    logic [31:0] syndromes [3] = '{32'h00000007, 32'h0000007A, 32'h00000100};
    logic [7:0] corrected [3] = '{8'h01, 8'h01, 8'h02};
    logic [255:0] sector = {64'hFFFFFFFFFFFFFFFF, 64'h0, 64'hDEADBEEFCAFEF00D, 64'h0123456789ABCDEF};
    for (int i = 0; i < 3; i++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        plan = base_plan();
        plan.first_flip = flips[i];
        memory_image[memory_key(lane, plan.address)] = sector;
        push_plan(lane, plan);
      end
      drain();
      for (int lane = 0; lane < LANES; lane++) begin
        csr_check(lane_register(lane, 9), syndromes[i]);
        csr_check(lane_register(lane, 8), {8'h90, corrected[i], 8'h00, 8'(alloc_seq[lane] - 1)});
      end
    end
  endtask

  task automatic overflow_burst();
    plan_t plan;
    drain();
    for (int lane = 0; lane < LANES; lane++) begin
      retry_hold[lane] = 1;
      retry_guard[lane] = 0;
      for (int i = 0; i < retry_depth + 3; i++) begin
        plan = base_plan();
        plan.latency = 8'(random_below(3));
        if (i % 2 == 0)
          plan.first_errors = 8'(WORD_DOUBLE) << (2 * (i % 4));
        else
          plan.first_severity = 2'd3;
        plan.reread_errors = corrected_pattern();
        push_plan(lane, plan);
        if (i % 3 == 0)
          push_plan(lane, base_plan());
      end
    end
    wait_plans();
    wait_core(300);
    for (int lane = 0; lane < LANES; lane++) begin
      if (entry_count[lane] != retry_depth)
        fail($sformatf("bench expected a full retry table on lane %0d, found %0d entries", lane, entry_count[lane]));
      retry_hold[lane] = 0;
    end
    drain();
    for (int lane = 0; lane < LANES; lane++)
      if (counter_late[lane][COUNT_OVERFLOW] < 3)
        fail("the overflow burst produced no overflow in the bench model");
    check_registers();
    for (int lane = 0; lane < LANES; lane++)
      retry_guard[lane] = 1;
  endtask

  task automatic test_errors();
    cycle_limit = 40000;
    directed_errors();
    for (int lane = 0; lane < LANES; lane++)
      ready_mode[lane] = READY_RANDOM;
    ready_percent = '{80, 90};
    drain();
    check_registers();
    known_syndromes();
    start_traffic(40, 30);
    for (int lane = 0; lane < LANES; lane++) begin
      latency_max[lane] = 16;
      reorder_percent[lane] = 20;
      reread_clean[lane] = 40;
      reread_corrected[lane] = 30;
      write_percent[lane] = 2;
      accept_delay_max[lane] = 6;
    end
    csr_poll = 1;
    wait_core(2500);
    poll_off();
    drain();
    check_registers();
    overflow_burst();
  endtask

  // The lane's oldest slot sent to retry with north ready high, alone and right behind a clean slot that is read
  // at its merge edge, and then the same with the retry cancelled from the address history, in LOAD, at its
  // request load and in SENT. The slot must wait for its reread, or leave four edges after the cancel.
  task automatic head_retries();
    plan_t plan;
    logic [7:0] offsets [5] = '{8'd0, 8'd1, 8'd3, 8'd4, 8'd10};
    int alone = seen_head_retry;
    int moving = seen_head_retry_moving;
    int exits = seen_cancel_exit;
    for (int cancel = 0; cancel <= 5; cancel++)
      for (int behind = 0; behind < 2; behind++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (behind == 1) begin
            plan = base_plan();
            plan.latency = 8'd0;
            push_plan(lane, plan);
          end
          plan = base_plan();
          plan.latency = 8'd0;
          if ((cancel + lane) % 2 == 0)
            plan.first_errors = 8'(WORD_DOUBLE) << (2 * (cancel % 4));
          else
            plan.first_severity = 2'd3;
          plan.accept_delay = 16'(2 + lane);
          plan.reread_latency = 8'(cancel % 3);
          plan.reread_errors = cancel == 0 && lane == 1 ? 8'h0C : 8'h00;
          if (cancel > 0) begin
            plan.write_anchor = ANCHOR_LAUNCH;
            plan.write_offset = offsets[cancel - 1];
            plan.accept_delay = 16'd6;
          end
          push_plan(lane, plan);
        end
        drain();
      end
    if (seen_head_retry - alone < 2 * 6 || seen_head_retry_moving - moving < 2 * 6)
      fail($sformatf("the oldest slot went to retry alone %0d times and behind a retiring slot %0d times, the case needs 12 of each",
                     seen_head_retry - alone, seen_head_retry_moving - moving));
    if (seen_cancel_exit - exits < 2 * 2 * 5)
      fail($sformatf("only %0d cancelled oldest slots were timed, the case needs 20", seen_cancel_exit - exits));
    check_registers();
  endtask

  // RETRY_DEPTH failing first attempts launched in a row, each in the cycle of its own handshake, with an
  // allocation in every cycle from the first of them until well after the last address read. Each finds a
  // free entry, so the address port reads in RETRY_DEPTH cycles in a row, the held allocations peak at
  // RETRY_DEPTH + 1, and alloc_ready must stay high throughout. The requests are accepted only after the
  // stream, because the bench allocates nothing in a cycle that accepts one.
  task automatic address_read_burst();
    plan_t plan;
    int count = 2 * retry_depth + 4;
    int overflows;
    drain();
    overflows = seen_events[COUNT_OVERFLOW];
    for (int lane = 0; lane < LANES; lane++) begin
      burst_first[lane] = alloc_seq[lane];
      burst_last[lane] = alloc_seq[lane] + count - 1;
      burst_held_peak[lane] = 0;
      burst_read_peak[lane] = 0;
      for (int i = 0; i < count; i++) begin
        plan = base_plan();
        plan.latency = 8'd0;
        if (i < retry_depth) begin
          if ((i + lane) % 2 == 0)
            plan.first_errors = 8'(WORD_DOUBLE) << (2 * (i % 4));
          else
            plan.first_severity = 2'd3;
          plan.accept_delay = 16'(count + 8);
          plan.reread_latency = 8'(i % 3);
          plan.reread_errors = i % 3 == 1 ? corrected_pattern() : 8'h00;
        end
        push_plan(lane, plan);
      end
    end
    drain();
    for (int lane = 0; lane < LANES; lane++) begin
      if (burst_held_peak[lane] != retry_depth + 1 || burst_read_peak[lane] != retry_depth)
        fail($sformatf("lane %0d burst held at most %0d allocations with %0d address reads in a row, the case needs %0d and %0d",
                       lane, burst_held_peak[lane], burst_read_peak[lane], retry_depth + 1, retry_depth));
      burst_first[lane] = -1;
      burst_last[lane] = -2;
    end
    if (seen_events[COUNT_OVERFLOW] != overflows)
      fail("the address read burst overflowed the retry table");
    check_registers();
  endtask

  task automatic test_retry();
    plan_t plan;
    logic [7:0] patterns [8] = '{8'h00, 8'h01, 8'h08, 8'h00, 8'h00, 8'h30, 8'h00, 8'hC3};
    logic [1:0] severities [8] = '{2'd0, 2'd0, 2'd0, 2'd1, 2'd2, 2'd0, 2'd3, 2'd1};
    cycle_limit = 40000;
    for (int lane = 0; lane < LANES; lane++) begin
      ready_mode[lane] = READY_HELD;
      for (int i = 0; i < 8; i++) begin
        plan = base_plan();
        plan.first_errors = chance(50) ? 8'h0C : 8'h00;
        plan.first_severity = plan.first_errors == 0 ? 2'd3 : 2'd0;
        plan.reread_errors = patterns[i];
        plan.reread_severity = severities[i];
        plan.latency = 8'(i % 3);
        plan.reread_latency = 8'(i % 4);
        plan.accept_delay = 16'(i % 3);
        push_plan(lane, plan);
        wait_plans();
        wait_core(30);
      end
    end
    drain();
    check_registers();
    head_retries();
    address_read_burst();
    start_traffic(30, 20);
    for (int lane = 0; lane < LANES; lane++) begin
      ready_mode[lane] = READY_RANDOM;
      ready_percent[lane] = 70 + 20 * lane;
      latency_max[lane] = 24;
      reorder_percent[lane] = 30;
      reread_clean[lane] = 34;
      reread_corrected[lane] = 33;
      reread_latency_max[lane] = 16;
      accept_delay_max[lane] = 10;
      write_percent[lane] = 2;
    end
    retry_guard = '{0, 0};
    csr_poll = 1;
    wait_core(4000);
    poll_off();
    drain();
    check_registers();
    retry_guard = '{1, 1};
  endtask

  task automatic settle();
    int waited = 0;
    wait_plans();
    while (!(lane_quiet(0) && lane_quiet(1)) && waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 5000)
      fail("directed traffic did not drain within 5000 cycles");
  endtask

  // Cancels on every entry index: at the request load (p_r3_free_when_loaded), in SENT before the accept,
  // and in SENT after it. The entries below are held by accepted requests whose rereads come late, so the
  // request register is free when the entry under test loads.
  task automatic request_load_cancels();
    plan_t plan;
    for (int index = 0; index < retry_depth; index++)
      for (int kind = 0; kind < 3; kind++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int i = 0; i < index; i++) begin
            plan = base_plan();
            plan.first_errors = 8'(WORD_DOUBLE) << (2 * (i % 4));
            plan.latency = 8'd0;
            plan.accept_delay = 16'd0;
            plan.reread_latency = 8'd60;
            push_plan(lane, plan);
          end
          plan = base_plan();
          plan.first_severity = 2'd3;
          plan.latency = 8'd4;
          plan.accept_delay = 16'(kind == 2 ? 2 : 6);
          plan.reread_latency = 8'(kind == 2 ? 3 : 0);
          case (kind)
            0: begin
              plan.write_anchor = ANCHOR_LAUNCH;
              plan.write_offset = 8'd4;
            end
            1: begin
              plan.write_anchor = ANCHOR_REQUEST;
              plan.write_offset = 8'd1;
            end
            default: begin
              plan.write_after_accept = 1;
              plan.write_offset = 8'd1;
            end
          endcase
          push_plan(lane, plan);
          push_plan(lane, base_plan());
        end
        settle();
      end
    drain();
    check_registers();
  endtask

  // A cancelled head must not wait for a younger slot's retry. The younger entry is in LOAD, REQUEST or SENT
  // when the older one is cancelled in LOAD, at its request load, or in SENT.
  task automatic cancelled_head_exit();
    plan_t plan;
    logic [7:0] offsets [3] = '{8'd3, 8'd4, 8'd9};
    for (int k = 0; k < 3; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        plan = base_plan();
        plan.first_errors = 8'h0C;
        plan.latency = 8'd0;
        plan.accept_delay = 16'd12;
        plan.write_anchor = ANCHOR_LAUNCH;
        plan.write_offset = offsets[k];
        push_plan(lane, plan);
        plan = base_plan();
        plan.first_severity = 2'd3;
        plan.latency = 8'(lane);
        plan.accept_delay = 16'd20;
        plan.reread_latency = 8'd4;
        push_plan(lane, plan);
        for (int i = 0; i < 3; i++)
          push_plan(lane, base_plan());
      end
      drain();
    end
    check_registers();
  endtask

  // Directed writes against retry entries: around the entry's allocation, in REQUEST, in SENT and at the reread
  task automatic test_snoop();
    plan_t plan;
    plan_t first;
    cycle_limit = 40000;
    for (int lane = 0; lane < LANES; lane++)
      ready_mode[lane] = READY_HELD;

    // Writes in each cycle 0 to 10 from the first attempt's launch. Cycles 0 to 2 give p_r5_no_history,
    // cycle 3 p_r5_load_not_compared, and cycle 4 p_r3_free_when_loaded for the first entry.
    for (int offset = 0; offset <= 10; offset++)
      for (int lane = 0; lane < LANES; lane++) begin
        plan = base_plan();
        plan.first_errors = 8'(WORD_DOUBLE) << (2 * (offset % 4));
        plan.latency = 8'((offset + lane) % 3);
        plan.accept_delay = 16'd16;
        plan.write_anchor = ANCHOR_LAUNCH;
        plan.write_offset = 8'(offset);
        push_plan(lane, plan);
        for (int i = 0; i < 6; i++)
          push_plan(lane, base_plan());
      end
    drain();
    check_registers();

    for (int lane = 0; lane < LANES; lane++) begin
      plan = base_plan();
      plan.prewrite = 1;
      plan.first_severity = 2'd3;
      plan.latency = 8'd0;
      plan.reread_errors = 8'h04;
      push_plan(lane, plan);
      plan = base_plan();
      plan.prewrite = 1;
      plan.first_errors = 8'h30;
      plan.latency = 8'd1;
      push_plan(lane, plan);

      first = base_plan();
      first.first_errors = 8'h03;
      first.accept_delay = 16'd30;
      push_plan(lane, first);
      plan = base_plan();
      plan.first_errors = 8'h0C;
      plan.latency = 8'd2;
      plan.write_anchor = ANCHOR_LAUNCH;
      plan.write_offset = 8'd9;
      push_plan(lane, plan);
      for (int i = 0; i < 4; i++)
        push_plan(lane, base_plan());
    end
    drain();
    check_registers();

    for (int offset = 0; offset < 6; offset++)
      for (int lane = 0; lane < LANES; lane++) begin
        plan = base_plan();
        plan.first_errors = 8'hC0;
        plan.accept_delay = 16'd6;
        plan.reread_latency = 8'(offset % 3);
        plan.write_anchor = ANCHOR_REQUEST;
        plan.write_offset = 8'(offset);
        push_plan(lane, plan);
        for (int i = 0; i < 8; i++)
          push_plan(lane, base_plan());
      end
    drain();
    check_registers();

    // p_r5_no_history as traced, with writes in each of cycles 0, 1 and 2
    for (int lane = 0; lane < LANES; lane++) begin
      plan = base_plan();
      plan.first_errors = 8'h0C;
      plan.latency = 8'(lane);
      plan.write_anchor = ANCHOR_LAUNCH;
      plan.write_extra = 2'd2;
      push_plan(lane, plan);
      for (int i = 0; i < 6; i++)
        push_plan(lane, base_plan());
    end
    drain();
    check_registers();

    // p_r2_no_i1_compare and p_r2_entry_stuck: a write one cycle before the reread, which is launched in the
    // cycle of its accepting handshake, then writes in each cycle 0 to 4 from the reread's launch. The
    // allocation check then wants alloc_ready each time the tail passes these slots later in the run.
    for (int lane = 0; lane < LANES; lane++) begin
      plan = base_plan();
      plan.first_severity = 2'd3;
      plan.accept_delay = 16'd6;
      plan.reread_latency = 8'd0;
      plan.write_anchor = ANCHOR_REQUEST;
      plan.write_offset = 8'd5;
      push_plan(lane, plan);
      for (int i = 0; i < 8; i++)
        push_plan(lane, base_plan());
    end
    for (int offset = 0; offset <= 4; offset++)
      for (int lane = 0; lane < LANES; lane++) begin
        plan = base_plan();
        plan.first_severity = 2'd3;
        plan.reread_latency = 8'(offset % 2);
        plan.reread_errors = offset == 2 ? 8'h03 : (offset == 3 ? 8'h02 : 8'h00);
        plan.reread_severity = offset == 4 ? 2'd1 : 2'd0;
        plan.write_anchor = ANCHOR_REREAD;
        plan.write_offset = 8'(offset);
        push_plan(lane, plan);
        for (int i = 0; i < 8; i++)
          push_plan(lane, base_plan());
      end
    drain();
    check_registers();

    for (int lane = 0; lane < LANES; lane++) begin
      first = base_plan();
      first.first_errors = 8'h30;
      first.accept_delay = 16'd24;
      push_plan(lane, first);
      plan = base_plan();
      plan.address = first.address;
      plan.first_severity = 2'd3;
      plan.accept_delay = 16'd24;
      plan.write_anchor = ANCHOR_LAUNCH;
      plan.write_offset = 8'd12;
      push_plan(lane, plan);
    end
    drain();
    check_registers();

    // m_snoop_stops_at_accept: a write after the request is accepted, two cycles before its reread
    for (int lane = 0; lane < LANES; lane++) begin
      plan = base_plan();
      plan.first_errors = 8'h30;
      plan.accept_delay = 16'(3 + lane);
      plan.reread_latency = 8'd3;
      plan.write_after_accept = 1;
      plan.write_offset = 8'd1;
      push_plan(lane, plan);
      for (int i = 0; i < 4; i++)
        push_plan(lane, base_plan());
    end
    drain();
    check_registers();

    request_load_cancels();
    cancelled_head_exit();

    // A cancelled entry whose reread is held back must stop allocation when the tail comes round to its slot.
    // Lane 0 is cancelled at its request load, which with the reread on a FREE slot is p_r4_stray_first,
    // and lane 1 in SENT.
    for (int lane = 0; lane < LANES; lane++) begin
      plan = base_plan();
      plan.first_errors = 8'h03;
      plan.latency = 8'd0;
      plan.accept_delay = 16'd700;
      plan.write_anchor = lane == 0 ? ANCHOR_LAUNCH : ANCHOR_REQUEST;
      plan.write_offset = lane == 0 ? 8'd4 : 8'd1;
      push_plan(lane, plan);
    end
    wait_plans();
    start_traffic(60, 40);
    for (int lane = 0; lane < LANES; lane++) begin
      latency_min[lane] = 1;
      latency_max[lane] = 6;
    end
    wait_core(900);
    drain();
    check_registers();

    start_traffic(40, 30);
    for (int lane = 0; lane < LANES; lane++) begin
      address_pool[lane] = 24;
      write_percent[lane] = 10;
      latency_max[lane] = 20;
      reorder_percent[lane] = 20;
      accept_delay_max[lane] = 12;
      reread_latency_max[lane] = 10;
      ready_mode[lane] = READY_RANDOM;
      ready_percent[lane] = 80;
    end
    csr_poll = 1;
    wait_core(3000);
    poll_off();
    drain();
    check_registers();
  endtask

  // Two laps of the 256 slots. The first starts with bursts of retries, whose address reads queue the
  // allocations behind them and walk the queue round its places. The second goes one sector at a time
  // with idle cycles after each retire, so every slot is once the head of an empty lane after its first
  // use, and the burst slots are retried with nothing queued, which reads their new address from the macro.
  task automatic slot_laps();
    plan_t plan;
    int waited;
    for (int burst = 0; burst < 4; burst++) begin
      for (int lane = 0; lane < LANES; lane++)
        for (int i = 0; i < retry_depth; i++) begin
          plan = base_plan();
          plan.first_errors = 8'(WORD_DOUBLE) << (2 * (i % 4));
          plan.latency = 8'd0;
          plan.accept_delay = i == 0 ? 16'd20 : 16'd0;
          plan.reread_latency = 8'd2;
          push_plan(lane, plan);
        end
      drain();
    end
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 4 * retry_depth; i < 256; i++) begin
        plan = base_plan();
        plan.latency = 8'd0;
        push_plan(lane, plan);
      end
    drain();

    for (int i = 0; i < 256; i++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        plan = base_plan();
        plan.latency = 8'd0;
        plan.accept_delay = 16'd0;
        plan.reread_latency = 8'd0;
        if (i < 4 * retry_depth)
          plan.first_errors = 8'h03;
        push_plan(lane, plan);
      end
      waited = 0;
      while (!(lane_quiet(0) && lane_quiet(1)) && waited < 200) begin
        @(posedge clk_core);
        waited++;
      end
      if (waited >= 200)
        fail($sformatf("sector %0d of the single-sector lap did not retire within 200 cycles", i));
      wait_core(3);
    end
    check_registers();
  endtask

  task automatic wait_until_cycle(int cycle);
    while (core_cycle < cycle)
      @(posedge clk_core);
  endtask

  // The address queue filled to all of its places, from each starting place in turn. Readers are first
  // attempts that need a retry and are cancelled in LOAD by a write, so the address macro reads in every
  // cycle while the allocations of the fill are queued behind it. The oldest allocation of the fill sends
  // its sector only after the queue has drained, so its retry address comes from the macro. A round queues
  // the fill and one more allocation, a number that shares no factor with the places of the queue, so the
  // starting place moves round all of them.
  task automatic address_queue_fill();
    plan_t plan;
    int first;
    int launch;
    int readers = retry_depth + 12;
    for (int round = 0; round < retry_depth + 4; round++) begin
      first = alloc_seq[0];
      for (int lane = 0; lane < LANES; lane++)
        for (int i = 0; i < readers; i++) begin
          plan = base_plan();
          plan.first_errors = 8'(WORD_DOUBLE) << (2 * (i % 4));
          plan.latency = 8'd40;
          plan.write_anchor = ANCHOR_LAUNCH;
          plan.write_offset = 8'd0;
          push_plan(lane, plan);
        end
      wait_plans();

      // The first reader reads at launch + 3, and the fill handshakes start one cycle later.
      launch = record_ready_cycle[0][record_of(first)];
      wait_until_cycle(launch + 3);
      for (int lane = 0; lane < LANES; lane++)
        for (int i = 0; i < readers; i++) begin
          plan = base_plan();
          plan.latency = i == 0 ? 8'd100 : 8'd50;
          if (i == 0) begin
            plan.first_errors = 8'h30;
            plan.accept_delay = 16'd1;
          end
          push_plan(lane, plan);
        end
      wait_plans();
      drain();

      // one more queued allocation
      first = alloc_seq[0];
      for (int lane = 0; lane < LANES; lane++) begin
        plan = base_plan();
        plan.first_errors = 8'h03;
        plan.latency = 8'd10;
        plan.write_anchor = ANCHOR_LAUNCH;
        plan.write_offset = 8'd0;
        push_plan(lane, plan);
      end
      wait_plans();
      wait_until_cycle(record_ready_cycle[0][record_of(first)] + 1);
      for (int lane = 0; lane < LANES; lane++)
        push_plan(lane, base_plan());
      drain();
    end
    check_registers();
  endtask

  task automatic test_backpressure();
    cycle_limit = 30000;
    slot_laps();
    address_queue_fill();
    start_traffic(60, 40);
    for (int lane = 0; lane < LANES; lane++) begin
      latency_min[lane] = 8;
      latency_max[lane] = 8;
      ready_mode[lane] = READY_PATTERN;
      pattern_period[lane] = 6 + lane;
      pattern_low[lane] = 1;
    end
    wait_core(1200);
    for (int lane = 0; lane < LANES; lane++) begin
      pattern_period[lane] = 9 - lane;
      pattern_low[lane] = 2;
    end
    wait_core(1200);
    for (int lane = 0; lane < LANES; lane++) begin
      ready_mode[lane] = READY_HELD;
      ready_low_until[lane] = core_cycle + 400 + 50 * lane;
    end
    wait_core(800);
    for (int lane = 0; lane < LANES; lane++) begin
      ready_mode[lane] = READY_RANDOM;
      ready_percent[lane] = 50;
      mix_clean[lane] = 50;
      mix_corrected[lane] = 40;
      latency_min[lane] = 0;
      latency_max[lane] = 10;
    end
    csr_poll = 1;
    wait_core(1200);
    for (int lane = 0; lane < LANES; lane++) begin
      ready_mode[lane] = READY_PATTERN;
      pattern_period[lane] = 2;
      pattern_low[lane] = 1;
      mix_clean[lane] = 60;
      mix_corrected[lane] = 40;
      latency_min[lane] = 4;
      latency_max[lane] = 4;
    end
    wait_core(600);
    for (int lane = 0; lane < LANES; lane++)
      ready_mode[lane] = READY_HELD;
    wait_core(300);
    poll_off();
    drain();
    check_registers();
  endtask

  // Core reset pulses of 1 ns while a core read or a CLEAR waits in the crossing, at offsets from csr_req rising
  // to past its acknowledge. The request is still high when the core leaves reset and must never be served after
  // the pulse. The access ends by the third clk_csr edge after the fall, counts made after the pulse survive the
  // CLEAR, and the next read of the lane gives its count from after the pulse.
  task automatic core_pulses_on_waiting_access();
    logic [31:0] value;
    int index;
    int epoch;
    int tries;
    int lane;
    int waiting = seen_waiting_at_fall;
    int ended = seen_ended_at_third;
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset <= 16; offset += 2) begin
        lane = (offset / 2 + kind) % 2;
        poll_off();
        wait_core(40);
        if (kind == 0)
          index = csr_push(0, lane_register(lane, COUNT_CLEAN), 0, CHECK_COUNTER, 0);
        else
          index = csr_push(1, REGISTER_CLEAR, 32'h3, CHECK_NONE, 0);
        while (!op_done[index] && !(csr_state == 1 && csr_current == index))
          @(posedge clk_core);
        wait_core(offset);
        epoch = core_reset_epoch;
        core_pulse_ns = 1.0;
        core_reset_request = 3;
        while (core_reset_epoch == epoch)
          @(posedge clk_core);
        csr_wait_op(index);
        while (core_resetting)
          @(posedge clk_core);
        core_pulse_ns = 0.0;

        tries = 0;
        value = 0;
        while (!value[0] && tries < 20) begin
          csr_read(REGISTER_STATUS, CHECK_STATUS, 0, value);
          tries++;
        end
        if (!value[0])
          fail("STATUS bit 0 did not return after a 1 ns core reset pulse");
        wait_core(150);
        csr_read(lane_register(lane, COUNT_CLEAN), CHECK_COUNTER, 0, value);
        if (kind == 1) begin
          drain();
          check_registers();
          start_traffic(40, 35);
        end
      end
    if (seen_waiting_at_fall - waiting < 12 || seen_ended_at_third - ended < 6)
      fail($sformatf("%0d pulses met a waiting access and %0d of those ended it at the third edge, the case needs 12 and 6",
                     seen_waiting_at_fall - waiting, seen_ended_at_third - ended));
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    int tries;
    cycle_limit = 30000;
    csr_store(REGISTER_SCRATCH, 32'hC0FFEE01);
    start_traffic(40, 35);
    for (int lane = 0; lane < LANES; lane++) begin
      ready_mode[lane] = READY_RANDOM;
      ready_percent[lane] = 85;
      latency_max[lane] = 16;
      write_percent[lane] = 3;
      accept_delay_max[lane] = 6;
    end
    csr_poll = 1;
    wait_core(1500);
    poll_off();

    // North ready and retry ready are held low until the output register and the retry request are full on
    // both lanes, and the reset pin then falls with them still low.
    for (int lane = 0; lane < LANES; lane++) begin
      ready_low_until[lane] = core_cycle + 2000;
      retry_hold[lane] = 1;
    end
    tries = 0;
    while (!(out_valid[0] && retry_valid[0] && out_valid[1] && retry_valid[1]) && tries < 1000) begin
      @(posedge clk_core);
      tries++;
    end

    // a core read in flight when the reset pin falls
    void'(csr_push(0, lane_register(0, COUNT_CLEAN), 0, CHECK_COUNTER, 0));
    @(posedge clk_csr);
    @(posedge clk_csr);
    core_poke = 1;
    csr_read_at_core_release = 1;
    core_reset_request = 320;
    while (!core_resetting)
      @(posedge clk_core);
    if (seen_reset_full < 2)
      fail("the core reset fell without both lanes holding a sector and a retry request against low ready");
    for (int lane = 0; lane < LANES; lane++) begin
      ready_low_until[lane] = 0;
      retry_hold[lane] = 0;
    end
    wait_core(30);
    for (int i = 0; i < 6; i++) begin
      void'(csr_push(0, lane_register(i % 2, i), 0, CHECK_COUNTER, 0));
      void'(csr_push(0, REGISTER_STATUS, 0, CHECK_STATUS, 0));
    end
    void'(csr_push(1, REGISTER_CLEAR, 32'h3, CHECK_NONE, 0));
    csr_check(REGISTER_SCRATCH, 32'hC0FFEE01);
    csr_check(lane_register(1, COUNT_CORRECTED), 0);
    while (core_resetting)
      @(posedge clk_core);
    core_poke = 0;

    // traffic again from the first cycle, and no read may return a value held from before the reset
    csr_poll = 1;
    wait_core(1500);
    poll_off();
    tries = 0;
    value = 0;
    while (!value[0] && tries < 20) begin
      csr_read(REGISTER_STATUS, CHECK_STATUS, 0, value);
      tries++;
    end
    if (!value[0])
      fail("STATUS bit 0 did not return after the core reset");
    csr_check(REGISTER_SCRATCH, 32'hC0FFEE01);

    // a short pulse in mid-traffic, with a read in flight
    void'(csr_push(0, lane_register(1, COUNT_CLEAN), 0, CHECK_COUNTER, 0));
    @(posedge clk_csr);
    core_reset_request = 3;
    csr_read_at_core_release = 1;
    while (!core_resetting)
      @(posedge clk_core);
    while (core_resetting)
      @(posedge clk_core);
    csr_poll = 1;
    wait_core(1200);
    core_pulses_on_waiting_access();
    poll_off();
    drain();
    check_registers();
  endtask

  // An access held on the port across a register reset, with csr_req rising from two cycles before the pin falls
  // to two cycles after it. csr_ack and csr_rdata must be 0 from the second edge after the fall, also where the
  // access was being acknowledged, and the held access is then served as a new one. SCRATCH reads 0 by then,
  // and a core register reads 0 because STATUS bit 0 sets only at that edge.
  task automatic held_access_resets();
    int acked = seen_ack_before_reset;
    for (int phase = -2; phase <= 2; phase++)
      for (int a = 0; a < 3; a++) begin
        int base;
        csr_store(REGISTER_SCRATCH, 32'h5CA70000 + 32'(16 * phase + a));
        csr_idle();
        op_write[CSR_OPS] = 0;
        op_address[CSR_OPS] = a == 0 ? REGISTER_ID : (a == 1 ? REGISTER_SCRATCH : lane_register(1, COUNT_CLEAN));
        op_wdata[CSR_OPS] = 0;
        op_kind[CSR_OPS] = CHECK_EXACT;
        op_expected[CSR_OPS] = a == 0 ? {16'h7A5E, 8'h01, 8'(retry_depth)} : 32'h0;
        op_done[CSR_OPS] = 0;
        op_aborted[CSR_OPS] = 0;
        base = csr_cycle + 2;
        csr_hold_length = 5 + a;
        csr_hold_start = phase >= 0 ? base : base - phase;
        csr_hold_fall = phase >= 0 ? base + phase : base;
        csr_wait_op(CSR_OPS);
        csr_hold_start = -1;
        csr_hold_fall = -1;
      end
    if (seen_ack_before_reset - acked < 6)
      fail($sformatf("csr_ack was high in the cycle before the register reset only %0d times, the case needs 6",
                     seen_ack_before_reset - acked));
    csr_check(REGISTER_ID, {16'h7A5E, 8'h01, 8'(retry_depth)});
  endtask

  task automatic test_reset_csr();
    logic [31:0] value;
    cycle_limit = 30000;
    csr_store(REGISTER_SCRATCH, 32'h600DF00D);
    start_traffic(40, 35);
    for (int lane = 0; lane < LANES; lane++) begin
      ready_mode[lane] = READY_RANDOM;
      ready_percent[lane] = 85;
      latency_max[lane] = 16;
      write_percent[lane] = 3;
    end
    csr_poll = 1;
    wait_core(1200);
    poll_off();

    // a core read in flight, a write held on the port during the reset, and a read right after
    void'(csr_push(0, lane_register(0, COUNT_CLEAN), 0, CHECK_COUNTER, 0));
    void'(csr_push(0, lane_register(1, COUNT_OVERFLOW), 0, CHECK_EXACT, 0));
    @(posedge clk_csr);
    @(posedge clk_csr);
    csr_poke = 1;
    csr_reset_request = 12;
    while (!csr_resetting)
      @(posedge clk_csr);
    while (csr_resetting)
      @(posedge clk_csr);
    csr_poke = 0;
    csr_idle();
    csr_check(REGISTER_SCRATCH, 0);
    csr_check(REGISTER_ID, {16'h7A5E, 8'h01, 8'(retry_depth)});
    csr_read(REGISTER_STATUS, CHECK_STATUS, 0, value);
    csr_poll = 1;
    wait_core(1000);
    poll_off();

    // a read held across the release is served as a new access
    csr_store(REGISTER_SCRATCH, 32'h12345678);
    csr_poke = 2;
    csr_reset_request = 6;
    while (!csr_resetting)
      @(posedge clk_csr);
    while (csr_resetting)
      @(posedge clk_csr);
    csr_poke = 0;
    csr_idle();
    csr_check(REGISTER_SCRATCH, 0);
    held_access_resets();

    // a reset with a core read queued for the first cycle after it
    void'(csr_push(0, lane_register(1, COUNT_CLEAN), 0, CHECK_COUNTER, 0));
    @(posedge clk_csr);
    csr_reset_request = 4;
    void'(csr_push(0, lane_register(0, COUNT_CORRECTED), 0, CHECK_COUNTER, 0));
    while (!csr_resetting)
      @(posedge clk_csr);
    while (csr_resetting)
      @(posedge clk_csr);
    csr_poll = 1;
    wait_core(800);
    poll_off();
    drain();
    check_registers();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unmapped [8] = '{12'h010, 12'h014, 12'h0FC, 12'h300, 12'h400, 12'h7FC, 12'h800, 12'hFFC};
    cycle_limit = 40000;
    csr_check(REGISTER_ID, {16'h7A5E, 8'h01, 8'(retry_depth)});
    csr_read(REGISTER_STATUS, CHECK_STATUS, 0, value);
    if (value != 32'h1)
      fail($sformatf("STATUS reads %08h after reset, expected 00000001", value));
    csr_check(REGISTER_CLEAR, 0);
    foreach (unmapped[i])
      csr_check(unmapped[i], 0);
    csr_store(REGISTER_SCRATCH, 32'hFFFFFFFF);
    csr_check(REGISTER_SCRATCH, 32'hFFFFFFFF);
    csr_store(REGISTER_SCRATCH, 32'hA5A5A5A5);
    csr_check(REGISTER_SCRATCH, 32'hA5A5A5A5);
    csr_store(REGISTER_SCRATCH, 32'h5A5A5A5A);
    csr_check(REGISTER_SCRATCH, 32'h5A5A5A5A);
    csr_store(12'h007, 32'h13579BDF);
    csr_check(REGISTER_SCRATCH, 32'h13579BDF);
    csr_check(12'h006, 32'h13579BDF);
    csr_store(REGISTER_ID, 32'hFFFFFFFF);
    csr_store(REGISTER_STATUS, 32'hFFFFFFFE);
    csr_store(12'h010, 32'hFFFFFFFF);
    csr_store(12'h804, 32'hFFFFFFFF);
    csr_check(REGISTER_ID, {16'h7A5E, 8'h01, 8'(retry_depth)});
    csr_check(REGISTER_STATUS, 32'h1);
    csr_check(12'h010, 0);
    csr_check(REGISTER_SCRATCH, 32'h13579BDF);

    start_traffic(35, 35);
    for (int lane = 0; lane < LANES; lane++) begin
      ready_mode[lane] = READY_RANDOM;
      ready_percent[lane] = 80;
      latency_max[lane] = 12;
      write_percent[lane] = 3;
      stray_percent[lane] = 1;
    end
    csr_poll = 1;
    wait_core(2500);
    poll_off();
    drain();
    check_registers();

    csr_store(lane_register(0, COUNT_CLEAN), 32'hFFFFFFFF);
    csr_store(lane_register(1, 8), 32'hFFFFFFFF);
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < 64; i++) begin
        logic [31:0] expected = 0;
        if (i < COUNTERS)
          expected = counter_late[lane][i];
        else if (i == 8)
          expected = log_status[lane];
        else if (i == 9)
          expected = log_syndrome[lane];
        csr_check(lane_register(lane, i), expected);
      end

    clear_lanes(2'b01);
    check_registers();
    start_traffic(40, 30);
    wait_core(800);
    drain();
    clear_lanes(2'b10);
    check_registers();
    start_traffic(30, 40);
    wait_core(600);
    drain();
    check_registers();
    clear_lanes(2'b11);
    check_registers();
    start_traffic(50, 50);
    wait_core(300);
    drain();
    check_registers();

    // With test_mode high the resets follow their pins, which are high, so the port must work as usual.
    test_mode = 1'b1;
    wait_core(8);
    csr_check(REGISTER_ID, {16'h7A5E, 8'h01, 8'(retry_depth)});
    csr_store(REGISTER_SCRATCH, 32'h0DDBA115);
    csr_check(REGISTER_SCRATCH, 32'h0DDBA115);
    csr_check(REGISTER_STATUS, 32'h1);
    check_registers();
    test_mode = 1'b0;
    wait_core(8);
    csr_check(REGISTER_SCRATCH, 32'h0DDBA115);
  endtask

  // p_duplicate_skips_dropped and p_r4_stray_first. The entry is cancelled at its request load, its slot
  // retires and the tail comes round to it, and only then is the request accepted. The reread is dropped
  // on a FREE slot without a count, and copies of it one or two cycles behind are strays. The slot opens
  // three edges after the dropped reread's launch, which is after both copies, and the new read's own
  // sector launched in its allocation cycle must merge.
  task automatic dropped_reread_copies();
    plan_t plan;
    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        plan = base_plan();
        plan.first_errors = 8'h0C;
        plan.latency = 8'd0;
        plan.accept_delay = 16'd300;
        plan.reread_latency = 8'd0;
        plan.write_anchor = ANCHOR_LAUNCH;
        plan.write_offset = 8'd4;
        plan.dup_reread = round == 1 && lane == 1 ? 4'd2 : 4'd1;
        plan.dup_reread_second = round == 0 ? 4'd2 : 4'd0;
        push_plan(lane, plan);
        for (int i = 0; i < 255; i++) begin
          plan = base_plan();
          plan.latency = 8'd0;
          push_plan(lane, plan);
        end
        plan = base_plan();
        plan.latency = 8'd0;
        plan.first_errors = 8'h04;
        push_plan(lane, plan);
      end
      drain();
      check_registers();
    end
  endtask

  task automatic test_strays();
    plan_t plan;
    cycle_limit = 40000;
    for (int lane = 0; lane < LANES; lane++)
      ready_mode[lane] = READY_HELD;

    // free slots, and a stray in the cycle before its slot's allocation
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 3; i++)
        add_stray(lane, core_cycle + 5 + 3 * i, slot_of(alloc_seq[lane] + 100 + i));
      plan = base_plan();
      plan.early_stray = 1;
      plan.latency = 8'd0;
      push_plan(lane, plan);
      plan = base_plan();
      plan.early_stray = 1;
      plan.latency = 8'd0;
      plan.first_errors = 8'h40;
      push_plan(lane, plan);
    end
    drain();
    check_registers();

    // duplicates one, two and three cycles behind, and strays on finished slots (p_duplicate_removed)
    for (int dup = 1; dup <= 5; dup++)
      for (int kind = 0; kind < 3; kind++)
        for (int lane = 0; lane < LANES; lane++) begin
          plan = base_plan();
          plan.first_errors = kind == 0 ? 8'h00 : (kind == 1 ? 8'h04 : 8'h00);
          plan.first_severity = kind == 2 ? 2'd3 : 2'd0;
          plan.latency = 8'(dup % 3);
          plan.accept_delay = 16'd12;
          plan.dup_first = 4'(dup);
          if (dup == 1)
            plan.dup_second = 4'd2;
          push_plan(lane, plan);
          for (int i = 0; i < 4; i++)
            push_plan(lane, base_plan());
        end
    drain();
    check_registers();

    // strays on a slot waiting for its request, and duplicates of a reread in the pipeline
    for (int dup = 1; dup <= 3; dup++)
      for (int lane = 0; lane < LANES; lane++) begin
        plan = base_plan();
        plan.first_errors = 8'h0C;
        plan.accept_delay = 16'd20;
        plan.dup_first = 4'(dup + 2);
        plan.dup_second = 4'(dup + 8);
        plan.dup_reread = 4'(dup);
        plan.reread_errors = dup == 2 ? 8'h01 : 8'h00;
        push_plan(lane, plan);
        for (int i = 0; i < 6; i++)
          push_plan(lane, base_plan());
      end
    drain();
    check_registers();

    dropped_reread_copies();

    start_traffic(45, 30);
    for (int lane = 0; lane < LANES; lane++) begin
      ready_mode[lane] = READY_RANDOM;
      ready_percent[lane] = 85;
      latency_max[lane] = 14;
      reorder_percent[lane] = 20;
      stray_percent[lane] = 6;
      dup_percent[lane] = 12;
      accept_delay_max[lane] = 8;
    end
    csr_poll = 1;
    wait_core(2500);
    poll_off();
    drain();
    check_registers();
  endtask

  // Director
  int test_hash = 0;

  initial begin : director
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int i = 0; i < test_name.len(); i++)
      test_hash = test_hash * 31 + int'(test_name[i]);
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'h2545F4914F6CDD1D) ^ (64'(test_hash) << 20);
    if (random_state == 0)
      random_state = 64'h1;
    build_code();
    check_code();
    startup();
    case (test_name)
      "workload": test_workload();
      "errors": test_errors();
      "retry": test_retry();
      "snoop": test_snoop();
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_csr": test_reset_csr();
      "registers": test_registers();
      "strays": test_strays();
      default: fail($sformatf("unknown +test=%s", test_name));
    endcase
    poll_off();
    if (write_slips > 0)
      $display("note: %0d planned writes were moved by a cycle to keep the scheduler rule", write_slips);
    $display("note: %0d first attempts, %0d in their allocation cycle, %0d register accesses", seen_sectors, seen_same_cycle, seen_register_reads);
    $display("note: counted clean %0d corrected %0d retried %0d poisoned %0d cancelled %0d overflow %0d stray %0d",
             seen_events[COUNT_CLEAN], seen_events[COUNT_CORRECTED], seen_events[COUNT_RETRIED], seen_events[COUNT_POISONED],
             seen_events[COUNT_CANCELLED], seen_events[COUNT_OVERFLOW], seen_events[COUNT_STRAY]);
    $display("note: cancels freed at once %0d, loaded at the cancel edge %0d, after the request %0d; rereads dropped %0d",
             seen_cancel_free, seen_cancel_loaded, seen_cancel_sent, seen_dropped);
    $display("note: allocation held by a cancelled slot %0d cycles, alloc_ready required in %0d; rereads timed as the oldest %0d",
             seen_wrap_stall, seen_alloc_checks, seen_head_latency);
    $display("note: cancelled slots timed as the oldest %0d, slots allocated again three cycles after a dropped reread %0d",
             seen_cancel_exit, seen_drop_realloc);
    $display("note: oldest slots sent to retry %0d alone and %0d behind a retiring slot, csr_ack high as the register reset fell %0d",
             seen_head_retry, seen_head_retry_moving, seen_ack_before_reset);
    $display("note: core accesses waiting as rst_core_n fell %0d, ended with 0 at the third clk_csr edge %0d",
             seen_waiting_at_fall, seen_ended_at_third);
    $display("FIGURE cycles %0d", core_cycle);
    finish_bench();
  end

  // The simulated time is bounded as well, in case the clocks stop being seen.
  initial begin : watchdog
    #200000;
    if (!bench_done) begin
      fail("watchdog: 200 us of simulated time");
      finish_bench();
    end
  end

endmodule
