// Echo finishing of one call: residual, far rotation, phase-roll loop and far update errors.
module echo_stage (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [47:0] acc_near0,
  input  logic signed [47:0] acc_near1,
  input  logic signed [47:0] acc_far_re,
  input  logic signed [47:0] acc_far_im,
  input  logic signed [15:0] rx,
  input  logic signed [15:0] e_prev,
  input  logic signed [15:0] z_prev,
  input  logic signed [15:0] phi,
  input  logic signed [15:0] freq,
  input  logic [3:0]         loop_k1,
  input  logic [3:0]         loop_k2,
  output logic               done,
  output logic signed [15:0] e,
  output logic signed [15:0] z_re,
  output logic signed [15:0] phi_next,
  output logic signed [15:0] freq_next,
  output logic signed [15:0] far_err_re,
  output logic signed [15:0] far_err_im
);

  localparam logic signed [32:0] ROUND        = 33'sd16384;
  localparam logic signed [32:0] DETECT_ROUND = 33'sd256;

  function automatic logic signed [15:0] sat16(input logic signed [26:0] value);
    if (value > 27'sd32767) begin
      sat16 = 16'sd32767;
    end else if (value < -27'sd32768) begin
      sat16 = -16'sd32768;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  // CONTROL

  logic [10:1] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      done <= 1'b0;
    end else begin
      step <= {step[9:1], start};
      done <= step[10];
    end
  end

  // INPUT REGISTERS

  logic signed [47:0]  near0;
  logic signed [47:0]  near1;
  logic signed [47:22] far_re;                   // lower bits never reach the rounded sum
  logic signed [47:22] far_im;
  logic signed [15:0]  rx_q;
  logic signed [15:0]  e_prev_q;
  logic signed [15:0]  z_prev_q;
  logic signed [15:0]  phi_q;
  logic signed [15:0]  freq_q;
  logic [3:0]          loop_k1_q;
  logic [3:0]          loop_k2_q;

  always_ff @(posedge clk) begin
    if (start) begin
      near0 <= acc_near0;
      near1 <= acc_near1;
      far_re <= acc_far_re[47:22];
      far_im <= acc_far_im[47:22];
      rx_q <= rx;
      e_prev_q <= e_prev;
      z_prev_q <= z_prev;
      phi_q <= phi;
      freq_q <= freq;
      loop_k1_q <= loop_k1;
      loop_k2_q <= loop_k2;
    end
  end

  // STEP 1: FILTER OUTPUTS AND ROTATION TERMS

  logic signed [49:0] near_sum;
  logic signed [26:0] far_re_sum;
  logic signed [26:0] far_im_sum;
  logic signed [26:0] y_near_wide;
  logic signed [25:0] y_re_wide;
  logic signed [25:0] y_im_wide;
  logic signed [15:0] y_re_value;
  logic signed [15:0] y_im_value;
  logic signed [15:0] cosine_value;
  logic signed [15:0] sine_value;
  logic signed [16:0] s_minus_c_value;

  assign near_sum = near0 + near1 + 50'sd4194304;
  assign far_re_sum = far_re + 27'sd1;
  assign far_im_sum = far_im + 27'sd1;
  assign y_near_wide = near_sum[49:23];
  assign y_re_wide = far_re_sum[26:1];
  assign y_im_wide = far_im_sum[26:1];
  assign y_re_value = sat16(y_re_wide);
  assign y_im_value = sat16(y_im_wide);

  assign s_minus_c_value = sine_value - cosine_value;

  sine_rom u_cosine (
    .quadrant(phi_q[15:14] + 2'd1),
    .index   (phi_q[13:8]),
    .sine    (cosine_value)
  );

  sine_rom u_sine (
    .quadrant(phi_q[15:14]),
    .index   (phi_q[13:8]),
    .sine    (sine_value)
  );

  logic signed [15:0] y_near;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic signed [16:0] y_sum;
  logic signed [15:0] cosine;
  logic signed [15:0] minus_s;
  logic signed [16:0] minus_c_minus_s;
  logic signed [16:1] s_minus_c_high;
  logic signed [16:0] s_minus_c;

  always_ff @(posedge clk) begin
    if (step[1]) begin
      y_near <= sat16(y_near_wide);
      y_re <= y_re_value;
      y_im <= y_im_value;
      y_sum <= y_re_value + y_im_value;
      cosine <= cosine_value;
      minus_s <= -sine_value;
      minus_c_minus_s <= -cosine_value - sine_value;
      s_minus_c_high <= s_minus_c_value[16:1];
    end
  end

  // Bit 0 of s - c equals bit 0 of -c - s, so it is not stored twice.
  assign s_minus_c = {s_minus_c_high, minus_c_minus_s[0]};

  // SHARED MULTIPLIER
  // The rotation takes three products: z_re = c (y_re + y_im) - y_im (c + s) and
  // z_im = c (y_re + y_im) + y_re (s - c), with the common product held for the second sum.
  // Steps 5 to 8 then form e c, d q, e z_im and e (-s). The rounding constant enters with the
  // first product of each sum. The detector sum e z_im + d q + 2**8 reaches 2**31 + 2**8, so
  // the sum is kept to 33 bits. The other sums fit 32 bits because |c| and |s| stay under 2**15.

  logic signed [15:0] z_im;
  logic signed [15:0] detect_d;
  logic signed [15:0] detect_q;
  logic signed [16:0] operand_a;
  logic signed [16:0] operand_b;
  logic signed [32:0] addend;
  logic signed [32:0] mac;
  logic signed [32:0] product;
  logic signed [32:0] shared_term;
  logic signed [17:0] product_high;

  always_comb begin
    if (step[2]) begin
      operand_a = y_sum;
      operand_b = cosine;
    end else if (step[3]) begin
      operand_a = y_im;
      operand_b = minus_c_minus_s;
    end else if (step[4]) begin
      operand_a = y_re;
      operand_b = s_minus_c;
    end else if (step[6]) begin
      operand_a = detect_d;
      operand_b = detect_q;
    end else if (step[7]) begin
      operand_a = e;
      operand_b = z_im;
    end else if (step[8]) begin
      operand_a = e;
      operand_b = minus_s;
    end else begin
      operand_a = e;
      operand_b = cosine;
    end
  end

  always_comb begin
    if (step[3] || step[7]) begin
      addend = product;
    end else if (step[4]) begin
      addend = shared_term;
    end else if (step[6]) begin
      addend = DETECT_ROUND;
    end else begin
      addend = ROUND;
    end
  end

  assign mac = operand_a * operand_b + addend;
  assign product_high = product[32:15];

  always_ff @(posedge clk) begin
    if (|step[7:2]) begin
      product <= mac;
    end
    if (step[3]) begin
      shared_term <= product;
    end
  end

  // STEP 4: RESIDUAL

  logic signed [15:0] z_re_value;
  logic signed [17:0] residual;

  assign z_re_value = sat16(product_high);
  assign residual = rx_q - y_near - z_re_value;

  always_ff @(posedge clk) begin
    if (step[4]) begin
      z_re <= z_re_value;
      e <= sat16(residual);
    end
  end

  // STEPS 5 AND 6: QUADRATURE PART, DETECTOR INPUTS AND FAR ERROR

  logic signed [16:0] residual_pair;
  logic signed [16:0] estimate_step;

  assign residual_pair = e + e_prev_q;
  assign estimate_step = z_prev_q - z_re;

  always_ff @(posedge clk) begin
    if (step[5]) begin
      z_im <= sat16(product_high);
      detect_d <= residual_pair[16:1];
      detect_q <= sat16(estimate_step);
    end
    if (step[6]) begin
      far_err_re <= product[30:15];
    end
  end

  // STEPS 8 TO 10: PHASE-ROLL LOOP
  // freq carries 7 fraction bits, so its term is pe * 2**7 shifted down by loop_k2 and rounded
  // half away from zero, which leaves no drift on a pe that is only noise. A rounded shift by k
  // is a shift by k - 1, an increment and one more shift, and a negative value is first made
  // one smaller, so that its ties round down. A gain of 0 shifts by 15 and its term is dropped.
  // A phase gain of 0 drops the frequency term too, since that loop has no damping. freq is
  // held within 14 bits, and phi takes the new freq rounded to whole steps.

  logic signed [23:0] pe_wide;
  logic signed [15:0] pe;
  logic signed [15:0] phase_part;
  logic signed [16:0] phase_round;
  logic signed [15:0] phase_term;

  assign pe_wide = product[32:9];
  assign pe = sat16(pe_wide);
  assign phase_part = pe >>> (loop_k1_q - 4'd1);
  assign phase_round = phase_part + 17'sd1;
  assign phase_term = (loop_k1_q == 4'd0) ? 16'sd0 : phase_round[16:1];

  logic signed [15:0] pe_q;
  logic signed [15:0] phase_term_q;

  always_ff @(posedge clk) begin
    if (step[8]) begin
      far_err_im <= mac[30:15];
      pe_q <= pe;
      phase_term_q <= phase_term;
    end
  end

  logic signed [16:0] pe_less;
  logic signed [23:0] pe_scaled;
  logic signed [23:0] freq_part;
  logic signed [23:0] freq_round;
  logic signed [22:0] freq_term;
  logic signed [23:0] freq_sum;

  assign pe_less = pe_q - 17'sd1;
  assign pe_scaled = pe_q[15] ? {pe_less, 7'h7F} : {pe_q[15], pe_q, 7'h00};
  assign freq_part = pe_scaled >>> (loop_k2_q - 4'd1);
  assign freq_round = freq_part + 24'sd1;
  assign freq_term = (loop_k1_q == 4'd0 || loop_k2_q == 4'd0) ? 23'sd0 : freq_round[23:1];
  assign freq_sum = freq_q - freq_term;

  always_ff @(posedge clk) begin
    if (step[9]) begin
      if (freq_sum > 24'sd8191) begin
        freq_next <= 16'sd8191;
      end else if (freq_sum < -24'sd8192) begin
        freq_next <= -16'sd8192;
      end else begin
        freq_next <= freq_sum[15:0];
      end
    end
  end

  logic signed [10:0] freq_steps_round;
  logic signed [9:0]  freq_steps;

  assign freq_steps_round = (freq_next >>> 6) + 11'sd1;
  assign freq_steps = freq_steps_round[10:1];

  always_ff @(posedge clk) begin
    if (step[10]) begin
      phi_next <= phi_q + {{6{freq_steps[9]}}, freq_steps} - phase_term_q;
    end
  end

endmodule
