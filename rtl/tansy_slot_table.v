// Per-slot state of one lane's completion buffer, with the allocate handshake and the retire pointer.
// Slots are allocated in order at the tail and retired in order at the head, so the allocated slots are
// exactly the ones from head up to tail and a full flag alone says whether the tail slot is free.
// A cancel changes only its retry entry: a slot in RETRY that no active entry holds reads as DONE with
// poison on every word, which saves a per-slot write port for the cancels.
// An allocation is written to its slot one edge after the handshake and the retire decision is registered
// a cycle ahead, so neither the west pins nor the head lookup reach the slot flops.
module tansy_slot_table #(
    parameter RETRY_DEPTH = 8
) (
    input                          clk,
    input                          reset,
    input                          scan_en,

    input                          reset_next,

    input                          alloc_valid,
    output                         alloc_ready,
    output [7:0]                   alloc_slot,
    output                         alloc_fire,
    input                          room_for_one,
    input                          room_for_two,
    input                          taken,
    input  [7:0]                   taken_slot,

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
    reg  [8:0] head_next;
    reg  [8:0] tail;
    reg  [8:0] tail_next;
    reg        ready;
    wire       head_clock;
    wire       tail_clock;

    assign alloc_ready = ready;
    assign alloc_fire = alloc_valid & ready;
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
        if (reset) begin
            head      <= 9'd0;
            head_next <= 9'd1;
        end else begin
            head      <= head_next;
            head_next <= head_next + 9'd1;
        end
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

    // head slot at the next edge
    wire [7:0] coming = retire ? head_next[7:0] : head[7:0];

    // slots held by retry entries
    wire [RETRY_DEPTH-1:0] tail_match;
    wire [RETRY_DEPTH-1:0] tail_next_match;
    wire [RETRY_DEPTH-1:0] coming_match;

    generate
        for (e = 0; e < RETRY_DEPTH; e = e + 1) begin : entry
            assign tail_match[e] = entry_held[e] & (entry_slots[8*e +: 8] == tail[7:0]);
            assign tail_next_match[e] = entry_held[e] & (entry_slots[8*e +: 8] == tail_next[7:0]);
            assign coming_match[e] = entry_active[e] & (entry_slots[8*e +: 8] == coming);
        end
    endgenerate

    // allocate ready
    // The head is taken as it stands, so a slot freed at this edge shows one cycle later.
    wire full_now   = (tail[7:0] == head[7:0]) & (tail[8] ^ head[8]);
    wire full_after = (tail_next[7:0] == head[7:0]) & (tail_next[8] ^ head[8]);
    wire ready_stay  = ~full_now & ~(|tail_match) & room_for_one;
    wire ready_after = ~full_after & ~(|tail_next_match) & room_for_two;

    // The flop drives the pin directly. It is cleared one edge ahead of the internal reset, so the port is
    // closed in exactly the reset cycles, and the empty table after reset opens it in the first cycle after.
    always @(posedge clk) begin
        if (reset_next)
            ready <= 1'b0;
        else if (reset)
            ready <= 1'b1;
        else
            ready <= alloc_fire ? ready_after : ready_stay;
    end

    // slot decoders
    wire [15:0] taken_group;
    wire [15:0] taken_member;
    wire [15:0] merge_group;
    wire [15:0] merge_member;
    wire [15:0] head_group;
    wire [15:0] head_member;

    generate
        for (g = 0; g < 16; g = g + 1) begin : decode
            assign taken_group[g] = taken_slot[7:4] == g;
            assign taken_member[g] = taken_slot[3:0] == g;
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
            wire group_take   = taken & taken_group[g];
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
                wire       take_here   = group_take & taken_member[s];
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
    wire [31:0] coming_group_state;
    wire [1:0]  stored_state;
    wire [1:0]  coming_state;

    generate
        for (g = 0; g < 16; g = g + 1) begin : select
            assign lookup_group[2*g +: 2] = slot_state[32*g + 2*lookup_slot[3:0] +: 2];
            assign coming_group_state[2*g +: 2] = slot_state[32*g + 2*coming[3:0] +: 2];
        end
    endgenerate

    assign stored_state = lookup_group[2*lookup_slot[7:4] +: 2];
    assign coming_state = coming_group_state[2*coming[7:4] +: 2];

    // The slot taken at the last handshake is written at this edge, so the lookup sees it as WAIT already.
    assign lookup_state = (taken & (taken_slot == lookup_slot)) ? WAIT : stored_state;

    // head slot
    // A slot left in RETRY with no active entry was cancelled, so it retires with every word poisoned.
    // We decide a cycle ahead for the slot that is the head after the next edge, and forward that edge's
    // merge so a merged sector still retires at once. A cancel at that edge shows one cycle later.
    wire coming_merge = merge_valid & (merge_slot == coming);
    wire coming_waits = |coming_match;
    wire coming_ready = coming_merge ? ~merge_retry :
                        (coming_state == DONE) | ((coming_state == RETRY) & ~coming_waits);
    wire coming_poison = ~coming_merge & (coming_state == RETRY);
    reg  ready_flag;
    reg  poison_flag;

    always @(posedge clk) begin
        if (reset) begin
            ready_flag  <= 1'b0;
            poison_flag <= 1'b0;
        end else begin
            ready_flag  <= coming_ready;
            poison_flag <= coming_poison;
        end
    end

    assign head_poison = poison_flag;
    assign head_ready = ready_flag;

endmodule
