// Shift-mode testbench that flushes a pseudo-random stream through every scan chain.
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int MaxChains = 24;
  localparam int MaxLength = 4096;
  localparam int CheckedBits = 256;   // compared at the end of the longest chain
  localparam int HoldCycles = 8;      // shift cycles for which each stream bit is held

  logic                 core_clk = 1'b0;
  logic                 scan_en = 1'b1;
  logic                 test_mode = 1'b1;
  logic [MaxChains-1:0] scan_in = '0;
  wire  [MaxChains-1:0] scan_out;

  int          chains;
  int          lengths [MaxChains];
  int          inverted [MaxChains];
  logic [31:0] lfsr [MaxChains];
  logic        history [MaxChains][MaxLength + CheckedBits];
  int          checked [MaxChains];
  int          mismatches [MaxChains];
  int          unknowns [MaxChains];

  scan_flush_dut u_dut (
    .core_clk  (core_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // SHIFT CLOCK
  always #5 core_clk = ~core_clk;

  // WATCHDOG
  initial begin
    #(10.0 * (MaxLength + CheckedBits + 16));
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish(0);
  end

  // FLUSH
  // Each chain gets its own 32-bit LFSR stream, so a chain that takes another
  // chain's input mismatches. Each stream bit is held for HoldCycles, because
  // switching in the functional logic sets the run time (45 s for a slice with
  // a new bit every cycle, 6 s with none). A chain one flop longer or shorter
  // than traced still mismatches at every change of the stream.
  initial begin
    int cycles;
    int longest;
    int length;
    int polarity_flag;
    bit failed;
    logic expected;
    string polarity;

    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MaxChains) begin
      $display("no valid +chains=N");
      $display("BENCH FAIL");
      $finish(0);
    end
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), polarity_flag)
          || length < 1 || length > MaxLength) begin
        $display("chain %0d has no valid +length or +inverted", chain);
        $display("BENCH FAIL");
        $finish(0);
      end
      lengths[chain] = length;
      inverted[chain] = polarity_flag;
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      lfsr[chain] = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1));
    end
    cycles = longest + CheckedBits;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < chains; chain++) begin
        if (cycle >= lengths[chain]) begin
          expected = history[chain][cycle - lengths[chain]] ^ (inverted[chain] != 0);
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
        end
        if (cycle % HoldCycles == 0) begin
          lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h04C1_1DB7 : 32'h0);
        end
        history[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // VERDICT
    failed = 1'b0;
    for (int chain = 0; chain < chains; chain++) begin
      polarity = inverted[chain] ? "inverted" : "direct";
      $display("CHAIN %0d length %0d %s checked %0d mismatches %0d unknown %0d",
               chain, lengths[chain], polarity, checked[chain], mismatches[chain], unknowns[chain]);
      if (checked[chain] == 0 || mismatches[chain] != 0 || unknowns[chain] != 0) begin
        failed = 1'b1;
      end
    end
    if (failed) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish(0);
  end

endmodule
