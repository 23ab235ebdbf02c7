module gmp_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data
);

  // one register set per macro, placed at its pins
  logic [3:0]       write_enable_q;
  logic [3:0][7:0]  write_address_q;
  logic [3:0][31:0] write_data_q;
  logic [3:0]       read_enable_q;
  logic [3:0][7:0]  read_address_q;
  logic [3:0][31:0] macro_data;
  logic [3:0][31:0] read_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= '0;
      read_enable_q <= '0;
    end else begin
      write_enable_q <= {4{write_enable}};
      read_enable_q <= {4{read_enable}};
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= {4{write_address}};
    write_data_q <= write_data;
    read_address_q <= {4{read_address}};
  end

  // port A writes, port B reads
  RM_IHPSG13_2P_256x32_c2_bm_bist u_lane0 (
    .A_CLK       (clk),
    .A_MEN       (write_enable_q[0]),
    .A_WEN       (write_enable_q[0]),
    .A_REN       (1'b0),
    .A_ADDR      (write_address_q[0]),
    .A_DIN       (write_data_q[0]),
    .A_BM        ({32{1'b1}}),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_enable_q[0]),
    .B_WEN       (1'b0),
    .B_REN       (read_enable_q[0]),
    .B_ADDR      (read_address_q[0]),
    .B_DIN       (32'd0),
    .B_BM        ({32{1'b1}}),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_data[0]),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_lane1 (
    .A_CLK       (clk),
    .A_MEN       (write_enable_q[1]),
    .A_WEN       (write_enable_q[1]),
    .A_REN       (1'b0),
    .A_ADDR      (write_address_q[1]),
    .A_DIN       (write_data_q[1]),
    .A_BM        ({32{1'b1}}),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_enable_q[1]),
    .B_WEN       (1'b0),
    .B_REN       (read_enable_q[1]),
    .B_ADDR      (read_address_q[1]),
    .B_DIN       (32'd0),
    .B_BM        ({32{1'b1}}),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_data[1]),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_lane2 (
    .A_CLK       (clk),
    .A_MEN       (write_enable_q[2]),
    .A_WEN       (write_enable_q[2]),
    .A_REN       (1'b0),
    .A_ADDR      (write_address_q[2]),
    .A_DIN       (write_data_q[2]),
    .A_BM        ({32{1'b1}}),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_enable_q[2]),
    .B_WEN       (1'b0),
    .B_REN       (read_enable_q[2]),
    .B_ADDR      (read_address_q[2]),
    .B_DIN       (32'd0),
    .B_BM        ({32{1'b1}}),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_data[2]),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_lane3 (
    .A_CLK       (clk),
    .A_MEN       (write_enable_q[3]),
    .A_WEN       (write_enable_q[3]),
    .A_REN       (1'b0),
    .A_ADDR      (write_address_q[3]),
    .A_DIN       (write_data_q[3]),
    .A_BM        ({32{1'b1}}),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_enable_q[3]),
    .B_WEN       (1'b0),
    .B_REN       (read_enable_q[3]),
    .B_ADDR      (read_address_q[3]),
    .B_DIN       (32'd0),
    .B_BM        ({32{1'b1}}),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_data[3]),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // the macro output holds between reads, so the register loads every cycle
  always_ff @(posedge clk) begin
    read_data_q <= macro_data;
  end

  assign read_data = read_data_q;

  // the macro has no conflict handling
  always_ff @(posedge clk) begin
    if (write_enable_q[0] && read_enable_q[0]) begin
      assert (write_address_q[0] != read_address_q[0])
      else $error("store entry %0d read and written in one cycle", write_address_q[0]);
    end
  end

endmodule
