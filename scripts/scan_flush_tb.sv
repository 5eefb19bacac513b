// Scan shift testbench

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime CORE_PERIOD = 0.888889;
  localparam realtime FEC_PERIOD = 0.914286;
  localparam realtime APB_PERIOD = 10.0;
  localparam int CHECKED_BITS = 256;
  localparam int FLIP_ODDS = 8;
  localparam int PROGRESS_CYCLES = 500;
  localparam int MINIMUM_OVERLAP = 64;

  logic         clk_core = 1'b0;
  logic         clk_fec = 1'b0;
  logic         pclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fec_n = 1'b0;
  logic         presetn = 1'b0;
  logic [7:0]   rx_valid = '0;
  logic [383:0] rx_data = '0;
  logic         fec_valid;
  logic         fec_sof;
  logic [383:0] fec_data;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  deframer dut (
    .clk_core   (clk_core),
    .clk_fec    (clk_fec),
    .pclk       (pclk),
    .scan_clk   (scan_clk),
    .rst_core_n (rst_core_n),
    .rst_fec_n  (rst_fec_n),
    .presetn    (presetn),
    .rx_valid   (rx_valid),
    .rx_data    (rx_data),
    .fec_valid  (fec_valid),
    .fec_sof    (fec_sof),
    .fec_data   (fec_data),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run the functional clocks
  // They keep running during shift so that a clock mux that lets one through corrupts its chains.
  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(FEC_PERIOD / 2) clk_fec = !clk_fec;

  initial begin
    #(APB_PERIOD / 3);
    forever #(APB_PERIOD / 2) pclk = !pclk;
  end

  int chain_length [CHAINS];
  string chain_domain [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_failure [CHAINS];
  logic [7:0] applied [];
  logic [7:0] observed [];
  int longest;
  int cycles;
  int seed;
  int failed;
  int delay;
  bit inverted;
  string sense;

  // Find the shift count and polarity at which a chain matches
  // A delay of 0 means that no count between one and the cycles run fits the whole run.
  task automatic find_delay(input int chain, output int delay, output bit polarity);
    logic [7:0] seen;
    logic [7:0] sent;
    delay = 0;
    polarity = 1'b0;
    for (int candidate = 1; candidate + MINIMUM_OVERLAP <= cycles && delay == 0; candidate++) begin
      for (int invert = 0; invert < 2 && delay == 0; invert++) begin
        bit match;
        match = 1'b1;
        for (int shift_edge = candidate; shift_edge <= cycles && match; shift_edge++) begin
          seen = observed[shift_edge];
          sent = applied[shift_edge - candidate];
          if (seen[chain] !== (sent[chain] ^ invert[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          delay = candidate;
          polarity = invert[0];
        end
      end
    end
  endtask

  initial begin
    // Read the chains from the plusargs
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      string domain;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) || length < 1) begin
        $display("scan_flush: no length for chain %0d", chain);
        $display("scan_flush: bench FAIL");
        $finish;
      end
      if (!$value$plusargs($sformatf("domain%0d=%%s", chain), domain)) begin
        domain = "unknown";
      end
      chain_length[chain] = length;
      chain_domain[chain] = domain;
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_failure[chain] = 0;
    end

    // Draw each chain's pattern with a flip on about one cycle in eight
    // A fresh random bit every cycle would toggle half the netlist at every edge, and that activity is what
    // sets the run time. Runs of this length still send some thirty transitions through every flop.
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    cycles = longest + CHECKED_BITS;
    applied = new[cycles + 1];
    observed = new[cycles + 1];
    $display("scan_flush: %0d scan_clk cycles, seed %0d", cycles, seed);
    applied[0] = $urandom(seed);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      logic [7:0] flips;
      for (int chain = 0; chain < CHAINS; chain++) begin
        flips[chain] = $urandom % FLIP_ODDS == 0;
      end
      applied[cycle] = applied[cycle - 1] ^ flips;
    end

    // Let the clock gates settle open
    #(SCAN_PERIOD);

    // Shift, then compare half a period after each rising edge
    // The bit driven before edge k reaches scan_out after edge k + length - 1, inverted once for every flop.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = applied[cycle];
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      observed[cycle + 1] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int shift_edge;
        logic [7:0] sent;
        logic expected;
        shift_edge = cycle + 1;
        if (shift_edge >= chain_length[chain]) begin
          sent = applied[shift_edge - chain_length[chain]];
          expected = sent[chain] ^ chain_length[chain][0];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
          if (scan_out[chain] !== expected && first_failure[chain] == 0) begin
            first_failure[chain] = shift_edge;
          end
        end
      end
      if ((cycle + 1) % PROGRESS_CYCLES == 0) begin
        $display("scan_flush: cycle %0d of %0d", cycle + 1, cycles);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && unknowns[chain] == 0) begin
        sense = chain_length[chain][0] ? "inverted" : "not inverted";
        $display("scan_flush: chain %0d %s length %0d %s, %0d bits checked, PASS", chain, chain_domain[chain],
                 chain_length[chain], sense, checked[chain]);
      end else begin
        failed++;
        $display("scan_flush: chain %0d %s length %0d, %0d of %0d bits wrong and %0d unknown from cycle %0d, FAIL",
                 chain, chain_domain[chain], chain_length[chain], mismatches[chain], checked[chain], unknowns[chain],
                 first_failure[chain]);
        find_delay(chain, delay, inverted);
        if (delay != 0) begin
          sense = inverted ? "inverted" : "not inverted";
          $display("scan_flush: chain %0d delivers the pattern %s after %0d cycles instead of %0d", chain,
                   sense, delay, chain_length[chain]);
        end else begin
          $display("scan_flush: chain %0d matches the pattern at no shift count up to %0d cycles", chain,
                   cycles - MINIMUM_OVERLAP);
        end
      end
    end

    if (failed == 0) begin
      $display("scan_flush: bench PASS");
    end else begin
      $display("scan_flush: %0d of %0d chains failed", failed, CHAINS);
      $display("scan_flush: bench FAIL");
    end
    $finish;
  end

endmodule
