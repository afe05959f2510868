// In-order retire of one lane: head read, row select and the north output register.
// A read is committed at R5, two edges before the output register can take it, so the output register has
// two skid entries behind it and a read is issued only when the output register, the skid entries and the
// read in flight leave a place free. That keeps out_ready away from the read path and loses nothing when
// it falls. A cancelled slot has poison and class forced on the way out.
module tansy_retire (
    input          clk,
    input          reset,
    input          reset_next,
    input          scan_en,

    input  [7:0]   head_slot,
    input          head_ready,
    input          head_poison,
    output         read,

    input  [261:0] row0_data,
    input  [261:0] row1_data,

    output         out_valid,
    output [255:0] out_data,
    output [3:0]   out_poison,
    output [1:0]   out_class,
    output [7:0]   out_slot,
    input          out_ready
);

    // places in use
    reg        flight_valid;
    reg        output_valid;
    reg  [1:0] skid_count;
    reg        skid_write_pointer;
    reg        skid_read_pointer;

    wire [2:0] in_use = {2'd0, flight_valid} + {2'd0, output_valid} + {1'd0, skid_count};

    assign read = head_ready & (in_use < 3'd3);

    // read in flight (R5)
    reg  [7:0] flight_slot;
    reg        flight_poison;
    wire       flight_clock;

    tansy_clock_gate flight_gate (
        .clock       (clk),
        .enable      (read),
        .reset       (reset),
        .scan_enable (scan_en),
        .gated_clock (flight_clock)
    );

    always @(posedge clk) begin
        if (reset)
            flight_valid <= 1'b0;
        else
            flight_valid <= read;
    end

    always @(posedge flight_clock) begin
        flight_slot   <= head_slot;
        flight_poison <= head_poison;
    end

    // arriving word
    wire [1:0]   row0_class = flight_poison ? 2'd2 : row0_data[261:260];
    wire [1:0]   row1_class = flight_poison ? 2'd2 : row1_data[261:260];
    wire [269:0] row0_word = {flight_slot, row0_class, row0_data[259:256] | {4{flight_poison}}, row0_data[255:0]};
    wire [269:0] row1_word = {flight_slot, row1_class, row1_data[259:256] | {4{flight_poison}}, row1_data[255:0]};
    wire [269:0] arriving = flight_slot[7] ? row1_word : row0_word;

    // skid entries
    wire         skid_empty = skid_count == 2'd0;
    wire         output_open = ~output_valid | out_ready;
    wire         output_take = output_open & (flight_valid | ~skid_empty);
    wire         skid_read = output_open & ~skid_empty;
    wire         skid_write = flight_valid & ~(output_open & skid_empty);
    reg  [269:0] skid_0;
    reg  [269:0] skid_1;
    wire         skid_clock_0;
    wire         skid_clock_1;

    tansy_clock_gate skid_gate_0 (
        .clock       (clk),
        .enable      (skid_write & ~skid_write_pointer),
        .reset       (reset),
        .scan_enable (scan_en),
        .gated_clock (skid_clock_0)
    );

    tansy_clock_gate skid_gate_1 (
        .clock       (clk),
        .enable      (skid_write & skid_write_pointer),
        .reset       (reset),
        .scan_enable (scan_en),
        .gated_clock (skid_clock_1)
    );

    always @(posedge skid_clock_0) begin
        skid_0 <= arriving;
    end

    always @(posedge skid_clock_1) begin
        skid_1 <= arriving;
    end

    always @(posedge clk) begin
        if (reset) begin
            skid_count         <= 2'd0;
            skid_write_pointer <= 1'b0;
            skid_read_pointer  <= 1'b0;
        end else begin
            skid_count         <= skid_count + {1'b0, skid_write} - {1'b0, skid_read};
            skid_write_pointer <= skid_write_pointer ^ skid_write;
            skid_read_pointer  <= skid_read_pointer ^ skid_read;
        end
    end

    // output register (R6)
    // The word is picked by three selects that all come from flops, so the macro data passes one AND-OR
    // level, the row select, on its way to the output register.
    wire         pick_skid = ~skid_empty;
    wire         pick_row0 = skid_empty & ~flight_slot[7];
    wire         pick_row1 = skid_empty & flight_slot[7];
    wire [269:0] skid_head = skid_read_pointer ? skid_1 : skid_0;
    wire [269:0] output_next = ({270{pick_skid}} & skid_head) |
                               ({270{pick_row0}} & row0_word) |
                               ({270{pick_row1}} & row1_word);
    reg  [269:0] output_word;
    wire         output_clock;

    tansy_clock_gate output_gate (
        .clock       (clk),
        .enable      (output_take),
        .reset       (reset),
        .scan_enable (scan_en),
        .gated_clock (output_clock)
    );

    // out_valid comes straight from this flop. Clearing it one edge ahead of the internal reset keeps it low
    // in exactly the reset cycles, and clearing it on reset as well drops a word left over from before.
    always @(posedge clk) begin
        if (reset | reset_next)
            output_valid <= 1'b0;
        else
            output_valid <= output_take | (output_valid & ~out_ready);
    end

    always @(posedge output_clock) begin
        output_word <= output_next;
    end

    assign out_valid = output_valid;
    assign out_slot = output_word[269:262];
    assign out_class = output_word[261:260];
    assign out_poison = output_word[259:256];
    assign out_data = output_word[255:0];

endmodule
