// Chip top of Laoag-DP: the pad ring in bond order around the core.
module laoag_dp (
  input  wire       clk,
  input  wire       rst_n,
  output wire       irq,
  input  wire       pcm_clk,
  input  wire       pcm_fs,
  input  wire [1:0] pcm_rx,
  input  wire [1:0] pcm_tx,
  input  wire       spi_sck,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       host_clk,
  output wire [7:0] host_data,
  output wire       host_valid,
  output wire       host_sync,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [4:0] scan_in,
  output wire [4:0] scan_out
);

  // CORE SIDE OF THE PADS

  logic       clk_core;
  logic       rst_core_n;
  logic       irq_core;
  logic       pcm_clk_core;
  logic       pcm_fs_core;
  logic [1:0] pcm_rx_core;
  logic [1:0] pcm_tx_core;
  logic       spi_sck_core;
  logic       spi_cs_core_n;
  logic       spi_mosi_core;
  logic       spi_miso_core;
  logic       host_clk_core;
  logic [7:0] host_data_core;
  logic       host_valid_core;
  logic       host_sync_core;
  logic       test_mode_core;
  logic       scan_en_core;
  logic [4:0] scan_in_core;
  logic [4:0] scan_out_core;

  // PAD RING

  // Pads stand in bond order, counter-clockwise from the north end of the west side.
  // Their supply pins are left open because the layout connects them. The scan inputs
  // are read only once the chains are stitched, so their pads are kept like the supplies.

  // WEST SIDE, PINS 1 TO 16

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_5 ();

  sg13g2_IOPadIn u_pad_pcm_clk (
    .pad(pcm_clk),
    .p2c(pcm_clk_core)
  );

  sg13g2_IOPadIn u_pad_pcm_fs (
    .pad(pcm_fs),
    .p2c(pcm_fs_core)
  );

  sg13g2_IOPadIn u_pad_pcm_rx_0 (
    .pad(pcm_rx[0]),
    .p2c(pcm_rx_core[0])
  );

  sg13g2_IOPadIn u_pad_pcm_rx_1 (
    .pad(pcm_rx[1]),
    .p2c(pcm_rx_core[1])
  );

  sg13g2_IOPadIn u_pad_pcm_tx_0 (
    .pad(pcm_tx[0]),
    .p2c(pcm_tx_core[0])
  );

  sg13g2_IOPadIn u_pad_pcm_tx_1 (
    .pad(pcm_tx[1]),
    .p2c(pcm_tx_core[1])
  );

  (* keep *) sg13g2_IOPadVss u_pad_vss_12 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_13 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_14 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_15 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_16 ();

  // SOUTH SIDE, PINS 17 TO 32

  sg13g2_IOPadIn u_pad_clk (
    .pad(clk),
    .p2c(clk_core)
  );

  (* keep *) sg13g2_IOPadVss u_pad_vss_18 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_19 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_20 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_21 ();

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_core_n)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_23 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_24 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_25 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_26 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_27 ();

  sg13g2_IOPadOut30mA u_pad_irq (
    .pad(irq),
    .c2p(irq_core)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_29 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_30 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_31 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_32 ();

  // EAST SIDE, PINS 33 TO 48

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_33 ();

  sg13g2_IOPadOut30mA u_pad_host_data_0 (
    .pad(host_data[0]),
    .c2p(host_data_core[0])
  );

  sg13g2_IOPadOut30mA u_pad_host_data_1 (
    .pad(host_data[1]),
    .c2p(host_data_core[1])
  );

  sg13g2_IOPadOut30mA u_pad_host_data_2 (
    .pad(host_data[2]),
    .c2p(host_data_core[2])
  );

  sg13g2_IOPadOut30mA u_pad_host_data_3 (
    .pad(host_data[3]),
    .c2p(host_data_core[3])
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_38 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_39 ();

  sg13g2_IOPadOut30mA u_pad_host_clk (
    .pad(host_clk),
    .c2p(host_clk_core)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_41 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_42 ();

  sg13g2_IOPadOut30mA u_pad_host_data_4 (
    .pad(host_data[4]),
    .c2p(host_data_core[4])
  );

  sg13g2_IOPadOut30mA u_pad_host_data_5 (
    .pad(host_data[5]),
    .c2p(host_data_core[5])
  );

  sg13g2_IOPadOut30mA u_pad_host_data_6 (
    .pad(host_data[6]),
    .c2p(host_data_core[6])
  );

  sg13g2_IOPadOut30mA u_pad_host_data_7 (
    .pad(host_data[7]),
    .c2p(host_data_core[7])
  );

  sg13g2_IOPadOut30mA u_pad_host_valid (
    .pad(host_valid),
    .c2p(host_valid_core)
  );

  sg13g2_IOPadOut30mA u_pad_host_sync (
    .pad(host_sync),
    .c2p(host_sync_core)
  );


  // NORTH SIDE, PINS 49 TO 64

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad(spi_sck),
    .p2c(spi_sck_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(spi_cs_core_n)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(spi_mosi_core)
  );

  sg13g2_IOPadOut30mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(spi_miso_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad(scan_in[0]),
    .p2c(scan_in_core[0])
  );

  sg13g2_IOPadOut30mA u_pad_scan_out_0 (
    .pad(scan_out[0]),
    .c2p(scan_out_core[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad(scan_in[1]),
    .p2c(scan_in_core[1])
  );

  sg13g2_IOPadOut30mA u_pad_scan_out_1 (
    .pad(scan_out[1]),
    .c2p(scan_out_core[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad(scan_in[2]),
    .p2c(scan_in_core[2])
  );

  sg13g2_IOPadOut30mA u_pad_scan_out_2 (
    .pad(scan_out[2]),
    .c2p(scan_out_core[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad(scan_in[3]),
    .p2c(scan_in_core[3])
  );

  sg13g2_IOPadOut30mA u_pad_scan_out_3 (
    .pad(scan_out[3]),
    .c2p(scan_out_core[3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_4 (
    .pad(scan_in[4]),
    .p2c(scan_in_core[4])
  );

  sg13g2_IOPadOut30mA u_pad_scan_out_4 (
    .pad(scan_out[4]),
    .c2p(scan_out_core[4])
  );


  // CORE

  dp_core u_core (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .irq       (irq_core),
    .pcm_clk   (pcm_clk_core),
    .pcm_fs    (pcm_fs_core),
    .pcm_rx    (pcm_rx_core),
    .pcm_tx    (pcm_tx_core),
    .spi_sck   (spi_sck_core),
    .spi_cs_n  (spi_cs_core_n),
    .spi_mosi  (spi_mosi_core),
    .spi_miso  (spi_miso_core),
    .host_clk  (host_clk_core),
    .host_data (host_data_core),
    .host_valid(host_valid_core),
    .host_sync (host_sync_core),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .scan_in   (scan_in_core),
    .scan_out  (scan_out_core)
  );

endmodule
