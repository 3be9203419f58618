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
  localparam int          OVERLAP_CYCLES = 20;

  logic                      access;
  logic                      counter_access;
  logic                      id_read;
  logic                      first_cycle;
  logic                      started;
  logic [EPOCH_BITS-1:0]     epoch_taken;
  logic                      stale;
  logic                      raise;
  logic                      request;
  logic                      answered;
  logic                      cut;
  logic                      awaiting;
  logic                      awaiting_next;
  logic                      flush;
  logic                      flush_fresh;
  logic                      flush_ready;
  logic                      flush_raise;
  logic                      flush_drop;
  logic                      overlap;
  logic [OVERLAP_CYCLES-1:0] overlap_age;
  logic                      long_overlap;
  logic                      hold_merges;
  logic                      hold_write;
  logic [31:0]               hold_wdata;
  logic [EPOCH_BITS-1:0]     hold_epoch;
  logic                      done_sync;
  logic                      core_reset_sync;
  logic                      flush_seen_sync;
  logic                      flush_echo_sync;
  logic [EPOCH_BITS-1:0]     epoch_view;

  logic                      request_sync;
  logic                      flush_sync;
  logic                      clear_sync;
  logic                      core_reset;
  logic                      idle;
  logic                      flush_seen;
  logic                      flush_echo;
  logic                      step;
  logic                      counted;
  logic                      keep_epoch;
  logic [EPOCH_BITS-1:0]     epoch;
  logic                      respond;
  logic                      blocked;
  logic                      perform;
  logic                      done;
  logic                      answer_error;
  logic [31:0]               core_rdata;
  logic [31:0]               conflicts;
  logic [31:0]               merges;
  logic                      rdata_clk;
  logic                      counter_clk;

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
  // None of these take the APB reset, so that they tell the truth about the core right after it.
  vxu_sync u_done_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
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

  vxu_sync u_flush_seen_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (flush_seen),
    .q     (flush_seen_sync)
  );

  vxu_sync u_flush_echo_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (flush_echo),
    .q     (flush_echo_sync)
  );

  // Time both resets together
  // After 20 apb_pclk cycles of both resets, any request that the APB reset cut has long been answered
  // and dropped (clk period at most 4 apb_pclk periods), so the handshake state is set to idle. This
  // gives it known values at power-up, where the core also clears its reset count.
  assign overlap = ~apb_presetn & core_reset_sync;

  always_ff @(posedge apb_pclk) begin
    overlap_age <= {overlap_age[OVERLAP_CYCLES-2:0], 1'b1} & {OVERLAP_CYCLES{overlap}};
  end

  assign long_overlap = overlap_age[OVERLAP_CYCLES-1];

  // Take the core's reset count in the first access cycle
  // A counter access is performed only if no core reset has ended since this count. The APB side ends
  // the access with an error itself when the count changes before its request is raised.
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
    end
  end

  // Run the APB side of the handshake
  // The core alone decides the outcome of a raised request. No request is raised while a request cut
  // by an APB reset may still be crossing.
  assign stale = started & (epoch_view != epoch_taken);
  assign raise = apb_presetn & access & counter_access & ~request & ~done_sync & ~stale & ~awaiting_next;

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
    if (raise) begin
      hold_merges <= apb_paddr[2];
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
      hold_epoch <= epoch_view;
    end
  end

  // Note whether the core has answered the raised request
  always_ff @(posedge apb_pclk) begin
    if (long_overlap | raise) begin
      answered <= 1'b0;
    end else if (done_sync) begin
      answered <= 1'b1;
    end
  end

  // Wait out a request cut by an APB reset
  // A request cut before its answer was seen can still reach the core. It is gone once its answer has
  // been seen to rise and fall, or once the core echoes a flush raised after the cut. The answer comes
  // back first at 1.0 GHz. The flush covers a request that the core never saw, or whose answer was too
  // short to be seen.
  assign cut = ~apb_presetn & request & ~answered;
  assign awaiting_next = ~long_overlap & (cut | (awaiting & ~(answered & ~done_sync) & ~(flush & flush_fresh & flush_echo_sync)));

  always_ff @(posedge apb_pclk) begin
    awaiting <= awaiting_next;
  end

  // Flush through the core
  // The core reports the flush level that it sees and, separately, that it was idle while it saw the
  // flush high. A flush is dropped only after the core has reported it high, and raised again only once
  // the core reports it low, so that every echo answers the flush that is up. A flush that was up
  // before the last cut proves nothing about it. No flush is raised while both resets are seen, so
  // that the core has seen any flush before a long overlap drops it.
  assign flush_ready = ~flush & ~flush_seen_sync & ~flush_echo_sync;
  assign flush_raise = awaiting_next & flush_ready & ~overlap;
  assign flush_drop = flush_seen_sync & (~awaiting_next | flush_echo_sync);

  always_ff @(posedge apb_pclk) begin
    flush <= ~long_overlap & (flush_raise | (flush & ~flush_drop));
    flush_fresh <= ~long_overlap & (flush_raise | (flush_fresh & ~cut));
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

  vxu_sync u_clear_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (long_overlap),
    .q     (clear_sync)
  );

  // Count core resets
  // The count steps in the first cycle after each core reset. Only before its first step does a long
  // overlap of both resets clear it, which gives it a value at power-up. A later clear could return the
  // count to a value that an access had already taken. In a four-state simulation counted starts
  // unknown, so the keep condition is unknown and the if statement clears the count. In silicon either
  // power-up value of counted works, because the count only has to change between a request and a
  // later reset.
  assign step = rst_n_q & core_reset;
  assign keep_epoch = counted | rst_n_q | ~clear_sync;

  always_ff @(posedge clk) begin
    core_reset <= ~rst_n_q;
  end

  always_ff @(posedge clk) begin
    if (step) begin
      epoch <= gray_next(epoch);
    end else if (keep_epoch) begin
      epoch <= epoch;
    end else begin
      epoch <= '0;
    end
  end

  // Note the first step
  // counted drops again only where a clear would leave the count as it is, so that synthesis keeps the
  // flag and the clear.
  always_ff @(posedge clk) begin
    if (step) begin
      counted <= 1'b1;
    end else if (~rst_n_q & clear_sync & (epoch == '0)) begin
      counted <= 1'b0;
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

  // Echo the flush
  assign idle = ~request_sync & ~done;

  always_ff @(posedge clk) begin
    flush_seen <= flush_sync;
    flush_echo <= flush_sync & (flush_echo | idle);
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
