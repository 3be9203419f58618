// APB registers and counters

module vxu_apb #(
  parameter int GATHER_SLOTS = 8
) (
  // Core domain
  input  logic        clk,
  input  logic        rst_n,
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
  logic        request;
  logic        request_idle;
  logic        hold_merges;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        ack_sync;
  logic        available_sync;

  logic        idle_sync;
  logic        core_available;
  logic        ack;
  logic        perform;
  logic [31:0] core_rdata;
  logic [31:0] conflicts;
  logic [31:0] merges;
  logic        rdata_clk;
  logic        counter_clk;

  // Decode the access phase
  assign access = apb_psel & apb_penable & ~apb_pready;
  assign counter_access = (apb_paddr == CONFLICTS_OFFSET) | (apb_paddr == MERGES_OFFSET);
  assign id_read = (apb_paddr == ID_OFFSET) & ~apb_pwrite;

  // Bring the core state into the APB domain
  vxu_sync u_ack_sync (
    .clk   (apb_pclk),
    .rst_n (apb_presetn),
    .d     (ack),
    .q     (ack_sync)
  );

  vxu_sync u_available_sync (
    .clk   (apb_pclk),
    .rst_n (apb_presetn),
    .d     (core_available),
    .q     (available_sync)
  );

  // Run the APB side of the handshake
  // A counter access ends with an error as soon as the core is seen unavailable, which also drops a
  // request that a core reset has cut off. The request flop is kept inverted, so that the core's
  // synchronizer resets to the safe value of a request being present.
  assign request = ~request_idle;

  always_ff @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      request_idle <= 1'b1;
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
    end else if (access & ~available_sync) begin
      request_idle <= 1'b1;
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b1;
    end else if (access & request & ack_sync) begin
      request_idle <= 1'b1;
      apb_pready <= 1'b1;
      apb_prdata <= hold_write ? '0 : core_rdata;
    end else if (access & ~request & ~ack_sync) begin
      request_idle <= 1'b0;
    end
  end

  // Hold the access while it crosses
  always_ff @(posedge apb_pclk) begin
    if (access & counter_access & ~request) begin
      hold_merges <= apb_paddr[2];
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
    end
  end

  // Bring the request into the core domain
  vxu_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_idle),
    .q     (idle_sync)
  );

  // Run the core side of the handshake
  // After a core reset the core waits to see the request low, so a request raised before the reset
  // is never performed.
  assign perform = ~idle_sync & ~ack & core_available;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      core_available <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (idle_sync) begin
        core_available <= 1'b1;
      end
      if (perform) begin
        ack <= 1'b1;
      end else if (idle_sync) begin
        ack <= 1'b0;
      end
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
    .enable      (count_valid | ~idle_sync | ~rst_n_q),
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
