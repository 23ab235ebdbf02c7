`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 7.272;
  localparam real RING_PERIOD = 40.0;
  localparam int WORDS_PER_FRAME = 952;
  localparam int CYCLES_AFTER_RESET = 600;

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         client_in_valid;
  logic [2:0]   client_in_chan;
  logic [127:0] client_in_data;
  logic [7:0]   client_in_ready;
  logic         client_out_valid;
  logic [2:0]   client_out_chan;
  logic [127:0] client_out_data;
  logic         client_out_ready;
  logic         line_tx_valid;
  logic         line_tx_frame;
  logic         line_tx_mframe;
  logic [127:0] line_tx_data;
  logic [47:0]  line_tx_oh;
  logic         line_rx_valid;
  logic         line_rx_frame;
  logic         line_rx_mframe;
  logic [127:0] line_rx_data;
  logic [47:0]  line_rx_oh;
  logic [143:0] pass_in;
  logic [143:0] pass_out;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  sado_gmp dut (.*);

  // a reset named here is never asserted, to show that the check sees what it leaves unknown
  string unapplied;
  initial begin
    if (!$value$plusargs("unapplied_reset=%s", unapplied))
      unapplied = "";
  end

  // clocks
  initial begin
    clk = 1'b0;
    #(CLK_PERIOD);
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // scan idle, with its data pins unread
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;
  end

  // both resets asserted from the start and released apart
  bit core_released;
  initial begin
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    #1;
    rst_n = unapplied == "rst_n" ? 1'b1 : 1'b0;
    ring_rst_n = unapplied == "ring_rst_n" ? 1'b1 : 1'b0;
    #(12 * CLK_PERIOD);
    ring_rst_n = 1'b1;
    #(5.3 * CLK_PERIOD);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  // strobes known on valid words, every field of an idle word unknown
  int tx_words;
  int rx_words;
  always @(posedge clk) begin
    line_tx_valid <= $urandom_range(3) != 0;
    line_rx_valid <= $urandom_range(3) != 0;
  end

  always @(negedge clk) begin
    if (line_tx_valid) begin
      line_tx_frame = tx_words % WORDS_PER_FRAME == 0;
      line_tx_mframe = tx_words % (8 * WORDS_PER_FRAME) == 0;
    end else begin
      line_tx_frame = 1'bx;
      line_tx_mframe = 1'bx;
    end
    if (line_rx_valid) begin
      line_rx_frame = rx_words % WORDS_PER_FRAME == 0;
      line_rx_mframe = rx_words % (8 * WORDS_PER_FRAME) == 0;
      line_rx_data = {$urandom, $urandom, $urandom, $urandom};
      line_rx_oh = line_rx_frame ? {$urandom, $urandom} : '0;
    end else begin
      line_rx_frame = 1'bx;
      line_rx_mframe = 1'bx;
      line_rx_data = 'x;
      line_rx_oh = 'x;
    end
  end

  always @(posedge clk) begin
    if (core_released && line_tx_valid)
      tx_words <= tx_words + 1;
    if (core_released && line_rx_valid)
      rx_words <= rx_words + 1;
  end

  // clients offer on every tag, and the output is taken at random
  always @(negedge clk) begin
    client_in_valid = $urandom_range(1);
    client_in_chan = client_in_valid ? 3'($urandom) : 'x;
    client_in_data = client_in_valid ? {$urandom, $urandom, $urandom, $urandom} : 'x;
    client_out_ready = $urandom_range(1);
    pass_in = 'x;
  end

  // ring requests, each answered before the next
  task automatic ring_request(bit write, bit [7:0] address, bit [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {write, 7'b0, address};
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    repeat (40) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1)
        break;
    end
    repeat (2) @(negedge ring_clk);
  endtask

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    wait (core_released);
    repeat (2) @(negedge ring_clk);
    ring_request(1'b0, 8'h00, 'x);
    ring_request(1'b1, 8'h04, 16'h0354);
    ring_request(1'b0, 8'h03, 'x);
    ring_request(1'b1, 8'h01, 16'h0009);
  end

  // control outputs known from two cycles after the resets are asserted until the end
  int unknown;
  int cycles;
  bit checking;

  task automatic report_unknown(string name, logic [127:0] value);
    unknown++;
    if (unknown <= 20)
      $display("XCHECK unknown %s = %h at %0.3f ns", name, value, $realtime);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(client_in_ready))
        report_unknown("client_in_ready", 128'(client_in_ready));
      if ($isunknown(client_out_valid))
        report_unknown("client_out_valid", 128'(client_out_valid));
      if ($isunknown(ring_out_valid))
        report_unknown("ring_out_valid", 128'(ring_out_valid));
      if ($isunknown(scan_out))
        report_unknown("scan_out", 128'(scan_out));
      if (line_tx_data !== '0)
        report_unknown("line_tx_data (not a known zero)", line_tx_data);
      if (line_tx_oh !== '0)
        report_unknown("line_tx_oh (not a known zero)", 128'(line_tx_oh));
      if (core_released)
        cycles++;
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    checking = 1'b1;
    wait (cycles == CYCLES_AFTER_RESET);
    if (unknown > 0) begin
      $display("XCHECK FAIL: %0d unknown or nonzero control outputs%s", unknown,
               unapplied != "" ? {" with ", unapplied, " never asserted"} : "");
      $error("control outputs unknown after reset");
    end else begin
      $display("XCHECK PASS: control outputs known over %0d cycles after reset", cycles);
    end
    $finish;
  end

endmodule
