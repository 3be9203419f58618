// Minke-VXU top level

module minke_vxu #(
  parameter int GATHER_SLOTS = 4
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic [16:0]    scan_in,
  output logic [16:0]    scan_out,

  // Issue and result
  input  logic           iss_valid,
  output logic           iss_ready,
  input  logic [4:0]     iss_op,
  input  logic [1:0]     iss_esize,
  input  logic           iss_signed,
  input  logic [7:0]     iss_tag,
  input  logic [255:0]   iss_src_a,
  input  logic [255:0]   iss_src_b,
  input  logic [31:0]    iss_mask,
  input  logic [5:0]     iss_vl,
  output logic           wb_valid,
  input  logic           wb_ready,
  output logic [7:0]     wb_tag,
  output logic [255:0]   wb_data,
  output logic [31:0]    wb_be,
  output logic [31:0]    wb_pred,
  output logic           wb_pred_we,

  // Gather results
  output logic           gwb_valid,
  input  logic           gwb_ready,
  output logic [7:0]     gwb_tag,
  output logic [255:0]   gwb_data,
  output logic [31:0]    gwb_be,

  // Gather requests
  input  logic           lsu_gth_valid,
  output logic           lsu_gth_ready,
  input  logic [7:0]     lsu_gth_tag,
  input  logic [7:0]     lsu_gth_elem_valid,
  input  logic [7:0]     lsu_gth_way,
  input  logic [63:0]    lsu_gth_set,
  input  logic [15:0]    lsu_gth_sub,
  input  logic [15:0]    lsu_gth_word,

  // Fills
  input  logic           lsu_fill_valid,
  output logic           lsu_fill_ready,
  input  logic           lsu_fill_way,
  input  logic [7:0]     lsu_fill_set,
  input  logic [1:0]     lsu_fill_sub,
  input  logic [127:0]   lsu_fill_data,

  // Store-buffer drains
  input  logic           lsu_drn_valid,
  output logic           lsu_drn_ready,
  input  logic           lsu_drn_way,
  input  logic [7:0]     lsu_drn_set,
  input  logic [1:0]     lsu_drn_sub,
  input  logic [127:0]   lsu_drn_data,

  // Loads
  input  logic           lsu_ld_valid,
  output logic           lsu_ld_ready,
  input  logic           lsu_ld_way,
  input  logic [7:0]     lsu_ld_set,
  input  logic [1:0]     lsu_ld_sub,
  output logic           lsu_ld_rvalid,
  output logic [127:0]   lsu_ld_rdata,

  // Evictions
  input  logic           lsu_ev_valid,
  output logic           lsu_ev_ready,
  input  logic           lsu_ev_way,
  input  logic [7:0]     lsu_ev_set,
  output logic           lsu_ev_rvalid,
  output logic [511:0]   lsu_ev_rdata,

  // APB
  input  logic           apb_pclk,
  input  logic           apb_presetn,
  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [11:0]    apb_paddr,
  input  logic [31:0]    apb_pwdata,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr
);

  logic                      rst_n_q;

  logic                      issue_valid;
  logic [4:0]                issue_op;
  logic [255:0]              issue_src_a;
  logic [255:0]              issue_src_b;
  logic [31:0]               issue_active;
  logic [31:0]               issue_lead;
  logic [15:0]               issue_word_esize;
  logic [7:0]                issue_subtract;
  logic [7:0]                issue_flip;
  logic [7:0]                issue_sum;
  logic [7:0]                issue_minimum;
  logic [7:0]                issue_maximum;
  logic [7:0]                issue_and;
  logic [7:0]                issue_or;
  logic [7:0]                issue_xor;
  logic [7:0]                issue_select;
  logic [7:0]                issue_prefix;
  logic [7:0]                issue_identity;
  logic                      s1_valid;
  logic [7:0]                s1_tag;
  logic [1:0]                s1_esize;
  logic [31:0]               s1_be;
  logic                      s1_pred_we;
  logic [31:0]               s1_flags;
  logic [31:0]               s1_add;
  logic [31:0]               s1_compare;
  logic                      s1_minmax;
  logic                      s1_max;
  logic                      s1_flip;
  logic [255:0]              s1_data;
  logic [31:0]               s1_pred;
  logic                      s4_valid;
  logic [255:0]              s4_data;
  logic [7:0]                s4_tag;
  logic [31:0]               s4_be;
  logic [31:0]               s4_pred;
  logic                      s4_pred_we;

  logic [4:0]                pop;
  logic [7:0]                gather_served;
  logic [4:0]                head_valid;
  logic [31:0]               head_blocked;
  logic [7:0]                drain_set;
  logic [7:0]                drain_bank;
  logic [127:0]              drain_data;
  logic [7:0]                evict_set;
  logic [7:0]                evict_bank;
  logic [7:0]                fill_set;
  logic [7:0]                fill_bank;
  logic [127:0]              fill_data;
  logic [7:0]                load_set;
  logic [7:0]                load_bank;
  logic [7:0]                gather_tag;
  logic [7:0]                gather_elem_valid;
  logic [23:0]               gather_bank;
  logic [63:0]               gather_set;
  logic [15:0]               gather_word;
  logic                      drain_first;
  logic                      gather_head_slot;
  logic [15:0]               gather_entry_requested;
  logic [15:0]               gather_entry_served;
  logic [15:0]               gather_entry_blocked;
  logic [47:0]               gather_entry_bank;
  logic [127:0]              gather_entry_set;
  logic [7:0]                load_return;
  logic [1:0]                evict_return;

  logic [7:0]                drain_grant;
  logic [7:0]                evict_grant;
  logic [7:0]                fill_grant;
  logic [7:0]                load_grant;
  logic [7:0]                gather_grant;
  logic [7:0]                drain_data_select;
  logic [63:0]               bank_set;
  logic [1023:0]             bank_rdata;

  logic                      pass_valid;
  logic                      pass_first;
  logic                      pass_last;
  logic [7:0]                pass_tag;
  logic [7:0]                pass_elem_valid;
  logic [GATHER_SLOTS-1:0]   slot_valid;
  logic [3*GATHER_SLOTS-1:0] slot_element;
  logic [3*GATHER_SLOTS-1:0] slot_bank;
  logic [2*GATHER_SLOTS-1:0] slot_word;
  logic                      xbar_valid;
  logic                      xbar_first;
  logic                      xbar_last;
  logic [7:0]                xbar_tag;
  logic [7:0]                xbar_elem_valid;
  logic [8*GATHER_SLOTS-1:0] xbar_slot_lane;
  logic [32*GATHER_SLOTS-1:0] xbar_slot_data;

  logic                      count_valid;
  logic [3:0]                conflict_add;
  logic [3:0]                merge_add;

  // Register the core reset
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Execution pipeline
  vxu_issue u_issue (
    .clk              (clk),
    .rst_n_q          (rst_n_q),
    .scan_en          (scan_en),
    .iss_valid        (iss_valid),
    .iss_ready        (iss_ready),
    .iss_op           (iss_op),
    .iss_esize        (iss_esize),
    .iss_signed       (iss_signed),
    .iss_tag          (iss_tag),
    .iss_src_a        (iss_src_a),
    .iss_src_b        (iss_src_b),
    .iss_mask         (iss_mask),
    .iss_vl           (iss_vl),
    .issue_valid      (issue_valid),
    .issue_op         (issue_op),
    .issue_src_a      (issue_src_a),
    .issue_src_b      (issue_src_b),
    .issue_active     (issue_active),
    .issue_lead       (issue_lead),
    .issue_word_esize (issue_word_esize),
    .issue_subtract   (issue_subtract),
    .issue_flip       (issue_flip),
    .issue_sum        (issue_sum),
    .issue_minimum    (issue_minimum),
    .issue_maximum    (issue_maximum),
    .issue_and        (issue_and),
    .issue_or         (issue_or),
    .issue_xor        (issue_xor),
    .issue_select     (issue_select),
    .issue_prefix     (issue_prefix),
    .issue_identity   (issue_identity),
    .s1_valid         (s1_valid),
    .s1_tag           (s1_tag),
    .s1_esize         (s1_esize),
    .s1_be            (s1_be),
    .s1_pred_we       (s1_pred_we),
    .s1_flags         (s1_flags),
    .s1_add           (s1_add),
    .s1_compare       (s1_compare),
    .s1_minmax        (s1_minmax),
    .s1_max           (s1_max),
    .s1_flip          (s1_flip)
  );

  vxu_alu u_alu (
    .clk              (clk),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid),
    .issue_op         (issue_op),
    .issue_src_a      (issue_src_a),
    .issue_src_b      (issue_src_b),
    .issue_active     (issue_active),
    .issue_lead       (issue_lead),
    .issue_word_esize (issue_word_esize),
    .issue_subtract   (issue_subtract),
    .issue_flip       (issue_flip),
    .issue_sum        (issue_sum),
    .issue_minimum    (issue_minimum),
    .issue_maximum    (issue_maximum),
    .issue_and        (issue_and),
    .issue_or         (issue_or),
    .issue_xor        (issue_xor),
    .issue_select     (issue_select),
    .issue_prefix     (issue_prefix),
    .issue_identity   (issue_identity),
    .s1_data          (s1_data),
    .s1_pred          (s1_pred)
  );

  vxu_scan u_scan (
    .clk        (clk),
    .rst_n_q    (rst_n_q),
    .scan_en    (scan_en),
    .s1_valid   (s1_valid),
    .s1_data    (s1_data),
    .s1_flags   (s1_flags),
    .s1_add     (s1_add),
    .s1_compare (s1_compare),
    .s1_esize   (s1_esize),
    .s1_minmax  (s1_minmax),
    .s1_max     (s1_max),
    .s1_flip    (s1_flip),
    .s1_tag     (s1_tag),
    .s1_be      (s1_be),
    .s1_pred    (s1_pred),
    .s1_pred_we (s1_pred_we),
    .s4_valid   (s4_valid),
    .s4_data    (s4_data),
    .s4_tag     (s4_tag),
    .s4_be      (s4_be),
    .s4_pred    (s4_pred),
    .s4_pred_we (s4_pred_we)
  );

  vxu_result u_result (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_q    (rst_n_q),
    .scan_en    (scan_en),
    .iss_valid  (iss_valid),
    .iss_ready  (iss_ready),
    .s4_valid   (s4_valid),
    .s4_data    (s4_data),
    .s4_tag     (s4_tag),
    .s4_be      (s4_be),
    .s4_pred    (s4_pred),
    .s4_pred_we (s4_pred_we),
    .wb_valid   (wb_valid),
    .wb_ready   (wb_ready),
    .wb_tag     (wb_tag),
    .wb_data    (wb_data),
    .wb_be      (wb_be),
    .wb_pred    (wb_pred),
    .wb_pred_we (wb_pred_we)
  );

  // Request buffers and returns
  vxu_lsu_ports #(.GATHER_SLOTS(GATHER_SLOTS)) u_lsu_ports (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .rst_n_q                (rst_n_q),
    .scan_en                (scan_en),
    .lsu_gth_valid          (lsu_gth_valid),
    .lsu_gth_ready          (lsu_gth_ready),
    .lsu_gth_tag            (lsu_gth_tag),
    .lsu_gth_elem_valid     (lsu_gth_elem_valid),
    .lsu_gth_way            (lsu_gth_way),
    .lsu_gth_set            (lsu_gth_set),
    .lsu_gth_sub            (lsu_gth_sub),
    .lsu_gth_word           (lsu_gth_word),
    .lsu_fill_valid         (lsu_fill_valid),
    .lsu_fill_ready         (lsu_fill_ready),
    .lsu_fill_way           (lsu_fill_way),
    .lsu_fill_set           (lsu_fill_set),
    .lsu_fill_sub           (lsu_fill_sub),
    .lsu_fill_data          (lsu_fill_data),
    .lsu_drn_valid          (lsu_drn_valid),
    .lsu_drn_ready          (lsu_drn_ready),
    .lsu_drn_way            (lsu_drn_way),
    .lsu_drn_set            (lsu_drn_set),
    .lsu_drn_sub            (lsu_drn_sub),
    .lsu_drn_data           (lsu_drn_data),
    .lsu_ld_valid           (lsu_ld_valid),
    .lsu_ld_ready           (lsu_ld_ready),
    .lsu_ld_way             (lsu_ld_way),
    .lsu_ld_set             (lsu_ld_set),
    .lsu_ld_sub             (lsu_ld_sub),
    .lsu_ld_rvalid          (lsu_ld_rvalid),
    .lsu_ld_rdata           (lsu_ld_rdata),
    .lsu_ev_valid           (lsu_ev_valid),
    .lsu_ev_ready           (lsu_ev_ready),
    .lsu_ev_way             (lsu_ev_way),
    .lsu_ev_set             (lsu_ev_set),
    .lsu_ev_rvalid          (lsu_ev_rvalid),
    .lsu_ev_rdata           (lsu_ev_rdata),
    .gwb_valid              (gwb_valid),
    .gwb_ready              (gwb_ready),
    .pop                    (pop),
    .gather_served          (gather_served),
    .head_valid             (head_valid),
    .head_blocked           (head_blocked),
    .drain_set              (drain_set),
    .drain_bank             (drain_bank),
    .drain_data             (drain_data),
    .evict_set              (evict_set),
    .evict_bank             (evict_bank),
    .fill_set               (fill_set),
    .fill_bank              (fill_bank),
    .fill_data              (fill_data),
    .load_set               (load_set),
    .load_bank              (load_bank),
    .gather_tag             (gather_tag),
    .gather_elem_valid      (gather_elem_valid),
    .gather_bank            (gather_bank),
    .gather_set             (gather_set),
    .gather_word            (gather_word),
    .drain_first            (drain_first),
    .gather_head_slot       (gather_head_slot),
    .gather_entry_requested (gather_entry_requested),
    .gather_entry_served    (gather_entry_served),
    .gather_entry_blocked   (gather_entry_blocked),
    .gather_entry_bank      (gather_entry_bank),
    .gather_entry_set       (gather_entry_set),
    .load_return            (load_return),
    .evict_return           (evict_return),
    .bank_rdata             (bank_rdata)
  );

  // Array scheduler and gather passes
  vxu_gather_arb #(.GATHER_SLOTS(GATHER_SLOTS)) u_gather_arb (
    .clk                    (clk),
    .rst_n_q                (rst_n_q),
    .scan_en                (scan_en),
    .head_valid             (head_valid),
    .head_blocked           (head_blocked),
    .drain_bank             (drain_bank),
    .evict_bank             (evict_bank),
    .fill_bank              (fill_bank),
    .load_bank              (load_bank),
    .gather_tag             (gather_tag),
    .gather_elem_valid      (gather_elem_valid),
    .gather_bank            (gather_bank),
    .gather_set             (gather_set),
    .gather_word            (gather_word),
    .drain_first            (drain_first),
    .gather_head_slot       (gather_head_slot),
    .gather_entry_requested (gather_entry_requested),
    .gather_entry_served    (gather_entry_served),
    .gather_entry_blocked   (gather_entry_blocked),
    .gather_entry_bank      (gather_entry_bank),
    .gather_entry_set       (gather_entry_set),
    .pop                    (pop),
    .gather_served          (gather_served),
    .drain_grant            (drain_grant),
    .evict_grant            (evict_grant),
    .fill_grant             (fill_grant),
    .load_grant             (load_grant),
    .gather_grant           (gather_grant),
    .drain_data_select      (drain_data_select),
    .bank_set               (bank_set),
    .load_return            (load_return),
    .evict_return           (evict_return),
    .pass_valid             (pass_valid),
    .pass_first             (pass_first),
    .pass_last              (pass_last),
    .pass_tag               (pass_tag),
    .pass_elem_valid        (pass_elem_valid),
    .slot_valid             (slot_valid),
    .slot_element           (slot_element),
    .slot_bank              (slot_bank),
    .slot_word              (slot_word),
    .count_valid            (count_valid),
    .conflict_add           (conflict_add),
    .merge_add              (merge_add)
  );

  // Array banks
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    vxu_bank u_bank (
      .clk               (clk),
      .rst_n_q           (rst_n_q),
      .scan_en           (scan_en),
      .drain_select      (drain_grant[bank]),
      .evict_select      (evict_grant[bank]),
      .fill_select       (fill_grant[bank]),
      .load_select       (load_grant[bank]),
      .gather_select     (gather_grant[bank]),
      .drain_data_select (drain_data_select[bank]),
      .drain_set         (drain_set),
      .evict_set         (evict_set),
      .fill_set          (fill_set),
      .load_set          (load_set),
      .gather_set        (bank_set[8*bank +: 8]),
      .drain_data        (drain_data),
      .fill_data         (fill_data),
      .bank_rdata        (bank_rdata[128*bank +: 128])
    );
  end

  // Gather crossbar and results
  vxu_xbar #(.GATHER_SLOTS(GATHER_SLOTS)) u_xbar (
    .clk             (clk),
    .rst_n_q         (rst_n_q),
    .scan_en         (scan_en),
    .pass_valid      (pass_valid),
    .pass_first      (pass_first),
    .pass_last       (pass_last),
    .pass_tag        (pass_tag),
    .pass_elem_valid (pass_elem_valid),
    .slot_valid      (slot_valid),
    .slot_element    (slot_element),
    .slot_bank       (slot_bank),
    .slot_word       (slot_word),
    .bank_rdata      (bank_rdata),
    .xbar_valid      (xbar_valid),
    .xbar_first      (xbar_first),
    .xbar_last       (xbar_last),
    .xbar_tag        (xbar_tag),
    .xbar_elem_valid (xbar_elem_valid),
    .xbar_slot_lane  (xbar_slot_lane),
    .xbar_slot_data  (xbar_slot_data)
  );

  vxu_gather_result #(.GATHER_SLOTS(GATHER_SLOTS)) u_gather_result (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_n_q         (rst_n_q),
    .scan_en         (scan_en),
    .xbar_valid      (xbar_valid),
    .xbar_first      (xbar_first),
    .xbar_last       (xbar_last),
    .xbar_tag        (xbar_tag),
    .xbar_elem_valid (xbar_elem_valid),
    .xbar_slot_lane  (xbar_slot_lane),
    .xbar_slot_data  (xbar_slot_data),
    .gwb_valid       (gwb_valid),
    .gwb_ready       (gwb_ready),
    .gwb_tag         (gwb_tag),
    .gwb_data        (gwb_data),
    .gwb_be          (gwb_be)
  );

  // Registers and counters
  vxu_apb #(.GATHER_SLOTS(GATHER_SLOTS)) u_apb (
    .clk          (clk),
    .rst_n_q      (rst_n_q),
    .scan_en      (scan_en),
    .count_valid  (count_valid),
    .conflict_add (conflict_add),
    .merge_add    (merge_add),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

endmodule
