`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 11.428;
  localparam real PCM_PERIOD = 488.28;
  localparam int  RESET_CYCLES = 4;       // clk cycles before the first check
  localparam int  RESET_PCM_EDGES = 3;    // pcm_clk rising edges with rst_n low
  localparam int  RUN_CYCLES = 600;       // clk cycles after the release
  localparam int  SRAM_MACROS = 10;

  logic       clk = 1'b0;
  logic       pcm_clk = 1'b0;
  logic       rst_n;
  logic       spi_cs_n;
  logic       checking = 1'b0;
  wire        irq, spi_miso, host_clk, host_valid, host_sync;
  wire  [7:0] host_data;
  wire  [4:0] scan_out;

  laoag_dp dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .irq       (irq),
    .pcm_clk   (pcm_clk),
    .pcm_fs    (1'b0),
    .pcm_rx    (2'b11),
    .pcm_tx    (2'b11),
    .spi_sck   (1'b0),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .host_clk  (host_clk),
    .host_data (host_data),
    .host_valid(host_valid),
    .host_sync (host_sync),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (5'b00000),
    .scan_out  (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCM_PERIOD / 2) pcm_clk = ~pcm_clk;

  // RESET
  // rst_n and spi_cs_n start unknown like everything else and are driven after 1 ns, so that
  // the reset arrives as an edge. Checking starts once rst_n has been low for 4 clk cycles.
  initial begin
    #1;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_PCM_EDGES) @(posedge pcm_clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    report();
    $finish;
  end

  // CHECK
  // Every output and every watched SRAM pin is sampled in the middle of each clk cycle.
  int      samples_before = 0;
  int      samples_after = 0;
  int      unknown_before [string];
  int      unknown_after [string];
  realtime first_unknown [string];

  function automatic void sample(string name, logic [63:0] value);
    if (!$isunknown(value)) return;
    if (!first_unknown.exists(name)) begin
      first_unknown[name] = $realtime;
      unknown_before[name] = 0;
      unknown_after[name] = 0;
    end
    if (rst_n) unknown_after[name]++;
    else unknown_before[name]++;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      if (rst_n) samples_after++;
      else samples_before++;
      sample("irq", irq);
      sample("spi_miso", spi_miso);
      sample("host_clk", host_clk);
      sample("host_valid", host_valid);
      sample("host_sync", host_sync);
      for (int index = 0; index < 8; index++) sample($sformatf("host_data[%0d]", index), host_data[index]);
      for (int index = 0; index < 5; index++) sample($sformatf("scan_out[%0d]", index), scan_out[index]);
    end
  end

  int sram_count = 0;

  task automatic report();
    if (sram_count != SRAM_MACROS) $display("UNWATCHED %0d of %0d SRAM macros watched", sram_count, SRAM_MACROS);
    foreach (first_unknown[name]) begin
      $display("UNKNOWN %s in %0d of %0d samples in reset and %0d of %0d after it, the first at %0.1f ns",
               name, unknown_before[name], samples_before, unknown_after[name], samples_after, first_unknown[name]);
    end
    if (first_unknown.size() > 0 || sram_count != SRAM_MACROS)
      $error("XPROP FAIL: %0d signals unknown, %0d SRAM macros watched", first_unknown.size(), sram_count);
    else
      $display("XPROP PASS: outputs and the pins of %0d SRAM macros known in %0d samples in reset and %0d after it",
               sram_count, samples_before, samples_after);
  endtask

endmodule

// SRAM PINS
// Bound into every macro of the three sizes. The address and data pins are not watched.
module xprop_sram_pins (
  input wire        A_CLK,
  input wire        A_MEN,
  input wire        A_WEN,
  input wire        A_REN,
  input wire        A_DLY,
  input wire [63:0] A_BM,
  input wire        A_BIST_CLK,
  input wire        A_BIST_EN,
  input wire        A_BIST_MEN,
  input wire        A_BIST_WEN,
  input wire        A_BIST_REN,
  input wire [63:0] A_BIST_BM
);

  string macro;

  initial begin
    int cut;
    macro = $sformatf("%m");
    cut = macro.len() - 1;
    while (cut > 0 && macro[cut] != ".") cut--;
    macro = macro.substr(0, cut - 1);
    xprop_tb.sram_count++;
  end

  always @(negedge xprop_tb.clk) begin
    if (xprop_tb.checking) begin
      xprop_tb.sample({macro, "/A_CLK"}, A_CLK);
      xprop_tb.sample({macro, "/A_MEN"}, A_MEN);
      xprop_tb.sample({macro, "/A_WEN"}, A_WEN);
      xprop_tb.sample({macro, "/A_REN"}, A_REN);
      xprop_tb.sample({macro, "/A_DLY"}, A_DLY);
      xprop_tb.sample({macro, "/A_BM"}, A_BM);
      xprop_tb.sample({macro, "/A_BIST_CLK"}, A_BIST_CLK);
      xprop_tb.sample({macro, "/A_BIST_EN"}, A_BIST_EN);
      xprop_tb.sample({macro, "/A_BIST_MEN"}, A_BIST_MEN);
      xprop_tb.sample({macro, "/A_BIST_WEN"}, A_BIST_WEN);
      xprop_tb.sample({macro, "/A_BIST_REN"}, A_BIST_REN);
      xprop_tb.sample({macro, "/A_BIST_BM"}, A_BIST_BM);
    end
  end

endmodule

bind RM_IHPSG13_1P_2048x64_c2_bm_bist xprop_sram_pins u_xprop_sram_pins (.*);
bind RM_IHPSG13_1P_1024x64_c2_bm_bist xprop_sram_pins u_xprop_sram_pins (.*);
bind RM_IHPSG13_1P_512x64_c2_bm_bist xprop_sram_pins u_xprop_sram_pins (.*);
