// APB registers and counters

module vxu_apb #(
  parameter int GATHER_SLOTS = 8
) (
  // Core domain
  input  logic        clk,
  input  logic        rst_n_q,
  input  logic        scan_en,
  input  logic        count_valid,
  input  logic [3:0]  conflict_add,
  input  logic [3:0]  merge_add,

  // APB domain
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] CONFLICTS_OFFSET = 12'h010;
  localparam logic [11:0] MERGES_OFFSET = 12'h014;
  localparam logic [31:0] ID_VALUE = {16'h4d56, 8'h01, 8'(GATHER_SLOTS)};

  logic        access;
  logic        counter_access;
  logic        id_read;
  logic        notice_new;
  logic        core_stale;
  logic        flush_clear;
  logic        raise;
  logic        request;
  logic        hold_merges;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        notice_seen;
  logic        flush_owed;
  logic        flush_owed_next;
  logic        flush_low_seen;
  logic        flush_low_seen_next;
  logic        flush;
  logic        done_sync;
  logic        notice_sync;
  logic        core_reset_sync;
  logic        flush_done_sync;

  logic        request_sync;
  logic        seen_sync;
  logic        flush_sync;
  logic        respond;
  logic        blocked;
  logic        perform;
  logic        done;
  logic        answer_error;
  logic        reset_pending;
  logic        reset_notice;
  logic        core_reset;
  logic        flush_done;
  logic [31:0] core_rdata;
  logic [31:0] conflicts;
  logic [31:0] merges;
  logic        rdata_clk;
  logic        counter_clk;

  // Decode the access phase
  assign access = apb_psel & apb_penable & ~apb_pready;
  assign counter_access = (apb_paddr == CONFLICTS_OFFSET) | (apb_paddr == MERGES_OFFSET);
  assign id_read = (apb_paddr == ID_OFFSET) & ~apb_pwrite;

  // Bring the core's answers into the APB domain
  // Only the answer synchronizer takes the APB reset. The others keep running through it, so that the
  // news of a core reset and the flush completion are not held back by an APB reset.
  vxu_sync u_done_sync (
    .clk   (apb_pclk),
    .rst_n (apb_presetn),
    .d     (done),
    .q     (done_sync)
  );

  vxu_sync u_notice_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (reset_notice),
    .q     (notice_sync)
  );

  vxu_sync u_core_reset_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (core_reset),
    .q     (core_reset_sync)
  );

  vxu_sync u_flush_done_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (flush_done),
    .q     (flush_done_sync)
  );

  // Run the APB side of the handshake
  // The APB side ends an access with an error on its own only while no request is raised for it, so
  // nothing that ends with an error is performed. It does so when the core is seen in reset, or in the
  // cycle in which a new core reset notice arrives: that notice is acknowledged in the same cycle, and
  // a request raised with it could reach the core after the acknowledge.
  assign notice_new = notice_sync & ~notice_seen;
  assign core_stale = notice_new | core_reset_sync;
  assign flush_clear = ~flush_owed | (flush & flush_done_sync);
  assign raise = access & counter_access & ~request & ~done_sync & ~core_stale & flush_clear;

  always_ff @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (apb_pready) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (access & ~counter_access) begin
      apb_pready <= 1'b1;
      apb_pslverr <= ~id_read;
      apb_prdata <= id_read ? ID_VALUE : '0;
    end else if (access & request & done_sync) begin
      request <= 1'b0;
      apb_pready <= 1'b1;
      apb_pslverr <= answer_error;
      apb_prdata <= (answer_error | hold_write) ? '0 : core_rdata;
    end else if (access & ~request & core_stale) begin
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b1;
    end else if (raise) begin
      request <= 1'b1;
    end
  end

  // Hold the access while it crosses
  always_ff @(posedge apb_pclk) begin
    if (apb_presetn & raise) begin
      hold_merges <= apb_paddr[2];
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
    end
  end

  // Acknowledge a core reset notice at once
  // The acknowledge is held low while the core is seen in reset, which also gives it a value at power-up.
  always_ff @(posedge apb_pclk) begin
    notice_seen <= notice_sync & ~core_reset_sync;
  end

  // Flush after an APB reset
  // A request cut by the reset can still reach the core, so no new request is raised until the core
  // reports that it has seen the request low with its answer dropped. The flush is raised only after
  // the completion of the last one has been seen to drop, so that a stale completion is never taken.
  assign flush_owed_next = ~apb_presetn | (flush_owed & ~(flush & flush_done_sync));
  assign flush_low_seen_next = ~flush_done_sync | (flush_low_seen & flush_owed);

  always_ff @(posedge apb_pclk) begin
    flush_owed <= flush_owed_next;
    flush_low_seen <= flush_low_seen_next;
    flush <= flush_owed_next & flush_low_seen_next;
  end

  // Bring the APB side into the core domain
  // These synchronizers take no core reset, so that the core answers a request during its reset.
  vxu_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  vxu_sync u_seen_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (notice_seen),
    .q     (seen_sync)
  );

  vxu_sync u_flush_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (flush),
    .q     (flush_sync)
  );

  // Answer each request once
  // The answer flops take no core reset, so an answer given before a reset stands. A request seen while
  // a core reset notice is raised or pending is answered with an error and not performed.
  assign blocked = reset_pending | reset_notice;
  assign respond = request_sync & ~done;
  assign perform = respond & ~blocked;

  always_ff @(posedge clk) begin
    if (respond) begin
      done <= 1'b1;
      answer_error <= blocked;
    end else if (!request_sync) begin
      done <= 1'b0;
    end
  end

  // Tell the APB side about a core reset
  // The notice is a four-phase handshake with notice_seen, and it stays raised until the reset has
  // ended. A reset that meets a notice still returning sets reset_pending, which raises a new notice
  // once the last one has completed.
  always_ff @(posedge clk) begin
    core_reset <= ~rst_n_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      reset_notice <= reset_notice | ~seen_sync;
      reset_pending <= ~reset_notice & seen_sync;
    end else if (reset_notice) begin
      if (seen_sync) begin
        reset_notice <= 1'b0;
      end
    end else if (reset_pending & ~seen_sync) begin
      reset_notice <= 1'b1;
      reset_pending <= 1'b0;
    end
  end

  // Report a flush once the cut request and its answer are gone
  // No flush completes during a core reset, which also gives flush_done a value at power-up.
  always_ff @(posedge clk) begin
    flush_done <= flush_sync & ~request_sync & ~done & rst_n_q;
  end

  // Capture read data for the APB side
  vxu_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= hold_merges ? merges : conflicts;
  end

  // Count conflicts and merges
  // A counter write takes the place of that cycle's increment.
  vxu_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (count_valid | perform | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n_q) begin
      conflicts <= '0;
      merges <= '0;
    end else begin
      if (perform & hold_write & ~hold_merges) begin
        conflicts <= hold_wdata;
      end else begin
        conflicts <= conflicts + {28'd0, conflict_add};
      end
      if (perform & hold_write & hold_merges) begin
        merges <= hold_wdata;
      end else begin
        merges <= merges + {28'd0, merge_add};
      end
    end
  end

endmodule
