// SPI mode 0 register port, with the request crossing into clk and the answer crossing back.
module spi_port (
  input  logic        spi_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clk,
  input  logic        rst_clk_n,
  input  logic        core_rst_n,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [6:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata
);

  // SPI FRAME STATE

  logic        frame_rst_n;
  logic [5:0]  edge_count;       // rising edges seen in this frame, held at 40
  logic [30:0] mosi_shift;
  logic        read;             // command bit 7 of this frame
  logic [6:0]  address;
  logic        read_issued;
  logic [31:0] miso_shift;       // top bit goes out at the next falling edge
  logic        command_edge;     // 8th rising edge: command bit 0
  logic        data_edge;        // 16th: read data is taken
  logic        write_edge;       // 40th: write data bit 0

  // A raised spi_cs_n clears the frame, except in test mode where scan owns the resets.
  assign frame_rst_n = rst_n & (test_mode | ~spi_cs_n);

  assign command_edge = (edge_count == 6'd7);
  assign data_edge = (edge_count == 6'd15);
  assign write_edge = (edge_count == 6'd39);

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edge_count <= 6'd0;
    end else if (edge_count != 6'd40) begin
      edge_count <= edge_count + 6'd1;
    end
  end

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      mosi_shift <= 31'd0;
    end else begin
      mosi_shift <= {mosi_shift[29:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      read <= 1'b0;
      address <= 7'd0;
    end else if (command_edge) begin
      read <= mosi_shift[6];
      address <= {mosi_shift[5:0], spi_mosi};
    end
  end

  // REQUEST HELD WORD

  logic        request_toggle;
  logic        request_write;
  logic [6:0]  request_address;
  logic [31:0] request_data;
  logic        answer_toggle;
  logic        answer_sync;
  logic        idle;             // the last request has been answered
  logic        issue_read;
  logic        issue_write;

  assign idle = (answer_sync == request_toggle);
  assign issue_read = command_edge && mosi_shift[6] && idle;
  assign issue_write = write_edge && !read && idle;

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= 7'd0;
      request_data <= 32'd0;
    end else if (issue_read) begin
      request_toggle <= ~request_toggle;
      request_write <= 1'b0;
      request_address <= {mosi_shift[5:0], spi_mosi};
    end else if (issue_write) begin
      request_toggle <= ~request_toggle;
      request_write <= 1'b1;
      request_address <= address;
      request_data <= {mosi_shift, spi_mosi};
    end
  end

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      read_issued <= 1'b0;
    end else if (issue_read) begin
      read_issued <= 1'b1;
    end
  end

  // ANSWER AND STATUS

  logic        answer_seen;
  logic        answer_arrived;
  logic        answer_refused;
  logic [31:0] answer_data;
  logic        answered;         // the read of this frame has its answer
  logic        give_up;          // the access of this frame is refused on this side
  logic        last_refused;
  logic        answer_expired;   // the outstanding answer comes too late to count
  logic        core_ready;

  sync_bit u_answer_sync (
    .clk  (spi_clk),
    .rst_n(rst_n),
    .d    (answer_toggle),
    .q    (answer_sync)
  );

  // CORE_READY shows the core logic as sampled two edges before the command's last bit.
  sync_bit u_ready_sync (
    .clk  (spi_clk),
    .rst_n(rst_n),
    .d    (core_rst_n),
    .q    (core_ready)
  );

  assign answer_arrived = answer_sync ^ answer_seen;
  assign answered = read_issued && idle && !answer_refused;
  assign give_up = (data_edge && read && !(read_issued && idle)) || (write_edge && !read && !idle);

  // An answer that arrives after its access gave up leaves LAST_REFUSED set.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_seen <= 1'b0;
      last_refused <= 1'b0;
      answer_expired <= 1'b0;
    end else begin
      answer_seen <= answer_sync;
      if (give_up) begin
        last_refused <= 1'b1;
        answer_expired <= !idle;
      end else if (answer_arrived) begin
        last_refused <= answer_refused | answer_expired;
        answer_expired <= 1'b0;
      end
    end
  end

  // MISO

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_shift <= 32'd0;
    end else if (command_edge) begin
      miso_shift <= {core_ready, last_refused, 30'd0};
    end else if (data_edge && read) begin
      miso_shift <= answered ? answer_data : 32'd0;
    end else begin
      miso_shift <= {miso_shift[30:0], 1'b0};
    end
  end

  // The only falling-edge register of the chip.
  always_ff @(negedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= miso_shift[31];
    end
  end

  // CORE SIDE

  logic request_sync;
  logic request_seen;
  logic request_arrived;
  logic answer_due;

  sync_bit u_request_sync (
    .clk  (clk),
    .rst_n(rst_clk_n),
    .d    (request_toggle),
    .q    (request_sync)
  );

  assign request_arrived = request_sync ^ request_seen;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      request_seen <= 1'b0;
      bus_valid <= 1'b0;
      answer_due <= 1'b0;
    end else begin
      request_seen <= request_sync;
      bus_valid <= request_arrived && core_rst_n;
      answer_due <= bus_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      bus_write <= 1'b0;
      bus_addr <= 7'd0;
      bus_wdata <= 32'd0;
    end else if (request_arrived) begin
      bus_write <= request_write;
      bus_addr <= request_address;
      bus_wdata <= request_data;
    end
  end

  // A reset lasts longer than the access, so the core reset seen with the
  // read data also covers a reset that started with bus_valid.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      answer_toggle <= 1'b0;
      answer_refused <= 1'b0;
    end else if ((request_arrived && !core_rst_n) || answer_due) begin
      answer_toggle <= ~answer_toggle;
      answer_refused <= !core_rst_n;
    end
  end

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      answer_data <= 32'd0;
    end else if (answer_due) begin
      answer_data <= bus_rdata;
    end
  end

endmodule
