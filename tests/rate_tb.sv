`timescale 1ns/1ps

// A second bench of the top, at the ports only, for the two rate loops that the main bench does not
// drive off their steady state:
//
// +test=late_client  Six channels, each with a constant-rate client (50% to 95% of its full rate)
//                    on slot map a or, with +map=b or +map=r0 to +map=r7, another (see the maps)
//                    that starts after the rule has taken its Cm to 0, pauses for one period and
//                    resumes. A client is held back when it has a word due and its ready bit is 0.
//                    Each time, it must be free within 4 1/4 periods of its first held cycle, and 13
//                    and 14 periods after it resumed TX_CM must lie within 32 of its rate (interface
//                    specification, Cm).
// +test=line_paced   Six channels looped back on a line valid on 4 of every 7 cycles, one greedy
//                    and five with clients at 55% to 95%, with kp_shift and ki_shift at 15: each
//                    channel must send n·Cm/16 words in each line period within 2, Cm being its
//                    receive Cm of that period (interface specification, Client buses, Output).
module rate_tb;

  localparam int CHANNELS = 6;
  localparam int PERIOD_WORDS = 7616;
  localparam int FRAME_WORDS = 952;
  localparam int PSERVER = 15232;
  localparam int LATENCY = 8;
  localparam int HELD_BOUND = 17 * PERIOD_WORDS / 4;
  localparam int CLIENT_WORDS = 3;

  localparam bit [7:0] ADDR_SLOT_MAP0 = 8'h01;
  localparam bit [7:0] ADDR_SLOT_MAP1 = 8'h02;
  localparam bit [7:0] ADDR_GAINS = 8'h04;
  localparam bit [7:0] ADDR_TX_CM = 8'h10;
  localparam bit [7:0] ADDR_RX_CM = 8'h18;

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         client_in_valid;
  logic [2:0]   client_in_chan;
  logic [127:0] client_in_data;
  logic [7:0]   client_in_ready;
  logic         client_out_valid;
  logic [2:0]   client_out_chan;
  logic [127:0] client_out_data;
  logic         client_out_ready;
  logic         line_tx_valid;
  logic         line_tx_frame;
  logic         line_tx_mframe;
  logic [127:0] line_tx_data;
  logic [47:0]  line_tx_oh;
  logic         line_rx_valid;
  logic         line_rx_frame;
  logic         line_rx_mframe;
  logic [127:0] line_rx_data;
  logic [47:0]  line_rx_oh;
  logic [143:0] pass_in;
  logic [143:0] pass_out;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  sado_gmp dut (.*);

  real clk_period = 7.272;
  string test_name = "late_client";
  int errors = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #20 ring_clk = ~ring_clk;
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR %s", text);
  endfunction

  // ring master: one request at a time, the response within 16 ring_clk cycles
  task automatic ring_access(bit write, bit [7:0] address, bit [15:0] data, output bit [15:0] value);
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {write, 7'd0, address};
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while (!ring_out_valid) begin
      @(negedge ring_clk);
      if (++waited > 20) begin
        fail($sformatf("no ring response to address %h", address));
        value = '0;
        return;
      end
    end
    if (ring_out_data[14:13] != 2'd0)
      fail($sformatf("ring status %0d at address %h", ring_out_data[14:13], address));
    @(negedge ring_clk);
    value = ring_out_data;
  endtask

  task automatic reg_write(bit [7:0] address, bit [15:0] data);
    bit [15:0] ignored;
    ring_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(bit [7:0] address, output bit [15:0] value);
    ring_access(1'b0, address, 16'h0000, value);
  endtask

  // the line: a transmit framer valid on valid_of of every valid_in cycles, looped back with the
  // block's latency of 8 cycles
  bit line_running = 1'b0;
  int valid_of = 4;
  int valid_in = 7;
  longint cycle = 0;
  int tx_word = 0;
  int tx_period = 0;
  // a request sampled at edge m has its word from edge m + 8 on, which the receive side samples at
  // edge m + 9, so the strobes pass 9 registers
  logic [LATENCY:0]   delay_valid;
  logic [LATENCY:0]   delay_frame;
  logic [LATENCY:0]   delay_mframe;
  // a framer sends the JC of frame f that the block gives from word 714 of frame f - 1 to word 713
  // of frame f, and hands them back on word 714 of frame f: the loop takes them on word 713
  logic [LATENCY:0]   delay_jc;
  logic [47:0]        jc_held;
  logic               line_tx_jc;

  // clients: slots and rates (bytes a slot a period), a word falls due at the rate and waits
  int slots [CHANNELS];
  int rate [CHANNELS];
  bit greedy [CHANNELS];
  bit running [CHANNELS];
  longint credit [CHANNELS];
  int due [CHANNELS];
  longint lost [CHANNELS];
  longint first_held [CHANNELS];
  longint last_held [CHANNELS];
  int last_chosen = 0;
  int words_in [CHANNELS];
  int words_out [CHANNELS];

  function automatic bit [31:0] map_of(int owner [8]);
    bit [31:0] map = '0;
    for (int s = 0; s < 8; s++)
      if (owner[s] >= 0)
        map[4 * s +: 4] = {1'b1, 3'(owner[s])};
    return map;
  endfunction

  task automatic write_map(int owner [8]);
    bit [31:0] map = map_of(owner);
    for (int c = 0; c < CHANNELS; c++)
      slots[c] = 0;
    for (int s = 0; s < 8; s++)
      if (owner[s] >= 0)
        slots[owner[s]]++;
    reg_write(ADDR_SLOT_MAP0, map[15:0]);
    reg_write(ADDR_SLOT_MAP1, map[31:16]);
  endtask

  always @(negedge clk) begin
    bit valid;
    int chosen;
    if (rst_n && line_running) begin
      // transmit requests
      valid = ((cycle * valid_of) % valid_in) < valid_of;
      line_tx_valid <= valid;
      line_tx_frame <= valid && (tx_word % FRAME_WORDS == 0);
      line_tx_mframe <= valid && (tx_word == 0);
      line_tx_jc <= valid && (tx_word % FRAME_WORDS == 713);
      if (valid) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (!running[c] || slots[c] == 0 || greedy[c])
            continue;
          credit[c] += longint'(rate[c]) * slots[c];
          while (credit[c] >= 16 * PERIOD_WORDS) begin
            credit[c] -= 16 * PERIOD_WORDS;
            if (due[c] < CLIENT_WORDS)
              due[c]++;
            else
              lost[c]++;
          end
        end
        tx_word++;
        if (tx_word == PERIOD_WORDS) begin
          tx_word = 0;
          tx_period++;
        end
      end
      // client input: a word of a channel that has one and whose ready bit is 1
      chosen = -1;
      for (int i = 1; i <= CHANNELS; i++) begin
        int c;
        c = (last_chosen + i) % CHANNELS;
        if (running[c] && slots[c] != 0 && (greedy[c] || due[c] > 0) && client_in_ready[c] && chosen < 0)
          chosen = c;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (running[c] && !greedy[c] && due[c] > 0 && !client_in_ready[c]) begin
          if (first_held[c] < 0)
            first_held[c] = cycle;
          last_held[c] = cycle;
        end
      end
      if (chosen >= 0) begin
        client_in_valid <= 1'b1;
        client_in_chan <= 3'(chosen);
        client_in_data <= {4{32'(words_in[chosen])}};
        words_in[chosen]++;
        if (!greedy[chosen])
          due[chosen]--;
        last_chosen = chosen;
      end else begin
        client_in_valid <= 1'b0;
      end
      cycle++;
    end
  end

  // the loop back and the output
  always @(posedge clk) begin
    delay_valid <= {delay_valid[LATENCY-1:0], line_tx_valid};
    delay_frame <= {delay_frame[LATENCY-1:0], line_tx_frame};
    delay_mframe <= {delay_mframe[LATENCY-1:0], line_tx_mframe};
    delay_jc <= {delay_jc[LATENCY-1:0], line_tx_jc};
    if (delay_jc[LATENCY])
      jc_held <= line_tx_oh;
    if (client_out_valid && client_out_ready && client_out_chan < CHANNELS)
      words_out[client_out_chan]++;
  end

  assign line_rx_valid = delay_valid[LATENCY];
  assign line_rx_frame = delay_frame[LATENCY];
  assign line_rx_mframe = delay_mframe[LATENCY];
  assign line_rx_data = line_tx_data;
  assign line_rx_oh = jc_held;

  task automatic wait_period(int period);
    while (tx_period < period)
      @(negedge clk);
  endtask

  task automatic wait_word(int period, int word);
    while (tx_period < period || (tx_period == period && tx_word < word))
      @(negedge clk);
  endtask

  // every held episode of every channel since the last call must end within the bound
  task automatic check_held(string when);
    for (int c = 0; c < CHANNELS; c++) begin
      if (first_held[c] < 0) begin
        $display("%s: channel %0d (n = %0d, %0d) never held back", when, c, slots[c], rate[c]);
      end else begin
        $display("%s: channel %0d (n = %0d, %0d) held back from cycle %0d to %0d, %0d words lost", when, c,
                 slots[c], rate[c], first_held[c], last_held[c], lost[c]);
        if (last_held[c] - first_held[c] >= HELD_BOUND)
          fail($sformatf("channel %0d held back for %0d cycles, bound %0d", c, last_held[c] - first_held[c],
                         HELD_BOUND));
      end
      first_held[c] = -1;
      last_held[c] = -1;
    end
  endtask

  // map a leaves slots 0, 1, 3 and 7 alone in their channels and map b slots 2, 4, 5 and 6; map rK
  // (K of 0 to 7) puts channel c alone on slot (c + K) mod 8 and leaves two slots unmapped, so that
  // between r0 and r7 the ready limit of every slot decides the held flag of every channel once
  task automatic run_late_client();
    int owner [8] = '{1, 2, 0, 3, 4, 0, 4, 5};
    int percent [CHANNELS] = '{80, 50, 90, 70, 60, 95};
    string map_name = "a";
    bit [15:0] value;
    valid_of = 1;
    valid_in = 1;
    void'($value$plusargs("map=%s", map_name));
    if (map_name == "b")
      owner = '{0, 0, 2, 1, 3, 4, 5, 1};
    else if (map_name.len() == 2 && map_name[0] == "r" && map_name[1] >= "0" && map_name[1] <= "7")
      for (int s = 0; s < 8; s++)
        owner[s] = (s - (map_name[1] - "0") + 8) % 8 < CHANNELS ? (s - (map_name[1] - "0") + 8) % 8 : -1;
    else if (map_name != "a")
      fail($sformatf("unknown slot map %s", map_name));
    write_map(owner);
    for (int c = 0; c < CHANNELS; c++)
      rate[c] = PSERVER * percent[c] / 100;
    // the rule takes each Cm to 0 from period 6, with no client; the clients start in period 7
    for (int c = 0; c < CHANNELS; c++) begin
      wait_word(7, c * 1200);
      running[c] = 1'b1;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      wait_word(14, c * 1200 + 100);
      running[c] = 1'b0;
      due[c] = 0;
    end
    check_held("start");
    for (int c = 0; c < CHANNELS; c++) begin
      wait_word(15, c * 1200 + 100);
      running[c] = 1'b1;
    end
    wait_period(23);
    check_held("pause");
    for (int period = 28; period <= 29; period++) begin
      wait_word(period, 2 * FRAME_WORDS);
      for (int c = 0; c < CHANNELS; c++) begin
        reg_read(ADDR_TX_CM + 8'(c), value);
        $display("period %0d: channel %0d TX_CM %0d, client rate %0d", period, c, value, rate[c]);
        if (int'(value) < rate[c] - 32 || int'(value) > rate[c] + 32)
          fail($sformatf("channel %0d TX_CM %0d in period %0d, the client runs at %0d", c, value, period,
                         rate[c]));
      end
    end
    check_held("end");
  endtask

  task automatic run_line_paced();
    int owner [8] = '{1, 2, 0, 3, 4, 0, 4, 5};
    int percent [CHANNELS] = '{55, 85, 65, 75, 95, 100};
    bit [15:0] value;
    int counted [CHANNELS];
    int cm [CHANNELS];
    void'($value$plusargs("valid_of=%d", valid_of));
    void'($value$plusargs("valid_in=%d", valid_in));
    reg_write(ADDR_GAINS, 16'h0FF2);
    write_map(owner);
    // channel 5 greedy, at Pserver; the others with clients at 55% to 95% of their full rate
    for (int c = 0; c < CHANNELS; c++) begin
      greedy[c] = c == 5;
      rate[c] = PSERVER * percent[c] / 100;
      running[c] = 1'b1;
    end
    // receive periods begin 8 cycles after the transmit ones; count each channel's output words
    // over the receive periods 7 to 9, with the receive Cm read in each
    for (int period = 6; period <= 9; period++) begin
      wait_word(period, 0);
      repeat (LATENCY + 2) @(negedge clk);
      for (int c = 0; c < CHANNELS; c++) begin
        if (period > 6) begin
          real expected;
          expected = real'(slots[c] * cm[c]) / 16.0;
          $display("receive period %0d: channel %0d (n = %0d, Cm %0d) sent %0d words, n*Cm/16 = %.1f",
                   period - 1, c, slots[c], cm[c], words_out[c] - counted[c], expected);
          if (real'(words_out[c] - counted[c]) < expected - 2.0 || real'(words_out[c] - counted[c]) > expected + 2.0)
            fail($sformatf("channel %0d sent %0d words in a line period, n*Cm/16 = %.1f", c,
                           words_out[c] - counted[c], expected));
        end
        counted[c] = words_out[c];
      end
      for (int c = 0; c < CHANNELS; c++) begin
        reg_read(ADDR_RX_CM + 8'(c), value);
        cm[c] = int'(value);
      end
    end
  endtask

  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    client_in_valid = 1'b0;
    client_in_chan = '0;
    client_in_data = '0;
    client_out_ready = 1'b1;
    line_tx_valid = 1'b0;
    line_tx_frame = 1'b0;
    line_tx_mframe = 1'b0;
    pass_in = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    delay_valid = '0;
    delay_frame = '0;
    delay_mframe = '0;
    delay_jc = '0;
    jc_held = '0;
    line_tx_jc = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      slots[c] = 0;
      rate[c] = 0;
      greedy[c] = 1'b0;
      running[c] = 1'b0;
      credit[c] = 0;
      due[c] = 0;
      lost[c] = 0;
      first_held[c] = -1;
      last_held[c] = -1;
      words_in[c] = 0;
      words_out[c] = 0;
    end
    // The simulator resets a flop only on its reset's falling edge, and a synchronizer that starts at 0
    // gives no edge. Each pin is asserted, released for two edges of its clock, which sets the
    // synchronizer, and asserted again before a third, so that the whole domain sees the edge.
    #0.5;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (2) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (2) @(posedge clk);
        #1 rst_n = 1'b0;
      end
      begin
        repeat (2) @(posedge ring_clk);
        #1 ring_rst_n = 1'b1;
        repeat (2) @(posedge ring_clk);
        #1 ring_rst_n = 1'b0;
      end
    join
    repeat (4) @(posedge ring_clk);
    #1 ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    line_running = 1'b1;

    fork
      begin
        #(real'(40 * PERIOD_WORDS) * 2.0 * clk_period);
        $display("BENCH FAIL watchdog: %s still running", test_name);
        $finish;
      end
    join_none

    if (test_name == "late_client")
      run_late_client();
    else if (test_name == "line_paced")
      run_line_paced();
    else
      fail($sformatf("no test named %s", test_name));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
