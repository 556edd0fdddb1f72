module ure_part_hec (
  // syndrome of a received header, descrambled
  input  logic [39:0] header,
  output logic [11:0] syndrome,
  output logic        parity,

  // decode of a registered syndrome
  input  logic [11:0] check_syndrome,
  input  logic        check_parity,
  input  logic [26:0] check_fields,
  output logic [26:0] corrected_fields,
  output logic        corrected,
  output logic        uncorrectable
);

  // Header bit j (1 to 39) is the coefficient of x^(j-1) of the BCH(39,12)
  // code word, so its syndrome column is x^(j-1) mod g(x). Bit 0 is the even
  // parity bit over all 40 bits and has no BCH column.
  localparam logic [12:0] GENERATOR = 13'h1539;

  typedef logic [11:0] column_table_t [40];

  function automatic column_table_t column_table();
    column_table_t table_value;
    logic [12:0] remainder;
    remainder = 13'd1;
    table_value[0] = '0;
    for (int position = 1; position < 40; position++) begin
      table_value[position] = remainder[11:0];
      remainder = remainder << 1;
      if (remainder[12]) begin
        remainder = remainder ^ GENERATOR;
      end
    end
    return table_value;
  endfunction

  localparam column_table_t COLUMN = column_table();

  function automatic logic single_column(input logic [11:0] value);
    logic match;
    match = 1'b0;
    for (int position = 1; position < 40; position++) begin
      match = match | (value == COLUMN[position]);
    end
    return match;
  endfunction

  // syndrome
  always_comb begin
    syndrome = '0;
    for (int position = 1; position < 40; position++) begin
      if (header[position]) begin
        syndrome = syndrome ^ COLUMN[position];
      end
    end
    parity = ^header;
  end

  // decode: an odd error count is taken as one error, an even one as two
  logic [26:0] flip;
  logic        no_error;
  logic        single_error;
  logic        double_error;

  always_comb begin
    for (int bit_index = 0; bit_index < 27; bit_index++) begin
      logic [11:0] own;
      own = COLUMN[bit_index + 13];
      flip[bit_index] = (check_syndrome == own)
                      | (~check_parity & (check_syndrome != '0)
                         & single_column(check_syndrome ^ own));
    end
  end

  always_comb begin
    double_error = 1'b0;
    for (int first = 1; first < 40; first++) begin
      for (int second = first + 1; second < 40; second++) begin
        double_error = double_error
                     | (check_syndrome == (COLUMN[first] ^ COLUMN[second]));
      end
    end
  end

  assign no_error = (check_syndrome == '0) & ~check_parity;
  assign single_error = check_parity
                      & ((check_syndrome == '0) | single_column(check_syndrome));
  assign uncorrectable = ~no_error & ~single_error
                       & ~(~check_parity & (single_column(check_syndrome) | double_error));
  assign corrected = ~no_error & ~uncorrectable;
  assign corrected_fields = check_fields ^ flip;

endmodule
