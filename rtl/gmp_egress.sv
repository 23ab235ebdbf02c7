module gmp_egress
  import gmp_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [CHANNELS-1:0]       read_request,
  input  logic                      client_out_ready,
  input  slot_map_t                 map_eff,
  input  logic [CHANNELS-1:0]       restart_mask,
  input  logic [7:0][5:0]           demap_write_ptr,
  input  logic [127:0]              read_data,
  output logic                      client_out_valid,
  output logic [2:0]                client_out_chan,
  output logic [127:0]              client_out_data,
  output logic                      read_enable,
  output logic [7:0]                read_address,
  output logic [7:0][5:0]           demap_read_ptr,
  output logic [CHANNELS-1:0][9:0]  demap_fill,
  output logic [CHANNELS-1:0]       demap_empty_event
);

  logic [7:0]                slot_clear;
  logic [7:0]                release_entry;
  logic [7:0][5:0]           consumed_ptr;
  logic [7:0][2:0]           staged;
  logic [7:0][2:0][127:0]    staging;
  logic [7:0][2:0]           rank;
  logic [CHANNELS-1:0][3:0]  size;
  logic [CHANNELS-1:0][7:0]  member;
  logic [CHANNELS-1:0][2:0]  lowest;
  logic [7:0][2:0]           rank_q;
  logic [CHANNELS-1:0][3:0]  size_q;
  logic [CHANNELS-1:0][7:0]  member_q;
  logic [CHANNELS-1:0][2:0]  lowest_q;
  logic                      map_clk;
  logic [CHANNELS-1:0][1:0]  pending_q;
  logic [CHANNELS-1:0][2:0]  transfer_q;
  logic [CHANNELS-1:0][1:0]  head_q;
  logic [CHANNELS-1:0][9:0]  fill;
  logic [CHANNELS-1:0]       ready;
  logic [CHANNELS-1:0]       request;
  logic [CHANNELS-1:0]       grant;
  logic [CHANNELS-1:0]       skip;
  logic [CHANNELS-1:0]       accept;
  logic [CHANNELS-1:0]       last;
  logic                      advance;
  logic                      gather_valid_q;
  logic [2:0]                gather_chan_q;
  logic [2:0]                gather_transfer_q;
  logic [3:0]                gather_size_q;
  logic [1:0]                gather_head_q;
  logic                      gather_last_q;
  logic [7:0]                gather_member_q;
  logic                      gather_clk;
  logic [2:0]                grant_chan;
  logic [2:0]                grant_transfer;
  logic [3:0]                grant_size;
  logic [1:0]                grant_head;
  logic                      grant_last;
  logic [7:0]                grant_member;
  logic                      gather_restart;
  logic [2:0]                gather_rotate;
  logic [7:0][127:0]         current;
  logic [15:0][3:0]          lane_offset;
  logic [15:0][2:0]          lane_source;
  logic [15:0][7:0]          gathered;
  logic                      gathered_clk;
  logic                      word_valid_q;
  logic [2:0]                word_chan_q;
  logic [2:0]                word_rotate_q;
  logic [15:0][7:0]          word_q;
  logic [15:0][7:0]          rotated;
  logic                      offer;
  logic                      load_out;
  logic                      out_valid_q;
  logic [2:0]                out_chan_q;
  logic [127:0]              out_data_q;
  logic                      out_clk;
  logic                      skid_valid_q;
  logic [2:0]                skid_chan_q;
  logic [127:0]              skid_data_q;
  logic                      skid_clk;
  logic [CHANNELS-1:0]       fill_select_q;
  logic [2:0]                fill_slot;
  logic [3:0]                fill_size;
  logic [2:0]                fill_transfer;
  logic [5:0]                fill_entries;
  logic [9:0]                fill_value;

  // slots of disabled or restarting channels are held empty. The clear comes a
  // cycle after the extractor's, which is safe because the extractor publishes
  // its cleared write pointers one cycle late too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_clear <= '1;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_clear[slot] <= !map_eff[slot][3];
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if (restart_mask[channel] && map_eff[slot][2:0] == 3'(channel)) begin
            slot_clear[slot] <= 1'b1;
          end
        end
      end
    end
  end

  // store reads into per-slot staging
  gmp_demap_prefetch u_prefetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slot_clear      (slot_clear),
    .release_entry   (release_entry),
    .demap_write_ptr (demap_write_ptr),
    .read_data       (read_data),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .demap_read_ptr  (demap_read_ptr),
    .consumed_ptr    (consumed_ptr),
    .staged          (staged),
    .staging         (staging)
  );

  // rank of each slot, slot count and lowest slot of each channel
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      rank[slot] = '0;
      for (int other = 0; other < slot; other++) begin
        if (map_eff[slot][3] && map_eff[other] == map_eff[slot]) begin
          rank[slot] = rank[slot] + 3'd1;
        end
      end
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      size[channel] = '0;
      member[channel] = '0;
      lowest[channel] = '0;
      for (int slot = SLOTS - 1; slot >= 0; slot--) begin
        if (map_eff[slot] == {1'b1, 3'(channel)}) begin
          size[channel] = size[channel] + 4'd1;
          member[channel][slot] = 1'b1;
          lowest[channel] = 3'(slot);
        end
      end
    end
  end

  // The map reaches this block in the cycle of its restart pulse, and a
  // restart comes with every change of the map, so the copies are clocked
  // only then.
  gmp_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (restart_mask != '0),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_q <= '0;
      size_q <= '0;
      member_q <= '0;
      lowest_q <= '0;
    end else begin
      rank_q <= rank;
      size_q <= size;
      member_q <= member;
      lowest_q <= lowest;
    end
  end

  // the map moves only at a boundary that restarts a channel
  assert property (@(posedge clk) disable iff (!rst_n) map_eff != $past(map_eff) |-> restart_mask != '0);

  function automatic logic entry_staged(input logic [2:0] flags, input logic [1:0] entry);
    case (entry)
      2'd1:    return flags[1];
      2'd2:    return flags[2];
      default: return flags[0];
    endcase
  endfunction

  // a channel is served when it holds a read and every slot has its entry staged
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ready[channel] = (pending_q[channel] != 2'd0) && (size_q[channel] != 4'd0)
          && !restart_mask[channel];
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (member_q[channel][slot] && !entry_staged(staged[slot], head_q[channel])) begin
          ready[channel] = 1'b0;
        end
      end
      last[channel] = ({1'b0, transfer_q[channel]} + 4'd1 == size_q[channel]);
    end
  end

  // the whole pipeline waits while the skid register is full
  assign advance = !skid_valid_q;
  assign request = advance ? ready : '0;

  gmp_demap_arbiter #(
    .WIDTH (CHANNELS)
  ) u_channel_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .grant   (grant)
  );

  always_comb begin
    grant_chan = '0;
    grant_transfer = '0;
    grant_size = '0;
    grant_head = '0;
    grant_last = 1'b0;
    grant_member = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (grant[channel]) begin
        grant_chan = 3'(channel);
        grant_transfer = transfer_q[channel];
        grant_size = size_q[channel];
        grant_head = head_q[channel];
        grant_last = last[channel];
        grant_member = member_q[channel];
      end
    end
  end

  // nco reads wait here, up to three a channel
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      skip[channel] = read_request[channel]
          && ((pending_q[channel] == 2'd3) || (fill[channel] <= 10'(pending_q[channel])));
      accept[channel] = read_request[channel] && !skip[channel];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
      transfer_q <= '0;
      head_q <= '0;
      demap_empty_event <= '0;
    end else begin
      demap_empty_event <= skip;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (restart_mask[channel]) begin
          pending_q[channel] <= '0;
          transfer_q[channel] <= '0;
          head_q[channel] <= '0;
        end else begin
          pending_q[channel] <= pending_q[channel] + 2'(accept[channel]) - 2'(grant[channel]);
          if (grant[channel]) begin
            transfer_q[channel] <= last[channel] ? 3'd0 : transfer_q[channel] + 3'd1;
            if (last[channel]) begin
              head_q[channel] <= (head_q[channel] == 2'd2) ? 2'd0 : head_q[channel] + 2'd1;
            end
          end
        end
      end
    end
  end

  always_comb begin
    gather_restart = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (restart_mask[channel] && gather_chan_q == 3'(channel)) begin
        gather_restart = 1'b1;
      end
    end
  end

  // granted transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_valid_q <= 1'b0;
      gather_last_q <= 1'b0;
    end else if (advance) begin
      gather_valid_q <= (grant != '0);
      gather_last_q <= grant_last;
    end else if (gather_restart) begin
      gather_valid_q <= 1'b0;
      gather_last_q <= 1'b0;
    end
  end

  gmp_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_chan_q <= '0;
      gather_transfer_q <= '0;
      gather_size_q <= '0;
      gather_head_q <= '0;
      gather_member_q <= '0;
    end else begin
      gather_chan_q <= grant_chan;
      gather_transfer_q <= grant_transfer;
      gather_size_q <= grant_size;
      gather_head_q <= grant_head;
      gather_member_q <= grant_member;
    end
  end

  // the entries of a set are released once its last word is gathered
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      release_entry[slot] = advance && gather_valid_q && gather_last_q && gather_member_q[slot];
    end
  end

  // lane i of word t holds stream byte 16t + ((i - rotate) mod 16); its rank is
  // that byte's index mod the slot count
  function automatic logic [2:0] lane_rank(input logic [6:0] position, input logic [3:0] slot_count);
    case (slot_count)
      4'd2:    return 3'(position[0]);
      4'd3:    return 3'(position % 7'd3);
      4'd4:    return 3'(position[1:0]);
      4'd5:    return 3'(position % 7'd5);
      4'd6:    return 3'(position % 7'd6);
      4'd7:    return 3'(position % 7'd7);
      4'd8:    return position[2:0];
      default: return 3'd0;
    endcase
  endfunction

  always_comb begin
    case (gather_size_q)
      4'd2, 4'd4, 4'd8: gather_rotate = gather_transfer_q;
      4'd6:             gather_rotate = (gather_transfer_q >= 3'd3) ? 3'd1 : 3'd0;
      default:          gather_rotate = 3'd0;
    endcase
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      case (gather_head_q)
        2'd1:    current[slot] = staging[slot][1];
        2'd2:    current[slot] = staging[slot][2];
        default: current[slot] = staging[slot][0];
      endcase
    end
  end

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      lane_offset[lane] = 4'(lane) - {1'b0, gather_rotate};
      lane_source[lane] = lane_rank({gather_transfer_q, lane_offset[lane]}, gather_size_q);
      gathered[lane] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (gather_member_q[slot] && rank_q[slot] == lane_source[lane]) begin
          gathered[lane] = gathered[lane] | current[slot][8*lane +: 8];
        end
      end
    end
  end

  // gathered word
  gmp_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (advance && gather_valid_q),
    .test_enable (scan_en),
    .gated_clk   (gathered_clk)
  );

  always_ff @(posedge gathered_clk) begin
    word_q <= gathered;
    word_chan_q <= gather_chan_q;
    word_rotate_q <= gather_rotate;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
    end else if (advance) begin
      word_valid_q <= gather_valid_q;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      rotated[lane] = word_q[4'(lane) + {1'b0, word_rotate_q}];
    end
  end

  // client output register and skid register; client_out_ready only enables them
  assign offer = advance && word_valid_q;
  assign load_out = !out_valid_q || client_out_ready;

  gmp_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out && (skid_valid_q || offer)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_chan_q <= '0;
      out_data_q <= '0;
    end else begin
      out_chan_q <= skid_valid_q ? skid_chan_q : word_chan_q;
      out_data_q <= skid_valid_q ? skid_data_q : rotated;
    end
  end

  gmp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!load_out && offer),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_chan_q <= word_chan_q;
    skid_data_q <= rotated;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (load_out) begin
      out_valid_q <= skid_valid_q || offer;
      skid_valid_q <= 1'b0;
    end else if (offer) begin
      skid_valid_q <= 1'b1;
    end
  end

  assign client_out_valid = out_valid_q;
  assign client_out_chan = out_chan_q;
  assign client_out_data = out_data_q;

  // fill in client words, one channel a cycle: entries of the lowest slot in
  // store and staging, times the slot count, less the words already sent. The
  // select is one-hot so that it never names a channel past the contexts.
  always_comb begin
    fill_slot = '0;
    fill_size = '0;
    fill_transfer = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (fill_select_q[channel]) begin
        fill_slot = lowest_q[channel];
        fill_size = size_q[channel];
        fill_transfer = transfer_q[channel];
      end
    end
  end

  assign fill_entries = slot_clear[fill_slot] ? 6'd0 : demap_write_ptr[fill_slot] - consumed_ptr[fill_slot];
  assign fill_value = 10'(fill_size) * 10'(fill_entries) - 10'(fill_transfer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_select_q <= CHANNELS'(1);
    end else begin
      fill_select_q <= {fill_select_q[CHANNELS-2:0], fill_select_q[CHANNELS-1]};
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_fill
    logic       fill_clk;
    logic [9:0] fill_q;

    gmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_select_q[channel] || restart_mask[channel]),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    always_ff @(posedge fill_clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_q <= '0;
      end else if (restart_mask[channel]) begin
        fill_q <= '0;
      end else begin
        fill_q <= fill_value;
      end
    end

    assign fill[channel] = fill_q;
  end

  assign demap_fill = fill;

endmodule
