// Segmented word comparator

module vxu_word_compare (
  input  logic [31:0] x,
  input  logic [31:0] y,
  input  logic [1:0]  esize,
  output logic [3:0]  x_ge_y
);

  logic [3:0] byte_greater;
  logic [3:0] byte_equal;
  logic [1:0] half_greater;
  logic [1:0] half_equal;
  logic       word_greater;
  logic       word_equal;
  logic [3:0] byte_ge;
  logic [1:0] half_ge;
  logic       word_ge;

  // Compare each byte
  for (genvar index = 0; index < 4; index++) begin : g_byte
    assign byte_greater[index] = x[8*index +: 8] > y[8*index +: 8];
    assign byte_equal[index] = x[8*index +: 8] == y[8*index +: 8];
    assign byte_ge[index] = byte_greater[index] || byte_equal[index];
  end

  // Join the bytes into halves and the word
  for (genvar index = 0; index < 2; index++) begin : g_half
    assign half_greater[index] = byte_greater[2*index+1] || (byte_equal[2*index+1] && byte_greater[2*index]);
    assign half_equal[index] = byte_equal[2*index+1] && byte_equal[2*index];
    assign half_ge[index] = half_greater[index] || half_equal[index];
  end

  assign word_greater = half_greater[1] || (half_equal[1] && half_greater[0]);
  assign word_equal = half_equal[1] && half_equal[0];
  assign word_ge = word_greater || word_equal;

  // Spread the element result over its bytes
  assign x_ge_y[0] = esize[1] ? word_ge : (esize[0] ? half_ge[0] : byte_ge[0]);
  assign x_ge_y[1] = esize[1] ? word_ge : (esize[0] ? half_ge[0] : byte_ge[1]);
  assign x_ge_y[2] = esize[1] ? word_ge : (esize[0] ? half_ge[1] : byte_ge[2]);
  assign x_ge_y[3] = esize[1] ? word_ge : (esize[0] ? half_ge[1] : byte_ge[3]);

endmodule
