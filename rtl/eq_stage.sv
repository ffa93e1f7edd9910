// Equalizer stage: front end in the frame tail, half results, predictor, slicer and host record.
module eq_stage (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               fe_start,
  input  logic signed [15:0] fe_e,
  input  logic [15:0]        fe_theta,
  input  logic [15:0]        fe_carrier_inc,
  input  logic [15:0]        fe_tstep_frac,
  input  logic [16:0]        fe_tpos,
  input  logic signed [15:0] fe_bprev_re,
  input  logic signed [15:0] fe_bprev_im,
  input  logic [5:0]         fe_t2_count,
  input  logic               fe_parity,
  input  logic [8:0]         fe_hist_count,
  output logic               fe_done,
  output logic [15:0]        fe_theta_next,
  output logic [16:0]        fe_tpos_next,
  output logic signed [15:0] fe_bprev_re_next,
  output logic signed [15:0] fe_bprev_im_next,
  output logic [5:0]         fe_t2_count_next,
  output logic               fe_parity_next,
  output logic [8:0]         fe_hist_count_next,
  output logic               fe_push,
  output logic signed [15:0] fe_s_re,
  output logic signed [15:0] fe_s_im,
  output logic               fe_due,

  input  logic               sf_start,
  input  logic               sf_older,
  input  logic signed [47:0] sf_acc_re,
  input  logic signed [47:0] sf_acc_im,
  input  logic signed [15:0] sf_part_re,
  input  logic signed [15:0] sf_part_im,
  input  logic signed [11:0] sf_b1,
  input  logic signed [11:0] sf_b2,
  input  logic signed [11:0] sf_b3,
  input  logic signed [9:0]  sf_v1_re,
  input  logic signed [9:0]  sf_v1_im,
  input  logic signed [9:0]  sf_v2_re,
  input  logic signed [9:0]  sf_v2_im,
  input  logic signed [9:0]  sf_v3_re,
  input  logic signed [9:0]  sf_v3_im,
  input  logic [3:0]         sf_slicer_shift,
  input  logic [2:0]         sf_slicer_levels,
  input  logic [3:0]         sf_np_shift,
  input  logic [5:0]         sf_call,
  input  logic               sf_first,
  output logic               sf_done,
  output logic signed [15:0] sf_part_re_next,
  output logic signed [15:0] sf_part_im_next,
  output logic signed [11:0] sf_b1_next,
  output logic signed [11:0] sf_b2_next,
  output logic signed [11:0] sf_b3_next,
  output logic signed [9:0]  sf_v1_re_next,
  output logic signed [9:0]  sf_v1_im_next,
  output logic signed [9:0]  sf_v2_re_next,
  output logic signed [9:0]  sf_v2_im_next,
  output logic signed [9:0]  sf_v3_re_next,
  output logic signed [9:0]  sf_v3_im_next,
  output logic signed [15:0] sf_err_re,
  output logic signed [15:0] sf_err_im,
  output logic               sf_rec_valid,
  output logic [47:0]        sf_rec
);

  localparam logic signed [31:0] ROUND = 32'sd16384;

  function automatic logic signed [15:0] sat16(input logic signed [27:0] value);
    if (value > 28'sd32767) begin
      sat16 = 16'sd32767;
    end else if (value < -28'sd32768) begin
      sat16 = -16'sd32768;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  function automatic logic signed [9:0] sat10(input logic signed [12:0] value);
    if (value > 13'sd511) begin
      sat10 = 10'sd511;
    end else if (value < -13'sd512) begin
      sat10 = -10'sd512;
    end else begin
      sat10 = value[9:0];
    end
  endfunction

  function automatic logic signed [11:0] sat12(input logic signed [19:0] value);
    if (value > 20'sd2047) begin
      sat12 = 12'sd2047;
    end else if (value < -20'sd2048) begin
      sat12 = -12'sd2048;
    end else begin
      sat12 = value[11:0];
    end
  endfunction

  // FRONT END CONTROL

  logic [5:1]  fe_step;
  logic [15:0] theta;
  logic [16:0] tpos;
  logic [5:0]  t2_count;
  logic        parity;
  logic [8:0]  hist_count;
  logic        push;

  assign push = ~tpos[16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_step <= '0;
      fe_done <= 1'b0;
      fe_push <= 1'b0;
      fe_due <= 1'b0;
    end else begin
      fe_step <= {fe_step[4:1], fe_start};
      fe_done <= fe_step[5];
      if (fe_step[5]) begin
        fe_push <= push;
        fe_due <= push & parity;
      end
    end
  end

  // FRONT END STATE
  // The call-state fields are updated in place at the last step, after every use of their old values.

  logic signed [15:0] e_prev;
  logic [15:0]        carrier_inc;
  logic [15:0]        tstep_frac;
  logic signed [15:0] bprev_re;
  logic signed [15:0] bprev_im;

  always_ff @(posedge clk) begin
    if (fe_start) begin
      e_prev <= fe_e;
      theta <= fe_theta;
      carrier_inc <= fe_carrier_inc;
      tstep_frac <= fe_tstep_frac;
      tpos <= fe_tpos;
      bprev_re <= fe_bprev_re;
      bprev_im <= fe_bprev_im;
      t2_count <= fe_t2_count;
      parity <= fe_parity;
      hist_count <= fe_hist_count;
    end else if (fe_step[5]) begin
      theta <= theta + carrier_inc;
      hist_count <= (hist_count == 9'd511) ? 9'd511 : hist_count + 9'd1;
      if (push) begin
        tpos <= tpos + {1'b0, tstep_frac};
        t2_count <= (t2_count == 6'd63) ? 6'd63 : t2_count + 6'd1;
        parity <= ~parity;
      end else begin
        tpos <= tpos - 17'd65536;
      end
    end
  end

  assign fe_theta_next = theta;
  assign fe_tpos_next = tpos;
  assign fe_t2_count_next = t2_count;
  assign fe_parity_next = parity;
  assign fe_hist_count_next = hist_count;

  // DEMODULATION AND INTERPOLATION
  // One multiplier takes e_prev cos and e_prev (-sin), then both interpolation products with
  // bprev as addend. Neither b nor the interpolated sample, which lies between bprev and b, can
  // leave 16 bits, so neither is saturated.

  logic [1:0]         fe_quadrant;
  logic signed [15:0] fe_rom_value;
  logic signed [15:0] fe_cosine;
  logic signed [15:0] fe_minus_sine;
  logic signed [16:0] fe_operand_a;
  logic signed [16:0] fe_operand_b;
  logic signed [31:0] fe_addend;
  logic signed [31:0] fe_mac;
  logic signed [16:0] difference;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [15:0] s_re;
  logic signed [15:0] s_im;

  assign fe_quadrant = fe_step[1] ? theta[15:14] + 2'd1 : theta[15:14] + 2'd2;

  sine_rom u_fe_sine (
    .quadrant(fe_quadrant),
    .index   (theta[13:8]),
    .sine    (fe_rom_value)
  );

  always_comb begin
    if (fe_step[2]) begin
      fe_operand_a = e_prev;
      fe_operand_b = fe_cosine;
      fe_addend = ROUND;
    end else if (fe_step[3]) begin
      fe_operand_a = e_prev;
      fe_operand_b = fe_minus_sine;
      fe_addend = ROUND;
    end else if (fe_step[4]) begin
      fe_operand_a = difference;
      fe_operand_b = {1'b0, tpos[15:0]};
      fe_addend = {bprev_re, 16'd0};
    end else begin
      fe_operand_a = difference;
      fe_operand_b = {1'b0, tpos[15:0]};
      fe_addend = {bprev_im, 16'd0};
    end
  end

  assign fe_mac = fe_operand_a * fe_operand_b + fe_addend;

  always_ff @(posedge clk) begin
    if (fe_step[1]) begin
      fe_cosine <= fe_rom_value;
    end
    if (fe_step[2]) begin
      fe_minus_sine <= fe_rom_value;
      b_re <= fe_mac[30:15];
    end
    if (fe_step[3]) begin
      b_im <= fe_mac[30:15];
      difference <= b_re - bprev_re;
    end
    if (fe_step[4]) begin
      s_re <= fe_mac[31:16];
      difference <= b_im - bprev_im;
    end
    if (fe_step[5]) begin
      s_im <= fe_mac[31:16];
    end
  end

  assign fe_bprev_re_next = b_re;
  assign fe_bprev_im_next = b_im;
  assign fe_s_re = s_re;
  assign fe_s_im = s_im;

  // SYMBOL CONTROL

  logic [10:1] sf_step;
  logic        older;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sf_step <= '0;
      sf_done <= 1'b0;
      sf_rec_valid <= 1'b0;
    end else begin
      sf_step <= {sf_step[9:1], sf_start};
      sf_done <= sf_step[10];
      sf_rec_valid <= sf_step[10] & ~older;
    end
  end

  // SYMBOL INPUTS

  logic signed [47:21] acc_re;                   // lower bits never reach the rounded sum
  logic signed [47:21] acc_im;
  logic signed [15:0]  part_re;
  logic signed [15:0]  part_im;
  logic signed [9:0]   v1_re;
  logic signed [9:0]   v1_im;
  logic signed [9:0]   v2_re;
  logic signed [9:0]   v2_im;
  logic signed [9:0]   v3_re;
  logic signed [9:0]   v3_im;
  logic [3:0]          slicer_shift;
  logic [2:0]          slicer_levels;
  logic [3:0]          np_shift;
  logic [5:0]          call;
  logic                first;

  always_ff @(posedge clk) begin
    if (sf_start) begin
      older <= sf_older;
      acc_re <= sf_acc_re[47:21];
      acc_im <= sf_acc_im[47:21];
      part_re <= sf_part_re;
      part_im <= sf_part_im;
      v1_re <= sf_v1_re;
      v1_im <= sf_v1_im;
      v2_re <= sf_v2_re;
      v2_im <= sf_v2_im;
      v3_re <= sf_v3_re;
      v3_im <= sf_v3_im;
      slicer_shift <= sf_slicer_shift;
      slicer_levels <= sf_slicer_levels;
      np_shift <= sf_np_shift;
      call <= sf_call;
      first <= sf_first;
    end
  end

  assign sf_v2_re_next = v1_re;
  assign sf_v2_im_next = v1_im;
  assign sf_v3_re_next = v2_re;
  assign sf_v3_im_next = v2_im;

  // STEP 1: HALF RESULT
  // The older half stores its own rounded sum as part, so its part input is left out.

  logic signed [27:0] acc_re_sum;
  logic signed [27:0] acc_im_sum;
  logic signed [26:0] half_re;
  logic signed [26:0] half_im;
  logic signed [27:0] y_re_wide;
  logic signed [27:0] y_im_wide;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;

  assign acc_re_sum = acc_re + 28'sd1;
  assign acc_im_sum = acc_im + 28'sd1;
  assign half_re = acc_re_sum[27:1];
  assign half_im = acc_im_sum[27:1];
  assign y_re_wide = older ? half_re : half_re + part_re;
  assign y_im_wide = older ? half_im : half_im + part_im;

  always_ff @(posedge clk) begin
    if (sf_step[1]) begin
      y_re <= sat16(y_re_wide);
      y_im <= sat16(y_im_wide);
    end
  end

  assign sf_part_re_next = y_re;
  assign sf_part_im_next = y_im;

  // PREDICTOR AND UPDATE PRODUCTS
  // Each component has its own multiplier: b1..b3 times v1..v3 in steps 1 to 3, err times v1..v3 in steps 7 to 9.

  logic signed [11:0] b1;
  logic signed [11:0] b2;
  logic signed [11:0] b3;
  logic signed [15:0] err_re;
  logic signed [15:0] err_im;
  logic signed [15:0] re_operand_a;
  logic signed [15:0] im_operand_a;
  logic signed [9:0]  re_operand_b;
  logic signed [9:0]  im_operand_b;
  logic signed [25:0] re_addend;
  logic signed [25:0] im_addend;
  logic signed [25:0] re_mac;
  logic signed [25:0] im_mac;
  logic signed [25:0] re_product;
  logic signed [25:0] im_product;

  always_comb begin
    if (sf_step[1]) begin
      re_operand_a = b1;
      im_operand_a = b1;
      re_operand_b = v1_re;
      im_operand_b = v1_im;
    end else if (sf_step[2]) begin
      re_operand_a = b2;
      im_operand_a = b2;
      re_operand_b = v2_re;
      im_operand_b = v2_im;
    end else if (sf_step[3]) begin
      re_operand_a = b3;
      im_operand_a = b3;
      re_operand_b = v3_re;
      im_operand_b = v3_im;
    end else if (sf_step[8]) begin
      re_operand_a = err_re;
      im_operand_a = err_im;
      re_operand_b = v2_re;
      im_operand_b = v2_im;
    end else if (sf_step[9]) begin
      re_operand_a = err_re;
      im_operand_a = err_im;
      re_operand_b = v3_re;
      im_operand_b = v3_im;
    end else begin
      re_operand_a = err_re;
      im_operand_a = err_im;
      re_operand_b = v1_re;
      im_operand_b = v1_im;
    end
  end

  always_comb begin
    if (sf_step[1]) begin
      re_addend = 26'sd32;
      im_addend = 26'sd32;
    end else if (sf_step[2] | sf_step[3]) begin
      re_addend = re_product;
      im_addend = im_product;
    end else begin
      re_addend = 26'sd0;
      im_addend = 26'sd0;
    end
  end

  assign re_mac = re_operand_a * re_operand_b + re_addend;
  assign im_mac = im_operand_a * im_operand_b + im_addend;

  always_ff @(posedge clk) begin
    if (|sf_step[3:1] | |sf_step[9:7]) begin
      re_product <= re_mac;
      im_product <= im_mac;
    end
  end

  // STEP 4: SOFT SYMBOL

  logic signed [19:0] p_re_wide;
  logic signed [19:0] p_im_wide;
  logic signed [15:0] p_re;
  logic signed [15:0] p_im;
  logic signed [16:0] z_re_wide;
  logic signed [16:0] z_im_wide;
  logic signed [15:0] z_re;
  logic signed [15:0] z_im;

  assign p_re_wide = re_product[25:6];
  assign p_im_wide = im_product[25:6];
  assign p_re = sat16(p_re_wide);
  assign p_im = sat16(p_im_wide);
  assign z_re_wide = y_re - p_re;
  assign z_im_wide = y_im - p_im;

  always_ff @(posedge clk) begin
    if (sf_step[4]) begin
      z_re <= sat16(z_re_wide);
      z_im <= sat16(z_im_wide);
    end
  end

  // STEP 5: DECISION INDICES

  logic [3:0]         gain;
  logic signed [3:0]  level;
  logic signed [15:0] index_re_wide;
  logic signed [15:0] index_im_wide;
  logic               high_re;
  logic               low_re;
  logic               high_im;
  logic               low_im;
  logic signed [3:0]  index_re;
  logic signed [3:0]  index_im;
  logic               clip;

  assign gain = (slicer_shift == 4'd15) ? 4'd14 : slicer_shift;
  assign level = {1'b0, slicer_levels};
  assign index_re_wide = (z_re >>> 1) >>> gain;
  assign index_im_wide = (z_im >>> 1) >>> gain;

  // The lower clamp -L - 1 is the complement of L.
  assign high_re = index_re_wide > level;
  assign low_re = index_re_wide < ~level;
  assign high_im = index_im_wide > level;
  assign low_im = index_im_wide < ~level;

  always_ff @(posedge clk) begin
    if (sf_step[5]) begin
      index_re <= high_re ? level : (low_re ? ~level : index_re_wide[3:0]);
      index_im <= high_im ? level : (low_im ? ~level : index_im_wide[3:0]);
      clip <= high_re | low_re | high_im | low_im;
    end
  end

  // STEP 6: DECISION, ERROR AND NOISE ESTIMATE
  // The decision and the error always fit 16 bits, since the index is bounded by z itself.

  logic signed [15:0] decision_re;
  logic signed [15:0] decision_im;
  logic signed [16:0] noise_re_wide;
  logic signed [16:0] noise_im_wide;
  logic signed [12:0] noise_re_scaled;
  logic signed [12:0] noise_im_scaled;
  logic signed [9:0]  v0_re;
  logic signed [9:0]  v0_im;

  assign decision_re = {{11{index_re[3]}}, index_re, 1'b1} << gain;
  assign decision_im = {{11{index_im[3]}}, index_im, 1'b1} << gain;
  assign noise_re_wide = y_re - decision_re;
  assign noise_im_wide = y_im - decision_im;
  assign noise_re_scaled = noise_re_wide[16:4];
  assign noise_im_scaled = noise_im_wide[16:4];

  always_ff @(posedge clk) begin
    if (sf_step[6]) begin
      err_re <= decision_re - z_re;
      err_im <= decision_im - z_im;
      v0_re <= sat10(noise_re_scaled);
      v0_im <= sat10(noise_im_scaled);
    end
  end

  assign sf_err_re = err_re;
  assign sf_err_im = err_im;
  assign sf_v1_re_next = v0_re;
  assign sf_v1_im_next = v0_im;

  // STEPS 8 TO 10: PREDICTOR UPDATE
  // The coefficients are updated in place, one a step, after their use in the predictor.

  logic signed [26:0] gradient;
  logic signed [18:0] gradient_scaled;
  logic signed [18:0] correction;
  logic signed [11:0] coefficient;
  logic signed [19:0] coefficient_sum;
  logic               adapt;

  // The part-select takes the fixed 8 of the np_shift + 8 update shift.
  assign gradient = -re_product - im_product;
  assign gradient_scaled = gradient[26:8];
  assign correction = gradient_scaled >>> np_shift;
  assign adapt = (np_shift != 4'd0);

  always_comb begin
    if (sf_step[8]) begin
      coefficient = b1;
    end else if (sf_step[9]) begin
      coefficient = b2;
    end else begin
      coefficient = b3;
    end
  end

  assign coefficient_sum = coefficient + correction;

  always_ff @(posedge clk) begin
    if (sf_start) begin
      b1 <= sf_b1;
      b2 <= sf_b2;
      b3 <= sf_b3;
    end else if (adapt) begin
      if (sf_step[8]) begin
        b1 <= sat12(coefficient_sum);
      end
      if (sf_step[9]) begin
        b2 <= sat12(coefficient_sum);
      end
      if (sf_step[10]) begin
        b3 <= sat12(coefficient_sum);
      end
    end
  end

  assign sf_b1_next = b1;
  assign sf_b2_next = b2;
  assign sf_b3_next = b3;

  // HOST RECORD

  assign sf_rec = {first, clip, call, z_re, z_im, index_re, index_im};

endmodule
