module gmp_dpll
  import gmp_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [CHANNELS-1:0][13:0] rx_cm_cur,
  input  logic [CHANNELS-1:0][3:0]  map_sizes,
  input  logic [CHANNELS-1:0]       restart_mask,
  input  logic [CHANNELS-1:0][9:0]  demap_fill,
  input  logic                      word_valid,
  input  logic [3:0]                kp_shift,
  input  logic [3:0]                ki_shift,
  output logic [CHANNELS-1:0]       read_request
);

  localparam int PHASE_BITS = 24;
  localparam int INTEGRAL_BITS = 20;
  localparam int PROPORTIONAL_BASE = 20;
  localparam int INTEGRAL_BASE = 12;

  // cm * slots bytes a period of 7616 valid words is an increment of
  // cm * slots * 2^14 / 119 a valid word, and 140985 = (2^24 - 1) / 119; the
  // rounding below gives that increment rounded up, exact at full rate
  // (cm * slots = 121856 is one word a valid word)
  localparam logic [17:0] RATE_SCALE = 18'd140985;

  localparam logic signed [INTEGRAL_BITS-1:0] INTEGRAL_FLOOR = -(1 << (INTEGRAL_BITS - 1));
  localparam logic signed [INTEGRAL_BITS-1:0] INTEGRAL_CEILING = (1 << (INTEGRAL_BITS - 1)) - 1;

  logic [CHANNELS-1:0]       select_q;
  logic [3:0]                size;
  logic [13:0]               select_cm;
  logic [9:0]                select_fill;
  logic                      fetch_valid_q;
  logic [CHANNELS-1:0]       fetch_select_q;
  logic [13:0]               fetch_cm_q;
  logic [3:0]                fetch_size_q;
  logic [9:0]                fetch_fill_q;
  logic                      detect_valid_q;
  logic [CHANNELS-1:0]       detect_select_q;
  logic [3:0]                detect_size_q;
  logic                      detect_dry_q;
  logic [16:0]               detect_bytes_q;
  logic signed [10:0]        detect_error_q;
  logic                      scale_valid_q;
  logic [CHANNELS-1:0]       scale_select_q;
  logic [3:0]                scale_size_q;
  logic                      scale_dry_q;
  logic [34:0]               scale_product_q;
  logic signed [10:0]        scale_error_q;
  logic [INTEGRAL_BITS-1:0]  scale_integral;
  logic [34:0]               rate_sum;
  logic [PHASE_BITS:0]       forward;
  logic signed [30:0]        proportional;
  logic signed [31:0]        integral_term;
  logic signed [32:0]        correction_sum;
  logic                      filter_valid_q;
  logic [CHANNELS-1:0]       filter_select_q;
  logic [PHASE_BITS:0]       filter_forward_q;
  logic signed [32:0]        filter_correction_q;
  logic signed [10:0]        filter_error_q;
  logic [3:0]                filter_size_q;
  logic [PHASE_BITS:0]       ceiling;
  logic signed [10:0]        start_level;
  logic                      filter_dry_q;
  logic signed [34:0]        total;
  logic                      low;
  logic                      high;
  logic [PHASE_BITS:0]       increment;
  logic                      idle_low;
  logic                      idle_high;
  logic [PHASE_BITS:0]       idle_increment;
  logic [INTEGRAL_BITS-1:0]  filter_integral;
  logic                      integral_sign;
  logic signed [INTEGRAL_BITS:0]   integral_sum;
  logic signed [INTEGRAL_BITS-1:0] integral_next;
  logic                      start;
  logic [CHANNELS-1:0]       write_back;
  logic [CHANNELS-1:0]       context_clk;
  logic [CHANNELS-1:0][PHASE_BITS:0]      increment_q;
  logic [CHANNELS-1:0][PHASE_BITS:0]      idle_increment_q;
  logic [CHANNELS-1:0][INTEGRAL_BITS-1:0] integral_q;
  logic [CHANNELS-1:0]                    started_q;
  logic [CHANNELS-1:0][PHASE_BITS-1:0]    phase_q;
  logic [CHANNELS-1:0][PHASE_BITS:0]      phase_sum;

  // one channel a cycle, round robin. The select is one-hot so that it never
  // names a channel past the contexts, as a 3-bit count could.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= CHANNELS'(1);
    end else begin
      select_q <= {select_q[CHANNELS-2:0], select_q[CHANNELS-1]};
    end
  end

  always_comb begin
    size = '0;
    select_cm = '0;
    select_fill = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (select_q[channel]) begin
        select_cm = rx_cm_cur[channel];
        select_fill = demap_fill[channel];
        size = map_sizes[channel];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
      fetch_select_q <= '0;
      fetch_cm_q <= '0;
      fetch_size_q <= '0;
      fetch_fill_q <= '0;
    end else begin
      fetch_valid_q <= (restart_mask & select_q) == '0;
      fetch_select_q <= select_q;
      fetch_cm_q <= select_cm;
      fetch_size_q <= size;
      fetch_fill_q <= select_fill;
    end
  end

  // phase detector: bytes a period and fill error in client words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_valid_q <= 1'b0;
      detect_select_q <= '0;
      detect_size_q <= '0;
      detect_dry_q <= 1'b0;
      detect_bytes_q <= '0;
      detect_error_q <= '0;
    end else begin
      detect_valid_q <= fetch_valid_q && (restart_mask & fetch_select_q) == '0;
      detect_select_q <= fetch_select_q;
      detect_size_q <= fetch_size_q;
      detect_dry_q <= (fetch_fill_q == '0);
      detect_bytes_q <= 17'(fetch_cm_q) * 17'(fetch_size_q);
      detect_error_q <= $signed({1'b0, fetch_fill_q}) - $signed({3'b0, fetch_size_q, 4'b0});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid_q <= 1'b0;
      scale_select_q <= '0;
      scale_size_q <= '0;
      scale_dry_q <= 1'b0;
      scale_product_q <= '0;
      scale_error_q <= '0;
    end else begin
      scale_valid_q <= detect_valid_q && (restart_mask & detect_select_q) == '0;
      scale_select_q <= detect_select_q;
      scale_size_q <= detect_size_q;
      scale_dry_q <= detect_dry_q;
      scale_product_q <= 35'(detect_bytes_q) * 35'(RATE_SCALE);
      scale_error_q <= detect_error_q;
    end
  end

  // integrator state of the channels in the scale and filter stages
  always_comb begin
    scale_integral = '0;
    filter_integral = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (scale_select_q[channel]) begin
        scale_integral = integral_q[channel];
      end
      if (filter_select_q[channel]) begin
        filter_integral = integral_q[channel];
      end
    end
  end

  // feed-forward rounded up, proportional and integral terms
  assign rate_sum = scale_product_q + (scale_product_q >> 24) + 35'd1023;
  assign forward = (PHASE_BITS + 1)'(rate_sum >> 10);
  assign proportional = (31'(scale_error_q) <<< PROPORTIONAL_BASE) >>> kp_shift;
  assign integral_term = (32'($signed(scale_integral)) <<< INTEGRAL_BASE) >>> ki_shift;
  assign correction_sum = 33'(proportional) + 33'(integral_term);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid_q <= 1'b0;
      filter_select_q <= '0;
      filter_forward_q <= '0;
      filter_correction_q <= '0;
      filter_error_q <= '0;
      filter_size_q <= '0;
      filter_dry_q <= 1'b0;
    end else begin
      filter_valid_q <= scale_valid_q && (restart_mask & scale_select_q) == '0;
      filter_select_q <= scale_select_q;
      filter_forward_q <= forward;
      filter_correction_q <= correction_sum;
      filter_error_q <= scale_error_q;
      filter_size_q <= scale_size_q;
      filter_dry_q <= scale_dry_q;
    end
  end

  // The feed-forward is added only in cycles with a valid receive word, so
  // that n * cm bytes are spread over a line period of 7616 valid words at any
  // valid rate; the loop filter's terms are added in every cycle. Each NCO
  // keeps two increments, one for each kind of cycle. The nco never runs
  // faster than the channel's slots can carry (slots / 8 words a cycle), so
  // that the channels together never ask for more than one word a cycle; a
  // channel at full rate is only ever slowed
  assign ceiling = {filter_size_q, 21'd0};
  assign total = $signed({10'b0, filter_forward_q}) + 35'(filter_correction_q);
  assign low = (total < 0);
  assign high = (total > $signed({10'b0, ceiling}));
  assign idle_low = (filter_correction_q < 0);
  assign idle_high = (35'(filter_correction_q) > $signed({10'b0, ceiling}));

  always_comb begin
    if (low) begin
      increment = '0;
    end else if (high) begin
      increment = ceiling;
    end else begin
      increment = total[PHASE_BITS:0];
    end
    if (idle_low) begin
      idle_increment = '0;
    end else if (idle_high) begin
      idle_increment = ceiling;
    end else begin
      idle_increment = filter_correction_q[PHASE_BITS:0];
    end
  end

  // the integrator stops where it would drive the rate further into a limit
  assign integral_sign = filter_integral[INTEGRAL_BITS-1];
  assign integral_sum = $signed({integral_sign, filter_integral})
      + (INTEGRAL_BITS + 1)'(filter_error_q);

  always_comb begin
    if ((low && filter_error_q < 0 && integral_sign) || (high && filter_error_q > 0 && !integral_sign)) begin
      integral_next = filter_integral;
    end else if (integral_sum > (INTEGRAL_BITS + 1)'(INTEGRAL_CEILING)) begin
      integral_next = INTEGRAL_CEILING;
    end else if (integral_sum < (INTEGRAL_BITS + 1)'(INTEGRAL_FLOOR)) begin
      integral_next = INTEGRAL_FLOOR;
    end else begin
      integral_next = integral_sum[INTEGRAL_BITS-1:0];
    end
  end

  // a channel starts reading once its fill is two words a slot short of half,
  // which the fill gains before the first read leaves, and starts again that
  // way after it ran dry, so that the integrator does not carry the refill
  assign start_level = -$signed({6'b0, filter_size_q, 1'b0});
  assign start = (filter_error_q >= start_level) && (filter_forward_q != '0);

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      write_back[channel] = restart_mask[channel]
          || (filter_valid_q && filter_select_q[channel]);
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : channel_context
    gmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_back[channel]),
      .test_enable (scan_en),
      .gated_clk   (context_clk[channel])
    );

    logic [PHASE_BITS:0]    increment_value_q;
    logic [PHASE_BITS:0]    idle_increment_value_q;
    logic [INTEGRAL_BITS-1:0] integral_value_q;
    logic                   started_value_q;

    always_ff @(posedge context_clk[channel] or negedge rst_n) begin
      if (!rst_n) begin
        increment_value_q <= '0;
        idle_increment_value_q <= '0;
        integral_value_q <= '0;
        started_value_q <= 1'b0;
      end else if (restart_mask[channel] || !(started_value_q || start) || (started_value_q && filter_dry_q)) begin
        increment_value_q <= '0;
        idle_increment_value_q <= '0;
        integral_value_q <= '0;
        started_value_q <= 1'b0;
      end else begin
        increment_value_q <= started_value_q ? increment : '0;
        idle_increment_value_q <= started_value_q ? idle_increment : '0;
        integral_value_q <= started_value_q ? integral_next : '0;
        started_value_q <= 1'b1;
      end
    end

    assign increment_q[channel] = increment_value_q;
    assign idle_increment_q[channel] = idle_increment_value_q;
    assign integral_q[channel] = integral_value_q;
    assign started_q[channel] = started_value_q;
  end

  // numerically controlled oscillators: a carry is one client word
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      phase_sum[channel] = {1'b0, phase_q[channel]}
          + (word_valid ? increment_q[channel] : idle_increment_q[channel]);
    end
  end

  // The gate stays open for one edge after a channel stops, which clears its
  // phase and request; a stopped channel then holds zero with its clock off.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : channel_nco
    logic                  nco_clk;
    logic [PHASE_BITS-1:0] phase_value_q;
    logic                  request_value_q;
    logic                  started_last_q;

    gmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (started_q[channel] || started_last_q),
      .test_enable (scan_en),
      .gated_clk   (nco_clk)
    );

    always_ff @(posedge nco_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_value_q <= '0;
        request_value_q <= 1'b0;
        started_last_q <= 1'b0;
      end else begin
        started_last_q <= started_q[channel];
        if (restart_mask[channel] || !started_q[channel]) begin
          phase_value_q <= '0;
          request_value_q <= 1'b0;
        end else begin
          phase_value_q <= phase_sum[channel][PHASE_BITS-1:0];
          request_value_q <= phase_sum[channel][PHASE_BITS];
        end
      end
    end

    assign phase_q[channel] = phase_value_q;
    assign read_request[channel] = request_value_q;
  end

endmodule
