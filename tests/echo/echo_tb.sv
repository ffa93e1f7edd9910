`timescale 1ns/1ps

module echo_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic signed [47:0] acc_near0;
  logic signed [47:0] acc_near1;
  logic signed [47:0] acc_far_re;
  logic signed [47:0] acc_far_im;
  logic signed [15:0] rx;
  logic signed [15:0] e_prev;
  logic signed [15:0] z_prev;
  logic signed [15:0] phi;
  logic signed [15:0] freq;
  logic [3:0]         loop_k1;
  logic [3:0]         loop_k2;
  logic               done;
  logic signed [15:0] e;
  logic signed [15:0] z_re;
  logic signed [15:0] phi_next;
  logic signed [15:0] freq_next;
  logic signed [15:0] far_err_re;
  logic signed [15:0] far_err_im;

  echo_stage dut (.*);

  always #5 clk = ~clk;

  // VECTORS
  // Each line holds the inputs and the reference model's results, in hex.
  logic [15:0] expected_e;
  logic [15:0] expected_z_re;
  logic [15:0] expected_phi;
  logic [15:0] expected_freq;
  logic [15:0] expected_far_err_re;
  logic [15:0] expected_far_err_im;
  string       path;
  int          file;
  int          fields;
  int          count = 0;
  int          misses = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $error("ECHO FAIL: no +vectors");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("ECHO FAIL: cannot open %s", path);
      $finish;
    end
    repeat (2) @(posedge clk);
    rst_n = 1'b1;

    forever begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       acc_near0, acc_near1, acc_far_re, acc_far_im, rx, e_prev, z_prev, phi, freq,
                       loop_k1, loop_k2, expected_e, expected_z_re, expected_phi, expected_freq,
                       expected_far_err_re, expected_far_err_im);
      if (fields != 17) break;
      @(negedge clk) start = 1'b1;
      @(negedge clk) start = 1'b0;
      wait (done);
      @(negedge clk);
      count++;
      if (e !== expected_e || z_re !== expected_z_re || phi_next !== expected_phi
          || freq_next !== expected_freq || far_err_re !== expected_far_err_re
          || far_err_im !== expected_far_err_im) begin
        misses++;
        if (misses <= 10) begin
          $display("MISMATCH vector %0d: e %h/%h z_re %h/%h phi %h/%h freq %h/%h far_err %h %h/%h %h",
                   count, e, expected_e, z_re, expected_z_re, phi_next, expected_phi, freq_next,
                   expected_freq, far_err_re, far_err_im, expected_far_err_re, expected_far_err_im);
        end
      end
    end

    if (count == 0) begin
      $error("ECHO FAIL: no vector read from %s", path);
    end else if (misses != 0) begin
      $error("ECHO FAIL: %0d of %0d vectors differ from the model", misses, count);
    end else begin
      $display("ECHO PASS: %0d vectors equal the model", count);
    end
    $finish;
  end

endmodule
