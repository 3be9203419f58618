// Prefix and segmented scan network

module vxu_scan (
  input  logic         clk,
  input  logic         rst_n_q,
  input  logic         scan_en,

  // Stage 1
  input  logic         s1_valid,
  input  logic [255:0] s1_data,
  input  logic [31:0]  s1_flags,
  input  logic [31:0]  s1_add,
  input  logic [31:0]  s1_compare,
  input  logic [1:0]   s1_esize,
  input  logic         s1_minmax,
  input  logic         s1_max,
  input  logic         s1_flip,
  input  logic [7:0]   s1_tag,
  input  logic [31:0]  s1_be,
  input  logic [31:0]  s1_pred,
  input  logic         s1_pred_we,

  // Stage 5 result
  output logic         s4_valid,
  output logic [255:0] s4_data,
  output logic [7:0]   s4_tag,
  output logic [31:0]  s4_be,
  output logic [31:0]  s4_pred,
  output logic         s4_pred_we
);

  logic [255:0] level_1_data;
  logic [31:0]  level_1_flags;
  logic [31:0]  level_2_add;
  logic [31:0]  level_2_compare;
  logic [255:0] level_2_data;
  logic [31:0]  level_2_flags;
  logic [31:0]  level_4_add;
  logic [31:0]  level_4_compare;
  logic [255:0] level_4_data;
  logic [31:0]  level_4_flags;
  logic [31:0]  level_8_add;
  logic [31:0]  level_8_compare;
  logic [255:0] level_8_data;
  logic [31:0]  level_8_flags;
  logic [31:0]  level_16_add;
  logic [31:0]  level_16_compare;
  logic         s2_clk;
  logic         s2_valid;
  logic [255:0] s2_data;
  logic [31:0]  s2_flags;
  logic [31:0]  s2_add;
  logic [31:0]  s2_compare;
  logic [1:0]   s2_esize;
  logic         s2_minmax;
  logic         s2_max;
  logic         s2_flip;
  logic [7:0]   s2_tag;
  logic [31:0]  s2_be;
  logic [31:0]  s2_pred;
  logic         s2_pred_we;
  logic         s3_clk;
  logic         s3_valid;
  logic [255:0] s3_data;
  logic [31:0]  s3_flags;
  logic [31:0]  s3_add;
  logic [31:0]  s3_compare;
  logic [1:0]   s3_esize;
  logic         s3_minmax;
  logic         s3_max;
  logic         s3_flip;
  logic [7:0]   s3_tag;
  logic [31:0]  s3_be;
  logic [31:0]  s3_pred;
  logic         s3_pred_we;
  logic         s4_clk;
  logic [255:0] s4_level_data;
  logic [31:0]  s4_add;
  logic [31:0]  s4_compare;
  logic [1:0]   s4_esize;
  logic         s4_max;
  logic         s4_flip;
  logic [31:0]  element_top;
  logic [255:0] flip_bits;

  // Combine at distances 1 and 2
  // Each level's lane selects are decoded from the flags ahead of the level. The global controls
  // then load only the select logic and not the datapath.
  vxu_scan_level #(.DISTANCE(1)) u_level_1 (
    .data_in     (s1_data),
    .flags_in    (s1_flags),
    .esize       (s1_esize),
    .add         (s1_add),
    .compare     (s1_compare),
    .max         (s1_max),
    .byte_enable ('1),
    .flip_bits   ('0),
    .data_out    (level_1_data),
    .flags_out   (level_1_flags)
  );

  vxu_scan_select #(.DISTANCE(2)) u_select_2 (
    .flags   (level_1_flags),
    .esize   (s1_esize),
    .minmax  (s1_minmax),
    .add     (level_2_add),
    .compare (level_2_compare)
  );

  vxu_scan_level #(.DISTANCE(2)) u_level_2 (
    .data_in     (level_1_data),
    .flags_in    (level_1_flags),
    .esize       (s1_esize),
    .add         (level_2_add),
    .compare     (level_2_compare),
    .max         (s1_max),
    .byte_enable ('1),
    .flip_bits   ('0),
    .data_out    (level_2_data),
    .flags_out   (level_2_flags)
  );

  // Decode the selects of distance 4
  vxu_scan_select #(.DISTANCE(4)) u_select_4 (
    .flags   (level_2_flags),
    .esize   (s1_esize),
    .minmax  (s1_minmax),
    .add     (level_4_add),
    .compare (level_4_compare)
  );

  // Register stage 2
  vxu_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_data <= level_2_data;
    s2_flags <= level_2_flags;
    s2_add <= level_4_add;
    s2_compare <= level_4_compare;
    s2_esize <= s1_esize;
    s2_minmax <= s1_minmax;
    s2_max <= s1_max;
    s2_flip <= s1_flip;
    s2_tag <= s1_tag;
    s2_be <= s1_be;
    s2_pred <= s1_pred;
    s2_pred_we <= s1_pred_we;
  end

  // Combine at distance 4
  vxu_scan_level #(.DISTANCE(4)) u_level_4 (
    .data_in     (s2_data),
    .flags_in    (s2_flags),
    .esize       (s2_esize),
    .add         (s2_add),
    .compare     (s2_compare),
    .max         (s2_max),
    .byte_enable ('1),
    .flip_bits   ('0),
    .data_out    (level_4_data),
    .flags_out   (level_4_flags)
  );

  // Decode the selects of distance 8
  vxu_scan_select #(.DISTANCE(8)) u_select_8 (
    .flags   (level_4_flags),
    .esize   (s2_esize),
    .minmax  (s2_minmax),
    .add     (level_8_add),
    .compare (level_8_compare)
  );

  // Register stage 3
  vxu_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_data <= level_4_data;
    s3_flags <= level_4_flags;
    s3_add <= level_8_add;
    s3_compare <= level_8_compare;
    s3_esize <= s2_esize;
    s3_minmax <= s2_minmax;
    s3_max <= s2_max;
    s3_flip <= s2_flip;
    s3_tag <= s2_tag;
    s3_be <= s2_be;
    s3_pred <= s2_pred;
    s3_pred_we <= s2_pred_we;
  end

  // Combine at distance 8
  vxu_scan_level #(.DISTANCE(8)) u_level_8 (
    .data_in     (s3_data),
    .flags_in    (s3_flags),
    .esize       (s3_esize),
    .add         (s3_add),
    .compare     (s3_compare),
    .max         (s3_max),
    .byte_enable ('1),
    .flip_bits   ('0),
    .data_out    (level_8_data),
    .flags_out   (level_8_flags)
  );

  // Decode the selects of distance 16
  vxu_scan_select #(.DISTANCE(16)) u_select_16 (
    .flags   (level_8_flags),
    .esize   (s3_esize),
    .minmax  (s3_minmax),
    .add     (level_16_add),
    .compare (level_16_compare)
  );

  // Register stage 4
  // The byte enables join the add selects here, because a sum is taken only into written bytes.
  vxu_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_level_data <= level_8_data;
    s4_add <= level_16_add & s3_be;
    s4_compare <= level_16_compare;
    s4_esize <= s3_esize;
    s4_max <= s3_max;
    s4_flip <= s3_flip;
    s4_tag <= s3_tag;
    s4_be <= s3_be;
    s4_pred <= s3_pred;
    s4_pred_we <= s3_pred_we;
  end

  // Restore the sign bits of signed scans
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    assign element_top[lane] = s4_esize[1] ? lane % 4 == 3 : (s4_esize[0] ? lane % 2 == 1 : 1'b1);
    assign flip_bits[8*lane +: 8] = {s4_flip && element_top[lane], 7'd0};
  end

  // Combine at distance 16 and select the result
  // The sign restore and the byte enables act on both kept values ahead of the compare, which
  // leaves the result select only a few gates deep. The last level's flag output is left open.
  vxu_scan_level #(.DISTANCE(16)) u_level_16 (
    .data_in     (s4_level_data),
    .flags_in    ('1),
    .esize       (s4_esize),
    .add         (s4_add),
    .compare     (s4_compare),
    .max         (s4_max),
    .byte_enable (s4_be),
    .flip_bits   (flip_bits),
    .data_out    (s4_data),
    .flags_out   ()
  );

  // Advance the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

endmodule
