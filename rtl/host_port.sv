// Host record FIFO, byte serializer and forwarded host clock.
module host_port (
  input  logic        clk,
  input  logic        rst_clk_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        rec_valid,
  input  logic [47:0] rec_data,
  output logic        rec_overflow,
  output logic        host_clk,
  output logic [7:0]  host_data,
  output logic        host_valid,
  output logic        host_sync
);

  // HOST CLOCK

  logic second_half;     // second clk cycle of a host_clk level
  logic output_enable;   // the cycle after host_clk rises

  // The divider runs through soft resets, so host_clk never loses a pulse.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      second_half <= 1'b0;
      host_clk <= 1'b0;
    end else begin
      second_half <= ~second_half;
      host_clk <= host_clk ^ second_half;
    end
  end

  assign output_enable = host_clk && !second_half;

  // RECORD FIFO

  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        fifo_empty;
  logic        fifo_full;
  logic        push;
  logic        pop;
  logic [3:0]  entry_clk;
  logic [47:0] entry [4];
  logic [47:0] head;

  assign fifo_empty = (write_pointer == read_pointer);
  assign fifo_full = (write_pointer == {~read_pointer[2], read_pointer[1:0]});
  assign push = rec_valid && !fifo_full;
  assign head = entry[read_pointer[1:0]];

  for (genvar i = 0; i < 4; i++) begin : gen_entry
    logic [47:0] record;

    clock_gate u_gate (
      .clk    (clk),
      .enable (push && (write_pointer[1:0] == i)),
      .scan_en(scan_en),
      .gclk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        record <= 48'd0;
      end else begin
        record <= rec_data;
      end
    end

    assign entry[i] = record;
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
    end else if (pop) begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rec_overflow <= 1'b0;
    end else begin
      rec_overflow <= rec_valid && fifo_full;
    end
  end

  // BYTE SERIALIZER

  logic [2:0] byte_count;   // 0 ready, 1 to 5 next byte, 6 gap between records
  logic       start;
  logic       next_valid;
  logic [7:0] next_byte;

  assign start = (byte_count == 3'd0) && !fifo_empty;
  assign next_valid = start || ((byte_count != 3'd0) && (byte_count != 3'd6));
  assign pop = output_enable && (byte_count == 3'd5);

  always_comb begin
    case (byte_count)
      3'd0:    next_byte = head[47:40];
      3'd1:    next_byte = head[39:32];
      3'd2:    next_byte = head[31:24];
      3'd3:    next_byte = head[23:16];
      3'd4:    next_byte = head[15:8];
      default: next_byte = head[7:0];
    endcase
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      byte_count <= 3'd0;
    end else if (output_enable) begin
      if (byte_count == 3'd6) begin
        byte_count <= 3'd0;
      end else if (next_valid) begin
        byte_count <= byte_count + 3'd1;
      end
    end
  end

  // HOST OUTPUTS

  // Outputs change only in the cycle after host_clk rises, a soft reset included,
  // so the DSP never sees a change inside its hold window.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      host_valid <= 1'b0;
      host_sync <= 1'b0;
      host_data <= 8'd0;
    end else if (output_enable) begin
      host_valid <= next_valid;
      host_sync <= start;
      if (!core_rst_n) begin
        host_data <= 8'd0;
      end else if (next_valid) begin
        host_data <= next_byte;
      end
    end
  end

endmodule
