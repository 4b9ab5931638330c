// SEC-DED (64,57) decoder

module adf_secded_dec (
  input  logic [63:0] codeword,
  output logic [63:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  // Code position of a word bit. Data bits fill the positions 3..63 that are
  // not powers of two, check bit k sits at 2**k, the overall parity at 0.
  function automatic logic [5:0] word_position(int bit_index);
    int position;
    if (bit_index < 57) begin
      position = bit_index + 1;
      for (int check_index = 0; check_index < 6; check_index++) begin
        if ((1 << check_index) <= position) begin
          position++;
        end
      end
    end else if (bit_index < 63) begin
      position = 1 << (bit_index - 57);
    end else begin
      position = 0;
    end
    return 6'(position);
  endfunction

  // Word bits that feed one syndrome bit
  function automatic logic [63:0] syndrome_mask(int check_index);
    logic [63:0] mask;
    mask = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      mask[bit_index] = ((word_position(bit_index) >> check_index) & 6'd1) != 6'd0;
    end
    return mask;
  endfunction

  logic [5:0] syndrome;
  logic       parity_error;

  for (genvar check_index = 0; check_index < 6; check_index++) begin : g_syndrome
    assign syndrome[check_index] = ^(codeword & syndrome_mask(check_index));
  end

  assign parity_error = ^codeword;

  // Flip the bit at the syndrome's position on a single error
  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_correct
    assign corrected[bit_index] = codeword[bit_index] ^ (parity_error & (syndrome == word_position(bit_index)));
  end

  // Classify the error
  assign single_error = parity_error;
  assign double_error = !parity_error & (syndrome != 6'd0);

endmodule
