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
  localparam int          EPOCH_BITS = 6;

  logic                  access;
  logic                  counter_access;
  logic                  id_read;
  logic                  first_cycle;
  logic                  started;
  logic [EPOCH_BITS-1:0] epoch_taken;
  logic                  epoch_taken_valid;
  logic                  epoch_valid;
  logic                  stale;
  logic                  raise;
  logic                  request;
  logic                  hold_merges;
  logic                  hold_write;
  logic [31:0]           hold_wdata;
  logic [EPOCH_BITS-1:0] hold_epoch;
  logic                  overlap;
  logic                  overlap_request;
  logic                  flush_owed;
  logic                  flush_owed_next;
  logic                  flush_low_seen;
  logic                  flush_low_seen_next;
  logic                  flush;
  logic                  flush_clear;
  logic                  done_sync;
  logic                  core_reset_sync;
  logic                  overlap_echo_sync;
  logic                  flush_done_sync;
  logic [EPOCH_BITS-1:0] epoch_view;

  logic                  request_sync;
  logic                  flush_sync;
  logic                  overlap_sync;
  logic                  overlap_echo;
  logic                  core_reset;
  logic [EPOCH_BITS-1:0] epoch;
  logic                  respond;
  logic                  blocked;
  logic                  perform;
  logic                  done;
  logic                  answer_error;
  logic                  flush_done;
  logic [31:0]           core_rdata;
  logic [31:0]           conflicts;
  logic [31:0]           merges;
  logic                  rdata_clk;
  logic                  counter_clk;

  // Step a Gray count
  function automatic logic [EPOCH_BITS-1:0] gray_next(input logic [EPOCH_BITS-1:0] gray);
    logic [EPOCH_BITS-1:0] binary;
    binary[EPOCH_BITS-1] = gray[EPOCH_BITS-1];
    for (int bit_index = EPOCH_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    binary = binary + 1'b1;
    return binary ^ (binary >> 1);
  endfunction

  // Decode the access phase
  assign access = apb_psel & apb_penable & ~apb_pready;
  assign counter_access = (apb_paddr == CONFLICTS_OFFSET) | (apb_paddr == MERGES_OFFSET);
  assign id_read = (apb_paddr == ID_OFFSET) & ~apb_pwrite;

  // Bring the core's answers into the APB domain
  // Only the answer synchronizer takes the APB reset. The core's reset count, its reset state and the
  // flush echo keep crossing during an APB reset.
  vxu_sync u_done_sync (
    .clk   (apb_pclk),
    .rst_n (apb_presetn),
    .d     (done),
    .q     (done_sync)
  );

  vxu_sync #(.WIDTH(EPOCH_BITS)) u_epoch_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (epoch),
    .q     (epoch_view)
  );

  vxu_sync u_core_reset_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (core_reset),
    .q     (core_reset_sync)
  );

  vxu_sync u_overlap_echo_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (overlap_echo),
    .q     (overlap_echo_sync)
  );

  vxu_sync u_flush_done_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (flush_done),
    .q     (flush_done_sync)
  );

  // Report both resets together to the core
  // The core clears its reset count while it sees this request in its own reset, which gives the count a
  // value at power-up. The request is a four-phase handshake, so that the APB side knows when the core
  // can no longer clear the count, and until then no count that it takes is trusted.
  assign overlap = ~apb_presetn & core_reset_sync;

  always_ff @(posedge apb_pclk) begin
    overlap_request <= overlap | (overlap_request & ~overlap_echo_sync);
  end

  assign epoch_valid = ~overlap_request & ~overlap_echo_sync;

  // Take the core's reset count in the first access cycle
  // A counter access is performed only if no core reset has ended since this count. The count lags the
  // core by the synchronizer, so an access that starts just after R1 can still end with an error.
  assign first_cycle = access & counter_access & ~started;

  always_ff @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      started <= 1'b0;
    end else if (apb_pready) begin
      started <= 1'b0;
    end else if (first_cycle) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (first_cycle) begin
      epoch_taken <= epoch_view;
      epoch_taken_valid <= epoch_valid;
    end
  end

  // Run the APB side of the handshake
  // The core alone decides the outcome of a raised request. The APB side ends an access with an error on
  // its own, and raises no request for it, when the count that it took cannot be trusted, or when the
  // core is seen in reset with a flush outstanding, since the flush then completes only after the reset.
  assign stale = (started ? ~epoch_taken_valid : ~epoch_valid) | (~flush_clear & core_reset_sync);
  assign raise = access & counter_access & ~request & ~done_sync & ~stale & flush_clear;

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
    end else if (access & ~request & stale) begin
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
      hold_epoch <= started ? epoch_taken : epoch_view;
    end
  end

  // Flush after an APB reset
  // A request cut by the reset can still reach the core, so no new request is raised until the core
  // echoes the flush with the cut request and its answer gone. The flush is raised only after the echo
  // of the last one has been seen low, so that a stale echo is never taken.
  assign flush_owed_next = ~apb_presetn | (flush_owed & ~(flush & flush_done_sync));
  assign flush_low_seen_next = ~flush_done_sync | (flush_low_seen & flush_owed);
  assign flush_clear = ~flush_owed | (flush & flush_done_sync);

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

  vxu_sync u_flush_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (flush),
    .q     (flush_sync)
  );

  vxu_sync u_overlap_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (overlap_request),
    .q     (overlap_sync)
  );

  // Count core resets
  // The count steps in the first cycle after each core reset, and it is cleared during a core reset
  // that the APB side reports as overlapping its own.
  always_ff @(posedge clk) begin
    core_reset <= ~rst_n_q;
    overlap_echo <= overlap_sync;
  end

  always_ff @(posedge clk) begin
    if (~rst_n_q & overlap_sync) begin
      epoch <= '0;
    end else if (rst_n_q & core_reset) begin
      epoch <= gray_next(epoch);
    end
  end

  // Answer each request once
  // The answer flops take no core reset, so an answer given before a reset stands. A request seen during
  // a core reset, in the cycle after it, or with a reset count older than the core's, is answered with
  // an error and not performed.
  assign blocked = ~rst_n_q | core_reset | (hold_epoch != epoch);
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

  // Echo the flush once the cut request and its answer are gone
  // flush_done follows the flush only while no request or answer is outstanding, so each change of it
  // tells the APB side that the core has seen the flush at that level. It is held low during a core
  // reset, which gives it a value at power-up.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      flush_done <= 1'b0;
    end else if (~request_sync & ~done) begin
      flush_done <= flush_sync;
    end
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
