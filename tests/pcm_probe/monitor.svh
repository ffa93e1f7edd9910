// Frame sync latency and PCM queue monitor, included into a copy of the bench by run.sh.
// For every frame sync, the clk edge at which the sequencer takes the port's frame report is
// printed with its distance from the pcm_clk edge that sampled the sync (the edge at which the
// port's frame toggle changes), and with what the sequencer does with it. A sync whose frame is
// never reported (the first after a reset, or a frame that lost a slot) is printed as such.
  realtime monitor_sync_time = -1.0;
  int      monitor_reported = 1;
  int      monitor_drops = 0;

  always @(dut.u_core.u_pcm.frame_toggle) begin
    if (dut.u_core.u_pcm.pcm_rst_n) begin
      if (monitor_sync_time >= 0.0 && !monitor_reported) begin
        $display("MONITOR unreported %0.3f", (monitor_sync_time - 0.0) / clk_period);
      end
      monitor_sync_time = $realtime;
      monitor_reported = 0;
    end
  end

  always @(posedge clk) begin
    if (dut.u_core.u_pcm.slot_arrived && dut.u_core.u_pcm.armed && dut.u_core.u_pcm.queue_full) begin
      monitor_drops++;
    end
    if (dut.u_core.u_seq.frame_valid) begin
      string outcome;
      if ((dut.u_core.u_seq.phase != 3'd0 && dut.u_core.u_seq.phase != 3'd5) || dut.u_core.u_seq.start_pending) begin
        outcome = "overrun";
      end else if (dut.u_core.u_seq.engine_busy || dut.u_core.u_seq.phase == 3'd5) begin
        outcome = "held";
      end else begin
        outcome = "started";
      end
      $display("MONITOR latency %0.3f %s phase %0d", ($realtime - monitor_sync_time) / clk_period,
               outcome, dut.u_core.u_seq.phase);
      monitor_reported = 1;
    end
  end

  // Each frame's LAST_FRAME_CYCLES figure with its rounds, calls, and the activations and
  // window accesses of its step 4.
  int monitor_round_cycles = 0;
  int monitor_activations = 0;
  int monitor_windows = 0;

  always @(posedge clk) begin
    if (dut.u_core.u_seq.frame_end) begin
      $display("MONITOR frame cycles %0d rounds %0.3f calls %0d activations %0d windows %0d",
               dut.u_core.u_seq.frame_cycles, monitor_round_cycles / 72.0, $countones(dut.u_core.u_seq.frame_calls),
               monitor_activations, monitor_windows);
    end
    if (dut.u_core.u_seq.begin_frame) begin
      monitor_round_cycles = 0;
      monitor_activations = 0;
      monitor_windows = 0;
    end else begin
      if (dut.u_core.u_seq.phase == 3'd2) monitor_round_cycles++;
      if (dut.u_core.u_seq.phase == 3'd5 && !dut.u_core.u_seq.activating && dut.u_core.u_seq.candidates != 0) begin
        monitor_activations++;
      end
      if (dut.u_core.u_seq.phase == 3'd5 && dut.u_core.u_seq.window_issue) monitor_windows++;
    end
  end

  final $display("MONITOR drops %0d", monitor_drops);
