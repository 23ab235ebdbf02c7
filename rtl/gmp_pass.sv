module gmp_pass (
  input  logic         clk,
  input  logic [143:0] pass_in,
  output logic [143:0] pass_out
);

  logic [143:0] stage1_q;
  logic [143:0] stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= pass_in;
    stage2_q <= stage1_q;
  end

  assign pass_out = stage2_q;

endmodule
