module gmp_decision
  import gmp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid,
  input  logic        boundary,
  input  logic        restart,
  input  logic        next_load,
  input  logic [13:0] cm_next,
  input  logic [13:0] cm_double_next,
  output logic        d0,
  output logic        d1,
  output logic [1:0]  count
);

  logic [13:0] cm;
  logic [14:0] cm_plus;
  logic [13:0] cm_double;
  logic [13:0] double_less;
  logic [14:0] next_plus;
  logic [13:0] next_double_less;
  logic [13:0] accumulator;

  logic [13:0] cm_word;
  logic [14:0] cm_plus_word;
  logic [13:0] cm_double_word;
  logic [13:0] double_less_word;
  logic [13:0] base;
  logic [14:0] sum_first;
  logic [14:0] sum_second;
  logic [13:0] less_second;
  logic        wrap_second;
  logic [13:0] next_second;
  logic        data_first;
  logic        data_second;

  // constants of the next period, taken one cycle ahead; the caller holds cm_next for many cycles before a boundary
  // and marks with next_load the cycles after either input changes, so the reset values follow from inputs at 0
  logic next_clk;

  gmp_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_plus <= 15'(PSERVER);
      next_double_less <= -14'(PSERVER);
    end else begin
      next_plus <= {1'b0, cm_next} + 15'(PSERVER);
      next_double_less <= cm_double_next - 14'(PSERVER);
    end
  end

  // the multiframe word is gmp word 1 and 2 of the new period
  assign cm_word = boundary ? cm_next : cm;
  assign cm_plus_word = boundary ? next_plus : cm_plus;
  assign cm_double_word = boundary ? cm_double_next : cm_double;
  assign double_less_word = boundary ? next_double_less : double_less;
  assign base = boundary ? 14'd0 : accumulator;

  // a + cm wraps exactly when (j * cm) mod pserver < cm
  assign sum_first = {1'b0, base} + {1'b0, cm_word};
  assign data_first = sum_first >= 15'(PSERVER);

  // second word: (a + 2cm) mod pserver < cm, with both outcomes of the wrap compared at once
  assign sum_second = {1'b0, base} + {1'b0, cm_double_word};
  assign less_second = base + double_less_word;
  assign wrap_second = sum_second >= 15'(PSERVER);
  assign next_second = wrap_second ? less_second : sum_second[13:0];
  assign data_second = wrap_second ? (sum_second < cm_plus_word) : (sum_second < {1'b0, cm_word});

  // period constants, clocked only on the boundary word
  logic period_clk;

  gmp_clock_gate u_period_gate (
    .clk         (clk),
    .enable      (valid && boundary),
    .test_enable (scan_en),
    .gated_clk   (period_clk)
  );

  always_ff @(posedge period_clk or negedge rst_n) begin
    if (!rst_n) begin
      cm <= '0;
      cm_plus <= 15'(PSERVER);
      cm_double <= '0;
      double_less <= -14'(PSERVER);
    end else begin
      cm <= cm_next;
      cm_plus <= next_plus;
      cm_double <= cm_double_next;
      double_less <= next_double_less;
    end
  end

  // accumulator, clocked on valid words and restarts
  logic accumulator_clk;

  gmp_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (valid || restart),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (restart) begin
      accumulator <= '0;
    end else begin
      accumulator <= next_second;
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
      count <= {data_first && data_second, data_first != data_second};
    end else begin
      d0 <= 1'b0;
      d1 <= 1'b0;
      count <= 2'd0;
    end
  end

  // the next period's constants must be settled a cycle before its boundary, which holds while the caller marks
  // every change of Cm or 2Cm with next_load
  assert property (@(posedge clk) disable iff (!rst_n) valid && boundary |-> next_plus == {1'b0, cm_next} + 15'(PSERVER));
  assert property (@(posedge clk) disable iff (!rst_n) valid && boundary |-> next_double_less == cm_double_next - 14'(PSERVER));
  assert property (@(posedge clk) disable iff (!rst_n) (cm_next != $past(cm_next)) || (cm_double_next != $past(cm_double_next)) |-> next_load);

endmodule
