`timescale 1ns/1ps

// Clock recovery's feed-forward on receive lines valid in different patterns. With kp_shift and
// ki_shift at 15 the loop filter's terms are negligible, so each channel must send n·Cm/16 words
// in each line period of 7616 valid words, within 2 words (interface specification, Client buses,
// Output). The fill is held at half, so that every channel runs and none runs dry. With CND
// defined, the ΣCnD revision's ports are driven too: its byte fill gets n bytes for each data word
// owed by the reads, so that it stays near its level.
module dpll_forward_tb;
  import gmp_pkg::*;

  localparam real CLK_PERIOD = 7.272;
  localparam int CHANNELS = 6;
  localparam int PERIOD_WORDS = 7616;
  localparam int SETTLE_PERIODS = 6;
  localparam int COUNTED_PERIODS = 4;
  localparam int TOLERANCE = 2;

  logic                      clk;
  logic                      rst_n;
  logic                      scan_en;
  logic [CHANNELS-1:0][13:0] rx_cm_cur;
  logic [CHANNELS-1:0][3:0]  map_sizes;
  logic [CHANNELS-1:0]       restart_mask;
  logic [CHANNELS-1:0][9:0]  demap_fill;
  logic                      word_valid;
  logic [3:0]                kp_shift;
  logic [3:0]                ki_shift;
  logic [CHANNELS-1:0]       read_request;
`ifdef CND
  logic [CHANNELS-1:0][1:0]  taken_words;
  logic [CHANNELS-1:0]       skip_event;
  logic [CHANNELS-1:0][2:0]  rx_cnd;
`endif

  gmp_dpll #(
    .CHANNELS (CHANNELS)
  ) dut (.*);

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  // channel 0 on two slots, 1 to 3 on one each, 4 on three at Pserver, 5 on none
  int slots [CHANNELS] = '{2, 1, 1, 1, 3, 0};
  int cm [CHANNELS] = '{10668, 6618, 14261, 14769, 15232, 0};

  int errors;
  int valid_numerator;
  int valid_denominator;
  longint cycle;
  int words [CHANNELS];
  int owed [CHANNELS];

  // one run: valid on valid_numerator of every valid_denominator cycles, in a regular pattern
  task automatic run(int numerator, int denominator);
    int valid_count;
    int period;
    int low [CHANNELS];
    int high [CHANNELS];
    real expected;
    valid_numerator = numerator;
    valid_denominator = denominator;
    rst_n = 1'b0;
    word_valid = 1'b0;
    cycle = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      words[c] = 0;
      owed[c] = 0;
      low[c] = 1 << 30;
      high[c] = 0;
    end
`ifdef CND
    taken_words = '0;
`endif
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
`ifdef CND
    // the byte fill starts at half: 256 bytes a slot
    repeat (128) begin
      @(negedge clk);
      for (int c = 0; c < CHANNELS; c++)
        taken_words[c] = (slots[c] != 0) ? 2'd2 : 2'd0;
    end
    @(negedge clk);
    taken_words = '0;
`endif
    valid_count = 0;
    period = 0;
    while (period < SETTLE_PERIODS + COUNTED_PERIODS) begin
      @(negedge clk);
      word_valid = ((cycle * numerator) % denominator) < numerator;
      cycle++;
      for (int c = 0; c < CHANNELS; c++) begin
        if (read_request[c]) begin
          words[c]++;
          owed[c] += 16;
        end
      end
`ifdef CND
      for (int c = 0; c < CHANNELS; c++) begin
        int taken;
        taken = 0;
        while (slots[c] != 0 && taken < 2 && owed[c] >= slots[c]) begin
          owed[c] -= slots[c];
          taken++;
        end
        taken_words[c] = 2'(taken);
      end
`endif
      if (word_valid) begin
        valid_count++;
        if (valid_count == PERIOD_WORDS) begin
          valid_count = 0;
          if (period >= SETTLE_PERIODS) begin
            for (int c = 0; c < CHANNELS; c++) begin
              if (words[c] < low[c])
                low[c] = words[c];
              if (words[c] > high[c])
                high[c] = words[c];
            end
          end
          for (int c = 0; c < CHANNELS; c++)
            words[c] = 0;
          period++;
        end
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (slots[c] == 0)
        continue;
      expected = real'(slots[c] * cm[c]) / 16.0;
      $display("valid %0d of %0d cycles: channel %0d (n = %0d, Cm %0d) sent %0d to %0d words a line period, n*Cm/16 = %.1f",
               numerator, denominator, c, slots[c], cm[c], low[c], high[c], expected);
      if (real'(low[c]) < expected - TOLERANCE || real'(high[c]) > expected + TOLERANCE) begin
        $display("ERROR channel %0d: %0d to %0d words a line period, not within %0d of %.1f", c, low[c], high[c],
                 TOLERANCE, expected);
        errors++;
      end
    end
  endtask

  initial begin
    scan_en = 1'b0;
    restart_mask = '0;
    kp_shift = 4'd15;
    ki_shift = 4'd15;
    for (int c = 0; c < CHANNELS; c++) begin
      rx_cm_cur[c] = 14'(cm[c]);
      map_sizes[c] = 4'(slots[c]);
      demap_fill[c] = 10'(16 * slots[c]);
    end
`ifdef CND
    skip_event = '0;
    rx_cnd = '0;
`endif
    errors = 0;
    // an OTU2 line at 137.5 MHz, valid on about 57% of the cycles, then 35%, then every cycle
    run(4, 7);
    run(7, 20);
    run(1, 1);
    if (errors == 0)
      $display("dpll forward check: PASS");
    else begin
      $display("dpll forward check: FAIL");
      $fatal(1, "dpll forward check failed");
    end
    $finish;
  end

endmodule
