`timescale 1ns/1ps

// Scan capture: each pattern is shifted into the five chains, scan_en drops for one clk cycle
// with the other inputs held at the pattern's values, and the captured state is shifted out
// while the next pattern goes in. The bench prints what it shifted in and out; the judgement
// (capture_check.py) computes the captured state from the netlist and the cells' Liberty
// functions and compares.
module capture_tb;

  localparam int CHAINS = 5;
  localparam real PERIOD = 50.0;          // shift and capture clock, 20 MHz
  localparam int MAX_LENGTH = 4096;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic              pcm_fs = 1'b0;
  logic [1:0]        pcm_rx = '0;
  logic [1:0]        pcm_tx = '0;
  logic              spi_cs_n = 1'b1;
  logic              spi_mosi = 1'b0;
  wire  [CHAINS-1:0] scan_out;
  wire               irq, spi_miso, host_clk, host_valid, host_sync;
  wire  [7:0]        host_data;

  // The functional clocks stay low: in test mode clk clocks every register.
  laoag_dp dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .irq       (irq),
    .pcm_clk   (1'b0),
    .pcm_fs    (pcm_fs),
    .pcm_rx    (pcm_rx),
    .pcm_tx    (pcm_tx),
    .spi_sck   (1'b0),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .host_clk  (host_clk),
    .host_data (host_data),
    .host_valid(host_valid),
    .host_sync (host_sync),
    .test_mode (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  function automatic string bit_text(logic value);
    return value === 1'b1 ? "1" : (value === 1'b0 ? "0" : "x");
  endfunction

  int    length;
  int    patterns;
  int    seed;
  string loaded [CHAINS];
  string unloaded [CHAINS];
  string sampled;

  // Each iteration sets scan_en and scan_in 0.7 of a period after the rising edge (after the
  // falling one, so that falling-edge registers shift with their chain), samples scan_out at
  // 0.9 and waits for the next rising edge. A pattern takes length shift iterations and one
  // capture iteration; the shift iterations after a capture show the captured state, the last
  // register of each chain first.
  initial begin
    if (!$value$plusargs("length=%d", length) || length < 1 || length > MAX_LENGTH) begin
      $error("CAPTURE FAIL: no +length within 1 to %0d", MAX_LENGTH);
      $finish;
    end
    if (!$value$plusargs("patterns=%d", patterns) || patterns < 1) begin
      $error("CAPTURE FAIL: no +patterns");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("CAPTURE BENCH length %0d patterns %0d seed %0d", length, patterns, seed);

    repeat (4) @(posedge clk);
    #(PERIOD * 0.7) rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int pattern = 0; pattern <= patterns; pattern++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        loaded[chain] = "";
        unloaded[chain] = "";
      end
      for (int cycle = 0; cycle < length; cycle++) begin
        #(PERIOD * 0.7);
        scan_en = 1'b1;
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = pattern < patterns ? 1'($urandom) : 1'b0;
          loaded[chain] = {loaded[chain], bit_text(scan_in[chain])};
        end
        #(PERIOD * 0.2);
        for (int chain = 0; chain < CHAINS; chain++)
          unloaded[chain] = {unloaded[chain], bit_text(scan_out[chain])};
        @(posedge clk);
      end
      if (pattern > 0) begin
        for (int chain = 0; chain < CHAINS; chain++)
          $display("UNLOAD %0d %0d %s", pattern - 1, chain, unloaded[chain]);
      end
      if (pattern == patterns) break;
      for (int chain = 0; chain < CHAINS; chain++)
        $display("LOAD %0d %0d %s", pattern, chain, loaded[chain]);

      // CAPTURE
      #(PERIOD * 0.7);
      scan_en = 1'b0;
      scan_in = '0;
      {pcm_fs, pcm_rx, pcm_tx, spi_cs_n, spi_mosi} = 7'($urandom);
      $display("INPUTS %0d pcm_fs=%s pcm_rx[1]=%s pcm_rx[0]=%s pcm_tx[1]=%s pcm_tx[0]=%s spi_cs_n=%s spi_mosi=%s",
               pattern, bit_text(pcm_fs), bit_text(pcm_rx[1]), bit_text(pcm_rx[0]), bit_text(pcm_tx[1]),
               bit_text(pcm_tx[0]), bit_text(spi_cs_n), bit_text(spi_mosi));
      #(PERIOD * 0.2);
      sampled = "";
      for (int chain = 0; chain < CHAINS; chain++) sampled = {sampled, bit_text(scan_out[chain])};
      $display("BEFORE %0d %s", pattern, sampled);
      @(posedge clk);
    end
    $display("CAPTURE BENCH DONE");
    $finish;
  end

endmodule
