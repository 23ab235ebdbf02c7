`timescale 1ns/1ps

module jc_increment_tb;
  import gmp_pkg::*;
  import gmp_model_pkg::jc_coding_t;
  import gmp_model_pkg::jc_code;
  import gmp_model_pkg::jc_block;
  import gmp_model_pkg::jc_sink;

  localparam int CHANNELS = 6;
  localparam real CLK_PERIOD = 7.272;
  localparam logic [13:0] BASE_CM = 14'd14000;

  // the unit's own test patterns; the increment and decrement of the first cases invert alternate bits
  localparam logic [13:0] INVERTED = 14'b10101010101010;
  localparam logic [13:0] TEST_PATTERN_UP_TWO = 14'h2a56;
  localparam logic [13:0] TEST_PATTERN_DOWN_TWO = 14'h0ee8;
  localparam logic [13:0] TEST_PATTERN_REPLACED = 14'h1c39;

  logic                      clk;
  logic                      rst_n;
  logic                      jc_word;
  logic [2:0]                frame_index;
  logic [23:0]               overhead;
  slot_map_t                 map_next;
  logic                      boundary;
  logic [CHANNELS-1:0]       start_mask;
  logic [3:0][13:0]          pattern;
  logic [CHANNELS-1:0][13:0] cm_cur;
  logic [CHANNELS-1:0][13:0] cm_next;
  logic [CHANNELS-1:0][13:0] cm_double_next;
  logic [CHANNELS-1:0]       hunt;
  logic [CHANNELS-1:0]       jc_error_event;

  gmp_jc_check #(
    .CHANNELS (CHANNELS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .jc_word        (jc_word),
    .frame_index    (frame_index),
    .overhead       (overhead),
    .map_next       (map_next),
    .boundary       (boundary),
    .start_mask     (start_mask),
    .pattern        (pattern),
    .cm_cur         (cm_cur),
    .cm_next        (cm_next),
    .cm_double_next (cm_double_next),
    .hunt           (hunt),
    .jc_error_event (jc_error_event)
  );

  // transmit unit: channel 0 on slot 0 and channel 1 on slots 1 to 7
  logic                      tx_close;
  logic                      tx_load;
  logic [2:0]                tx_slot;
  logic                      tx_word;
  slot_map_t                 tx_map;
  logic [CHANNELS-1:0][13:0] tx_following;
  logic [CHANNELS-1:0][13:0] tx_sent;
  logic [CHANNELS-1:0][13:0] tx_current;
  logic                      tx_enable;
  logic [3:0][13:0]          tx_pattern;
  logic [47:0]               tx_overhead;

  gmp_jc_insert #(
    .CHANNELS (CHANNELS)
  ) tx_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .window_close  (tx_close),
    .load          (tx_load),
    .block_slot    (tx_slot),
    .word_valid    (tx_word),
    .map_next      (tx_map),
    .cm_following  (tx_following),
    .cm_sent       (tx_sent),
    .cm_current    (tx_current),
    .coding_enable (tx_enable),
    .pattern       (tx_pattern),
    .overhead      (tx_overhead)
  );

  int errors;
  int events;
  jc_sink sink;
  jc_coding_t copy;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    if (rst_n && jc_error_event[0])
      events++;
  end

  function automatic logic [23:0] block(logic [13:0] value, logic increment, logic decrement);
    logic [7:0] jc1;
    logic [7:0] jc2;
    jc1 = value[13:6];
    jc2 = {value[5:0], increment, decrement};
    return {jc1, jc2, crc8_jc({jc1, jc2})};
  endfunction

  // one period: the block in frame 7, the highest slot of channel 0, then the boundary; the crc is registered a
  // cycle ahead of the word's check, as in the extractor. The model's sink reads the same block with the copy of
  // the patterns that the boundary before took.
  task automatic period(logic [23:0] jc);
    @(negedge clk);
    frame_index = 3'd7;
    overhead = jc;
    void'(sink.receive(copy, {jc, 24'd0}));
    @(negedge clk);
    jc_word = 1'b1;
    @(negedge clk);
    jc_word = 1'b0;
    overhead = $urandom;
    repeat (4) @(negedge clk);
    boundary = 1'b1;
    @(negedge clk);
    boundary = 1'b0;
    copy.pattern = pattern;
    repeat (2) @(negedge clk);
  endtask

  task automatic boundary_only();
    @(negedge clk);
    boundary = 1'b1;
    @(negedge clk);
    boundary = 1'b0;
    copy.pattern = pattern;
    repeat (2) @(negedge clk);
  endtask

  task automatic expect_change(string name, logic [13:0] previous, int low, int high);
    int change;
    change = int'(cm_cur[0]) - int'(previous);
    if (change < low || change > high) begin
      $display("JC_INCREMENT FAIL: %s from Cm %0d read as Cm %0d, a change of %0d where %0d to %0d is signalled",
               name, previous, cm_cur[0], change, low, high);
      errors++;
    end else begin
      $display("%s from Cm %0d read as Cm %0d", name, previous, cm_cur[0]);
    end
  endtask

  // the count after a period against the model's sink
  task automatic expect_sink(string name, int value, bit hunting, int failed);
    if (cm_cur[0] != 14'(value) || sink.next != value || hunt[0] != hunting || sink.hunt != hunting ||
        events != failed) begin
      $display("JC_INCREMENT FAIL: receive %s gives Cm %0d, %s, %0d CRC-8 errors; model Cm %0d, %s; expected Cm %0d, %s, %0d",
               name, cm_cur[0], hunt[0] ? "hunt" : "synchronized", events, sink.next,
               sink.hunt ? "hunt" : "synchronized", value, hunting ? "hunt" : "synchronized", failed);
      errors++;
    end else begin
      $display("receive %s: Cm %0d, %s", name, cm_cur[0], hunting ? "hunt" : "synchronized");
    end
  endtask

  // a block of channel 0 after the Cm of its period, coded as the transmit side codes it
  function automatic logic [23:0] coded(int sent, int previous);
    jc_coding_t coding;
    logic [47:0] oh;
    coding.enable = 1'b1;
    coding.pattern = copy.pattern;
    oh = jc_block(jc_code(coding, sent, previous));
    return oh[47:24];
  endfunction

  // transmit: the block of the given slot after a window close with the present enable and patterns
  task automatic transmit(string name, int slot, int sent, int previous, bit close);
    jc_coding_t coding;
    logic [47:0] expected;
    @(negedge clk);
    tx_close = close;
    tx_slot = 3'(slot);
    tx_following = '0;
    tx_sent = '0;
    tx_current = '0;
    tx_following[slot == 0 ? 0 : 1] = 14'(sent);
    if (slot == 0)
      tx_sent[0] = 14'(previous);
    else
      tx_current[1] = 14'(previous);
    @(negedge clk);
    tx_close = 1'b0;
    repeat (4) @(negedge clk);
    tx_load = 1'b1;
    @(negedge clk);
    tx_load = 1'b0;
    tx_word = 1'b1;
    @(negedge clk);
    tx_word = 1'b0;
    coding.enable = tx_enable_copy;
    coding.pattern = tx_pattern_copy;
    expected = jc_block(jc_code(coding, sent, previous));
    if (tx_overhead != expected) begin
      $display("JC_INCREMENT FAIL: transmit %s, Cm %0d after %0d in slot %0d: %h, the coding gives %h", name, sent,
               previous, slot, tx_overhead, expected);
      errors++;
    end else begin
      $display("transmit %s: Cm %0d after %0d sent as %h", name, sent, previous, tx_overhead[47:24]);
    end
  endtask

  // the transmit copy as the bench expects it, taken with each close
  logic             tx_enable_copy;
  logic [3:0][13:0] tx_pattern_copy;

  always @(posedge clk) begin
    if (!rst_n) begin
      tx_enable_copy <= 1'b0;
      tx_pattern_copy <= '0;
    end else if (tx_close) begin
      tx_enable_copy <= tx_enable;
      tx_pattern_copy <= tx_pattern;
    end
  end

  initial begin
    logic [13:0] previous;
    int value;
    errors = 0;
    events = 0;
    sink = new();
    copy = '0;
    rst_n = 1'b0;
    jc_word = 1'b0;
    frame_index = '0;
    overhead = '0;
    boundary = 1'b0;
    start_mask = '0;
    pattern = {TEST_PATTERN_DOWN_TWO, ~INVERTED, TEST_PATTERN_UP_TWO, INVERTED};
    for (int slot = 0; slot < 8; slot++)
      map_next[slot] = {1'b1, 3'd0};
    tx_close = 1'b0;
    tx_load = 1'b0;
    tx_slot = '0;
    tx_word = 1'b0;
    tx_map = '0;
    tx_map[0] = {1'b1, 3'd0};
    for (int slot = 1; slot < 8; slot++)
      tx_map[slot] = {1'b1, 3'd1};
    tx_following = '0;
    tx_sent = '0;
    tx_current = '0;
    tx_enable = 1'b1;
    tx_pattern = {TEST_PATTERN_DOWN_TWO, ~INVERTED, TEST_PATTERN_UP_TWO, INVERTED};
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // a plain count with II = DI = 0
    period(block(BASE_CM, 1'b0, 1'b0));
    if (cm_cur[0] != BASE_CM) begin
      $display("JC_INCREMENT FAIL: plain Cm %0d read as %0d", BASE_CM, cm_cur[0]);
      errors++;
    end

    // an increment, then a decrement, each as the previous value with bits inverted and a good CRC
    previous = cm_cur[0];
    period(block(previous ^ INVERTED, 1'b1, 1'b0));
    expect_change("increment", previous, 1, 2);
    previous = cm_cur[0];
    period(block(previous ^ ~INVERTED, 1'b0, 1'b1));
    expect_change("decrement", previous, -2, -1);

    // a larger change as the new value with II = DI = 1
    previous = cm_cur[0];
    period(block(BASE_CM + 14'd100, 1'b1, 1'b1));
    expect_change("new value", previous, int'(BASE_CM) + 100 - int'(previous), int'(BASE_CM) + 100 - int'(previous));

    // receive: every change the transmit side codes
    value = int'(cm_cur[0]);
    period(coded(value + 2, value));
    expect_sink("+2", value + 2, 1'b0, 0);
    period(coded(value - 2, value + 2));
    expect_sink("-2", value - 2, 1'b0, 0);
    period(coded(value - 1, value - 2));
    expect_sink("-1", value - 1, 1'b0, 0);
    period(coded(value, value - 1));
    expect_sink("+1", value, 1'b0, 0);
    period(coded(value - 37, value));
    expect_sink("-37 as a new value", value - 37, 1'b0, 0);
    period(coded(value - 37, value - 37));
    expect_sink("no change", value - 37, 1'b0, 0);

    // a run of +1 steps with a CRC-8 error in JC2, then one in JC1; each is mended from the other bytes
    value = value - 37;
    period(coded(value + 1, value));
    period(coded(value + 2, value + 1) ^ 24'h000100);
    expect_sink("+1 with JC1 valid and DI flipped", value + 2, 1'b0, 1);
    period(coded(value + 3, value + 2) ^ 24'h010000);
    expect_sink("+1 with JC1 flipped and JC2 valid", value + 3, 1'b0, 2);
    period(coded(value + 4, value + 3) ^ 24'h000001);
    expect_sink("+1 with JC3 flipped", value + 4, 1'b0, 3);
    value = value + 4;

    // a new value hit in one bit of JC3, with JC1 equal to that of the unchanged block: no expected block is
    // within one bit, so the count hunts
    period(coded(value + 8, value) ^ 24'h000001);
    expect_sink("new value +8 with JC3 flipped", value, 1'b1, 4);
    period(coded(value + 9, value + 8));
    expect_sink("hunt holds the candidates of +1", value, 1'b1, 4);
    period(coded(value + 11, value + 9));
    expect_sink("hunt synchronizes on +2", value + 11, 1'b0, 4);
    value = value + 11;

    // held candidates serve only the next block: a discarded block clears them
    period(coded(value + 5, value) ^ 24'h000001);
    expect_sink("new value with a CRC-8 error", value, 1'b1, 5);
    period(coded(value + 6, value + 5));
    period(coded(value + 3, value + 6) ^ 24'h000001);
    period(coded(value + 7, value + 6));
    expect_sink("candidates dropped with a discarded block", value, 1'b1, 6);
    period(coded(value + 8, value + 7));
    expect_sink("hunt synchronizes on +1", value + 8, 1'b0, 6);
    value = value + 8;

    // a pattern write in mid-traffic takes effect at the next boundary
    @(negedge clk);
    pattern[0] = TEST_PATTERN_REPLACED;
    period(block(14'(value) ^ INVERTED, 1'b1, 1'b0));
    expect_sink("+1 with the old pattern after a write", value + 1, 1'b0, 6);
    period(block(14'(value + 1) ^ TEST_PATTERN_REPLACED, 1'b1, 1'b0));
    expect_sink("+1 with the new pattern a period later", value + 2, 1'b0, 6);
    value = value + 2;
    period(block(14'(value) ^ INVERTED, 1'b1, 1'b0));
    expect_sink("+1 with the old pattern a period later", value, 1'b1, 6);
    pattern[0] = INVERTED;
    period(block(14'(value), 1'b0, 1'b0));
    expect_sink("plain block synchronizes", value, 1'b0, 6);

    // two candidates of equal value count as one; with P(+2) one bit off P(+1), an odd Cm gives them
    pattern[1] = INVERTED ^ 14'd1;
    period(block(14'(value), 1'b0, 1'b0));
    previous = 14'(value + 16) | 14'd1;
    period(coded(value + 16, value) ^ 24'h000001);
    period(block(previous ^ INVERTED, 1'b1, 1'b0));
    period(block((previous + 14'd1) ^ ~INVERTED, 1'b0, 1'b1));
    expect_sink("equal candidates count as one", int'(previous), 1'b0, 7);
    value = int'(previous);
    pattern[1] = TEST_PATTERN_UP_TWO;

    // a channel start hunts from zero at the boundary after the take, even when the Cm of 0 is lost
    @(negedge clk);
    start_mask[0] = 1'b1;
    @(negedge clk);
    start_mask[0] = 1'b0;
    boundary_only();
    sink.start();
    period(coded(0, value) ^ 24'h000001);
    expect_sink("start with the block of Cm 0 lost", 0, 1'b1, 8);
    period(coded(2, 0));
    expect_sink("nominal Cm of 2 after a lost block", 0, 1'b1, 8);
    period(coded(2, 2));
    expect_sink("unchanged nominal Cm", 2, 1'b0, 8);

    // N + k and a candidate are taken modulo 2^14, and N is then clamped to Pserver: a -1 from a held candidate of
    // 0 in hunt, a -2 from 0 and a -1 from 0 when synchronized each give 2^14 - 1 or 2^14 - 2, read as Pserver
    period(block(14'd77, 1'b0, 1'b1));
    expect_sink("decrement that matches no pattern", 2, 1'b1, 8);
    period(block(14'd1 ^ ~INVERTED, 1'b0, 1'b1));
    expect_sink("hunt holds the candidate 0 of -1 from 1", 2, 1'b1, 8);
    period(block(14'd0 ^ ~INVERTED, 1'b0, 1'b1));
    expect_sink("hunt synchronizes on -1 from 0, wrapped and clamped", 15232, 1'b0, 8);
    period(coded(0, 15232));
    expect_sink("new value 0", 0, 1'b0, 8);
    period(block(14'd0 ^ TEST_PATTERN_DOWN_TWO, 1'b0, 1'b1));
    expect_sink("-2 from 0, wrapped and clamped", 15232, 1'b0, 8);
    period(coded(0, 15232));
    period(block(14'd0 ^ ~INVERTED, 1'b0, 1'b1));
    expect_sink("-1 from 0, wrapped and clamped", 15232, 1'b0, 8);

    // transmit
    transmit("no change", 7, 9000, 9000, 1'b1);
    transmit("+1", 7, 9001, 9000, 1'b0);
    transmit("+2", 0, 9002, 9000, 1'b0);
    transmit("-1", 7, 8999, 9000, 1'b0);
    transmit("-2", 0, 8998, 9000, 1'b0);
    transmit("+3", 7, 9003, 9000, 1'b0);
    transmit("-100", 0, 8900, 9000, 1'b0);
    transmit("from 0 at a start", 0, 15232, 0, 1'b0);
    tx_pattern[0] = TEST_PATTERN_REPLACED;
    transmit("+1 after a pattern write", 7, 9001, 9000, 1'b0);
    transmit("+1 after the next close", 7, 9001, 9000, 1'b1);
    tx_enable = 1'b0;
    transmit("+1 after a disable", 7, 9001, 9000, 1'b0);
    transmit("+1 disabled", 7, 9001, 9000, 1'b1);
    transmit("no change disabled", 0, 9000, 9000, 1'b0);
    transmit("-2 disabled", 0, 8998, 9000, 1'b0);

    if (errors == 0)
      $display("JC_INCREMENT PASS");
    else
      $display("JC_INCREMENT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
