`timescale 1ns/1ps

module host_checker (
  input logic       clk,                  // the bench's core clock, for the cycle checks
  input logic       rst_n,
  input logic       host_clk,
  input logic [7:0] host_data,
  input logic       host_valid,
  input logic       host_sync
);

  // SETTINGS
  realtime clk_period = 11.428;           // set by the bench from +period_ns
  bit      cut_allowed = 1'b0;            // a soft reset may cut the record in progress

  // RESULTS
  logic [47:0] records[$];                // complete records, oldest first
  realtime     record_times[$];
  logic [47:0] cut_records[$];            // records cut short, bytes left-aligned
  int          cut_lengths[$];
  int          cut_count = 0;             // records cut short since time 0
  int          last_cut_length = 0;       // bytes of the last record cut short
  int          record_starts = 0;         // host_sync bytes seen
  realtime     record_start_time = 0.0;   // host_clk rise that sampled the last host_sync
  int          errors = 0;
  string       first_error = "";

  // RESET STATE
  // Until rst_n has been seen low at a clk edge the chip runs from its start
  // state, so nothing is judged and no record is taken before then.
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  // PIN TIMING STATE
  realtime last_rise = 0.0;
  realtime last_fall = 0.0;
  realtime last_change = 0.0;
  bit      clock_seen = 1'b0;             // a full host_clk cycle since reset
  bit      reset_seen = 1'b1;             // rst_n was low since the last rise
  bit      period_changed = 1'b0;         // the clk period changed since the last rise

  // RECORD STATE
  logic [47:0] assembly = '0;
  int          assembled = 0;             // bytes of the record in progress
  logic        previous_valid = 1'b0;
  int unsigned byte_count = 0;            // for the assertions, updated after each rise

  function automatic realtime setup_time();
    return 4.0 * clk_period - 20.0;
  endfunction

  localparam realtime HOLD_TIME = 2.0;

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= 8) begin
      $display("%t host port: %s", $realtime, message);
    end
  endfunction

  // Pulse widths are not judged across a change of the clk period.
  function automatic void clock_changed(input realtime period);
    clk_period = period;
    period_changed = 1'b1;
  endfunction

  // RESET
  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    clock_seen = 1'b0;
    if (assembled > 0) begin
      cut_records.push_back(assembly);
      cut_lengths.push_back(assembled);
      cut_count++;
      last_cut_length = assembled;
    end
    assembled = 0;
    assembly = '0;
    previous_valid = 1'b0;
  end

  // CLOCK PULSE WIDTHS
  always @(posedge host_clk) begin
    if (armed && rst_n && !reset_seen && clock_seen && !period_changed) begin
      if ($realtime - last_fall < 2.0 * clk_period * 0.99) begin
        fail($sformatf("host_clk low for %0.3f ns", $realtime - last_fall));
      end
      if ($realtime - last_rise > 4.0 * clk_period * 1.01) begin
        fail($sformatf("host_clk period of %0.3f ns", $realtime - last_rise));
      end
    end
    if (rst_n && !reset_seen) begin
      clock_seen = 1'b1;
    end

    // Setup at this edge: the last change must lie far enough before it.
    if (armed && rst_n && !reset_seen && last_change > last_rise && $realtime - last_change < setup_time()) begin
      fail($sformatf("setup of %0.3f ns, %0.3f ns needed", $realtime - last_change, setup_time()));
    end
    last_rise = $realtime;
    reset_seen = !rst_n;
    period_changed = 1'b0;
  end

  always @(negedge host_clk) begin
    if (armed && rst_n && clock_seen && !period_changed && $realtime - last_rise < 2.0 * clk_period * 0.99) begin
      fail($sformatf("host_clk high for %0.3f ns", $realtime - last_rise));
    end
    last_fall = $realtime;
  end

  // Hold after the last rise: outputs must not move within HOLD_TIME of it.
  always @(host_data or host_valid or host_sync) begin
    if (armed && rst_n && clock_seen && $realtime - last_rise < HOLD_TIME) begin
      fail($sformatf("output change %0.3f ns after host_clk rose, hold is %0.1f ns",
                     $realtime - last_rise, HOLD_TIME));
    end
    last_change = $realtime;
  end

  // RECORD ASSEMBLY
  // Sampling at the rise is safe because the outputs change one clk cycle later.
  always @(posedge host_clk) begin
    if (armed && rst_n) begin
      if (host_sync && !host_valid) begin
        fail("host_sync without host_valid");
      end

      if (host_valid && host_sync) begin
        if (assembled > 0) begin
          fail($sformatf("host_sync after %0d bytes of a record", assembled));
          cut_records.push_back(assembly);
          cut_lengths.push_back(assembled);
          cut_count++;
          last_cut_length = assembled;
        end else if (previous_valid) begin
          fail("record started with no idle cycle after the last one");
        end
        record_starts++;
        record_start_time = $realtime;
        assembly = {host_data, 40'b0};
        assembled = 1;
      end else if (host_valid) begin
        if (assembled == 0) begin
          fail("host_valid without a record start");
        end else begin
          assembly[47 - 8 * assembled -: 8] = host_data;
          assembled++;
        end
      end else if (assembled > 0) begin
        if (!cut_allowed) begin
          fail($sformatf("record cut after %0d bytes", assembled));
        end
        cut_records.push_back(assembly);
        cut_lengths.push_back(assembled);
        cut_count++;
        last_cut_length = assembled;
        assembled = 0;
      end

      if (assembled == 6) begin
        records.push_back(assembly);
        record_times.push_back($realtime);
        assembled = 0;
      end
      previous_valid = host_valid;
    end
  end

  // PROTOCOL ASSERTIONS
  always @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= 0;
    end else if (host_valid && host_sync) begin
      byte_count <= 1;
    end else if (host_valid && byte_count != 0) begin
      byte_count <= byte_count + 1;
    end else begin
      byte_count <= 0;
    end
  end

  sync_opens_record: assert property (
    @(posedge host_clk) disable iff (!armed || !rst_n)
    host_sync |-> host_valid && byte_count == 0
  ) else $error("host_sync not on the first byte of a record");

  six_bytes: assert property (
    @(posedge host_clk) disable iff (!armed || !rst_n || cut_allowed)
    (byte_count inside {[1:5]}) |-> host_valid && !host_sync
  ) else $error("record shorter than six bytes");

  idle_between_records: assert property (
    @(posedge host_clk) disable iff (!armed || !rst_n)
    byte_count == 6 |-> !host_valid
  ) else $error("host_valid high right after a record");

  no_stray_byte: assert property (
    @(posedge host_clk) disable iff (!armed || !rst_n)
    host_valid && !host_sync |-> (byte_count inside {[1:5]})
  ) else $error("record byte outside a record");

  // CLK CYCLE ASSERTIONS
  int unsigned cycles_since_release = 0;  // saturates at 8

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_since_release <= 0;
    end else if (cycles_since_release < 8) begin
      cycles_since_release <= cycles_since_release + 1;
    end
  end

  host_clk_divided: assert property (
    @(posedge clk) disable iff (!armed || !rst_n || cycles_since_release < 8)
    host_clk != $past(host_clk, 2)
  ) else $error("host_clk is not clk divided by 4 with a 50%% duty cycle");

  // A change seen at a clk edge was launched by the edge before it, which must
  // be the first clk edge after host_clk rose. The multicycle paths from clk to
  // host_clk in the constraints hold only if this does.
  host_outputs_follow_host_clk: assert property (
    @(posedge clk) disable iff (!armed || !rst_n || cycles_since_release < 2)
    $changed({host_data, host_valid, host_sync}) |-> $past(host_clk) && !$past(host_clk, 2)
  ) else $error("host output changed other than in the clk cycle after a host_clk rise");

endmodule
