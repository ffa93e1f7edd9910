// Reset synchronizer: asserts at once, releases two clock edges after rst_n rises.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test mode passes the pad reset straight through, so scan controls every reset pin.
  // A kit mux keeps the bypass one gate that case analysis can cut.
  sg13g2_mux2_1 u_bypass (
    .A0(stage2),
    .A1(rst_n),
    .S (test_mode),
    .X (rst_out_n)
  );

endmodule
