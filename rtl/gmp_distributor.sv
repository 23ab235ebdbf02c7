module gmp_distributor
  import gmp_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      line_tx_valid,
  input  logic                      line_tx_frame,
  input  logic                      line_tx_mframe,
  output logic [127:0]              line_tx_data,
  output logic [47:0]               line_tx_oh,
  input  slot_map_t                 map_written,
  input  logic [CHANNELS-1:0][13:0] tx_cm_cur,
  input  logic [CHANNELS-1:0][13:0] tx_cm_sent,
  input  logic [CHANNELS-1:0][13:0] tx_cm_following,
  input  logic                      coding_enable,
  input  logic [3:0][13:0]          pattern,
  input  logic [7:0][5:0]           map_write_ptr,
  output logic [7:0][5:0]           map_read_ptr,
  output logic                      read_enable,
  output logic [7:0]                read_address,
  input  logic [127:0]              read_data,
  output logic                      window_close,
  output logic                      boundary,
  output slot_map_t                 map_eff,
  output slot_map_t                 map_next,
  output slot_map_t                 map_cm,
  output logic                      take,
  output logic [CHANNELS-1:0]       start_mask,
  output logic [CHANNELS-1:0]       restart_mask,
  output logic                      map_pending,
  output logic [CHANNELS-1:0]       map_empty_event,
  output logic [CHANNELS-1:0][1:0]  stuff_words
);

  // line request registers
  logic request_valid_q;
  logic request_frame_q;
  logic request_mframe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_frame_q <= 1'b0;
      request_mframe_q <= 1'b0;
    end else begin
      request_valid_q <= line_tx_valid;
      request_frame_q <= line_tx_frame;
      request_mframe_q <= line_tx_mframe;
    end
  end

  // frame count
  logic       frame_word;
  logic       boundary_word;
  logic       close_word;
  logic [2:0] frame_index;
  logic [2:0] frame_count_q;
  logic       synced_q;

  assign frame_word = request_valid_q && request_frame_q;
  assign boundary_word = request_valid_q && request_mframe_q;
  assign frame_index = request_mframe_q ? 3'd0 : frame_count_q + 3'd1;
  assign close_word = frame_word && !request_mframe_q && synced_q && (frame_count_q == 3'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count_q <= '0;
      synced_q <= 1'b0;
    end else begin
      if (frame_word) begin
        frame_count_q <= frame_index;
      end
      if (boundary_word) begin
        synced_q <= 1'b1;
      end
    end
  end

  // word position in the frame, for the jc hold
  logic [9:0] word_count_q;
  logic       jc_word;

  assign jc_word = request_valid_q && !request_frame_q && synced_q && (word_count_q == 10'd714);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count_q <= '0;
    end else if (request_valid_q) begin
      word_count_q <= request_frame_q ? 10'd1 : word_count_q + 10'd1;
    end
  end

  // pipeline flags, stage k holds the request sampled k edges earlier
  logic [6:1]      stage_valid;
  logic [5:1]      stage_boundary;
  logic [5:1]      stage_jc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_boundary <= '0;
      stage_jc <= '0;
      window_close <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[5:1], request_valid_q};
      stage_boundary <= {stage_boundary[4:1], boundary_word};
      stage_jc <= {stage_jc[4:1], jc_word};
      window_close <= close_word;
    end
  end

  assign boundary = stage_boundary[1];

  // slot map control
  slot_map_t map_following;

  gmp_map_control #(
    .CHANNELS (CHANNELS)
  ) u_tx_map (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .window_close  (window_close),
    .boundary      (boundary),
    .map_written   (map_written),
    .map_eff       (map_eff),
    .map_next      (map_next),
    .map_following (map_following),
    .map_cm        (map_cm),
    .take          (take),
    .start_mask    (start_mask),
    .restart_mask  (restart_mask),
    .pending       (map_pending)
  );

  logic [7:0]      owned_eff;
  logic [7:0][2:0] owner_eff;
  logic [7:0][2:0] rank_eff;
  logic [7:0][3:0] count_eff;
  logic [7:0][3:0] offset_eff;

  gmp_slot_ranks #(
    .CHANNELS (CHANNELS)
  ) u_ranks (
    .slot_map (map_eff),
    .owned    (owned_eff),
    .owner    (owner_eff),
    .rank     (rank_eff),
    .count    (count_eff)
  );

  gmp_slot_offset u_offset (
    .rank   (rank_eff),
    .count  (count_eff),
    .offset (offset_eff)
  );

  // restart
  // The boundary word reaches the decisions three cycles after map_eff has
  // changed. The loop keeps the old map until then and takes the new map and
  // the restart at that edge, so the boundary word's bytes already use them.
  // Reads of the slots concerned stop from the restart pulse on.
  logic                     apply;
  logic [CHANNELS-1:0]      restart_pending_q;
  logic [CHANNELS-1:0]      restart_channel;
  logic [7:0]               pending8;
  logic [7:0]               hold8;
  logic [7:0]               word_owned_q;
  logic [7:0][2:0]          word_owner_q;
  logic [CHANNELS-1:0][7:0] word_slots_q;
  logic [7:0]               restart_slot;
  logic [7:0]               hold_slot;

  assign apply = stage_valid[5] && stage_boundary[5];

  always_comb begin
    pending8 = '0;
    hold8 = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      pending8[channel] = restart_pending_q[channel];
      hold8[channel] = restart_pending_q[channel] || restart_mask[channel];
      restart_channel[channel] = apply && restart_pending_q[channel];
    end
    for (int slot = 0; slot < 8; slot++) begin
      restart_slot[slot] = apply && ((word_owned_q[slot] && pending8[word_owner_q[slot]])
                                  || (owned_eff[slot] && pending8[owner_eff[slot]]));
      hold_slot[slot] = (word_owned_q[slot] && hold8[word_owner_q[slot]])
                     || (owned_eff[slot] && hold8[owner_eff[slot]]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending_q <= '0;
    end else begin
      restart_pending_q <= (restart_pending_q & ~{CHANNELS{apply}}) | restart_mask;
    end
  end

  // the loop's map, clocked only when the boundary word applies it
  logic apply_clk;

  gmp_clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (apply),
    .test_enable (scan_en),
    .gated_clk   (apply_clk)
  );

  always_ff @(posedge apply_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_owned_q <= '0;
      word_owner_q <= '0;
      word_slots_q <= '0;
    end else begin
      word_owned_q <= owned_eff;
      word_owner_q <= owner_eff;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int slot = 0; slot < 8; slot++) begin
          word_slots_q[channel][slot] <= owned_eff[slot] && (int'(owner_eff[slot]) == channel);
        end
      end
    end
  end

  // decisions
  // The decision takes Cm and 2Cm mod Pserver on the boundary word, so 2Cm is
  // registered here while the boundary word is still on its way. tx_cm_cur
  // changes only at the edge that takes the boundary pulse, so 2Cm is clocked
  // in the cycle after.
  logic [CHANNELS-1:0][13:0] cm_double_q;
  logic [CHANNELS-1:0]       data_first;
  logic [CHANNELS-1:0]       data_second;
  logic [CHANNELS-1:0][1:0]  data_count;
  logic                      cm_double_clk;

  gmp_clock_gate u_cm_double_gate (
    .clk         (clk),
    .enable      (stage_boundary[2]),
    .test_enable (scan_en),
    .gated_clk   (cm_double_clk)
  );

  always_ff @(posedge cm_double_clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_double_q <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        cm_double_q[channel] <= double_mod_pserver(tx_cm_cur[channel]);
      end
    end
  end

  // the current Cm moves only at the edge that takes the boundary pulse
  assert property (@(posedge clk) disable iff (!rst_n) tx_cm_cur != $past(tx_cm_cur) |-> stage_boundary[2]);

  // each decision takes its own copy of the word flags, so the boundary
  // flag does not fan out into every accumulator
  logic [CHANNELS-1:0] decision_valid_q;
  logic [CHANNELS-1:0] decision_boundary_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid_q <= '0;
      decision_boundary_q <= '0;
    end else begin
      decision_valid_q <= {CHANNELS{stage_valid[4]}};
      decision_boundary_q <= {CHANNELS{stage_boundary[4]}};
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    gmp_decision u_decision (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .valid          (decision_valid_q[channel]),
      .boundary       (decision_boundary_q[channel]),
      .restart        (restart_channel[channel]),
      .next_load      (stage_boundary[2] || stage_boundary[3]),
      .cm_next        (tx_cm_cur[channel]),
      .cm_double_next (cm_double_q[channel]),
      .d0             (data_first[channel]),
      .d1             (data_second[channel]),
      .count          (data_count[channel])
    );
  end

  // stuff GMP words of each channel in the word whose data count is out
  // (two a valid word less the data words); the Cm generator counts them while
  // the channel's client is held back
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      stuff_words[channel] = stage_valid[6] ? 2'd2 - data_count[channel] : 2'd0;
    end
  end

  // slot loop
  // A slot has its next byte when one entry is staged, and two bytes when two
  // are staged or the one staged has two left. A channel takes a byte only if
  // all of its slots have it, so its slots stay aligned.
  logic [7:0][3:0]     offset_q;
  logic [7:0][1:0]     current_q;
  logic [7:0][1:0]     staged_q;
  logic [7:0]          one_ready;
  logic [7:0]          two_ready;
  logic [CHANNELS-1:0] fill_first;
  logic [CHANNELS-1:0] fill_second;
  logic [7:0]          first8;
  logic [7:0]          fill_first8;
  logic [7:0]          fill_second8;
  logic [7:0][1:0]     slot_take;
  logic [7:0]          entry_done;
  logic [7:0][3:0]     next_offset;
  logic [7:0]          load;
  logic [7:0][1:0]     load_entry;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      one_ready[slot] = staged_q[slot] != 2'd0;
      two_ready[slot] = staged_q[slot][1] || ((staged_q[slot] == 2'd1) && (offset_q[slot] != 4'd15));
    end
    first8 = '0;
    fill_first8 = '0;
    fill_second8 = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic all_one;
      logic all_two;
      all_one = (~word_slots_q[channel] | one_ready) == 8'hff;
      all_two = (~word_slots_q[channel] | two_ready) == 8'hff;
      fill_first[channel] = data_first[channel] && all_one;
      fill_second[channel] = data_second[channel] && (data_first[channel] ? all_two : all_one);
      first8[channel] = data_first[channel];
      fill_first8[channel] = fill_first[channel];
      fill_second8[channel] = fill_second[channel];
    end
    for (int slot = 0; slot < 8; slot++) begin
      logic [4:0] sum;
      logic [2:0] entry;
      slot_take[slot] = '0;
      if (word_owned_q[slot]) begin
        slot_take[slot] = {1'b0, fill_first8[word_owner_q[slot]]} + {1'b0, fill_second8[word_owner_q[slot]]};
      end
      sum = {1'b0, offset_q[slot]} + {3'b0, slot_take[slot]};
      entry_done[slot] = sum[4];
      next_offset[slot] = sum[3:0];
      entry = {1'b0, current_q[slot]} + {1'b0, staged_q[slot]};
      if (entry >= 3'd3) begin
        entry = entry - 3'd3;
      end
      load_entry[slot] = entry[1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_q <= '0;
      current_q <= '0;
      staged_q <= '0;
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        if (restart_slot[slot]) begin
          offset_q[slot] <= offset_eff[slot];
          current_q[slot] <= '0;
          staged_q[slot] <= '0;
        end else begin
          offset_q[slot] <= next_offset[slot];
          if (entry_done[slot]) begin
            current_q[slot] <= (current_q[slot] == 2'd2) ? 2'd0 : current_q[slot] + 2'd1;
          end
          staged_q[slot] <= staged_q[slot] + {1'b0, load[slot]} - {1'b0, entry_done[slot]};
        end
      end
    end
  end

  // prefetch
  logic [7:0] release_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= '0;
    end else begin
      release_q <= entry_done & ~restart_slot;
    end
  end

  gmp_map_prefetch u_prefetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .active        (word_owned_q),
    .hold          (hold_slot),
    .restart       (restart_slot),
    .release_entry (release_q),
    .map_write_ptr (map_write_ptr),
    .map_read_ptr  (map_read_ptr),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .load          (load)
  );

  // packer
  logic [7:0]   step;
  logic [127:0] packed_data;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      step[slot] = word_owned_q[slot] && first8[word_owner_q[slot]];
    end
  end

  gmp_packer u_packer (
    .clk         (clk),
    .scan_en     (scan_en),
    .load        (load),
    .load_entry  (load_entry),
    .load_data   (read_data),
    .current     (current_q),
    .offset      (offset_q),
    .step        (step),
    .packed_data (packed_data)
  );

  // byte fill and empty events
  logic [15:0] fill_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_q <= '0;
      map_empty_event <= '0;
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        fill_q[slot] <= word_owned_q[slot] && fill_first8[word_owner_q[slot]];
        fill_q[slot + 8] <= word_owned_q[slot] && fill_second8[word_owner_q[slot]];
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        map_empty_event[channel] <= (word_slots_q[channel] != 8'd0)
                                 && (data_count[channel] != {1'b0, fill_first[channel]} + {1'b0, fill_second[channel]});
      end
    end
  end

  // justification overhead
  // word 714 of frame f loads the block of frame f+1, one edge before it reaches stage 6. the block of
  // frame 0 is loaded in frame 7 after the window close, so it takes the map and the Cm that the
  // boundary will bring. the block's slot is known from the frame's strobe on, so the coding runs
  // ahead of the load.
  logic [47:0] overhead;

  gmp_jc_insert #(
    .CHANNELS (CHANNELS)
  ) u_jc (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .window_close  (window_close),
    .load          (stage_jc[5]),
    .block_slot    (frame_count_q + 3'd1),
    .word_valid    (stage_valid[6]),
    .map_next      (map_following),
    .cm_following  (tx_cm_following),
    .cm_sent       (tx_cm_sent),
    .cm_current    (tx_cm_cur),
    .coding_enable (coding_enable),
    .pattern       (pattern),
    .overhead      (overhead)
  );

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_tx_data <= '0;
      line_tx_oh <= '0;
    end else begin
      for (int index = 0; index < 16; index++) begin
        line_tx_data[8*index +: 8] <= fill_q[index] ? packed_data[8*index +: 8] : 8'h00;
      end
      line_tx_oh <= overhead;
    end
  end

endmodule
