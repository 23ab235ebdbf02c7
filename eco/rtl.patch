diff --git a/rtl/gmp_cm_gen.sv b/rtl/gmp_cm_gen.sv
index 303b173..604cfb3 100644
--- a/rtl/gmp_cm_gen.sv
+++ b/rtl/gmp_cm_gen.sv
@@ -20,7 +20,9 @@ module gmp_cm_gen
   input  logic [3:0]                fill_shift,
   output logic [CHANNELS-1:0][13:0] tx_cm_cur,
   output logic [CHANNELS-1:0][13:0] tx_cm_sent,
-  output logic [CHANNELS-1:0][13:0] tx_cm_following
+  output logic [CHANNELS-1:0][13:0] tx_cm_following,
+  output logic [CHANNELS-1:0][2:0]  tx_cnd_cur,
+  output logic [CHANNELS-1:0][2:0]  tx_cnd_following
 );
 
   // accepted words in the count window, at most 952n drained plus the
@@ -460,4 +462,28 @@ module gmp_cm_gen
   // the next period's sent Cm, complete about 160 cycles after the window close
   assign tx_cm_following = computed_q;
 
+  // residual count, carried R of the same close as the sent Cm
+  logic [CHANNELS-1:0][2:0] cnd_cur_q;
+  logic [CHANNELS-1:0][2:0] cnd_sent_q;
+
+  always_ff @(posedge boundary_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cnd_cur_q <= '0;
+      cnd_sent_q <= '0;
+    end else begin
+      cnd_cur_q <= cnd_sent_q;
+      for (int channel = 0; channel < CHANNELS; channel++) begin
+        cnd_sent_q[channel] <= residual_q[channel][2:0];
+      end
+    end
+  end
+
+  assign tx_cnd_cur = cnd_cur_q;
+
+  always_comb begin
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      tx_cnd_following[channel] = residual_q[channel][2:0];
+    end
+  end
+
 endmodule
diff --git a/rtl/gmp_compactor.sv b/rtl/gmp_compactor.sv
index d58edf5..5dc9798 100644
--- a/rtl/gmp_compactor.sv
+++ b/rtl/gmp_compactor.sv
@@ -17,7 +17,8 @@ module gmp_compactor
   output logic [7:0]          write_address,
   output logic [127:0]        write_data,
   output logic [7:0][5:0]     demap_write_ptr,
-  output logic [CHANNELS-1:0] demap_full_event
+  output logic [CHANNELS-1:0] demap_full_event,
+  output logic [CHANNELS-1:0][1:0] taken_words
 );
 
   slot_map_t           word_map_q;
@@ -190,6 +191,32 @@ module gmp_compactor
     end
   end
 
+  // data gmp words taken per channel, for the byte fill of clock recovery;
+  // every slot of a channel takes the same count
+  logic [CHANNELS-1:0][1:0] taken;
+  logic [CHANNELS-1:0][1:0] taken_q;
+
+  always_comb begin
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      taken[channel] = '0;
+      for (int slot = 0; slot < SLOTS; slot++) begin
+        if (enabled[slot] && owner[slot] == 3'(channel)) begin
+          taken[channel] = taken[channel] | accepted[slot];
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      taken_q <= '0;
+    end else begin
+      taken_q <= taken;
+    end
+  end
+
+  assign taken_words = taken_q;
+
   // byte q of an entry goes to lane (rank + size*q + q/block) mod 16, so that
   // the egress reads every client word with one slot select per lane
   function automatic logic [3:0] lane(input logic [2:0] slot_rank, input logic [3:0] slot_size,
diff --git a/rtl/gmp_distributor.sv b/rtl/gmp_distributor.sv
index 9729d33..1919556 100644
--- a/rtl/gmp_distributor.sv
+++ b/rtl/gmp_distributor.sv
@@ -17,6 +17,7 @@ module gmp_distributor
   input  logic [CHANNELS-1:0][13:0] tx_cm_following,
   input  logic                      coding_enable,
   input  logic [3:0][13:0]          pattern,
+  input  logic [CHANNELS-1:0][2:0]  tx_cnd_following,
   input  logic [7:0][5:0]           map_write_ptr,
   output logic [7:0][5:0]           map_read_ptr,
   output logic                      read_enable,
@@ -467,6 +468,7 @@ module gmp_distributor
     .cm_current    (tx_cm_cur),
     .coding_enable (coding_enable),
     .pattern       (pattern),
+    .tx_cnd        (tx_cnd_following),
     .overhead      (overhead)
   );
 
diff --git a/rtl/gmp_dpll.sv b/rtl/gmp_dpll.sv
index ee5f2b4..d0bb8e8 100644
--- a/rtl/gmp_dpll.sv
+++ b/rtl/gmp_dpll.sv
@@ -11,15 +11,18 @@ module gmp_dpll
   input  logic [CHANNELS-1:0]       restart_mask,
   input  logic [CHANNELS-1:0][9:0]  demap_fill,
   input  logic                      word_valid,
+  input  logic [CHANNELS-1:0][1:0]  taken_words,
+  input  logic [CHANNELS-1:0]       skip_event,
+  input  logic [CHANNELS-1:0][2:0]  rx_cnd,
   input  logic [3:0]                kp_shift,
   input  logic [3:0]                ki_shift,
   output logic [CHANNELS-1:0]       read_request
 );
 
   localparam int PHASE_BITS = 24;
-  localparam int INTEGRAL_BITS = 20;
-  localparam int PROPORTIONAL_BASE = 20;
-  localparam int INTEGRAL_BASE = 12;
+  localparam int INTEGRAL_BITS = 24;
+  localparam int PROPORTIONAL_BASE = 16;
+  localparam int INTEGRAL_BASE = 8;
 
   // cm * slots bytes a period of 7616 valid words is an increment of
   // cm * slots * 2^14 / 119 a valid word, and 140985 = (2^24 - 1) / 119; the
@@ -86,6 +89,19 @@ module gmp_dpll
   logic [CHANNELS-1:0]                    started_q;
   logic [CHANNELS-1:0][PHASE_BITS-1:0]    phase_q;
   logic [CHANNELS-1:0][PHASE_BITS:0]      phase_sum;
+  logic [CHANNELS-1:0][3:0]               channel_size_q;
+  logic [CHANNELS-1:0][13:0]              byte_fill_q;
+  logic [CHANNELS-1:0][3:0]               fraction_q;
+  logic [13:0]               select_bytes;
+  logic [3:0]                select_fraction;
+  logic [2:0]                select_cnd;
+  logic [13:0]               fetch_bytes_q;
+  logic [3:0]                fetch_fraction_q;
+  logic [2:0]                fetch_cnd_q;
+  logic signed [14:0]        detect_level_q;
+  logic signed [12:0]        detect_offset_q;
+  logic signed [15:0]        scale_byte_error_q;
+  logic signed [15:0]        filter_byte_error_q;
 
   // one channel a cycle, round robin. The select is one-hot so that it never
   // names a channel past the contexts, as a 3-bit count could.
@@ -180,7 +196,7 @@ module gmp_dpll
   // feed-forward rounded up, proportional and integral terms
   assign rate_sum = scale_product_q + (scale_product_q >> 24) + 35'd1023;
   assign forward = (PHASE_BITS + 1)'(rate_sum >> 10);
-  assign proportional = (31'(scale_error_q) <<< PROPORTIONAL_BASE) >>> kp_shift;
+  assign proportional = (31'(scale_byte_error_q) <<< PROPORTIONAL_BASE) >>> kp_shift;
   assign integral_term = (32'($signed(scale_integral)) <<< INTEGRAL_BASE) >>> ki_shift;
   assign correction_sum = 33'(proportional) + 33'(integral_term);
 
@@ -193,6 +209,7 @@ module gmp_dpll
       filter_error_q <= '0;
       filter_size_q <= '0;
       filter_dry_q <= 1'b0;
+      filter_byte_error_q <= '0;
     end else begin
       filter_valid_q <= scale_valid_q && (restart_mask & scale_select_q) == '0;
       filter_select_q <= scale_select_q;
@@ -201,6 +218,7 @@ module gmp_dpll
       filter_error_q <= scale_error_q;
       filter_size_q <= scale_size_q;
       filter_dry_q <= scale_dry_q;
+      filter_byte_error_q <= scale_byte_error_q;
     end
   end
 
@@ -238,10 +256,10 @@ module gmp_dpll
   // the integrator stops where it would drive the rate further into a limit
   assign integral_sign = filter_integral[INTEGRAL_BITS-1];
   assign integral_sum = $signed({integral_sign, filter_integral})
-      + (INTEGRAL_BITS + 1)'(filter_error_q);
+      + (INTEGRAL_BITS + 1)'(filter_byte_error_q);
 
   always_comb begin
-    if ((low && filter_error_q < 0 && integral_sign) || (high && filter_error_q > 0 && !integral_sign)) begin
+    if ((low && filter_byte_error_q < 0 && integral_sign) || (high && filter_byte_error_q > 0 && !integral_sign)) begin
       integral_next = filter_integral;
     end else if (integral_sum > (INTEGRAL_BITS + 1)'(INTEGRAL_CEILING)) begin
       integral_next = INTEGRAL_CEILING;
@@ -303,6 +321,86 @@ module gmp_dpll
     assign started_q[channel] = started_value_q;
   end
 
+  // byte fill: n bytes a data gmp word taken, 16 back for a skipped or
+  // dropped request and 16 out for each request. The request register lags
+  // the phase by one edge, so the fraction is taken from a copy of the phase
+  // that lags with it, and fill and fraction read in one cycle always agree.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      channel_size_q <= '0;
+    end else begin
+      channel_size_q <= map_sizes;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      byte_fill_q <= '0;
+    end else begin
+      for (int channel = 0; channel < CHANNELS; channel++) begin
+        if (restart_mask[channel]) begin
+          byte_fill_q[channel] <= '0;
+        end else begin
+          byte_fill_q[channel] <= byte_fill_q[channel]
+              + 14'(taken_words[channel]) * 14'(channel_size_q[channel])
+              + {9'b0, skip_event[channel], 4'b0}
+              - {9'b0, read_request[channel], 4'b0};
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fraction_q <= '0;
+    end else begin
+      for (int channel = 0; channel < CHANNELS; channel++) begin
+        fraction_q[channel] <= phase_q[channel][PHASE_BITS-1:PHASE_BITS-4];
+      end
+    end
+  end
+
+  // byte fill, phase fraction and residual count of one cycle, in step
+  // with the fetch of the word fill
+  always_comb begin
+    select_bytes = '0;
+    select_fraction = '0;
+    select_cnd = '0;
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      if (select_q[channel]) begin
+        select_bytes = byte_fill_q[channel];
+        select_fraction = fraction_q[channel];
+        select_cnd = rx_cnd[channel];
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fetch_bytes_q <= '0;
+      fetch_fraction_q <= '0;
+      fetch_cnd_q <= '0;
+    end else begin
+      fetch_bytes_q <= select_bytes;
+      fetch_fraction_q <= select_fraction;
+      fetch_cnd_q <= select_cnd;
+    end
+  end
+
+  // byte error E = F - floor(p / 2^20) + D - 256 n, in two adds, in step
+  // with the word error
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      detect_level_q <= '0;
+      detect_offset_q <= '0;
+      scale_byte_error_q <= '0;
+    end else begin
+      detect_level_q <= $signed({fetch_bytes_q[13], fetch_bytes_q}) - $signed({11'b0, fetch_fraction_q});
+      detect_offset_q <= $signed({10'b0, fetch_cnd_q}) - $signed({1'b0, fetch_size_q, 8'b0});
+      scale_byte_error_q <= 16'(detect_level_q) + 16'(detect_offset_q);
+    end
+  end
+
   // numerically controlled oscillators: a carry is one client word
   always_comb begin
     for (int channel = 0; channel < CHANNELS; channel++) begin
diff --git a/rtl/gmp_extractor.sv b/rtl/gmp_extractor.sv
index 7c11c62..e712bfb 100644
--- a/rtl/gmp_extractor.sv
+++ b/rtl/gmp_extractor.sv
@@ -27,14 +27,17 @@ module gmp_extractor
   output logic                      map_pending,
   output logic [CHANNELS-1:0]       jc_hunt,
   output logic [CHANNELS-1:0]       jc_error_event,
-  output logic [CHANNELS-1:0]       demap_full_event
+  output logic [CHANNELS-1:0]       demap_full_event,
+  output logic [CHANNELS-1:0][2:0]  rx_cnd_cur,
+  output logic [CHANNELS-1:0]       cnd_error_event,
+  output logic [CHANNELS-1:0][1:0]  taken_words
 );
 
   logic                      valid_q;
   logic                      frame_q;
   logic                      mframe_q;
   logic [127:0]              data_q;
-  logic [23:0]               overhead_q;
+  logic [47:0]               overhead_q;
   logic [2:0]                frame_count_q;
   logic                      aligned_q;
   logic [2:0]                frame_index;
@@ -84,7 +87,7 @@ module gmp_extractor
 
   always_ff @(posedge clk) begin
     data_q <= line_rx_data;
-    overhead_q <= line_rx_oh[47:24];
+    overhead_q <= line_rx_oh;
   end
 
   // frame index within the multiframe, known from the first multiframe strobe
@@ -160,8 +163,10 @@ module gmp_extractor
     .cm_next        (cm_next),
     .cm_double_next (cm_double_next),
     .hunt           (jc_hunt),
-    .next_changed   (next_changed),
-    .jc_error_event (jc_error_event)
+    .next_changed    (next_changed),
+    .jc_error_event  (jc_error_event),
+    .cnd_cur         (rx_cnd_cur),
+    .cnd_error_event (cnd_error_event)
   );
 
   // data or stuff for both halves, per channel. A restart falls on a multiframe
@@ -307,7 +312,8 @@ module gmp_extractor
     .write_address    (write_address),
     .write_data       (write_data),
     .demap_write_ptr  (demap_write_ptr),
-    .demap_full_event (demap_full_event)
+    .demap_full_event (demap_full_event),
+    .taken_words      (taken_words)
   );
 
   // the egress and clock recovery see the map and restarts in step with the compactor
diff --git a/rtl/gmp_jc_check.sv b/rtl/gmp_jc_check.sv
index 2ffa6c6..78884c3 100644
--- a/rtl/gmp_jc_check.sv
+++ b/rtl/gmp_jc_check.sv
@@ -8,7 +8,7 @@ module gmp_jc_check
   input  logic                      scan_en,
   input  logic                      jc_word,
   input  logic [2:0]                frame_index,
-  input  logic [23:0]               overhead,
+  input  logic [47:0]               overhead,
   input  slot_map_t                 map_next,
   input  logic                      boundary,
   input  logic [CHANNELS-1:0]       start_mask,
@@ -18,7 +18,9 @@ module gmp_jc_check
   output logic [CHANNELS-1:0][13:0] cm_double_next,
   output logic [CHANNELS-1:0]       hunt,
   output logic [CHANNELS-1:0]       next_changed,
-  output logic [CHANNELS-1:0]       jc_error_event
+  output logic [CHANNELS-1:0]       jc_error_event,
+  output logic [CHANNELS-1:0][2:0]  cnd_cur,
+  output logic [CHANNELS-1:0]       cnd_error_event
 );
 
   localparam logic [2:0] STEP_NONE = 3'b000;
@@ -77,11 +79,49 @@ module gmp_jc_check
       block_q <= '0;
       syndrome_q <= '0;
     end else begin
-      block_q <= overhead[23:8];
-      syndrome_q <= crc8_jc(overhead[23:8]) ^ overhead[7:0];
+      block_q <= overhead[47:32];
+      syndrome_q <= crc8_jc(overhead[47:32]) ^ overhead[31:24];
     end
   end
 
+  // jc4 to jc6: d1 to d10 and crc1 to crc5, the reserved bits ignored
+  logic [9:0] cnd_received;
+  logic [4:0] cnd_crc;
+  logic       cnd_pass_q;
+  logic [9:0] cnd_q;
+  logic [3:0] owner_slots;
+  logic [3:0] owner_slots_q;
+  logic [9:0] cnd_limit;
+  logic [2:0] cnd_clamped;
+
+  assign cnd_received = {overhead[20:16], overhead[12:8]};
+  assign cnd_crc = overhead[4:0];
+
+  // slot count of the frame's channel in the next-period map, for the clamp
+  always_comb begin
+    owner_slots = '0;
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      if (map_next[slot] == map_next[frame_index]) begin
+        owner_slots = owner_slots + 4'd1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cnd_pass_q <= 1'b0;
+      cnd_q <= '0;
+      owner_slots_q <= '0;
+    end else begin
+      cnd_pass_q <= (crc5_cnd(cnd_received) == cnd_crc);
+      cnd_q <= cnd_received;
+      owner_slots_q <= owner_slots;
+    end
+  end
+
+  assign cnd_limit = 10'(owner_slots_q) - 10'd1;
+  assign cnd_clamped = (cnd_q > cnd_limit) ? cnd_limit[2:0] : cnd_q[2:0];
+
   // only the frame of the channel's highest slot carries its block
   assign channel = map_next[frame_index][2:0];
   assign check = jc_word && highest[frame_index];
@@ -90,24 +130,26 @@ module gmp_jc_check
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       jc_error_event <= '0;
+      cnd_error_event <= '0;
     end else begin
       for (int index = 0; index < CHANNELS; index++) begin
         jc_error_event[index] <= check && !pass && (channel == 3'(index));
+        cnd_error_event[index] <= check && !cnd_pass_q && (channel == 3'(index));
       end
     end
   end
 
   // count state of the frame's channel, selected ahead of its block and steady until the write
-  logic [7:0][13:0]               next_by_channel;
-  logic [7:0]                     hunt_by_channel;
-  logic [7:0]                     held_by_channel;
-  logic [7:0][1:0][13:0]          candidate_by_channel;
-  logic [CHANNELS-1:0]            held;
+  logic [7:0][13:0]      next_by_channel;
+  logic [7:0]            hunt_by_channel;
+  logic [7:0]            held_by_channel;
+  logic [7:0][1:0][13:0] candidate_by_channel;
+  logic [CHANNELS-1:0]   held;
   logic [CHANNELS-1:0][1:0][13:0] candidate;
-  logic [13:0]                    next_q;
-  logic                           hunt_q;
-  logic                           held_q;
-  logic [1:0][13:0]               candidate_q;
+  logic [13:0]           next_q;
+  logic                  hunt_q;
+  logic                  held_q;
+  logic [1:0][13:0]      candidate_q;
 
   always_comb begin
     next_by_channel = '0;
@@ -467,4 +509,45 @@ module gmp_jc_check
     end
   end
 
+  // residual count: taken only with both crcs good. A changed channel takes
+  // no value from its B1 to its B3, because those periods carry the start
+  // sequence and a far end's count there belongs to no ruled Cm.
+  logic [CHANNELS-1:0]      cnd_take;
+  logic [CHANNELS-1:0][2:0] cnd_next_q;
+  logic [CHANNELS-1:0][2:0] cnd_cur_q;
+  logic [CHANNELS-1:0][1:0] cnd_hold_q;
+
+  always_comb begin
+    for (int index = 0; index < CHANNELS; index++) begin
+      cnd_take[index] = check && pass && cnd_pass_q && (channel == 3'(index));
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cnd_next_q <= '0;
+      cnd_cur_q <= '0;
+      cnd_hold_q <= '0;
+    end else begin
+      for (int index = 0; index < CHANNELS; index++) begin
+        if (clear[index]) begin
+          cnd_next_q[index] <= '0;
+          cnd_hold_q[index] <= 2'd2;
+        end else begin
+          if (cnd_take[index] && (cnd_hold_q[index] == 2'd0)) begin
+            cnd_next_q[index] <= cnd_clamped;
+          end
+          if (boundary && (cnd_hold_q[index] != 2'd0)) begin
+            cnd_hold_q[index] <= cnd_hold_q[index] - 2'd1;
+          end
+        end
+        if (boundary) begin
+          cnd_cur_q[index] <= cnd_next_q[index];
+        end
+      end
+    end
+  end
+
+  assign cnd_cur = cnd_cur_q;
+
 endmodule
diff --git a/rtl/gmp_jc_insert.sv b/rtl/gmp_jc_insert.sv
index 286c460..30105d7 100644
--- a/rtl/gmp_jc_insert.sv
+++ b/rtl/gmp_jc_insert.sv
@@ -14,6 +14,7 @@ module gmp_jc_insert
   input  logic [CHANNELS-1:0][13:0] cm_following,
   input  logic [CHANNELS-1:0][13:0] cm_sent,
   input  logic [CHANNELS-1:0][13:0] cm_current,
+  input  logic [CHANNELS-1:0][2:0]  tx_cnd,
   input  logic                      coding_enable,
   input  logic [3:0][13:0]          pattern,
   output logic [47:0]               overhead
@@ -60,6 +61,7 @@ module gmp_jc_insert
   logic [7:0][13:0] following_by_channel;
   logic [7:0][13:0] sent_by_channel;
   logic [7:0][13:0] current_by_channel;
+  logic [7:0][2:0]  cnd_by_channel;
   logic [2:0]       channel;
   logic             highest;
 
@@ -67,7 +69,9 @@ module gmp_jc_insert
     following_by_channel = '0;
     sent_by_channel = '0;
     current_by_channel = '0;
+    cnd_by_channel = '0;
     for (int index = 0; index < CHANNELS; index++) begin
+      cnd_by_channel[index] = tx_cnd[index];
       following_by_channel[index] = cm_following[index];
       sent_by_channel[index] = cm_sent[index];
       current_by_channel[index] = cm_current[index];
@@ -82,15 +86,18 @@ module gmp_jc_insert
   logic        highest_q;
   logic [13:0] carried_q;
   logic [13:0] previous_q;
+  logic [2:0]  cnd_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       highest_q <= 1'b0;
       carried_q <= '0;
       previous_q <= '0;
+      cnd_q <= '0;
     end else begin
       highest_q <= highest;
       carried_q <= following_by_channel[channel];
+      cnd_q <= cnd_by_channel[channel];
       if (block_slot == 3'd0) begin
         previous_q <= sent_by_channel[channel];
       end else begin
@@ -104,6 +111,7 @@ module gmp_jc_insert
   logic [13:0] change_carried_q;
   logic [13:0] change_previous_q;
   logic [14:0] change_q;
+  logic [2:0]  change_cnd_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -111,11 +119,13 @@ module gmp_jc_insert
       change_carried_q <= '0;
       change_previous_q <= '0;
       change_q <= '0;
+      change_cnd_q <= '0;
     end else begin
       change_highest_q <= highest_q;
       change_carried_q <= carried_q;
       change_previous_q <= previous_q;
       change_q <= {1'b0, carried_q} - {1'b0, previous_q};
+      change_cnd_q <= cnd_q;
     end
   end
 
@@ -124,6 +134,7 @@ module gmp_jc_insert
   logic [15:0] code;
   logic        code_highest_q;
   logic [15:0] code_q;
+  logic [2:0]  code_cnd_q;
 
   assign changed = change_q != 15'd0;
 
@@ -144,16 +155,25 @@ module gmp_jc_insert
     if (!rst_n) begin
       code_highest_q <= 1'b0;
       code_q <= '0;
+      code_cnd_q <= '0;
     end else begin
       code_highest_q <= change_highest_q;
       code_q <= code;
+      code_cnd_q <= change_cnd_q;
     end
   end
 
+  // jc4 to jc6: the count is at most 7, so d1 to d5 and jc4 stay zero
+  logic [7:0] jc5;
+  logic [7:0] jc6;
+
+  assign jc5 = {5'b0, code_cnd_q};
+  assign jc6 = {3'b0, crc5_cnd({7'b0, code_cnd_q})};
+
   // the framer takes JC1 of frame f before row 1 of f and JC3 before row 3, so the block of frame f
   // is held from word 714 of frame f-1 to word 713 of frame f
   logic        jc_clk;
-  logic [23:0] jc_q;
+  logic [47:0] jc_q;
 
   gmp_clock_gate u_jc_gate (
     .clk         (clk),
@@ -166,7 +186,7 @@ module gmp_jc_insert
     if (!rst_n) begin
       jc_q <= '0;
     end else begin
-      jc_q <= code_highest_q ? {code_q, crc8_jc(code_q)} : 24'd0;
+      jc_q <= code_highest_q ? {code_q, crc8_jc(code_q), 8'h00, jc5, jc6} : 48'd0;
     end
   end
 
@@ -174,7 +194,7 @@ module gmp_jc_insert
     if (!rst_n) begin
       overhead <= '0;
     end else if (word_valid) begin
-      overhead <= {jc_q, 24'd0};
+      overhead <= jc_q;
     end else begin
       overhead <= '0;
     end
diff --git a/rtl/gmp_pkg.sv b/rtl/gmp_pkg.sv
index ff321b2..c62b956 100644
--- a/rtl/gmp_pkg.sv
+++ b/rtl/gmp_pkg.sv
@@ -22,6 +22,21 @@ package gmp_pkg;
     return crc;
   endfunction
 
+  // crc1 to crc5 of the sideband count, x^5 + x + 1 over d1 to d10
+  function automatic logic [4:0] crc5_cnd(input logic [9:0] count);
+    logic [4:0] crc;
+    logic feedback;
+    crc = 5'h00;
+    for (int index = 9; index >= 0; index--) begin
+      feedback = crc[4] ^ count[index];
+      crc = {crc[3:0], 1'b0};
+      if (feedback) begin
+        crc = crc ^ 5'h03;
+      end
+    end
+    return crc;
+  endfunction
+
   function automatic logic [13:0] double_mod_pserver(input logic [13:0] cm);
     logic [14:0] doubled;
     doubled = {cm, 1'b0};
diff --git a/rtl/gmp_regfile.sv b/rtl/gmp_regfile.sv
index df221ec..830ef33 100644
--- a/rtl/gmp_regfile.sv
+++ b/rtl/gmp_regfile.sv
@@ -25,6 +25,9 @@ module gmp_regfile
   input  logic [CHANNELS-1:0]       demap_full_event,
   input  logic [CHANNELS-1:0]       demap_empty_event,
   input  logic [CHANNELS-1:0]       jc_hunt,
+  input  logic [CHANNELS-1:0]       cnd_error_event,
+  input  logic [CHANNELS-1:0][2:0]  tx_cnd_cur,
+  input  logic [CHANNELS-1:0][2:0]  rx_cnd_cur,
   output slot_map_t                 map_written,
   output logic [CHANNELS-1:0][13:0] nominal_cm,
   output logic [3:0]                fill_shift,
@@ -49,6 +52,9 @@ module gmp_regfile
   localparam logic [4:0] GROUP_TX_CM = 5'd2;
   localparam logic [4:0] GROUP_RX_CM = 5'd3;
   localparam logic [5:0] QUAD_JC_PATTERN = 6'h16;
+  localparam logic [4:0] GROUP_CND_ERRORS = 5'd8;
+  localparam logic [4:0] GROUP_TX_CND = 5'd9;
+  localparam logic [4:0] GROUP_RX_CND = 5'd10;
 
   logic                           request_sync;
   logic                           ring_active;
@@ -87,6 +93,10 @@ module gmp_regfile
   logic [3:0][CHANNELS-1:0]       counter_event;
   logic [3:0][CHANNELS-1:0][15:0] counter_q;
   logic [3:0][7:0][15:0]          counter_table;
+  logic [7:0][15:0]               cnd_error_table;
+  logic [7:0][2:0]                tx_cnd_table;
+  logic [7:0][2:0]                rx_cnd_table;
+  logic [CHANNELS-1:0][15:0]      cnd_error_q;
 
   // handshake, core half
   gmp_sync #(
@@ -166,6 +176,10 @@ module gmp_regfile
     end else if (access_address_q[7:2] == QUAD_JC_PATTERN) begin
       address_exists = 1'b1;
       address_writable = 1'b1;
+    end else if ((access_address_q[7:3] == GROUP_CND_ERRORS) || (access_address_q[7:3] == GROUP_TX_CND)
+              || (access_address_q[7:3] == GROUP_RX_CND)) begin
+      address_exists = channel_exists;
+      address_writable = (access_address_q[7:3] == GROUP_CND_ERRORS);
     end
   end
 
@@ -182,6 +196,9 @@ module gmp_regfile
       for (genvar group = 0; group < 4; group++) begin : counter
         assign counter_table[group][c] = counter_q[group][c];
       end
+      assign cnd_error_table[c] = cnd_error_q[c];
+      assign tx_cnd_table[c] = tx_cnd_cur[c];
+      assign rx_cnd_table[c] = rx_cnd_cur[c];
     end else begin : unused
       assign nominal_table[c] = '0;
       assign tx_cm_table[c] = '0;
@@ -190,6 +207,9 @@ module gmp_regfile
       for (genvar group = 0; group < 4; group++) begin : counter
         assign counter_table[group][c] = '0;
       end
+      assign cnd_error_table[c] = '0;
+      assign tx_cnd_table[c] = '0;
+      assign rx_cnd_table[c] = '0;
     end
   end
 
@@ -214,6 +234,9 @@ module gmp_regfile
       GROUP_RX_CM: read_value = {2'd0, rx_cm_table[channel]};
       5'd4, 5'd5, 5'd6, 5'd7: read_value = counter_table[access_address_q[4:3]][channel];
       QUAD_JC_PATTERN[5:1]: read_value = {2'd0, pattern[access_address_q[1:0]]};
+      GROUP_CND_ERRORS: read_value = cnd_error_table[channel];
+      GROUP_TX_CND: read_value = {13'd0, tx_cnd_table[channel]};
+      GROUP_RX_CND: read_value = {13'd0, rx_cnd_table[channel]};
       default: read_value = '0;
     endcase
   end
@@ -397,4 +420,32 @@ module gmp_regfile
     end
   end
 
+  // crc-5 failures, a counter like those above
+  for (genvar c = 0; c < CHANNELS; c++) begin : cnd_counter
+    logic        clear;
+    logic        counter_clk;
+    logic [15:0] value_q;
+
+    assign clear = write_done && (access_address_q[7:3] == GROUP_CND_ERRORS) && (channel == 3'(c));
+
+    gmp_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (in_reset || clear || cnd_error_event[c]),
+      .test_enable (scan_en),
+      .gated_clk   (counter_clk)
+    );
+
+    always_ff @(posedge counter_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        value_q <= '0;
+      end else if (clear) begin
+        value_q <= {15'd0, cnd_error_event[c]};
+      end else begin
+        value_q <= value_q + {15'd0, ~&value_q};
+      end
+    end
+
+    assign cnd_error_q[c] = value_q;
+  end
+
 endmodule
diff --git a/rtl/sado_gmp.sv b/rtl/sado_gmp.sv
index a26db80..d876b33 100644
--- a/rtl/sado_gmp.sv
+++ b/rtl/sado_gmp.sv
@@ -110,6 +110,11 @@ module sado_gmp
   logic [CHANNELS-1:0]       map_empty_event;
   logic [CHANNELS-1:0]       demap_full_event;
   logic [CHANNELS-1:0]       demap_empty_event;
+  logic [CHANNELS-1:0][2:0]  tx_cnd_cur;
+  logic [CHANNELS-1:0][2:0]  tx_cnd_following;
+  logic [CHANNELS-1:0][2:0]  rx_cnd_cur;
+  logic [CHANNELS-1:0]       cnd_error_event;
+  logic [CHANNELS-1:0][1:0]  taken_words;
 
   // chains are stitched in the layout
   assign scan_out = 8'd0;
@@ -148,7 +153,8 @@ module sado_gmp
   );
 
   gmp_regfile #(
-    .CHANNELS (CHANNELS)
+    .CHANNELS (CHANNELS),
+    .REVISION (16'h0002)
   ) u_regs (
     .clk               (clk),
     .rst_n             (rst_core_n),
@@ -170,6 +176,9 @@ module sado_gmp
     .demap_full_event  (demap_full_event),
     .demap_empty_event (demap_empty_event),
     .jc_hunt           (jc_hunt),
+    .cnd_error_event   (cnd_error_event),
+    .tx_cnd_cur        (tx_cnd_cur),
+    .rx_cnd_cur        (rx_cnd_cur),
     .map_written       (map_written),
     .nominal_cm        (nominal_cm),
     .fill_shift        (fill_shift),
@@ -221,7 +230,9 @@ module sado_gmp
     .fill_shift    (fill_shift),
     .tx_cm_cur       (tx_cm_cur),
     .tx_cm_sent      (tx_cm_sent),
-    .tx_cm_following (tx_cm_following)
+    .tx_cm_following (tx_cm_following),
+    .tx_cnd_cur       (tx_cnd_cur),
+    .tx_cnd_following (tx_cnd_following)
   );
 
   gmp_store u_map_store (
@@ -252,6 +263,7 @@ module sado_gmp
     .tx_cm_following (tx_cm_following),
     .coding_enable   (coding_enable),
     .pattern         (pattern),
+    .tx_cnd_following (tx_cnd_following),
     .map_write_ptr   (map_write_ptr),
     .map_read_ptr    (map_read_ptr),
     .read_enable     (map_read_enable),
@@ -298,7 +310,10 @@ module sado_gmp
     .map_pending      (rx_map_pending),
     .jc_hunt          (jc_hunt),
     .jc_error_event   (jc_error_event),
-    .demap_full_event (demap_full_event)
+    .demap_full_event (demap_full_event),
+    .rx_cnd_cur       (rx_cnd_cur),
+    .cnd_error_event  (cnd_error_event),
+    .taken_words      (taken_words)
   );
 
   gmp_store u_demap_store (
@@ -323,6 +338,9 @@ module sado_gmp
     .restart_mask (rx_restart_mask),
     .demap_fill   (demap_fill),
     .word_valid   (rx_word_valid),
+    .taken_words  (taken_words),
+    .skip_event   (demap_empty_event),
+    .rx_cnd       (rx_cnd_cur),
     .kp_shift     (kp_shift),
     .ki_shift     (ki_shift),
     .read_request (read_request)
