module gmp_jc_check
  import gmp_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      jc_word,
  input  logic [2:0]                frame_index,
  input  logic [23:0]               overhead,
  input  slot_map_t                 map_next,
  input  logic                      boundary,
  input  logic [CHANNELS-1:0]       start_mask,
  input  logic [3:0][13:0]          pattern,
  output logic [CHANNELS-1:0][13:0] cm_cur,
  output logic [CHANNELS-1:0][13:0] cm_next,
  output logic [CHANNELS-1:0][13:0] cm_double_next,
  output logic [CHANNELS-1:0]       hunt,
  output logic [CHANNELS-1:0]       next_changed,
  output logic [CHANNELS-1:0]       jc_error_event
);

  localparam logic [2:0] STEP_NONE = 3'b000;
  localparam logic [2:0] STEP_UP_ONE = 3'b001;
  localparam logic [2:0] STEP_UP_TWO = 3'b010;
  localparam logic [2:0] STEP_DOWN_ONE = 3'b111;
  localparam logic [2:0] STEP_DOWN_TWO = 3'b110;

  logic [7:0]          highest;
  logic [2:0]          channel;
  logic                check;
  logic                pass;
  logic [CHANNELS-1:0] starting_q;
  logic [CHANNELS-1:0] commit;
  logic [CHANNELS-1:0] clear;
  logic [CHANNELS-1:0] state_clk;
  logic                cur_clk;

  // highest slot of each channel in the next-period map
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      highest[slot] = map_next[slot][3];
      for (int above = slot + 1; above < SLOTS; above++) begin
        if (map_next[above] == map_next[slot]) begin
          highest[slot] = 1'b0;
        end
      end
    end
  end

  // pattern copy, taken at the boundary for the blocks of the period it starts
  logic             copy_clk;
  logic [3:0][13:0] pattern_q;

  gmp_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (!rst_n || boundary),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_q <= '0;
    end else begin
      pattern_q <= pattern;
    end
  end

  // jc1, jc2 and the syndrome of jc1 to jc3, registered before the word's map is known
  logic [15:0] block_q;
  logic [7:0]  syndrome_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_q <= '0;
      syndrome_q <= '0;
    end else begin
      block_q <= overhead[23:8];
      syndrome_q <= crc8_jc(overhead[23:8]) ^ overhead[7:0];
    end
  end

  // only the frame of the channel's highest slot carries its block
  assign channel = map_next[frame_index][2:0];
  assign check = jc_word && highest[frame_index];
  assign pass = syndrome_q == 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jc_error_event <= '0;
    end else begin
      for (int index = 0; index < CHANNELS; index++) begin
        jc_error_event[index] <= check && !pass && (channel == 3'(index));
      end
    end
  end

  // count state of the frame's channel, selected ahead of its block and steady until the write
  logic [7:0][13:0]               next_by_channel;
  logic [7:0]                     hunt_by_channel;
  logic [7:0]                     held_by_channel;
  logic [7:0][1:0][13:0]          candidate_by_channel;
  logic [CHANNELS-1:0]            held;
  logic [CHANNELS-1:0][1:0][13:0] candidate;
  logic [13:0]                    next_q;
  logic                           hunt_q;
  logic                           held_q;
  logic [1:0][13:0]               candidate_q;

  always_comb begin
    next_by_channel = '0;
    hunt_by_channel = '0;
    held_by_channel = '0;
    candidate_by_channel = '0;
    for (int index = 0; index < CHANNELS; index++) begin
      next_by_channel[index] = cm_next[index];
      hunt_by_channel[index] = hunt[index];
      held_by_channel[index] = held[index];
      candidate_by_channel[index] = candidate[index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_q <= '0;
      hunt_q <= 1'b1;
      held_q <= 1'b0;
      candidate_q <= '0;
    end else begin
      next_q <= next_by_channel[channel];
      hunt_q <= hunt_by_channel[channel];
      held_q <= held_by_channel[channel];
      candidate_q <= candidate_by_channel[channel];
    end
  end

  // step 1: compares
  // A failed block one bit away from a codeword is corrected through its syndrome. The code has distance 4,
  // so the corrected block is the only codeword within one bit, and it must equal exactly one expected block.
  logic [13:0]      value;
  logic             increment;
  logic             decrement;
  logic [13:0]      first_pattern;
  logic [13:0]      second_pattern;
  logic [15:0]      flip;
  logic             single;
  logic [15:0]      corrected;
  logic [4:0][15:0] expected;
  logic [4:0]       mend_match;
  logic [1:0]       pair_match;
  logic [3:0]       candidate_match;

  assign value = block_q[15:2];
  assign increment = block_q[1];
  assign decrement = block_q[0];
  assign first_pattern = increment ? pattern_q[0] : pattern_q[2];
  assign second_pattern = increment ? pattern_q[1] : pattern_q[3];

  always_comb begin
    flip = '0;
    single = 1'b0;
    for (int position = 0; position < 8; position++) begin
      if (syndrome_q == 8'(1 << position)) begin
        single = 1'b1;
      end
    end
    for (int position = 0; position < 16; position++) begin
      if (syndrome_q == crc8_jc(16'(1) << position)) begin
        single = 1'b1;
        flip[position] = 1'b1;
      end
    end
  end

  assign corrected = block_q ^ flip;
  assign expected[0] = {next_q, 2'b00};
  assign expected[1] = {next_q ^ pattern_q[0], 2'b10};
  assign expected[2] = {next_q ^ pattern_q[1], 2'b10};
  assign expected[3] = {next_q ^ pattern_q[2], 2'b01};
  assign expected[4] = {next_q ^ pattern_q[3], 2'b01};

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      mend_match[index] = single && (corrected == expected[index]);
    end
    pair_match[0] = value == (next_q ^ first_pattern);
    pair_match[1] = value == (next_q ^ second_pattern);
    candidate_match[0] = value == (candidate_q[0] ^ first_pattern);
    candidate_match[1] = value == (candidate_q[0] ^ second_pattern);
    candidate_match[2] = (value == (candidate_q[1] ^ first_pattern)) && (candidate_q[1] != candidate_q[0]);
    candidate_match[3] = (value == (candidate_q[1] ^ second_pattern)) && (candidate_q[1] != candidate_q[0]);
  end

  logic        compare_valid_q;
  logic [2:0]  compare_channel_q;
  logic        compare_pass_q;
  logic        compare_equal_q;
  logic        compare_increment_q;
  logic [13:0] compare_value_q;
  logic [4:0]  mend_match_q;
  logic [1:0]  pair_match_q;
  logic [3:0]  candidate_match_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid_q <= 1'b0;
      compare_channel_q <= '0;
      compare_pass_q <= 1'b0;
      compare_equal_q <= 1'b0;
      compare_increment_q <= 1'b0;
      compare_value_q <= '0;
      mend_match_q <= '0;
      pair_match_q <= '0;
      candidate_match_q <= '0;
    end else begin
      compare_valid_q <= check;
      compare_channel_q <= channel;
      compare_pass_q <= pass;
      compare_equal_q <= increment == decrement;
      compare_increment_q <= increment;
      compare_value_q <= value;
      mend_match_q <= mend_match;
      pair_match_q <= pair_match;
      candidate_match_q <= candidate_match;
    end
  end

  // step 2: outcome, as a base and a step
  logic [2:0]  first_step;
  logic [2:0]  second_step;
  logic [13:0] base;
  logic [2:0]  step;
  logic        hunt_after;
  logic        hold;

  assign first_step = compare_increment_q ? STEP_UP_ONE : STEP_DOWN_ONE;
  assign second_step = compare_increment_q ? STEP_UP_TWO : STEP_DOWN_TWO;

  always_comb begin
    base = next_q;
    step = STEP_NONE;
    hunt_after = hunt_q;
    hold = 1'b0;
    if (!compare_pass_q) begin
      if (!hunt_q) begin
        case (mend_match_q)
          5'b00001: step = STEP_NONE;
          5'b00010: step = STEP_UP_ONE;
          5'b00100: step = STEP_UP_TWO;
          5'b01000: step = STEP_DOWN_ONE;
          5'b10000: step = STEP_DOWN_TWO;
          default: hunt_after = 1'b1;
        endcase
      end
    end else if (compare_equal_q) begin
      base = compare_value_q;
      hunt_after = 1'b0;
    end else if (!hunt_q) begin
      case (pair_match_q)
        2'b01: step = first_step;
        2'b10: step = second_step;
        default: hunt_after = 1'b1;
      endcase
    end else if (held_q && (candidate_match_q != 4'd0) && ((candidate_match_q & (candidate_match_q - 4'd1)) == 4'd0)) begin
      base = (candidate_match_q[3:2] != 2'd0) ? candidate_q[1] : candidate_q[0];
      step = (candidate_match_q[1] || candidate_match_q[3]) ? second_step : first_step;
      hunt_after = 1'b0;
    end else begin
      hold = 1'b1;
    end
  end

  logic        outcome_valid_q;
  logic [2:0]  outcome_channel_q;
  logic [13:0] outcome_base_q;
  logic [2:0]  outcome_step_q;
  logic        outcome_hunt_q;
  logic        outcome_hold_q;
  logic        outcome_increment_q;
  logic [13:0] outcome_value_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outcome_valid_q <= 1'b0;
      outcome_channel_q <= '0;
      outcome_base_q <= '0;
      outcome_step_q <= '0;
      outcome_hunt_q <= 1'b1;
      outcome_hold_q <= 1'b0;
      outcome_increment_q <= 1'b0;
      outcome_value_q <= '0;
    end else begin
      outcome_valid_q <= compare_valid_q;
      outcome_channel_q <= compare_channel_q;
      outcome_base_q <= base;
      outcome_step_q <= step;
      outcome_hunt_q <= hunt_after;
      outcome_hold_q <= hold;
      outcome_increment_q <= compare_increment_q;
      outcome_value_q <= compare_value_q;
    end
  end

  // step 3: the adds, modulo 2^14
  logic [13:0]      sum_q;
  logic [1:0][13:0] held_sum_q;
  logic             sum_valid_q;
  logic [2:0]       sum_channel_q;
  logic             sum_hunt_q;
  logic             sum_hold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
      held_sum_q <= '0;
      sum_valid_q <= 1'b0;
      sum_channel_q <= '0;
      sum_hunt_q <= 1'b1;
      sum_hold_q <= 1'b0;
    end else begin
      sum_q <= outcome_base_q + {{11{outcome_step_q[2]}}, outcome_step_q};
      if (outcome_increment_q) begin
        held_sum_q[0] <= (outcome_value_q ^ pattern_q[0]) + 14'd1;
        held_sum_q[1] <= (outcome_value_q ^ pattern_q[1]) + 14'd2;
      end else begin
        held_sum_q[0] <= (outcome_value_q ^ pattern_q[2]) - 14'd1;
        held_sum_q[1] <= (outcome_value_q ^ pattern_q[3]) - 14'd2;
      end
      sum_valid_q <= outcome_valid_q;
      sum_channel_q <= outcome_channel_q;
      sum_hunt_q <= outcome_hunt_q;
      sum_hold_q <= outcome_hold_q;
    end
  end

  // step 4: clamp to Pserver
  logic [13:0]      clamped_q;
  logic [1:0][13:0] write_candidate_q;
  logic             write_valid_q;
  logic [2:0]       write_channel_q;
  logic             write_hunt_q;
  logic             write_hold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamped_q <= '0;
      write_candidate_q <= '0;
      write_valid_q <= 1'b0;
      write_channel_q <= '0;
      write_hunt_q <= 1'b1;
      write_hold_q <= 1'b0;
    end else begin
      clamped_q <= (sum_q > 14'(PSERVER)) ? 14'(PSERVER) : sum_q;
      write_candidate_q <= held_sum_q;
      write_valid_q <= sum_valid_q;
      write_channel_q <= sum_channel_q;
      write_hunt_q <= sum_hunt_q;
      write_hold_q <= sum_hold_q;
    end
  end

  // step 5: the channel's state. A channel whose slot set changes with the next-period map starts in hunt
  // from zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      starting_q <= '0;
    end else if (boundary) begin
      starting_q <= '0;
    end else begin
      starting_q <= starting_q | start_mask;
    end
  end

  always_comb begin
    for (int index = 0; index < CHANNELS; index++) begin
      commit[index] = write_valid_q && (write_channel_q == 3'(index));
      clear[index] = boundary && starting_q[index];
    end
  end

  for (genvar index = 0; index < CHANNELS; index++) begin : state_bank
    gmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || commit[index] || clear[index]),
      .test_enable (scan_en),
      .gated_clk   (state_clk[index])
    );

    logic [13:0]      value_q;
    logic [13:0]      double_q;
    logic             hunting_q;
    logic             holding_q;
    logic [1:0][13:0] candidates_q;

    always_ff @(posedge state_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
        double_q <= '0;
        hunting_q <= 1'b1;
        holding_q <= 1'b0;
      end else if (clear[index]) begin
        value_q <= '0;
        double_q <= '0;
        hunting_q <= 1'b1;
        holding_q <= 1'b0;
      end else begin
        value_q <= clamped_q;
        double_q <= double_mod_pserver(clamped_q);
        hunting_q <= write_hunt_q;
        holding_q <= write_hold_q;
      end
    end

    // candidates, written only by a commit that holds
    logic candidate_clk;

    gmp_clock_gate u_candidate_gate (
      .clk         (clk),
      .enable      (!rst_n || (commit[index] && !clear[index] && write_hold_q)),
      .test_enable (scan_en),
      .gated_clk   (candidate_clk)
    );

    always_ff @(posedge candidate_clk or negedge rst_n) begin
      if (!rst_n) begin
        candidates_q <= '0;
      end else begin
        candidates_q <= write_candidate_q;
      end
    end

    assign cm_next[index] = value_q;
    assign cm_double_next[index] = double_q;
    assign hunt[index] = hunting_q;
    assign held[index] = holding_q;
    assign candidate[index] = candidates_q;
  end

  // channels whose next Cm changed at the last edge
  logic [CHANNELS-1:0] changed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      changed_q <= '0;
    end else begin
      changed_q <= commit | clear;
    end
  end

  assign next_changed = changed_q;

  // the received value applies from the multiframe boundary
  gmp_clock_gate u_cur_gate (
    .clk         (clk),
    .enable      (boundary),
    .test_enable (scan_en),
    .gated_clk   (cur_clk)
  );

  always_ff @(posedge cur_clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_cur <= '0;
    end else begin
      cm_cur <= cm_next;
    end
  end

endmodule
