`timescale 1ns/1ps

module pcm_source (
  input  logic       test_clk,            // steps the bits while the chip is in test mode
  output logic       pcm_clk,
  output logic       pcm_fs,
  output logic [1:0] pcm_rx,
  output logic [1:0] pcm_tx
);

  localparam int MAX_WORDS = 32768;

  // SETTINGS
  realtime     half_period = 244.140;     // ns
  logic [31:0] slot_words [0:MAX_WORDS-1];  // frame * 32 + slot: rx0, rx1, tx0, tx1 codes
  int          data_frames = 0;           // frames with slot data, idle codes after them
  logic [63:0] a_law = '0;                // law of each call, for the idle codes
  bit          test_clocked = 1'b0;       // bits step on test_clk rather than pcm_clk
  realtime     test_sync_delay = 0.0;     // after a test_clk rise: pcm_fs changes
  realtime     test_data_delay = 0.0;     // and then the data

  // CONTROL
  bit framing = 1'b0;                     // frame syncs are being sent
  bit start_request = 1'b0;
  int sync_limit = 0;                     // frame syncs to send, 0 for no limit
  int short_bits = 0;                     // if not 0, the frame being sent ends after this many bits

  // PROGRESS
  int      frames_started = 0;            // frame syncs sampled since the last start
  realtime frame_starts[$];               // rising edge that sampled each frame sync
  int      bit_index = 0;                 // of the bit presented for the next edge
  int      frame = 0;

  initial begin
    pcm_clk = 1'b0;
    pcm_fs = 1'b0;
    pcm_rx = 2'b11;
    pcm_tx = 2'b11;
  end

  // CLOCK
  initial begin
    forever begin
      #(half_period);
      pcm_clk = ~pcm_clk;
    end
  end

  function automatic realtime frame_period();
    return 512.0 * half_period;
  endfunction

  function automatic logic [31:0] slot_word(input int frame_number, input int slot);
    logic [7:0] code_0;
    logic [7:0] code_1;
    if (frame_number < data_frames) begin
      return slot_words[frame_number * 32 + slot];
    end
    code_0 = a_law[2 * slot] ? 8'hD5 : 8'hFF;
    code_1 = a_law[2 * slot + 1] ? 8'hD5 : 8'hFF;
    return {code_0, code_1, code_0, code_1};
  endfunction

  // Start frame 0 at the next edge but one.
  task automatic start(input int limit);
    frame_starts.delete();
    frames_started = 0;
    sync_limit = limit;
    start_request = 1'b1;
    wait (frames_started > 0);
  endtask

  task automatic stop();
    framing = 1'b0;
    start_request = 1'b0;
  endtask

  // In test mode the chip clocks its PCM port from clk, so the bits follow that clock.
  logic step_clk;

  assign step_clk = test_clocked ? test_clk : pcm_clk;

  // FRAME SYNC LOG
  always @(posedge step_clk) begin
    if (pcm_fs) begin
      frame_starts.push_back($realtime);
      frames_started++;
    end
  end

  // SERIAL DATA
  // Inputs change some time after each rise and are sampled at the next one.
  always @(posedge step_clk) begin
    logic [31:0] word;
    int slot;
    int position;
    if (test_clocked) begin
      #(test_sync_delay);
    end else begin
      #(half_period < 200.0 ? half_period / 2.0 : 100.0);
    end

    if (start_request && !framing) begin
      framing = 1'b1;
      start_request = 1'b0;
      frame = 0;
      bit_index = 0;
    end else if (framing) begin
      bit_index++;
      if (bit_index == 256 || bit_index == short_bits) begin
        bit_index = 0;
        short_bits = 0;
        frame++;
        if (sync_limit != 0 && frame >= sync_limit) begin
          framing = 1'b0;
        end
      end
    end

    if (framing) begin
      slot = bit_index / 8;
      position = 7 - bit_index % 8;
      word = slot_word(frame, slot);
      pcm_fs = (bit_index == 0);
      if (test_clocked) begin
        #(test_data_delay - test_sync_delay);
      end
      pcm_rx[0] = word[24 + position];
      pcm_rx[1] = word[16 + position];
      pcm_tx[0] = word[8 + position];
      pcm_tx[1] = word[position];
    end else begin
      pcm_fs = 1'b0;
      pcm_rx = 2'b11;
      pcm_tx = 2'b11;
    end
  end

endmodule
