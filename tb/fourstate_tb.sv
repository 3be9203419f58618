// Minke-VXU four-state reset check

`timescale 1ns/1ps

module fourstate_tb;

  // Inputs held at 0 apart from clocks and resets
  logic         clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic         iss_valid = 1'b0;
  logic [4:0]   iss_op = '0;
  logic [1:0]   iss_esize = '0;
  logic         iss_signed = 1'b0;
  logic [7:0]   iss_tag = '0;
  logic [255:0] iss_src_a = '0;
  logic [255:0] iss_src_b = '0;
  logic [31:0]  iss_mask = '0;
  logic [5:0]   iss_vl = '0;
  logic         wb_ready = 1'b0;
  logic         lsu_gth_valid = 1'b0;
  logic [7:0]   lsu_gth_tag = '0;
  logic [7:0]   lsu_gth_elem_valid = '0;
  logic [7:0]   lsu_gth_way = '0;
  logic [63:0]  lsu_gth_set = '0;
  logic [15:0]  lsu_gth_sub = '0;
  logic [15:0]  lsu_gth_word = '0;
  logic         gwb_ready = 1'b0;
  logic         lsu_fill_valid = 1'b0;
  logic         lsu_fill_way = 1'b0;
  logic [7:0]   lsu_fill_set = '0;
  logic [1:0]   lsu_fill_sub = '0;
  logic [127:0] lsu_fill_data = '0;
  logic         lsu_drn_valid = 1'b0;
  logic         lsu_drn_way = 1'b0;
  logic [7:0]   lsu_drn_set = '0;
  logic [1:0]   lsu_drn_sub = '0;
  logic [127:0] lsu_drn_data = '0;
  logic         lsu_ld_valid = 1'b0;
  logic         lsu_ld_way = 1'b0;
  logic [7:0]   lsu_ld_set = '0;
  logic [1:0]   lsu_ld_sub = '0;
  logic         lsu_ev_valid = 1'b0;
  logic         lsu_ev_way = 1'b0;
  logic [7:0]   lsu_ev_set = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;

  // Outputs
  wire [16:0]  scan_out;
  wire         iss_ready;
  wire         wb_valid;
  wire [7:0]   wb_tag;
  wire [255:0] wb_data;
  wire [31:0]  wb_be;
  wire [31:0]  wb_pred;
  wire         wb_pred_we;
  wire         lsu_gth_ready;
  wire         gwb_valid;
  wire [7:0]   gwb_tag;
  wire [255:0] gwb_data;
  wire [31:0]  gwb_be;
  wire         lsu_fill_ready;
  wire         lsu_drn_ready;
  wire         lsu_ld_ready;
  wire         lsu_ld_rvalid;
  wire [127:0] lsu_ld_rdata;
  wire         lsu_ev_ready;
  wire         lsu_ev_rvalid;
  wire [511:0] lsu_ev_rdata;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  minke_vxu dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .apb_pclk           (apb_pclk),
    .apb_presetn        (apb_presetn),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .iss_valid          (iss_valid),
    .iss_ready          (iss_ready),
    .iss_op             (iss_op),
    .iss_esize          (iss_esize),
    .iss_signed         (iss_signed),
    .iss_tag            (iss_tag),
    .iss_src_a          (iss_src_a),
    .iss_src_b          (iss_src_b),
    .iss_mask           (iss_mask),
    .iss_vl             (iss_vl),
    .wb_valid           (wb_valid),
    .wb_ready           (wb_ready),
    .wb_tag             (wb_tag),
    .wb_data            (wb_data),
    .wb_be              (wb_be),
    .wb_pred            (wb_pred),
    .wb_pred_we         (wb_pred_we),
    .lsu_gth_valid      (lsu_gth_valid),
    .lsu_gth_ready      (lsu_gth_ready),
    .lsu_gth_tag        (lsu_gth_tag),
    .lsu_gth_elem_valid (lsu_gth_elem_valid),
    .lsu_gth_way        (lsu_gth_way),
    .lsu_gth_set        (lsu_gth_set),
    .lsu_gth_sub        (lsu_gth_sub),
    .lsu_gth_word       (lsu_gth_word),
    .gwb_valid          (gwb_valid),
    .gwb_ready          (gwb_ready),
    .gwb_tag            (gwb_tag),
    .gwb_data           (gwb_data),
    .gwb_be             (gwb_be),
    .lsu_fill_valid     (lsu_fill_valid),
    .lsu_fill_ready     (lsu_fill_ready),
    .lsu_fill_way       (lsu_fill_way),
    .lsu_fill_set       (lsu_fill_set),
    .lsu_fill_sub       (lsu_fill_sub),
    .lsu_fill_data      (lsu_fill_data),
    .lsu_drn_valid      (lsu_drn_valid),
    .lsu_drn_ready      (lsu_drn_ready),
    .lsu_drn_way        (lsu_drn_way),
    .lsu_drn_set        (lsu_drn_set),
    .lsu_drn_sub        (lsu_drn_sub),
    .lsu_drn_data       (lsu_drn_data),
    .lsu_ld_valid       (lsu_ld_valid),
    .lsu_ld_ready       (lsu_ld_ready),
    .lsu_ld_way         (lsu_ld_way),
    .lsu_ld_set         (lsu_ld_set),
    .lsu_ld_sub         (lsu_ld_sub),
    .lsu_ld_rvalid      (lsu_ld_rvalid),
    .lsu_ld_rdata       (lsu_ld_rdata),
    .lsu_ev_valid       (lsu_ev_valid),
    .lsu_ev_ready       (lsu_ev_ready),
    .lsu_ev_way         (lsu_ev_way),
    .lsu_ev_set         (lsu_ev_set),
    .lsu_ev_rvalid      (lsu_ev_rvalid),
    .lsu_ev_rdata       (lsu_ev_rdata),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr)
  );

  // Clocks: 1 ns core, 10 ns APB with an offset so that the edges never meet
  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  int unknown_count = 0;

  // Report a control output that is x or z
  int reports [14];

  task automatic check_one(input int index, input string name, input logic [16:0] value, input string phase);
    if ($isunknown(value)) begin
      unknown_count++;
      reports[index]++;
      if (reports[index] <= 3) $display("FOURSTATE FAIL unknown %s = %0b at %0.3f ns (%s)", name, value, $realtime, phase);
    end
  endtask

  task automatic check_controls(input string phase);
    check_one(0, "iss_ready", {16'd0, iss_ready}, phase);
    check_one(1, "wb_valid", {16'd0, wb_valid}, phase);
    check_one(2, "lsu_gth_ready", {16'd0, lsu_gth_ready}, phase);
    check_one(3, "gwb_valid", {16'd0, gwb_valid}, phase);
    check_one(4, "lsu_fill_ready", {16'd0, lsu_fill_ready}, phase);
    check_one(5, "lsu_drn_ready", {16'd0, lsu_drn_ready}, phase);
    check_one(6, "lsu_ld_ready", {16'd0, lsu_ld_ready}, phase);
    check_one(7, "lsu_ld_rvalid", {16'd0, lsu_ld_rvalid}, phase);
    check_one(8, "lsu_ev_ready", {16'd0, lsu_ev_ready}, phase);
    check_one(9, "lsu_ev_rvalid", {16'd0, lsu_ev_rvalid}, phase);
    check_one(10, "apb_pready", {16'd0, apb_pready}, phase);
    check_one(11, "apb_pslverr", {16'd0, apb_pslverr}, phase);
    check_one(12, "scan_out", scan_out, phase);
  endtask

  initial begin
    foreach (reports[i]) reports[i] = 0;
    $display("fourstate: both resets for 320 clk cycles with every input at 0");
    repeat (320) @(posedge clk);

    // Outputs the specification defines during reset, after the reset has acted
    #0.8;
    check_controls("in reset");

    // Release the APB reset just after a pclk edge and the core reset after a clk edge
    @(posedge apb_pclk);
    #2.0;
    apb_presetn = 1'b1;
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    $display("fourstate: resets released at %0.3f ns, checking 40 clk cycles", $realtime);

    // Sample late in each clk cycle, which covers four pclk cycles as well
    repeat (40) begin
      @(posedge clk);
      #0.8;
      check_controls("after reset");
    end

    // Read a counter, whose answer crosses both domains
    @(posedge apb_pclk);
    #2.0;
    apb_psel = 1'b1;
    apb_paddr = 12'h010;
    @(posedge apb_pclk);
    #2.0;
    apb_penable = 1'b1;
    begin : counter_read
      int waited;
      waited = 0;
      while (waited < 40) begin
        @(posedge apb_pclk);
        waited++;
        check_controls("counter read");
        if (apb_pready === 1'b1) break;
      end
      if (apb_pready !== 1'b1) begin
        unknown_count++;
        $display("FOURSTATE FAIL the CONFLICTS read did not complete in 40 pclk cycles (apb_pready = %b)", apb_pready);
      end else begin
        $display("fourstate: CONFLICTS read completed in access cycle %0d, pslverr %b", waited, apb_pslverr);
      end
    end
    #2.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    if (unknown_count == 0) begin
      $display("fourstate: no control output unknown");
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL %0d unknown samples", unknown_count);
    end
    $finish;
  end

endmodule
