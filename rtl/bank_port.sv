// Registers at the pins of one SRAM and the choice of the requester that owns it in a cycle.
module bank_port #(
  parameter int ADDR_BITS  = 11,
  parameter int PORTS      = 3,
  parameter bit WRITE_MASK = 1'b1   // 0: every write is a whole word
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [PORTS-1:0]                    port_enable,  // at most one set in a cycle
  input  logic [PORTS-1:0]                    port_write,
  input  logic [PORTS-1:0][ADDR_BITS-1:0]     port_addr,
  input  logic [PORTS-1:0][63:0]              port_wdata,
  input  logic [PORTS-1:0][63:0]              port_wmask,
  output logic [63:0]                         rdata
);

  // REQUESTER SELECT

  logic                 request;
  logic                 select_write;
  logic [ADDR_BITS-1:0] select_addr;
  logic [63:0]          select_wdata;
  logic [63:0]          select_wmask;

  always_comb begin
    select_write = 1'b0;
    select_addr = '0;
    select_wdata = '0;
    select_wmask = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (port_enable[port]) begin
        select_write = select_write | port_write[port];
        select_addr = select_addr | port_addr[port];
        select_wdata = select_wdata | port_wdata[port];
        select_wmask = select_wmask | port_wmask[port];
      end
    end
  end

  assign request = |port_enable;

  // CLOCK GATE

  logic enable_q;
  logic write_q;
  logic read_pending;
  logic gclk;

  // The gate stays open one cycle after a request to clear the macro enable, and one more
  // after a read so that the read-data register takes the word.
  clock_gate u_clock_gate (
    .clk    (clk),
    .enable (request | enable_q | read_pending),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  // PIN REGISTERS

  logic [ADDR_BITS-1:0] addr_q;
  logic [63:0]          wdata_q;
  logic [63:0]          wmask_q;
  logic [63:0]          sram_rdata;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      enable_q <= request;
      write_q <= select_write;
      read_pending <= enable_q & ~write_q;
    end
  end

  always_ff @(posedge gclk) begin
    addr_q <= select_addr;
    wdata_q <= select_wdata;
  end

  // The mask is reset, so the macro's mask pins are known from reset on, though it reads them only
  // in a write.
  if (WRITE_MASK) begin : gen_mask
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        wmask_q <= '0;
      end else begin
        wmask_q <= select_wmask;
      end
    end
  end else begin : gen_whole
    assign wmask_q = 64'hFFFF_FFFF_FFFF_FFFF;
  end

  // The macro holds its output until the next read, so the register takes it on every open cycle
  // and needs no enable in front of it.
  always_ff @(posedge gclk) begin
    rdata <= sram_rdata;
  end

  // MACRO

  if (ADDR_BITS == 11) begin : gen_sram
    sram_2048x64 u_sram (
      .clk   (gclk),
      .enable(enable_q),
      .write (write_q),
      .addr  (addr_q),
      .wdata (wdata_q),
      .wmask (wmask_q),
      .rdata (sram_rdata)
    );
  end else if (ADDR_BITS == 10) begin : gen_sram
    sram_1024x64 u_sram (
      .clk   (gclk),
      .enable(enable_q),
      .write (write_q),
      .addr  (addr_q),
      .wdata (wdata_q),
      .wmask (wmask_q),
      .rdata (sram_rdata)
    );
  end else begin : gen_sram
    sram_512x64 u_sram (
      .clk   (gclk),
      .enable(enable_q),
      .write (write_q),
      .addr  (addr_q),
      .wdata (wdata_q),
      .wmask (wmask_q),
      .rdata (sram_rdata)
    );
  end

endmodule
