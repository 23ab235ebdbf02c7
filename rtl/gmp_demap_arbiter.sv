module gmp_demap_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] mask_q;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidates;

  // requests above the last grant go first
  assign masked = request & mask_q;
  assign candidates = (masked != '0) ? masked : request;
  assign grant = candidates & (~candidates + WIDTH'(1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_q <= '1;
    end else if (request != '0) begin
      mask_q <= ~((grant << 1) - WIDTH'(1));
    end
  end

endmodule
