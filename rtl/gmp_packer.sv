module gmp_packer (
  input  logic            clk,
  input  logic            scan_en,
  input  logic [7:0]      load,
  input  logic [7:0][1:0] load_entry,
  input  logic [127:0]    load_data,
  input  logic [7:0][1:0] current,
  input  logic [7:0][3:0] offset,
  input  logic [7:0]      step,
  output logic [127:0]    packed_data
);

  // staging, three entries a slot
  logic [7:0][2:0][127:0] staging;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    for (genvar entry = 0; entry < 3; entry++) begin : g_entry
      logic         entry_clock;
      logic [127:0] entry_q;

      gmp_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[slot] && (load_entry[slot] == 2'(entry))),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_q <= load_data;
      end

      assign staging[slot][entry] = entry_q;
    end
  end

  // window
  // Byte s of the word is the slot's byte at its offset, and byte s + 8 is
  // the next one when the first is data. Only byte 0 of the following entry
  // is ever reached.
  logic [7:0][7:0] first_byte;
  logic [7:0][7:0] second_byte;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [15:0][7:0] window_low;
      logic [7:0]       window_high;
      logic [4:0]       position;
      case (current[slot])
        2'd1: begin
          window_low = staging[slot][1];
          window_high = staging[slot][2][7:0];
        end
        2'd2: begin
          window_low = staging[slot][2];
          window_high = staging[slot][0][7:0];
        end
        default: begin
          window_low = staging[slot][0];
          window_high = staging[slot][1][7:0];
        end
      endcase
      position = {1'b0, offset[slot]} + {4'b0, step[slot]};
      first_byte[slot] = window_low[offset[slot]];
      second_byte[slot] = position[4] ? window_high : window_low[position[3:0]];
    end
  end

  always_ff @(posedge clk) begin
    packed_data <= {second_byte, first_byte};
  end

endmodule
