module gmp_compactor
  import gmp_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  slot_map_t           map_eff,
  input  logic                map_change,
  input  logic [CHANNELS-1:0] restart_mask,
  input  logic [7:0]          take_first,
  input  logic [7:0][1:0]     byte_count,
  input  logic [127:0]        line_data,
  input  logic [7:0][5:0]     demap_read_ptr,
  output logic                write_enable,
  output logic [7:0]          write_address,
  output logic [127:0]        write_data,
  output logic [7:0][5:0]     demap_write_ptr,
  output logic [CHANNELS-1:0] demap_full_event
);

  slot_map_t           word_map_q;
  logic [CHANNELS-1:0] word_restart_q;
  logic [7:0]          enabled;
  logic [7:0][2:0]     owner;
  logic [7:0]          restart;
  logic [7:0]          empty_next;
  logic [7:0][2:0]     rank;
  logic [7:0][3:0]     size;
  logic [7:0][2:0]     rank_q;
  logic [7:0][3:0]     size_q;
  logic [7:0][2:0]     block_shift_q;
  logic [7:0][1:0]     complete_q;
  logic [7:0][3:0]     position_q;
  logic [7:0]          read_half_q;
  logic [7:0][5:0]     write_pointer_q;
  logic [7:0][5:0]     published_q;
  logic [7:0]          room;
  logic [CHANNELS-1:0] blocked;
  logic [7:0][1:0]     accepted;
  logic [7:0][3:0]     place_first;
  logic [7:0][3:0]     place_second;
  logic [7:0]          half_first;
  logic [7:0]          half_second;
  logic [7:0][7:0]     byte_first;
  logic [7:0][7:0]     byte_second;
  logic [7:0][4:0]     position_sum;
  logic [7:0][5:0]     store_fill;
  logic [7:0]          request;
  logic [7:0]          grant;
  logic                grant_any;
  logic [2:0]          grant_slot;
  logic                write_enable_q;
  logic [2:0]          write_slot_q;
  logic                write_half_q;
  logic [4:0]          write_index_q;
  logic [7:0][15:0][7:0]      lane_byte;
  logic [7:0][1:0][15:0]      byte_enable;
  logic [7:0][1:0][15:0]      residue_clk;
  logic [7:0][1:0][15:0][7:0] residue_q;

  // map_eff and restart_mask lead the word inputs by one cycle, so that a
  // restarting channel's residues are empty and the rank registers hold the new
  // map when the multiframe word arrives, whose bytes start the new stream. The
  // store pointers are cleared with that word, in step with the egress.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_restart_q <= '0;
    end else begin
      word_restart_q <= restart_mask;
    end
  end

  // map_eff changes only in the cycle that map_change marks
  logic map_clk;

  gmp_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (map_change),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_map_q <= '0;
    end else begin
      word_map_q <= map_eff;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) map_eff != $past(map_eff) |-> map_change);

  // slot ownership
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      enabled[slot] = word_map_q[slot][3];
      owner[slot] = word_map_q[slot][2:0];
      restart[slot] = 1'b0;
      empty_next[slot] = 1'b0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (word_restart_q[channel] && owner[slot] == 3'(channel)) begin
          restart[slot] = 1'b1;
        end
        if (restart_mask[channel] && map_eff[slot][2:0] == 3'(channel)) begin
          empty_next[slot] = 1'b1;
        end
      end
    end
  end

  // rank, slot count and block length of each slot's channel in the next word's map
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      rank[slot] = '0;
      size[slot] = '0;
      for (int other = 0; other < SLOTS; other++) begin
        if (map_eff[other][3] && map_eff[other][2:0] == map_eff[slot][2:0]) begin
          size[slot] = size[slot] + 4'd1;
          if (other < slot) begin
            rank[slot] = rank[slot] + 3'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_q <= '0;
      size_q <= '0;
      block_shift_q <= '0;
    end else begin
      rank_q <= rank;
      size_q <= size;
      for (int slot = 0; slot < SLOTS; slot++) begin
        case (size[slot])
          4'd2, 4'd6: block_shift_q[slot] <= 3'd3;
          4'd4:       block_shift_q[slot] <= 3'd2;
          4'd8:       block_shift_q[slot] <= 3'd1;
          default:    block_shift_q[slot] <= 3'd4;
        endcase
      end
    end
  end

  // a slot takes the word's bytes only with room in its residue
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      case (complete_q[slot])
        2'd0:    room[slot] = 1'b1;
        2'd1:    room[slot] = !(position_q[slot] == 4'd15 && byte_count[slot] == 2'd2);
        default: room[slot] = (byte_count[slot] == 2'd0);
      endcase
    end
  end

  // the slots of a channel drop together to stay aligned
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      blocked[channel] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (enabled[slot] && owner[slot] == 3'(channel) && !room[slot]) begin
          blocked[channel] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      accepted[slot] = byte_count[slot];
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (blocked[channel] && owner[slot] == 3'(channel)) begin
          accepted[slot] = 2'd0;
        end
      end
      if (!enabled[slot]) begin
        accepted[slot] = 2'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demap_full_event <= '0;
    end else begin
      demap_full_event <= blocked;
    end
  end

  // byte q of an entry goes to lane (rank + size*q + q/block) mod 16, so that
  // the egress reads every client word with one slot select per lane
  function automatic logic [3:0] lane(input logic [2:0] slot_rank, input logic [3:0] slot_size,
                                      input logic [2:0] shift, input logic [3:0] index);
    logic [3:0] product;
    product = slot_size * index;
    return 4'(slot_rank) + product + (index >> shift);
  endfunction

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      place_first[slot] = lane(rank_q[slot], size_q[slot], block_shift_q[slot], position_q[slot]);
      place_second[slot] = lane(rank_q[slot], size_q[slot], block_shift_q[slot], position_q[slot] + 4'd1);
      half_first[slot] = read_half_q[slot] ^ complete_q[slot][0];
      half_second[slot] = half_first[slot] ^ (position_q[slot] == 4'd15);
      byte_first[slot] = take_first[slot] ? line_data[8*slot +: 8] : line_data[8*slot + 64 +: 8];
      byte_second[slot] = line_data[8*slot + 64 +: 8];
      position_sum[slot] = 5'(position_q[slot]) + 5'(accepted[slot]);
    end
  end

  // the two bytes of a word never land on the same lane, so both halves share
  // one lane select
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int index = 0; index < 16; index++) begin
        lane_byte[slot][index] = (place_first[slot] == 4'(index)) ? byte_first[slot] : byte_second[slot];
      end
      for (int half = 0; half < 2; half++) begin
        for (int index = 0; index < 16; index++) begin
          byte_enable[slot][half][index] = ((accepted[slot] == 2'd2)
                  && (half_second[slot] == 1'(half)) && (place_second[slot] == 4'(index)))
              || ((accepted[slot] != 2'd0) && (half_first[slot] == 1'(half))
                  && (place_first[slot] == 4'(index)));
        end
      end
    end
  end

  // residues, two entries a slot, one clock gate a byte
  for (genvar slot = 0; slot < SLOTS; slot++) begin : residue_slot
    for (genvar half = 0; half < 2; half++) begin : residue_half
      for (genvar index = 0; index < 16; index++) begin : residue_byte
        gmp_clock_gate u_gate (
          .clk         (clk),
          .enable      (byte_enable[slot][half][index]),
          .test_enable (scan_en),
          .gated_clk   (residue_clk[slot][half][index])
        );

        logic [7:0] value_q;

        always_ff @(posedge residue_clk[slot][half][index]) begin
          value_q <= lane_byte[slot][index];
        end

        assign residue_q[slot][half][index] = value_q;
      end
    end
  end

  // write queue: one whole entry a cycle while the region has room. An entry
  // completed by this word already asks, because with eight slots completing
  // together the last grant must come within seven cycles to keep two entries
  // enough; its data is read in the next cycle, once the last byte is in.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      store_fill[slot] = write_pointer_q[slot] - demap_read_ptr[slot];
      request[slot] = ((complete_q[slot] != 2'd0) || position_sum[slot][4])
          && (store_fill[slot] <= 6'd30) && enabled[slot] && !restart[slot];
    end
  end

  gmp_demap_arbiter #(
    .WIDTH (8)
  ) u_write_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .grant   (grant)
  );

  always_comb begin
    grant_any = (grant != '0);
    grant_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (grant[slot]) begin
        grant_slot = 3'(slot);
      end
    end
  end

  // residue state and pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_q <= '0;
      position_q <= '0;
      read_half_q <= '0;
      write_pointer_q <= '0;
      published_q <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!enabled[slot] || empty_next[slot]) begin
          complete_q[slot] <= '0;
          position_q[slot] <= '0;
          read_half_q[slot] <= 1'b0;
        end else begin
          complete_q[slot] <= complete_q[slot] + 2'(position_sum[slot][4]) - 2'(grant[slot]);
          position_q[slot] <= position_sum[slot][3:0];
          read_half_q[slot] <= read_half_q[slot] ^ grant[slot];
        end
        if (!enabled[slot] || restart[slot]) begin
          write_pointer_q[slot] <= '0;
          published_q[slot] <= '0;
        end else begin
          write_pointer_q[slot] <= write_pointer_q[slot] + 6'(grant[slot]);
          published_q[slot] <= write_pointer_q[slot];
        end
      end
    end
  end

  // the egress sees an entry one cycle after its write request, so that a read
  // never reaches the macro in the same cycle as the write
  assign demap_write_ptr = published_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      write_slot_q <= '0;
      write_half_q <= 1'b0;
      write_index_q <= '0;
    end else begin
      write_enable_q <= grant_any;
      write_slot_q <= grant_slot;
      write_half_q <= read_half_q[grant_slot];
      write_index_q <= write_pointer_q[grant_slot][4:0];
    end
  end

  assign write_enable = write_enable_q;
  assign write_address = {write_slot_q, write_index_q};

  // the granted half is not written again before the cycle after the grant
  always_comb begin
    write_data = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int half = 0; half < 2; half++) begin
        if (write_slot_q == 3'(slot) && write_half_q == 1'(half)) begin
          write_data = write_data | residue_q[slot][half];
        end
      end
    end
  end

endmodule
