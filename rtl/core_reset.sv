// Core-logic reset: the synchronized chip reset, or 256 cycles after a soft-reset request.
module core_reset (
  input  logic clk,
  input  logic rst_clk_n,
  input  logic rst_n,
  input  logic test_mode,
  input  logic soft_req,
  output logic soft_active,
  output logic core_rst_n
);

  logic [8:0] count;
  logic       core_rst_q;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      count <= 9'd0;
    end else if (soft_req) begin
      count <= 9'd256;
    end else if (count != 9'd0) begin
      count <= count - 9'd1;
    end
  end

  assign soft_active = (count != 9'd0);

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      core_rst_q <= 1'b0;
    end else begin
      core_rst_q <= ~soft_active & ~soft_req;
    end
  end

  // Test mode passes the pad reset straight through, as the reset synchronizers do.
  sg13g2_mux2_1 u_bypass (
    .A0(core_rst_q),
    .A1(rst_n),
    .S (test_mode),
    .X (core_rst_n)
  );

endmodule
