`timescale 1ns/1ps

module dpll_detector_tb;
  import gmp_pkg::*;

  localparam real CLK_PERIOD = 7.272;
  localparam int CHANNELS = 6;
  localparam int CHANNEL = 0;
  localparam int SLOTS_USED = 7;
  localparam int RESIDUAL = 3;
  localparam int NOMINAL = 12000;
  localparam int CYCLES = 110000;
  localparam int SETTLE = 64;

  // 0.50001 words a cycle, in 2^-24 words
  localparam longint INCREMENT = 64'd8388776;

  localparam longint UNIT = 64'd1 << 24;

  // the byte fill is 14 bits and nothing refills it here, so it wraps every 1024 words
  localparam longint FILL_WRAP = 64'd16384;

  logic                      clk;
  logic                      rst_n;
  logic                      scan_en;
  logic [CHANNELS-1:0][13:0] rx_cm_cur;
  logic [CHANNELS-1:0][3:0]  map_sizes;
  logic [CHANNELS-1:0]       restart_mask;
  logic [CHANNELS-1:0][9:0]  demap_fill;
  logic                      word_valid;
  logic [CHANNELS-1:0][1:0]  taken_words;
  logic [CHANNELS-1:0]       skip_event;
  logic [CHANNELS-1:0][2:0]  rx_cnd;
  logic [3:0]                kp_shift;
  logic [3:0]                ki_shift;
  logic [CHANNELS-1:0]       read_request;

  gmp_dpll #(
    .CHANNELS (CHANNELS)
  ) dut (.*);

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  // data count tied off, word fill at half so the channel starts and never runs dry
  initial begin
    scan_en = 1'b0;
    restart_mask = '0;
    taken_words = '0;
    skip_event = '0;
    kp_shift = 4'd4;
    ki_shift = 4'd4;
    rx_cm_cur = '0;
    rx_cm_cur[CHANNEL] = 14'(NOMINAL);
    rx_cnd = '0;
    rx_cnd[CHANNEL] = 3'(RESIDUAL);
    demap_fill = '0;
    demap_fill[CHANNEL] = 10'(16 * SLOTS_USED);
    // a line valid on every cycle, so that the held increment is added in every cycle
    word_valid = 1'b1;
    map_sizes = '0;
    map_sizes[CHANNEL] = 4'(SLOTS_USED);
  end

  // the loop would pull the NCO off a falling fill, so its increment is held
  initial begin
    force dut.channel_context[CHANNEL].increment_value_q = 25'(INCREMENT);
  end

  // error of each visit against the NCO's count of words, in 2^-24 bytes
  longint cycle;
  longint visits;
  longint overflows;
  longint first_read;
  longint residual;
  longint first_residual;
  longint low;
  longint high;
  int wraps;
  int errors;
  real span;

  function automatic longint abs_difference(longint a, longint b);
    return (a > b) ? a - b : b - a;
  endfunction

  initial begin
    cycle = 0;
    visits = 0;
    overflows = 0;
    wraps = 0;
    errors = 0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    while (cycle < CYCLES) begin
      @(posedge clk);
      #1;
      cycle++;
      if (read_request[CHANNEL]) begin
        if (overflows == 0)
          first_read = cycle;
        overflows++;
      end
      // with nothing counted in, the error falls by the bytes that the NCO has read, so adding them
      // back leaves only how far apart the terms were sampled
      if (cycle > SETTLE && dut.scale_valid_q && dut.scale_select_q[CHANNEL]) begin
        residual = longint'($signed(dut.scale_byte_error_q)) * UNIT + 16 * INCREMENT * cycle;
        if (visits == 0)
          first_residual = residual;
        residual -= wraps * FILL_WRAP * UNIT;
        if (residual - first_residual > FILL_WRAP * UNIT / 2) begin
          residual -= FILL_WRAP * UNIT;
          wraps++;
        end
        if (visits == 0 || residual < low)
          low = residual;
        if (visits == 0 || residual > high)
          high = residual;
        visits++;
      end
    end

    span = real'(high - low) / real'(UNIT);
    $display("channel %0d: NCO at %.6f words a cycle, %0d words read in %0d cycles, %0d visits, byte fill wrapped %0d times",
             CHANNEL, real'(INCREMENT) / real'(UNIT), overflows, cycle - first_read + 1, visits, wraps);
    $display("detector error: %.4f bytes from its least to its greatest value about the NCO count", span);
    if (visits < CYCLES / CHANNELS - SETTLE) begin
      $display("ERROR only %0d visits of channel %0d", visits, CHANNEL);
      errors++;
    end
    if (overflows < 2 || abs_difference((overflows - 1) * UNIT, INCREMENT * (cycle - first_read)) > 2 * UNIT) begin
      $display("ERROR the NCO read %0d words in %0d cycles", overflows, cycle - first_read);
      errors++;
    end
    if (high - low >= UNIT) begin
      $display("ERROR detector error moved %.4f bytes, 1 or more", span);
      errors++;
    end
    if (errors == 0)
      $display("dpll check: PASS");
    else
      $error("dpll check: FAIL");
    $finish;
  end

endmodule
