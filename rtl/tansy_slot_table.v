// Per-slot state of one lane's completion buffer, with the allocate handshake and the retire pointer.
// Slots are allocated in order at the tail and retired in order at the head, so the allocated slots are
// exactly the ones from head up to tail and a full flag alone says whether the tail slot is free.
// A cancel changes only its retry entry: a slot in RETRY that no active entry holds reads as DONE with
// poison on every word, which saves a per-slot write port for the cancels.
module tansy_slot_table #(
    parameter RETRY_DEPTH = 8
) (
    input                          clk,
    input                          reset,
    input                          scan_en,

    input                          alloc_valid,
    output                         alloc_ready,
    output [7:0]                   alloc_slot,
    output                         alloc_fire,
    input                          room_for_one,
    input                          room_for_two,

    input  [8*RETRY_DEPTH-1:0]     entry_slots,
    input  [RETRY_DEPTH-1:0]       entry_held,
    input  [RETRY_DEPTH-1:0]       entry_active,

    input  [7:0]                   lookup_slot,
    output [1:0]                   lookup_state,

    input                          merge_valid,
    input  [7:0]                   merge_slot,
    input                          merge_retry,

    output [7:0]                   head_slot,
    output                         head_ready,
    output                         head_poison,
    input                          retire
);

    localparam [1:0] FREE  = 2'd0;
    localparam [1:0] WAIT  = 2'd1;
    localparam [1:0] RETRY = 2'd2;
    localparam [1:0] DONE  = 2'd3;

    genvar g;
    genvar s;
    genvar e;

    // pointers
    reg  [8:0] head;
    reg  [8:0] tail;
    reg  [8:0] tail_next;
    reg        ready;
    wire       head_clock;
    wire       tail_clock;

    assign alloc_ready = ready & ~reset;
    assign alloc_fire = alloc_valid & alloc_ready;
    assign alloc_slot = tail[7:0];
    assign head_slot = head[7:0];

    tansy_clock_gate head_gate (
        .clock       (clk),
        .enable      (retire),
        .reset       (reset),
        .scan_enable (scan_en),
        .gated_clock (head_clock)
    );

    tansy_clock_gate tail_gate (
        .clock       (clk),
        .enable      (alloc_fire),
        .reset       (reset),
        .scan_enable (scan_en),
        .gated_clock (tail_clock)
    );

    always @(posedge head_clock) begin
        if (reset)
            head <= 9'd0;
        else
            head <= head + 9'd1;
    end

    always @(posedge tail_clock) begin
        if (reset) begin
            tail      <= 9'd0;
            tail_next <= 9'd1;
        end else begin
            tail      <= tail_next;
            tail_next <= tail_next + 9'd1;
        end
    end

    // slots held by retry entries
    wire [RETRY_DEPTH-1:0] tail_match;
    wire [RETRY_DEPTH-1:0] tail_next_match;
    wire [RETRY_DEPTH-1:0] head_match;

    generate
        for (e = 0; e < RETRY_DEPTH; e = e + 1) begin : entry
            assign tail_match[e] = entry_held[e] & (entry_slots[8*e +: 8] == tail[7:0]);
            assign tail_next_match[e] = entry_held[e] & (entry_slots[8*e +: 8] == tail_next[7:0]);
            assign head_match[e] = entry_active[e] & (entry_slots[8*e +: 8] == head[7:0]);
        end
    endgenerate

    // allocate ready
    // The head is taken as it stands, so a slot freed at this edge shows one cycle later.
    wire full_now   = (tail[7:0] == head[7:0]) & (tail[8] ^ head[8]);
    wire full_after = (tail_next[7:0] == head[7:0]) & (tail_next[8] ^ head[8]);
    wire ready_stay  = ~full_now & ~(|tail_match) & room_for_one;
    wire ready_after = ~full_after & ~(|tail_next_match) & room_for_two;

    // Reset leaves the table empty, so ready restarts high and the port opens in the first cycle after reset.
    always @(posedge clk) begin
        if (reset)
            ready <= 1'b1;
        else
            ready <= alloc_fire ? ready_after : ready_stay;
    end

    // slot decoders
    wire [15:0] tail_group;
    wire [15:0] tail_member;
    wire [15:0] merge_group;
    wire [15:0] merge_member;
    wire [15:0] head_group;
    wire [15:0] head_member;

    generate
        for (g = 0; g < 16; g = g + 1) begin : decode
            assign tail_group[g] = tail[7:4] == g;
            assign tail_member[g] = tail[3:0] == g;
            assign merge_group[g] = merge_slot[7:4] == g;
            assign merge_member[g] = merge_slot[3:0] == g;
            assign head_group[g] = head[7:4] == g;
            assign head_member[g] = head[3:0] == g;
        end
    endgenerate

    // slot states, sixteen slots to a clock gate
    wire [511:0] slot_state;

    generate
        for (g = 0; g < 16; g = g + 1) begin : group
            wire group_take   = alloc_fire & tail_group[g];
            wire group_merge  = merge_valid & merge_group[g];
            wire group_retire = retire & head_group[g];
            wire group_clock;

            tansy_clock_gate gate (
                .clock       (clk),
                .enable      (group_take | group_merge | group_retire),
                .reset       (reset),
                .scan_enable (scan_en),
                .gated_clock (group_clock)
            );

            for (s = 0; s < 16; s = s + 1) begin : slot
                reg  [1:0] state;
                wire       take_here   = group_take & tail_member[s];
                wire       merge_here  = group_merge & merge_member[s];
                wire       retire_here = group_retire & head_member[s];

                always @(posedge group_clock) begin
                    if (reset)
                        state <= FREE;
                    else if (take_here)
                        state <= WAIT;
                    else if (merge_here)
                        state <= merge_retry ? RETRY : DONE;
                    else if (retire_here)
                        state <= FREE;
                end

                assign slot_state[32*g + 2*s +: 2] = state;
            end
        end
    endgenerate

    // lookups, sixteen to one within each group and then across groups
    wire [31:0] lookup_group;
    wire [31:0] head_group_state;
    wire [1:0]  head_state;

    generate
        for (g = 0; g < 16; g = g + 1) begin : select
            assign lookup_group[2*g +: 2] = slot_state[32*g + 2*lookup_slot[3:0] +: 2];
            assign head_group_state[2*g +: 2] = slot_state[32*g + 2*head[3:0] +: 2];
        end
    endgenerate

    assign lookup_state = lookup_group[2*lookup_slot[7:4] +: 2];
    assign head_state = head_group_state[2*head[7:4] +: 2];

    // head slot
    // A slot left in RETRY with no active entry was cancelled, so it retires with every word poisoned.
    wire head_waits = |head_match;

    assign head_poison = head_state == RETRY;
    assign head_ready = (head_state == DONE) | ((head_state == RETRY) & ~head_waits);

endmodule
