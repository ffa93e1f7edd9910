// PCM highway capture, slot hand-off to the core clock and G.711 expansion.
module pcm_port (
  input  logic        pcm_clk,
  input  logic        pcm_rst_n,
  input  logic        pcm_fs,
  input  logic [1:0]  pcm_rx,
  input  logic [1:0]  pcm_tx,
  input  logic        clk,
  input  logic        rst_clk_n,
  input  logic        core_rst_n,
  input  logic [63:0] law,
  output logic        frame_valid,
  output logic [8:0]  frame_count,
  output logic        smp_valid,
  output logic [5:0]  smp_call,
  output logic [8:0]  smp_frame,
  output logic [15:0] smp_tx,
  output logic [15:0] smp_rx,
  input  logic        smp_ready
);

  // G.711 EXPANSION

  function automatic logic [15:0] expand_mu_law(input logic [7:0] code);
    logic [7:0]  v;
    logic [15:0] t;
    v = ~code;
    t = {9'd0, v[3:0], 3'd0} + 16'h0084;
    t = t << v[6:4];
    if (v[7]) begin
      expand_mu_law = 16'h0084 - t;
    end else begin
      expand_mu_law = t - 16'h0084;
    end
  endfunction

  function automatic logic [15:0] expand_a_law(input logic [7:0] code);
    logic [7:0]  v;
    logic [15:0] t;
    v = code ^ 8'h55;
    t = {8'd0, v[3:0], 4'd0};
    if (v[6:4] == 3'd0) begin
      t = t + 16'd8;
    end else begin
      t = (t + 16'h0108) << (v[6:4] - 3'd1);
    end
    if (v[7]) begin
      expand_a_law = t;
    end else begin
      expand_a_law = -t;
    end
  endfunction

  function automatic logic [15:0] expand(input logic [7:0] code, input logic a_law);
    if (a_law) begin
      expand = expand_a_law(code);
    end else begin
      expand = expand_mu_law(code);
    end
  endfunction

  // BIT AND SLOT COUNTERS

  logic [3:0]      stream;       // rx0, rx1, tx0, tx1 from bit 0 up
  logic [3:0][6:0] shift;
  logic [8:0]      bit_count;    // bit of the frame that the next edge samples, held at 256 after slot 31
  logic [8:0]      pcm_frame;
  logic            slot_end;

  assign stream = {pcm_tx, pcm_rx};

  // The edge that samples the frame sync also samples bit 7 of slot 0.
  assign slot_end = !bit_count[8] && !pcm_fs && (bit_count[2:0] == 3'd7);

  always_ff @(posedge pcm_clk or negedge pcm_rst_n) begin
    if (!pcm_rst_n) begin
      shift <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        shift[i] <= {shift[i][5:0], stream[i]};
      end
    end
  end

  // Nothing is captured before the first frame sync, which starts frame 0.
  always_ff @(posedge pcm_clk or negedge pcm_rst_n) begin
    if (!pcm_rst_n) begin
      bit_count <= 9'd256;
      pcm_frame <= 9'h1FF;
    end else if (pcm_fs) begin
      bit_count <= 9'd1;
      pcm_frame <= pcm_frame + 9'd1;
    end else if (!bit_count[8]) begin
      bit_count <= bit_count + 9'd1;
    end
  end

  // HELD WORDS

  logic            slot_toggle;
  logic [4:0]      slot_number;
  logic [8:0]      slot_frame;
  logic [3:0][7:0] slot_code;
  logic            frame_toggle;
  logic [8:0]      frame_ended;
  logic [5:0]      frame_slots;  // complete slots of the ended frame

  always_ff @(posedge pcm_clk or negedge pcm_rst_n) begin
    if (!pcm_rst_n) begin
      slot_toggle <= 1'b0;
      slot_number <= 5'd0;
      slot_frame <= 9'd0;
      slot_code <= '0;
    end else if (slot_end) begin
      slot_toggle <= ~slot_toggle;
      slot_number <= bit_count[7:3];
      slot_frame <= pcm_frame;
      for (int i = 0; i < 4; i++) begin
        slot_code[i] <= {shift[i], stream[i]};
      end
    end
  end

  // A frame sync out of place ends a short frame, which counts only its complete slots.
  always_ff @(posedge pcm_clk or negedge pcm_rst_n) begin
    if (!pcm_rst_n) begin
      frame_toggle <= 1'b0;
      frame_ended <= 9'd0;
      frame_slots <= 6'd0;
    end else if (pcm_fs) begin
      frame_toggle <= ~frame_toggle;
      frame_ended <= pcm_frame;
      frame_slots <= bit_count[8:3];
    end
  end

  // CROSSINGS INTO CLK

  logic slot_toggle_sync;
  logic slot_seen;
  logic slot_arrived;
  logic frame_toggle_sync;
  logic frame_seen;
  logic frame_arrived;

  sync_bit u_slot_sync (
    .clk  (clk),
    .rst_n(rst_clk_n),
    .d    (slot_toggle),
    .q    (slot_toggle_sync)
  );

  sync_bit u_frame_sync (
    .clk  (clk),
    .rst_n(rst_clk_n),
    .d    (frame_toggle),
    .q    (frame_toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      slot_seen <= 1'b0;
      frame_seen <= 1'b0;
    end else begin
      slot_seen <= slot_toggle_sync;
      frame_seen <= frame_toggle_sync;
    end
  end

  assign slot_arrived = slot_toggle_sync ^ slot_seen;
  assign frame_arrived = frame_toggle_sync ^ frame_seen;

  // FRAME TRACKING

  logic       armed;          // a frame sync has passed since the core logic left reset
  logic [5:0] slots_queued;   // slots of the running frame that entered the queue
  logic       frame_complete;
  logic       pending;        // a complete frame waits for its last pairs to be taken
  logic       frame_drained;
  logic       push;

  // Every slot of the frame must have entered the queue. A slot ends at least one bit
  // before the frame sync that follows it, so its push is counted before the frame arrives.
  assign frame_complete = armed && (slots_queued == frame_slots);

  // The report waits for the last pair of the frame to be taken.
  assign frame_drained = !(smp_valid && (smp_frame == frame_count));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      slots_queued <= 6'd0;
    end else if (frame_arrived) begin
      armed <= 1'b1;
      slots_queued <= 6'd0;
    end else if (push) begin
      slots_queued <= slots_queued + 6'd1;
    end
  end

  // A frame still waiting when the next frame sync arrives is not reported.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending <= 1'b0;
      frame_valid <= 1'b0;
      frame_count <= 9'd0;
    end else if (frame_arrived) begin
      pending <= frame_complete;
      frame_valid <= 1'b0;
      if (frame_complete) begin
        frame_count <= frame_ended;
      end
    end else begin
      pending <= pending && !frame_drained;
      frame_valid <= pending && frame_drained;
    end
  end

  // SLOT QUEUE

  typedef struct packed {
    logic [4:0]      slot;
    logic [8:0]      frame;
    logic [1:0]      a_law;     // by highway
    logic [3:0][7:0] code;      // rx0, rx1, tx0, tx1
  } slot_entry_t;

  slot_entry_t       queue [4];
  slot_entry_t       head;
  logic        [2:0] write_pointer;
  logic        [2:0] read_pointer;
  logic              queue_empty;
  logic              queue_full;
  logic              load;
  logic              highway;     // highway of the next pair taken from the head slot

  assign queue_empty = (write_pointer == read_pointer);
  assign queue_full = (write_pointer == {~read_pointer[2], read_pointer[1:0]});
  assign push = slot_arrived && armed && !queue_full;
  assign head = queue[read_pointer[1:0]];
  assign load = !queue_empty && (!smp_valid || smp_ready);

  // Law bits are taken here, when the core takes the slot up.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        queue[i] <= '0;
      end
    end else if (push) begin
      queue[write_pointer[1:0]].slot <= slot_number;
      queue[write_pointer[1:0]].frame <= slot_frame;
      queue[write_pointer[1:0]].a_law <= {law[{slot_number, 1'b1}], law[{slot_number, 1'b0}]};
      queue[write_pointer[1:0]].code <= slot_code;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= 3'd0;
    end else if (push) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= 3'd0;
    end else if (load && highway) begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

  // SAMPLE PAIR TO THE CORE

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      highway <= 1'b0;
      smp_valid <= 1'b0;
      smp_call <= 6'd0;
      smp_frame <= 9'd0;
      smp_tx <= 16'd0;
      smp_rx <= 16'd0;
    end else if (load) begin
      highway <= ~highway;
      smp_valid <= 1'b1;
      smp_call <= {head.slot, highway};
      smp_frame <= head.frame;
      smp_tx <= expand(head.code[{1'b1, highway}], head.a_law[highway]);
      smp_rx <= expand(head.code[{1'b0, highway}], head.a_law[highway]);
    end else if (smp_ready) begin
      smp_valid <= 1'b0;
    end
  end

endmodule
