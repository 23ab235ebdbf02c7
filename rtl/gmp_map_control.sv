module gmp_map_control
  import gmp_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                window_close,
  input  logic                boundary,
  input  slot_map_t           map_written,
  output slot_map_t           map_eff,
  output slot_map_t           map_next,
  output slot_map_t           map_following,
  output slot_map_t           map_cm,
  output logic                take,
  output logic [CHANNELS-1:0] start_mask,
  output logic [CHANNELS-1:0] restart_mask,
  output logic                pending
);

  slot_map_t   map_clean;
  slot_map_t   map_taken;
  logic        taken;
  logic [CHANNELS-1:0] changed_by_write;
  logic [CHANNELS-1:0] changed_at_boundary;

  // a slot naming a channel beyond the contexts is off
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      map_clean[slot] = map_written[slot];
      if (int'(map_written[slot][2:0]) >= CHANNELS) begin
        map_clean[slot] = 4'd0;
      end
      if (!map_written[slot][3]) begin
        map_clean[slot] = 4'd0;
      end
    end
  end

  // channels whose slot set differs between two maps
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      changed_by_write[channel] = 1'b0;
      changed_at_boundary[channel] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if ((map_clean[slot] == {1'b1, 3'(channel)}) != (map_next[slot] == {1'b1, 3'(channel)})) begin
          changed_by_write[channel] = 1'b1;
        end
        if ((map_next[slot] == {1'b1, 3'(channel)}) != (map_eff[slot] == {1'b1, 3'(channel)})) begin
          changed_at_boundary[channel] = 1'b1;
        end
      end
    end
  end

  // a new map is taken at a window close once the last change is complete
  assign take = window_close && (map_next == map_eff) && (map_clean != map_eff);
  assign start_mask = take ? changed_by_write : '0;
  assign map_cm = take ? map_clean : map_next;
  assign restart_mask = boundary ? changed_at_boundary : '0;
  assign pending = taken || (map_next != map_eff);

  // map_next as it will stand after the coming boundary, settled from the window close on
  assign map_following = taken ? map_taken : map_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else if (take) begin
      taken <= 1'b1;
    end else if (boundary) begin
      taken <= 1'b0;
    end
  end

  // map registers
  logic taken_clk;
  logic eff_clk;
  logic next_clk;

  gmp_clock_gate u_taken_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (taken_clk)
  );

  gmp_clock_gate u_eff_gate (
    .clk         (clk),
    .enable      (boundary),
    .test_enable (scan_en),
    .gated_clk   (eff_clk)
  );

  gmp_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (boundary && taken),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge taken_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_taken <= '0;
    end else begin
      map_taken <= map_clean;
    end
  end

  always_ff @(posedge eff_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_eff <= '0;
    end else begin
      map_eff <= map_next;
    end
  end

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_next <= '0;
    end else begin
      map_next <= map_taken;
    end
  end

endmodule
