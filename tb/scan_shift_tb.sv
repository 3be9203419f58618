// Minke-VXU scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_chains.svh"

  localparam int PERIOD = 10;

  // A chain up to 16 flops longer than the longest reported one is still measured.
  localparam int SEARCH = LONGEST + 16;
  localparam int WINDOW = 256;
  localparam int FLUSH = SEARCH + WINDOW;

  // Two flops listed in each other's place differ from the pattern in only about half of the cycles,
  // so every flop is compared in each of the last 32 cycles of the flush.
  localparam int SNAPSHOTS = 32;
  localparam int ROUNDS = 16;
  localparam int EDGES = FLUSH + ROUNDS;

  reg [0:EDGES-1] pattern [0:CHAINS-1];
  reg [0:EDGES-1] observed [0:CHAINS-1];
  integer edges [0:1];
  reg wrong [0:FLOPS-1];
  int differ, alone, bad;

  // Fill each chain's pattern from its own xorshift generator
  task automatic make_patterns;
    reg [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      for (int edge_count = 0; edge_count < EDGES; edge_count++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][edge_count] = state[0];
      end
    end
  endtask

  // Run one 10 ns cycle, pulsing the clocks of the chosen domains
  task automatic shift_cycle(input bit run_core, input bit run_apb);
    int domain;
    for (int chain = 0; chain < CHAINS; chain++) begin
      domain = chain_domain(chain);
      if (domain == 0 ? run_core : run_apb)
        scan_in[chain] = pattern[chain][edges[domain]];
    end
    #(PERIOD / 2 - 1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      domain = chain_domain(chain);
      if (domain == 0 ? run_core : run_apb)
        observed[chain][edges[domain]] = scan_out[chain];
    end
    #1;
    clk = run_core;
    apb_pclk = run_apb;
    edges[0] = edges[0] + run_core;
    edges[1] = edges[1] + run_apb;
    #(PERIOD / 2);
    clk = 1'b0;
    apb_pclk = 1'b0;
  endtask

  // Compare every flop with the pattern bit its position predicts
  // After e edges, the flop at position j holds input bit e-1-j, inverted once per flop up to and including it.
  task automatic check_flops(output int bad);
    int length, start, count;
    reg expected;
    bad = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      start = chain_start(chain);
      count = edges[chain_domain(chain)];
      for (int position = 0; position < length; position++) begin
        expected = pattern[chain][count - 1 - position] ^ ((position + 1) % 2);
        if (probe[start + position] !== expected) begin
          wrong[start + position] = 1'b1;
          bad++;
        end
      end
    end
  endtask

  function automatic string sense(input int polarity);
    if (polarity)
      sense = "inverted";
    else
      sense = "not inverted";
  endfunction

  // Find the delay and polarity at which scan_out repeats scan_in
  task automatic report_chain(input int chain);
    int length, start, delay, polarity, hits, late, bad, first;
    bit match;
    string flush, flops;
    length = chain_length(chain);
    start = chain_start(chain);
    delay = -1;
    polarity = 0;
    hits = 0;
    for (int candidate = 1; candidate <= SEARCH; candidate++) begin
      for (int invert = 0; invert < 2; invert++) begin
        match = 1'b1;
        for (int strobe = SEARCH; strobe < FLUSH && match; strobe++)
          if (observed[chain][strobe] !== (pattern[chain][strobe - candidate] ^ invert))
            match = 1'b0;
        if (match) begin
          hits++;
          if (delay < 0) begin
            delay = candidate;
            polarity = invert;
          end
        end
      end
    end

    // Check every strobe from the first one the chain can deliver
    late = 0;
    if (delay > 0)
      for (int strobe = delay; strobe < FLUSH; strobe++)
        if (observed[chain][strobe] !== (pattern[chain][strobe - delay] ^ polarity))
          late++;

    bad = 0;
    first = -1;
    for (int position = 0; position < length; position++)
      if (wrong[start + position]) begin
        bad++;
        if (first < 0)
          first = position;
      end

    if (delay < 0)
      flush = "scan_out does not follow scan_in";
    else
      flush = $sformatf("scan_out after %0d cycles %s", delay, sense(polarity));
    if (delay >= 0 && (delay != length || polarity != length % 2))
      flush = {flush, $sformatf(" (expected %0d cycles %s)", length, sense(length % 2))};
    if (hits > 1)
      flush = {flush, $sformatf(" (%0d delays match)", hits)};
    if (late > 0)
      flush = {flush, $sformatf(" (%0d strobes differ)", late)};
    flops = $sformatf("%0d of %0d flops right", length - bad, length);
    if (first >= 0)
      flops = {flops, $sformatf(", first wrong at position %0d (%s)", first, flop_name(start + first))};
    $display("chain %0d %s: %0d flops, %s, %s: %s", chain, chain_clock(chain), length, flush, flops,
             (delay == length && polarity == length % 2 && hits == 1 && late == 0 && bad == 0) ? "PASS" : "FAIL");
  endtask

  initial begin
    make_patterns();
    edges[0] = 0;
    edges[1] = 0;
    for (int index = 0; index < FLOPS; index++)
      wrong[index] = 1'b0;

    // Enter shift mode with both resets inactive
    scan_en = 1'b1;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    #(PERIOD);

    $display("scan_shift_tb: %0d chains, %0d flops, shifting %0d cycles on clk and apb_pclk", CHAINS, FLOPS, FLUSH);
    differ = 0;
    for (int cycle = 1; cycle <= FLUSH; cycle++) begin
      shift_cycle(1'b1, 1'b1);
      if (cycle > FLUSH - SNAPSHOTS) begin
        check_flops(bad);
        differ = differ + bad;
      end
      if (cycle % 200 == 0)
        $display("scan_shift_tb: cycle %0d of %0d", cycle, FLUSH);
    end
    $display("scan_shift_tb: %0d of %0d flop values differ from the pattern in the last %0d cycles",
             differ, FLOPS * SNAPSHOTS, SNAPSHOTS);

    // Pulse each clock alone, so that a flop on the wrong clock falls out of step with its chain
    // One pulse shows such a flop only when it holds the same value as the flop before it, so 16 rounds are run.
    alone = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      shift_cycle(1'b1, 1'b0);
      check_flops(bad);
      alone = alone + bad;
      shift_cycle(1'b0, 1'b1);
      check_flops(bad);
      alone = alone + bad;
    end
    $display("scan_shift_tb: %0d of %0d flop values differ from the pattern in %0d cycles with one clock alone",
             alone, FLOPS * 2 * ROUNDS, 2 * ROUNDS);

    for (int chain = 0; chain < CHAINS; chain++)
      report_chain(chain);
    $display("scan_shift_tb: done");
    $finish(0);
  end

endmodule
