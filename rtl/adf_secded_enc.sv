// SEC-DED (64,57) encoder

module adf_secded_enc (
  input  logic [56:0] data,
  output logic [63:0] codeword
);

  // Data bits covered by one check bit. Data bits fill the code positions
  // 3..63 that are not powers of two, in increasing order.
  function automatic logic [56:0] check_mask(int check_index);
    logic [56:0] mask;
    int position;
    for (int data_index = 0; data_index < 57; data_index++) begin
      position = data_index + 1;
      for (int power = 0; power < 6; power++) begin
        if ((1 << power) <= position) begin
          position++;
        end
      end
      mask[data_index] = ((position >> check_index) & 1) != 0;
    end
    return mask;
  endfunction

  logic [5:0] check;

  for (genvar check_index = 0; check_index < 6; check_index++) begin : g_check
    assign check[check_index] = ^(data & check_mask(check_index));
  end

  // Make the overall parity of the word even
  assign codeword = {^{check, data}, check, data};

endmodule
