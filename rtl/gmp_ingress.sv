module gmp_ingress
  import gmp_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                client_in_valid,
  input  logic [2:0]          client_in_chan,
  input  logic [127:0]        client_in_data,
  output logic [7:0]          client_in_ready,
  input  slot_map_t           map_eff,
  input  logic [CHANNELS-1:0] restart_mask,
  input  logic [7:0][5:0]     map_read_ptr,
  output logic                write_enable,
  output logic [7:0]          write_address,
  output logic [127:0]        write_data,
  output logic [7:0][5:0]     map_write_ptr,
  output logic [CHANNELS-1:0] accepted,
  output logic [CHANNELS-1:0] store_full
);

  // input registers
  logic         input_valid_q;
  logic [2:0]   input_channel_q;
  logic [7:0]   input_ready_q;
  logic [127:0] input_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      input_channel_q <= '0;
      input_ready_q <= '0;
    end else begin
      input_valid_q <= client_in_valid;
      input_channel_q <= client_in_chan;
      input_ready_q <= client_in_ready;
    end
  end

  logic input_clk;

  gmp_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (client_in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data_q <= client_in_data;
  end

  // effective map, registered here because it comes from the middle
  slot_map_t       map_q;
  logic [7:0]      owned_now;
  logic [7:0][2:0] owner_now;
  logic [7:0][2:0] rank_now;
  logic [7:0][3:0] count_now;
  logic [7:0][3:0] offset_now;

  gmp_slot_ranks #(
    .CHANNELS (CHANNELS)
  ) u_ranks (
    .slot_map (map_q),
    .owned    (owned_now),
    .owner    (owner_now),
    .rank     (rank_now),
    .count    (count_now)
  );

  gmp_slot_offset u_offset (
    .rank   (rank_now),
    .count  (count_now),
    .offset (offset_now)
  );

  logic [7:0]               owned_q;
  logic [7:0][2:0]          owner_q;
  logic [7:0][2:0]          rank_q;
  logic [CHANNELS-1:0][7:0] channel_slots_q;
  logic [CHANNELS-1:0][3:0] channel_count_q;
  logic [7:0][3:0]          offset_q;
  logic [CHANNELS-1:0]      restart_q;
  logic [CHANNELS-1:0]      restart_late_q;
  logic                     map_clk;
  logic                     decode_clk;

  // The map changes only at a boundary that restarts a channel, and the new
  // map reaches map_eff a cycle after the restart pulse. The copy is clocked
  // on restart_q and its decode a cycle later on restart_late_q.
  gmp_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (restart_q != '0),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_q <= '0;
    end else begin
      map_q <= map_eff;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) map_eff != $past(map_eff) |-> restart_q != '0);

  gmp_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (restart_late_q != '0),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      owned_q <= '0;
      owner_q <= '0;
      rank_q <= '0;
      channel_slots_q <= '0;
      channel_count_q <= '0;
      offset_q <= '0;
    end else begin
      owned_q <= owned_now;
      owner_q <= owner_now;
      rank_q <= rank_now;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        channel_count_q[channel] <= '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          channel_slots_q[channel][slot] <= owned_now[slot] && (int'(owner_now[slot]) == channel);
          if (owned_now[slot] && (int'(owner_now[slot]) == channel)) begin
            channel_count_q[channel] <= count_now[slot];
          end
        end
      end
      offset_q <= offset_now;
    end
  end

  // per-channel views indexed by any tag
  logic [CHANNELS-1:0][2:0] channel_phase;
  logic [CHANNELS-1:0][3:0] channel_row;
  logic [7:0]               late8;
  logic [7:0]               restarting8;
  logic [7:0][3:0]          channel_count8;
  logic [7:0][2:0]          phase8;
  logic [7:0][3:0]          row8;

  always_comb begin
    late8 = '0;
    restarting8 = '0;
    channel_count8 = '0;
    phase8 = '0;
    row8 = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      late8[channel] = restart_late_q[channel];
      restarting8[channel] = restart_mask[channel] || restart_q[channel] || restart_late_q[channel];
      channel_count8[channel] = channel_count_q[channel];
      phase8[channel] = channel_phase[channel];
      row8[channel] = channel_row[channel];
    end
  end

  // restart
  // The restart pulse comes with the boundary, and the new map reaches map_q
  // two cycles later. The channel's slots of the old map are killed for three
  // cycles and reset in the third, together with those of the new map.
  logic [7:0] slot_kill;
  logic [7:0] slot_reset;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_kill[slot] = (owned_q[slot] && restarting8[owner_q[slot]])
                     || (owned_now[slot] && late8[owner_now[slot]]);
      slot_reset[slot] = (owned_q[slot] && late8[owner_q[slot]])
                      || (owned_now[slot] && late8[owner_now[slot]]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_q <= '0;
      restart_late_q <= '0;
    end else begin
      restart_q <= restart_mask;
      restart_late_q <= restart_q;
    end
  end

  // dealing
  // Stream byte i of a channel goes to rank i mod n as that slot's byte i/n.
  // The channel keeps phase = T mod n and row = T/n mod 16 for its T bytes so
  // far. Word byte b then has rank (phase + b) mod n and residue position
  // offset(rank) + row + (phase + b)/n.
  logic            word_ready;
  logic            accept;
  logic [3:0]      word_slots;
  logic [2:0]      word_phase;
  logic [3:0]      word_row;
  logic [7:0][3:0] rank_offset;
  logic [15:0][3:0] destination;
  logic [2:0]      phase_next;
  logic [3:0]      row_next;
  logic [4:0]      base;
  logic [2:0]      extra;
  logic [7:0]      hit;
  logic [7:0][4:0] length;

  assign word_ready = input_valid_q && input_ready_q[input_channel_q];
  assign accept = word_ready && !restarting8[input_channel_q];
  assign word_slots = channel_count8[input_channel_q];
  assign word_phase = phase8[input_channel_q];
  assign word_row = row8[input_channel_q];

  gmp_slot_offset u_word_offset (
    .rank   ({3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0}),
    .count  ({8{word_slots}}),
    .offset (rank_offset)
  );

  // {remainder, quotient mod 16} of a division by the channel's slot count
  function automatic logic [6:0] split(input logic [4:0] value, input logic [3:0] slots);
    logic [2:0] remainder;
    logic [3:0] quotient;
    remainder = '0;
    quotient = value[3:0];
    for (int divisor = 2; divisor <= 8; divisor++) begin
      if (int'(slots) == divisor) begin
        remainder = 3'(int'(value) % divisor);
        quotient = 4'(int'(value) / divisor);
      end
    end
    return {remainder, quotient};
  endfunction

  always_comb begin
    logic [6:0] parts;
    for (int index = 0; index < 16; index++) begin
      parts = split({2'b0, word_phase} + 5'(index), word_slots);
      destination[index] = rank_offset[parts[6:4]] + word_row + parts[3:0];
    end
    parts = split({2'b0, word_phase} + 5'd16, word_slots);
    phase_next = parts[6:4];
    row_next = word_row + parts[3:0];
  end

  // a slot of rank r takes word bytes first, first + n and so on
  always_comb begin
    case (word_slots)
      4'd1: begin base = 5'd16; extra = 3'd0; end
      4'd2: begin base = 5'd8; extra = 3'd0; end
      4'd3: begin base = 5'd5; extra = 3'd1; end
      4'd4: begin base = 5'd4; extra = 3'd0; end
      4'd5: begin base = 5'd3; extra = 3'd1; end
      4'd6: begin base = 5'd2; extra = 3'd4; end
      4'd7: begin base = 5'd2; extra = 3'd2; end
      default: begin base = 5'd2; extra = 3'd0; end
    endcase
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [3:0] first;
      hit[slot] = accept && owned_q[slot] && (owner_q[slot] == input_channel_q);
      first = {1'b0, rank_q[slot]};
      if (rank_q[slot] < word_phase) begin
        first = first + word_slots;
      end
      first = first - {1'b0, word_phase};
      length[slot] = base + ((first[2:0] < extra) ? 5'd1 : 5'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        accepted[channel] <= accept && (int'(input_channel_q) == channel);
      end
    end
  end

  // Phase and row move only on the channel's accepted words. The gate takes
  // the restart terms by channel rather than through the tag, which keeps the
  // enable early.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic       take_word;
    logic       channel_clk;
    logic [2:0] phase_q;
    logic [3:0] row_q;

    assign take_word = word_ready && (int'(input_channel_q) == channel)
                    && !restart_mask[channel] && !restart_q[channel];

    gmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (restart_late_q[channel] || take_word),
      .test_enable (scan_en),
      .gated_clk   (channel_clk)
    );

    always_ff @(posedge channel_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_q <= '0;
        row_q <= '0;
      end else if (restart_late_q[channel]) begin
        phase_q <= '0;
        row_q <= '0;
      end else begin
        phase_q <= phase_next;
        row_q <= row_next;
      end
    end

    assign channel_phase[channel] = phase_q;
    assign channel_row[channel] = row_q;
  end

  // slot positions and write pointers
  // A restarted slot takes its new offset one cycle after the reset, from a
  // register, which keeps the map decode off this path. No word reaches the
  // slot before then.
  logic [7:0][3:0] slot_position;
  logic [7:0]      reload_q;
  logic [7:0][5:0] write_ptr;
  logic [7:0]      complete;
  logic [7:0]      stage_hit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_q <= '0;
    end else begin
      reload_q <= slot_reset;
    end
  end

  // A slot's position and pointer change only on a reload, a hit, a
  // completion or a restart. The enable takes each from the registers ahead
  // of it to stay short, so it is somewhat wider than needed.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_position
    logic       slot_clk;
    logic [3:0] position_q;
    logic [5:0] write_ptr_q;

    gmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (reload_q[slot] || stage_hit_q[slot] || (restart_late_q != '0)
                    || (word_ready && owned_q[slot] && (owner_q[slot] == input_channel_q))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        position_q <= '0;
        write_ptr_q <= '0;
      end else begin
        if (slot_reset[slot]) begin
          write_ptr_q <= '0;
        end else begin
          write_ptr_q <= write_ptr_q + {5'b0, complete[slot]};
        end
        if (reload_q[slot]) begin
          position_q <= offset_q[slot];
        end else if (hit[slot]) begin
          position_q <= position_q + length[slot][3:0];
        end
      end
    end

    assign slot_position[slot] = position_q;
    assign write_ptr[slot] = write_ptr_q;
  end

  assign map_write_ptr = write_ptr;

  // deal stage registers
  // Everything past stage_hit_q is read only for a slot hit in the stage, so
  // the rest of the stage is clocked only for a word that can be taken.
  logic [7:0][4:0]  stage_length_q;
  logic [7:0][3:0]  stage_position_q;
  logic [15:0][3:0] stage_destination_q;
  logic [127:0]     stage_data_q;
  logic             stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_hit_q <= '0;
    end else begin
      stage_hit_q <= hit;
    end
  end

  gmp_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (word_ready),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_length_q <= '0;
      stage_position_q <= '0;
      stage_destination_q <= '0;
    end else begin
      stage_length_q <= length;
      stage_position_q <= slot_position;
      stage_destination_q <= destination;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_data_q <= input_data_q;
  end

  // one permutation serves every slot: residue position p of any slot takes
  // the word byte that lands on p
  logic [15:0][7:0] landed;
  logic [7:0][15:0] byte_enable;

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      landed[position] = '0;
      for (int index = 0; index < 16; index++) begin
        if (stage_destination_q[index] == 4'(position)) begin
          landed[position] = landed[position] | stage_data_q[8*index +: 8];
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int position = 0; position < 16; position++) begin
        logic [3:0] distance;
        distance = 4'(position) - stage_position_q[slot];
        byte_enable[slot][position] = stage_hit_q[slot] && !slot_kill[slot]
                                   && ({1'b0, distance} < stage_length_q[slot]);
      end
      complete[slot] = stage_hit_q[slot] && !slot_kill[slot]
                    && ({1'b0, stage_position_q[slot]} + stage_length_q[slot] >= 5'd16);
    end
  end

  // residues, one entry a slot, one clock gate a byte
  logic [7:0][127:0] residue;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    for (genvar position = 0; position < 16; position++) begin : g_byte
      logic       byte_clock;
      logic [7:0] byte_q;

      gmp_clock_gate u_gate (
        .clk         (clk),
        .enable      (byte_enable[slot][position]),
        .test_enable (scan_en),
        .gated_clk   (byte_clock)
      );

      always_ff @(posedge byte_clock) begin
        byte_q <= landed[position];
      end

      assign residue[slot][8*position +: 8] = byte_q;
    end
  end

  // write port
  // The word that completes an entry writes it at once: bytes from the slot's
  // position up come from the word, the rest from the residue. The offsets
  // allow one completion a word, so nothing waits for the port.
  logic [127:0] finished;
  logic [2:0]   finished_slot;
  logic [3:0]   finished_position;
  logic [127:0] entry;

  always_comb begin
    finished = '0;
    finished_slot = '0;
    finished_position = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (complete[slot]) begin
        finished = finished | residue[slot];
        finished_slot = finished_slot | 3'(slot);
        finished_position = finished_position | stage_position_q[slot];
      end
    end
    for (int position = 0; position < 16; position++) begin
      entry[8*position +: 8] = (4'(position) >= finished_position) ? landed[position]
                                                                    : finished[8*position +: 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= |complete;
    end
  end

  // the store reads the address and data only with write_enable
  logic write_clk;

  gmp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (stage_hit_q != '0),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= {finished_slot, write_ptr[finished_slot][4:0]};
    write_data <= entry;
  end

  // ready
  // Up to four words are past the fill seen here (deal stage, input register,
  // the port now and the next word), one entry each at most, so a fill of 24
  // keeps every write within the region's 31 entries.
  logic [7:0]          fill_ok;
  logic [7:0]          fill_limit;
  logic [CHANNELS-1:0] ready_next;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [5:0] fill;
      fill = write_ptr[slot] - map_read_ptr[slot];
      fill_ok[slot] = fill <= 6'(ENTRIES_PER_SLOT - 8);
      fill_limit[slot] = fill >= 6'(ENTRIES_PER_SLOT - 8);
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ready_next[channel] = (channel_count_q[channel] != 4'd0) && !restarting8[channel]
                         && ((~channel_slots_q[channel] | fill_ok) == 8'hff);
      // a region of the channel at the ready limit or above, where the ready
      // stays low or is low again after each word: the Cm generator takes the
      // client as held back
      store_full[channel] = (channel_count_q[channel] != 4'd0) && !restarting8[channel]
                         && ((channel_slots_q[channel] & fill_limit) != 8'h00);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      client_in_ready <= '0;
    end else begin
      client_in_ready <= 8'(ready_next);
    end
  end

  // checks
  always_ff @(posedge clk) begin
    assert ($onehot0(complete))
    else $error("two slots completed an entry on one word");
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (complete[slot]) begin
        assert (6'(write_ptr[slot] - map_read_ptr[slot]) <= 6'(ENTRIES_PER_SLOT - 2))
        else $error("slot %0d written with its region full", slot);
      end
    end
  end

endmodule
