// Segmented word adder

module vxu_word_adder (
  input  logic [31:0] x,
  input  logic [31:0] y,
  input  logic [1:0]  esize,
  input  logic        subtract,
  output logic [31:0] sum
);

  logic [2:0]  boundary;
  logic [2:0]  gap_x;
  logic [2:0]  gap_y;
  logic [31:0] y_operand;
  logic [34:0] x_wide;
  logic [34:0] y_wide;
  logic [34:0] total;

  // Mark element boundaries between bytes
  assign boundary[0] = esize == 2'd0;
  assign boundary[1] = !esize[1];
  assign boundary[2] = esize == 2'd0;

  // Fill the gap bits between bytes
  // A boundary gap holds the subtract bit in both operands, so it kills the carry of an add
  // and injects the carry-in of a subtract. An inner gap holds 1 and 0 and passes the carry.
  assign gap_x = ~boundary | {3{subtract}};
  assign gap_y = boundary & {3{subtract}};
  assign y_operand = subtract ? ~y : y;
  assign x_wide = {x[31:24], gap_x[2], x[23:16], gap_x[1], x[15:8], gap_x[0], x[7:0]};
  assign y_wide = {y_operand[31:24], gap_y[2], y_operand[23:16], gap_y[1], y_operand[15:8], gap_y[0], y_operand[7:0]};

  // Add the whole word at once
  assign total = x_wide + y_wide + 35'(subtract);
  assign sum = {total[34:27], total[25:18], total[16:9], total[7:0]};

endmodule
