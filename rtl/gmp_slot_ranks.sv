module gmp_slot_ranks
  import gmp_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  slot_map_t       slot_map,
  output logic [7:0]      owned,
  output logic [7:0][2:0] owner,
  output logic [7:0][2:0] rank,
  output logic [7:0][3:0] count
);

  // a slot naming a channel beyond the contexts is off
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      owner[slot] = slot_map[slot][2:0];
      owned[slot] = slot_map[slot][3] && (int'(slot_map[slot][2:0]) < CHANNELS);
    end
  end

  // rank counts the slots of the same channel below, count all of them
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      rank[slot] = '0;
      count[slot] = '0;
      for (int other = 0; other < SLOTS; other++) begin
        if (owned[slot] && owned[other] && owner[other] == owner[slot]) begin
          count[slot] = count[slot] + 4'd1;
          if (other < slot) begin
            rank[slot] = rank[slot] + 3'd1;
          end
        end
      end
    end
  end

endmodule
