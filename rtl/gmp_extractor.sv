module gmp_extractor
  import gmp_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      line_rx_valid,
  input  logic                      line_rx_frame,
  input  logic                      line_rx_mframe,
  input  logic [127:0]              line_rx_data,
  input  logic [47:0]               line_rx_oh,
  input  slot_map_t                 map_written,
  input  logic [3:0][13:0]          pattern,
  input  logic [7:0][5:0]           demap_read_ptr,
  output logic                      write_enable,
  output logic [7:0]                write_address,
  output logic [127:0]              write_data,
  output logic [7:0][5:0]           demap_write_ptr,
  output logic [CHANNELS-1:0][13:0] rx_cm_cur,
  output slot_map_t                 map_eff,
  output logic [CHANNELS-1:0][3:0]  map_sizes,
  output logic [CHANNELS-1:0]       restart_mask,
  output logic                      boundary,
  output logic                      word_valid,
  output logic                      map_pending,
  output logic [CHANNELS-1:0]       jc_hunt,
  output logic [CHANNELS-1:0]       jc_error_event,
  output logic [CHANNELS-1:0]       demap_full_event
);

  logic                      valid_q;
  logic                      frame_q;
  logic                      mframe_q;
  logic [127:0]              data_q;
  logic [23:0]               overhead_q;
  logic [2:0]                frame_count_q;
  logic                      aligned_q;
  logic [2:0]                frame_index;
  logic                      word_boundary;
  logic                      word_close;
  slot_map_t                 rx_map_eff;
  slot_map_t                 rx_map_next;
  logic                      take;
  logic [CHANNELS-1:0]       start_mask;
  logic [CHANNELS-1:0]       restart;
  logic [CHANNELS-1:0][13:0] cm_next;
  logic [CHANNELS-1:0][13:0] cm_double_next;
  logic [CHANNELS-1:0]       next_changed;
  logic [CHANNELS-1:0]       data_first;
  logic [CHANNELS-1:0][1:0]  data_count;
  logic [9:0]                word_count_q;
  logic                      jc_word_q;
  logic [2:0]                frame_index_q;
  logic [127:0]              word_data_q;
  logic [127:0]              compact_data_q;
  logic [7:0]                take_first;
  logic [7:0][1:0]           byte_count;
  logic [7:0]                take_first_q;
  logic [7:0][1:0]           byte_count_q;
  slot_map_t                 compact_map_q;
  logic [CHANNELS-1:0]       restart_delay_q;
  logic [CHANNELS-1:0]       restart_q;
  logic                      boundary_delay_q;
  logic                      boundary_q;

  // line receive port registers; words are ignored in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      frame_q <= 1'b0;
      mframe_q <= 1'b0;
    end else begin
      valid_q <= line_rx_valid;
      frame_q <= line_rx_frame;
      mframe_q <= line_rx_mframe;
    end
  end

  // a valid receive word in the port register, which paces clock recovery's
  // feed-forward
  assign word_valid = valid_q;

  always_ff @(posedge clk) begin
    data_q <= line_rx_data;
    overhead_q <= line_rx_oh[47:24];
  end

  // frame index within the multiframe, known from the first multiframe strobe
  assign frame_index = mframe_q ? 3'd0 : frame_count_q + 3'd1;
  assign word_boundary = valid_q && mframe_q;
  assign word_close = valid_q && frame_q && aligned_q && (frame_index == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count_q <= '0;
      aligned_q <= 1'b0;
    end else if (valid_q && frame_q) begin
      frame_count_q <= frame_index;
      aligned_q <= aligned_q || mframe_q;
    end
  end

  // receive slot map
  gmp_map_control #(
    .CHANNELS (CHANNELS)
  ) u_rx_map (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .window_close  (word_close),
    .boundary      (word_boundary),
    .map_written   (map_written),
    .map_eff       (rx_map_eff),
    .map_next      (rx_map_next),
    .map_following (),
    .map_cm        (),
    .take          (take),
    .start_mask    (start_mask),
    .restart_mask  (restart),
    .pending       (map_pending)
  );

  // justification control and received cm
  // the framer has JC3 of frame f only after row 3, so the block of frame f is read on word 714 and
  // the overhead of every other word is ignored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count_q <= '0;
    end else if (valid_q) begin
      word_count_q <= frame_q ? 10'd1 : word_count_q + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jc_word_q <= 1'b0;
      frame_index_q <= '0;
    end else begin
      jc_word_q <= valid_q && !frame_q && aligned_q && (word_count_q == 10'd714);
      frame_index_q <= frame_count_q;
    end
  end

  gmp_jc_check #(
    .CHANNELS (CHANNELS)
  ) u_jc_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .jc_word        (jc_word_q),
    .frame_index    (frame_index_q),
    .overhead       (overhead_q),
    .map_next       (rx_map_next),
    .boundary       (word_boundary),
    .start_mask     (take ? start_mask : '0),
    .pattern        (pattern),
    .cm_cur         (rx_cm_cur),
    .cm_next        (cm_next),
    .cm_double_next (cm_double_next),
    .hunt           (jc_hunt),
    .next_changed   (next_changed),
    .jc_error_event (jc_error_event)
  );

  // data or stuff for both halves, per channel. A restart falls on a multiframe
  // word, which already starts the accumulator from zero, and a far end may
  // carry data in that word, so the decision is not held in restart.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : decision
    gmp_decision u_decision (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .valid          (valid_q),
      .boundary       (word_boundary),
      .restart        (1'b0),
      .next_load      (next_changed[channel]),
      .cm_next        (cm_next[channel]),
      .cm_double_next (cm_double_next[channel]),
      .d0             (data_first[channel]),
      .d1             (),
      .count          (data_count[channel])
    );
  end

  // bytes each slot takes from the word; the data of an idle word is never
  // taken, so the word registers hold on idle cycles
  logic word_valid_q;
  logic word_clk;
  logic compact_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= valid_q;
    end
  end

  gmp_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (valid_q),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data_q <= data_q;
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      take_first[slot] = 1'b0;
      byte_count[slot] = '0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (rx_map_eff[slot] == {1'b1, 3'(channel)}) begin
          take_first[slot] = data_first[channel];
          byte_count[slot] = data_count[channel];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_first_q <= '0;
      byte_count_q <= '0;
      restart_delay_q <= '0;
      restart_q <= '0;
      boundary_delay_q <= 1'b0;
      boundary_q <= 1'b0;
    end else begin
      take_first_q <= take_first;
      byte_count_q <= byte_count;
      restart_delay_q <= restart;
      restart_q <= restart_delay_q;
      boundary_delay_q <= word_boundary;
      boundary_q <= boundary_delay_q;
    end
  end

  gmp_clock_gate u_compact_gate (
    .clk         (clk),
    .enable      (word_valid_q),
    .test_enable (scan_en),
    .gated_clk   (compact_clk)
  );

  always_ff @(posedge compact_clk) begin
    compact_data_q <= word_data_q;
  end

  // rx_map_eff changes only at the edge that takes the boundary word, so its
  // copies are clocked in the cycle after
  logic map_clk;

  gmp_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (boundary_delay_q),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  // each channel's slot count in the same map, counted ahead of the register
  // so that clock recovery takes it without the count
  logic [CHANNELS-1:0][3:0] map_sizes_now;
  logic [CHANNELS-1:0][3:0] map_sizes_q;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      map_sizes_now[channel] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (rx_map_eff[slot] == {1'b1, 3'(channel)}) begin
          map_sizes_now[channel] = map_sizes_now[channel] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      compact_map_q <= '0;
      map_sizes_q <= '0;
    end else begin
      compact_map_q <= rx_map_eff;
      map_sizes_q <= map_sizes_now;
    end
  end

  // residues and the demap store write queue, given the map and restarts a
  // cycle ahead of the word
  gmp_compactor #(
    .CHANNELS (CHANNELS)
  ) u_compactor (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .map_eff          (rx_map_eff),
    .map_change       (boundary_delay_q),
    .restart_mask     (restart_delay_q),
    .take_first       (take_first_q),
    .byte_count       (byte_count_q),
    .line_data        (compact_data_q),
    .demap_read_ptr   (demap_read_ptr),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .demap_write_ptr  (demap_write_ptr),
    .demap_full_event (demap_full_event)
  );

  // the egress and clock recovery see the map and restarts in step with the compactor
  assign map_eff = compact_map_q;
  assign map_sizes = map_sizes_q;
  assign restart_mask = restart_q;
  assign boundary = boundary_q;

endmodule
