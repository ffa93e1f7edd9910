`timescale 1ns/1ps

module spi_master (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  // BUS TIMING
  localparam realtime HALF_PERIOD = 50.0;   // 10 MHz
  localparam realtime SELECT_SETUP = 50.0;  // spi_cs_n fall to first rising edge
  localparam realtime SELECT_HOLD = 50.0;   // last falling edge to spi_cs_n rise
  localparam realtime DESELECT_TIME = 200.0;
  localparam realtime MOSI_DELAY = 20.0;    // after the falling edge

  realtime deselect_time = 0.0;             // last spi_cs_n rise
  realtime select_time = 0.0;               // last spi_cs_n fall
  realtime edge_times [1:64];               // rising edges of the last frame

  // Frame hold: the rising edge numbered hold_edge waits for hold_release and
  // for hold_until, so a bench can place one edge on a chosen clk cycle.
  bit      hold_release = 1'b1;
  realtime hold_until = 0.0;
  bit      abort_frame = 1'b0;              // raise spi_cs_n while held
  bit      held = 1'b0;                     // a frame is waiting at its hold edge

  // spi_cs_n starts low and rises 1 ns later, so the SPI frame reset, which a
  // raised spi_cs_n holds, acts at once from any start state. Held high from time 0,
  // it would give the simulator no falling reset edge.
  initial begin
    spi_sck = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
    #1.0;
    spi_cs_n = 1'b1;
    deselect_time = $realtime;
  end

  // The earliest time the next frame may select the slave.
  function automatic realtime next_select_time();
    return deselect_time + DESELECT_TIME;
  endfunction

  function automatic realtime sck_period();
    return 2.0 * HALF_PERIOD;
  endfunction

  // From the select of a frame of `edges` edges to the earliest next select
  function automatic realtime frame_time(input int edges);
    return SELECT_SETUP + edges * 2.0 * HALF_PERIOD + DESELECT_TIME;
  endfunction

  // One frame of up to 64 edges. The frame ends after `edges` rising edges, or
  // early at the hold edge when abort_frame is set. `done` gives the rising
  // edges made.
  task automatic transfer(
    input  logic [63:0] mosi_bits,
    input  int          edges,
    input  int          hold_edge,
    output logic [63:0] miso_bits,
    output int          done
  );
    miso_bits = '0;
    done = 0;
    if ($realtime < next_select_time()) begin
      #(next_select_time() - $realtime);
    end

    spi_mosi = mosi_bits[63];
    spi_cs_n = 1'b0;
    select_time = $realtime;
    #(SELECT_SETUP);

    for (int bit_number = 1; bit_number <= edges; bit_number++) begin
      if (bit_number == hold_edge) begin
        held = 1'b1;
        wait (hold_release || abort_frame);
        if (!abort_frame && $realtime < hold_until) begin
          #(hold_until - $realtime);
        end
        held = 1'b0;
        if (abort_frame) begin
          break;
        end
      end

      miso_bits[64 - bit_number] = spi_miso;
      spi_sck = 1'b1;
      edge_times[bit_number] = $realtime;
      done = bit_number;
      #(HALF_PERIOD);
      spi_sck = 1'b0;
      #(MOSI_DELAY);
      spi_mosi = (bit_number < 64) ? mosi_bits[63 - bit_number] : 1'b0;
      #(HALF_PERIOD - MOSI_DELAY);
    end

    // The loop leaves SELECT_HOLD after the last falling edge, or a held
    // frame has had sck low for longer than that.
    if (done == 0) begin
      #(SELECT_HOLD);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    deselect_time = $realtime;
  endtask

endmodule
