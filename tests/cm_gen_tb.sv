`timescale 1ns/1ps

module cm_gen_tb;
  import gmp_pkg::*;

  localparam real CLK_PERIOD = 7.272;
  localparam int CHANNELS = 8;
  localparam int SLOT_WORDS = 952;
  localparam int REGION_ENTRIES = ENTRIES_PER_SLOT;
  localparam int GAIN_SHIFT = 2;
  localparam int HELD_ENTRIES = 28;
  // the ingress holds ready low above this many entries a slot, and the Cm generator counts stuff
  // words while a region is at it or above
  localparam int READY_LIMIT = ENTRIES_PER_SLOT - 8;
  localparam int HELD_SATURATION = 16383;
  localparam int SLOW_PERIODS = 120;
  localparam int STOP_PERIODS = 6;
  localparam int REPORT_LIMIT = 20;

  // the boundary follows each close by this many cycles, past the sequencer's pass of about 160
  localparam int CLOSE_TO_BOUNDARY = 256;

  // with the fill held, R gains (e >>> G) a period, so this many periods take it from 0 to Pserver·n
  localparam int WIND_PERIODS = PSERVER / ((16 * (HELD_ENTRIES - REGION_ENTRIES / 2)) >> GAIN_SHIFT) + 4;

  logic                      clk;
  logic                      rst_n;
  logic                      scan_en;
  logic [CHANNELS-1:0]       accepted;
  logic [CHANNELS-1:0]       store_full;
  logic [CHANNELS-1:0][1:0]  stuff_words;
  logic                      window_close;
  logic                      boundary;
  slot_map_t                 map_cm;
  logic                      take;
  logic [CHANNELS-1:0]       start_mask;
  logic [7:0][5:0]           map_write_ptr;
  logic [7:0][5:0]           map_read_ptr;
  logic [CHANNELS-1:0][13:0] nominal_cm;
  logic [3:0]                fill_shift;
  logic [CHANNELS-1:0][13:0] tx_cm_cur;
  logic [CHANNELS-1:0][13:0] tx_cm_sent;
  logic [CHANNELS-1:0][13:0] tx_cm_following;

  gmp_cm_gen #(
    .CHANNELS (CHANNELS)
  ) dut (.*);

  assign scan_en = 1'b0;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  // stimulus of each channel
  int owner [SLOTS];
  int words [CHANNELS];
  int words_last [CHANNELS];
  int held [CHANNELS];
  int fill_bytes [CHANNELS];
  real fill_level [CHANNELS];
  int held_count [CHANNELS];
  // windows at the ready limit in every cycle: this one so far, the last and the one before
  bit held_whole [CHANNELS];
  bit held_whole_last [CHANNELS];
  bit held_whole_before [CHANNELS];
  bit empty_now [CHANNELS];
  bit [CHANNELS-1:0] starting;

  // reference of the Cm rule
  int residual [CHANNELS];
  int nominal_left [CHANNELS];
  int expected_cm [CHANNELS];
  int expected_sent [CHANNELS];
  logic [CHANNELS-1:0][13:0] sent_before;

  // results
  int errors;
  int cm_errors [CHANNELS];
  int cm_error_peak [CHANNELS];
  int empty_periods [CHANNELS];
  longint zero_bytes [CHANNELS];
  int close_count;
  int fill_now [CHANNELS];

  // a Cm off the rule repeats at every close after the first, so only the first few are shown
  int shown;

  function automatic void fail(string text, bit always_shown = 1'b1);
    errors++;
    if (!always_shown && shown >= REPORT_LIMIT)
      return;
    if (!always_shown)
      shown++;
    $display("ERROR close %0d: %s", close_count, text);
  endfunction

  function automatic int slots_of(int channel);
    int count = 0;
    for (int s = 0; s < SLOTS; s++)
      if (owner[s] == channel)
        count++;
    return count;
  endfunction

  // the Cm rule, from the inputs of one close; held_words is the window's count of stuff GMP words
  // sent while the ready was held low by the fill, each of which counts as n bytes in a run of two or
  // more whole held windows, the first of them excepted, and in the window after them
  function automatic void reference_close(int channel, int bytes, int entries, int held_words);
    int n;
    int error;
    int total;
    n = slots_of(channel);
    if (take && start_mask[channel]) begin
      nominal_left[channel] = 3;
      expected_cm[channel] = 0;
      residual[channel] = 0;
    end else if (n == 0) begin
      nominal_left[channel] = 0;
      expected_cm[channel] = 0;
      residual[channel] = 0;
    end else if (nominal_left[channel] > 0) begin
      nominal_left[channel]--;
      expected_cm[channel] = (nominal_cm[channel] > PSERVER) ? PSERVER : int'(nominal_cm[channel]);
      residual[channel] = 0;
    end else begin
      error = 16 * n * entries - 256 * n;
      total = residual[channel] + bytes + n * held_words + (error >>> GAIN_SHIFT);
      if (total < 0)
        total = 0;
      if (total > 2 * PSERVER * n)
        total = 2 * PSERVER * n;
      expected_cm[channel] = (total / n > PSERVER) ? PSERVER : total / n;
      residual[channel] = total - expected_cm[channel] * n;
      if (residual[channel] > n - 1)
        residual[channel] = n - 1;
    end
  endfunction

  // store model, a cycle at a time: the client's bytes of the window in, Cm·n bytes a period out,
  // 512n bytes a region. Cycle t of a period stands for line word t, whose stuff GMP words at the
  // current Cm are counted for the rule while the fill is at the ready limit or above.
  function automatic void update_fill(int channel, int length, int cycle);
    int stuff;
    int n;
    n = slots_of(channel);
    if (n == 0) begin
      fill_level[channel] = 0.0;
      fill_bytes[channel] = 0;
      store_full[channel] = 1'b0;
      held_whole[channel] = 1'b0;
      return;
    end
    if (held[channel] >= 0) begin
      fill_level[channel] = 16.0 * n * held[channel];
    end else begin
      fill_level[channel] += (16.0 * words_last[channel] - real'(tx_cm_cur[channel]) * n) / length;
      if (fill_level[channel] < 0.0) begin
        empty_now[channel] = 1'b1;
        zero_bytes[channel] += longint'(-fill_level[channel] + 0.5);
        fill_level[channel] = 0.0;
      end else if (fill_level[channel] > 16.0 * n * REGION_ENTRIES) begin
        fill_level[channel] = 16.0 * n * REGION_ENTRIES;
      end
    end
    fill_bytes[channel] = int'($floor(fill_level[channel]));
    store_full[channel] = fill_bytes[channel] / (16 * n) >= READY_LIMIT;
    held_whole[channel] &= store_full[channel];
    stuff = 2 - int'(gmp_data(2 * cycle + 1, int'(tx_cm_cur[channel])))
              - int'(gmp_data(2 * cycle + 2, int'(tx_cm_cur[channel])));
    stuff_words[channel] = 2'(stuff);
    if (store_full[channel]) begin
      held_count[channel] += stuff;
      if (held_count[channel] > HELD_SATURATION)
        held_count[channel] = HELD_SATURATION;
    end
  endfunction

  function automatic bit gmp_data(longint j, int cm);
    return ((j * longint'(cm)) % PSERVER) < cm;
  endfunction

  // one count window: the close, the boundary after it, then the rest of the period
  task automatic run_period(int length);
    int accepted_count [CHANNELS];
    int entries;
    int pointer;
    int held_cycles;
    for (int cycle = 0; cycle < length; cycle++) begin
      @(negedge clk);
      window_close = (cycle == 0);
      boundary = (cycle == CLOSE_TO_BOUNDARY);
      take = 1'b0;
      start_mask = '0;

      if (cycle == 0) begin
        close_count++;
        take = |starting;
        start_mask = starting;
        starting = '0;
        for (int s = 0; s < SLOTS; s++)
          map_cm[s] = (owner[s] >= 0) ? {1'b1, 3'(owner[s])} : 4'b0;
        for (int c = 0; c < CHANNELS; c++) begin
          if (empty_now[c])
            empty_periods[c]++;
          empty_now[c] = 1'b0;
          entries = (slots_of(c) == 0) ? 0 : fill_bytes[c] / (16 * slots_of(c));
          fill_now[c] = entries;
          for (int s = 0; s < SLOTS; s++) begin
            if (owner[s] == c) begin
              pointer = (close_count * 5 + s * 9) % 64;
              map_read_ptr[s] = 6'(pointer);
              map_write_ptr[s] = 6'(pointer + entries);
            end
          end
          held_cycles = (held_whole_last[c] && (held_whole[c] || held_whole_before[c])) ? held_count[c] : 0;
          held_count[c] = 0;
          held_whole_before[c] = held_whole_last[c];
          held_whole_last[c] = held_whole[c];
          held_whole[c] = 1'b1;
          reference_close(c, 16 * words_last[c], entries, held_cycles);
          words_last[c] = words[c];
          accepted_count[c] = 0;
        end
      end

      // sent and current Cm after the boundary
      if (cycle == CLOSE_TO_BOUNDARY)
        sent_before = tx_cm_sent;
      if (cycle == CLOSE_TO_BOUNDARY + 1) begin
        for (int c = 0; c < CHANNELS; c++) begin
          expected_sent[c] = expected_cm[c];
          if (int'(tx_cm_sent[c]) != expected_sent[c]) begin
            cm_errors[c]++;
            if ((int'(tx_cm_sent[c]) - expected_sent[c]) > cm_error_peak[c])
              cm_error_peak[c] = int'(tx_cm_sent[c]) - expected_sent[c];
            if ((expected_sent[c] - int'(tx_cm_sent[c])) > cm_error_peak[c])
              cm_error_peak[c] = expected_sent[c] - int'(tx_cm_sent[c]);
            fail($sformatf("channel %0d (n = %0d) sent Cm %0d, the rule gives %0d", c, slots_of(c),
                           tx_cm_sent[c], expected_sent[c]), 1'b0);
          end
          if (tx_cm_cur[c] != sent_before[c])
            fail($sformatf("channel %0d current Cm %0d, the last sent was %0d", c, tx_cm_cur[c], sent_before[c]),
                 1'b0);
        end
      end

      for (int c = 0; c < CHANNELS; c++) begin
        accepted[c] = accepted_count[c] < words_last[c];
        if (accepted[c])
          accepted_count[c]++;
        update_fill(c, length, cycle);
      end
    end
  endtask

  function automatic int full_words(int channel);
    return SLOT_WORDS * slots_of(channel);
  endfunction

  function automatic int slow_words(int channel);
    return (SLOT_WORDS * slots_of(channel) * 99 + 50) / 100;
  endfunction

  // a new map: the changed channels start, with the fill held above half at full rate
  task automatic start_map(int new_owner [SLOTS], bit [CHANNELS-1:0] channels, int length);
    owner = new_owner;
    starting = channels;
    for (int c = 0; c < CHANNELS; c++) begin
      if (channels[c]) begin
        words[c] = 0;
        held[c] = HELD_ENTRIES;
      end else if (slots_of(c) == 0) begin
        words[c] = 0;
        held[c] = -1;
      end
    end
    // Cm 0, then three nominal closes, and the client runs from the first nominal period
    run_period(length);
    for (int c = 0; c < CHANNELS; c++)
      if (channels[c])
        words[c] = full_words(c);
    repeat (3) run_period(length);
  endtask

  // closes after the slowdown at which Cm stayed at Pserver
  int pinned [CHANNELS];
  int first_below [CHANNELS];
  int cm_trace [CHANNELS][$];

  task automatic watch_period(int length, bit [CHANNELS-1:0] watched, int index);
    run_period(length);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!watched[c])
        continue;
      cm_trace[c].push_back(int'(tx_cm_sent[c]));
      if (int'(tx_cm_sent[c]) == PSERVER)
        pinned[c]++;
      else if (first_below[c] < 0)
        first_below[c] = index;
    end
  endtask

  // a client at full rate with the fill held above half, then 1% slower
  task automatic wind_and_slow(int length, bit [CHANNELS-1:0] slowed, bit [CHANNELS-1:0] stopped);
    string trace;
    for (int c = 0; c < CHANNELS; c++) begin
      pinned[c] = 0;
      first_below[c] = -1;
      cm_trace[c].delete();
    end
    repeat (WIND_PERIODS) run_period(length);
    for (int c = 0; c < CHANNELS; c++) begin
      if (slowed[c] || stopped[c]) begin
        if (int'(tx_cm_sent[c]) != PSERVER)
          fail($sformatf("channel %0d sent Cm %0d at full rate, not Pserver", c, tx_cm_sent[c]));
        $display("channel %0d (n = %0d): full rate for %0d periods with %0d of %0d entries, rule R %0d, Cm %0d",
                 c, slots_of(c), WIND_PERIODS, HELD_ENTRIES, REGION_ENTRIES, residual[c], tx_cm_sent[c]);
        held[c] = -1;
        words[c] = stopped[c] ? 0 : slow_words(c);
      end
    end

    for (int index = 1; index <= SLOW_PERIODS; index++) begin
      watch_period(length, slowed | stopped, index);
      for (int c = 0; c < CHANNELS; c++) begin
        // the rate changes at a close, so the first whole window at the new rate ends at the second
        if (stopped[c] && index >= 2 && fill_now[c] < REGION_ENTRIES / 2 && int'(tx_cm_sent[c]) != 0)
          fail($sformatf("channel %0d (n = %0d) stopped, fill %0d entries, sent Cm %0d", c, slots_of(c), fill_now[c],
                         tx_cm_sent[c]));
      end
    end

    for (int c = 0; c < CHANNELS; c++) begin
      if (!(slowed[c] || stopped[c]))
        continue;
      $display("channel %0d (n = %0d): %s, Cm at Pserver for %0d of %0d periods, first below at period %0d",
               c, slots_of(c), stopped[c] ? "stopped" : "1% slower", pinned[c], SLOW_PERIODS, first_below[c]);
      trace = "";
      for (int index = 0; index < 8; index++)
        trace = {trace, $sformatf(" %0d", cm_trace[c][index])};
      $display("channel %0d (n = %0d): store empty in %0d periods, %0d zero bytes sent, Cm%s ...",
               c, slots_of(c), empty_periods[c], zero_bytes[c], trace);
      if (slowed[c] && (first_below[c] < 0 || first_below[c] > 2))
        fail($sformatf("channel %0d (n = %0d): Cm still at Pserver two periods after the client slowed", c,
                       slots_of(c)));
    end
  endtask

  // stop a slowed client: it must get Cm = 0 once a whole window had no bytes
  task automatic stop_clients(int length, bit [CHANNELS-1:0] stopped);
    for (int c = 0; c < CHANNELS; c++)
      if (stopped[c])
        words[c] = 0;
    for (int index = 1; index <= STOP_PERIODS; index++) begin
      run_period(length);
      for (int c = 0; c < CHANNELS; c++) begin
        if (!stopped[c])
          continue;
        if (index >= 2 && int'(tx_cm_sent[c]) != 0)
          fail($sformatf("channel %0d (n = %0d) stopped, fill %0d entries, sent Cm %0d", c, slots_of(c),
                         fill_now[c], tx_cm_sent[c]));
      end
    end
    for (int c = 0; c < CHANNELS; c++)
      if (stopped[c])
        $display("channel %0d (n = %0d): stopped, Cm %0d, fill %0d entries", c, slots_of(c), tx_cm_sent[c],
                 fill_now[c]);
  endtask

  int missed;

  initial begin
    rst_n = 1'b0;
    accepted = '0;
    store_full = '0;
    stuff_words = '0;
    window_close = 1'b0;
    boundary = 1'b0;
    map_cm = '0;
    take = 1'b0;
    start_mask = '0;
    map_write_ptr = '0;
    map_read_ptr = '0;
    fill_shift = 4'(GAIN_SHIFT);
    for (int c = 0; c < CHANNELS; c++) begin
      nominal_cm[c] = 14'(PSERVER);
      words[c] = 0;
      words_last[c] = 0;
      held[c] = -1;
      fill_bytes[c] = 0;
      fill_level[c] = 0.0;
      held_count[c] = 0;
      empty_now[c] = 1'b0;
      residual[c] = 0;
      nominal_left[c] = 0;
      expected_cm[c] = 0;
      expected_sent[c] = 0;
      cm_errors[c] = 0;
      cm_error_peak[c] = 0;
      empty_periods[c] = 0;
      zero_bytes[c] = 0;
    end
    for (int s = 0; s < SLOTS; s++)
      owner[s] = -1;
    starting = '0;
    errors = 0;
    shown = 0;
    close_count = 0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // channels of 1, 2 and 4 slots slow down, a second channel of 1 slot stops
    $display("windows of 4096 cycles, gain 1/%0d", 1 << GAIN_SHIFT);
    start_map('{0, 1, 1, 2, 2, 2, 2, 3}, 8'h0f, 4096);
    wind_and_slow(4096, 8'h07, 8'h08);

    // one channel on every slot slows down and then stops
    $display("windows of 8192 cycles, gain 1/%0d", 1 << GAIN_SHIFT);
    for (int c = 0; c < CHANNELS; c++) begin
      empty_periods[c] = 0;
      zero_bytes[c] = 0;
    end
    start_map('{0, 0, 0, 0, 0, 0, 0, 0}, 8'h01, 8192);
    wind_and_slow(8192, 8'h01, 8'h00);
    stop_clients(8192, 8'h01);

    for (int c = 0; c < CHANNELS; c++)
      if (cm_errors[c] != 0)
        $display("channel %0d: %0d Cm off the rule, by up to %0d", c, cm_errors[c], cm_error_peak[c]);
    missed = 0;
    for (int c = 0; c < CHANNELS; c++)
      missed += cm_errors[c];
    $display("cm check: %0d closes, %0d sent Cm off the rule, %0d errors", close_count, missed, errors);
    if (errors == 0) begin
      $display("cm check: PASS");
    end else begin
      $display("cm check: FAIL");
      $fatal(1, "cm check failed");
    end
    $finish;
  end

endmodule
