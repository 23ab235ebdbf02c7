`timescale 1ns/1ps

// The Cm generator in a closed loop with a cycle model of the mapper store and
// of a constant-rate client: a channel that is provisioned before its client
// (the client starts later), a settled client that pauses for one period, and
// a client of constant long-term rate that delivers in bursts. A client held
// back by the store's ready limit must be free again by the bound of the
// interface specification (Cm, the held client) and then settle near its rate
// at about half fill; a bursty client must never find its store empty once
// settled.
module cm_held_tb;
  import gmp_pkg::*;

  localparam real CLK_PERIOD = 7.272;
  localparam int CHANNELS = 6;
  localparam int PERIOD = 7616;
  localparam int FRAME = 952;
  localparam int CLOSE_CYCLE = 7 * FRAME;
  localparam int GAIN_SHIFT = 2;
  // the ingress holds ready low above this many entries a slot, and the Cm generator counts stuff
  // words while the fill is at it or above
  localparam int READY_LIMIT = ENTRIES_PER_SLOT - 8;
  // the client holds at most this many words that are due
  localparam int CLIENT_WORDS = 3;
  // periods after the client starts or resumes over which the run goes on
  localparam int RUN_PERIODS = 40;
  // the last periods of a run, in which Cm and the fill must have settled
  localparam int SETTLED_PERIODS = 10;
  localparam int CM_TOLERANCE = 32;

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
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .accepted        (accepted),
    .store_full      (store_full),
    .stuff_words     (stuff_words),
    .window_close    (window_close),
    .boundary        (boundary),
    .map_cm          (map_cm),
    .take            (take),
    .start_mask      (start_mask),
    .map_write_ptr   (map_write_ptr),
    .map_read_ptr    (map_read_ptr),
    .nominal_cm      (nominal_cm),
    .fill_shift      (fill_shift),
    .tx_cm_cur       (tx_cm_cur),
    .tx_cm_sent      (tx_cm_sent),
    .tx_cm_following (tx_cm_following)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  int errors;
  int cases;

  // model of channel 0: the store's bytes, the client's due words and the registered ready
  int     slots;
  bit [7:0] slot_set;
  longint fill_bytes;
  int     credit;
  int     rate_permille;
  bit     client_on;
  int     burst_bytes;
  bit     bursting;
  longint due_bytes;
  int     backlog;
  bit     ready_q;
  longint cycle;
  int     period;
  int     offset;

  // results of a run
  longint first_held;
  longint last_held;
  longint lost_words;
  longint zero_bytes;
  longint settled_zero_bytes;
  int     cm_low;
  int     cm_high;
  int     fill_low;
  int     fill_high;
  longint measure_from;
  longint settle_from;
  string  cm_trace;

  function automatic int entries();
    return int'(fill_bytes / (16 * slots));
  endfunction

  function automatic bit data_word(longint j, int cm);
    return ((j * longint'(cm)) % PSERVER) < cm;
  endfunction

  function automatic void drive_pointers();
    for (int s = 0; s < SLOTS; s++) begin
      map_read_ptr[s] = 6'(s * 7);
      map_write_ptr[s] = 6'(s * 7 + (slot_set[s] ? entries() : 0));
    end
  endfunction

  // one cycle of the line, the store and the client, driven at the falling edge
  task automatic step(bit take_now);
    int cm;
    int taken;
    @(negedge clk);
    window_close = (offset == CLOSE_CYCLE);
    boundary = (offset == 0);
    take = take_now && window_close;
    start_mask = take ? CHANNELS'(1) : '0;
    for (int s = 0; s < SLOTS; s++)
      map_cm[s] = slot_set[s] ? 4'b1000 : 4'b0000;

    // the line takes the data GMP words of valid word t = offset at the current Cm
    cm = int'(tx_cm_cur[0]);
    taken = int'(data_word(2 * offset + 1, cm)) + int'(data_word(2 * offset + 2, cm));
    stuff_words = '0;
    stuff_words[0] = 2'(2 - taken);
    taken = slots * taken;
    if (fill_bytes >= taken) begin
      fill_bytes -= taken;
    end else begin
      zero_bytes += taken - fill_bytes;
      if (cycle >= settle_from)
        settled_zero_bytes += taken - fill_bytes;
      fill_bytes = 0;
    end

    // a bursty client: its bytes fall due at its rate and wait in its own buffer until burst_bytes are due,
    // then it offers a word in every cycle with its ready bit at 1 until less than a word is due
    accepted = '0;
    if (burst_bytes > 0) begin
      if (client_on) begin
        credit += 2 * slots * rate_permille;
        due_bytes += credit / 1000;
        credit = credit % 1000;
      end
      if (due_bytes >= burst_bytes)
        bursting = 1'b1;
      if (bursting && ready_q && due_bytes >= 16) begin
        due_bytes -= 16;
        fill_bytes += 16;
        accepted[0] = 1'b1;
      end
      if (due_bytes < 16)
        bursting = 1'b0;
    end

    // the client: a word falls due at its rate and waits, up to three of them
    if (client_on && burst_bytes == 0) begin
      credit += 2 * slots * rate_permille;
      while (credit >= 16000) begin
        credit -= 16000;
        if (backlog < CLIENT_WORDS)
          backlog++;
        else if (cycle >= measure_from)
          lost_words++;
      end
    end
    if (backlog > 0 && ready_q) begin
      backlog--;
      fill_bytes += 16;
      accepted[0] = 1'b1;
    end else if (backlog > 0 && cycle >= measure_from) begin
      if (first_held < 0)
        first_held = cycle;
      last_held = cycle;
    end
    store_full = '0;
    store_full[0] = entries() >= READY_LIMIT;
    ready_q = entries() <= READY_LIMIT;
    drive_pointers();

    if (offset == CLOSE_CYCLE && cycle >= settle_from) begin
      if (entries() < fill_low)
        fill_low = entries();
      if (entries() > fill_high)
        fill_high = entries();
    end
    if (offset == 1 && cycle >= measure_from) begin
      cm_trace = {cm_trace, $sformatf(" %0d", cm)};
      if (cycle >= settle_from) begin
        if (cm < cm_low)
          cm_low = cm;
        if (cm > cm_high)
          cm_high = cm;
      end
    end

    cycle++;
    offset++;
    if (offset == PERIOD) begin
      offset = 0;
      period++;
    end
  endtask

  task automatic run_periods(int count, bit take_first);
    bit taken;
    taken = 1'b0;
    repeat (count * PERIOD) begin
      step(take_first && !taken);
      if (window_close)
        taken = 1'b1;
    end
  endtask

  // a fresh block: reset, then the channel's map taken at the first close
  task automatic start_channel(bit [7:0] set);
    rst_n = 1'b0;
    slot_set = set;
    slots = $countones(set);
    fill_bytes = 0;
    credit = 0;
    backlog = 0;
    burst_bytes = 0;
    bursting = 1'b0;
    due_bytes = 0;
    ready_q = 1'b0;
    client_on = 1'b0;
    cycle = 0;
    period = 0;
    offset = 0;
    accepted = '0;
    store_full = '0;
    stuff_words = '0;
    window_close = 1'b0;
    boundary = 1'b0;
    take = 1'b0;
    start_mask = '0;
    map_cm = '0;
    drive_pointers();
    first_held = -1;
    last_held = -1;
    lost_words = 0;
    zero_bytes = 0;
    settled_zero_bytes = 0;
    cm_low = PSERVER;
    cm_high = 0;
    fill_low = ENTRIES_PER_SLOT;
    fill_high = 0;
    cm_trace = "";
    measure_from = 64'h7fffffffffffffff;
    settle_from = 64'h7fffffffffffffff;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    offset = CLOSE_CYCLE - 10;
    run_periods(1, 1'b1);
  endtask

  // the bound of the specification: a constant-rate client of up to 95% of the full rate is held
  // back for less than 4 1/4 periods from the first cycle in which it is held
  localparam int BOUND_CYCLES = 17 * PERIOD / 4;

  function automatic void judge(string name);
    int target;
    longint bound;
    target = (PSERVER * rate_permille) / 1000;
    cases++;
    bound = (first_held < 0) ? -1 : first_held + BOUND_CYCLES;
    $display("%s: n = %0d at %0d per mille (Cm %0d): held back from cycle %0d to %0d (bound %0d), %0d words lost, %0d zero bytes",
             name, slots, rate_permille, target, first_held, last_held, bound, lost_words, zero_bytes);
    $display("%s: settled Cm %0d to %0d, fill %0d to %0d entries, Cm from the start:%s", name, cm_low, cm_high,
             fill_low, fill_high, cm_trace);
    if (first_held >= 0 && last_held >= bound) begin
      $display("ERROR %s: held back at cycle %0d, past the bound at cycle %0d", name, last_held, bound);
      errors++;
    end
    if (cm_low < target - CM_TOLERANCE || cm_high > target + CM_TOLERANCE) begin
      $display("ERROR %s: Cm %0d to %0d in the last %0d periods, the client runs at %0d", name, cm_low, cm_high,
               SETTLED_PERIODS, target);
      errors++;
    end
    if (fill_low < ENTRIES_PER_SLOT / 2 - 4 || fill_high > ENTRIES_PER_SLOT / 2 + 4) begin
      $display("ERROR %s: fill %0d to %0d entries a slot in the last %0d periods, not near half", name, fill_low,
               fill_high, SETTLED_PERIODS);
      errors++;
    end
  endfunction

  // a channel provisioned before its client, which starts at a constant rate some periods later
  task automatic late_start(bit [7:0] set, int permille, int idle_periods, int start_offset);
    start_channel(set);
    rate_permille = permille;
    run_periods(idle_periods, 1'b0);
    while (offset != start_offset)
      step(1'b0);
    client_on = 1'b1;
    measure_from = cycle;
    settle_from = cycle + longint'(RUN_PERIODS - SETTLED_PERIODS) * PERIOD;
    run_periods(RUN_PERIODS, 1'b0);
    judge($sformatf("late start after %0d periods at offset %0d", idle_periods, start_offset));
  endtask

  // a settled client that offers nothing for one period and then resumes at the same rate
  task automatic pause(bit [7:0] set, int permille, int start_offset);
    start_channel(set);
    rate_permille = permille;
    client_on = 1'b1;
    run_periods(30, 1'b0);
    run_periods(1, 1'b0);
    repeat (start_offset) step(1'b0);
    client_on = 1'b0;
    backlog = 0;
    repeat (PERIOD) step(1'b0);
    client_on = 1'b1;
    measure_from = cycle;
    settle_from = cycle + longint'(RUN_PERIODS - SETTLED_PERIODS) * PERIOD;
    run_periods(RUN_PERIODS, 1'b0);
    judge($sformatf("pause of one period from offset %0d", start_offset));
  endtask

  // a client of constant long-term rate that delivers in bursts of entries_per_burst entries a slot from
  // the channel's first data period; once settled, its store must never run empty and Cm must stay near its rate
  localparam int BURST_SETTLE_PERIODS = 8;
  localparam int BURST_PERIODS = 24;
  localparam int BURST_TOLERANCE = 200;

  task automatic bursty(bit [7:0] set, int permille, int entries_per_burst);
    int target;
    string name;
    start_channel(set);
    rate_permille = permille;
    burst_bytes = 16 * slots * entries_per_burst;
    while (tx_cm_cur[0] == '0)
      step(1'b0);
    client_on = 1'b1;
    measure_from = cycle;
    settle_from = cycle + longint'(BURST_SETTLE_PERIODS) * PERIOD;
    run_periods(BURST_PERIODS, 1'b0);
    target = (PSERVER * rate_permille) / 1000;
    name = $sformatf("bursts of %0d entries", entries_per_burst);
    cases++;
    $display("%s: n = %0d at %0d per mille (Cm %0d): %0d zero bytes after period %0d, settled Cm %0d to %0d, fill %0d to %0d entries at the closes",
             name, slots, rate_permille, target, settled_zero_bytes, BURST_SETTLE_PERIODS, cm_low, cm_high,
             fill_low, fill_high);
    $display("%s: Cm from the start:%s", name, cm_trace);
    if (settled_zero_bytes != 0) begin
      $display("ERROR %s: the store ran empty once settled, %0d zero bytes", name, settled_zero_bytes);
      errors++;
    end
    if (cm_low < target - BURST_TOLERANCE || cm_high > target + BURST_TOLERANCE) begin
      $display("ERROR %s: Cm %0d to %0d once settled, the client runs at %0d", name, cm_low, cm_high, target);
      errors++;
    end
  endtask

  initial begin
    scan_en = 1'b0;
    fill_shift = 4'(GAIN_SHIFT);
    for (int c = 0; c < CHANNELS; c++)
      nominal_cm[c] = 14'(PSERVER);
    errors = 0;
    cases = 0;

    // the cases of the fault: slots 2 and 5 at 80%, the client eight periods after the map
    late_start(8'b0010_0100, 800, 8, 0);
    // one to eight slots at 50% to 95%, the client starting early in a period or just before a
    // window close, so that the first window holds it only briefly
    late_start(8'b0000_0001, 500, 5, 3000);
    late_start(8'b0001_0010, 900, 6, CLOSE_CYCLE - 300);
    late_start(8'b0100_1001, 700, 5, CLOSE_CYCLE - 150);
    late_start(8'b1111_0000, 600, 7, 100);
    late_start(8'b0111_1100, 950, 5, CLOSE_CYCLE - 250);
    late_start(8'b1111_1111, 500, 5, CLOSE_CYCLE + 100);
    late_start(8'b1011_1111, 950, 6, 5000);
    // a client of every slot pauses for one period, from two places in the period
    pause(8'b1111_1111, 800, 100);
    pause(8'b1111_1111, 800, CLOSE_CYCLE + 200);
    pause(8'b0010_0100, 600, 3000);
    // bursty clients on one to eight slots, at 50% to 90%, with swings of 7 to 12 entries a slot
    bursty(8'b0011_1110, 595, 10);
    bursty(8'b0000_1000, 500, 7);
    bursty(8'b1111_1111, 900, 12);
    bursty(8'b0100_1001, 750, 9);
    bursty(8'b1000_0010, 850, 12);
    bursty(8'b0111_1011, 650, 8);

    $display("cm held check: %0d cases, %0d errors", cases, errors);
    if (errors == 0)
      $display("cm held check: PASS");
    else begin
      $display("cm held check: FAIL");
      $fatal(1, "cm held check failed");
    end
    $finish;
  end

endmodule
