// Lane ALU

module vxu_alu (
  input  logic         clk,
  input  logic         scan_en,

  // Issue register and predication
  input  logic         issue_valid,
  input  logic [4:0]   issue_op,
  input  logic [255:0] issue_src_a,
  input  logic [255:0] issue_src_b,
  input  logic [31:0]  issue_active,
  input  logic [31:0]  issue_lead,

  // Decoded operation, one copy per 32-bit word
  input  logic [15:0]  issue_word_esize,
  input  logic [7:0]   issue_subtract,
  input  logic [7:0]   issue_flip,
  input  logic [7:0]   issue_sum,
  input  logic [7:0]   issue_minimum,
  input  logic [7:0]   issue_maximum,
  input  logic [7:0]   issue_and,
  input  logic [7:0]   issue_or,
  input  logic [7:0]   issue_xor,
  input  logic [7:0]   issue_select,
  input  logic [7:0]   issue_prefix,
  input  logic [7:0]   issue_identity,

  // Stage 1 data
  output logic [255:0] s1_data,
  output logic [31:0]  s1_pred
);

  localparam logic [4:0] OP_CMPEQ = 5'd8;
  localparam logic [4:0] OP_CMPLT = 5'd9;
  localparam logic [4:0] OP_CMPLE = 5'd10;

  logic [255:0] flip_bits;
  logic [255:0] a_flipped;
  logic [255:0] b_flipped;
  logic [255:0] sum;
  logic [31:0]  a_ge_b;
  logic [31:0]  byte_equal;
  logic [31:0]  equal;
  logic [31:0]  pick_b;
  logic [255:0] other;
  logic [255:0] result;
  logic [31:0]  holds;
  logic [31:0]  pred;
  logic         s1_clk;

  // Flip the sign bits for signed compares
  // Flipping both operands leaves every sum and difference unchanged, so only the scan sums are excluded.
  for (genvar lane = 0; lane < 32; lane++) begin : g_top
    logic [1:0] size;
    logic       element_top;

    assign size = issue_word_esize[2*(lane / 4) +: 2];
    assign element_top = size[1] ? lane % 4 == 3 : (size[0] ? lane % 2 == 1 : 1'b1);
    assign flip_bits[8*lane +: 8] = {issue_flip[lane / 4] && element_top, 7'd0};
  end

  assign a_flipped = issue_src_a ^ flip_bits;
  assign b_flipped = issue_src_b ^ flip_bits;

  // Add or subtract and compare per element
  // Minimum, maximum and the compares read a comparator beside the adder and wait for no sum.
  for (genvar word = 0; word < 8; word++) begin : g_word
    vxu_word_adder u_adder (
      .x        (issue_src_a[32*word +: 32]),
      .y        (issue_src_b[32*word +: 32]),
      .esize    (issue_word_esize[2*word +: 2]),
      .subtract (issue_subtract[word]),
      .sum      (sum[32*word +: 32])
    );

    vxu_word_compare u_compare (
      .x      (a_flipped[32*word +: 32]),
      .y      (b_flipped[32*word +: 32]),
      .esize  (issue_word_esize[2*word +: 2]),
      .x_ge_y (a_ge_b[4*word +: 4])
    );
  end

  // Compare for equality per element
  for (genvar lane = 0; lane < 32; lane++) begin : g_equal
    logic [1:0] size;

    assign size = issue_word_esize[2*(lane / 4) +: 2];
    assign byte_equal[lane] = issue_src_a[8*lane +: 8] == issue_src_b[8*lane +: 8];
    assign equal[lane] = size[1] ? &byte_equal[(lane / 4) * 4 +: 4] : (size[0] ? &byte_equal[(lane / 2) * 2 +: 2] : byte_equal[lane]);
  end

  // Select the result per byte
  // The results that need no carry are formed first, and only the last two muxes follow the sum and the compare.
  // Signed minimum and maximum scans run on flipped sign bits, so both identities are all ones or all zeros.
  for (genvar lane = 0; lane < 32; lane++) begin : g_result
    localparam int WORD = lane / 4;

    logic [7:0] a;
    logic [7:0] b;
    logic [7:0] scan_operand;

    assign a = issue_src_a[8*lane +: 8];
    assign b = issue_src_b[8*lane +: 8];
    assign scan_operand = (issue_prefix[WORD] && !issue_active[lane]) ? {8{issue_identity[WORD]}} : a_flipped[8*lane +: 8];

    always_comb begin
      if (issue_and[WORD]) begin
        other[8*lane +: 8] = a & b;
      end else if (issue_or[WORD]) begin
        other[8*lane +: 8] = a | b;
      end else if (issue_xor[WORD]) begin
        other[8*lane +: 8] = a ^ b;
      end else if (issue_select[WORD]) begin
        other[8*lane +: 8] = issue_lead[lane] ? a : b;
      end else begin
        other[8*lane +: 8] = scan_operand;
      end
    end

    assign pick_b[lane] = (issue_minimum[WORD] && a_ge_b[lane]) || (issue_maximum[WORD] && !a_ge_b[lane]);

    always_comb begin
      if (issue_sum[WORD]) begin
        result[8*lane +: 8] = sum[8*lane +: 8];
      end else if (issue_minimum[WORD] || issue_maximum[WORD]) begin
        result[8*lane +: 8] = pick_b[lane] ? b : a;
      end else begin
        result[8*lane +: 8] = other[8*lane +: 8];
      end
    end
  end

  // Evaluate the compares
  always_comb begin
    case (issue_op)
      OP_CMPEQ: holds = equal;
      OP_CMPLT: holds = ~a_ge_b;
      OP_CMPLE: holds = ~a_ge_b | equal;
      default: holds = '0;
    endcase
  end

  assign pred = holds & issue_active;

  // Register the stage 1 data
  vxu_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_data <= result;
    s1_pred <= pred;
  end

endmodule
