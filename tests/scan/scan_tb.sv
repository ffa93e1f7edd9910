`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 5;
  localparam real PERIOD = 50.0;          // shift clock, 20 MHz
  localparam int MARKER_CYCLES = 8;
  localparam int MAX_CYCLES = 20000;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               irq, spi_miso, host_clk, host_valid, host_sync;
  wire  [7:0]        host_data;

  laoag_dp dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .irq       (irq),
    .pcm_clk   (1'b0),
    .pcm_fs    (1'b0),
    .pcm_rx    (2'b00),
    .pcm_tx    (2'b00),
    .spi_sck   (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .host_clk  (host_clk),
    .host_data (host_data),
    .host_valid(host_valid),
    .host_sync (host_sync),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // PATTERN
  // Each chain gets a lone 1 at the cycle of its own number, then 0011 repeated with a phase
  // of its own, so that crossed chains show up as well as broken ones.
  function automatic logic pattern(int chain, int cycle);
    if (cycle < MARKER_CYCLES) return cycle == chain;
    return ((cycle + chain) >> 1) & 1;
  endfunction

  logic seen [CHAINS][MAX_CYCLES];
  int   max_length;
  int   flush_cycles;
  int   cycles;

  // SHIFT
  // Zeros first, so that the chains hold no reset value or unknown once the marker goes in.
  // Inputs change after the falling edge, so that a chain headed by a falling-edge register
  // still shows its data after as many rising edges as it has registers.
  initial begin
    if (!$value$plusargs("max_length=%d", max_length) || max_length < 1) begin
      $error("SCAN SHIFT FAIL: no +max_length");
      $finish;
    end
    flush_cycles = max_length + MARKER_CYCLES;
    cycles = 2 * max_length + 2 * MARKER_CYCLES + 32;
    if (flush_cycles + cycles > MAX_CYCLES) begin
      $error("SCAN SHIFT FAIL: %0d cycles needed, the bench holds %0d", flush_cycles + cycles, MAX_CYCLES);
      $finish;
    end

    repeat (4) @(posedge clk);
    #(PERIOD * 0.7) rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int cycle = 0; cycle < flush_cycles + cycles; cycle++) begin
      #(PERIOD * 0.7);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < flush_cycles ? 1'b0 : pattern(chain, cycle - flush_cycles);
      #(PERIOD * 0.2);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
      @(posedge clk);
    end
    judge();
    $finish;
  end

  // JUDGEMENT
  // The first 1 at a scan output after the flush gives the chain's length. Every cycle after
  // the flush must then show 0 or the delayed pattern.
  task automatic judge();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first = -1;
      int length;
      int unknown = 0;
      int mismatches = 0;
      int first_mismatch = -1;
      logic expected;
      for (int cycle = 0; cycle < flush_cycles; cycle++) begin
        if ($isunknown(seen[chain][cycle])) unknown++;
      end
      for (int cycle = 0; cycle < cycles && first < 0; cycle++) begin
        if (seen[chain][flush_cycles + cycle] === 1'b1) first = cycle;
      end
      if (first < 0) begin
        $display("CHAIN %0d: FAIL, the marker never reached scan_out[%0d] in %0d cycles", chain, chain, cycles);
        failed++;
        continue;
      end
      length = first - chain;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        expected = cycle >= length ? pattern(chain, cycle - length) : 1'b0;
        if (seen[chain][flush_cycles + cycle] !== expected) begin
          if (first_mismatch < 0) first_mismatch = cycle;
          mismatches++;
        end
      end
      if (mismatches > 0) begin
        expected = first_mismatch >= length ? pattern(chain, first_mismatch - length) : 1'b0;
        $display("CHAIN %0d LENGTH %0d: FAIL, %0d of %0d cycles differ, the first at cycle %0d (%b, expected %b)",
                 chain, length, mismatches, cycles, first_mismatch, seen[chain][flush_cycles + first_mismatch],
                 expected);
        failed++;
      end else begin
        $display("CHAIN %0d LENGTH %0d: pattern intact over %0d cycles, %0d unknown in the flush",
                 chain, length, cycles, unknown);
      end
    end
    if (failed > 0) $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    else $display("SCAN SHIFT PASS: %0d chains, %0d flush and %0d pattern cycles", CHAINS, flush_cycles, cycles);
  endtask

endmodule
