// Completion buffer of one lane: ten 128x64 register files, five columns wide and two rows deep.
// Slot s sits in row s[7] at address s[6:0] of every column. Bits 319:262 of a slot are spare.
// Each row has its own write clock and read clock, gated by that row's enable, because at full rate
// only one row is written and one read in a cycle and the macros draw most of the block's power.
module tansy_completion_buffer (
    input          clk,
    input          reset,
    input          scan_en,

    input          write_enable,
    input  [7:0]   write_slot,
    input  [255:0] write_data,
    input  [3:0]   write_poison,
    input  [1:0]   write_class,

    input          read_enable,
    input  [7:0]   read_slot,
    output [261:0] row0_data,
    output [261:0] row1_data
);

    genvar row;
    genvar column;

    wire [319:0] write_word = {58'd0, write_class, write_poison, write_data};
    wire [639:0] read_words;

    generate
        for (row = 0; row < 2; row = row + 1) begin : bank
            wire row_write = write_enable & (write_slot[7] == row);
            wire row_read = read_enable & (read_slot[7] == row);
            wire write_clock;
            wire read_clock;

            // row clocks
            tansy_clock_gate write_gate (
                .clock       (clk),
                .enable      (row_write),
                .reset       (reset),
                .scan_enable (scan_en),
                .gated_clock (write_clock)
            );

            tansy_clock_gate read_gate (
                .clock       (clk),
                .enable      (row_read),
                .reset       (reset),
                .scan_enable (scan_en),
                .gated_clock (read_clock)
            );

            for (column = 0; column < 5; column = column + 1) begin : col
                tansy_regfile_128x64 macro (
                    .write_clock   (write_clock),
                    .read_clock    (read_clock),
                    .write_enable  (row_write),
                    .write_address (write_slot[6:0]),
                    .write_data    (write_word[64*column +: 64]),
                    .read_enable   (row_read),
                    .read_address  (read_slot[6:0]),
                    .read_data     (read_words[320*row + 64*column +: 64])
                );
            end
        end
    endgenerate

    assign row0_data = read_words[261:0];
    assign row1_data = read_words[581:320];

endmodule
