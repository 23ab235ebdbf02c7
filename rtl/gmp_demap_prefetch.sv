module gmp_demap_prefetch
  import gmp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [7:0]             slot_clear,
  input  logic [7:0]             release_entry,
  input  logic [7:0][5:0]        demap_write_ptr,
  input  logic [127:0]           read_data,
  output logic                   read_enable,
  output logic [7:0]             read_address,
  output logic [7:0][5:0]        demap_read_ptr,
  output logic [7:0][5:0]        consumed_ptr,
  output logic [7:0][2:0]        staged,
  output logic [7:0][2:0][127:0] staging
);

  localparam int RETURN_STAGES = 4;

  logic [7:0][5:0]        read_pointer_q;
  logic [7:0][5:0]        consumed;
  logic [7:0][1:0]        load_index_q;
  logic [7:0][1:0]        head_index;
  logic [7:0][2:0]        staged_q;
  logic [7:0]             request;
  logic [7:0]             grant;
  logic                   grant_any;
  logic [2:0]             grant_slot;
  logic                   read_enable_q;
  logic [7:0]             read_address_q;
  logic [RETURN_STAGES-1:0]           tag_valid_q;
  logic [RETURN_STAGES-1:0][2:0]      tag_slot_q;
  logic [RETURN_STAGES-1:0][1:0]      tag_entry_q;
  logic                   arrival;
  logic [7:0][2:0]        load;
  logic [7:0][2:0]        entry_clk;
  logic [7:0][2:0][127:0] staging_q;

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return (entry == 2'd2) ? 2'd0 : entry + 2'd1;
  endfunction

  // a slot reads while the store holds an entry and staging has a free one
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      request[slot] = (demap_write_ptr[slot] != read_pointer_q[slot])
          && ((read_pointer_q[slot] - consumed[slot]) < 6'd3)
          && !slot_clear[slot];
    end
  end

  gmp_demap_arbiter #(
    .WIDTH (8)
  ) u_read_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .grant   (grant)
  );

  always_comb begin
    grant_any = (grant != '0);
    grant_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (grant[slot]) begin
        grant_slot = 3'(slot);
      end
    end
  end

  // read request register, then the store's three cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      read_address_q <= '0;
    end else begin
      read_enable_q <= grant_any;
      read_address_q <= {grant_slot, read_pointer_q[grant_slot][4:0]};
    end
  end

  assign read_enable = read_enable_q;
  assign read_address = read_address_q;

  // data of a cleared slot still in flight is dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q <= '0;
      tag_slot_q <= '0;
      tag_entry_q <= '0;
    end else begin
      tag_valid_q[0] <= grant_any;
      tag_slot_q[0] <= grant_slot;
      tag_entry_q[0] <= load_index_q[grant_slot];
      for (int stage = 1; stage < RETURN_STAGES; stage++) begin
        tag_valid_q[stage] <= tag_valid_q[stage-1] && !slot_clear[tag_slot_q[stage-1]];
        tag_slot_q[stage] <= tag_slot_q[stage-1];
        tag_entry_q[stage] <= tag_entry_q[stage-1];
      end
    end
  end

  assign arrival = tag_valid_q[RETURN_STAGES-1] && !slot_clear[tag_slot_q[RETURN_STAGES-1]];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int entry = 0; entry < 3; entry++) begin
        load[slot][entry] = arrival && (tag_slot_q[RETURN_STAGES-1] == 3'(slot))
            && (tag_entry_q[RETURN_STAGES-1] == 2'(entry));
      end
    end
  end

  // pointers and entry state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      load_index_q <= '0;
      staged_q <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_clear[slot]) begin
          read_pointer_q[slot] <= '0;
          load_index_q[slot] <= '0;
          staged_q[slot] <= '0;
        end else begin
          if (grant[slot]) begin
            read_pointer_q[slot] <= read_pointer_q[slot] + 6'd1;
            load_index_q[slot] <= next_entry(load_index_q[slot]);
          end
          for (int entry = 0; entry < 3; entry++) begin
            if (load[slot][entry]) begin
              staged_q[slot][entry] <= 1'b1;
            end else if (release_entry[slot] && head_index[slot] == 2'(entry)) begin
              staged_q[slot][entry] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // consumed entries, clocked on a release or a clear
  for (genvar slot = 0; slot < SLOTS; slot++) begin : consumed_slot
    logic       release_clk;
    logic [5:0] consumed_q;
    logic [1:0] head_index_q;

    gmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_clear[slot] || release_entry[slot]),
      .test_enable (scan_en),
      .gated_clk   (release_clk)
    );

    always_ff @(posedge release_clk or negedge rst_n) begin
      if (!rst_n) begin
        consumed_q <= '0;
        head_index_q <= '0;
      end else if (slot_clear[slot]) begin
        consumed_q <= '0;
        head_index_q <= '0;
      end else begin
        consumed_q <= consumed_q + 6'd1;
        head_index_q <= next_entry(head_index_q);
      end
    end

    assign consumed[slot] = consumed_q;
    assign head_index[slot] = head_index_q;
  end

  assign demap_read_ptr = read_pointer_q;
  assign consumed_ptr = consumed;
  assign staged = staged_q;

  // staging entries, one clock gate each
  for (genvar slot = 0; slot < SLOTS; slot++) begin : staging_slot
    for (genvar entry = 0; entry < 3; entry++) begin : staging_entry
      gmp_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[slot][entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[slot][entry])
      );

      logic [127:0] value_q;

      always_ff @(posedge entry_clk[slot][entry]) begin
        value_q <= read_data;
      end

      assign staging_q[slot][entry] = value_q;
    end
  end

  assign staging = staging_q;

endmodule
