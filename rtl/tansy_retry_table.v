// Retry entries of one lane and the write snoop that cancels them.
// An entry is taken at M4 for a first attempt that needs a reread. In its first cycle (LOAD) it takes
// the slot's address from the address store and checks it against the registered write and the three
// writes before it, then waits in REQUEST for the single request register on the west edge.
// Every registered write is compared with the entries in REQUEST and SENT, and the I1 slot is compared
// with every entry, which marks a reread (RETURNED) or drops the sector of a cancelled request.
module tansy_retry_table #(
    parameter RETRY_DEPTH = 8
) (
    input                          clk,
    input                          reset,
    input                          reset_next,
    input                          scan_en,

    input                          write_valid,
    input  [33:0]                  write_addr,

    input                          i1_valid,
    input  [7:0]                   i1_slot,
    output                         i1_reread,
    output [RETRY_DEPTH-1:0]       i1_reread_entry,
    output                         i1_cancelled,
    output                         i1_held,

    input                          allocate,
    input  [7:0]                   allocate_slot,
    output                         entry_available,
    input                          release_valid,
    input  [RETRY_DEPTH-1:0]       release_entry,
    input  [33:0]                  load_address,

    output [8*RETRY_DEPTH-1:0]     entry_slots,
    output [RETRY_DEPTH-1:0]       entry_held,
    output [RETRY_DEPTH-1:0]       entry_active,

    output                         retry_valid,
    output [33:0]                  retry_addr,
    output [7:0]                   retry_slot,
    input                          retry_ready,

    output [4:0]                   cancel_count
);

    localparam [2:0] FREE      = 3'd0;
    localparam [2:0] LOAD      = 3'd1;
    localparam [2:0] REQUEST   = 3'd2;
    localparam [2:0] SENT      = 3'd3;
    localparam [2:0] RETURNED  = 3'd4;
    localparam [2:0] CANCELLED = 3'd5;

    genvar e;

    // write register (W1) and history
    reg         snoop_valid;
    reg  [33:0] snoop_address;
    reg  [2:0]  history_valid;
    reg  [33:0] history_address_0;
    reg  [33:0] history_address_1;
    reg  [33:0] history_address_2;
    wire        snoop_clock;
    wire        history_clock_0;
    wire        history_clock_1;
    wire        history_clock_2;

    tansy_clock_gate snoop_gate (
        .clock       (clk),
        .enable      (write_valid),
        .reset       (reset),
        .scan_enable (scan_en),
        .gated_clock (snoop_clock)
    );

    tansy_clock_gate history_gate_0 (
        .clock       (clk),
        .enable      (snoop_valid),
        .reset       (reset),
        .scan_enable (scan_en),
        .gated_clock (history_clock_0)
    );

    tansy_clock_gate history_gate_1 (
        .clock       (clk),
        .enable      (history_valid[0]),
        .reset       (reset),
        .scan_enable (scan_en),
        .gated_clock (history_clock_1)
    );

    tansy_clock_gate history_gate_2 (
        .clock       (clk),
        .enable      (history_valid[1]),
        .reset       (reset),
        .scan_enable (scan_en),
        .gated_clock (history_clock_2)
    );

    always @(posedge clk) begin
        if (reset) begin
            snoop_valid   <= 1'b0;
            history_valid <= 3'b000;
        end else begin
            snoop_valid   <= write_valid;
            history_valid <= {history_valid[1:0], snoop_valid};
        end
    end

    always @(posedge snoop_clock) begin
        snoop_address <= write_addr;
    end

    always @(posedge history_clock_0) begin
        history_address_0 <= snoop_address;
    end

    always @(posedge history_clock_1) begin
        history_address_1 <= history_address_0;
    end

    always @(posedge history_clock_2) begin
        history_address_2 <= history_address_1;
    end

    // LOAD entry check
    // Only one entry is in LOAD at a time, so the four compares against the store's data are shared.
    wire load_cancel = (snoop_valid & (snoop_address == load_address)) |
                       (history_valid[0] & (history_address_0 == load_address)) |
                       (history_valid[1] & (history_address_1 == load_address)) |
                       (history_valid[2] & (history_address_2 == load_address));

    // request register
    reg                    request_valid;
    reg  [33:0]            request_address;
    reg  [7:0]             request_slot;
    reg  [RETRY_DEPTH-1:0] request_entry;
    wire                   request_clock;

    wire                   request_open = ~request_valid | retry_ready;
    wire [RETRY_DEPTH-1:0] waiting;
    wire [RETRY_DEPTH-1:0] waiting_below;
    wire [RETRY_DEPTH-1:0] request_select;
    wire                   request_any = |waiting;

    // allocation order
    wire [RETRY_DEPTH-1:0] free;
    wire [RETRY_DEPTH-1:0] free_below;
    wire [RETRY_DEPTH-1:0] allocate_select;

    assign waiting_below[0] = 1'b0;
    assign free_below[0] = 1'b0;

    // Each priority term is its own OR tree rather than a chain, so it stays shallow at sixteen entries.
    generate
        for (e = 1; e < RETRY_DEPTH; e = e + 1) begin : order
            assign waiting_below[e] = |waiting[e-1:0];
            assign free_below[e] = |free[e-1:0];
        end
    endgenerate

    assign request_select = waiting & ~waiting_below;
    assign allocate_select = free & ~free_below;

    assign entry_available = |free;

    // entries
    wire [RETRY_DEPTH-1:0] cancel;
    wire [RETRY_DEPTH-1:0] dropped;
    wire [RETRY_DEPTH-1:0] slot_held;
    wire [34*RETRY_DEPTH-1:0] entry_addresses;

    generate
        for (e = 0; e < RETRY_DEPTH; e = e + 1) begin : entry
            reg  [2:0]  state;
            reg         accepted;
            reg  [7:0]  slot;
            reg  [33:0] address;
            wire        slot_clock;
            wire        address_clock;

            wire in_load      = state == LOAD;
            wire in_request   = state == REQUEST;
            wire in_sent      = state == SENT;
            wire in_returned  = state == RETURNED;
            wire in_cancelled = state == CANCELLED;

            wire take       = allocate & allocate_select[e];
            wire launch     = request_open & request_select[e];
            wire accept     = request_valid & retry_ready & request_entry[e];
            wire slot_match = slot == i1_slot;
            wire returned   = i1_valid & slot_match & in_sent & accepted;
            wire write_hit  = snoop_valid & (address == snoop_address);

            // An I1 match wins over a write in the same cycle, because that write is ordered after the reread.
            assign cancel[e] = (in_load & load_cancel) |
                               (in_request & write_hit) |
                               (in_sent & write_hit & ~returned);

            assign dropped[e] = i1_valid & slot_match & in_cancelled & accepted;
            assign i1_reread_entry[e] = returned;
            assign slot_held[e] = slot_match & (state != FREE);
            assign free[e] = state == FREE;
            assign waiting[e] = in_request;
            assign entry_held[e] = state != FREE;
            assign entry_active[e] = in_load | in_request | in_sent | in_returned;
            assign entry_slots[8*e +: 8] = slot;
            assign entry_addresses[34*e +: 34] = address;

            always @(posedge clk) begin
                if (reset) begin
                    state <= FREE;
                end else begin
                    case (state)
                        FREE:
                            if (take)
                                state <= LOAD;
                        LOAD:
                            state <= cancel[e] ? FREE : REQUEST;
                        REQUEST:
                            if (launch)
                                state <= cancel[e] ? CANCELLED : SENT;
                            else if (cancel[e])
                                state <= FREE;
                        SENT:
                            if (returned)
                                state <= RETURNED;
                            else if (cancel[e])
                                state <= CANCELLED;
                        RETURNED:
                            if (release_valid & release_entry[e])
                                state <= FREE;
                        CANCELLED:
                            if (dropped[e])
                                state <= FREE;
                        default:
                            state <= FREE;
                    endcase
                end
            end

            always @(posedge clk) begin
                if (reset)
                    accepted <= 1'b0;
                else
                    accepted <= (in_sent | in_cancelled) & (accepted | accept);
            end

            tansy_clock_gate slot_gate (
                .clock       (clk),
                .enable      (take),
                .reset       (reset),
                .scan_enable (scan_en),
                .gated_clock (slot_clock)
            );

            tansy_clock_gate address_gate (
                .clock       (clk),
                .enable      (in_load),
                .reset       (reset),
                .scan_enable (scan_en),
                .gated_clock (address_clock)
            );

            always @(posedge slot_clock) begin
                slot <= allocate_slot;
            end

            always @(posedge address_clock) begin
                address <= load_address;
            end
        end
    endgenerate

    assign i1_reread = |i1_reread_entry;
    assign i1_cancelled = |dropped;
    assign i1_held = |slot_held;

    // request register load
    reg [33:0] selected_address;
    reg [7:0]  selected_slot;
    integer    i;
    integer    k;

    always @* begin
        selected_address = 34'd0;
        selected_slot = 8'd0;
        for (i = 0; i < RETRY_DEPTH; i = i + 1) begin
            selected_address = selected_address | ({34{request_select[i]}} & entry_addresses[34*i +: 34]);
            selected_slot = selected_slot | ({8{request_select[i]}} & entry_slots[8*i +: 8]);
        end
    end

    tansy_clock_gate request_gate (
        .clock       (clk),
        .enable      (request_open & request_any),
        .reset       (reset),
        .scan_enable (scan_en),
        .gated_clock (request_clock)
    );

    // retry_valid comes straight from this flop, cleared one edge ahead of the internal reset as well.
    always @(posedge clk) begin
        if (reset | reset_next)
            request_valid <= 1'b0;
        else
            request_valid <= request_any | (request_valid & ~retry_ready);
    end

    always @(posedge request_clock) begin
        if (reset)
            request_entry <= {RETRY_DEPTH{1'b0}};
        else
            request_entry <= request_select;
    end

    always @(posedge request_clock) begin
        request_address <= selected_address;
        request_slot    <= selected_slot;
    end

    assign retry_valid = request_valid;
    assign retry_addr = request_address;
    assign retry_slot = request_slot;

    // cancels of the last edge, for the counter
    // The LOAD compare starts at the macro output, so we register the cancels before adding them up.
    reg [RETRY_DEPTH-1:0] cancelled_last;
    reg [4:0]             cancel_sum;

    always @(posedge clk) begin
        if (reset)
            cancelled_last <= {RETRY_DEPTH{1'b0}};
        else
            cancelled_last <= cancel;
    end

    always @* begin
        cancel_sum = 5'd0;
        for (k = 0; k < RETRY_DEPTH; k = k + 1) begin
            cancel_sum = cancel_sum + {4'd0, cancelled_last[k]};
        end
    end

    assign cancel_count = cancel_sum;

endmodule
