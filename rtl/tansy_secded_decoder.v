// SEC-DED decoder for the (72,64) odd-weight-column code
//
// The first half forms the 8-bit syndrome of one 72-bit word as eight XOR
// trees of 27 inputs each. The second half, one pipeline stage later, compares
// the registered syndrome with every column in parallel, flips the matching
// data bit and flags any other non-zero syndrome as uncorrectable.
module tansy_secded_decoder (
  input  wire [63:0] data,
  input  wire [7:0]  check,
  output wire [7:0]  syndrome,
  input  wire [63:0] registered_data,
  input  wire [7:0]  registered_syndrome,
  output wire [63:0] corrected_data,
  output wire        corrected,
  output wire        uncorrectable
);

  // Data columns, data bit 63 first. Bit 8k+r is set when data bit k enters
  // check row r. Bits 0 to 55 take the weight-3 columns in increasing order
  // and bits 56 to 63 weight-5 columns, which leaves 26 data bits per row.
  localparam [511:0] DATA_COLUMNS = {
    8'h7A, 8'h3D, 8'h9E, 8'h4F, 8'hA7, 8'hD3, 8'hE9, 8'hF4,
    8'hE0, 8'hD0, 8'hC8, 8'hC4, 8'hC2, 8'hC1, 8'hB0, 8'hA8,
    8'hA4, 8'hA2, 8'hA1, 8'h98, 8'h94, 8'h92, 8'h91, 8'h8C,
    8'h8A, 8'h89, 8'h86, 8'h85, 8'h83, 8'h70, 8'h68, 8'h64,
    8'h62, 8'h61, 8'h58, 8'h54, 8'h52, 8'h51, 8'h4C, 8'h4A,
    8'h49, 8'h46, 8'h45, 8'h43, 8'h38, 8'h34, 8'h32, 8'h31,
    8'h2C, 8'h2A, 8'h29, 8'h26, 8'h25, 8'h23, 8'h1C, 8'h1A,
    8'h19, 8'h16, 8'h15, 8'h13, 8'h0E, 8'h0D, 8'h0B, 8'h07
  };

  // Index of the n-th data bit in a check row
  function integer tap_column;
    input integer row;
    input integer n;
    integer column;
    integer seen;
    begin
      tap_column = 0;
      seen = 0;
      for (column = 0; column < 64; column = column + 1) begin
        if (DATA_COLUMNS[8 * column + row]) begin
          if (seen == n) begin
            tap_column = column;
          end
          seen = seen + 1;
        end
      end
    end
  endfunction

  genvar row;
  genvar tap;
  genvar column;

  // Syndrome
  // Each row is one 27-input XOR of its 26 data bits and its check bit.
  generate
    for (row = 0; row < 8; row = row + 1) begin : parity
      wire [26:0] terms;
      for (tap = 0; tap < 26; tap = tap + 1) begin : gather
        assign terms[tap] = data[tap_column(row, tap)];
      end
      assign terms[26] = check[row];
      assign syndrome[row] = ^terms;
    end
  endgenerate

  // Column match
  wire [63:0] data_flip;
  wire [7:0] check_flip;

  generate
    for (column = 0; column < 64; column = column + 1) begin : data_match
      assign data_flip[column] = registered_syndrome == DATA_COLUMNS[8 * column +: 8];
    end
    for (row = 0; row < 8; row = row + 1) begin : check_match
      assign check_flip[row] = registered_syndrome == (8'd1 << row);
    end
  endgenerate

  // Correction and status
  assign corrected_data = registered_data ^ data_flip;
  assign corrected = |{data_flip, check_flip};
  assign uncorrectable = (|registered_syndrome) & !corrected;

endmodule
