// Core of the data pump: clocking and resets, periphery, sequencer, lanes, stages and memories.
module dp_core #(
  parameter int LANES = 2
) (
  input  logic       clk,
  input  logic       rst_n,
  output logic       irq,
  input  logic       pcm_clk,
  input  logic       pcm_fs,
  input  logic [1:0] pcm_rx,
  input  logic [1:0] pcm_tx,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       host_clk,
  output logic [7:0] host_data,
  output logic       host_valid,
  output logic       host_sync,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [4:0] scan_in,
  output logic [4:0] scan_out
);

  localparam int HIST_PORTS = LANES + 1;

  // Scan chains are stitched after synthesis.
  assign scan_out = 5'd0;

  // CLOCKS AND RESETS

  logic pcm_clk_muxed;
  logic spi_clk;
  logic rst_clk_n;
  logic pcm_rst_n;
  logic core_rst_n;
  logic soft_req;
  logic soft_active;

  clock_mux u_pcm_clk_mux (
    .clk_func (pcm_clk),
    .clk_test (clk),
    .test_mode(test_mode),
    .clk_out  (pcm_clk_muxed)
  );

  clock_mux u_spi_clk_mux (
    .clk_func (spi_sck),
    .clk_test (clk),
    .test_mode(test_mode),
    .clk_out  (spi_clk)
  );

  reset_sync u_rst_clk (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_clk_n)
  );

  reset_sync u_rst_pcm (
    .clk      (pcm_clk_muxed),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_out_n(pcm_rst_n)
  );

  core_reset u_core_reset (
    .clk        (clk),
    .rst_clk_n  (rst_clk_n),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .soft_req   (soft_req),
    .soft_active(soft_active),
    .core_rst_n (core_rst_n)
  );

  // PCM PORT

  logic [63:0] law;
  logic        frame_valid;
  logic [8:0]  frame_count;
  logic        smp_valid;
  logic [5:0]  smp_call;
  logic [8:0]  smp_frame;
  logic [15:0] smp_tx;
  logic [15:0] smp_rx;
  logic        smp_ready;

  pcm_port u_pcm (
    .pcm_clk    (pcm_clk_muxed),
    .pcm_rst_n  (pcm_rst_n),
    .pcm_fs     (pcm_fs),
    .pcm_rx     (pcm_rx),
    .pcm_tx     (pcm_tx),
    .clk        (clk),
    .rst_clk_n  (rst_clk_n),
    .core_rst_n (core_rst_n),
    .law        (law),
    .frame_valid(frame_valid),
    .frame_count(frame_count),
    .smp_valid  (smp_valid),
    .smp_call   (smp_call),
    .smp_frame  (smp_frame),
    .smp_tx     (smp_tx),
    .smp_rx     (smp_rx),
    .smp_ready  (smp_ready)
  );

  // SPI PORT AND REGISTERS

  logic        bus_valid;
  logic        bus_write;
  logic [6:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;
  logic [63:0] call_en;
  logic        cs_req;
  logic        cs_write;
  logic [5:0]  cs_call;
  logic [2:0]  cs_word;
  logic [63:0] cs_wdata;
  logic        cs_done;
  logic [63:0] cs_rdata;
  logic        frame_start;
  logic        overrun;
  logic        frame_end;
  logic [15:0] frame_cycles;
  logic        host_overflow;

  spi_port u_spi (
    .spi_clk   (spi_clk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clk       (clk),
    .rst_clk_n (rst_clk_n),
    .core_rst_n(core_rst_n),
    .bus_valid (bus_valid),
    .bus_write (bus_write),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_rdata (bus_rdata)
  );

  regs #(
    .LANES(LANES)
  ) u_regs (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .bus_valid    (bus_valid),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_rdata    (bus_rdata),
    .soft_req     (soft_req),
    .call_en      (call_en),
    .law          (law),
    .irq          (irq),
    .cs_req       (cs_req),
    .cs_write     (cs_write),
    .cs_call      (cs_call),
    .cs_word      (cs_word),
    .cs_wdata     (cs_wdata),
    .cs_done      (cs_done),
    .cs_rdata     (cs_rdata),
    .frame_start  (frame_start),
    .overrun      (overrun),
    .frame_end    (frame_end),
    .frame_cycles (frame_cycles),
    .host_overflow(host_overflow)
  );

  // HOST PORT

  logic        rec_valid;
  logic [47:0] rec_data;

  host_port u_host (
    .clk         (clk),
    .rst_clk_n   (rst_clk_n),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_overflow(host_overflow),
    .host_clk    (host_clk),
    .host_data   (host_data),
    .host_valid  (host_valid),
    .host_sync   (host_sync)
  );

  // SEQUENCER

  logic [LANES-1:0]        lane_start;
  logic [LANES-1:0][1:0]   lane_kind;
  logic [LANES-1:0]        lane_older;
  logic [LANES-1:0][5:0]   lane_call;
  logic [LANES-1:0]        lane_fresh;
  logic [LANES-1:0][4:0]   lane_head;
  logic [8:0]              frame_slot;
  logic [LANES-1:0][2:0]   lane_param_load;
  logic [LANES-1:0]        lane_late_load;
  logic [LANES-1:0][47:0]  lane_acc_re;
  logic [LANES-1:0][47:0]  lane_acc_im;
  logic [LANES-1:0][15:0]  lane_spill;

  logic        state_enable;
  logic        state_write;
  logic [8:0]  state_addr;
  logic [63:0] state_wdata;
  logic [63:0] state_wmask;
  logic [63:0] state_rdata;

  logic [3:0]  seq_hist_enable;
  logic [10:0] seq_hist_addr;
  logic [63:0] seq_hist_wdata;
  logic [63:0] seq_hist_wmask;

  logic        seq_dline_enable;
  logic        seq_dline_write;
  logic [9:0]  seq_dline_addr;
  logic [63:0] seq_dline_wdata;
  logic [63:0] seq_dline_wmask;
  logic [63:0] dline_rdata;

  logic               echo_start;
  logic signed [47:0] echo_acc_near0;
  logic signed [47:0] echo_acc_near1;
  logic signed [47:0] echo_acc_far_re;
  logic signed [47:0] echo_acc_far_im;
  logic signed [15:0] echo_rx;
  logic signed [15:0] echo_e_prev;
  logic signed [15:0] echo_z_prev;
  logic signed [15:0] echo_phi;
  logic signed [15:0] echo_freq;
  logic [3:0]         echo_loop_k1;
  logic [3:0]         echo_loop_k2;
  logic               echo_done;
  logic signed [15:0] echo_e;
  logic signed [15:0] echo_z_re;
  logic signed [15:0] echo_phi_next;
  logic signed [15:0] echo_freq_next;
  logic signed [15:0] echo_far_err_re;
  logic signed [15:0] echo_far_err_im;

  logic               fe_start;
  logic signed [15:0] fe_e;
  logic [15:0]        fe_theta;
  logic [15:0]        fe_carrier_inc;
  logic [15:0]        fe_tstep_frac;
  logic [16:0]        fe_tpos;
  logic signed [15:0] fe_bprev_re;
  logic signed [15:0] fe_bprev_im;
  logic [5:0]         fe_t2_count;
  logic               fe_parity;
  logic [8:0]         fe_hist_count;
  logic               fe_done;
  logic [15:0]        fe_theta_next;
  logic [16:0]        fe_tpos_next;
  logic signed [15:0] fe_bprev_re_next;
  logic signed [15:0] fe_bprev_im_next;
  logic [5:0]         fe_t2_count_next;
  logic               fe_parity_next;
  logic [8:0]         fe_hist_count_next;
  logic               fe_push;
  logic signed [15:0] fe_s_re;
  logic signed [15:0] fe_s_im;
  logic               fe_due;

  logic               sf_start;
  logic               sf_older;
  logic signed [47:0] sf_acc_re;
  logic signed [47:0] sf_acc_im;
  logic signed [15:0] sf_part_re;
  logic signed [15:0] sf_part_im;
  logic signed [11:0] sf_b1;
  logic signed [11:0] sf_b2;
  logic signed [11:0] sf_b3;
  logic [59:0]        sf_noise;
  logic [3:0]         sf_slicer_shift;
  logic [2:0]         sf_slicer_levels;
  logic [3:0]         sf_np_shift;
  logic [5:0]         sf_call;
  logic               sf_first;
  logic               sf_done;
  logic signed [15:0] sf_part_re_next;
  logic signed [15:0] sf_part_im_next;
  logic signed [11:0] sf_b1_next;
  logic signed [11:0] sf_b2_next;
  logic signed [11:0] sf_b3_next;
  logic [59:0]        sf_noise_next;
  logic signed [15:0] sf_err_re;
  logic signed [15:0] sf_err_im;

  call_seq #(
    .LANES(LANES)
  ) u_seq (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .frame_valid       (frame_valid),
    .frame_count       (frame_count),
    .smp_valid         (smp_valid),
    .smp_call          (smp_call),
    .smp_frame         (smp_frame),
    .smp_tx            (smp_tx),
    .smp_rx            (smp_rx),
    .smp_ready         (smp_ready),
    .call_en           (call_en),
    .cs_req            (cs_req),
    .cs_write          (cs_write),
    .cs_call           (cs_call),
    .cs_word           (cs_word),
    .cs_wdata          (cs_wdata),
    .cs_done           (cs_done),
    .cs_rdata          (cs_rdata),
    .frame_start       (frame_start),
    .overrun           (overrun),
    .frame_end         (frame_end),
    .frame_cycles      (frame_cycles),
    .lane_start        (lane_start),
    .lane_kind         (lane_kind),
    .lane_older        (lane_older),
    .lane_call         (lane_call),
    .lane_fresh        (lane_fresh),
    .lane_head         (lane_head),
    .frame_slot        (frame_slot),
    .lane_param_load   (lane_param_load),
    .lane_late_load    (lane_late_load),
    .lane_acc_re       (lane_acc_re),
    .lane_acc_im       (lane_acc_im),
    .lane_spill        (lane_spill),
    .state_enable      (state_enable),
    .state_write       (state_write),
    .state_addr        (state_addr),
    .state_wdata       (state_wdata),
    .state_wmask       (state_wmask),
    .state_rdata       (state_rdata),
    .hist_enable       (seq_hist_enable),
    .hist_addr         (seq_hist_addr),
    .hist_wdata        (seq_hist_wdata),
    .hist_wmask        (seq_hist_wmask),
    .dline_enable      (seq_dline_enable),
    .dline_write       (seq_dline_write),
    .dline_addr        (seq_dline_addr),
    .dline_wdata       (seq_dline_wdata),
    .dline_wmask       (seq_dline_wmask),
    .dline_rdata       (dline_rdata),
    .echo_start        (echo_start),
    .echo_acc_near0    (echo_acc_near0),
    .echo_acc_near1    (echo_acc_near1),
    .echo_acc_far_re   (echo_acc_far_re),
    .echo_acc_far_im   (echo_acc_far_im),
    .echo_rx           (echo_rx),
    .echo_e_prev       (echo_e_prev),
    .echo_z_prev       (echo_z_prev),
    .echo_phi          (echo_phi),
    .echo_freq         (echo_freq),
    .echo_loop_k1      (echo_loop_k1),
    .echo_loop_k2      (echo_loop_k2),
    .echo_e            (echo_e),
    .echo_z_re         (echo_z_re),
    .echo_phi_next     (echo_phi_next),
    .echo_freq_next    (echo_freq_next),
    .echo_far_err_re   (echo_far_err_re),
    .echo_far_err_im   (echo_far_err_im),
    .fe_start          (fe_start),
    .fe_e              (fe_e),
    .fe_theta          (fe_theta),
    .fe_carrier_inc    (fe_carrier_inc),
    .fe_tstep_frac     (fe_tstep_frac),
    .fe_tpos           (fe_tpos),
    .fe_bprev_re       (fe_bprev_re),
    .fe_bprev_im       (fe_bprev_im),
    .fe_t2_count       (fe_t2_count),
    .fe_parity         (fe_parity),
    .fe_hist_count     (fe_hist_count),
    .fe_theta_next     (fe_theta_next),
    .fe_tpos_next      (fe_tpos_next),
    .fe_bprev_re_next  (fe_bprev_re_next),
    .fe_bprev_im_next  (fe_bprev_im_next),
    .fe_t2_count_next  (fe_t2_count_next),
    .fe_parity_next    (fe_parity_next),
    .fe_hist_count_next(fe_hist_count_next),
    .fe_push           (fe_push),
    .fe_s_re           (fe_s_re),
    .fe_s_im           (fe_s_im),
    .fe_due            (fe_due),
    .sf_start          (sf_start),
    .sf_older          (sf_older),
    .sf_acc_re         (sf_acc_re),
    .sf_acc_im         (sf_acc_im),
    .sf_part_re        (sf_part_re),
    .sf_part_im        (sf_part_im),
    .sf_b1             (sf_b1),
    .sf_b2             (sf_b2),
    .sf_b3             (sf_b3),
    .sf_noise          (sf_noise),
    .sf_slicer_shift   (sf_slicer_shift),
    .sf_slicer_levels  (sf_slicer_levels),
    .sf_np_shift       (sf_np_shift),
    .sf_call           (sf_call),
    .sf_first          (sf_first),
    .sf_part_re_next   (sf_part_re_next),
    .sf_part_im_next   (sf_part_im_next),
    .sf_b1_next        (sf_b1_next),
    .sf_b2_next        (sf_b2_next),
    .sf_b3_next        (sf_b3_next),
    .sf_noise_next     (sf_noise_next),
    .sf_err_re         (sf_err_re),
    .sf_err_im         (sf_err_im)
  );

  // LANES

  logic [LANES-1:0]        lane_tap_enable;
  logic [LANES-1:0]        lane_tap_write;
  logic [LANES-1:0][1:0]   lane_tap_bank;
  logic [LANES-1:0][10:0]  lane_tap_addr;
  logic [LANES-1:0][63:0]  lane_tap_wdata;
  logic [LANES-1:0]        lane_hist_enable;
  logic [LANES-1:0][1:0]   lane_hist_bank;
  logic [LANES-1:0][10:0]  lane_hist_addr;
  logic [LANES-1:0]        lane_dline_enable;
  logic [LANES-1:0][9:0]   lane_dline_addr;
  logic [3:0][63:0]        tap_rdata;
  logic [3:0][63:0]        hist_rdata;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    lms_lane #(
      .LANE(lane)
    ) u_lane (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .start       (lane_start[lane]),
      .job_kind    (lane_kind[lane]),
      .job_older   (lane_older[lane]),
      .job_call    (lane_call[lane]),
      .job_fresh   (lane_fresh[lane]),
      .job_head    (lane_head[lane]),
      .frame_slot  (frame_slot),
      .state_rdata (state_rdata),
      .param_load  (lane_param_load[lane]),
      .late_load   (lane_late_load[lane]),
      .tap_enable  (lane_tap_enable[lane]),
      .tap_write   (lane_tap_write[lane]),
      .tap_bank    (lane_tap_bank[lane]),
      .tap_addr    (lane_tap_addr[lane]),
      .tap_wdata   (lane_tap_wdata[lane]),
      .tap_rdata   (tap_rdata),
      .hist_enable (lane_hist_enable[lane]),
      .hist_bank   (lane_hist_bank[lane]),
      .hist_addr   (lane_hist_addr[lane]),
      .hist_rdata  (hist_rdata),
      .dline_enable(lane_dline_enable[lane]),
      .dline_addr  (lane_dline_addr[lane]),
      .dline_rdata (dline_rdata),
      .acc_re      (lane_acc_re[lane]),
      .acc_im      (lane_acc_im[lane]),
      .spill_sample(lane_spill[lane])
    );
  end

  // STAGES

  echo_stage u_echo (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start     (echo_start),
    .acc_near0 (echo_acc_near0),
    .acc_near1 (echo_acc_near1),
    .acc_far_re(echo_acc_far_re),
    .acc_far_im(echo_acc_far_im),
    .rx        (echo_rx),
    .e_prev    (echo_e_prev),
    .z_prev    (echo_z_prev),
    .phi       (echo_phi),
    .freq      (echo_freq),
    .loop_k1   (echo_loop_k1),
    .loop_k2   (echo_loop_k2),
    .done      (echo_done),
    .e         (echo_e),
    .z_re      (echo_z_re),
    .phi_next  (echo_phi_next),
    .freq_next (echo_freq_next),
    .far_err_re(echo_far_err_re),
    .far_err_im(echo_far_err_im)
  );

  eq_stage u_eq (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .fe_start          (fe_start),
    .fe_e              (fe_e),
    .fe_theta          (fe_theta),
    .fe_carrier_inc    (fe_carrier_inc),
    .fe_tstep_frac     (fe_tstep_frac),
    .fe_tpos           (fe_tpos),
    .fe_bprev_re       (fe_bprev_re),
    .fe_bprev_im       (fe_bprev_im),
    .fe_t2_count       (fe_t2_count),
    .fe_parity         (fe_parity),
    .fe_hist_count     (fe_hist_count),
    .fe_done           (fe_done),
    .fe_theta_next     (fe_theta_next),
    .fe_tpos_next      (fe_tpos_next),
    .fe_bprev_re_next  (fe_bprev_re_next),
    .fe_bprev_im_next  (fe_bprev_im_next),
    .fe_t2_count_next  (fe_t2_count_next),
    .fe_parity_next    (fe_parity_next),
    .fe_hist_count_next(fe_hist_count_next),
    .fe_push           (fe_push),
    .fe_s_re           (fe_s_re),
    .fe_s_im           (fe_s_im),
    .fe_due            (fe_due),
    .sf_start          (sf_start),
    .sf_older          (sf_older),
    .sf_acc_re         (sf_acc_re),
    .sf_acc_im         (sf_acc_im),
    .sf_part_re        (sf_part_re),
    .sf_part_im        (sf_part_im),
    .sf_b1             (sf_b1),
    .sf_b2             (sf_b2),
    .sf_b3             (sf_b3),
    .sf_v1_re          (sf_noise[9:0]),
    .sf_v1_im          (sf_noise[19:10]),
    .sf_v2_re          (sf_noise[29:20]),
    .sf_v2_im          (sf_noise[39:30]),
    .sf_v3_re          (sf_noise[49:40]),
    .sf_v3_im          (sf_noise[59:50]),
    .sf_slicer_shift   (sf_slicer_shift),
    .sf_slicer_levels  (sf_slicer_levels),
    .sf_np_shift       (sf_np_shift),
    .sf_call           (sf_call),
    .sf_first          (sf_first),
    .sf_done           (sf_done),
    .sf_part_re_next   (sf_part_re_next),
    .sf_part_im_next   (sf_part_im_next),
    .sf_b1_next        (sf_b1_next),
    .sf_b2_next        (sf_b2_next),
    .sf_b3_next        (sf_b3_next),
    .sf_v1_re_next     (sf_noise_next[9:0]),
    .sf_v1_im_next     (sf_noise_next[19:10]),
    .sf_v2_re_next     (sf_noise_next[29:20]),
    .sf_v2_im_next     (sf_noise_next[39:30]),
    .sf_v3_re_next     (sf_noise_next[49:40]),
    .sf_v3_im_next     (sf_noise_next[59:50]),
    .sf_err_re         (sf_err_re),
    .sf_err_im         (sf_err_im),
    .sf_rec_valid      (rec_valid),
    .sf_rec            (rec_data)
  );

  // TAP BANKS

  logic [3:0][LANES-1:0] tap_port_enable;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        tap_port_enable[bank][lane] = lane_tap_enable[lane] && (lane_tap_bank[lane] == 2'(bank));
      end
    end
  end

  bank_port #(
    .ADDR_BITS (11),
    .PORTS     (LANES),
    .WRITE_MASK(1'b0)
  ) u_bank_near0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .port_enable(tap_port_enable[0]),
    .port_write (lane_tap_write),
    .port_addr  (lane_tap_addr),
    .port_wdata (lane_tap_wdata),
    .port_wmask ({LANES{64'hFFFF_FFFF_FFFF_FFFF}}),
    .rdata      (tap_rdata[0])
  );

  bank_port #(
    .ADDR_BITS (11),
    .PORTS     (LANES),
    .WRITE_MASK(1'b0)
  ) u_bank_near1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .port_enable(tap_port_enable[1]),
    .port_write (lane_tap_write),
    .port_addr  (lane_tap_addr),
    .port_wdata (lane_tap_wdata),
    .port_wmask ({LANES{64'hFFFF_FFFF_FFFF_FFFF}}),
    .rdata      (tap_rdata[1])
  );

  bank_port #(
    .ADDR_BITS (11),
    .PORTS     (LANES),
    .WRITE_MASK(1'b0)
  ) u_bank_far (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .port_enable(tap_port_enable[2]),
    .port_write (lane_tap_write),
    .port_addr  (lane_tap_addr),
    .port_wdata (lane_tap_wdata),
    .port_wmask ({LANES{64'hFFFF_FFFF_FFFF_FFFF}}),
    .rdata      (tap_rdata[2])
  );

  bank_port #(
    .ADDR_BITS (11),
    .PORTS     (LANES),
    .WRITE_MASK(1'b0)
  ) u_bank_eq (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .port_enable(tap_port_enable[3]),
    .port_write (lane_tap_write),
    .port_addr  (lane_tap_addr),
    .port_wdata (lane_tap_wdata),
    .port_wmask ({LANES{64'hFFFF_FFFF_FFFF_FFFF}}),
    .rdata      (tap_rdata[3])
  );

  // HISTORY BANKS

  // Port LANES of each history bank is the transmit-sample write of the sequencer.
  logic [3:0][HIST_PORTS-1:0]        hist_port_enable;
  logic [3:0][HIST_PORTS-1:0]        hist_port_write;
  logic [HIST_PORTS-1:0][10:0]       hist_port_addr;
  logic [HIST_PORTS-1:0][63:0]       hist_port_wdata;
  logic [HIST_PORTS-1:0][63:0]       hist_port_wmask;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        hist_port_enable[bank][lane] = lane_hist_enable[lane] && (lane_hist_bank[lane] == 2'(bank));
        hist_port_write[bank][lane] = 1'b0;
      end
      hist_port_enable[bank][LANES] = seq_hist_enable[bank];
      hist_port_write[bank][LANES] = 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      hist_port_addr[lane] = lane_hist_addr[lane];
      hist_port_wdata[lane] = 64'd0;
      hist_port_wmask[lane] = 64'd0;
    end
    hist_port_addr[LANES] = seq_hist_addr;
    hist_port_wdata[LANES] = seq_hist_wdata;
    hist_port_wmask[LANES] = seq_hist_wmask;
  end

  bank_port #(
    .ADDR_BITS(11),
    .PORTS    (HIST_PORTS)
  ) u_bank_hist0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .port_enable(hist_port_enable[0]),
    .port_write (hist_port_write[0]),
    .port_addr  (hist_port_addr),
    .port_wdata (hist_port_wdata),
    .port_wmask (hist_port_wmask),
    .rdata      (hist_rdata[0])
  );

  bank_port #(
    .ADDR_BITS(11),
    .PORTS    (HIST_PORTS)
  ) u_bank_hist1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .port_enable(hist_port_enable[1]),
    .port_write (hist_port_write[1]),
    .port_addr  (hist_port_addr),
    .port_wdata (hist_port_wdata),
    .port_wmask (hist_port_wmask),
    .rdata      (hist_rdata[1])
  );

  bank_port #(
    .ADDR_BITS(11),
    .PORTS    (HIST_PORTS)
  ) u_bank_hist2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .port_enable(hist_port_enable[2]),
    .port_write (hist_port_write[2]),
    .port_addr  (hist_port_addr),
    .port_wdata (hist_port_wdata),
    .port_wmask (hist_port_wmask),
    .rdata      (hist_rdata[2])
  );

  bank_port #(
    .ADDR_BITS(11),
    .PORTS    (HIST_PORTS)
  ) u_bank_hist3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .port_enable(hist_port_enable[3]),
    .port_write (hist_port_write[3]),
    .port_addr  (hist_port_addr),
    .port_wdata (hist_port_wdata),
    .port_wmask (hist_port_wmask),
    .rdata      (hist_rdata[3])
  );

  // DELAY LINE AND CALL STATE

  logic [HIST_PORTS-1:0]        dline_port_enable;
  logic [HIST_PORTS-1:0]        dline_port_write;
  logic [HIST_PORTS-1:0][9:0]   dline_port_addr;
  logic [HIST_PORTS-1:0][63:0]  dline_port_wdata;
  logic [HIST_PORTS-1:0][63:0]  dline_port_wmask;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      dline_port_enable[lane] = lane_dline_enable[lane];
      dline_port_write[lane] = 1'b0;
      dline_port_addr[lane] = lane_dline_addr[lane];
      dline_port_wdata[lane] = 64'd0;
      dline_port_wmask[lane] = 64'd0;
    end
    dline_port_enable[LANES] = seq_dline_enable;
    dline_port_write[LANES] = seq_dline_write;
    dline_port_addr[LANES] = seq_dline_addr;
    dline_port_wdata[LANES] = seq_dline_wdata;
    dline_port_wmask[LANES] = seq_dline_wmask;
  end

  bank_port #(
    .ADDR_BITS(10),
    .PORTS    (HIST_PORTS)
  ) u_bank_dline (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .port_enable(dline_port_enable),
    .port_write (dline_port_write),
    .port_addr  (dline_port_addr),
    .port_wdata (dline_port_wdata),
    .port_wmask (dline_port_wmask),
    .rdata      (dline_rdata)
  );

  bank_port #(
    .ADDR_BITS(9),
    .PORTS    (1)
  ) u_bank_state (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .port_enable(state_enable),
    .port_write (state_write),
    .port_addr  (state_addr),
    .port_wdata (state_wdata),
    .port_wmask (state_wmask),
    .rdata      (state_rdata)
  );

endmodule
