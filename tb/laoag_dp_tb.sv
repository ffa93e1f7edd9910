`timescale 1ns/1ps

module laoag_dp_tb;

  // REGISTER MAP
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_IRQ_EN = 7'h03;
  localparam logic [6:0] ADDR_LAST_FRAME_CYCLES = 7'h04;
  localparam logic [6:0] ADDR_MAX_FRAME_CYCLES = 7'h05;
  localparam logic [6:0] ADDR_CALL_EN_LO = 7'h06;
  localparam logic [6:0] ADDR_CALL_EN_HI = 7'h07;
  localparam logic [6:0] ADDR_LAW_LO = 7'h08;
  localparam logic [6:0] ADDR_LAW_HI = 7'h09;
  localparam logic [6:0] ADDR_CS_CTRL = 7'h0A;
  localparam logic [6:0] ADDR_CS_DATA_LO = 7'h0B;
  localparam logic [6:0] ADDR_CS_DATA_HI = 7'h0C;

  localparam int OVERRUN = 0;
  localparam int HOST_OVERFLOW = 1;
  localparam int CS_BUSY = 2;
  localparam int CS_DONE = 3;

  localparam logic [63:0] HOST_MASK_WORD0 = 64'h0000_00FF_FFFF_FFFF;
  localparam logic [63:0] HOST_MASK_WORD1 = 64'h0000_0000_FFFF_FFFF;

  localparam int WRITE_EDGES = 40;          // byte 5 of a write frame is ignored
  localparam int READ_EDGES = 48;

  // Bytes that the chip ignores carry this pattern rather than zeros.
  localparam logic [55:0] IGNORED_BYTES = 56'hA5_5A_C3_3C_96_69_F0;

  localparam int MAX_CONFIG = 4096;
  localparam int MAX_EVENTS = 4096;
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_CHECKS = 4096;
  localparam int MAX_PCM_WORDS = 32768;     // as in pcm_source

  // CHIP PINS
  logic       clk;
  logic       rst_n;
  logic       irq;
  logic       pcm_clk;
  logic       pcm_fs;
  logic [1:0] pcm_rx;
  logic [1:0] pcm_tx;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       spi_miso;
  logic       host_clk;
  logic [7:0] host_data;
  logic       host_valid;
  logic       host_sync;
  logic       test_mode;
  logic       scan_en;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

  laoag_dp dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .irq       (irq),
    .pcm_clk   (pcm_clk),
    .pcm_fs    (pcm_fs),
    .pcm_rx    (pcm_rx),
    .pcm_tx    (pcm_tx),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .host_clk  (host_clk),
    .host_data (host_data),
    .host_valid(host_valid),
    .host_sync (host_sync),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  pcm_source u_pcm (
    .test_clk(clk),
    .pcm_clk (pcm_clk),
    .pcm_fs  (pcm_fs),
    .pcm_rx  (pcm_rx),
    .pcm_tx  (pcm_tx)
  );

  spi_master u_spi (
    .spi_sck (spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  host_checker u_host (
    .clk       (clk),
    .rst_n     (rst_n),
    .host_clk  (host_clk),
    .host_data (host_data),
    .host_valid(host_valid),
    .host_sync (host_sync)
  );

  // CORE CLOCK
  realtime clk_period = 11.428;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 11.428;
    end
    u_host.clk_period = clk_period;
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // STATIC INPUTS
  // rst_n starts high and falls at the first reset, so the asynchronous reset
  // acts at once from any start state.
  initial begin
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // PORT ASSERTIONS
  // In test mode the SPI port runs on clk and scan owns its resets, so the rule does not hold.
  // Nothing is judged before the host checker is armed by the first reset.
  miso_idle: assert property (
    @(posedge clk) disable iff (test_mode || !u_host.armed) spi_cs_n |-> !spi_miso
  ) else $error("spi_miso high while spi_cs_n is high");

  // VERDICT
  int    failures = 0;
  string first_failure = "";

  function automatic void fail(input string message);
    failures++;
    if (failures == 1) begin
      first_failure = message;
    end
    if (failures <= 20) begin
      $display("%t FAIL %s", $realtime, message);
    end
  endfunction

  task automatic finish_bench();
    if (u_host.errors != 0) begin
      fail($sformatf("host port checker: %0d errors, first: %s", u_host.errors, u_host.first_error));
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures, first: %s", failures, first_failure);
    end
    $finish;
  endtask

  // WATCHDOG
  realtime watchdog_ns = 0.0;
  string   test_name = "none";

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_ns / 1000.0));
    finish_bench();
  end

  task automatic wait_until(input realtime moment);
    if ($realtime < moment) begin
      #(moment - $realtime);
    end
  endtask

  // CASE DATA
  string       case_name;
  logic [31:0] meta [0:7];
  logic [39:0] config_words [0:MAX_CONFIG-1];
  logic [55:0] event_words [0:MAX_EVENTS-1];
  logic [47:0] record_words [0:MAX_RECORDS-1];
  logic [95:0] check_words [0:MAX_CHECKS-1];
  logic [31:0] pcm_words [0:MAX_PCM_WORDS-1];
  int          case_frames;
  int          config_count;
  int          event_count;
  int          record_count;
  int          check_count;
  realtime     case_half_period;
  int          case_lanes;
  int          last_record_frame;

  function automatic int count_lines(input string path);
    int    file;
    int    lines;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      return -1;
    end
    lines = 0;
    while (!$feof(file)) begin
      if ($fgets(line, file) > 0) begin
        for (int index = 0; index < line.len(); index++) begin
          if (line[index] != " " && line[index] != "\n" && line[index] != "\r" && line[index] != "\t") begin
            lines++;
            break;
          end
        end
      end
    end
    $fclose(file);
    return lines;
  endfunction

  function automatic bit case_file(input string name, input int expected, input int limit, output string path);
    int lines;
    path = {"tests/cases/", case_name, "/", name};
    lines = count_lines(path);
    if (lines < 0) begin
      fail($sformatf("case %s: %s is missing", case_name, name));
      return 1'b0;
    end
    if (expected >= 0 && lines != expected) begin
      fail($sformatf("case %s: %s has %0d lines, meta gives %0d", case_name, name, lines, expected));
      return 1'b0;
    end
    if (lines > limit) begin
      fail($sformatf("case %s: %s has %0d lines, the bench holds %0d", case_name, name, lines, limit));
      return 1'b0;
    end
    return lines != 0;
  endfunction

  function automatic bit load_case(input string name);
    string path;
    case_name = name;
    if (!case_file("meta.hex", 8, 8, path)) begin
      return 1'b0;
    end
    $readmemh(path, meta);
    case_frames = meta[0];
    config_count = meta[1];
    event_count = meta[2];
    record_count = meta[3];
    check_count = meta[4];
    case_half_period = (meta[5] == 0) ? 244.140 : meta[5] / 1000.0;
    case_lanes = meta[6];
    last_record_frame = meta[7];

    if (case_file("config.hex", config_count, MAX_CONFIG, path)) begin
      $readmemh(path, config_words);
    end
    if (case_file("pcm.hex", case_frames * 32, MAX_PCM_WORDS, path)) begin
      $readmemh(path, pcm_words);
    end
    if (case_file("events.hex", event_count, MAX_EVENTS, path)) begin
      $readmemh(path, event_words);
    end
    if (case_file("records.hex", record_count, MAX_RECORDS, path)) begin
      $readmemh(path, record_words);
    end
    if (case_file("checks.hex", check_count, MAX_CHECKS, path)) begin
      $readmemh(path, check_words);
    end
    if (failures != 0) begin
      return 1'b0;
    end

    // Every write and read must fall in a frame that the bench sends.
    for (int index = 0; index < config_count; index++) begin
      if (config_words[index][39]) begin
        fail($sformatf("case %s: config write %0d to address %02h", name, index, config_words[index][39:32]));
      end
    end
    for (int index = 0; index < event_count; index++) begin
      if (event_words[index][39]) begin
        fail($sformatf("case %s: event %0d to address %02h", name, index, event_words[index][39:32]));
      end
      if (index > 0 && event_words[index][55:40] < event_words[index - 1][55:40]) begin
        fail($sformatf("case %s: event %0d is out of frame order", name, index));
      end
      if (event_words[index][55:40] > case_frames + 2) begin
        fail($sformatf("case %s: event %0d is in frame %0d, past the last frame sent", name, index, event_words[index][55:40]));
      end
    end
    for (int index = 0; index < check_count; index++) begin
      if (check_words[index][79:78] != 0 || check_words[index][71:67] != 0) begin
        fail($sformatf("case %s: check %0d of call %0d word %0d", name, index, check_words[index][79:72], check_words[index][71:64]));
      end
      if (index > 0 && check_words[index][95:80] < check_words[index - 1][95:80]) begin
        fail($sformatf("case %s: check %0d is out of frame order", name, index));
      end
      if (check_words[index][95:80] > case_frames + 2) begin
        fail($sformatf("case %s: check %0d is in frame %0d, past the last frame sent", name, index, check_words[index][95:80]));
      end
    end
    if (last_record_frame > case_frames + 2) begin
      fail($sformatf("case %s: last record in core frame %0d, the bench processes up to %0d", name, last_record_frame, case_frames + 2));
    end
    $display("%t case %s: %0d frames, %0d config writes, %0d events, %0d records, %0d checks, pcm_clk half period %0.3f ns",
             $realtime, name, case_frames, config_count, event_count, record_count, check_count, case_half_period);
    return failures == 0;
  endfunction

  // REGISTER MODEL
  logic [31:0] id_value;
  int          lanes;
  logic [31:0] irq_enable;
  logic [63:0] call_enable;
  logic [63:0] law;
  logic [31:0] cs_control;
  logic [31:0] cs_write_low;
  logic [31:0] cs_write_high;
  bit          cs_done;
  logic [63:0] host_words [0:127];          // call * 2 + word
  bit          host_known [0:127];
  bit          refused_expected;            // LAST_REFUSED of the next status byte
  realtime     release_time;                // last rst_n release

  task automatic reset_model();
    irq_enable = '0;
    call_enable = '0;
    law = '0;
    cs_control = '0;
    cs_write_low = '0;
    cs_write_high = '0;
    cs_done = 1'b0;
    refused_expected = 1'b0;
    u_pcm.a_law = '0;
  endtask

  task automatic model_write(input logic [6:0] address, input logic [31:0] data);
    int slot;
    case (address)
      ADDR_IRQ_EN: irq_enable = data & 32'h0000_000B;
      ADDR_CALL_EN_LO: call_enable[31:0] = data;
      ADDR_CALL_EN_HI: call_enable[63:32] = data;
      ADDR_LAW_LO: law[31:0] = data;
      ADDR_LAW_HI: law[63:32] = data;
      ADDR_CS_DATA_LO: cs_write_low = data;
      ADDR_CS_DATA_HI: cs_write_high = data;
      ADDR_STATUS: begin
        if (data[CS_DONE]) begin
          cs_done = 1'b0;
        end
      end
      ADDR_CS_CTRL: begin
        cs_control = data & 32'h0001_01FF;
        cs_done = 1'b0;
        if (data[16] && data[8:6] < 2) begin
          slot = data[5:0] * 2 + data[8:6];
          host_words[slot] = {cs_write_high, cs_write_low} & (data[8:6] == 0 ? HOST_MASK_WORD0 : HOST_MASK_WORD1);
          host_known[slot] = 1'b1;
        end
      end
      default: ;
    endcase
    u_pcm.a_law = law;
  endtask

  // SPI ACCESS
  // One process makes and checks every frame, so that the transfer is not
  // inlined at each call site, which made the bench slow to compile.
  bit          spi_request = 1'b0;
  bit          spi_reply = 1'b0;
  bit          request_read;
  logic [6:0]  request_address;
  logic [31:0] request_data;
  int          request_edges;
  int          request_hold_edge;
  logic [31:0] request_expected;
  logic [31:0] request_mask;
  string       request_what;
  bit          request_refused;
  bit          request_ready;
  logic [31:0] reply_value;
  int          reply_done;

  // Expectations of the next frame alone, for one that meets a soft reset
  bit          next_refused = 1'b0;       // its access is refused
  bit          next_ready = 1'b1;         // CORE_READY in its status byte

  initial begin
    logic [63:0] mosi_bits;
    logic [63:0] miso_bits;
    logic [63:0] want;
    logic [63:0] care;
    forever begin
      wait (spi_request != spi_reply);
      mosi_bits = request_read ? {1'b1, request_address, IGNORED_BYTES}
                               : {1'b0, request_address, request_data, IGNORED_BYTES[23:0]};
      want = {8'h00, request_ready, refused_expected, 6'b0,
              request_read && !request_refused ? request_expected : 32'b0, 16'h0000};
      care = {16'hFFFF, request_read && !request_refused ? request_mask : 32'hFFFF_FFFF, 16'hFFFF};
      u_spi.transfer(mosi_bits, request_edges, request_hold_edge, miso_bits, reply_done);
      reply_value = miso_bits[47:16];
      care = care & (reply_done == 0 ? 64'b0 : ~64'b0 << (64 - reply_done));
      if (((miso_bits ^ want) & care) != 0) begin
        fail($sformatf("%s: SPI %s 0x%02h (%0d edges): MISO %016h, expected %016h under mask %016h",
                       request_what, request_read ? "read" : "write", request_address, reply_done, miso_bits, want, care));
      end

      // A read is issued at the 8th rising edge and a write at the 40th.
      if ((request_read && reply_done >= 8) || (!request_read && reply_done >= 40)) begin
        refused_expected = request_refused;
        if (!request_read && !request_refused) begin
          model_write(request_address, request_data);
        end
      end
      spi_reply = spi_request;
    end
  end

  task automatic spi_frame(
    input  bit          read,
    input  logic [6:0]  address,
    input  logic [31:0] data,
    input  int          edges,
    input  int          hold_edge,
    input  logic [31:0] expected,
    input  logic [31:0] mask,
    input  string       what,
    output logic [31:0] value,
    output int          done
  );
    request_read = read;
    request_address = address;
    request_data = data;
    request_edges = edges;
    request_hold_edge = hold_edge;
    request_expected = expected;
    request_mask = mask;
    request_what = what;
    request_refused = next_refused;
    request_ready = next_ready;
    next_refused = 1'b0;
    next_ready = 1'b1;
    spi_request = !spi_request;
    wait (spi_reply == spi_request);
    value = reply_value;
    done = reply_done;
  endtask

  task automatic write_register(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] value;
    int done;
    spi_frame(1'b0, address, data, WRITE_EDGES, 0, '0, '0, "write", value, done);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [31:0] value);
    int done;
    spi_frame(1'b1, address, '0, READ_EDGES, 0, '0, '0, "read", value, done);
  endtask

  task automatic check_register(input logic [6:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;
    int done;
    spi_frame(1'b1, address, '0, READ_EDGES, 0, expected, mask, what, value, done);
  endtask

  // Window access
  task automatic wait_window_done(input string what);
    logic [31:0] status;
    realtime limit;
    limit = $realtime + 3.0 * u_pcm.frame_period() + 20000.0;
    forever begin
      read_register(ADDR_STATUS, status);
      if (status[OVERRUN] || status[HOST_OVERFLOW]) begin
        fail($sformatf("%s: STATUS %08h has OVERRUN or HOST_OVERFLOW set", what, status));
      end
      if (!status[CS_BUSY] && status[CS_DONE]) begin
        break;
      end
      if ($realtime > limit) begin
        fail($sformatf("%s: window access not performed, STATUS %08h", what, status));
        break;
      end
    end
    cs_done = 1'b1;
  endtask

  task automatic window_read(input int call, input int word, output logic [63:0] value, input string what);
    logic [31:0] low;
    logic [31:0] high;
    write_register(ADDR_CS_CTRL, {15'b0, 1'b0, 7'b0, word[2:0], call[5:0]});
    wait_window_done(what);
    read_register(ADDR_CS_DATA_LO, low);
    read_register(ADDR_CS_DATA_HI, high);
    value = {high, low};
  endtask

  task automatic window_write(input int call, input int word, input logic [63:0] value);
    write_register(ADDR_CS_DATA_LO, value[31:0]);
    write_register(ADDR_CS_DATA_HI, value[63:32]);
    write_register(ADDR_CS_CTRL, {15'b0, 1'b1, 7'b0, word[2:0], call[5:0]});
    wait_window_done("window write");
  endtask

  task automatic check_id();
    logic [31:0] value;
    read_register(ADDR_ID, value);
    id_value = value;
    lanes = value[3:0];
    if (value[31:16] != 16'h4C44 || value[15:8] != 8'h01 || value[7:4] != 4'h0) begin
      fail($sformatf("ID reads %08h", value));
    end
    if (lanes < 2 || lanes > 4) begin
      fail($sformatf("ID gives LANES = %0d", lanes));
    end
  endtask

  // RESET
  task automatic check_outputs_low(input string when);
    if (irq !== 1'b0 || spi_miso !== 1'b0 || host_clk !== 1'b0 || host_data !== 8'h00
        || host_valid !== 1'b0 || host_sync !== 1'b0 || scan_out !== 5'b0) begin
      fail($sformatf("outputs not low %s: irq %b miso %b host_clk %b data %h valid %b sync %b scan_out %b",
                     when, irq, spi_miso, host_clk, host_data, host_valid, host_sync, scan_out));
    end
  endtask

  // rst_n is held for three pcm_clk periods and eight clk cycles, beyond the
  // 2 and 4 that the chip needs, and released off the clk edges.
  task automatic assert_reset();
    rst_n = 1'b0;
    #1.0;
    check_outputs_low("1 ns after rst_n fell");
  endtask

  task automatic release_reset();
    #(6.0 * u_pcm.half_period + 8.0 * clk_period);
    check_outputs_low("at the end of reset");
    #0.3;
    rst_n = 1'b1;
    release_time = $realtime;
    reset_model();
    u_host.cut_allowed = 1'b0;
  endtask

  task automatic chip_reset(input realtime pcm_half_period);
    u_pcm.stop();
    u_pcm.half_period = pcm_half_period;
    wait_until(u_spi.deselect_time + 10.0);
    assert_reset();
    release_reset();

    // First access at the earliest time after the release.
    wait_until(release_time + 1000.0);
  endtask

  // RECORD COMPARISON
  typedef enum int {RECORDS_NONE, RECORDS_CASE, RECORDS_IDLE, RECORDS_LATE} record_mode_t;
  record_mode_t record_mode = RECORDS_NONE;
  int           record_index = 0;         // next expected record of the case
  int           record_failures = 0;
  bit           idle_seen [0:63];         // idle mode: a call has sent its first record
  int           idle_last_call;
  realtime      idle_last_time;
  int           idle_records = 0;         // idle mode: records taken
  realtime      call0_record_times [0:63]; // case mode: when call 0's record of a core frame came

  function automatic void check_idle_record(input logic [47:0] record, input realtime moment);
    int call;
    call = record[45:40];
    if (!call_enable[call]) begin
      fail($sformatf("record %012h of call %0d, which is not enabled", record, call));
    end
    if (record[46] || record[39:0] != 40'b0) begin
      fail($sformatf("record %012h of call %0d is not the zero-input record", record, call));
    end
    if (record[47] == idle_seen[call]) begin
      fail($sformatf("record %012h of call %0d has the first-symbol flag %b", record, call, record[47]));
    end
    idle_seen[call] = 1'b1;
    idle_records++;

    // Records of one core frame leave in call order.
    if (u_pcm.frames_started > 0 && idle_last_time > u_pcm.frame_starts[u_pcm.frames_started - 1] && call <= idle_last_call) begin
      fail($sformatf("record of call %0d after call %0d in one frame", call, idle_last_call));
    end
    idle_last_call = call;
    idle_last_time = moment;
  endfunction

  function automatic logic [47:0] prefix_mask(input int length);
    return ~48'b0 << (48 - 8 * length);
  endfunction

  initial begin
    logic [47:0] record;
    realtime moment;
    int length;
    forever begin
      @(posedge clk);
      while (u_host.records.size() > 0) begin
        record = u_host.records.pop_front();
        moment = u_host.record_times.pop_front();
        case (record_mode)
          RECORDS_CASE: begin
            if (record_index >= record_count) begin
              fail($sformatf("record %0d (%012h) beyond the %0d expected", record_index, record, record_count));
            end else if (record != record_words[record_index]) begin
              record_failures++;
              fail($sformatf("record %0d at %0.3f ns: expected %012h, got %012h",
                             record_index, moment, record_words[record_index], record));
            end
            record_index++;
            if (record[45:40] == 6'd0 && u_pcm.frames_started >= 2 && u_pcm.frames_started <= 65) begin
              call0_record_times[u_pcm.frames_started - 2] = moment;
            end
          end
          RECORDS_IDLE: check_idle_record(record, moment);
          RECORDS_LATE: late_record(record, moment);
          default: fail($sformatf("record %012h while none is expected", record));
        endcase
      end
      while (u_host.cut_records.size() > 0) begin
        record = u_host.cut_records.pop_front();
        length = u_host.cut_lengths.pop_front();
        if (record_mode == RECORDS_CASE && record_index < record_count
            && ((record ^ record_words[record_index]) & prefix_mask(length)) != 0) begin
          fail($sformatf("record %0d cut after %0d bytes: %012h is no prefix of %012h",
                         record_index, length, record, record_words[record_index]));
        end
      end
    end
  end

  // CASE RUN
  int      next_event;
  int      next_check;
  realtime frame_guard;                   // last issue time before a frame sync

  task automatic configure_case();
    logic [6:0] address;
    for (int index = 0; index < config_count; index++) begin
      address = config_words[index][38:32];
      write_register(address, config_words[index][31:0]);
      if (address == ADDR_CS_CTRL) begin
        wait_window_done($sformatf("config write %0d", index));
      end
    end
  endtask

  task automatic begin_case();
    if (case_lanes != 0 && case_lanes != lanes) begin
      fail($sformatf("case %s is made for LANES = %0d, the chip has %0d", case_name, case_lanes, lanes));
    end
    configure_case();
    for (int index = 0; index < case_frames * 32; index++) begin
      u_pcm.slot_words[index] = pcm_words[index];
    end
    u_pcm.data_frames = case_frames;
    next_event = 0;
    next_check = 0;
    record_index = 0;
    record_failures = 0;
    record_mode = RECORDS_CASE;
    frame_guard = 16.0 * clk_period;
    u_pcm.start(case_frames + 4);
  endtask

  function automatic realtime frame_start(input int frame);
    return u_pcm.frame_starts[0] + frame * u_pcm.frame_period();
  endfunction

  // An access that lands at the core after the next frame sync belongs to the
  // next frame, which would make the case's expectations wrong.
  task automatic check_in_frame(input int frame, input realtime issued, input string what);
    if (issued > frame_start(frame + 1) - frame_guard) begin
      fail($sformatf("%s of frame %0d issued %0.0f ns after the frame sync that ends it",
                     what, frame, issued - frame_start(frame + 1)));
    end
  endtask

  task automatic case_events(input int frame);
    logic [6:0] address;
    while (next_event < event_count && event_words[next_event][55:40] < frame) begin
      fail($sformatf("event %0d of frame %0d was not sent", next_event, event_words[next_event][55:40]));
      next_event++;
    end
    while (next_event < event_count && event_words[next_event][55:40] == frame) begin
      address = event_words[next_event][38:32];
      write_register(address, event_words[next_event][31:0]);
      check_in_frame(frame, u_spi.edge_times[40], $sformatf("event %0d", next_event));
      if (address == ADDR_CS_CTRL) begin
        wait_window_done($sformatf("event %0d", next_event));
      end
      next_event++;
    end
  endtask

  task automatic case_checks(input int frame);
    logic [63:0] value;
    while (next_check < check_count && check_words[next_check][95:80] < frame) begin
      fail($sformatf("check %0d of frame %0d was not made", next_check, check_words[next_check][95:80]));
      next_check++;
    end
    while (next_check < check_count && check_words[next_check][95:80] == frame) begin
      write_register(ADDR_CS_CTRL, {23'b0, check_words[next_check][66:64], check_words[next_check][77:72]});
      check_in_frame(frame, u_spi.edge_times[40], $sformatf("check %0d", next_check));
      wait_window_done($sformatf("check %0d", next_check));
      read_register(ADDR_CS_DATA_LO, value[31:0]);
      read_register(ADDR_CS_DATA_HI, value[63:32]);
      if (value != check_words[next_check][63:0]) begin
        fail($sformatf("check %0d, frame %0d, call %0d, word %0d: expected %016h, got %016h",
                       next_check, frame, check_words[next_check][79:72], check_words[next_check][71:64],
                       check_words[next_check][63:0], value));
      end
      next_check++;
    end
  endtask

  // Work of one PCM frame
  task automatic case_frame(input int frame);
    realtime start;
    wait (u_pcm.frames_started > frame);
    start = frame_start(frame);
    if (next_event < event_count && event_words[next_event][55:40] <= frame) begin
      wait_until(start + u_pcm.frame_period() / 4.0);
      case_events(frame);
    end
    if (next_check < check_count && check_words[next_check][95:80] <= frame) begin
      wait_until(start + u_pcm.frame_period() / 2.0);
      case_checks(frame);
    end
    frame_hook(frame);
  endtask

  function automatic int last_scheduled_frame();
    int last;
    last = case_frames - 1;
    if (event_count > 0 && event_words[event_count - 1][55:40] > last) begin
      last = event_words[event_count - 1][55:40];
    end
    if (check_count > 0 && check_words[check_count - 1][95:80] > last) begin
      last = check_words[check_count - 1][95:80];
    end
    return last;
  endfunction

  // End of a case
  task automatic finish_case();
    logic [63:0] value;
    logic [31:0] status;
    realtime deadline;
    forever begin
      if (record_index >= record_count) begin
        break;
      end
      if (u_pcm.frames_started >= case_frames + 4) begin
        deadline = u_pcm.frame_starts[case_frames + 3] + u_pcm.frame_period();
        if ($realtime > deadline) begin
          break;
        end
      end
      @(posedge host_clk);
    end
    u_pcm.stop();
    if (record_index < record_count) begin
      fail($sformatf("case %s: %0d of %0d records arrived, next expected %012h",
                     case_name, record_index, record_count, record_words[record_index]));
    end

    // A window read queued now is performed at the end of the core frame.
    window_read(0, 0, value, "end of case");
    #(200.0 * clk_period);
    if (u_host.records.size() != 0 || host_valid) begin
      fail($sformatf("case %s: records after the last expected one", case_name));
    end
    read_register(ADDR_STATUS, status);
    if (status[OVERRUN] || status[HOST_OVERFLOW]) begin
      fail($sformatf("case %s: STATUS %08h at the end", case_name, status));
    end
    record_mode = RECORDS_NONE;
  endtask

  task automatic run_case(input string name, input bit reset_first);
    if (reset_first) begin
      chip_reset(case_half_period);
      check_id();
    end
    begin_case();
    for (int frame = 0; frame <= last_scheduled_frame(); frame++) begin
      case_frame(frame);
    end
    finish_case();
    $display("%t case %s: %0d records, %0d mismatches", $realtime, name, record_index, record_failures);
  endtask

  // TEST HOOKS
  typedef enum int {HOOK_NONE, HOOK_SWEEP, HOOK_CUTS} hook_t;
  hook_t hook = HOOK_NONE;

  task automatic frame_hook(input int frame);
    case (hook)
      HOOK_SWEEP: sweep_frame(frame);
      HOOK_CUTS: cut_frames(frame);
      default: ;
    endcase
  endtask

  // WINDOW WRITE SWEEP
  // The host word 0 of one call is written again with its current value, so
  // the case's records must not change. The CS_CTRL write lands a stepped
  // number of clk cycles after the frame sync, one offset a frame, across the
  // end of the core frame where that call's finishing work, the tail and the
  // queued window access lie.
  localparam int SWEEP_WIDTH = 80;
  int sweep_call;
  int sweep_base;
  bit sweep_done [0:SWEEP_WIDTH-1];
  int sweep_next;

  function automatic int sweep_covered();
    int covered;
    covered = 0;
    for (int offset = 0; offset < SWEEP_WIDTH; offset++) begin
      covered += sweep_done[offset];
    end
    return covered;
  endfunction

  task automatic sweep_frame(input int frame);
    realtime target;
    realtime launch;
    logic [63:0] word;
    logic [31:0] value;
    int done;
    int offset;
    if (frame + 1 >= case_frames || sweep_next >= SWEEP_WIDTH) begin
      return;
    end

    // The data is loaded in this frame, the CS_CTRL edge lands in the next.
    target = frame_start(frame + 1) + (sweep_base + sweep_next + 0.5) * clk_period;
    launch = target - 50.0 - 39.0 * 100.0 - 2.0 * (WRITE_EDGES * 100.0 + 300.0) - 200.0;
    if ($realtime > launch) begin
      return;
    end
    wait_until(launch);
    word = host_words[sweep_call * 2];
    write_register(ADDR_CS_DATA_LO, word[31:0]);
    write_register(ADDR_CS_DATA_HI, word[63:32]);
    u_spi.hold_release = 1'b1;
    u_spi.hold_until = target;
    spi_frame(1'b0, ADDR_CS_CTRL, {15'b0, 1'b1, 7'b0, 3'd0, sweep_call[5:0]}, WRITE_EDGES, 40, '0, '0, "sweep write", value, done);
    u_spi.hold_until = 0.0;
    offset = $rtoi((u_spi.edge_times[40] - frame_start(frame + 1)) / clk_period) - sweep_base;
    if (offset >= 0 && offset < SWEEP_WIDTH) begin
      sweep_done[offset] = 1'b1;
    end
    sweep_next++;
    wait_window_done("sweep write");
  endtask

  // The window case keeps the SPI bus busy from a quarter into each frame
  // until after the next frame sync, where its short core frame lies, so the
  // sweep runs on a one-call case whose checks leave most frame starts free.
  localparam string SWEEP_CASE = "eq_single";

  task automatic test_window();
    logic [31:0] longest;
    int passes;
    hook = HOOK_NONE;
    watchdog_ns = 60.0e6;
    if (!load_case("window")) begin
      return;
    end
    run_case("window", 1'b1);

    if (!load_case(SWEEP_CASE)) begin
      return;
    end
    run_case(SWEEP_CASE, 1'b1);
    read_register(ADDR_MAX_FRAME_CYCLES, longest);
    sweep_call = -1;
    for (int call = 63; call >= 0; call--) begin
      if (sweep_call < 0 && call_enable[call] && host_known[call * 2]) begin
        sweep_call = call;
      end
    end
    if (sweep_call < 0) begin
      fail("window sweep: no enabled call has a known host word 0");
      return;
    end
    sweep_base = longest[15:0] - 56;
    if (sweep_base < 16) begin
      sweep_base = 16;
    end
    for (int offset = 0; offset < SWEEP_WIDTH; offset++) begin
      sweep_done[offset] = 1'b0;
    end
    sweep_next = 0;
    $display("%t window sweep on %s: call %0d, offsets %0d to %0d clk cycles after the frame sync",
             $realtime, SWEEP_CASE, sweep_call, sweep_base, sweep_base + SWEEP_WIDTH - 1);

    passes = 0;
    hook = HOOK_SWEEP;
    while (sweep_next < SWEEP_WIDTH && passes < 8) begin
      run_case(SWEEP_CASE, 1'b1);
      passes++;
    end
    hook = HOOK_NONE;
    $display("%t window sweep: %0d of %0d offsets in %0d passes", $realtime, sweep_covered(), SWEEP_WIDTH, passes);
    if (sweep_covered() < SWEEP_WIDTH) begin
      fail($sformatf("window sweep reached %0d of %0d offsets", sweep_covered(), SWEEP_WIDTH));
    end
  endtask

  // CUT FRAMES
  // Each step raises spi_cs_n at a chosen edge, then makes a full access in
  // the first frame allowed after it. IRQ_EN holds the value that tells
  // whether a cut write was performed.
  int cut_step;

  task automatic cut_step_run(input int step);
    logic [31:0] value;
    int done;
    case (step)
      0: begin
        spi_frame(1'b0, ADDR_IRQ_EN, 32'h0000_000B, 48, 0, '0, '0, $sformatf("cut step %0d", step), value, done);
        check_register(ADDR_IRQ_EN, 32'h0000_000B, '1, "full write");
      end
      1: begin
        spi_frame(1'b0, ADDR_IRQ_EN, 32'h0000_0000, 4, 0, '0, '0, $sformatf("cut step %0d", step), value, done);
        check_register(ADDR_IRQ_EN, 32'h0000_000B, '1, "write cut in the command");
      end
      2: begin
        spi_frame(1'b0, ADDR_IRQ_EN, 32'h0000_0000, 8, 0, '0, '0, $sformatf("cut step %0d", step), value, done);
        check_register(ADDR_IRQ_EN, 32'h0000_000B, '1, "write cut after the command");
      end
      3: begin
        spi_frame(1'b0, ADDR_IRQ_EN, 32'h0000_0000, 24, 0, '0, '0, $sformatf("cut step %0d", step), value, done);
        check_register(ADDR_IRQ_EN, 32'h0000_000B, '1, "write cut in the data");
      end
      4: begin
        spi_frame(1'b0, ADDR_IRQ_EN, 32'h0000_0000, 39, 0, '0, '0, $sformatf("cut step %0d", step), value, done);
        check_register(ADDR_IRQ_EN, 32'h0000_000B, '1, "write cut before its last bit");
      end
      5: begin
        spi_frame(1'b0, ADDR_IRQ_EN, 32'h0000_0001, 40, 0, '0, '0, $sformatf("cut step %0d", step), value, done);
        check_register(ADDR_IRQ_EN, 32'h0000_0001, '1, "write of 40 edges");
      end
      6: begin
        spi_frame(1'b0, ADDR_IRQ_EN, 32'h0000_0002, 44, 0, '0, '0, $sformatf("cut step %0d", step), value, done);
        check_register(ADDR_IRQ_EN, 32'h0000_0002, '1, "write cut in byte 5");
      end
      7: begin
        spi_frame(1'b1, ADDR_ID, '0, 4, 0, id_value, '1, $sformatf("cut step %0d", step), value, done);
        check_register(ADDR_IRQ_EN, 32'h0000_0002, '1, "read cut in the command");
      end
      8: begin
        spi_frame(1'b1, ADDR_CALL_EN_LO, '0, 8, 0, call_enable[31:0], '1, $sformatf("cut step %0d", step), value, done);
        check_register(ADDR_LAW_LO, law[31:0], '1, "read cut after the command");
      end
      9: begin
        spi_frame(1'b1, ADDR_LAW_HI, '0, 12, 0, law[63:32], '1, $sformatf("cut step %0d", step), value, done);
        check_register(ADDR_CALL_EN_HI, call_enable[63:32], '1, "read cut in the status byte");
      end
      10: begin
        spi_frame(1'b1, ADDR_ID, '0, 30, 0, id_value, '1, $sformatf("cut step %0d", step), value, done);
        check_register(ADDR_IRQ_EN, 32'h0000_0002, '1, "read cut in the data");
      end
      11: begin
        spi_frame(1'b0, ADDR_IRQ_EN, 32'h0000_0000, 1, 0, '0, '0, $sformatf("cut step %0d", step), value, done);
        check_register(ADDR_ID, id_value, '1, "write cut after one edge");
      end
      12: begin
        spi_frame(1'b0, ADDR_IRQ_EN, 32'h0000_0003, 64, 0, '0, '0, $sformatf("cut step %0d", step), value, done);
        check_register(ADDR_IRQ_EN, 32'h0000_0003, '1, "write of 64 edges");
      end
      13: begin
        spi_frame(1'b1, ADDR_ID, '0, 64, 0, id_value, '1, $sformatf("cut step %0d", step), value, done);
        check_register(ADDR_IRQ_EN, 32'h0000_0003, '1, "read of 64 edges");
      end
      14: begin
        spi_frame(1'b1, ADDR_CALL_EN_LO, '0, 16, 0, call_enable[31:0], '1, $sformatf("cut step %0d", step), value, done);
        spi_frame(1'b0, ADDR_IRQ_EN, 32'h0000_0000, 48, 0, '0, '0, $sformatf("cut step %0d", step), value, done);
        check_register(ADDR_IRQ_EN, 32'h0000_0000, '1, "write after a read cut at its data edge");
      end
      default: ;
    endcase
  endtask

  localparam int CUT_STEPS = 15;
  localparam string CUT_CASE = "lanes_any";

  // Steps fit between the case's own accesses while its slot data is sent.
  task automatic cut_frames(input int frame);
    realtime step_time;
    realtime limit;
    limit = frame_start(case_frames);
    if (next_event < event_count) begin
      limit = frame_start(event_words[next_event][55:40]) + u_pcm.frame_period() / 4.0;
    end
    if (next_check < check_count && frame_start(check_words[next_check][95:80]) + u_pcm.frame_period() / 2.0 < limit) begin
      limit = frame_start(check_words[next_check][95:80]) + u_pcm.frame_period() / 2.0;
    end
    forever begin
      step_time = 3.0 * (64.0 * 100.0 + 350.0);
      if (cut_step >= CUT_STEPS || $realtime + step_time > limit) begin
        break;
      end
      cut_step_run(cut_step);
      cut_step++;
    end
  endtask

  // SLOW CORE CLOCK
  // With clk at 1/32 of its rate the core answers a request after the SPI side has moved on.
  // A write's held word must then stand while the next frame starts, and a read that has
  // no answer by its 16th edge returns 0 and leaves LAST_REFUSED set, even though its
  // answer comes later in the same frame. Both reads are made, since the answer toggle
  // moves one way in the first and the other way in the second.
  localparam real SLOW_CLOCK = 32.0;

  task automatic slow_clock_accesses();
    realtime nominal;
    nominal = clk_period;
    change_clock(SLOW_CLOCK * nominal);
    write_register(ADDR_IRQ_EN, 32'h0000_0001);
    write_register(ADDR_LAW_HI, 32'h8421_0000);
    #(20.0 * clk_period);
    for (int read = 0; read < 2; read++) begin
      next_refused = 1'b1;
      check_register(ADDR_ID, 32'h0, '1, "ID read with no answer by its 16th edge");
      #(20.0 * clk_period);
    end
    change_clock(nominal);
    check_register(ADDR_IRQ_EN, 32'h0000_0001, '1, "first of two writes at a slow clk");
    check_register(ADDR_LAW_HI, 32'h8421_0000, '1, "second of two writes at a slow clk");
    write_register(ADDR_LAW_HI, 32'h0);
    write_register(ADDR_IRQ_EN, 32'h0);
  endtask

  task automatic test_cs_framing();
    if (!load_case(CUT_CASE)) begin
      return;
    end
    watchdog_ns = 4.0 * (case_frames + 8) * 512.0 * case_half_period + 8.0e6;
    cut_step = 0;
    hook = HOOK_CUTS;
    run_case(CUT_CASE, 1'b1);
    hook = HOOK_NONE;
    if (cut_step < CUT_STEPS) begin
      fail($sformatf("cs_framing: %0d of %0d steps made during the case", cut_step, CUT_STEPS));
    end
    slow_clock_accesses();
  endtask

  // TRAFFIC FOR RESETS
  // The case runs until records flow. Its checks in the frames that the
  // interruption leaves out are made in the full replay that follows, and it
  // may have no event there, since the records before the reset would change.
  localparam string TRAFFIC_CASE = "lanes_any";
  task automatic traffic_until_records(input int wanted, output int frame);
    begin_case();
    frame = 0;
    while (record_index < wanted) begin
      case_frame(frame);
      frame++;
      if (frame > case_frames) begin
        fail($sformatf("case %s: fewer than %0d records before frame %0d", case_name, wanted, frame));
        return;
      end
    end
    if (next_event < event_count && event_words[next_event][55:40] <= frame + 3) begin
      fail($sformatf("case %s has events in frames that the interruption skips", case_name));
    end
  endtask

  // Hold an SPI frame at edge hold_edge until release, in the background.
  bit held_frame_done;
  logic [31:0] held_value;
  int held_edges;

  task automatic start_held_frame(input bit read, input logic [6:0] address, input logic [31:0] data,
                                  input int edges, input int hold_edge, input logic [31:0] expected);
    held_frame_done = 1'b0;
    u_spi.hold_release = 1'b0;
    u_spi.abort_frame = 1'b0;
    u_spi.hold_until = 0.0;
    fork
      begin
        spi_frame(read, address, data, edges, hold_edge, expected, '1, "held frame", held_value, held_edges);
        held_frame_done = 1'b1;
      end
    join_none
    wait (u_spi.held);
  endtask

  task automatic end_held_frame();
    wait (held_frame_done);
    u_spi.hold_release = 1'b1;
    u_spi.abort_frame = 1'b0;
    u_spi.hold_until = 0.0;
  endtask

  // RESET TEST
  task automatic test_rst_n();
    int frame;
    int starts;
    logic [31:0] value;
    if (!load_case(TRAFFIC_CASE)) begin
      return;
    end
    watchdog_ns = 3.0 * (case_frames + 8) * 512.0 * case_half_period + 5.0e6;
    hook = HOOK_NONE;
    chip_reset(case_half_period);
    check_id();
    traffic_until_records(2, frame);

    // rst_n falls three host_clk cycles into a record, while an SPI read is
    // held at its 20th edge.
    start_held_frame(1'b1, ADDR_CALL_EN_LO, '0, READ_EDGES, 20, call_enable[31:0]);
    starts = u_host.record_starts;
    wait (u_host.record_starts > starts);
    wait_until(u_host.record_start_time + 12.0 * clk_period + 3.3);
    assert_reset();
    u_pcm.stop();
    #20.0;
    u_spi.abort_frame = 1'b1;
    end_held_frame();
    if (held_edges != 19) begin
      fail($sformatf("held SPI frame made %0d edges", held_edges));
    end
    repeat (4) begin
      @(posedge clk);
      check_outputs_low("during rst_n");
    end
    record_mode = RECORDS_NONE;
    release_reset();

    // Earliest access after the release
    wait_until(release_time + 1000.0);
    write_register(ADDR_IRQ_EN, 32'h0000_0003);
    if (u_spi.select_time - release_time > 1000.001) begin
      fail("first access after rst_n not at 1 us");
    end
    check_register(ADDR_IRQ_EN, 32'h0000_0003, '1, "first write after rst_n");
    check_register(ADDR_CALL_EN_LO, 32'h0, '1, "CALL_EN_LO after rst_n");
    check_register(ADDR_CALL_EN_HI, 32'h0, '1, "CALL_EN_HI after rst_n");
    check_register(ADDR_LAW_LO, 32'h0, '1, "LAW_LO after rst_n");
    check_register(ADDR_LAW_HI, 32'h0, '1, "LAW_HI after rst_n");
    check_register(ADDR_STATUS, 32'h0, '1, "STATUS after rst_n");
    check_register(ADDR_MAX_FRAME_CYCLES, 32'h0, '1, "MAX_FRAME_CYCLES after rst_n");
    write_register(ADDR_IRQ_EN, 32'h0);
    check_id();

    // Replay from frame 0
    run_case(TRAFFIC_CASE, 1'b0);
    test_mode_capture();
    pcm_release(2);
    pcm_release(3);
  endtask

  // PCM PORT RELEASE
  // Two frame syncs are sent from a chosen pcm_clk edge after the release of rst_n. The
  // first frame sync that the port sees starts no core frame, so the frame count in STATUS
  // tells whether the earlier of the two was seen.
  localparam int PCM_RELEASE_EDGES = 2;   // the port is still in reset at this edge

  task automatic pcm_release(input int sync_edge);
    realtime edge_time;
    int expected;
    u_pcm.stop();
    u_pcm.data_frames = 0;
    u_pcm.half_period = 244.140;
    repeat (2) @(posedge pcm_clk);
    wait_until(u_spi.deselect_time + 10.0);
    @(posedge pcm_clk);
    #150.0;
    assert_reset();
    release_reset();

    @(posedge pcm_clk);
    if ($realtime - release_time < 100.0 || $realtime - release_time > 2.0 * u_pcm.half_period - 100.0) begin
      fail("PCM release: rst_n rose within 100 ns of a pcm_clk edge");
    end
    repeat (sync_edge - 2) @(posedge pcm_clk);
    edge_time = $realtime;
    u_pcm.start(2);
    if ($realtime - edge_time - 2.0 * u_pcm.half_period > 1.0 || $realtime - edge_time - 2.0 * u_pcm.half_period < -1.0) begin
      fail($sformatf("PCM release: frame sync sampled at %t, not at edge %0d after rst_n rose",
                     $realtime, sync_edge));
    end
    wait (!u_pcm.framing);
    #2000.0;

    expected = (sync_edge > PCM_RELEASE_EDGES) ? 1 : 0;
    check_register(ADDR_STATUS, {16'(expected), 16'h0000}, '1,
                   $sformatf("STATUS after frame syncs from pcm_clk edge %0d after rst_n rose", sync_edge));
  endtask

  // TEST MODE CAPTURE
  // In test mode the PCM port is clocked from clk and samples its inputs at the rising edge,
  // as it does on pcm_clk. pcm_fs changes early in each clk cycle and the data late, so a port
  // that sampled anywhere else would take every code a bit off. The received samples are read
  // back through the window once the chip is in operation again.
  int test_calls [0:3] = '{0, 1, 62, 63};

  function automatic logic [15:0] mulaw_sample(input logic [7:0] code);
    logic [7:0] inverted;
    int magnitude;
    inverted = ~code;
    magnitude = ((inverted & 8'h0F) << 3) + 32'h84;
    magnitude = magnitude << ((inverted & 8'h70) >> 4);
    return inverted[7] ? 16'(32'h84 - magnitude) : 16'(magnitude - 32'h84);
  endfunction

  function automatic logic [7:0] test_code(input int call);
    return 8'(8'h36 + 37 * call);
  endfunction

  task automatic test_mode_capture();
    logic [63:0] value;
    int call;
    write_register(ADDR_CALL_EN_LO, 32'h0);
    write_register(ADDR_CALL_EN_HI, 32'h0);
    write_register(ADDR_LAW_LO, 32'h0);
    write_register(ADDR_LAW_HI, 32'h0);
    for (int slot = 0; slot < 32; slot++) begin
      u_pcm.slot_words[slot] = {test_code(2 * slot), test_code(2 * slot + 1),
                                ~test_code(2 * slot), ~test_code(2 * slot + 1)};
    end
    u_pcm.data_frames = 1;
    u_pcm.test_sync_delay = 0.2 * clk_period;
    u_pcm.test_data_delay = 0.7 * clk_period;

    // The clocks are switched while both are low.
    wait (!pcm_clk);
    @(negedge clk);
    test_mode = 1'b1;
    u_pcm.test_clocked = 1'b1;
    repeat (32) @(posedge clk);
    u_pcm.start(1);
    wait (!u_pcm.framing);
    repeat (64) @(posedge clk);
    wait (!pcm_clk);
    @(negedge clk);
    test_mode = 1'b0;
    u_pcm.test_clocked = 1'b0;

    // spi_cs_n clears the SPI frame state only once test_mode is low, so the next frame waits.
    repeat (16) @(posedge clk);
    for (int index = 0; index < 4; index++) begin
      call = test_calls[index];
      window_read(call, 2, value, "test mode capture");
      if (value[15:0] !== mulaw_sample(test_code(call))) begin
        fail($sformatf("rx of call %0d captured in test mode: %04h, expected %04h from code %02h",
                       call, value[15:0], mulaw_sample(test_code(call)), test_code(call)));
      end
    end
  endtask

  // ACCESSES IN A SOFT RESET
  // The soft reset starts once the CTRL write is answered, within 12 cycles of
  // its 40th edge. The late access lies 16 cycles before the end of the reset,
  // which leaves room for the request's synchronizer. The first access after
  // it lies past the reset and the answer time together, and two SPI periods
  // later again, since CORE_READY passes two register stages on spi_sck.
  localparam int SOFT_RESET_CYCLES = 256;
  localparam int ANSWER_CYCLES = 12;
  localparam int LATE_CYCLES = SOFT_RESET_CYCLES - 16;

  function automatic real after_cycles();
    return SOFT_RESET_CYCLES + ANSWER_CYCLES + 4 + $ceil(2.0 * u_spi.sck_period() / clk_period);
  endfunction

  task automatic expect_refusal();
    next_refused = 1'b1;
    next_ready = 1'b0;
  endtask

  function automatic void check_placement(input realtime issued, input realtime edge_time, input bit in_reset,
                                          input string what);
    real cycles;
    cycles = (edge_time - issued) / clk_period;
    if (in_reset ? (cycles < ANSWER_CYCLES || cycles > LATE_CYCLES + 0.01) : cycles < after_cycles() - 0.01) begin
      fail($sformatf("%s issued %0.1f cycles after the CTRL write, %s the soft reset", what, cycles,
                     in_reset ? "not inside" : "not after"));
    end
  endfunction

  // An access whose issuing edge lands at a chosen time. The frame is held at
  // its first edge, so the status byte is sampled on edges close to that time.
  task automatic placed_access(input bit read, input logic [6:0] address, input logic [31:0] data,
                               input realtime target, input logic [31:0] expected, input string what);
    logic [31:0] value;
    int done;
    int edge_number;
    edge_number = read ? 8 : WRITE_EDGES;
    u_spi.hold_release = 1'b1;
    u_spi.hold_until = target - (edge_number - 1) * u_spi.sck_period();
    spi_frame(read, address, data, read ? READ_EDGES : WRITE_EDGES, 1, expected, '1, what, value, done);
    u_spi.hold_until = 0.0;
    if (u_spi.edge_times[edge_number] > target + 0.01) begin
      fail($sformatf("%s: issued %0.1f ns late", what, u_spi.edge_times[edge_number] - target));
    end
  endtask

  // Phases 0 and 1 read early and late in the soft reset, which must be
  // refused. Phases 2 and 3 make the first access after it, a read and a write,
  // which must be answered.
  task automatic soft_reset_access(input int phase, input realtime issued);
    case (phase)
      0: begin
        expect_refusal();
        check_register(ADDR_ID, 32'h0, '1, "ID read early in the soft reset");
        check_placement(issued, u_spi.edge_times[8], 1'b1, "ID read early in the soft reset");
      end
      1: begin
        expect_refusal();
        placed_access(1'b1, ADDR_ID, '0, issued + LATE_CYCLES * clk_period, 32'h0, "ID read late in the soft reset");
        check_placement(issued, u_spi.edge_times[8], 1'b1, "ID read late in the soft reset");
      end
      2: begin
        placed_access(1'b1, ADDR_ID, '0, issued + after_cycles() * clk_period, id_value, "ID read after the soft reset");
        check_placement(issued, u_spi.edge_times[8], 1'b0, "ID read after the soft reset");
      end
      default: begin
        // The command of this write ends inside the soft reset, so CORE_READY
        // is low, but the write issues after it. LAW_HI is written back to 0,
        // since the case that follows may not set it.
        next_ready = 1'b0;
        write_register(ADDR_LAW_HI, 32'h8421_1248);
        check_placement(issued, u_spi.edge_times[WRITE_EDGES], 1'b0, "LAW_HI write after the soft reset");
        check_register(ADDR_LAW_HI, 32'h8421_1248, '1, "LAW_HI written after the soft reset");
        write_register(ADDR_LAW_HI, 32'h0);
      end
    endcase
  endtask

  // The clk period changes at the clk edge after a host_clk rise, where host_clk
  // does not toggle.
  task automatic change_clock(input realtime period);
    @(posedge host_clk);
    @(posedge clk);
    clk_period = period;
    u_host.clock_changed(period);
  endtask

  // At 10 MHz a write frame issues 4.25 us after the CTRL write at the
  // earliest, which is past the 2.9 us of a soft reset at 87.5 MHz. This soft
  // reset therefore runs with the clk period doubled and no traffic, so that
  // the write lands inside it.
  task automatic soft_reset_refused_write();
    realtime nominal;
    realtime issued;
    realtime refused;
    nominal = clk_period;
    change_clock(2.0 * nominal);
    write_register(ADDR_CTRL, 32'h0000_0001);
    issued = u_spi.edge_times[WRITE_EDGES];
    reset_model();
    expect_refusal();
    write_register(ADDR_IRQ_EN, 32'h0000_000B);
    refused = u_spi.edge_times[WRITE_EDGES];
    check_placement(issued, refused, 1'b1, "IRQ_EN write in the soft reset");
    placed_access(1'b1, ADDR_ID, '0, issued + after_cycles() * clk_period, id_value, "ID read after the refused write");
    check_placement(issued, u_spi.edge_times[8], 1'b0, "ID read after the refused write");
    check_register(ADDR_IRQ_EN, 32'h0, '1, "IRQ_EN after the refused write");
    change_clock(nominal);
    $display("%t soft reset at a clk period of %0.3f ns: write %0.1f cycles into it refused", $realtime,
             2.0 * nominal, (refused - issued) / (2.0 * nominal));
  endtask

  // SOFT RESET TEST
  // The CTRL write is held at its 40th edge until a record has started, then
  // issued on a chosen clk phase of host_clk. The soft reset comes some cycles
  // after the write, so if it misses that record, later attempts aim at the
  // next record of the burst, each 12 cycles earlier, since a replay repeats
  // the same timing. A cut gives the delay, which later aims use.
  realtime soft_reset_delay;                // clk cycles from the 40th edge to the first dropped byte
  bit      delay_known;
  bit      cut_checked;
  bit      cut_seen;

  task automatic soft_reset_in_record(input int phase, input int attempt, output bit cut);
    int starts;
    int cuts;
    int advance;
    realtime first;
    realtime second;
    realtime predicted;
    realtime issue_time;
    realtime issued;
    start_held_frame(1'b0, ADDR_CTRL, 32'h0000_0001, WRITE_EDGES, 40, '0);
    starts = u_host.record_starts;
    wait (u_host.record_starts > starts);
    first = u_host.record_start_time;
    second = first;
    if (attempt > 0) begin
      forever begin
        starts = u_host.record_starts;
        wait (u_host.record_starts > starts);
        second = u_host.record_start_time;
        if (second - first < 200.0 * clk_period) begin
          break;
        end
        first = second;
      end
    end

    // Record start times are those of the host_clk rise that samples byte 0,
    // which the chip drives three clk cycles earlier.
    if (attempt == 0) begin
      predicted = second;
      advance = 0;
    end else begin
      predicted = 2.0 * second - first;
      if (delay_known) begin
        advance = 4 * $rtoi($floor((soft_reset_delay - 8.0) / 4.0 + 0.5));
      end else begin
        advance = 12 * attempt;
      end
    end
    issue_time = predicted - 3.0 * clk_period + (phase + 0.5 - advance) * clk_period;
    if (issue_time < $realtime) begin
      issue_time = second + (phase + 0.5) * clk_period;
    end
    u_spi.hold_until = issue_time;
    u_host.cut_allowed = 1'b1;
    cuts = u_host.cut_count;
    u_spi.hold_release = 1'b1;
    end_held_frame();
    issued = u_spi.edge_times[WRITE_EDGES];
    u_pcm.stop();
    reset_model();

    // The record in progress must be cut, with the pins kept in time, while
    // the accesses of the phase go on.
    cut_checked = 1'b0;
    fork
      begin
        #(40.0 * clk_period);
        if (host_valid) begin
          fail($sformatf("soft reset at phase %0d: host_valid still high", phase));
        end
        cut_seen = (u_host.cut_count == cuts + 1);
        cut_checked = 1'b1;
      end
    join_none
    soft_reset_access(phase, issued);
    check_register(ADDR_IRQ_EN, 32'h0, '1, "IRQ_EN after soft reset");
    check_register(ADDR_CALL_EN_LO, 32'h0, '1, "CALL_EN_LO after soft reset");
    check_register(ADDR_LAW_LO, 32'h0, '1, "LAW_LO after soft reset");
    check_register(ADDR_STATUS, 32'h0, '1, "STATUS after soft reset");
    wait (cut_checked);
    cut = cut_seen;
    if (cut) begin
      delay_known = 1'b1;
      soft_reset_delay = (predicted - 3.0 * clk_period + 4.0 * u_host.last_cut_length * clk_period
                          - issued) / clk_period;
      $display("%t soft reset at clk phase %0d of host_clk cut record %0d after %0d bytes, within %0.1f cycles of the write",
               $realtime, phase, record_index, u_host.last_cut_length, soft_reset_delay);
    end else begin
      $display("%t soft reset at clk phase %0d of host_clk, attempt %0d, fell between records", $realtime, phase, attempt);
    end
    #(60.0 * clk_period);
    u_host.cut_allowed = 1'b0;
    record_mode = RECORDS_NONE;
  endtask

  task automatic test_soft_reset();
    int frame;
    bit cut;
    if (!load_case(TRAFFIC_CASE)) begin
      return;
    end
    watchdog_ns = 20.0 * (case_frames + 8) * 512.0 * case_half_period + 8.0e6;
    hook = HOOK_NONE;
    soft_reset_delay = 0.0;
    delay_known = 1'b0;
    chip_reset(case_half_period);
    check_id();

    for (int phase = 0; phase < 4; phase++) begin
      for (int attempt = 0; attempt < 4; attempt++) begin
        traffic_until_records(2, frame);

        // One access before the soft reset, then two
        if (phase == 0) begin
          write_register(ADDR_IRQ_EN, 32'h0000_0003);
        end else if (phase == 1) begin
          write_register(ADDR_IRQ_EN, 32'h0000_0001);
          check_register(ADDR_IRQ_EN, 32'h0000_0001, '1, "IRQ_EN before soft reset");
        end
        soft_reset_in_record(phase, attempt, cut);
        if (cut) begin
          break;
        end
      end
      if (!cut) begin
        fail($sformatf("no soft reset at clk phase %0d fell inside a record in four attempts", phase));
      end
    end

    soft_reset_refused_write();
    run_case(TRAFFIC_CASE, 1'b0);
  endtask

  // SPI READ TEST
  // Twelve calls run on idle mu-law codes (all samples 0) with the predictor
  // step at 0, so their records are known without the model: soft symbol 0,
  // decision 0 and the first-symbol flag on each call's first record. Call 17
  // is activated and disabled again, so its state is known word for word.
  localparam int PARKED_CALL = 17;
  localparam int READ_FRAMES = 36;
  localparam int READ_CALLS = 12;
  int read_calls [0:READ_CALLS-1] = '{0, 5, 10, 21, 26, 31, 32, 38, 43, 50, 57, 63};

  // Rounds of a frame by the job list rule: a round takes the next jobs in
  // order and stops at LANES jobs or at the first job whose tap bank is taken.
  // The jobs of a call are near 0, near 1, far and its equalizer half.
  function automatic int frame_rounds(input int calls, input bit eq_halves);
    int per_call;
    int total;
    int index;
    int rounds;
    int taken;
    bit [3:0] banks;
    per_call = eq_halves ? 4 : 3;
    total = calls * per_call;
    index = 0;
    rounds = 0;
    while (index < total) begin
      banks = '0;
      taken = 0;
      while (index < total && taken < lanes && !banks[index % per_call]) begin
        banks[index % per_call] = 1'b1;
        taken++;
        index++;
      end
      rounds++;
    end
    return rounds;
  endfunction

  function automatic int core_frame_cycles(input int calls, input bit eq_halves);
    return 72 * frame_rounds(calls, eq_halves) + 8 * calls + 100;
  endfunction

  // The PCM frame holds the longest core frame, then the STATUS poll that may
  // still see CS_BUSY and the one that sees CS_DONE, both data words,
  // LAST_FRAME_CYCLES and the next frame's CS_CTRL write, with 2 us to spare.
  function automatic realtime read_frame_period();
    return core_frame_cycles(READ_CALLS, 1'b1) * clk_period + 5.0 * u_spi.frame_time(READ_EDGES)
           + u_spi.frame_time(WRITE_EDGES) + 2000.0;
  endfunction

  function automatic logic [63:0] read_call_word0(input int index);
    logic [63:0] word;
    word = '0;
    word[8:0] = (index * 43) % 481;       // bulk_delay
    word[12:9] = 4'd11;                   // near_shift
    word[16:13] = 4'd12;                  // far_shift
    word[20:17] = 4'd7;                   // loop_k1
    word[24:21] = 4'd11;                  // loop_k2
    word[28:25] = 4'd13;                  // eq_shift
    word[32:29] = 4'd0;                   // np_shift
    word[36:33] = 4'(6 + index % 5);      // slicer_shift
    word[39:37] = 3'(index % 8);          // slicer_levels
    word[63:40] = 24'hABCDEF;             // not a host field
    return word;
  endfunction

  function automatic logic [63:0] expected_window(input int call, input int word);
    if (word == 0) begin
      return host_words[call * 2];
    end
    if (word == 1 && call == PARKED_CALL) begin
      return host_words[call * 2 + 1];
    end
    if (word == 2 && call == PARKED_CALL) begin
      return 64'h0000_0000_0000_0008;     // A-law 0xD5
    end
    return 64'h0;
  endfunction

  function automatic logic [31:0] expected_register(input logic [6:0] address, input int frame, input bit busy);
    case (address)
      ADDR_ID: return id_value;
      ADDR_STATUS: return {frame[15:0], 12'b0, cs_done && !busy, busy, 2'b00};
      ADDR_CALL_EN_LO: return call_enable[31:0];
      ADDR_CALL_EN_HI: return call_enable[63:32];
      ADDR_LAW_LO: return law[31:0];
      ADDR_LAW_HI: return law[63:32];
      default: return 32'h0;
    endcase
  endfunction

  task automatic test_spi_read();
    logic [6:0] targets [0:5] = '{ADDR_ID, ADDR_STATUS, ADDR_CALL_EN_LO, ADDR_CALL_EN_HI, ADDR_LAW_LO, ADDR_LAW_HI};
    logic [63:0] value;
    logic [63:0] enables;
    logic [31:0] register_value;
    logic [31:0] last_cycles;
    logic [31:0] longest;
    int window_calls [0:3] = '{PARKED_CALL, 0, 38, 63};
    int call;
    int word;
    int done;
    int frame_cycles;
    int starts;
    int skipped;
    realtime start;
    realtime target;
    realtime half_period;
    hook = HOOK_NONE;
    case_name = "spi_read";

    // Idle chip
    // The PCM clock starts at 2.048 MHz and is set from LANES before the first
    // frame sync.
    chip_reset(244.140);
    check_id();
    half_period = read_frame_period() / 512.0;
    u_pcm.half_period = half_period;
    watchdog_ns = (READ_FRAMES + 10) * 512.0 * half_period + 2.0e6;
    $display("%t spi_read: LANES = %0d, core frames of %0d to %0d cycles, PCM frames of %0.0f cycles",
             $realtime, lanes, core_frame_cycles(READ_CALLS, 1'b0), core_frame_cycles(READ_CALLS, 1'b1),
             512.0 * half_period / clk_period);
    if (core_frame_cycles(READ_CALLS, 1'b0) < 800 + READ_FRAMES) begin
      fail($sformatf("spi_read: a core frame of %0d cycles ends before the second read",
                     core_frame_cycles(READ_CALLS, 1'b0)));
    end
    if (64.0 * half_period > core_frame_cycles(READ_CALLS, 1'b0) * clk_period) begin
      fail("spi_read: a frame sync 32 bits into a frame would find the core idle");
    end
    check_register(ADDR_CTRL, 32'h0, '1, "CTRL");
    check_register(7'h0D, 32'h0, '1, "unlisted 0x0D");
    check_register(7'h40, 32'h0, '1, "unlisted 0x40");
    check_register(7'h7F, 32'h0, '1, "unlisted 0x7F");
    write_register(ADDR_IRQ_EN, 32'hFFFF_FFFF);
    check_register(ADDR_IRQ_EN, 32'h0000_000B, '1, "IRQ_EN reserved bits");
    write_register(ADDR_IRQ_EN, 32'h0);
    check_register(ADDR_LAST_FRAME_CYCLES, 32'h0, '1, "LAST_FRAME_CYCLES after reset");

    // Calls and laws
    enables = '0;
    for (int index = 0; index < READ_CALLS; index++) begin
      window_write(read_calls[index], 0, read_call_word0(index));
      enables[read_calls[index]] = 1'b1;
    end
    window_write(PARKED_CALL, 0, read_call_word0(3) ^ 64'h0000_0012_3456_789A);
    window_write(PARKED_CALL, 1, 64'h1234_5678_2AA3_0E38);
    write_register(ADDR_LAW_LO, (32'h5A00_8000 | (32'h1 << PARKED_CALL)) & ~enables[31:0]);
    write_register(ADDR_LAW_HI, 32'h0F00_00F0 & ~enables[63:32]);
    write_register(ADDR_CALL_EN_LO, 32'h1 << PARKED_CALL);
    write_register(ADDR_CALL_EN_LO, enables[31:0]);
    write_register(ADDR_CALL_EN_HI, enables[63:32]);
    check_register(ADDR_CALL_EN_LO, enables[31:0], '1, "CALL_EN_LO");
    check_register(ADDR_LAW_HI, law[63:32], '1, "LAW_HI");
    window_read(PARKED_CALL, 3, value, "parked call");
    if (value != 64'h0) begin
      fail($sformatf("parked call word 3 after activation: %016h", value));
    end

    for (int index = 0; index < 64; index++) begin
      idle_seen[index] = 1'b0;
    end
    idle_last_call = -1;
    idle_last_time = 0.0;
    record_mode = RECORDS_IDLE;
    u_pcm.data_frames = 0;
    u_pcm.start(0);

    // The window access lands 40 to 110 cycles into the core frame and the
    // register reads 210 to 245 and 750 to 785, so 36 frames cover every
    // phase of a 72-cycle round.
    for (int frame = 1; frame <= READ_FRAMES; frame++) begin
      call = window_calls[frame % 4];
      word = (call == PARKED_CALL) ? (frame / 4) % 8 : (frame / 4) % 3;
      word = (call != PARKED_CALL && word == 1) ? 3 : word;
      wait (u_pcm.frames_started > frame - 1);
      start = frame_start(frame);
      target = start + (40.0 + 2.0 * (frame - 1) + 0.5) * clk_period;
      wait_until(target - 4200.0);
      u_spi.hold_until = target;
      spi_frame(1'b0, ADDR_CS_CTRL, {23'b0, word[2:0], call[5:0]}, WRITE_EDGES, 40, '0, '0, "spi_read window", register_value, done);
      u_spi.hold_until = 0.0;
      if (u_spi.edge_times[40] > target + 0.01) begin
        fail($sformatf("spi_read frame %0d: window access late by %0.1f ns", frame, u_spi.edge_times[40] - target));
      end

      for (int read = 0; read < 2; read++) begin
        target = start + ((read == 0 ? 210.0 : 750.0) + (frame - 1) + 0.5) * clk_period;
        u_spi.hold_until = target;
        spi_frame(1'b1, targets[(frame + 3 * read) % 6], '0, READ_EDGES, 8,
                  expected_register(targets[(frame + 3 * read) % 6], frame, 1'b1), '1,
                  $sformatf("spi_read frame %0d", frame), register_value, done);
        u_spi.hold_until = 0.0;
        if (u_spi.edge_times[8] > target + 0.01) begin
          fail($sformatf("spi_read frame %0d: read %0d late by %0.1f ns", frame, read, u_spi.edge_times[8] - target));
        end
      end

      wait_window_done("spi_read window");
      read_register(ADDR_CS_DATA_LO, value[31:0]);
      read_register(ADDR_CS_DATA_HI, value[63:32]);
      if (value != expected_window(call, word)) begin
        fail($sformatf("spi_read frame %0d: call %0d word %0d: expected %016h, got %016h",
                       frame, call, word, expected_window(call, word), value));
      end

      // STATUS reads during the frame expect CS_BUSY, so the core frame must
      // outlast the second read.
      if (frame % 3 == 1) begin
        read_register(ADDR_LAST_FRAME_CYCLES, last_cycles);
        frame_cycles = $rtoi(u_pcm.frame_period() / clk_period);
        if (last_cycles[31:16] != 0 || last_cycles == 0 || last_cycles > frame_cycles) begin
          fail($sformatf("LAST_FRAME_CYCLES reads %08h", last_cycles));
        end
        if (last_cycles < 800 + frame) begin
          fail($sformatf("core frame of %0d cycles is too short for the read sweep", last_cycles));
        end
      end
    end

    // A frame sync 32 bits into a frame meets a busy core, so that frame is
    // skipped: OVERRUN is set and the frame count does not move, and the next
    // frame sync starts a core frame again.
    starts = u_pcm.frames_started;
    wait (u_pcm.frames_started > starts);
    u_pcm.short_bits = 32;
    wait (u_pcm.frames_started > starts + 1);
    skipped = 1;
    #(u_pcm.frame_period() / 2.0);
    check_register(ADDR_STATUS, {16'(u_pcm.frames_started - 1 - skipped), 16'h0009}, '1, "STATUS after a frame sync out of place");
    write_register(ADDR_IRQ_EN, 32'h0000_0001);
    #(20.0 * clk_period);
    if (irq !== 1'b1) begin
      fail("irq low with OVERRUN set and enabled");
    end
    write_register(ADDR_STATUS, 32'h0000_0001);
    #(20.0 * clk_period);
    if (irq !== 1'b0) begin
      fail("irq high after OVERRUN was cleared");
    end
    write_register(ADDR_IRQ_EN, 32'h0);
    starts = u_pcm.frames_started;
    wait (u_pcm.frames_started > starts);
    #(u_pcm.frame_period() / 2.0);
    check_register(ADDR_STATUS, {16'(u_pcm.frames_started - 1 - skipped), 16'h0008}, '1, "STATUS a frame after the skipped one");
    u_pcm.stop();

    // CS_DONE interrupt
    #(u_pcm.frame_period());
    read_register(ADDR_MAX_FRAME_CYCLES, longest);
    if (longest < last_cycles || longest[31:16] != 0) begin
      fail($sformatf("MAX_FRAME_CYCLES %08h below LAST_FRAME_CYCLES %08h", longest, last_cycles));
    end
    write_register(ADDR_MAX_FRAME_CYCLES, 32'h0);
    check_register(ADDR_MAX_FRAME_CYCLES, 32'h0, '1, "MAX_FRAME_CYCLES after a write");
    check_register(ADDR_STATUS, {16'(u_pcm.frames_started - 1 - skipped), 16'h0008}, '1, "STATUS at the end");
    if (irq !== 1'b0) begin
      fail("irq high with IRQ_EN at 0");
    end
    write_register(ADDR_IRQ_EN, 32'h0000_0008);
    #(20.0 * clk_period);
    if (irq !== 1'b1) begin
      fail("irq low with CS_DONE set and enabled");
    end
    write_register(ADDR_STATUS, 32'h0000_0008);
    #(20.0 * clk_period);
    if (irq !== 1'b0) begin
      fail("irq high after CS_DONE was cleared");
    end
    check_register(ADDR_STATUS, {16'(u_pcm.frames_started - 1 - skipped), 16'h0000}, '1, "STATUS after W1C");
    write_register(ADDR_CS_CTRL, 32'hFFFF_FFFF);
    wait_window_done("CS_CTRL write to word 7");
    check_register(ADDR_CS_CTRL, 32'h0001_01FF, '1, "CS_CTRL reserved bits");
    check_register(ADDR_IRQ_EN, 32'h0000_0008, '1, "IRQ_EN");
    record_mode = RECORDS_NONE;
    $display("%t spi_read: %0d frames, records checked against the zero-input pattern", $realtime, READ_FRAMES);
  endtask

  // CLOSE FRAME SYNCS
  // Call 0 runs on idle mu-law codes, alone or with calls 32 to 63, all with np_shift and
  // tstep_frac at 0. Every sample is then 0 and a T/2 sample is pushed each frame, so a call
  // active from core frame a sends a zero record in frames a + 3, a + 5 and so on, the first
  // with the first-symbol flag.
  localparam int  CLOSE_FIRST_CALL = 32;
  localparam int  CLOSE_SYNC_BITS = 9;
  localparam int  LEAD_BITS = 40;
  localparam int  GAP_BITS = 100;
  localparam real CLOSE_WRITE_CYCLE = 60.5;   // from the frame sync, in the first round
  localparam int  SWEEP_MARGIN = 2;           // cycles swept past the end of step 4

  int      first_frame [0:63];                // first active core frame, -1 if none
  int      pcm_plan = 0;                      // numbers each start of the PCM source
  bit      irq_quiet = 1'b0;                  // irq must stay low
  bit      irq_seen = 1'b0;
  string   irq_what = "";
  int      plain_cycles;                      // core frame of call 0 alone
  int      window_cycles;                     // the same with a window access at its end
  int      close_cycles;
  bit      close_reached [0:63];

  function automatic realtime last_sync();
    return (u_pcm.frame_starts.size() == 0) ? 0.0 : u_pcm.frame_starts[u_pcm.frame_starts.size() - 1];
  endfunction

  always @(posedge clk) begin
    if (irq_quiet && !irq_seen && irq !== 1'b0) begin
      irq_seen = 1'b1;
      fail($sformatf("%s: irq high %0.1f clk cycles after the last frame sync", irq_what,
                     ($realtime - last_sync()) / clk_period));
    end
  end

  function automatic int idle_records_due(input int frame);
    int due;
    due = 0;
    for (int call = 0; call < 64; call++) begin
      if (first_frame[call] >= 0 && frame >= first_frame[call] + 3) begin
        due += (frame - first_frame[call] - 3) / 2 + 1;
      end
    end
    return due;
  endfunction

  task automatic start_idle_records();
    for (int call = 0; call < 64; call++) begin
      idle_seen[call] = 1'b0;
      first_frame[call] = -1;
    end
    first_frame[0] = 0;
    idle_last_call = -1;
    idle_last_time = 0.0;
    idle_records = 0;
    record_mode = RECORDS_IDLE;
  endtask

  task automatic check_idle_count(input int frame, input string what);
    if (idle_records != idle_records_due(frame)) begin
      fail($sformatf("%s: %0d records, %0d expected up to core frame %0d", what, idle_records,
                     idle_records_due(frame), frame));
    end
  endtask

  // The PCM frame that frame sync `index` starts ends after `bits` bits. Each start of the
  // PCM source has its own plan number, so that a shaping left from an earlier start never acts.
  task automatic shorten_frame(input int index, input int bits);
    int plan;
    plan = pcm_plan;
    if (u_pcm.frames_started > index) begin
      fail($sformatf("%s: PCM frame %0d shortened after its frame sync", case_name, index));
      return;
    end
    fork
      begin
        automatic int sync_index = index;
        automatic int frame_bits = bits;
        automatic int own_plan = plan;
        wait (u_pcm.frames_started > sync_index || pcm_plan != own_plan);
        if (pcm_plan == own_plan) begin
          u_pcm.short_bits = frame_bits;
        end
      end
    join_none
  endtask

  // Release a frame held at its hold edge a number of clk cycles after frame sync `index`.
  task automatic release_after_sync(input int index, input real cycles);
    int plan;
    plan = pcm_plan;
    fork
      begin
        automatic int sync_index = index;
        automatic real delay = cycles;
        automatic int own_plan = plan;
        wait (u_pcm.frames_started > sync_index || pcm_plan != own_plan);
        if (pcm_plan == own_plan) begin
          u_spi.hold_until = u_pcm.frame_starts[sync_index] + delay * clk_period;
        end
        u_spi.hold_release = 1'b1;
      end
    join_none
  endtask

  // Host fields
  task automatic close_host_fields();
    logic [63:0] word;
    for (int word_number = 0; word_number < 2; word_number++) begin
      word = (word_number == 0) ? read_call_word0(3) : 64'h0000_0000_0000_2000;
      write_register(ADDR_CS_DATA_LO, word[31:0]);
      write_register(ADDR_CS_DATA_HI, word[63:32]);
      for (int call = 0; call < 64; call++) begin
        if (call == 0 || call >= CLOSE_FIRST_CALL) begin
          write_register(ADDR_CS_CTRL, {15'b0, 1'b1, 7'b0, 3'(word_number), 6'(call)});
          wait_window_done("close_sync host fields");
        end
      end
    end
  endtask

  // ACTIVATIONS AT THE FRAME END
  // Calls 32 to 63 are enabled early in core frame 4, and the frame sync that ends PCM frame 5
  // comes 9 bits after the one that started it, while their activations run.
  task automatic close_activations();
    realtime sync_time;
    realtime target;
    real landing;
    real distance;
    logic [31:0] value;
    logic [63:0] word;
    int done;
    int active_cycles;

    write_register(ADDR_IRQ_EN, 32'h0000_0001);
    write_register(ADDR_CALL_EN_LO, 32'h0000_0001);
    start_idle_records();
    irq_what = "close_sync activations";
    irq_seen = 1'b0;
    irq_quiet = 1'b1;

    // PCM frames 0 to 3 short, 4 full for the idle codes of every slot, 5 of 9 bits
    pcm_plan++;
    u_pcm.data_frames = 0;
    u_pcm.start(0);
    u_pcm.short_bits = LEAD_BITS;
    for (int index = 1; index < 4; index++) begin
      shorten_frame(index, LEAD_BITS);
    end
    shorten_frame(5, CLOSE_SYNC_BITS);

    // Call 0 alone
    wait (u_pcm.frames_started > 4);
    wait_until(u_pcm.frame_starts[4] + 1000.0 * clk_period);
    read_register(ADDR_LAST_FRAME_CYCLES, value);
    plain_cycles = value[15:0];

    // Enables in the first round of core frame 4
    sync_time = u_pcm.frame_starts[4] + u_pcm.frame_period();
    target = sync_time + CLOSE_WRITE_CYCLE * clk_period;
    wait_until(target - 5000.0);
    u_spi.hold_release = 1'b1;
    u_spi.hold_until = target;
    spi_frame(1'b0, ADDR_CALL_EN_HI, 32'hFFFF_FFFF, WRITE_EDGES, 40, '0, '0, "close_sync CALL_EN_HI", value, done);
    u_spi.hold_until = 0.0;
    for (int call = CLOSE_FIRST_CALL; call < 64; call++) begin
      first_frame[call] = 5;
    end
    landing = (u_spi.edge_times[40] - u_pcm.frame_starts[5]) / clk_period;
    if (landing < 60.0 || landing > 61.5) begin
      fail($sformatf("close_sync: CALL_EN_HI write issued %0.1f cycles after the frame sync", landing));
    end

    // Frame sync 9 bits on
    wait (u_pcm.frames_started > 6);
    distance = (u_pcm.frame_starts[6] - u_pcm.frame_starts[5]) / clk_period;
    wait_until(u_pcm.frame_starts[6] + 2000.0 * clk_period);
    read_register(ADDR_LAST_FRAME_CYCLES, value);
    active_cycles = value[15:0];
    $display("%t close_sync: core frame of call 0 %0d cycles, with 32 activations %0d, next frame sync %0.1f cycles after its own",
             $realtime, plain_cycles, active_cycles, distance);
    if (distance < plain_cycles + 16 || distance > active_cycles - 16) begin
      fail($sformatf("close_sync: a frame sync %0.1f cycles into a core frame of %0d cycles misses its activations from cycle %0d",
                     distance, active_cycles, plain_cycles));
    end
    wait_until(u_pcm.frame_starts[6] + u_pcm.frame_period() / 2.0);
    read_register(ADDR_STATUS, value);
    if (value != expected_register(ADDR_STATUS, 6, 1'b0)) begin
      fail($sformatf("close_sync: STATUS %08h after a frame sync during the activations, expected %08h",
                     value, expected_register(ADDR_STATUS, 6, 1'b0)));
    end
    if (value[OVERRUN]) begin
      write_register(ADDR_STATUS, 32'h0000_0001);
    end

    // Records by frame sync
    wait (u_pcm.frames_started > 7);
    check_idle_count(5, "close_sync: records by the frame sync after the close one");
    wait (u_pcm.frames_started > 10);
    u_pcm.stop();
    check_idle_count(8, "close_sync: records by frame sync 10");

    // A window read marks the end of core frame 9.
    window_read(0, 0, word, "close_sync end of activations");
    if (word != host_words[0]) begin
      fail($sformatf("close_sync: call 0 word 0 reads %016h, expected %016h", word, host_words[0]));
    end
    #(200.0 * clk_period);
    check_idle_count(9, "close_sync: end of activations");
    check_register(ADDR_STATUS, expected_register(ADDR_STATUS, 10, 1'b0), '1, "close_sync: STATUS after the activations");
    irq_quiet = 1'b0;
    record_mode = RECORDS_NONE;
  endtask

  // SWEEP OVER THE END OF STEP 4
  // Core frame `frame` runs call 0 alone, with a window read of its word 0 queued in the first
  // round if `window` is set. With `distance` 0 the next PCM frame is a gap frame and the core
  // frame's length is read. Otherwise the next frame sync comes `distance` clk cycles after
  // the one that starts the core frame, set by the pcm_clk period over a PCM frame of a few
  // bits, since a queued window access is performed at the frame end wherever its write lands.
  task automatic close_step(input int frame, input bit window, input real distance, input int point, input string what);
    realtime sync_time;
    real landing;
    real measured;
    int bits;
    int ended;
    int done;
    logic [31:0] value;
    logic [63:0] word;

    wait (u_pcm.frames_started > frame);
    if (u_pcm.frames_started > frame + 1) begin
      fail($sformatf("%s: core frame %0d started before its step", what, frame));
      return;
    end
    bits = GAP_BITS;
    u_pcm.half_period = 244.140;
    if (distance > 0.0) begin
      bits = $rtoi($ceil(distance * clk_period / 488.28));
      u_pcm.half_period = distance * clk_period / (2.0 * bits);
    end
    shorten_frame(frame + 1, bits);
    shorten_frame(frame + 2, GAP_BITS);

    // Window read
    if (window) begin
      u_spi.hold_release = 1'b0;
      u_spi.hold_until = 0.0;
      release_after_sync(frame + 1, CLOSE_WRITE_CYCLE);
      spi_frame(1'b0, ADDR_CS_CTRL, 32'h0, WRITE_EDGES, 40, '0, '0, what, value, done);
      u_spi.hold_release = 1'b1;
      u_spi.hold_until = 0.0;
      landing = (u_spi.edge_times[40] - u_pcm.frame_starts[frame + 1]) / clk_period;
      if (landing < 60.0 || landing > 61.5) begin
        fail($sformatf("%s: CS_CTRL write of core frame %0d issued %0.1f cycles after its frame sync",
                       what, frame, landing));
      end
      wait_window_done(what);
      read_register(ADDR_CS_DATA_LO, word[31:0]);
      read_register(ADDR_CS_DATA_HI, word[63:32]);
      if (word != host_words[0]) begin
        fail($sformatf("%s: call 0 word 0 reads %016h, expected %016h", what, word, host_words[0]));
      end
    end

    // Length of the core frame, or the frame started by the close frame sync
    wait (u_pcm.frames_started > frame + 1);
    sync_time = u_pcm.frame_starts[frame + 1];
    if (distance == 0.0) begin
      wait_until(sync_time + 1000.0 * clk_period);
      read_register(ADDR_LAST_FRAME_CYCLES, value);
      close_cycles = value[15:0];
      ended = frame;
    end else begin
      wait (u_pcm.frames_started > frame + 2);
      measured = (u_pcm.frame_starts[frame + 2] - sync_time) / clk_period;
      if (measured - distance > 0.01 || distance - measured > 0.01) begin
        fail($sformatf("%s: frame sync %0.2f cycles after the last, %0.2f planned", what, measured, distance));
      end else begin
        close_reached[point] = 1'b1;
      end
      wait_until(u_pcm.frame_starts[frame + 2] + (2 * window_cycles + 100) * clk_period);
      check_register(ADDR_LAST_FRAME_CYCLES, plain_cycles, '1,
                     $sformatf("%s: LAST_FRAME_CYCLES after a frame sync %0.1f cycles from the end of step 4",
                               what, distance - window_cycles));
      ended = frame + 1;
    end

    // STATUS and records
    read_register(ADDR_STATUS, value);
    if (distance > 0.0) begin
      $display("%t %s: frame sync %0.1f cycles from the end of step 4, STATUS %08h", $realtime, what,
               distance - window_cycles, value);
    end
    if (value != expected_register(ADDR_STATUS, ended + 1, 1'b0)) begin
      fail($sformatf("%s: STATUS %08h after core frame %0d, expected %08h", what, value, ended,
                     expected_register(ADDR_STATUS, ended + 1, 1'b0)));
    end
    check_idle_count(ended, what);

    // An overrun is cleared, so that each step is judged on its own.
    if (value[OVERRUN]) begin
      write_register(ADDR_STATUS, 32'h0000_0001);
      #(20.0 * clk_period);
      irq_seen = 1'b0;
    end
  endtask

  task automatic close_sweep();
    logic [63:0] word;
    int frame;
    int points;
    int reached;

    chip_reset(244.140);
    write_register(ADDR_IRQ_EN, 32'h0000_0001);
    write_register(ADDR_CALL_EN_LO, 32'h0000_0001);
    start_idle_records();
    irq_what = "close_sync sweep";
    irq_seen = 1'b0;
    irq_quiet = 1'b1;
    pcm_plan++;
    u_pcm.data_frames = 0;
    u_pcm.start(0);
    u_pcm.short_bits = LEAD_BITS;
    shorten_frame(1, LEAD_BITS);
    shorten_frame(2, GAP_BITS);

    // Frame lengths. Core frames from 2 on have an equalizer half each.
    close_step(2, 1'b0, 0.0, 0, "close_sync frame of call 0");
    plain_cycles = close_cycles;
    close_step(4, 1'b1, 0.0, 0, "close_sync frame with a window read");
    window_cycles = close_cycles;
    if (window_cycles <= plain_cycles || window_cycles > plain_cycles + 16) begin
      fail($sformatf("close_sync: core frame of %0d cycles with a window read, %0d without", window_cycles, plain_cycles));
      return;
    end
    points = 2 * (window_cycles + SWEEP_MARGIN - plain_cycles) + 1;
    $display("%t close_sync sweep: core frame %0d cycles, %0d with a window read, frame syncs %0d to %0d cycles after the last in %0d steps",
             $realtime, plain_cycles, window_cycles, plain_cycles, window_cycles + SWEEP_MARGIN, points);

    // Two core frames a step
    for (int point = 0; point < points; point++) begin
      close_reached[point] = 1'b0;
    end
    frame = 6;
    for (int point = 0; point < points; point++) begin
      close_step(frame, 1'b1, plain_cycles + 0.5 * point, point, "close_sync sweep");
      frame += 2;
    end
    u_pcm.stop();
    u_pcm.half_period = 244.140;

    window_read(0, 0, word, "close_sync end of sweep");
    #(200.0 * clk_period);
    check_idle_count(frame - 1, "close_sync: end of sweep");
    reached = 0;
    for (int point = 0; point < points; point++) begin
      reached += close_reached[point];
    end
    $display("%t close_sync sweep: %0d of %0d frame sync distances reached", $realtime, reached, points);
    if (reached < points) begin
      fail($sformatf("close_sync sweep reached %0d of %0d frame sync distances", reached, points));
    end
    irq_quiet = 1'b0;
    record_mode = RECORDS_NONE;
  endtask

  task automatic test_close_sync();
    hook = HOOK_NONE;
    case_name = "close_sync";
    watchdog_ns = 6.0e6;
    chip_reset(244.140);
    check_id();
    close_host_fields();
    close_activations();
    close_sweep();
  endtask

  // LATE FRAME START
  // Not a sign-off run. Call 0, and call 1 with +late_pair, receive pseudo-random mu-law codes
  // and print their records, which must not depend on how late core frame LATE_SHORT starts.
  localparam int  LATE_FRAMES = 56;           // frame syncs before the end
  localparam int  LATE_SHORT = 6;             // even, so that its sample reaches a record directly
  localparam int  LATE_SYNC_BITS = 9;
  localparam int  LATE_READ_MARGIN = 100;     // cycles past the end of the activations
  localparam real LATE_SECOND_WRITE = 390.0;  // cycles from the CALL_EN_LO write to the CALL_EN_HI one
  localparam real PCM_HALF_PERIOD = 244.140;

  int  late_calls = 32;                       // activated in core frame LATE_SHORT - 1
  int  late_background = 0;                   // idle calls from call 2 on, active throughout
  real late_cycles = 0.0;                     // from the frame sync that starts PCM frame LATE_SHORT
  int  late_seed = 1;
  int  late_alter = -1;                       // PCM frame whose call 0 code is changed
  int  late_copy = -1;                        // PCM frame that takes the next one's rx codes
  bit  late_pair = 1'b0;
  int  late_index [0:1];

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic void late_record(input logic [47:0] record, input realtime moment);
    int call;
    call = record[45:40];
    if (call > 1 || (call == 1 && !late_pair)) begin
      check_idle_record(record, moment);
      return;
    end
    if (!call_enable[call]) begin
      fail($sformatf("record %012h of call %0d, which is not enabled", record, call));
    end
    if (record[47] == idle_seen[call]) begin
      fail($sformatf("record %012h of call %0d has the first-symbol flag %b", record, call, record[47]));
    end
    idle_seen[call] = 1'b1;
    $display("LATE_RECORD call %0d index %0d frame %0d record %012h", call, late_index[call],
             u_pcm.frames_started - 2, record);
    late_index[call]++;
    idle_last_call = call;
    idle_last_time = moment;
  endfunction

  // Codes of every PCM frame, idle but for slot 0. The transmit codes keep the near taps
  // moving, so that every received sample reaches the later records through the residual.
  task automatic late_codes();
    logic [31:0] state;
    logic [7:0] codes [0:LATE_FRAMES][0:3];   // rx and tx of calls 0 and 1
    state = 32'h9E37_79B9 ^ late_seed;
    for (int frame = 0; frame <= LATE_FRAMES; frame++) begin
      for (int index = 0; index < 4; index++) begin
        state = next_random(state);
        codes[frame][index] = late_pair || index % 2 == 0 ? state[15:8] : 8'hFF;
      end

      // Neighbouring frames differ, so a sample taken a frame early always shows.
      for (int call = 0; call < 2; call++) begin
        if (frame > 0 && (late_pair || call == 0) && codes[frame][call] == codes[frame - 1][call]) begin
          codes[frame][call] ^= 8'h01;
        end
      end
    end

    // Changes for the self-test
    if (late_alter >= 0 && late_alter <= LATE_FRAMES) begin
      codes[late_alter][0] ^= 8'h10;
    end
    if (late_copy >= 0 && late_copy < LATE_FRAMES) begin
      codes[late_copy][0] = codes[late_copy + 1][0];
      codes[late_copy][1] = codes[late_copy + 1][1];
    end

    for (int frame = 0; frame <= LATE_FRAMES; frame++) begin
      for (int slot = 0; slot < 32; slot++) begin
        u_pcm.slot_words[frame * 32 + slot] = 32'hFFFF_FFFF;
      end
      u_pcm.slot_words[frame * 32] = {codes[frame][0], codes[frame][1], codes[frame][2], codes[frame][3]};
    end
    u_pcm.data_frames = LATE_FRAMES + 1;
  endtask

  // A record follows one T/2 sample in two, so half of the residuals reach the records only
  // through the taps. near_shift is set to 4 to carry every residual into the later ones.
  task automatic late_host_fields();
    logic [63:0] word;
    for (int word_number = 0; word_number < 2; word_number++) begin
      word = (word_number == 0) ? read_call_word0(3) : 64'h0000_0000_0000_2000;
      if (word_number == 0) begin
        word[12:9] = 4'd4;
      end
      write_register(ADDR_CS_DATA_LO, word[31:0]);
      write_register(ADDR_CS_DATA_HI, word[63:32]);
      for (int call = 0; call < 64; call++) begin
        if (call == 0 || (call == 1 && late_pair) || (call >= 2 && call < 2 + late_background)
            || call >= 64 - late_calls) begin
          write_register(ADDR_CS_CTRL, {15'b0, 1'b1, 7'b0, 3'(word_number), 6'(call)});
          wait_window_done("late_start host fields");
        end
      end
    end
  endtask

  // PCM frame `index` runs at its own rate. Each change is made at the falling edge before
  // a frame sync is sampled. The rising edge after it is already scheduled at the old rate, and
  // every half period after that sync follows the new one.
  task automatic late_clock(input int index, input realtime short_half_period);
    wait (u_pcm.frames_started > index - 1);
    @(posedge u_pcm.pcm_fs);
    @(negedge u_pcm.pcm_clk);
    u_pcm.half_period = short_half_period;
    wait (u_pcm.frames_started > index);
    @(posedge u_pcm.pcm_fs);
    @(negedge u_pcm.pcm_clk);
    u_pcm.half_period = PCM_HALF_PERIOD;
  endtask

  task automatic late_enable(input logic [6:0] address, input logic [31:0] enables, input realtime target,
                            input real cycle);
    logic [31:0] value;
    real landing;
    int done;
    wait_until(target - 5000.0);
    u_spi.hold_release = 1'b1;
    u_spi.hold_until = target;
    spi_frame(1'b0, address, enables, WRITE_EDGES, 40, '0, '0, "late_start enables", value, done);
    u_spi.hold_until = 0.0;
    landing = (u_spi.edge_times[40] - u_pcm.frame_starts[LATE_SHORT]) / clk_period;
    if (landing < cycle - 0.5 || landing > cycle + 1.0) begin
      fail($sformatf("late_start: enable write issued %0.1f cycles after the frame sync, planned %0.1f", landing, cycle));
    end
  endtask

  task automatic test_late_start();
    realtime short_half_period;
    realtime target;
    real distance;
    real issued;
    real start_cycle;
    logic [31:0] enables;
    logic [31:0] value;
    logic [63:0] word;
    int done;
    int frame_cycles;
    int due;

    // Settings
    if (!$value$plusargs("late_calls=%d", late_calls)) begin
      late_calls = 32;
    end
    if (!$value$plusargs("late_cycles=%f", late_cycles)) begin
      late_cycles = 0.0;
    end
    if (!$value$plusargs("late_seed=%d", late_seed)) begin
      late_seed = 1;
    end
    if (!$value$plusargs("late_alter=%d", late_alter)) begin
      late_alter = -1;
    end
    if (!$value$plusargs("late_copy=%d", late_copy)) begin
      late_copy = -1;
    end
    if (!$value$plusargs("late_background=%d", late_background)) begin
      late_background = 0;
    end
    late_pair = $test$plusargs("late_pair");
    if (late_background < 0 || late_calls < 0 || late_calls + late_background > 62) begin
      fail($sformatf("late_start: +late_calls=%0d and +late_background=%0d, they must be 0 or more and 62 at most",
                     late_calls, late_background));
      return;
    end
    if (late_cycles == 0.0) begin
      late_cycles = 2.0 * LATE_SYNC_BITS * PCM_HALF_PERIOD / clk_period;
    end
    short_half_period = late_cycles * clk_period / (2.0 * LATE_SYNC_BITS);
    if (short_half_period < 20.0) begin
      fail($sformatf("late_start: +late_cycles=%0.2f needs a pcm_clk half period of %0.3f ns", late_cycles,
                     short_half_period));
      return;
    end

    hook = HOOK_NONE;
    case_name = "late_start";
    watchdog_ns = 10.0e6;
    chip_reset(PCM_HALF_PERIOD);
    check_id();
    late_host_fields();
    late_codes();

    write_register(ADDR_IRQ_EN, 32'h0000_0001);
    enables = late_pair ? 32'h0000_0003 : 32'h0000_0001;
    for (int call = 2; call < 2 + late_background; call++) begin
      enables[call] = 1'b1;
    end
    write_register(ADDR_CALL_EN_LO, enables);
    start_idle_records();
    first_frame[0] = -1;
    for (int call = 2; call < 2 + late_background; call++) begin
      first_frame[call] = 0;
    end
    late_index = '{0, 0};
    record_mode = RECORDS_LATE;
    irq_what = "late_start";
    irq_seen = 1'b0;
    irq_quiet = 1'b1;

    // Short PCM frames, one full frame, then the frame of LATE_SYNC_BITS at its own rate
    pcm_plan++;
    u_pcm.start(0);
    u_pcm.short_bits = LEAD_BITS;
    for (int index = 1; index < LATE_SHORT - 1; index++) begin
      shorten_frame(index, LEAD_BITS);
    end
    shorten_frame(LATE_SHORT, LATE_SYNC_BITS);
    fork
      late_clock(LATE_SHORT, short_half_period);
    join_none

    // Core frame of call 0 alone
    wait (u_pcm.frames_started > LATE_SHORT - 1);
    wait_until(u_pcm.frame_starts[LATE_SHORT - 1] + 1000.0 * clk_period);
    read_register(ADDR_LAST_FRAME_CYCLES, value);
    plain_cycles = value[15:0];
    if (late_cycles < plain_cycles + 16) begin
      fail($sformatf("late_start: a frame sync %0.1f cycles into a core frame of %0d cycles meets its rounds",
                     late_cycles, plain_cycles));
      return;
    end
    if (late_calls > 32 && plain_cycles < CLOSE_WRITE_CYCLE + LATE_SECOND_WRITE + 40) begin
      fail($sformatf("late_start: %0d activations need two enable writes, which a core frame of %0d cycles cannot hold",
                     late_calls, plain_cycles));
      return;
    end

    // Enables in the rounds of core frame LATE_SHORT - 1, CALL_EN_LO first if it has any
    target = u_pcm.frame_starts[LATE_SHORT - 1] + 512.0 * PCM_HALF_PERIOD + CLOSE_WRITE_CYCLE * clk_period;
    if (late_calls > 32) begin
      for (int call = 64 - late_calls; call < 32; call++) begin
        enables[call] = 1'b1;
        first_frame[call] = LATE_SHORT;
      end
      late_enable(ADDR_CALL_EN_LO, enables, target, CLOSE_WRITE_CYCLE);
      target += LATE_SECOND_WRITE * clk_period;
    end
    if (late_calls > 0) begin
      enables = '0;
      for (int call = (late_calls > 32 ? 32 : 64 - late_calls); call < 64; call++) begin
        enables[call - 32] = 1'b1;
        first_frame[call] = LATE_SHORT;
      end
      late_enable(ADDR_CALL_EN_HI, enables, target,
                  late_calls > 32 ? CLOSE_WRITE_CYCLE + LATE_SECOND_WRITE : CLOSE_WRITE_CYCLE);
    end

    // Length of the frame with the activations, read after its end and before the end of the
    // late frame. The read is placed by a bound of 9 cycles an activation and then checked.
    wait (u_pcm.frames_started > LATE_SHORT);
    start_cycle = late_cycles > plain_cycles + 9.0 * late_calls ? late_cycles : plain_cycles + 9.0 * late_calls;
    u_spi.hold_release = 1'b1;
    u_spi.hold_until = u_pcm.frame_starts[LATE_SHORT] + (start_cycle + LATE_READ_MARGIN) * clk_period;
    spi_frame(1'b1, ADDR_LAST_FRAME_CYCLES, '0, READ_EDGES, 8, '0, '0, "late_start LAST_FRAME_CYCLES", value, done);
    u_spi.hold_until = 0.0;
    frame_cycles = value[15:0];
    issued = (u_spi.edge_times[8] - u_pcm.frame_starts[LATE_SHORT]) / clk_period;
    wait (u_pcm.frames_started > LATE_SHORT + 1);
    distance = (u_pcm.frame_starts[LATE_SHORT + 1] - u_pcm.frame_starts[LATE_SHORT]) / clk_period;
    if (distance - late_cycles > 0.01 || late_cycles - distance > 0.01) begin
      fail($sformatf("late_start: frame sync %0.2f cycles after the last, %0.2f planned", distance, late_cycles));
    end
    if (issued < frame_cycles + 4 || issued + 16 > (distance > frame_cycles ? distance : frame_cycles) + plain_cycles) begin
      fail($sformatf("late_start: LAST_FRAME_CYCLES read %0.1f cycles into a core frame of %0d cycles", issued,
                     frame_cycles));
    end
    $display("LATE_START lanes %0d calls %0d background %0d pair %0d seed %0d alter %0d copy %0d plain %0d frame_cycles %0d distance %0.2f work_left %0.2f",
             lanes, late_calls, late_background, late_pair, late_seed, late_alter, late_copy, plain_cycles, frame_cycles, distance,
             frame_cycles - distance);

    // STATUS in the next PCM frame
    wait_until(u_pcm.frame_starts[LATE_SHORT + 1] + u_pcm.frame_period() / 2.0);
    read_register(ADDR_STATUS, value);
    if (value != expected_register(ADDR_STATUS, LATE_SHORT + 1, 1'b0)) begin
      fail($sformatf("late_start: STATUS %08h after the late frame sync, expected %08h", value,
                     expected_register(ADDR_STATUS, LATE_SHORT + 1, 1'b0)));
    end

    // End of the run
    wait (u_pcm.frames_started > LATE_FRAMES);
    u_pcm.stop();
    window_read(0, 0, word, "late_start end");
    if (word != host_words[0]) begin
      fail($sformatf("late_start: call 0 word 0 reads %016h, expected %016h", word, host_words[0]));
    end
    #(200.0 * clk_period);
    check_idle_count(LATE_FRAMES - 1, "late_start: idle calls");
    due = (LATE_FRAMES - 4) / 2 + 1;
    for (int call = 0; call < (late_pair ? 2 : 1); call++) begin
      if (late_index[call] != due) begin
        fail($sformatf("late_start: call %0d sent %0d records, %0d expected", call, late_index[call], due));
      end
    end
    check_register(ADDR_STATUS, expected_register(ADDR_STATUS, LATE_FRAMES, 1'b0), '1, "late_start: STATUS at the end");
    irq_quiet = 1'b0;
    record_mode = RECORDS_NONE;
  endtask

  // LATE FRAMES
  // The late_frame case runs calls 0 and 1 on line signals. Core frames LATE_FIRST and
  // LATE_SECOND start late behind 32 activations made while the core is idle, and core frame
  // LATE_HELD behind the 64 activations that end the frame before it. PCM frames are 40 bits
  // long, except the full ones around the late frames and the cut frame LATE_HELD.
  localparam int  LATE_FIRST = 21;
  localparam int  LATE_SECOND = 27;
  localparam int  LATE_HELD = 29;
  localparam real IDLE_ACTIVATIONS = 288.0;     // 32 activations of 9 cycles
  localparam real HELD_ACTIVATIONS = 576.0;
  localparam real HELD_SYNC_MARGIN = 4.5;       // cycles from the end of the tail to the held frame sync
  localparam real LATE_EVENT_CYCLE = 1600.0;
  localparam real HELD_READ_CYCLE = 700.0;      // past the end of the activations at any lane count
  localparam real LENGTH_READ_CYCLE = 5000.0;   // past the end of core frame LATE_SECOND
  localparam real FULL_CHECK_CYCLE = 6000.0;    // past the end of a late frame of 34 calls
  localparam real HELD_CHECK_CYCLE = 8600.0;    // past the end of the held frame
  localparam real SHORT_CHECK_CYCLE = 700.0;    // in a 40-bit frame

  real left_first;                              // work left when the frame sync reaches the core
  real left_second;
  real held_distance;                           // from the frame sync that starts PCM frame LATE_HELD
  int  tail_cycles;                             // core frame LATE_SECOND, the same job list as the next

  // One process sets the length of every PCM frame at its frame sync. The length of PCM frame
  // LATE_HELD is set during the frame before.
  int late_bits [0:63];

  task automatic late_framing();
    int plan;
    plan = pcm_plan;
    for (int frame = 1; frame < 64; frame++) begin
      wait (u_pcm.frames_started > frame || pcm_plan != plan);
      if (pcm_plan != plan) begin
        break;
      end
      u_pcm.short_bits = late_bits[frame];
    end
  endtask

  function automatic bit late_full(input int frame);
    return frame == LATE_FIRST || frame == LATE_FIRST + 1 || frame == LATE_SECOND
        || frame == LATE_SECOND + 1 || frame == LATE_HELD + 1;
  endfunction

  // PCM frame LATE_HELD follows a full frame.
  function automatic realtime late_next_sync(input int frame);
    if (frame == LATE_HELD) begin
      return late_next_sync(frame - 1) + held_distance * clk_period;
    end
    return u_pcm.frame_starts[frame] + (late_full(frame) ? 256 : LEAD_BITS) * 2.0 * PCM_HALF_PERIOD;
  endfunction

  // Work left at the frame sync, by LANES. A sequencer that writes the samples while a frame
  // waits lets call 1's next sample in from about 72 cycles at two lanes and 143 at three, and
  // call 0's from about 205 at two. Neither is reached at four lanes within the 270 cycles that
  // a placement allows.
  task automatic late_placements();
    case (lanes)
      2: begin left_first = 80.0; left_second = 250.0; end
      3: begin left_first = 160.0; left_second = 270.0; end
      default: begin left_first = 150.0; left_second = 270.0; end
    endcase
    if ($value$plusargs("late_left_first=%f", left_first)) begin
      $display("late_frame: first placement set to %0.1f cycles", left_first);
    end
    if ($value$plusargs("late_left_second=%f", left_second)) begin
      $display("late_frame: second placement set to %0.1f cycles", left_second);
    end
    if (left_first < 1.0 || left_first > 270.0 || left_second < 1.0 || left_second > 270.0) begin
      fail($sformatf("late_frame: work left of %0.1f and %0.1f cycles, 1 to 270 allowed", left_first, left_second));
    end
  endtask

  // The case must have the events that the frame plan expects.
  function automatic bit late_case_fits();
    int count [0:63];
    for (int frame = 0; frame < 64; frame++) begin
      count[frame] = 0;
    end
    for (int index = 0; index < event_count; index++) begin
      count[event_words[index][55:40] % 64]++;
    end
    if (case_frames <= LATE_HELD + 3 || case_frames > 60 || count[LATE_FIRST] != 1 || count[LATE_SECOND] != 1
        || count[LATE_HELD] != 4) begin
      fail($sformatf("case late_frame: %0d frames, %0d, %0d and %0d events in frames %0d, %0d and %0d",
                     case_frames, count[LATE_FIRST], count[LATE_SECOND], count[LATE_HELD], LATE_FIRST,
                     LATE_SECOND, LATE_HELD));
      return 1'b0;
    end
    for (int index = 0; index < check_count; index++) begin
      if (check_words[index][95:80] == LATE_FIRST || check_words[index][95:80] == LATE_SECOND
          || check_words[index][95:80] == LATE_HELD) begin
        fail($sformatf("case late_frame: check %0d in frame %0d, which has no room for it", index,
                       check_words[index][95:80]));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // An SPI write whose 40th edge lands at `target`
  task automatic late_write(input int index, input realtime target, input realtime sync_time, input string what);
    logic [31:0] value;
    int done;
    u_spi.hold_release = 1'b1;
    u_spi.hold_until = target;
    spi_frame(1'b0, event_words[index][38:32], event_words[index][31:0], WRITE_EDGES, 40, '0, '0, what, value, done);
    u_spi.hold_until = 0.0;
    if (target > 0.0 && u_spi.edge_times[40] > target + clk_period) begin
      fail($sformatf("%s: issued %0.1f cycles late", what, (u_spi.edge_times[40] - target) / clk_period));
    end
    if (u_spi.edge_times[40] > sync_time - 16.0 * clk_period) begin
      fail($sformatf("%s: issued %0.1f cycles before the frame sync that ends its frame", what,
                     (sync_time - u_spi.edge_times[40]) / clk_period));
    end
  endtask

  task automatic late_events(input int frame, input realtime target);
    realtime sync_time;
    sync_time = late_next_sync(frame);
    while (next_event < event_count && event_words[next_event][55:40] == frame) begin
      late_write(next_event, target, sync_time, $sformatf("late_frame event %0d", next_event));
      target = 0.0;
      next_event++;
    end
  endtask

  // A check is performed at once, which shows that the core frame before it has ended.
  task automatic late_checks(input int frame, input realtime target);
    realtime sync_time;
    logic [31:0] status;
    logic [63:0] value;
    logic [31:0] control;
    int done;
    sync_time = late_next_sync(frame);
    while (next_check < check_count && check_words[next_check][95:80] == frame) begin
      control = {23'b0, check_words[next_check][66:64], check_words[next_check][77:72]};
      u_spi.hold_release = 1'b1;
      u_spi.hold_until = target;
      spi_frame(1'b0, ADDR_CS_CTRL, control, WRITE_EDGES, 40, '0, '0, "late_frame check", status, done);
      u_spi.hold_until = 0.0;
      if (u_spi.edge_times[40] > sync_time - 16.0 * clk_period) begin
        fail($sformatf("late_frame check %0d issued %0.1f cycles before the frame sync that ends frame %0d",
                       next_check, (sync_time - u_spi.edge_times[40]) / clk_period, frame));
      end
      read_register(ADDR_STATUS, status);
      if (status[CS_BUSY] || !status[CS_DONE]) begin
        fail($sformatf("late_frame check %0d of frame %0d waited for a core frame, STATUS %08h", next_check,
                       frame, status));
        wait_window_done("late_frame check");
      end
      cs_done = 1'b1;
      read_register(ADDR_CS_DATA_LO, value[31:0]);
      read_register(ADDR_CS_DATA_HI, value[63:32]);
      if (value != check_words[next_check][63:0]) begin
        fail($sformatf("check %0d, frame %0d, call %0d, word %0d: expected %016h, got %016h",
                       next_check, frame, check_words[next_check][79:72], check_words[next_check][71:64],
                       check_words[next_check][63:0], value));
      end
      target = 0.0;
      next_check++;
    end
  endtask

  // Core frame `frame` starts late by the work left. Call 0's record of that frame comes that much
  // later after its frame sync than the record of two frames before, rounded to host_clk.
  task automatic late_start_check(input int frame, input real planned);
    real late;
    if (call0_record_times[frame] <= u_pcm.frame_starts[frame + 1]
        || call0_record_times[frame - 2] <= u_pcm.frame_starts[frame - 1]) begin
      fail($sformatf("late_frame: no record of call 0 in core frame %0d or %0d to time the late start",
                     frame - 2, frame));
      return;
    end
    late = ((call0_record_times[frame] - u_pcm.frame_starts[frame + 1])
            - (call0_record_times[frame - 2] - u_pcm.frame_starts[frame - 1])) / clk_period;
    $display("%t late_frame: core frame %0d started %0.1f cycles late, %0.1f cycles of work planned",
             $realtime, frame, late, planned);
    if (late < planned - 8.0 || late > planned + 8.0) begin
      fail($sformatf("late_frame: core frame %0d started %0.1f cycles late, %0.1f planned", frame, late, planned));
    end
  endtask

  // CALL_EN_HI write in the last bits of a full frame, timed so that the activations are still
  // running when the frame sync reaches the core. From the 40th edge both the write and the frame
  // sync take about 5 cycles to the core.
  task automatic late_idle_activations(input int frame, input real left);
    realtime sync_time;
    sync_time = late_next_sync(frame);
    wait_until(sync_time - (IDLE_ACTIVATIONS - left) * clk_period - 6000.0);
    late_write(next_event, sync_time - (IDLE_ACTIVATIONS - left) * clk_period, sync_time,
               $sformatf("late_frame CALL_EN_HI of frame %0d", frame));
    next_event++;
  endtask

  // PCM frame LATE_HELD ends so that its frame sync reaches the core a few cycles into step 4 of
  // core frame LATE_HELD - 1, whose length before step 4 is that of core frame LATE_SECOND.
  task automatic late_cut_plan();
    logic [31:0] value;
    int bits;
    realtime half;
    read_register(ADDR_LAST_FRAME_CYCLES, value);
    tail_cycles = value[15:0];
    held_distance = tail_cycles + HELD_SYNC_MARGIN;
    bits = $rtoi($ceil(held_distance * clk_period / (2.0 * PCM_HALF_PERIOD)));
    half = held_distance * clk_period / (2.0 * bits);
    if (u_pcm.frames_started > LATE_HELD) begin
      fail("late_frame: PCM frame of the held frame sync planned after it started");
    end
    late_bits[LATE_HELD] = bits;
    fork
      late_clock(LATE_HELD, half);
    join_none
    $display("%t late_frame: core frame %0d of %0d cycles, PCM frame %0d of %0d bits at a half period of %0.3f ns",
             $realtime, LATE_SECOND, tail_cycles, LATE_HELD, bits, half);
  endtask

  // The held frame runs from the end of the activations. Its LAST_FRAME_CYCLES gives the
  // length of core frame LATE_HELD - 1, activations included.
  task automatic late_held_check(input realtime start);
    logic [31:0] value;
    real distance;
    int done;
    distance = (start - u_pcm.frame_starts[LATE_HELD]) / clk_period;
    if (distance - held_distance > 0.01 || held_distance - distance > 0.01) begin
      fail($sformatf("late_frame: held frame sync %0.2f cycles after the last, %0.2f planned", distance,
                     held_distance));
    end
    u_spi.hold_release = 1'b1;
    u_spi.hold_until = start + HELD_READ_CYCLE * clk_period;
    spi_frame(1'b1, ADDR_LAST_FRAME_CYCLES, '0, READ_EDGES, 8, '0, '0, "late_frame LAST_FRAME_CYCLES", value, done);
    u_spi.hold_until = 0.0;
    $display("%t late_frame: core frame %0d of %0d cycles with 64 activations, frame sync %0.1f cycles in, %0.1f cycles of work left",
             $realtime, LATE_HELD - 1, value[15:0], distance, value[15:0] - distance);
    if (value[15:0] != tail_cycles + HELD_ACTIVATIONS) begin
      fail($sformatf("late_frame: core frame %0d of %0d cycles, %0d expected from %0d cycles and 64 activations",
                     LATE_HELD - 1, value[15:0], tail_cycles + $rtoi(HELD_ACTIVATIONS), tail_cycles));
    end
  endtask

  task automatic late_frame_work(input int frame);
    realtime start;

    // The writes of PCM frame LATE_HELD start in the frame before.
    if (frame == LATE_HELD) begin
      start = late_next_sync(frame - 1);
      wait_until(start + CLOSE_WRITE_CYCLE * clk_period - 6000.0);
      late_events(frame, start + CLOSE_WRITE_CYCLE * clk_period);
      return;
    end
    wait (u_pcm.frames_started > frame);
    start = u_pcm.frame_starts[frame];

    // Frames that end in a late frame sync
    if (frame == LATE_FIRST || frame == LATE_SECOND) begin
      late_idle_activations(frame, frame == LATE_FIRST ? left_first : left_second);
      return;
    end

    // Frames that a late frame runs in
    if (frame == LATE_HELD + 1) begin
      late_held_check(start);
    end
    if (frame == LATE_SECOND + 1) begin
      wait_until(start + LENGTH_READ_CYCLE * clk_period);
      late_cut_plan();
    end
    if (next_event < event_count && event_words[next_event][55:40] == frame) begin
      late_events(frame, start + LATE_EVENT_CYCLE * clk_period);
    end
    if (late_full(frame)) begin
      check_register(ADDR_STATUS, expected_register(ADDR_STATUS, frame, 1'b0), '1,
                     $sformatf("late_frame STATUS in PCM frame %0d", frame));
    end

    // Checks
    if (next_check < check_count && check_words[next_check][95:80] == frame) begin
      if (frame == LATE_HELD + 1) begin
        late_checks(frame, start + HELD_CHECK_CYCLE * clk_period);
      end else if (late_full(frame)) begin
        late_checks(frame, start + FULL_CHECK_CYCLE * clk_period);
      end else begin
        late_checks(frame, start + SHORT_CHECK_CYCLE * clk_period);
      end
    end
    if (frame == LATE_FIRST + 1 || frame == LATE_SECOND + 1) begin
      late_start_check(frame - 1, frame == LATE_FIRST + 1 ? left_first : left_second);
    end
  endtask

  task automatic test_late_frame();
    hook = HOOK_NONE;
    if (!load_case("late_frame") || !late_case_fits()) begin
      return;
    end
    watchdog_ns = 8.0e6;
    chip_reset(PCM_HALF_PERIOD);
    check_id();
    late_placements();
    configure_case();
    write_register(ADDR_IRQ_EN, 32'h0000_0003);
    irq_what = "late_frame";
    irq_seen = 1'b0;
    irq_quiet = 1'b1;
    for (int index = 0; index < case_frames * 32; index++) begin
      u_pcm.slot_words[index] = pcm_words[index];
    end
    u_pcm.data_frames = case_frames;
    for (int frame = 0; frame < 64; frame++) begin
      call0_record_times[frame] = 0.0;
    end
    next_event = 0;
    next_check = 0;
    record_index = 0;
    record_failures = 0;
    record_mode = RECORDS_CASE;

    // 40-bit frames but for the full ones and the cut one
    for (int frame = 0; frame < 64; frame++) begin
      late_bits[frame] = late_full(frame) ? 0 : LEAD_BITS;
    end
    pcm_plan++;
    u_pcm.start(case_frames + 4);
    u_pcm.short_bits = late_bits[0];
    fork
      late_framing();
    join_none

    for (int frame = 0; frame < case_frames; frame++) begin
      late_frame_work(frame);
    end
    if (next_event < event_count || next_check < check_count) begin
      fail($sformatf("late_frame: %0d of %0d events and %0d of %0d checks made", next_event, event_count,
                     next_check, check_count));
    end
    finish_case();
    irq_quiet = 1'b0;
    $display("%t case late_frame: %0d records, %0d mismatches", $realtime, record_index, record_failures);
  endtask

  // PLAIN CASES
  function automatic realtime case_time();
    return 2.0 * (case_frames + 8) * 512.0 * case_half_period + config_count * 12000.0 + 2.0e6;
  endfunction

  task automatic test_case(input string name);
    if (!load_case(name)) begin
      return;
    end
    watchdog_ns = case_time();
    hook = HOOK_NONE;
    run_case(name, 1'b1);
  endtask

  // The second case runs three calls, so an older half may open a round and a call's spills
  // are written back while the next call's samples are read.
  task automatic test_eq_cases();
    realtime neighbours_time;
    hook = HOOK_NONE;
    if (!load_case("eq_neighbours")) begin
      return;
    end
    neighbours_time = case_time();
    if (!load_case("eq_single")) begin
      return;
    end
    watchdog_ns = case_time() + neighbours_time;
    run_case("eq_single", 1'b1);
    if (load_case("eq_neighbours")) begin
      run_case("eq_neighbours", 1'b1);
    end
  endtask

  task automatic test_workload();
    logic [31:0] longest;
    test_case("workload");
    if (failures != 0) begin
      return;
    end
    read_register(ADDR_MAX_FRAME_CYCLES, longest);
    check_id();
    $display("FIGURE frame_cycles %0d", longest[15:0]);
    $display("FIGURE lanes %0d", id_value[3:0]);
  endtask

  // MAIN
  initial begin
    for (int index = 0; index < 128; index++) begin
      host_known[index] = 1'b0;
      host_words[index] = '0;
    end
    reset_model();
    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    #1.0;
    case (test_name)
      "workload": test_workload();
      "rst_n": test_rst_n();
      "soft_reset": test_soft_reset();
      "cs_framing": test_cs_framing();
      "window": test_window();
      "spi_read": test_spi_read();
      // The sign-off takes at most 12 runs, so close_sync also runs the late frames. The watchdog
      // takes its time once, when it is first set.
      "close_sync": begin
        watchdog_ns = 14.0e6;
        test_close_sync();
        test_late_frame();
      end
      "late_start": test_late_start();
      "late_frame": test_late_frame();
      "eq_single": test_eq_cases();
      "eq_neighbours", "bulk480", "reuse", "lanes_any", "roll": test_case(test_name);
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_bench();
  end

endmodule
