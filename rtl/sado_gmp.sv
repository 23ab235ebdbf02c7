module sado_gmp
  import gmp_pkg::*;
#(
  parameter int CHANNELS = 6
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  input  logic         client_in_valid,
  input  logic [2:0]   client_in_chan,
  input  logic [127:0] client_in_data,
  output logic [7:0]   client_in_ready,

  output logic         client_out_valid,
  output logic [2:0]   client_out_chan,
  output logic [127:0] client_out_data,
  input  logic         client_out_ready,

  input  logic         line_tx_valid,
  input  logic         line_tx_frame,
  input  logic         line_tx_mframe,
  output logic [127:0] line_tx_data,
  output logic [47:0]  line_tx_oh,

  input  logic         line_rx_valid,
  input  logic         line_rx_frame,
  input  logic         line_rx_mframe,
  input  logic [127:0] line_rx_data,
  input  logic [47:0]  line_rx_oh,

  input  logic [143:0] pass_in,
  output logic [143:0] pass_out,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic                      rst_core_n;
  logic                      ring_rst_sync_n;

  logic                      request;
  logic                      request_write;
  logic [7:0]                request_address;
  logic [15:0]               request_data;
  logic                      acknowledge;
  logic [1:0]                response_status;
  logic [15:0]               response_data;

  slot_map_t                 map_written;
  logic [CHANNELS-1:0][13:0] nominal_cm;
  logic [3:0]                fill_shift;
  logic [3:0]                kp_shift;
  logic [3:0]                ki_shift;
  logic                      coding_enable;
  logic [3:0][13:0]          pattern;

  logic                      tx_window_close;
  logic                      tx_boundary;
  slot_map_t                 tx_map_eff;
  slot_map_t                 tx_map_cm;
  logic                      tx_take;
  logic [CHANNELS-1:0]       tx_start_mask;
  logic [CHANNELS-1:0]       tx_restart_mask;
  logic                      tx_map_pending;
  logic [CHANNELS-1:0][13:0] tx_cm_cur;
  logic [CHANNELS-1:0][13:0] tx_cm_sent;
  logic [CHANNELS-1:0][13:0] tx_cm_following;
  logic [CHANNELS-1:0]       accepted;
  logic [CHANNELS-1:0]       store_full;
  logic [CHANNELS-1:0][1:0]  stuff_words;

  logic                      map_write_enable;
  logic [7:0]                map_write_address;
  logic [127:0]              map_write_data;
  logic                      map_read_enable;
  logic [7:0]                map_read_address;
  logic [127:0]              map_read_data;
  logic [7:0][5:0]           map_write_ptr;
  logic [7:0][5:0]           map_read_ptr;

  slot_map_t                 rx_map_eff;
  logic [CHANNELS-1:0][3:0]  rx_map_sizes;
  logic [CHANNELS-1:0]       rx_restart_mask;
  logic                      rx_word_valid;
  logic                      rx_map_pending;
  logic [CHANNELS-1:0][13:0] rx_cm_cur;

  logic                      demap_write_enable;
  logic [7:0]                demap_write_address;
  logic [127:0]              demap_write_data;
  logic                      demap_read_enable;
  logic [7:0]                demap_read_address;
  logic [127:0]              demap_read_data;
  logic [7:0][5:0]           demap_write_ptr;
  logic [7:0][5:0]           demap_read_ptr;
  logic [CHANNELS-1:0][9:0]  demap_fill;
  logic [CHANNELS-1:0]       read_request;

  logic [CHANNELS-1:0]       jc_hunt;
  logic [CHANNELS-1:0]       jc_error_event;
  logic [CHANNELS-1:0]       map_empty_event;
  logic [CHANNELS-1:0]       demap_full_event;
  logic [CHANNELS-1:0]       demap_empty_event;

  // chains are stitched in the layout
  assign scan_out = 8'd0;

  // resets
  gmp_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  gmp_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  // register ring
  gmp_ring_slave u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .core_rst_n      (rst_core_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_status (response_status),
    .response_data   (response_data)
  );

  gmp_regfile #(
    .CHANNELS (CHANNELS)
  ) u_regs (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .ring_rst_n        (ring_rst_sync_n),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .response_status   (response_status),
    .response_data     (response_data),
    .tx_map_pending    (tx_map_pending),
    .rx_map_pending    (rx_map_pending),
    .tx_cm_cur         (tx_cm_cur),
    .rx_cm_cur         (rx_cm_cur),
    .jc_error_event    (jc_error_event),
    .map_empty_event   (map_empty_event),
    .demap_full_event  (demap_full_event),
    .demap_empty_event (demap_empty_event),
    .jc_hunt           (jc_hunt),
    .map_written       (map_written),
    .nominal_cm        (nominal_cm),
    .fill_shift        (fill_shift),
    .kp_shift          (kp_shift),
    .ki_shift          (ki_shift),
    .coding_enable     (coding_enable),
    .pattern           (pattern)
  );

  // mapper
  gmp_ingress #(
    .CHANNELS (CHANNELS)
  ) u_ingress (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .client_in_valid (client_in_valid),
    .client_in_chan  (client_in_chan),
    .client_in_data  (client_in_data),
    .client_in_ready (client_in_ready),
    .map_eff         (tx_map_eff),
    .restart_mask    (tx_restart_mask),
    .map_read_ptr    (map_read_ptr),
    .write_enable    (map_write_enable),
    .write_address   (map_write_address),
    .write_data      (map_write_data),
    .map_write_ptr   (map_write_ptr),
    .accepted        (accepted),
    .store_full      (store_full)
  );

  gmp_cm_gen #(
    .CHANNELS (CHANNELS)
  ) u_cm_gen (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .accepted      (accepted),
    .store_full    (store_full),
    .stuff_words   (stuff_words),
    .window_close  (tx_window_close),
    .boundary      (tx_boundary),
    .map_cm        (tx_map_cm),
    .take          (tx_take),
    .start_mask    (tx_start_mask),
    .map_write_ptr (map_write_ptr),
    .map_read_ptr  (map_read_ptr),
    .nominal_cm    (nominal_cm),
    .fill_shift    (fill_shift),
    .tx_cm_cur       (tx_cm_cur),
    .tx_cm_sent      (tx_cm_sent),
    .tx_cm_following (tx_cm_following)
  );

  gmp_store u_map_store (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .write_enable  (map_write_enable),
    .write_address (map_write_address),
    .write_data    (map_write_data),
    .read_enable   (map_read_enable),
    .read_address  (map_read_address),
    .read_data     (map_read_data)
  );

  gmp_distributor #(
    .CHANNELS (CHANNELS)
  ) u_distributor (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .line_tx_valid   (line_tx_valid),
    .line_tx_frame   (line_tx_frame),
    .line_tx_mframe  (line_tx_mframe),
    .line_tx_data    (line_tx_data),
    .line_tx_oh      (line_tx_oh),
    .map_written     (map_written),
    .tx_cm_cur       (tx_cm_cur),
    .tx_cm_sent      (tx_cm_sent),
    .tx_cm_following (tx_cm_following),
    .coding_enable   (coding_enable),
    .pattern         (pattern),
    .map_write_ptr   (map_write_ptr),
    .map_read_ptr    (map_read_ptr),
    .read_enable     (map_read_enable),
    .read_address    (map_read_address),
    .read_data       (map_read_data),
    .window_close    (tx_window_close),
    .boundary        (tx_boundary),
    .map_eff         (tx_map_eff),
    .map_next        (),
    .map_cm          (tx_map_cm),
    .take            (tx_take),
    .start_mask      (tx_start_mask),
    .restart_mask    (tx_restart_mask),
    .map_pending     (tx_map_pending),
    .map_empty_event (map_empty_event),
    .stuff_words     (stuff_words)
  );

  // demapper
  gmp_extractor #(
    .CHANNELS (CHANNELS)
  ) u_extractor (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .line_rx_valid    (line_rx_valid),
    .line_rx_frame    (line_rx_frame),
    .line_rx_mframe   (line_rx_mframe),
    .line_rx_data     (line_rx_data),
    .line_rx_oh       (line_rx_oh),
    .map_written      (map_written),
    .pattern          (pattern),
    .demap_read_ptr   (demap_read_ptr),
    .write_enable     (demap_write_enable),
    .write_address    (demap_write_address),
    .write_data       (demap_write_data),
    .demap_write_ptr  (demap_write_ptr),
    .rx_cm_cur        (rx_cm_cur),
    .map_eff          (rx_map_eff),
    .map_sizes        (rx_map_sizes),
    .restart_mask     (rx_restart_mask),
    .boundary         (),
    .word_valid       (rx_word_valid),
    .map_pending      (rx_map_pending),
    .jc_hunt          (jc_hunt),
    .jc_error_event   (jc_error_event),
    .demap_full_event (demap_full_event)
  );

  gmp_store u_demap_store (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .write_enable  (demap_write_enable),
    .write_address (demap_write_address),
    .write_data    (demap_write_data),
    .read_enable   (demap_read_enable),
    .read_address  (demap_read_address),
    .read_data     (demap_read_data)
  );

  gmp_dpll #(
    .CHANNELS (CHANNELS)
  ) u_dpll (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .rx_cm_cur    (rx_cm_cur),
    .map_sizes    (rx_map_sizes),
    .restart_mask (rx_restart_mask),
    .demap_fill   (demap_fill),
    .word_valid   (rx_word_valid),
    .kp_shift     (kp_shift),
    .ki_shift     (ki_shift),
    .read_request (read_request)
  );

  gmp_egress #(
    .CHANNELS (CHANNELS)
  ) u_egress (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .read_request      (read_request),
    .client_out_ready  (client_out_ready),
    .map_eff           (rx_map_eff),
    .restart_mask      (rx_restart_mask),
    .demap_write_ptr   (demap_write_ptr),
    .read_data         (demap_read_data),
    .client_out_valid  (client_out_valid),
    .client_out_chan   (client_out_chan),
    .client_out_data   (client_out_data),
    .read_enable       (demap_read_enable),
    .read_address      (demap_read_address),
    .demap_read_ptr    (demap_read_ptr),
    .demap_fill        (demap_fill),
    .demap_empty_event (demap_empty_event)
  );

  // fec bus, two stages
  gmp_pass u_pass (
    .clk      (clk),
    .pass_in  (pass_in),
    .pass_out (pass_out)
  );

endmodule
