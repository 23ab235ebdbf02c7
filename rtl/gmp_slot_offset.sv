module gmp_slot_offset (
  input  logic [7:0][2:0] rank,
  input  logic [7:0][3:0] count,
  output logic [7:0][3:0] offset
);

  // Byte j of the slot of rank r in a channel of n slots sits at residue
  // position (offset + j) mod 16. With these offsets the 16 bytes of any
  // client word land on 16 different positions, and at most one slot of the
  // channel completes an entry per word. For odd n the offset is r/n mod 16,
  // so a stream byte i sits at position i/n mod 16.
  function automatic logic [3:0] offset_of(input logic [3:0] slots, input logic [2:0] slot_rank);
    logic [7:0][3:0] row;
    // each row lists rank 7 down to rank 0
    case (slots)
      4'd2: row = {4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd8, 4'd0};
      4'd3: row = {4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd6, 4'd11, 4'd0};
      4'd4: row = {4'd0, 4'd0, 4'd0, 4'd0, 4'd12, 4'd8, 4'd4, 4'd0};
      4'd5: row = {4'd0, 4'd0, 4'd0, 4'd4, 4'd7, 4'd10, 4'd13, 4'd0};
      4'd6: row = {4'd0, 4'd0, 4'd14, 4'd6, 4'd11, 4'd3, 4'd8, 4'd0};
      4'd7: row = {4'd0, 4'd10, 4'd3, 4'd12, 4'd5, 4'd14, 4'd7, 4'd0};
      4'd8: row = {4'd14, 4'd12, 4'd10, 4'd8, 4'd6, 4'd4, 4'd2, 4'd0};
      default: row = '0;
    endcase
    return row[slot_rank];
  endfunction

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      offset[slot] = offset_of(count[slot], rank[slot]);
    end
  end

endmodule
