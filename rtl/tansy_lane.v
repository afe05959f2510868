// One pseudo-channel lane: ingress register, SEC-DED check and correction, status merge, completion
// buffer, retry table with write snoop, and in-order retire to the north edge.
// A sector takes I1 at edge 1, syndromes and its slot lookup at D2, correction at D3 and the merge at M4,
// where it is written to the buffer and its slot or retry entry is updated. The head slot is read at R5
// and selected into the output register at R6.
module tansy_lane #(
    parameter RETRY_DEPTH = 8
) (
    input          clk,
    input          reset,
    input          reset_next,
    input          scan_en,

    input          in_valid,
    input  [255:0] in_data,
    input  [31:0]  in_check,
    input  [1:0]   in_severity,
    input  [7:0]   in_slot,

    output         out_valid,
    output [255:0] out_data,
    output [3:0]   out_poison,
    output [1:0]   out_class,
    output [7:0]   out_slot,
    input          out_ready,

    input          alloc_valid,
    input  [33:0]  alloc_addr,
    output         alloc_ready,
    output [7:0]   alloc_slot,
    input          write_valid,
    input  [33:0]  write_addr,
    output         retry_valid,
    output [33:0]  retry_addr,
    output [7:0]   retry_slot,
    input          retry_ready,

    input          clear,
    input  [5:0]   read_index,
    output [31:0]  read_data
);

    localparam [1:0] WAIT = 2'd1;

    genvar w;

    // I1 input register
    reg          i1_valid;
    reg  [255:0] i1_data;
    reg  [31:0]  i1_check;
    reg  [1:0]   i1_severity;
    reg  [7:0]   i1_slot;
    wire         i1_clock;

    tansy_clock_gate i1_gate (
        .clock       (clk),
        .enable      (in_valid),
        .reset       (reset),
        .scan_enable (scan_en),
        .gated_clock (i1_clock)
    );

    always @(posedge clk) begin
        if (reset)
            i1_valid <= 1'b0;
        else
            i1_valid <= in_valid;
    end

    always @(posedge i1_clock) begin
        i1_data     <= in_data;
        i1_check    <= in_check;
        i1_severity <= in_severity;
        i1_slot     <= in_slot;
    end

    // D2 and D3 registers
    reg                    d2_valid;
    reg                    d2_reread;
    reg                    d2_stray;
    reg                    d2_dropped;
    reg  [255:0]           d2_data;
    reg  [31:0]            d2_syndrome;
    reg  [1:0]             d2_severity;
    reg  [7:0]             d2_slot;
    reg  [RETRY_DEPTH-1:0] d2_entry;

    reg                    d3_valid;
    reg                    d3_reread;
    reg                    d3_stray;
    reg                    d3_dropped;
    reg  [255:0]           d3_data;
    reg  [3:0]             d3_corrected;
    reg  [3:0]             d3_uncorrectable;
    reg  [31:0]            d3_syndrome;
    reg  [1:0]             d3_severity;
    reg  [7:0]             d3_slot;
    reg  [RETRY_DEPTH-1:0] d3_entry;

    // decoders
    wire [31:0]  syndrome;
    wire [255:0] corrected_data;
    wire [3:0]   corrected;
    wire [3:0]   uncorrectable;

    generate
        for (w = 0; w < 4; w = w + 1) begin : word
            tansy_secded_decoder decoder (
                .data                (i1_data[64*w +: 64]),
                .check               (i1_check[8*w +: 8]),
                .syndrome            (syndrome[8*w +: 8]),
                .registered_data     (d2_data[64*w +: 64]),
                .registered_syndrome (d2_syndrome[8*w +: 8]),
                .corrected_data      (corrected_data[64*w +: 64]),
                .corrected           (corrected[w]),
                .uncorrectable       (uncorrectable[w])
            );
        end
    endgenerate

    // retry table
    wire                     i1_reread;
    wire [RETRY_DEPTH-1:0]   i1_reread_entry;
    wire                     i1_cancelled;
    wire                     i1_held;
    wire                     entry_available;
    wire [8*RETRY_DEPTH-1:0] entry_slots;
    wire [RETRY_DEPTH-1:0]   entry_held;
    wire [RETRY_DEPTH-1:0]   entry_active;
    wire [33:0]              load_address;
    wire [4:0]               cancel_count;
    wire                     send_retry;

    tansy_retry_table #(
        .RETRY_DEPTH (RETRY_DEPTH)
    ) retry_table (
        .clk             (clk),
        .reset           (reset),
        .reset_next      (reset_next),
        .scan_en         (scan_en),
        .write_valid     (write_valid),
        .write_addr      (write_addr),
        .i1_valid        (i1_valid),
        .i1_slot         (i1_slot),
        .i1_reread       (i1_reread),
        .i1_reread_entry (i1_reread_entry),
        .i1_cancelled    (i1_cancelled),
        .i1_held         (i1_held),
        .allocate        (send_retry),
        .allocate_slot   (d3_slot),
        .entry_available (entry_available),
        .release_valid   (d3_valid & d3_reread),
        .release_entry   (d3_entry),
        .load_address    (load_address),
        .entry_slots     (entry_slots),
        .entry_held      (entry_held),
        .entry_active    (entry_active),
        .retry_valid     (retry_valid),
        .retry_addr      (retry_addr),
        .retry_slot      (retry_slot),
        .retry_ready     (retry_ready),
        .cancel_count    (cancel_count)
    );

    // allocation register
    // The accepted handshake is registered here and reaches the slot table and the address queue one edge
    // later, so alloc_valid only drives the tail pointer, the ready flop and this register.
    wire        alloc_fire;
    reg         taken;
    reg  [7:0]  taken_slot;
    reg  [33:0] taken_address;
    wire        taken_clock;

    tansy_clock_gate taken_gate (
        .clock       (clk),
        .enable      (alloc_fire),
        .reset       (reset),
        .scan_enable (scan_en),
        .gated_clock (taken_clock)
    );

    always @(posedge clk) begin
        if (reset)
            taken <= 1'b0;
        else
            taken <= alloc_fire;
    end

    always @(posedge taken_clock) begin
        taken_slot    <= alloc_slot;
        taken_address <= alloc_addr;
    end

    // slot table
    wire       room_for_one;
    wire       room_for_two;
    wire [1:0] lookup_state;
    wire [7:0] head_slot;
    wire       head_ready;
    wire       head_poison;
    wire       retire_read;

    tansy_slot_table #(
        .RETRY_DEPTH (RETRY_DEPTH)
    ) slot_table (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .reset_next   (reset_next),
        .alloc_valid  (alloc_valid),
        .alloc_ready  (alloc_ready),
        .alloc_slot   (alloc_slot),
        .alloc_fire   (alloc_fire),
        .room_for_one (room_for_one),
        .room_for_two (room_for_two),
        .taken        (taken),
        .taken_slot   (taken_slot),
        .entry_slots  (entry_slots),
        .entry_held   (entry_held),
        .entry_active (entry_active),
        .lookup_slot  (i1_slot),
        .lookup_state (lookup_state),
        .merge_valid  (d3_valid),
        .merge_slot   (d3_slot),
        .merge_retry  (send_retry),
        .head_slot    (head_slot),
        .head_ready   (head_ready),
        .head_poison  (head_poison),
        .retire       (retire_read)
    );

    // address store
    tansy_address_store #(
        .RETRY_DEPTH (RETRY_DEPTH)
    ) address_store (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .push         (taken),
        .push_slot    (taken_slot),
        .push_address (taken_address),
        .room_for_one (room_for_one),
        .room_for_two (room_for_two),
        .read         (send_retry),
        .read_slot    (d3_slot),
        .read_address (load_address)
    );

    // sector classification at D2
    // A younger copy of a slot that is still in D2 or D3 is a stray, because the slot table sees the older
    // copy only from its M4 edge on. Sectors dropped on a cancelled entry count as older copies too: their
    // entry is already free, so a repeated reread behind one would otherwise merge into a reallocated slot.
    wire d2_holds_slot = (d2_valid | d2_dropped) & (d2_slot == i1_slot);
    wire d3_holds_slot = (d3_valid | d3_dropped) & (d3_slot == i1_slot);
    wire duplicate = d2_holds_slot | d3_holds_slot;
    wire first_attempt = i1_valid & (lookup_state == WAIT) & ~i1_held & ~duplicate;
    wire stray = i1_valid & ~first_attempt & ~i1_reread & ~i1_cancelled;

    wire d2_clock;

    tansy_clock_gate d2_gate (
        .clock       (clk),
        .enable      (i1_valid),
        .reset       (reset),
        .scan_enable (scan_en),
        .gated_clock (d2_clock)
    );

    always @(posedge clk) begin
        if (reset) begin
            d2_valid  <= 1'b0;
            d2_reread <= 1'b0;
            d2_stray  <= 1'b0;
            d2_dropped <= 1'b0;
        end else begin
            d2_valid  <= first_attempt | i1_reread;
            d2_reread <= i1_reread;
            d2_stray  <= stray;
            d2_dropped <= i1_cancelled;
        end
    end

    always @(posedge d2_clock) begin
        d2_data     <= i1_data;
        d2_syndrome <= syndrome;
        d2_severity <= i1_severity;
        d2_slot     <= i1_slot;
        d2_entry    <= i1_reread_entry;
    end

    // D3 register
    wire d3_clock;

    tansy_clock_gate d3_gate (
        .clock       (clk),
        .enable      (d2_valid | d2_dropped),
        .reset       (reset),
        .scan_enable (scan_en),
        .gated_clock (d3_clock)
    );

    always @(posedge clk) begin
        if (reset) begin
            d3_valid  <= 1'b0;
            d3_reread <= 1'b0;
            d3_stray  <= 1'b0;
            d3_dropped <= 1'b0;
        end else begin
            d3_valid  <= d2_valid;
            d3_reread <= d2_reread;
            d3_stray  <= d2_stray;
            d3_dropped <= d2_dropped;
        end
    end

    always @(posedge d3_clock) begin
        d3_data          <= corrected_data;
        d3_corrected     <= corrected;
        d3_uncorrectable <= uncorrectable;
        d3_syndrome      <= d2_syndrome;
        d3_severity      <= d2_severity;
        d3_slot          <= d2_slot;
        d3_entry         <= d2_entry;
    end

    // merge (M4)
    wire [1:0] merge_class;
    wire [3:0] merge_poison;
    wire       count_clean;
    wire       count_corrected;
    wire       count_poisoned;
    wire       count_overflow;
    wire       log_write;

    tansy_status_merge status_merge (
        .valid           (d3_valid),
        .reread          (d3_reread),
        .uncorrectable   (d3_uncorrectable),
        .corrected       (d3_corrected),
        .severity        (d3_severity),
        .entry_available (entry_available),
        .send_retry      (send_retry),
        .sector_class    (merge_class),
        .poison          (merge_poison),
        .count_clean     (count_clean),
        .count_corrected (count_corrected),
        .count_poisoned  (count_poisoned),
        .count_overflow  (count_overflow),
        .log_write       (log_write)
    );

    // completion buffer
    wire [261:0] row0_data;
    wire [261:0] row1_data;

    tansy_completion_buffer completion_buffer (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .write_enable (d3_valid),
        .write_slot   (d3_slot),
        .write_data   (d3_data),
        .write_poison (merge_poison),
        .write_class  (merge_class),
        .read_enable  (retire_read),
        .read_slot    (head_slot),
        .row0_data    (row0_data),
        .row1_data    (row1_data)
    );

    // retire
    tansy_retire retire (
        .clk         (clk),
        .reset       (reset),
        .reset_next  (reset_next),
        .scan_en     (scan_en),
        .head_slot   (head_slot),
        .head_ready  (head_ready),
        .head_poison (head_poison),
        .read        (retire_read),
        .row0_data   (row0_data),
        .row1_data   (row1_data),
        .out_valid   (out_valid),
        .out_data    (out_data),
        .out_poison  (out_poison),
        .out_class   (out_class),
        .out_slot    (out_slot),
        .out_ready   (out_ready)
    );

    // counters and log
    // The counters register their events, so the merge results go to them directly and every merge count
    // moves one edge after its M4 edge. Cancels arrive registered and count two edges after the cancel.
    // The log is written at the M4 edge.
    wire [31:0] log_status = {1'b1, d3_reread, merge_class, d3_severity, 2'b00,
                              d3_uncorrectable, d3_corrected, 8'd0, d3_slot};

    tansy_lane_counters counters (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .clear           (clear),
        .count_clean     (count_clean),
        .count_corrected (count_corrected),
        .count_retried   (send_retry),
        .count_poisoned  (count_poisoned),
        .count_overflow  (count_overflow),
        .count_stray     (d3_stray),
        .count_cancelled (cancel_count),
        .log_write       (log_write),
        .log_status      (log_status),
        .log_syndrome    (d3_syndrome),
        .read_index      (read_index),
        .read_data       (read_data)
    );

endmodule
