// Register file behind the SPI port, with the call-state window and the interrupt.
module regs #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [6:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [31:0] bus_rdata,
  output logic        soft_req,
  output logic [63:0] call_en,
  output logic [63:0] law,
  output logic        irq,
  output logic        cs_req,
  output logic        cs_write,
  output logic [5:0]  cs_call,
  output logic [2:0]  cs_word,
  output logic [63:0] cs_wdata,
  input  logic        cs_done,
  input  logic [63:0] cs_rdata,
  input  logic        frame_start,
  input  logic        overrun,
  input  logic        frame_end,
  input  logic [15:0] frame_cycles,
  input  logic        host_overflow
);

  // ADDRESS MAP

  localparam logic [6:0] ID                = 7'h00;
  localparam logic [6:0] CTRL              = 7'h01;
  localparam logic [6:0] STATUS            = 7'h02;
  localparam logic [6:0] IRQ_EN            = 7'h03;
  localparam logic [6:0] LAST_FRAME_CYCLES = 7'h04;
  localparam logic [6:0] MAX_FRAME_CYCLES  = 7'h05;
  localparam logic [6:0] CALL_EN_LO        = 7'h06;
  localparam logic [6:0] CALL_EN_HI        = 7'h07;
  localparam logic [6:0] LAW_LO            = 7'h08;
  localparam logic [6:0] LAW_HI            = 7'h09;
  localparam logic [6:0] CS_CTRL           = 7'h0A;
  localparam logic [6:0] CS_DATA_LO        = 7'h0B;
  localparam logic [6:0] CS_DATA_HI        = 7'h0C;

  localparam logic [31:0] ID_VALUE = {16'h4C44, 8'h01, 4'd0, 4'(LANES)};

  logic write_enable;
  logic status_write;
  logic cs_ctrl_write;

  assign write_enable = bus_valid && bus_write;
  assign status_write = write_enable && (bus_addr == STATUS);
  assign cs_ctrl_write = write_enable && (bus_addr == CS_CTRL);

  // CONTROL

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      soft_req <= 1'b0;
    end else begin
      soft_req <= write_enable && (bus_addr == CTRL) && bus_wdata[0];
    end
  end

  // CONFIGURATION

  logic [2:0] irq_enable;   // STATUS bits 3, 1 and 0

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq_enable <= 3'd0;
      call_en <= 64'd0;
      law <= 64'd0;
      cs_wdata <= 64'd0;
    end else if (write_enable) begin
      case (bus_addr)
        IRQ_EN:     irq_enable <= {bus_wdata[3], bus_wdata[1:0]};
        CALL_EN_LO: call_en[31:0] <= bus_wdata;
        CALL_EN_HI: call_en[63:32] <= bus_wdata;
        LAW_LO:     law[31:0] <= bus_wdata;
        LAW_HI:     law[63:32] <= bus_wdata;
        CS_DATA_LO: cs_wdata[31:0] <= bus_wdata;
        CS_DATA_HI: cs_wdata[63:32] <= bus_wdata;
        default:    ;
      endcase
    end
  end

  // CALL-STATE WINDOW

  logic cs_busy;
  logic cs_finished;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cs_req <= 1'b0;
      cs_write <= 1'b0;
      cs_call <= 6'd0;
      cs_word <= 3'd0;
    end else begin
      cs_req <= cs_ctrl_write;
      if (cs_ctrl_write) begin
        cs_write <= bus_wdata[16];
        cs_call <= bus_wdata[5:0];
        cs_word <= bus_wdata[8:6];
      end
    end
  end

  // A CS_CTRL write in the cycle of cs_done queues a new access, so it wins.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cs_busy <= 1'b0;
    end else if (cs_ctrl_write) begin
      cs_busy <= 1'b1;
    end else if (cs_done) begin
      cs_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cs_finished <= 1'b0;
    end else if (cs_ctrl_write) begin
      cs_finished <= 1'b0;
    end else if (cs_done) begin
      cs_finished <= 1'b1;
    end else if (status_write && bus_wdata[3]) begin
      cs_finished <= 1'b0;
    end
  end

  // STATUS AND FRAME FIGURES

  logic        overrun_flag;
  logic        overflow_flag;
  logic [15:0] frames_started;
  logic [15:0] last_cycles;
  logic [15:0] max_cycles;

  // A new event wins over the clearing write in the same cycle.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overrun_flag <= 1'b0;
    end else if (overrun) begin
      overrun_flag <= 1'b1;
    end else if (status_write && bus_wdata[0]) begin
      overrun_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_flag <= 1'b0;
    end else if (host_overflow) begin
      overflow_flag <= 1'b1;
    end else if (status_write && bus_wdata[1]) begin
      overflow_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frames_started <= 16'd0;
    end else if (frame_start) begin
      frames_started <= frames_started + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_cycles <= 16'd0;
    end else if (frame_end) begin
      last_cycles <= frame_cycles;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      max_cycles <= 16'd0;
    end else if (write_enable && (bus_addr == MAX_FRAME_CYCLES)) begin
      max_cycles <= 16'd0;
    end else if (frame_end && (frame_cycles > max_cycles)) begin
      max_cycles <= frame_cycles;
    end
  end

  // INTERRUPT

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |({cs_finished, overflow_flag, overrun_flag} & irq_enable);
    end
  end

  // READ DATA

  // Window read data is call_seq's own register, held from cs_done to the next access.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_rdata <= 32'd0;
    end else if (bus_valid) begin
      case (bus_addr)
        ID:                bus_rdata <= ID_VALUE;
        STATUS:            bus_rdata <= {frames_started, 12'd0, cs_finished, cs_busy, overflow_flag, overrun_flag};
        IRQ_EN:            bus_rdata <= {28'd0, irq_enable[2], 1'b0, irq_enable[1:0]};
        LAST_FRAME_CYCLES: bus_rdata <= {16'd0, last_cycles};
        MAX_FRAME_CYCLES:  bus_rdata <= {16'd0, max_cycles};
        CALL_EN_LO:        bus_rdata <= call_en[31:0];
        CALL_EN_HI:        bus_rdata <= call_en[63:32];
        LAW_LO:            bus_rdata <= law[31:0];
        LAW_HI:            bus_rdata <= law[63:32];
        CS_CTRL:           bus_rdata <= {15'd0, cs_write, 7'd0, cs_word, cs_call};
        CS_DATA_LO:        bus_rdata <= cs_rdata[31:0];
        CS_DATA_HI:        bus_rdata <= cs_rdata[63:32];
        default:           bus_rdata <= 32'd0;
      endcase
    end
  end

endmodule
