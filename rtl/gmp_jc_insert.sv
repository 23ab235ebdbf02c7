module gmp_jc_insert
  import gmp_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      window_close,
  input  logic                      load,
  input  logic [2:0]                block_slot,
  input  logic                      word_valid,
  input  slot_map_t                 map_next,
  input  logic [CHANNELS-1:0][13:0] cm_following,
  input  logic [CHANNELS-1:0][13:0] cm_sent,
  input  logic [CHANNELS-1:0][13:0] cm_current,
  input  logic                      coding_enable,
  input  logic [3:0][13:0]          pattern,
  output logic [47:0]               overhead
);

  logic [7:0]      owned;
  logic [7:0][2:0] owner;
  logic [7:0][2:0] rank;
  logic [7:0][3:0] count;

  gmp_slot_ranks #(
    .CHANNELS (CHANNELS)
  ) u_ranks (
    .slot_map (map_next),
    .owned    (owned),
    .owner    (owner),
    .rank     (rank),
    .count    (count)
  );

  // coding copy, taken at the window close for the blocks that carry the Cm of that close
  logic             copy_clk;
  logic             enable_q;
  logic [3:0][13:0] pattern_q;

  gmp_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (!rst_n || window_close),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      pattern_q <= '0;
    end else begin
      enable_q <= coding_enable;
      pattern_q <= pattern;
    end
  end

  // the block of the next frame, settled long before its load on word 714
  logic [7:0][13:0] following_by_channel;
  logic [7:0][13:0] sent_by_channel;
  logic [7:0][13:0] current_by_channel;
  logic [2:0]       channel;
  logic             highest;

  always_comb begin
    following_by_channel = '0;
    sent_by_channel = '0;
    current_by_channel = '0;
    for (int index = 0; index < CHANNELS; index++) begin
      following_by_channel[index] = cm_following[index];
      sent_by_channel[index] = cm_sent[index];
      current_by_channel[index] = cm_current[index];
    end
  end

  assign channel = owner[block_slot];
  assign highest = owned[block_slot] && ({1'b0, rank[block_slot]} + 4'd1 == count[block_slot]);

  // step 1: the Cm the block carries and the Cm of the period it belongs to. Frame 0's block is loaded in
  // frame 7, after the close and before the boundary moves the sent Cm into the current one.
  logic        highest_q;
  logic [13:0] carried_q;
  logic [13:0] previous_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      highest_q <= 1'b0;
      carried_q <= '0;
      previous_q <= '0;
    end else begin
      highest_q <= highest;
      carried_q <= following_by_channel[channel];
      if (block_slot == 3'd0) begin
        previous_q <= sent_by_channel[channel];
      end else begin
        previous_q <= current_by_channel[channel];
      end
    end
  end

  // step 2: the change
  logic        change_highest_q;
  logic [13:0] change_carried_q;
  logic [13:0] change_previous_q;
  logic [14:0] change_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_highest_q <= 1'b0;
      change_carried_q <= '0;
      change_previous_q <= '0;
      change_q <= '0;
    end else begin
      change_highest_q <= highest_q;
      change_carried_q <= carried_q;
      change_previous_q <= previous_q;
      change_q <= {1'b0, carried_q} - {1'b0, previous_q};
    end
  end

  // step 3: C1 to C14, II and DI
  logic        changed;
  logic [15:0] code;
  logic        code_highest_q;
  logic [15:0] code_q;

  assign changed = change_q != 15'd0;

  always_comb begin
    code = {change_carried_q, changed, changed};
    if (enable_q) begin
      case (change_q)
        15'h0001: code = {change_previous_q ^ pattern_q[0], 2'b10};
        15'h0002: code = {change_previous_q ^ pattern_q[1], 2'b10};
        15'h7fff: code = {change_previous_q ^ pattern_q[2], 2'b01};
        15'h7ffe: code = {change_previous_q ^ pattern_q[3], 2'b01};
        default: code = {change_carried_q, changed, changed};
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_highest_q <= 1'b0;
      code_q <= '0;
    end else begin
      code_highest_q <= change_highest_q;
      code_q <= code;
    end
  end

  // the framer takes JC1 of frame f before row 1 of f and JC3 before row 3, so the block of frame f
  // is held from word 714 of frame f-1 to word 713 of frame f
  logic        jc_clk;
  logic [23:0] jc_q;

  gmp_clock_gate u_jc_gate (
    .clk         (clk),
    .enable      (!rst_n || load),
    .test_enable (scan_en),
    .gated_clk   (jc_clk)
  );

  always_ff @(posedge jc_clk or negedge rst_n) begin
    if (!rst_n) begin
      jc_q <= '0;
    end else begin
      jc_q <= code_highest_q ? {code_q, crc8_jc(code_q)} : 24'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overhead <= '0;
    end else if (word_valid) begin
      overhead <= {jc_q, 24'd0};
    end else begin
      overhead <= '0;
    end
  end

endmodule
