// Sector result at M4 from the four word results and the on-die ECC severity.
module tansy_status_merge (
    input        valid,
    input        reread,
    input  [3:0] uncorrectable,
    input  [3:0] corrected,
    input  [1:0] severity,
    input        entry_available,

    output       send_retry,
    output [1:0] sector_class,
    output [3:0] poison,

    output       count_clean,
    output       count_corrected,
    output       count_poisoned,
    output       count_overflow,
    output       log_write
);

    wire bad   = (|uncorrectable) | (severity == 2'd3);
    wire fixed = (|corrected) | (severity == 2'd1) | (severity == 2'd2);
    wire first = valid & ~reread;

    assign send_retry = first & bad & entry_available;

    assign sector_class = bad ? 2'd2 : fixed ? 2'd1 : 2'd0;

    // Severity 3 with no word flagged poisons the whole sector.
    assign poison = ~bad ? 4'b0000 : (|uncorrectable) ? uncorrectable : 4'b1111;

    // counter events
    assign count_clean     = valid & ~bad & ~fixed;
    assign count_corrected = valid & ~bad & fixed;
    assign count_poisoned  = valid & bad & ~send_retry;
    assign count_overflow  = first & bad & ~entry_available;
    assign log_write       = valid & (bad | fixed);

endmodule
