package gmp_pkg;

  localparam int PSERVER = 15232;
  localparam int SLOTS = 8;
  localparam int ENTRIES_PER_SLOT = 32;

  // slot s: [3] enable, [2:0] channel
  typedef logic [7:0][3:0] slot_map_t;

  // jc3 of the justification control, x^8 + x^3 + x^2 + 1 over jc1 and jc2
  function automatic logic [7:0] crc8_jc(input logic [15:0] message);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int index = 15; index >= 0; index--) begin
      feedback = crc[7] ^ message[index];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h0d;
      end
    end
    return crc;
  endfunction

  function automatic logic [13:0] double_mod_pserver(input logic [13:0] cm);
    logic [14:0] doubled;
    doubled = {cm, 1'b0};
    if (doubled >= 15'(PSERVER)) begin
      doubled = doubled - 15'(PSERVER);
    end
    return doubled[13:0];
  endfunction

endpackage
