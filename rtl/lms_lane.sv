// One LMS lane: filters and updates one tap a cycle against the tap bank of its job.
module lms_lane #(
  parameter int LANE = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // job of the next round, taken at start
  input  logic                     start,
  input  logic [1:0]               job_kind,
  input  logic                     job_older,
  input  logic [5:0]               job_call,
  input  logic                     job_fresh,
  input  logic [4:0]               job_head,
  input  logic [8:0]               frame_slot,

  // call-state words of the next job, and the late spill word of this job
  input  logic [63:0]              state_rdata,
  input  logic [2:0]               param_load,
  input  logic                     late_load,

  // tap banks
  output logic                     tap_enable,
  output logic                     tap_write,
  output logic [1:0]               tap_bank,
  output logic [10:0]              tap_addr,
  output logic [63:0]              tap_wdata,
  input  logic [3:0][63:0]         tap_rdata,

  // history banks
  output logic                     hist_enable,
  output logic [1:0]               hist_bank,
  output logic [10:0]              hist_addr,
  input  logic [3:0][63:0]         hist_rdata,

  // equalizer delay line
  output logic                     dline_enable,
  output logic [9:0]               dline_addr,
  input  logic [63:0]              dline_rdata,

  // results
  output logic signed [47:0]       acc_re,
  output logic signed [47:0]       acc_im,
  output logic [15:0]              spill_sample
);

  localparam logic [1:0] NEAR0 = 2'd0;
  localparam logic [1:0] NEAR1 = 2'd1;
  localparam logic [1:0] FAR   = 2'd2;
  localparam logic [1:0] EQ    = 2'd3;

  // First active cycle of each stage, counted from the round start.
  localparam int FETCH_DEPTH   = 3;
  localparam int EMIT_ECHO     = 9;
  localparam int EMIT_EQ       = 4;
  localparam int UPDATE_NEAR   = 11;
  localparam int UPDATE_FAR    = 12;
  localparam int UPDATE_EQ     = 13;
  localparam int TAP_NEAR      = 10;
  localparam int TAP_FAR       = 11;
  localparam int TAP_EQ        = 14;
  localparam int MAC_NEAR      = TAP_NEAR + 4;
  localparam int MAC_FAR       = TAP_FAR + 4;
  localparam int MAC_EQ        = TAP_EQ + 4;

  localparam logic signed [31:0] TAP_ONE = 32'sh4000_0000;

  function automatic logic signed [31:0] sat32(input logic signed [32:0] value);
    if (value > 33'sh0_7FFF_FFFF) begin
      sat32 = 32'sh7FFF_FFFF;
    end else if (value < -33'sh0_8000_0000) begin
      sat32 = -32'sh8000_0000;
    end else begin
      sat32 = value[31:0];
    end
  endfunction

  // CLOCK GATE

  logic busy;
  logic gclk;

  clock_gate u_clock_gate (
    .clk    (clk),
    .enable (busy),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  // NEXT JOB FIELDS

  logic [3:0]  next_shift;
  logic [8:0]  next_delay;
  logic [15:0] next_err_a;
  logic [15:0] next_err_b;
  logic [8:0]  next_count;
  logic        next_parity;

  always_ff @(posedge gclk) begin
    if (param_load[0]) begin
      next_delay <= state_rdata[8:0];
      case (job_kind)
        NEAR0, NEAR1: next_shift <= state_rdata[12:9];
        FAR:          next_shift <= state_rdata[16:13];
        default:      next_shift <= state_rdata[28:25];
      endcase
    end
    if (param_load[1]) begin
      next_err_a <= (job_kind == FAR || job_kind == EQ) ? state_rdata[15:0] : state_rdata[31:16];
      next_err_b <= state_rdata[31:16];
    end
    if (param_load[2]) begin
      next_count <= (job_kind == EQ) ? {3'd0, state_rdata[53:48]} : state_rdata[63:55];
      next_parity <= state_rdata[54];
    end
  end

  // JOB START

  logic [6:0]  step;
  logic [1:0]  kind;
  logic        older;
  logic [5:0]  call;
  logic        fresh;
  logic [1:0]  first_ptr;
  logic [9:0]  first_index;
  logic [9:0]  bound;

  logic [8:0]  delay;
  logic [8:0]  base_slot;
  logic        newer_odd;
  logic [4:0]  newest;
  logic [4:0]  first_sample;
  logic [6:0]  eq_depth;
  logic [6:0]  start_word;
  logic [4:0]  start_words;
  logic [1:0]  start_ptr;
  logic [9:0]  start_index;
  logic [9:0]  start_bound;

  always_comb begin
    delay = (next_delay > 9'd480) ? 9'd480 : next_delay;
    case (job_kind)
      NEAR0:   base_slot = frame_slot;
      NEAR1:   base_slot = frame_slot - 9'd64;
      default: base_slot = frame_slot - delay;
    endcase

    newer_odd = ~job_older & next_parity;
    newest = job_head - 5'd1 - {4'd0, newer_odd};
    first_sample = job_older ? newest - 5'd16 : newest;
    eq_depth = {1'b0, next_count[5:0]} - {6'd0, newer_odd};

    if (job_kind == EQ) begin
      start_word = {3'd0, first_sample[4:1]};
      start_ptr = {1'b0, first_sample[0]};
      start_words = (job_older ? 5'd8 : 5'd9) + {4'd0, ~first_sample[0]};
      start_index = job_older ? 10'd16 : 10'd0;
      start_bound = {3'd0, eq_depth};
    end else begin
      start_word = base_slot[8:2];
      start_ptr = base_slot[1:0];
      if (job_kind == FAR) begin
        start_words = (base_slot[1:0] == 2'd3) ? 5'd8 : 5'd9;
        start_index = {1'b0, delay};
      end else begin
        start_words = 5'd17;
        start_index = (job_kind == NEAR1) ? 10'd64 : 10'd0;
      end
      start_bound = {1'b0, next_count} + 10'd1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 7'd127;
    end else if (start) begin
      step <= 7'd0;
    end else if (step != 7'd127) begin
      step <= step + 7'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      kind <= job_kind;
      older <= job_older;
      call <= job_call;
      fresh <= job_fresh;
      first_ptr <= start_ptr;
      first_index <= start_index;
      bound <= start_bound;
    end
  end

  // HISTORY AND DELAY-LINE FETCH

  logic [6:0] fetch_word;
  logic [4:0] fetch_left;
  logic       fetch_dline;
  logic [5:0] fetch_call;
  logic       fetch_request;
  logic [1:0] own_bank;

  logic [FETCH_DEPTH:1] flight_valid;
  logic [FETCH_DEPTH:1] flight_dline;
  logic [1:0]           flight_bank [FETCH_DEPTH:1];

  logic [63:0] window [3];
  logic [1:0]  window_count;
  logic [2:0]  occupancy;
  logic        window_pop;
  logic [63:0] arrival;

  assign own_bank = step[1:0] + 2'(LANE);
  assign occupancy = {1'b0, window_count} + {2'd0, flight_valid[1]} + {2'd0, flight_valid[2]} + {2'd0, flight_valid[3]};
  assign fetch_request = (fetch_left != 5'd0) && (occupancy < 3'd3) && (fetch_dline || (own_bank == fetch_word[1:0]));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_left <= 5'd0;
    end else if (start) begin
      fetch_left <= start_words;
    end else if (fetch_request) begin
      fetch_left <= fetch_left - 5'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      fetch_word <= start_word;
      fetch_dline <= (job_kind == EQ);
      fetch_call <= job_call;
    end else if (fetch_request) begin
      fetch_word <= fetch_word - 7'd1;
    end
  end

  assign hist_enable = fetch_request & ~fetch_dline;
  assign hist_bank = fetch_word[1:0];
  assign hist_addr = {fetch_call, fetch_word[6:2]};
  assign dline_enable = fetch_request & fetch_dline;
  assign dline_addr = {fetch_call, fetch_word[3:0]};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[FETCH_DEPTH-1:1], fetch_request};
    end
  end

  always_ff @(posedge gclk) begin
    flight_dline <= {flight_dline[FETCH_DEPTH-1:1], fetch_dline};
    flight_bank[1] <= fetch_word[1:0];
    for (int stage = 2; stage <= FETCH_DEPTH; stage++) begin
      flight_bank[stage] <= flight_bank[stage-1];
    end
  end

  assign arrival = flight_dline[FETCH_DEPTH] ? dline_rdata : hist_rdata[flight_bank[FETCH_DEPTH]];

  // Window of three words: the head word is read out, words arrive behind the last one.
  logic [1:0] window_fill;

  assign window_fill = window_count - {1'b0, window_pop};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= 2'd0;
    end else begin
      window_count <= window_fill + {1'b0, flight_valid[FETCH_DEPTH]};
    end
  end

  always_ff @(posedge gclk) begin
    if (window_pop) begin
      window[0] <= window[1];
      window[1] <= window[2];
    end
    if (flight_valid[FETCH_DEPTH]) begin
      window[window_fill] <= arrival;
    end
  end

  // SAMPLE STREAM

  logic        emit_active;
  logic [1:0]  emit_kind;
  logic        emit_older;
  logic [1:0]  emit_ptr;
  logic [9:0]  emit_index;
  logic [9:0]  emit_bound;
  logic [6:0]  emit_number;
  logic [1:0]  emit_wait;
  logic [31:0] emit_spill0;
  logic [31:0] emit_spill1;
  logic [15:0] emit_xspill;

  logic        emit_start;
  logic        emit_now;
  logic [6:0]  emit_total;
  logic [6:0]  emit_from_window;
  logic        emit_window;
  logic        emit_last;
  logic [31:0] emit_raw;
  logic [31:0] emit_value;
  logic        emit_keep;

  logic [31:0] stream [4];
  logic [15:0] stream_far;
  logic        stream_shift;

  assign emit_start = (step == 7'(EMIT_ECHO - 1) && kind != EQ) || (step == 7'(EMIT_EQ - 1) && kind == EQ);
  assign emit_now = emit_active && (emit_wait == 2'd0);

  always_comb begin
    case (emit_kind)
      NEAR0, NEAR1: begin
        emit_total = 7'd65;
        emit_from_window = 7'd65;
      end
      FAR: begin
        emit_total = 7'd33;
        emit_from_window = 7'd32;
      end
      default: begin
        // One trailing shift with no sample brings the last tap's sample into place.
        emit_total = 7'd19;
        emit_from_window = emit_older ? 7'd16 : 7'd18;
      end
    endcase
    emit_window = (emit_number < emit_from_window);
    emit_last = (emit_number == emit_total - 7'd1);

    if (emit_window) begin
      if (emit_kind == EQ) begin
        emit_raw = emit_ptr[0] ? window[0][63:32] : window[0][31:0];
      end else begin
        emit_raw = {16'd0, window[0][16*emit_ptr +: 16]};
      end
    end else if (emit_kind == FAR) begin
      emit_raw = {16'd0, emit_xspill};
    end else if (emit_number == 7'd16) begin
      emit_raw = emit_spill0;
    end else if (emit_number == 7'd17) begin
      emit_raw = emit_spill1;
    end else begin
      emit_raw = 32'd0;
    end

    // The stored spill of the far job is taken as it is; every other sample is masked by its index.
    emit_keep = (emit_index < emit_bound) || (emit_kind == FAR && !emit_window);
    emit_value = emit_keep ? emit_raw : 32'd0;
  end

  assign window_pop = emit_now && emit_window && ((emit_ptr == 2'd0) || (emit_number == emit_from_window - 7'd1));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      emit_active <= 1'b0;
    end else if (emit_start) begin
      emit_active <= 1'b1;
    end else if (emit_now && emit_last) begin
      emit_active <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (emit_start) begin
      emit_kind <= kind;
      emit_older <= older;
      emit_ptr <= first_ptr;
      emit_index <= first_index;
      emit_bound <= bound;
      emit_number <= 7'd0;
      emit_wait <= 2'd0;
    end else if (emit_now) begin
      emit_index <= emit_index + 10'd1;
      emit_number <= emit_number + 7'd1;
      case (emit_kind)
        NEAR0, NEAR1: emit_wait <= 2'd0;
        FAR:          emit_wait <= 2'd1;
        default:      emit_wait <= 2'd3;
      endcase
      if (emit_kind == EQ) begin
        emit_ptr <= {1'b0, ~emit_ptr[0]};
      end else begin
        emit_ptr <= emit_ptr - 2'd1;
      end
    end else if (emit_active) begin
      emit_wait <= emit_wait - 2'd1;
    end

    if (late_load) begin
      if (emit_kind == EQ) begin
        emit_spill0 <= state_rdata[31:0];
        emit_spill1 <= state_rdata[63:32];
      end else begin
        emit_xspill <= state_rdata[47:32];
      end
    end

    if (emit_now && emit_kind == FAR && emit_number == 7'd31) begin
      spill_sample <= emit_value[15:0];
    end
  end

  // Echo jobs delay their samples by a register a cycle, equalizer jobs by one a tap.
  assign stream_shift = (emit_kind != EQ) || emit_now;

  always_ff @(posedge gclk) begin
    if (emit_now) begin
      stream[0] <= emit_value;
    end
    if (stream_shift) begin
      stream[1] <= stream[0];
      stream[2] <= stream[1];
      stream[3] <= stream[2];
      stream_far <= stream[3][15:0];
    end
  end

  // UPDATE PRODUCTS

  logic        update_active;
  logic [1:0]  update_kind;
  logic [5:0]  update_count;
  logic [15:0] update_err_a;
  logic [15:0] update_err_b;
  logic [3:0]  update_shift;
  logic        update_start;

  logic signed [15:0] update_error;
  logic signed [15:0] update_sample;
  logic signed [31:0] product;
  logic               product_valid;
  logic               product_high;
  logic               product_first;
  logic               product_subtract;
  logic signed [31:0] product_hold;
  logic signed [32:0] update_sum;
  logic signed [32:0] update_value;
  logic signed [31:0] update_low;
  logic signed [31:0] update_high;

  assign update_start = (step == 7'(UPDATE_NEAR - 1) && (kind == NEAR0 || kind == NEAR1))
                     || (step == 7'(UPDATE_FAR - 1) && kind == FAR)
                     || (step == 7'(UPDATE_EQ - 1) && kind == EQ);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      update_active <= 1'b0;
    end else if (update_start) begin
      update_active <= 1'b1;
    end else if (update_count == 6'd63) begin
      update_active <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (update_start) begin
      update_kind <= kind;
      update_count <= 6'd0;
      update_err_a <= next_err_a;
      update_err_b <= next_err_b;
      update_shift <= next_shift;
    end else if (update_active) begin
      update_count <= update_count + 6'd1;
    end
  end

  // Equalizer products come in pairs per part: re re, im im, then im re, re im. The operand
  // selects are set a cycle ahead so that the multiplier starts from registers.
  logic [5:0] update_next;
  logic [1:0] update_next_kind;
  logic       update_use_b;
  logic       update_use_im;

  assign update_next = update_start ? 6'd0 : update_count + 6'd1;
  assign update_next_kind = update_start ? kind : update_kind;

  always_ff @(posedge gclk) begin
    case (update_next_kind)
      EQ: begin
        update_use_b <= update_next[0] ^ update_next[1];
        update_use_im <= update_next[0];
      end
      FAR: begin
        update_use_b <= update_next[0];
        update_use_im <= 1'b0;
      end
      default: begin
        update_use_b <= 1'b0;
        update_use_im <= 1'b0;
      end
    endcase
  end

  assign update_error = update_use_b ? update_err_b : update_err_a;
  assign update_sample = update_use_im ? stream[0][31:16] : stream[0][15:0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= update_active;
    end
  end

  always_ff @(posedge gclk) begin
    product <= update_error * update_sample;
    if (update_kind == EQ) begin
      product_high <= update_count[1];
      product_first <= ~update_count[0];
      product_subtract <= (update_count[1:0] == 2'd3);
    end else begin
      product_high <= update_count[0];
      product_first <= 1'b0;
      product_subtract <= 1'b0;
    end
  end

  always_comb begin
    if (update_kind != EQ) begin
      update_sum = {product[31], product};
    end else if (product_subtract) begin
      update_sum = {product_hold[31], product_hold} - {product[31], product};
    end else begin
      update_sum = {product_hold[31], product_hold} + {product[31], product};
    end
    update_value = (update_shift == 4'd0) ? 33'sd0 : (update_sum >>> update_shift);
  end

  always_ff @(posedge gclk) begin
    if (product_valid && product_first) begin
      product_hold <= product;
    end
    if (product_valid && !product_first && !product_high) begin
      update_low <= update_value[31:0];
    end
    if (product_valid && !product_first && product_high) begin
      update_high <= update_value[31:0];
    end
  end

  // TAP READ, UPDATE AND WRITE-BACK

  logic        tap_active;
  logic [1:0]  tap_kind;
  logic        tap_older;
  logic        tap_fresh;
  logic [5:0]  tap_call;
  logic [6:0]  tap_count;
  logic        tap_start;

  logic [63:0] tap_in;
  logic [63:0] tap_old;
  logic        tap_read;
  logic        tap_add;
  logic        tap_store;
  logic [4:0]  tap_base;
  logic [4:0]  read_word;
  logic [4:0]  write_word;

  assign tap_start = (step == 7'(TAP_NEAR - 1) && (kind == NEAR0 || kind == NEAR1))
                  || (step == 7'(TAP_FAR - 1) && kind == FAR)
                  || (step == 7'(TAP_EQ - 1) && kind == EQ);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tap_active <= 1'b0;
    end else if (tap_start) begin
      tap_active <= 1'b1;
    end else if (tap_count == 7'd67) begin
      tap_active <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (tap_start) begin
      tap_kind <= kind;
      tap_older <= older;
      tap_fresh <= fresh;
      tap_call <= call;
      tap_count <= 7'd0;
    end else if (tap_active) begin
      tap_count <= tap_count + 7'd1;
    end
  end

  always_comb begin
    if (tap_kind == EQ) begin
      tap_read = tap_active && (tap_count[1:0] == 2'd0) && (tap_count <= 7'd60);
      tap_add = tap_active && (tap_count[1:0] == 2'd0) && (tap_count >= 7'd4) && (tap_count <= 7'd64);
      tap_store = tap_active && (tap_count[1:0] == 2'd1) && (tap_count >= 7'd5) && (tap_count <= 7'd65);
      tap_base = tap_older ? 5'd16 : 5'd0;
      read_word = tap_base + 5'(tap_count[6:2]);
      write_word = tap_base + 5'(tap_count[6:2]) - 5'd1;
    end else begin
      tap_read = tap_active && !tap_count[0] && (tap_count <= 7'd62);
      tap_add = tap_active && !tap_count[0] && (tap_count >= 7'd4) && (tap_count <= 7'd66);
      tap_store = tap_active && tap_count[0] && (tap_count >= 7'd5);
      tap_base = 5'd0;
      read_word = 5'(tap_count[6:1]);
      write_word = 5'(tap_count[6:1]) - 5'd2;
    end
  end

  // A fresh call takes its stored taps as zero, and the first equalizer word as the centre tap.
  // The start value replaces the word as it enters the lane, so the multipliers see a register.
  logic tap_centre;

  assign tap_centre = (tap_kind == EQ) && tap_older && (tap_count >= 7'd3) && (tap_count <= 7'd6);
  assign tap_old = tap_in;

  always_ff @(posedge gclk) begin
    if (!tap_fresh) begin
      tap_in <= tap_rdata[tap_kind];
    end else if (tap_centre) begin
      tap_in <= {32'd0, TAP_ONE};
    end else begin
      tap_in <= 64'd0;
    end
    if (tap_add) begin
      tap_wdata[31:0] <= sat32({tap_old[31], tap_old[31:0]} + {update_low[31], update_low});
      tap_wdata[63:32] <= sat32({tap_old[63], tap_old[63:32]} + {update_high[31], update_high});
    end
  end

  assign tap_enable = tap_read | tap_store;
  assign tap_write = tap_store;
  assign tap_bank = tap_kind;
  assign tap_addr = {tap_call, tap_store ? write_word : read_word};

  // MULTIPLY-ACCUMULATE

  logic        mac_active;
  logic [1:0]  mac_kind;
  logic [5:0]  mac_count;
  logic        mac_start;
  logic [31:0] mac_sample;
  logic        mac_far;

  logic signed [23:0] mac_tap;
  logic signed [15:0] mac_x;
  logic signed [32:0] mac_low;
  logic signed [31:0] mac_high;
  logic signed [47:0] mac_product;
  logic               mac_valid;
  logic               mac_imag;
  logic               mac_first;
  logic               mac_subtract;
  logic signed [47:0] mac_base;
  logic signed [47:0] mac_sum;

  assign mac_start = (step == 7'(MAC_NEAR - 1) && (kind == NEAR0 || kind == NEAR1))
                  || (step == 7'(MAC_FAR - 1) && kind == FAR)
                  || (step == 7'(MAC_EQ - 1) && kind == EQ);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mac_active <= 1'b0;
    end else if (mac_start) begin
      mac_active <= 1'b1;
    end else if (mac_count == 6'd63) begin
      mac_active <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (mac_start) begin
      mac_kind <= tap_kind;
      mac_count <= 6'd0;
    end else if (mac_active) begin
      mac_count <= mac_count + 6'd1;
    end
  end

  // Before its first product the MAC follows the job in the tap stage.
  assign mac_far = mac_active ? (mac_kind == FAR) : (tap_kind == FAR);

  always_ff @(posedge gclk) begin
    mac_sample <= mac_far ? {16'd0, stream_far} : stream[3];
  end

  // Operand selects a cycle ahead, as for the update products.
  logic [5:0] mac_next;
  logic [1:0] mac_next_kind;
  logic       mac_use_high;
  logic       mac_use_im;

  assign mac_next = mac_start ? 6'd0 : mac_count + 6'd1;
  assign mac_next_kind = mac_start ? tap_kind : mac_kind;

  always_ff @(posedge gclk) begin
    mac_use_high <= mac_next[0];
    mac_use_im <= (mac_next_kind == EQ) && (mac_next[0] ^ mac_next[1]);
  end

  assign mac_tap = mac_use_high ? tap_old[63:40] : tap_old[31:8];
  assign mac_x = mac_use_im ? mac_sample[31:16] : mac_sample[15:0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
    end else begin
      mac_valid <= mac_active;
    end
  end

  always_ff @(posedge gclk) begin
    mac_low <= mac_tap * $signed({1'b0, mac_x[7:0]});
    mac_high <= mac_tap * $signed(mac_x[15:8]);
    case (mac_kind)
      NEAR0, NEAR1: begin
        mac_imag <= 1'b0;
        mac_first <= (mac_count == 6'd0);
        mac_subtract <= 1'b0;
      end
      FAR: begin
        mac_imag <= mac_count[0];
        mac_first <= (mac_count[5:1] == 5'd0);
        mac_subtract <= 1'b0;
      end
      default: begin
        mac_imag <= mac_count[1];
        mac_first <= (mac_count[5:2] == 4'd0) && !mac_count[0];
        mac_subtract <= (mac_count[1:0] == 2'd1);
      end
    endcase
  end

  // The product is kept as two partial products of the sample bytes and summed with the accumulator.
  always_comb begin
    mac_product = (48'(mac_high) <<< 8) + 48'(mac_low);
    if (mac_first) begin
      mac_base = 48'sd0;
    end else if (mac_imag) begin
      mac_base = acc_im;
    end else begin
      mac_base = acc_re;
    end
    if (mac_subtract) begin
      mac_sum = mac_base - mac_product;
    end else begin
      mac_sum = mac_base + mac_product;
    end
  end

  always_ff @(posedge gclk) begin
    if (mac_valid && !mac_imag) begin
      acc_re <= mac_sum;
    end
    if (mac_valid && mac_imag) begin
      acc_im <= mac_sum;
    end
  end

  // ACTIVITY

  assign busy = start || (param_load != 3'd0) || late_load
             || (fetch_left != 5'd0) || (flight_valid != '0) || (window_count != 2'd0)
             || emit_active || update_active || product_valid || tap_active || mac_active || mac_valid;

endmodule
