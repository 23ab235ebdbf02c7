module gmp_map_prefetch (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [7:0]      active,
  input  logic [7:0]      hold,
  input  logic [7:0]      restart,
  input  logic [7:0]      release_entry,
  input  logic [7:0][5:0] map_write_ptr,
  output logic [7:0][5:0] map_read_ptr,
  output logic            read_enable,
  output logic [7:0]      read_address,
  output logic [7:0]      load
);

  logic [2:0]      turn_q;
  logic [7:0][1:0] credit;
  logic [7:0][5:0] read_ptr;
  logic [7:0]      issue;

  // slots take turns at the read port, so each gets one entry in eight
  // cycles, which is what a slot uses at two bytes a word; a credit is a free
  // staging entry
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      issue[slot] = (turn_q == 3'(slot)) && active[slot] && !hold[slot] && !restart[slot]
                 && (credit[slot] != 2'd0) && (map_write_ptr[slot] != read_ptr[slot]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_q <= '0;
    end else begin
      turn_q <= turn_q + 3'd1;
    end
  end

  // a slot issues only in its turn, so its credit and pointer are clocked
  // then and on a release or a restart
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic       slot_clk;
    logic [1:0] credit_q;
    logic [5:0] read_ptr_q;

    gmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (restart[slot] || release_entry[slot] || (turn_q == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_q <= 2'd3;
        read_ptr_q <= '0;
      end else if (restart[slot]) begin
        credit_q <= 2'd3;
        read_ptr_q <= '0;
      end else begin
        credit_q <= credit_q + {1'b0, release_entry[slot]} - {1'b0, issue[slot]};
        read_ptr_q <= read_ptr_q + {5'b0, issue[slot]};
      end
    end

    assign credit[slot] = credit_q;
    assign read_ptr[slot] = read_ptr_q;
  end

  assign map_read_ptr = read_ptr;

  // read port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= |issue;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {turn_q, read_ptr[turn_q][4:0]};
  end

  // the store answers three cycles after the request; a restart drops the
  // answers still on their way
  logic [2:0]      tag_valid_q;
  logic [2:0][2:0] tag_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q <= '0;
      tag_slot_q <= '0;
    end else begin
      tag_valid_q[0] <= read_enable && !restart[read_address[7:5]];
      tag_slot_q[0] <= read_address[7:5];
      for (int stage = 1; stage < 3; stage++) begin
        tag_valid_q[stage] <= tag_valid_q[stage-1] && !restart[tag_slot_q[stage-1]];
        tag_slot_q[stage] <= tag_slot_q[stage-1];
      end
    end
  end

  assign load = tag_valid_q[2] ? (8'b1 << tag_slot_q[2]) : 8'b0;

endmodule
