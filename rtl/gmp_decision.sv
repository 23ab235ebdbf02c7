module gmp_decision
  import gmp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic        boundary,
  input  logic        restart,
  input  logic [13:0] cm_next,
  input  logic [13:0] cm_double_next,
  output logic        d0,
  output logic        d1,
  output logic [1:0]  count
);

  logic [13:0] cm;
  logic [13:0] cm_double;
  logic [13:0] accumulator;
  logic [13:0] cm_word;
  logic [13:0] cm_double_word;
  logic [13:0] base;
  logic [14:0] sum_first;
  logic [14:0] sum_second;
  logic [14:0] next_second;
  logic        data_first;
  logic        data_second;

  // the multiframe word is gmp word 1 and 2 of the new period
  assign cm_word = boundary ? cm_next : cm;
  assign cm_double_word = boundary ? cm_double_next : cm_double;
  assign base = boundary ? 14'd0 : accumulator;

  // a + cm wraps exactly when (j * cm) mod pserver < cm
  assign sum_first = {1'b0, base} + {1'b0, cm_word};
  assign data_first = sum_first >= 15'(PSERVER);

  assign sum_second = {1'b0, base} + {1'b0, cm_double_word};
  assign next_second = (sum_second >= 15'(PSERVER)) ? sum_second - 15'(PSERVER) : sum_second;
  assign data_second = next_second < {1'b0, cm_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cm <= '0;
      cm_double <= '0;
    end else if (valid && boundary) begin
      cm <= cm_next;
      cm_double <= cm_double_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (restart) begin
      accumulator <= '0;
    end else if (valid) begin
      accumulator <= next_second[13:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d0 <= 1'b0;
      d1 <= 1'b0;
      count <= 2'd0;
    end else if (valid && !restart) begin
      d0 <= data_first;
      d1 <= data_second;
      count <= {1'b0, data_first} + {1'b0, data_second};
    end else begin
      d0 <= 1'b0;
      d1 <= 1'b0;
      count <= 2'd0;
    end
  end

endmodule
