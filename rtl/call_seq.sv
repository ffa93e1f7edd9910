// Call sequencer: frame control, job rounds, tail, activations and every call-state access.
module call_seq #(
  parameter int LANES = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // PCM port
  input  logic                          frame_valid,
  input  logic [8:0]                    frame_count,
  input  logic                          smp_valid,
  input  logic [5:0]                    smp_call,
  input  logic [8:0]                    smp_frame,
  input  logic [15:0]                   smp_tx,
  input  logic [15:0]                   smp_rx,
  output logic                          smp_ready,

  // registers
  input  logic [63:0]                   call_en,
  input  logic                          cs_req,
  input  logic                          cs_write,
  input  logic [5:0]                    cs_call,
  input  logic [2:0]                    cs_word,
  input  logic [63:0]                   cs_wdata,
  output logic                          cs_done,
  output logic [63:0]                   cs_rdata,
  output logic                          frame_start,
  output logic                          overrun,
  output logic                          frame_end,
  output logic [15:0]                   frame_cycles,

  // lanes
  output logic [LANES-1:0]              lane_start,
  output logic [LANES-1:0][1:0]         lane_kind,
  output logic [LANES-1:0]              lane_older,
  output logic [LANES-1:0][5:0]         lane_call,
  output logic [LANES-1:0]              lane_fresh,
  output logic [LANES-1:0][4:0]         lane_head,
  output logic [8:0]                    frame_slot,
  output logic [LANES-1:0][2:0]         lane_param_load,
  output logic [LANES-1:0]              lane_late_load,
  input  logic [LANES-1:0][47:0]        lane_acc_re,
  input  logic [LANES-1:0][47:0]        lane_acc_im,
  input  logic [LANES-1:0][15:0]        lane_spill,

  // call-state memory
  output logic                          state_enable,
  output logic                          state_write,
  output logic [8:0]                    state_addr,
  output logic [63:0]                   state_wdata,
  output logic [63:0]                   state_wmask,
  input  logic [63:0]                   state_rdata,

  // history writes of transmit samples
  output logic [3:0]                    hist_enable,
  output logic [10:0]                   hist_addr,
  output logic [63:0]                   hist_wdata,
  output logic [63:0]                   hist_wmask,

  // delay line in the tail
  output logic                          dline_enable,
  output logic                          dline_write,
  output logic [9:0]                    dline_addr,
  output logic [63:0]                   dline_wdata,
  output logic [63:0]                   dline_wmask,
  input  logic [63:0]                   dline_rdata,

  // echo stage
  output logic                          echo_start,
  output logic signed [47:0]            echo_acc_near0,
  output logic signed [47:0]            echo_acc_near1,
  output logic signed [47:0]            echo_acc_far_re,
  output logic signed [47:0]            echo_acc_far_im,
  output logic signed [15:0]            echo_rx,
  output logic signed [15:0]            echo_e_prev,
  output logic signed [15:0]            echo_z_prev,
  output logic signed [15:0]            echo_phi,
  output logic signed [15:0]            echo_freq,
  output logic [3:0]                    echo_loop_k1,
  output logic [3:0]                    echo_loop_k2,
  input  logic signed [15:0]            echo_e,
  input  logic signed [15:0]            echo_z_re,
  input  logic signed [15:0]            echo_phi_next,
  input  logic signed [15:0]            echo_freq_next,
  input  logic signed [15:0]            echo_far_err_re,
  input  logic signed [15:0]            echo_far_err_im,

  // equalizer front end
  output logic                          fe_start,
  output logic signed [15:0]            fe_e,
  output logic [15:0]                   fe_theta,
  output logic [15:0]                   fe_carrier_inc,
  output logic [15:0]                   fe_tstep_frac,
  output logic [16:0]                   fe_tpos,
  output logic signed [15:0]            fe_bprev_re,
  output logic signed [15:0]            fe_bprev_im,
  output logic [5:0]                    fe_t2_count,
  output logic                          fe_parity,
  output logic [8:0]                    fe_hist_count,
  input  logic [15:0]                   fe_theta_next,
  input  logic [16:0]                   fe_tpos_next,
  input  logic signed [15:0]            fe_bprev_re_next,
  input  logic signed [15:0]            fe_bprev_im_next,
  input  logic [5:0]                    fe_t2_count_next,
  input  logic                          fe_parity_next,
  input  logic [8:0]                    fe_hist_count_next,
  input  logic                          fe_push,
  input  logic signed [15:0]            fe_s_re,
  input  logic signed [15:0]            fe_s_im,
  input  logic                          fe_due,

  // symbol finishing
  output logic                          sf_start,
  output logic                          sf_older,
  output logic signed [47:0]            sf_acc_re,
  output logic signed [47:0]            sf_acc_im,
  output logic signed [15:0]            sf_part_re,
  output logic signed [15:0]            sf_part_im,
  output logic signed [11:0]            sf_b1,
  output logic signed [11:0]            sf_b2,
  output logic signed [11:0]            sf_b3,
  output logic [59:0]                   sf_noise,
  output logic [3:0]                    sf_slicer_shift,
  output logic [2:0]                    sf_slicer_levels,
  output logic [3:0]                    sf_np_shift,
  output logic [5:0]                    sf_call,
  output logic                          sf_first,
  input  logic signed [15:0]            sf_part_re_next,
  input  logic signed [15:0]            sf_part_im_next,
  input  logic signed [11:0]            sf_b1_next,
  input  logic signed [11:0]            sf_b2_next,
  input  logic signed [11:0]            sf_b3_next,
  input  logic [59:0]                   sf_noise_next,
  input  logic signed [15:0]            sf_err_re,
  input  logic signed [15:0]            sf_err_im
);

  localparam logic [1:0] NEAR0 = 2'd0;
  localparam logic [1:0] NEAR1 = 2'd1;
  localparam logic [1:0] FAR   = 2'd2;
  localparam logic [1:0] EQ    = 2'd3;

  localparam logic [1:0] EQ_IDLE  = 2'd0;
  localparam logic [1:0] EQ_OLDER = 2'd1;
  localparam logic [1:0] EQ_NEWER = 2'd2;

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] START = 3'd1;
  localparam logic [2:0] ROUND = 3'd2;
  localparam logic [2:0] DRAIN = 3'd3;
  localparam logic [2:0] TAIL  = 3'd4;
  localparam logic [2:0] CLOSE = 3'd5;

  // Round cycles. The lanes start in the last cycle of a round and finish their write-back in
  // the first cycles of the next, so results of round r are finished during round r + 1.
  localparam logic [6:0] START_LAST   = 7'd42;
  localparam logic [6:0] ROUND_LAST   = 7'd71;
  localparam logic [6:0] DRAIN_LAST   = 7'd46;
  localparam logic [6:0] FINISH_START = 7'd14;
  localparam logic [6:0] PARAM_FIRST  = 7'd24;
  localparam logic [6:0] WRITE_FIRST  = 7'd40;
  localparam logic [6:0] LATE_EQ      = 7'd60;
  localparam logic [6:0] LATE_FAR     = 7'd61;
  localparam logic [6:0] FETCH_LAST   = 7'd68;
  localparam logic [6:0] SAMPLE_WAIT  = 7'd96;

  // Bits that a window read returns and that an activation leaves alone.
  localparam logic [63:0] LISTED_4 = 64'h1FFF_FFFF_FFFF_FFFF;
  localparam logic [63:0] LISTED_7 = 64'h0FFF_FFFF_FFFF_FFFF;
  localparam logic [63:0] HOST_0   = 64'h0000_00FF_FFFF_FFFF;
  localparam logic [63:0] HOST_1   = 64'h0000_0000_FFFF_FFFF;
  localparam logic [63:0] RX_FIELD = 64'h0000_0000_0000_FFFF;

  function automatic logic [5:0] lowest(input logic [63:0] mask);
    lowest = 6'd0;
    for (int index = 63; index >= 0; index--) begin
      if (mask[index]) begin
        lowest = 6'(index);
      end
    end
  endfunction

  // PER-CALL FLAGS

  logic [63:0]      active;
  logic [63:0]      fresh_echo;
  logic [63:0]      fresh_eq;
  logic [1:0]       eq_phase [64];
  logic [4:0]       head [64];
  logic [63:0]      frame_calls;
  logic [63:0]      candidates;

  assign candidates = call_en & ~active;

  // One priority encoder serves the frame start, the round builder, the tail and activations,
  // which never need it in the same cycle.
  logic [63:0] pick_mask;
  logic [5:0]  pick;
  logic [63:0] pick_rest;

  assign pick = lowest(pick_mask);
  assign pick_rest = pick_mask & ~(64'd1 << pick);

  // ROUND DESCRIPTORS

  logic [LANES-1:0]       next_valid;
  logic [LANES-1:0][1:0]  next_kind;
  logic [LANES-1:0][5:0]  next_call;
  logic [LANES-1:0]       next_older;
  logic [LANES-1:0]       next_fresh;
  logic [LANES-1:0][4:0]  next_head;

  logic [LANES-1:0]       cur_valid;
  logic [LANES-1:0][1:0]  cur_kind;
  logic [LANES-1:0][5:0]  cur_call;
  logic [LANES-1:0]       cur_older;

  logic [LANES-1:0]       prev_valid;
  logic [LANES-1:0][1:0]  prev_kind;
  logic [LANES-1:0][5:0]  prev_call;
  logic [LANES-1:0]       prev_older;

  // FRAME CONTROL

  logic [2:0]  phase;
  logic [6:0]  cycle;
  logic        start_pending;
  logic [8:0]  pending_slot;
  logic [15:0] frame_counter;
  logic [6:0]  finish_pointer;
  logic        engine_busy;
  logic        engine_done;
  logic        begin_frame;
  logic [8:0]  begin_slot;
  logic        round_end;
  logic        tail_done;

  assign begin_frame = (phase == IDLE) && !engine_busy && (start_pending || frame_valid);
  assign begin_slot = start_pending ? pending_slot : frame_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      pending_slot <= 9'd0;
      overrun <= 1'b0;
    end else begin
      overrun <= 1'b0;
      // Only the rounds and the tail are busy. A frame sync met in step 4 (activations and the
      // window access, up to its last cycle) or while idle work runs waits for it as pending.
      if (frame_valid && ((phase != IDLE && phase != CLOSE) || start_pending)) begin
        overrun <= 1'b1;
      end else if (frame_valid && (engine_busy || phase == CLOSE)) begin
        start_pending <= 1'b1;
        pending_slot <= frame_count;
      end
      if (begin_frame) begin
        start_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      cycle <= 7'd0;
      frame_slot <= 9'd0;
      frame_calls <= 64'd0;
      frame_start <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      case (phase)
        IDLE: begin
          if (begin_frame) begin
            phase <= START;
            cycle <= 7'd0;
            frame_slot <= begin_slot;
            frame_calls <= active & call_en;
            frame_start <= 1'b1;
          end
        end
        START: begin
          cycle <= cycle + 7'd1;
          if (cycle == START_LAST) begin
            cycle <= 7'd0;
            phase <= (frame_calls != 64'd0) ? ROUND : TAIL;
          end
        end
        ROUND: begin
          cycle <= cycle + 7'd1;
          if (round_end) begin
            cycle <= 7'd0;
            phase <= next_valid[0] ? ROUND : DRAIN;
          end
        end
        DRAIN: begin
          cycle <= cycle + 7'd1;
          if (cycle == DRAIN_LAST) begin
            cycle <= 7'd0;
            phase <= TAIL;
          end
        end
        TAIL: begin
          if (tail_done) begin
            phase <= CLOSE;
          end
        end
        default: begin
          if (engine_done) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  assign round_end = (phase == ROUND) && (cycle == ROUND_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_counter <= 16'd0;
      frame_end <= 1'b0;
      frame_cycles <= 16'd0;
    end else begin
      frame_end <= 1'b0;
      if (begin_frame) begin
        frame_counter <= 16'd1;
      end else if (phase != IDLE && frame_counter != 16'hFFFF) begin
        frame_counter <= frame_counter + 16'd1;
      end
      if (phase == CLOSE && engine_done) begin
        frame_end <= 1'b1;
        frame_cycles <= frame_counter;
      end
    end
  end

  // ROUND BUILDER

  logic        cursor_valid;
  logic [5:0]  cursor_call;
  logic [1:0]  cursor_job;
  logic [63:0] cursor_rest;
  logic [3:0]  banks_used;
  logic        build_stop;
  logic        build_cycle;
  logic        build_take;
  logic [1:0]  cursor_phase;
  logic [63:0] first_calls;

  assign first_calls = active & call_en;

  assign build_cycle = (phase == START || phase == ROUND) && (cycle < 7'(LANES));
  assign cursor_phase = eq_phase[cursor_call];
  assign build_take = build_cycle && cursor_valid && !(cycle != 7'd0 && build_stop) && !(cycle != 7'd0 && banks_used[cursor_job]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cursor_valid <= 1'b0;
      cursor_call <= 6'd0;
      cursor_job <= 2'd0;
      cursor_rest <= 64'd0;
      banks_used <= 4'd0;
      build_stop <= 1'b0;
      next_valid <= '0;
    end else begin
      if (begin_frame) begin
        cursor_valid <= (first_calls != 64'd0);
        cursor_call <= pick;
        cursor_job <= 2'd0;
        cursor_rest <= pick_rest;
      end else if (build_take) begin
        if (cursor_job == NEAR0 || cursor_job == NEAR1 || (cursor_job == FAR && cursor_phase != EQ_IDLE)) begin
          cursor_job <= cursor_job + 2'd1;
        end else if (cursor_rest != 64'd0) begin
          cursor_call <= pick;
          cursor_rest <= pick_rest;
          cursor_job <= 2'd0;
        end else begin
          cursor_valid <= 1'b0;
        end
      end

      if (build_cycle) begin
        for (int slot = 0; slot < LANES; slot++) begin
          if (cycle == 7'(slot)) begin
            next_valid[slot] <= build_take;
          end
        end
        if (cycle == 7'd0) begin
          banks_used <= build_take ? (4'd1 << cursor_job) : 4'd0;
        end else if (build_take) begin
          banks_used <= banks_used | (4'd1 << cursor_job);
        end
        build_stop <= !build_take;
      end else if (phase == IDLE) begin
        next_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < LANES; slot++) begin
      if (build_cycle && cycle == 7'(slot)) begin
        next_kind[slot] <= cursor_job;
        next_call[slot] <= cursor_call;
        next_older[slot] <= (cursor_phase == EQ_OLDER);
        next_fresh[slot] <= (cursor_job == EQ) ? fresh_eq[cursor_call] : fresh_echo[cursor_call];
        next_head[slot] <= head[cursor_call];
      end
    end
  end

  // Rounds move on in the lanes' start cycle.
  logic round_advance;

  assign round_advance = round_end || (phase == START && cycle == START_LAST) || (phase == DRAIN && cycle == DRAIN_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= '0;
      prev_valid <= '0;
    end else if (phase == IDLE) begin
      cur_valid <= '0;
      prev_valid <= '0;
    end else if (round_advance) begin
      prev_valid <= cur_valid;
      cur_valid <= (phase == DRAIN) ? '0 : next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (round_advance) begin
      prev_kind <= cur_kind;
      prev_call <= cur_call;
      prev_older <= cur_older;
      cur_kind <= next_kind;
      cur_call <= next_call;
      cur_older <= next_older;
    end
  end

  assign lane_start = ((phase == START && cycle == START_LAST) || round_end) ? next_valid : '0;
  assign lane_kind = next_kind;
  assign lane_older = next_older;
  assign lane_call = next_call;
  assign lane_fresh = next_fresh;
  assign lane_head = next_head;

  // JOBS OF THE ROUNDS

  logic             prev_far;
  logic [5:0]       prev_far_call;
  logic [LANES-1:0] prev_far_slot;
  logic             prev_eq;
  logic             prev_eq_older;
  logic [5:0]       prev_eq_call;
  logic [LANES-1:0] prev_eq_slot;
  logic             prev_near0;
  logic [5:0]       prev_near0_call;
  logic [LANES-1:0] prev_near0_slot;
  logic             prev_near1;
  logic [5:0]       prev_near1_call;
  logic [LANES-1:0] prev_near1_slot;
  logic             cur_far;
  logic [5:0]       cur_far_call;
  logic [LANES-1:0] cur_far_slot;
  logic             cur_eq_older;
  logic [5:0]       cur_eq_call;
  logic [LANES-1:0] cur_eq_slot;

  always_comb begin
    prev_far_slot = '0;
    prev_eq_slot = '0;
    prev_near0_slot = '0;
    prev_near1_slot = '0;
    cur_far_slot = '0;
    cur_eq_slot = '0;
    prev_far_call = 6'd0;
    prev_eq_call = 6'd0;
    prev_near0_call = 6'd0;
    prev_near1_call = 6'd0;
    cur_far_call = 6'd0;
    cur_eq_call = 6'd0;
    prev_eq_older = 1'b0;
    cur_eq_older = 1'b0;
    for (int slot = 0; slot < LANES; slot++) begin
      if (prev_valid[slot] && prev_kind[slot] == FAR) begin
        prev_far_slot[slot] = 1'b1;
        prev_far_call = prev_far_call | prev_call[slot];
      end
      if (prev_valid[slot] && prev_kind[slot] == EQ) begin
        prev_eq_slot[slot] = 1'b1;
        prev_eq_call = prev_eq_call | prev_call[slot];
        prev_eq_older = prev_eq_older | prev_older[slot];
      end
      if (prev_valid[slot] && prev_kind[slot] == NEAR0) begin
        prev_near0_slot[slot] = 1'b1;
        prev_near0_call = prev_near0_call | prev_call[slot];
      end
      if (prev_valid[slot] && prev_kind[slot] == NEAR1) begin
        prev_near1_slot[slot] = 1'b1;
        prev_near1_call = prev_near1_call | prev_call[slot];
      end
      if (cur_valid[slot] && cur_kind[slot] == FAR) begin
        cur_far_slot[slot] = 1'b1;
        cur_far_call = cur_far_call | cur_call[slot];
      end
      if (cur_valid[slot] && cur_kind[slot] == EQ) begin
        cur_eq_slot[slot] = 1'b1;
        cur_eq_call = cur_eq_call | cur_call[slot];
        cur_eq_older = cur_eq_older | cur_older[slot];
      end
    end
    prev_far = (prev_far_slot != '0);
    prev_eq = (prev_eq_slot != '0);
    prev_near0 = (prev_near0_slot != '0);
    prev_near1 = (prev_near1_slot != '0);
    cur_far = (cur_far_slot != '0);
  end

  // Lane results by role.
  logic signed [47:0] near0_acc;
  logic signed [47:0] near1_acc;
  logic signed [47:0] far_acc_re;
  logic signed [47:0] far_acc_im;
  logic signed [47:0] eq_acc_re;
  logic signed [47:0] eq_acc_im;
  logic [15:0]        far_spill;

  always_comb begin
    near0_acc = '0;
    near1_acc = '0;
    far_acc_re = '0;
    far_acc_im = '0;
    eq_acc_re = '0;
    eq_acc_im = '0;
    far_spill = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      if (prev_near0_slot[slot]) near0_acc = near0_acc | lane_acc_re[slot];
      if (prev_near1_slot[slot]) near1_acc = near1_acc | lane_acc_re[slot];
      if (prev_far_slot[slot]) begin
        far_acc_re = far_acc_re | lane_acc_re[slot];
        far_acc_im = far_acc_im | lane_acc_im[slot];
        far_spill = far_spill | lane_spill[slot];
      end
      if (prev_eq_slot[slot]) begin
        eq_acc_re = eq_acc_re | lane_acc_re[slot];
        eq_acc_im = eq_acc_im | lane_acc_im[slot];
      end
    end
  end

  // FINISHING OF THE PREVIOUS ROUND

  logic finish_phase;
  logic param_phase;
  logic finish_now;
  logic signed [47:0] near0_hold;
  logic signed [47:0] near1_hold;

  assign finish_phase = (phase == ROUND || phase == DRAIN);
  assign param_phase = (phase == START || phase == ROUND);
  assign finish_now = finish_phase && (cycle == FINISH_START);

  // A call's near jobs may end a round before its far job, so their sums are held.
  always_ff @(posedge clk) begin
    if (finish_now && prev_near0) near0_hold <= near0_acc;
    if (finish_now && prev_near1) near1_hold <= near1_acc;
  end

  assign echo_start = finish_now && prev_far;
  assign echo_acc_near0 = (prev_near0 && prev_near0_call == prev_far_call) ? near0_acc : near0_hold;
  assign echo_acc_near1 = (prev_near1 && prev_near1_call == prev_far_call) ? near1_acc : near1_hold;
  assign echo_acc_far_re = far_acc_re;
  assign echo_acc_far_im = far_acc_im;

  assign sf_start = finish_now && prev_eq;
  assign sf_older = prev_eq_older;
  assign sf_acc_re = eq_acc_re;
  assign sf_acc_im = eq_acc_im;
  assign sf_call = prev_eq_call;
  assign sf_first = fresh_eq[prev_eq_call];

  always_ff @(posedge clk) begin
    if (finish_phase) begin
      case (cycle)
        7'd3: begin
          echo_loop_k1 <= state_rdata[20:17];
          echo_loop_k2 <= state_rdata[24:21];
        end
        7'd4: begin
          echo_rx <= state_rdata[15:0];
          echo_e_prev <= state_rdata[31:16];
          echo_phi <= state_rdata[47:32];
          echo_freq <= state_rdata[63:48];
        end
        7'd5: begin
          sf_np_shift <= state_rdata[32:29];
          sf_slicer_shift <= state_rdata[36:33];
          sf_slicer_levels <= state_rdata[39:37];
          sf_b1 <= state_rdata[51:40];
          sf_b2 <= state_rdata[63:52];
        end
        7'd6: sf_b3 <= state_rdata[60:49];
        7'd7: begin
          sf_part_re <= state_rdata[47:32];
          sf_part_im <= state_rdata[63:48];
        end
        7'd8: sf_noise <= state_rdata[59:0];
        7'd9: echo_z_prev <= state_rdata[63:48];
        default: ;
      endcase
    end
  end

  // PARAMETER WORDS OF THE NEXT ROUND

  logic [6:0] param_offset;
  logic [4:0] param_slot;
  logic [1:0] param_word;
  logic       param_read;
  logic [2:0] param_address;
  logic [5:0] param_call;
  logic [1:0] param_kind;

  assign param_offset = cycle - PARAM_FIRST;
  assign param_slot = param_offset[6:2];
  assign param_word = param_offset[1:0];

  always_comb begin
    param_read = 1'b0;
    param_call = 6'd0;
    param_kind = 2'd0;
    for (int slot = 0; slot < LANES; slot++) begin
      if (param_slot == 5'(slot)) begin
        param_read = next_valid[slot];
        param_call = next_call[slot];
        param_kind = next_kind[slot];
      end
    end
    param_read = param_read && param_phase && (cycle >= PARAM_FIRST) && (param_word != 2'd3);
    case (param_word)
      2'd0:    param_address = 3'd0;
      2'd1:    param_address = (param_kind == EQ) ? 3'd6 : (param_kind == FAR) ? 3'd3 : 3'd2;
      default: param_address = 3'd1;
    endcase
  end

  logic             late_read;
  logic [5:0]       late_call;
  logic [2:0]       late_address;
  logic [LANES-1:0] late_target;

  // Read data comes three cycles after the request.
  logic [2:0]       read_valid;
  logic [2:0][4:0]  read_slot;
  logic [2:0][1:0]  read_word;
  logic [2:0]       late_valid;
  logic [2:0][LANES-1:0] late_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      late_valid <= '0;
    end else begin
      read_valid <= {read_valid[1:0], param_read};
      late_valid <= {late_valid[1:0], late_read};
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= {read_slot[1:0], param_slot};
    read_word <= {read_word[1:0], param_word};
    late_slot <= {late_slot[1:0], late_target};
  end

  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      lane_param_load[slot] = '0;
      if (read_valid[2] && read_slot[2] == 5'(slot)) begin
        lane_param_load[slot][read_word[2]] = 1'b1;
      end
    end
    lane_late_load = late_valid[2] ? late_slot[2] : '0;
  end

  // Late words: the spills of an older equalizer half and the stored far sample.
  always_comb begin
    late_read = 1'b0;
    late_call = cur_far_call;
    late_address = 3'd3;
    late_target = cur_far_slot;
    if (phase == ROUND && cycle == LATE_EQ && cur_eq_older) begin
      late_read = 1'b1;
      late_call = cur_eq_call;
      late_address = 3'd5;
      late_target = cur_eq_slot;
    end else if (phase == ROUND && cycle == LATE_FAR && cur_far) begin
      late_read = 1'b1;
    end
  end

  // FRAME TAIL

  logic [2:0]  tail_step;
  logic        tail_valid;
  logic [5:0]  tail_call;
  logic        back_valid;
  logic [5:0]  back_call;
  logic [63:0] tail_rest;
  logic [31:0] tail_evicted;
  logic [31:0] back_evicted;
  logic [31:0] back_spill;
  logic [4:0]  tail_head;
  logic [4:0]  back_head;

  logic [1:0]  back_phase;

  assign tail_head = head[tail_call];
  assign tail_done = (phase == TAIL) && (tail_step == 3'd7) && !tail_valid && (tail_rest == 64'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_step <= 3'd7;
      tail_valid <= 1'b0;
      back_valid <= 1'b0;
      tail_rest <= 64'd0;
      tail_call <= 6'd0;
      back_call <= 6'd0;
      back_head <= 5'd0;
      back_phase <= EQ_IDLE;
    end else if (phase != TAIL) begin
      tail_step <= 3'd7;
      tail_valid <= 1'b0;
      back_valid <= 1'b0;
      tail_rest <= frame_calls;
    end else begin
      tail_step <= tail_step + 3'd1;
      if (tail_step == 3'd7) begin
        back_valid <= tail_valid;
        back_call <= tail_call;
        back_head <= tail_head;
        back_phase <= eq_phase[tail_call];
        tail_valid <= (tail_rest != 64'd0);
        tail_call <= pick;
        tail_rest <= pick_rest;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == TAIL && tail_valid) begin
      case (tail_step)
        3'd3: begin
          fe_carrier_inc <= state_rdata[15:0];
          fe_tstep_frac <= state_rdata[31:16];
          fe_theta <= state_rdata[47:32];
          fe_t2_count <= state_rdata[53:48];
          fe_parity <= state_rdata[54];
          fe_hist_count <= state_rdata[63:55];
          tail_evicted <= tail_head[0] ? dline_rdata[63:32] : dline_rdata[31:0];
        end
        3'd4: fe_e <= state_rdata[31:16];
        3'd5: begin
          fe_tpos <= state_rdata[16:0];
          fe_bprev_re <= state_rdata[32:17];
          fe_bprev_im <= state_rdata[48:33];
        end
        3'd6: begin
          back_spill <= state_rdata[31:0];
          back_evicted <= tail_evicted;
        end
        default: ;
      endcase
    end
  end

  assign fe_start = (phase == TAIL) && tail_valid && (tail_step == 3'd6);

  // ACTIVATIONS AND WINDOW

  logic        activating;
  logic [5:0]  activate_call;
  logic [2:0]  activate_word;
  logic        window_pending;
  logic        window_issue;
  logic [1:0]  window_wait;
  logic        window_reading;
  logic [2:0]  window_word;
  logic        engine_phase;

  assign engine_phase = (phase == CLOSE) || (phase == IDLE);
  logic no_candidates;

  // The window waits for activations by a registered flag, which keeps CALL_EN off the sample handshake.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      no_candidates <= 1'b1;
    end else begin
      no_candidates <= (candidates == 64'd0);
    end
  end

  assign window_issue = engine_phase && !activating && no_candidates && window_pending && !window_reading;
  assign engine_busy = activating || (candidates != 64'd0) || window_pending || window_reading;
  assign engine_done = (phase == CLOSE) && !engine_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      activating <= 1'b0;
      activate_call <= 6'd0;
      activate_word <= 3'd0;
    end else if (engine_phase && activating) begin
      activate_word <= activate_word + 3'd1;
      if (activate_word == 3'd7) begin
        activating <= 1'b0;
      end
    end else if (engine_phase && candidates != 64'd0) begin
      activating <= 1'b1;
      activate_call <= pick;
      activate_word <= 3'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_wait <= 2'd0;
      window_reading <= 1'b0;
      window_word <= 3'd0;
      cs_done <= 1'b0;
    end else begin
      cs_done <= 1'b0;
      if (cs_req) begin
        window_pending <= 1'b1;
      end else if (window_issue) begin
        window_pending <= 1'b0;
      end
      if (window_issue) begin
        window_reading <= 1'b1;
        window_wait <= 2'd0;
        window_word <= cs_word;
      end else if (window_reading) begin
        window_wait <= window_wait + 2'd1;
        if (window_wait == 2'd2) begin
          window_reading <= 1'b0;
          cs_done <= 1'b1;
        end
      end
    end
  end

  // A window write gets the same wait as a read, so both answer in the same way.
  always_ff @(posedge clk) begin
    if (window_reading && window_wait == 2'd2) begin
      case (window_word)
        3'd4:    cs_rdata <= state_rdata & LISTED_4;
        3'd7:    cs_rdata <= state_rdata & LISTED_7;
        default: cs_rdata <= state_rdata;
      endcase
    end
  end

  // CALL PICKER
  always_comb begin
    case (phase)
      START, ROUND: pick_mask = cursor_rest;
      TAIL:         pick_mask = tail_rest;
      default:      pick_mask = begin_frame ? first_calls : candidates;
    endcase
  end

  // PER-CALL FLAG UPDATES

  logic back_write;

  assign back_write = (phase == TAIL) && back_valid && (tail_step == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 64'd0;
      fresh_echo <= 64'd0;
      fresh_eq <= 64'd0;
      for (int index = 0; index < 64; index++) begin
        eq_phase[index] <= EQ_IDLE;
        head[index] <= 5'd0;
      end
    end else begin
      active <= active & call_en;
      if (back_write) begin
        fresh_echo[back_call] <= 1'b0;
        head[back_call] <= back_head + {4'd0, fe_push};
        if (fe_due) begin
          eq_phase[back_call] <= EQ_OLDER;
        end else if (back_phase == EQ_OLDER) begin
          eq_phase[back_call] <= EQ_NEWER;
        end else begin
          eq_phase[back_call] <= EQ_IDLE;
        end
      end
      if (finish_phase && cycle == WRITE_FIRST + 7'd4 && prev_eq && !prev_eq_older) begin
        fresh_eq[prev_eq_call] <= 1'b0;
      end
      if (engine_phase && activating && activate_word == 3'd7) begin
        active[activate_call] <= call_en[activate_call];
        fresh_echo[activate_call] <= 1'b1;
        fresh_eq[activate_call] <= 1'b1;
        eq_phase[activate_call] <= EQ_IDLE;
        head[activate_call] <= 5'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_pointer <= 7'd0;
    end else if (begin_frame) begin
      finish_pointer <= 7'd0;
    end else if (finish_phase && cycle == 7'd1 && prev_far) begin
      finish_pointer <= {1'b0, prev_far_call} + 7'd1;
    end
  end

  // PCM SAMPLES

  logic        sched_enable;
  logic        sched_write;
  logic [8:0]  sched_addr;
  logic [63:0] sched_wdata;
  logic [63:0] sched_wmask;

  logic pcm_slot;
  logic pcm_allowed;

  // In a round, lane i owns history bank (t + i) mod 4 up to FETCH_LAST, so a bank whose owner
  // number is LANES or more is free, and every bank is free after FETCH_LAST.
  logic [1:0] hist_owner;

  assign hist_owner = smp_frame[3:2] - cycle[1:0];

  always_comb begin
    if (phase == ROUND) begin
      pcm_slot = !sched_enable && (cycle > FETCH_LAST || {1'b0, hist_owner} >= 3'(LANES));
    end else begin
      pcm_slot = !sched_enable;
    end
  end

  // A call's new samples wait until its echo finishing has read rx and its far job the ring, but
  // never more than SAMPLE_WAIT cycles beyond those of a frame that started on time, so the PCM
  // port still hands over every slot of a frame that meets a busy core. A frame held behind idle
  // work starts late by the cycles it was held, and its bound grows by as many. Pairs that come
  // while it is held belong to the next PCM frame and wait.
  logic [10:0] sample_wait;
  logic [10:0] wait_limit;
  logic        wait_over;
  logic        sample_hold;

  assign sample_hold = start_pending || (frame_valid && engine_phase);

  // bound of the running frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_limit <= 11'(SAMPLE_WAIT);
    end else if (frame_valid && (phase == IDLE || phase == CLOSE) && !start_pending) begin
      wait_limit <= 11'(SAMPLE_WAIT);
    end else if (start_pending && wait_limit != 11'h7FF) begin
      wait_limit <= wait_limit + 11'd1;
    end
  end

  // The compare is registered to keep it off the sample handshake.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_wait <= 11'd0;
      wait_over <= 1'b0;
    end else if (!smp_valid || smp_ready) begin
      sample_wait <= 11'd0;
      wait_over <= 1'b0;
    end else begin
      if (sample_wait != 11'h7FF) begin
        sample_wait <= sample_wait + 11'd1;
      end
      wait_over <= ({1'b0, sample_wait} + 12'd1 >= {1'b0, wait_limit});
    end
  end

  assign pcm_allowed = !sample_hold
                    && ((phase == IDLE) || (phase == TAIL) || (phase == CLOSE) || !frame_calls[smp_call]
                        || ({1'b0, smp_call} < finish_pointer) || wait_over);
  assign smp_ready = smp_valid && pcm_slot && pcm_allowed;

  always_comb begin
    hist_enable = '0;
    if (smp_ready) begin
      hist_enable[smp_frame[3:2]] = 1'b1;
    end
  end

  assign hist_addr = {smp_call, smp_frame[8:4]};
  assign hist_wdata = {4{smp_tx}};
  assign hist_wmask = 64'h0000_0000_0000_FFFF << {smp_frame[1:0], 4'd0};

  // CALL-STATE PORT

  // The schedule owns the port first. A received sample takes any cycle the schedule leaves free.
  always_comb begin
    sched_enable = 1'b0;
    sched_write = 1'b0;
    sched_addr = 9'd0;
    sched_wdata = 64'd0;
    sched_wmask = 64'd0;

    if (finish_phase && cycle <= 7'd6) begin
      case (cycle)
        7'd0: begin
          sched_enable = prev_far;
          sched_addr = {prev_far_call, 3'd0};
        end
        7'd1: begin
          sched_enable = prev_far;
          sched_addr = {prev_far_call, 3'd2};
        end
        7'd2: begin
          sched_enable = prev_eq && !prev_eq_older;
          sched_addr = {prev_eq_call, 3'd0};
        end
        7'd3: begin
          sched_enable = prev_eq && !prev_eq_older;
          sched_addr = {prev_eq_call, 3'd4};
        end
        7'd4: begin
          sched_enable = prev_eq && !prev_eq_older;
          sched_addr = {prev_eq_call, 3'd6};
        end
        7'd5: begin
          sched_enable = prev_eq && !prev_eq_older;
          sched_addr = {prev_eq_call, 3'd7};
        end
        default: begin
          sched_enable = prev_far;
          sched_addr = {prev_far_call, 3'd3};
        end
      endcase
    end else if (param_read) begin
      sched_enable = 1'b1;
      sched_addr = {param_call, param_address};
    end else if (finish_phase && cycle >= WRITE_FIRST && cycle <= WRITE_FIRST + 7'd6) begin
      sched_write = 1'b1;
      case (cycle - WRITE_FIRST)
        7'd0: begin
          sched_enable = prev_far;
          sched_addr = {prev_far_call, 3'd2};
          sched_wdata = {echo_freq_next, echo_phi_next, echo_e, 16'd0};
          sched_wmask = 64'hFFFF_FFFF_FFFF_0000;
        end
        7'd1: begin
          sched_enable = prev_far;
          sched_addr = {prev_far_call, 3'd3};
          sched_wdata = {echo_z_re, 16'd0, echo_far_err_im, echo_far_err_re};
          sched_wmask = 64'hFFFF_0000_FFFF_FFFF;
        end
        7'd2: begin
          sched_enable = prev_eq;
          if (prev_eq_older) begin
            sched_addr = {prev_eq_call, 3'd6};
            sched_wdata = {sf_part_im_next, sf_part_re_next, 32'd0};
            sched_wmask = 64'hFFFF_FFFF_0000_0000;
          end else begin
            sched_addr = {prev_eq_call, 3'd0};
            sched_wdata = {sf_b2_next, sf_b1_next, 40'd0};
            sched_wmask = 64'hFFFF_FF00_0000_0000;
          end
        end
        7'd3: begin
          sched_enable = prev_eq && !prev_eq_older;
          sched_addr = {prev_eq_call, 3'd4};
          sched_wdata = {3'd0, sf_b3_next, 49'd0};
          sched_wmask = 64'h1FFE_0000_0000_0000;
        end
        7'd4: begin
          sched_enable = prev_eq && !prev_eq_older;
          sched_addr = {prev_eq_call, 3'd6};
          sched_wdata = {32'd0, sf_err_im, sf_err_re};
          sched_wmask = 64'h0000_0000_FFFF_FFFF;
        end
        7'd5: begin
          sched_enable = prev_eq && !prev_eq_older;
          sched_addr = {prev_eq_call, 3'd7};
          sched_wdata = {4'd0, sf_noise_next};
          sched_wmask = 64'h0FFF_FFFF_FFFF_FFFF;
        end
        default: begin
          sched_enable = prev_far;
          sched_addr = {prev_far_call, 3'd3};
          sched_wdata = {16'd0, far_spill, 32'd0};
          sched_wmask = 64'h0000_FFFF_0000_0000;
        end
      endcase
    end else if (late_read) begin
      sched_enable = 1'b1;
      sched_addr = {late_call, late_address};
    end else if (phase == TAIL) begin
      case (tail_step)
        3'd0: begin
          sched_enable = tail_valid;
          sched_addr = {tail_call, 3'd1};
        end
        3'd1: begin
          sched_enable = tail_valid;
          sched_addr = {tail_call, 3'd2};
        end
        3'd2: begin
          sched_enable = tail_valid;
          sched_addr = {tail_call, 3'd4};
        end
        3'd3: begin
          sched_enable = tail_valid;
          sched_addr = {tail_call, 3'd5};
        end
        3'd4: begin
          sched_enable = back_valid;
          sched_write = 1'b1;
          sched_addr = {back_call, 3'd1};
          sched_wdata = {fe_hist_count_next, fe_parity_next, fe_t2_count_next, fe_theta_next, 32'd0};
          sched_wmask = 64'hFFFF_FFFF_0000_0000;
        end
        3'd5: begin
          sched_enable = back_valid;
          sched_write = 1'b1;
          sched_addr = {back_call, 3'd4};
          sched_wdata = {15'd0, fe_bprev_im_next, fe_bprev_re_next, fe_tpos_next};
          sched_wmask = 64'h0001_FFFF_FFFF_FFFF;
        end
        3'd6: begin
          sched_enable = back_valid && fe_push;
          sched_write = 1'b1;
          sched_addr = {back_call, 3'd5};
          sched_wdata = {back_spill, back_evicted};
          sched_wmask = 64'hFFFF_FFFF_FFFF_FFFF;
        end
        default: ;
      endcase
    end else if (engine_phase && activating) begin
      sched_enable = 1'b1;
      sched_write = 1'b1;
      sched_addr = {activate_call, activate_word};
      case (activate_word)
        3'd0:    sched_wmask = ~HOST_0;
        3'd1:    sched_wmask = ~HOST_1;
        3'd2:    sched_wmask = ~RX_FIELD;
        default: sched_wmask = 64'hFFFF_FFFF_FFFF_FFFF;
      endcase
    end else if (window_issue) begin
      sched_enable = 1'b1;
      sched_write = cs_write;
      sched_addr = {cs_call, cs_word};
      sched_wdata = cs_wdata;
      case (cs_word)
        3'd0:    sched_wmask = cs_write ? HOST_0 : 64'd0;
        3'd1:    sched_wmask = cs_write ? HOST_1 : 64'd0;
        default: sched_wmask = 64'd0;
      endcase
      sched_enable = !cs_write || cs_word == 3'd0 || cs_word == 3'd1;
    end
  end

  always_comb begin
    if (sched_enable) begin
      state_enable = 1'b1;
      state_write = sched_write;
      state_addr = sched_addr;
      state_wdata = sched_wdata;
      state_wmask = sched_wmask;
    end else begin
      state_enable = smp_ready;
      state_write = 1'b1;
      state_addr = {smp_call, 3'd2};
      state_wdata = {48'd0, smp_rx};
      state_wmask = RX_FIELD;
    end
  end

  // DELAY-LINE PORT

  always_comb begin
    dline_enable = 1'b0;
    dline_write = 1'b0;
    dline_addr = {tail_call, tail_head[4:1]};
    dline_wdata = {2{fe_s_im, fe_s_re}};
    dline_wmask = back_head[0] ? 64'hFFFF_FFFF_0000_0000 : 64'h0000_0000_FFFF_FFFF;
    if (phase == TAIL && tail_step == 3'd0) begin
      dline_enable = tail_valid;
    end else if (phase == TAIL && tail_step == 3'd4) begin
      dline_enable = back_valid && fe_push;
      dline_write = 1'b1;
      dline_addr = {back_call, back_head[4:1]};
    end
  end

endmodule
