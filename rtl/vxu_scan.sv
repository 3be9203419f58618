// Prefix and segmented scan network

module vxu_scan (
  input  logic         clk,
  input  logic         rst_n_q,
  input  logic         scan_en,

  // Stage 1
  input  logic         s1_valid,
  input  logic [255:0] s1_data,
  input  logic [31:0]  s1_flags,
  input  logic [1:0]   s1_esize,
  input  logic         s1_minmax,
  input  logic         s1_max,
  input  logic         s1_flip,
  input  logic [7:0]   s1_tag,
  input  logic [31:0]  s1_be,
  input  logic [31:0]  s1_pred,
  input  logic         s1_pred_we,

  // Stage 4
  output logic         s4_valid,
  output logic [255:0] s4_data,
  output logic [1:0]   s4_esize,
  output logic         s4_flip,
  output logic [7:0]   s4_tag,
  output logic [31:0]  s4_be,
  output logic [31:0]  s4_pred,
  output logic         s4_pred_we
);

  logic [255:0] level_1_data;
  logic [31:0]  level_1_flags;
  logic [255:0] level_2_data;
  logic [31:0]  level_2_flags;
  logic [255:0] level_4_data;
  logic [31:0]  level_4_flags;
  logic [255:0] level_8_data;
  logic [31:0]  level_8_flags;
  logic         s2_clk;
  logic         s2_valid;
  logic [255:0] s2_data;
  logic [31:0]  s2_flags;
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
  logic [31:0]  s4_flags;
  logic         s4_minmax;
  logic         s4_max;

  // Combine at distances 1 and 2
  vxu_scan_level #(.DISTANCE(1)) u_level_1 (
    .data_in   (s1_data),
    .flags_in  (s1_flags),
    .esize     (s1_esize),
    .minmax    (s1_minmax),
    .max       (s1_max),
    .data_out  (level_1_data),
    .flags_out (level_1_flags)
  );

  vxu_scan_level #(.DISTANCE(2)) u_level_2 (
    .data_in   (level_1_data),
    .flags_in  (level_1_flags),
    .esize     (s1_esize),
    .minmax    (s1_minmax),
    .max       (s1_max),
    .data_out  (level_2_data),
    .flags_out (level_2_flags)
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
    .data_in   (s2_data),
    .flags_in  (s2_flags),
    .esize     (s2_esize),
    .minmax    (s2_minmax),
    .max       (s2_max),
    .data_out  (level_4_data),
    .flags_out (level_4_flags)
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
    .data_in   (s3_data),
    .flags_in  (s3_flags),
    .esize     (s3_esize),
    .minmax    (s3_minmax),
    .max       (s3_max),
    .data_out  (level_8_data),
    .flags_out (level_8_flags)
  );

  // Register stage 4
  vxu_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_level_data <= level_8_data;
    s4_flags <= level_8_flags;
    s4_esize <= s3_esize;
    s4_minmax <= s3_minmax;
    s4_max <= s3_max;
    s4_flip <= s3_flip;
    s4_tag <= s3_tag;
    s4_be <= s3_be;
    s4_pred <= s3_pred;
    s4_pred_we <= s3_pred_we;
  end

  // Combine at distance 16
  // This level runs in the result stage, which has time to spare, so that each earlier stage holds
  // at most one full-width level. The last level's flag output is left open.
  vxu_scan_level #(.DISTANCE(16)) u_level_16 (
    .data_in   (s4_level_data),
    .flags_in  (s4_flags),
    .esize     (s4_esize),
    .minmax    (s4_minmax),
    .max       (s4_max),
    .data_out  (s4_data),
    .flags_out ()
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
