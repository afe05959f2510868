// Address of every allocated slot of one lane, in a single-port 256x34 macro.
// Reads for new retry entries have the port, so each allocation waits in a queue three places deeper than
// the retry table and is written whenever no read is due. An allocation comes from the lane's allocation
// register one edge after its handshake, counts as queued from then on, and goes straight to the macro when
// nothing is queued ahead of it. A read of a slot whose write is still queued takes the address from the
// queue instead, and either source is presented in the cycle after the read.
module tansy_address_store #(
    parameter RETRY_DEPTH = 8
) (
    input          clk,
    input          reset,
    input          scan_en,

    input          push,
    input  [7:0]   push_slot,
    input  [33:0]  push_address,
    output         room_for_one,
    output         room_for_two,

    input          read,
    input  [7:0]   read_slot,
    output [33:0]  read_address
);

    // After RETRY_DEPTH reads in a row at full allocation rate the queue holds RETRY_DEPTH writes and the
    // allocation register one more. The ready flop must still leave room for the next two allocations, which
    // it lets in before it can see a read, so three places more keep alloc_ready high in that case.
    localparam QUEUE_DEPTH = RETRY_DEPTH + 3;

    genvar e;

    // write queue
    reg  [QUEUE_DEPTH-1:0]    write_pointer;
    reg  [QUEUE_DEPTH-1:0]    read_pointer;
    reg  [4:0]                count;
    wire [QUEUE_DEPTH-1:0]    bypass_hit;
    wire [8*QUEUE_DEPTH-1:0]  queue_slots;
    wire [34*QUEUE_DEPTH-1:0] queue_addresses;

    wire queued = count != 5'd0;
    wire pop = ~read & (queued | push);
    wire enqueue = push & (queued | read);
    wire dequeue = pop & queued;

    wire [31:0] occupied = {27'd0, count} + {31'd0, push};

    assign room_for_one = occupied < QUEUE_DEPTH;
    assign room_for_two = occupied < QUEUE_DEPTH - 1;

    always @(posedge clk) begin
        if (reset) begin
            count <= 5'd0;
        end else if (enqueue & ~dequeue) begin
            count <= count + 5'd1;
        end else if (dequeue & ~enqueue) begin
            count <= count - 5'd1;
        end
    end

    wire write_pointer_clock;
    wire read_pointer_clock;

    tansy_clock_gate write_pointer_gate (
        .clock       (clk),
        .enable      (enqueue),
        .reset       (reset),
        .scan_enable (scan_en),
        .gated_clock (write_pointer_clock)
    );

    tansy_clock_gate read_pointer_gate (
        .clock       (clk),
        .enable      (dequeue),
        .reset       (reset),
        .scan_enable (scan_en),
        .gated_clock (read_pointer_clock)
    );

    always @(posedge write_pointer_clock) begin
        if (reset)
            write_pointer <= {{(QUEUE_DEPTH-1){1'b0}}, 1'b1};
        else
            write_pointer <= {write_pointer[QUEUE_DEPTH-2:0], write_pointer[QUEUE_DEPTH-1]};
    end

    always @(posedge read_pointer_clock) begin
        if (reset)
            read_pointer <= {{(QUEUE_DEPTH-1){1'b0}}, 1'b1};
        else
            read_pointer <= {read_pointer[QUEUE_DEPTH-2:0], read_pointer[QUEUE_DEPTH-1]};
    end

    generate
        for (e = 0; e < QUEUE_DEPTH; e = e + 1) begin : entry
            reg         waiting;
            reg  [7:0]  slot;
            reg  [33:0] address;
            wire        entry_clock;
            wire        fill = enqueue & write_pointer[e];
            wire        drain = dequeue & read_pointer[e];

            tansy_clock_gate gate (
                .clock       (clk),
                .enable      (fill),
                .reset       (reset),
                .scan_enable (scan_en),
                .gated_clock (entry_clock)
            );

            always @(posedge entry_clock) begin
                slot    <= push_slot;
                address <= push_address;
            end

            always @(posedge clk) begin
                if (reset)
                    waiting <= 1'b0;
                else if (fill)
                    waiting <= 1'b1;
                else if (drain)
                    waiting <= 1'b0;
            end

            assign bypass_hit[e] = waiting & (slot == read_slot);
            assign queue_slots[8*e +: 8] = slot;
            assign queue_addresses[34*e +: 34] = address;
        end
    endgenerate

    // queue head and bypass data
    reg [7:0]  head_slot;
    reg [33:0] head_address;
    reg [33:0] hit_address;
    integer    i;

    always @* begin
        head_slot = 8'd0;
        head_address = 34'd0;
        hit_address = 34'd0;
        for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
            head_slot = head_slot | ({8{read_pointer[i]}} & queue_slots[8*i +: 8]);
            head_address = head_address | ({34{read_pointer[i]}} & queue_addresses[34*i +: 34]);
            hit_address = hit_address | ({34{bypass_hit[i]}} & queue_addresses[34*i +: 34]);
        end
    end

    // macro port
    wire [7:0]  write_slot = queued ? head_slot : push_slot;
    wire [33:0] write_address = queued ? head_address : push_address;
    wire [33:0] stored_address;

    tansy_sram_256x34 sram (
        .clock        (clk),
        .enable       (read | pop),
        .write_enable (pop),
        .address      (read ? read_slot : write_slot),
        .write_data   (write_address),
        .read_data    (stored_address)
    );

    // bypass register
    reg        bypass_valid;
    reg [33:0] bypass_address;
    wire       bypass_clock;

    tansy_clock_gate bypass_gate (
        .clock       (clk),
        .enable      (read),
        .reset       (reset),
        .scan_enable (scan_en),
        .gated_clock (bypass_clock)
    );

    always @(posedge clk) begin
        if (reset)
            bypass_valid <= 1'b0;
        else
            bypass_valid <= read & (|bypass_hit);
    end

    always @(posedge bypass_clock) begin
        bypass_address <= hit_address;
    end

    assign read_address = bypass_valid ? bypass_address : stored_address;

endmodule
