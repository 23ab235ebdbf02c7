module gmp_cm_gen
  import gmp_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [CHANNELS-1:0]       accepted,
  input  logic [CHANNELS-1:0]       store_full,
  input  logic [CHANNELS-1:0][1:0]  stuff_words,
  input  logic                      window_close,
  input  logic                      boundary,
  input  slot_map_t                 map_cm,
  input  logic                      take,
  input  logic [CHANNELS-1:0]       start_mask,
  input  logic [7:0][5:0]           map_write_ptr,
  input  logic [7:0][5:0]           map_read_ptr,
  input  logic [CHANNELS-1:0][13:0] nominal_cm,
  input  logic [3:0]                fill_shift,
  output logic [CHANNELS-1:0][13:0] tx_cm_cur,
  output logic [CHANNELS-1:0][13:0] tx_cm_sent,
  output logic [CHANNELS-1:0][13:0] tx_cm_following
);

  // accepted words in the count window, at most 952n drained plus the
  // region's 32n, so 13 bits hold them
  logic [CHANNELS-1:0][12:0] word_count_q;
  logic [CHANNELS-1:0][12:0] window_words_q;

  // stuff GMP words that the channel sent in the window in cycles in which its
  // ready was held low by its store fill. A client held back delivers no more
  // than the line drains, so B alone does not show its rate; n bytes for each
  // such stuff word are the bytes that the channel could have carried. At most
  // 2 * 7616 in a window, so 14 bits hold them; the count saturates all the same.
  // They count only in a window at the limit in every cycle that follows
  // another such window, and in the window after two or more of them, in which
  // the client is freed. A client that reaches the limit in its own bursts is not
  // held back for two whole windows, so it gets no such bytes.
  logic [CHANNELS-1:0][13:0] held_q;
  logic [CHANNELS-1:0][13:0] window_held_q;
  logic [CHANNELS-1:0]       whole_q;
  logic [CHANNELS-1:0]       whole_last_q;
  logic [CHANNELS-1:0]       whole_before_q;
  logic [CHANNELS-1:0]       held_counts;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : channel_count
    logic        count_clk;
    logic [12:0] count_value_q;

    gmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (window_close || (accepted[channel] && (count_value_q != 13'h1fff))),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_value_q <= '0;
      end else if (window_close) begin
        count_value_q <= {12'b0, accepted[channel]};
      end else begin
        count_value_q <= count_value_q + 13'd1;
      end
    end

    assign word_count_q[channel] = count_value_q;

    logic        held_clk;
    logic [1:0]  held_stuff;
    logic [13:0] held_value_q;

    assign held_stuff = store_full[channel] ? stuff_words[channel] : 2'd0;

    gmp_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (window_close || ((held_stuff != 2'd0) && (held_value_q[13:1] != 13'h1fff))),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_value_q <= '0;
      end else if (window_close) begin
        held_value_q <= {12'b0, held_stuff};
      end else begin
        held_value_q <= held_value_q + {12'b0, held_stuff};
      end
    end

    // 1 while the store has been at the limit in every cycle of the window so
    // far, the close cycle included
    logic whole_clk;
    logic whole_value_q;

    gmp_clock_gate u_whole_gate (
      .clk         (clk),
      .enable      (window_close || (whole_value_q && !store_full[channel])),
      .test_enable (scan_en),
      .gated_clk   (whole_clk)
    );

    always_ff @(posedge whole_clk or negedge rst_n) begin
      if (!rst_n) begin
        whole_value_q <= 1'b0;
      end else begin
        whole_value_q <= store_full[channel];
      end
    end

    assign whole_q[channel] = whole_value_q;
    assign held_counts[channel] = whole_last_q[channel] && (whole_value_q || whole_before_q[channel]);
    assign held_q[channel] = held_counts[channel] ? held_value_q : 14'd0;
  end

  // state at the close
  // map_cm, take and start_mask are only valid in the close cycle, and the
  // close uses the fill and gains of its own cycle, so all are held here.
  slot_map_t           map_q;
  logic [7:0][5:0]     fill_q;
  logic [3:0]          shift_q;
  logic [CHANNELS-1:0] has_slots;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      has_slots[channel] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (map_cm[slot] == {1'b1, 3'(channel)}) begin
          has_slots[channel] = 1'b1;
        end
      end
    end
  end

  logic close_clk;

  gmp_clock_gate u_close_gate (
    .clk         (clk),
    .enable      (window_close),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_words_q <= '0;
      window_held_q <= '0;
      whole_last_q <= '0;
      whole_before_q <= '0;
      map_q <= '0;
      fill_q <= '0;
      shift_q <= '0;
    end else begin
      window_words_q <= word_count_q;
      window_held_q <= held_q;
      whole_last_q <= whole_q;
      whole_before_q <= whole_last_q;
      map_q <= map_cm;
      shift_q <= fill_shift;
      for (int slot = 0; slot < SLOTS; slot++) begin
        fill_q[slot] <= map_write_ptr[slot] - map_read_ptr[slot];
      end
    end
  end

  // channel start
  // A changed channel gets Cm = 0 at the close of the take and its nominal Cm
  // with R = 0 at the next three. Only the fourth close after the take counts
  // a window that lies wholly after B3, when the channel first sends data;
  // earlier windows hold the stuff-only period and the store's first fill, and
  // a rule started on them drops Cm far below the client rate and oscillates.
  // Neither case needs the divider, so both are settled in the close cycle.
  logic [CHANNELS-1:0]       rule_q;
  logic [CHANNELS-1:0][17:0] residual_q;
  logic [CHANNELS-1:0][13:0] computed_q;
  logic                      divide_done;
  logic [2:0]                channel_q;
  logic [13:0]               divide_cm;
  logic [17:0]               divide_residual;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : channel_result
    logic        result_clk;
    logic [1:0]  nominal_left_q;
    logic        rule_value_q;
    logic [17:0] residual_value_q;
    logic [13:0] computed_value_q;

    gmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (window_close || (divide_done && (int'(channel_q) == channel))),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
      if (!rst_n) begin
        nominal_left_q <= '0;
        rule_value_q <= 1'b0;
        residual_value_q <= '0;
        computed_value_q <= '0;
      end else if (window_close) begin
        rule_value_q <= 1'b0;
        if (take && start_mask[channel]) begin
          nominal_left_q <= 2'd3;
          computed_value_q <= '0;
          residual_value_q <= '0;
        end else if (!has_slots[channel]) begin
          nominal_left_q <= '0;
          computed_value_q <= '0;
          residual_value_q <= '0;
        end else if (nominal_left_q != 2'd0) begin
          nominal_left_q <= nominal_left_q - 2'd1;
          computed_value_q <= (nominal_cm[channel] > 14'(PSERVER)) ? 14'(PSERVER) : nominal_cm[channel];
          residual_value_q <= '0;
        end else begin
          rule_value_q <= 1'b1;
        end
      end else begin
        computed_value_q <= divide_cm;
        residual_value_q <= divide_residual;
        rule_value_q <= 1'b0;
      end
    end

    assign rule_q[channel] = rule_value_q;
    assign residual_q[channel] = residual_value_q;
    assign computed_q[channel] = computed_value_q;
  end

  // sequencer
  // One channel at a time: gather its state, form the new R in two steps,
  // clamp it, then 15 steps of a restoring division by n give Cm. A pass takes
  // about 160 cycles, well inside the 952 words before the boundary.
  logic        busy_q;
  logic [4:0]  step_q;
  logic [2:0]  lowest_slot;
  logic [3:0]  channel_slots;
  logic        channel_rule;
  logic [17:0] residual_now;
  logic [12:0] words_now;
  logic [13:0] held_now;

  always_comb begin
    channel_slots = '0;
    lowest_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (map_q[slot] == {1'b1, channel_q}) begin
        channel_slots = channel_slots + 4'd1;
        lowest_slot = 3'(slot);
      end
    end
    channel_rule = 1'b0;
    residual_now = '0;
    words_now = '0;
    held_now = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (int'(channel_q) == channel) begin
        channel_rule = rule_q[channel];
        residual_now = residual_q[channel];
        words_now = window_words_q[channel];
        held_now = window_held_q[channel];
      end
    end
  end

  // step 0: the channel's state
  logic [17:0] gathered_residual_q;
  logic [12:0] gathered_words_q;
  logic [13:0] gathered_held_q;
  logic [5:0]  gathered_fill_q;
  logic [3:0]  slots_q;
  logic        gather_clk;

  gmp_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (busy_q && !window_close && (step_q == 5'd0)),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk or negedge rst_n) begin
    if (!rst_n) begin
      gathered_residual_q <= '0;
      gathered_words_q <= '0;
      gathered_held_q <= '0;
      gathered_fill_q <= '0;
      slots_q <= '0;
    end else begin
      gathered_residual_q <= residual_now;
      gathered_words_q <= words_now;
      gathered_held_q <= held_now;
      gathered_fill_q <= fill_q[lowest_slot];
      slots_q <= channel_slots;
    end
  end

  // step 1: (F - 256n) >>> G, F = fill * 16n
  logic signed [6:0]  fill_error;
  logic signed [13:0] error;
  logic signed [13:0] error_q;

  assign fill_error = $signed({1'b0, gathered_fill_q}) - 7'sd16;
  assign error = ((14'(fill_error) * $signed({10'b0, slots_q})) <<< 4) >>> shift_q;

  // step 1 also: n bytes for each held stuff word
  logic [17:0] held_bytes;
  logic [17:0] held_bytes_q;

  assign held_bytes = 18'(gathered_held_q) * 18'(slots_q);

  // step 2: R + B + the held bytes + the shifted error
  logic signed [22:0] sum;
  logic signed [22:0] sum_q;

  assign sum = $signed({5'b0, gathered_residual_q}) + $signed({6'b0, gathered_words_q, 4'b0})
             + $signed({5'b0, held_bytes_q}) + 23'(error_q);

  // step 3: clamp to [0, 2 Pserver n], then divide
  logic [17:0] ceiling;
  logic [17:0] capacity;
  logic [17:0] clamped;

  assign capacity = 18'(PSERVER) * 18'(slots_q);
  assign ceiling = {capacity[16:0], 1'b0};

  always_comb begin
    if (sum_q < 0) begin
      clamped = '0;
    end else if (sum_q > $signed({5'b0, ceiling})) begin
      clamped = ceiling;
    end else begin
      clamped = sum_q[17:0];
    end
  end

  logic        over_q;
  logic [17:0] remainder_q;
  logic [17:0] divisor_q;
  logic [12:0] quotient_q;
  logic        sequencer_clk;

  // clocked from the close to the end of the pass
  gmp_clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (window_close || busy_q),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      channel_q <= '0;
      step_q <= '0;
      error_q <= '0;
      held_bytes_q <= '0;
      sum_q <= '0;
      over_q <= 1'b0;
      remainder_q <= '0;
      divisor_q <= '0;
      quotient_q <= '0;
    end else if (window_close) begin
      busy_q <= 1'b1;
      channel_q <= '0;
      step_q <= '0;
    end else begin
      step_q <= step_q + 5'd1;
      case (step_q)
        5'd0: begin
          if (!channel_rule || (channel_slots == 4'd0)) begin
            step_q <= '0;
            if (int'(channel_q) == CHANNELS - 1) begin
              busy_q <= 1'b0;
            end else begin
              channel_q <= channel_q + 3'd1;
            end
          end
        end
        5'd1: begin
          error_q <= error;
          held_bytes_q <= held_bytes;
        end
        5'd2: begin
          sum_q <= sum;
        end
        5'd3: begin
          over_q <= clamped >= capacity + 18'(slots_q);
          remainder_q <= clamped;
          divisor_q <= {slots_q, 14'b0};
          quotient_q <= '0;
        end
        default: begin
          if (remainder_q >= divisor_q) begin
            remainder_q <= remainder_q - divisor_q;
            quotient_q <= {quotient_q[11:0], 1'b1};
          end else begin
            quotient_q <= {quotient_q[11:0], 1'b0};
          end
          divisor_q <= divisor_q >> 1;
          if (step_q == 5'd18) begin
            step_q <= '0;
            if (int'(channel_q) == CHANNELS - 1) begin
              busy_q <= 1'b0;
            end else begin
              channel_q <= channel_q + 3'd1;
            end
          end
        end
      endcase
    end
  end

  // the last division step is taken in the same cycle as the result; a
  // quotient above Pserver was flagged when the division was loaded. a
  // clamped Cm carries only n - 1 of R, because the whole excess would wind R
  // up to Pserver n at full rate and hold Cm at Pserver long after the client
  // slows.
  logic [17:0] last_remainder;
  logic [13:0] quotient_last;

  always_comb begin
    last_remainder = remainder_q;
    quotient_last = {quotient_q, 1'b0};
    if (remainder_q >= divisor_q) begin
      last_remainder = remainder_q - divisor_q;
      quotient_last = {quotient_q, 1'b1};
    end
    divide_done = busy_q && (step_q == 5'd18);
    if (over_q) begin
      divide_cm = 14'(PSERVER);
      divide_residual = 18'(slots_q) - 18'd1;
    end else begin
      divide_cm = quotient_last;
      divide_residual = last_remainder;
    end
  end

  // period boundary
  logic boundary_clk;

  gmp_clock_gate u_boundary_gate (
    .clk         (clk),
    .enable      (boundary),
    .test_enable (scan_en),
    .gated_clk   (boundary_clk)
  );

  always_ff @(posedge boundary_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_cm_cur <= '0;
      tx_cm_sent <= '0;
    end else begin
      tx_cm_cur <= tx_cm_sent;
      tx_cm_sent <= computed_q;
    end
  end

  // the next period's sent Cm, complete about 160 cycles after the window close
  assign tx_cm_following = computed_q;

endmodule
