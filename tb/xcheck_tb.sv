`timescale 1ns / 1ps

`define XCHECK_PORT(NAME, I) \
  .NAME``_rx_valid(rx_valid[I]), \
  .NAME``_rx_vc(rx_vc[I]), \
  .NAME``_rx_flit(rx_flit[I]), \
  .NAME``_rx_ready(rx_ready[I]), \
  .NAME``_rx_credit_valid(rx_credit_valid[I]), \
  .NAME``_rx_credit_vc(rx_credit_vc[I]), \
  .NAME``_rx_credit_congested(rx_credit_congested[I]), \
  .NAME``_rx_release_valid(rx_release_valid[I]), \
  .NAME``_rx_release_flow(rx_release_flow[I]), \
  .NAME``_tx_valid(tx_valid[I]), \
  .NAME``_tx_vc(tx_vc[I]), \
  .NAME``_tx_flit(tx_flit[I]), \
  .NAME``_tx_ready(tx_ready[I]), \
  .NAME``_tx_credit_valid(tx_credit_valid[I]), \
  .NAME``_tx_credit_vc(tx_credit_vc[I]), \
  .NAME``_tx_credit_congested(tx_credit_congested[I]), \
  .NAME``_tx_release_valid(tx_release_valid[I]), \
  .NAME``_tx_release_flow(tx_release_flow[I])

module xcheck_tb;
  localparam int PORTS = 6;
  localparam int HOST = 4;

  logic clk = 1'b0;
  logic ref_clk = 1'b0;
  logic ref_rst_n = 1'b0;
  wire [16:0] scan_out;

  // XCHECK_FLOAT_RESET leaves rst_n undriven, to show that the check fails
`ifdef XCHECK_FLOAT_RESET
  wire rst_n;
`else
  logic rst_n = 1'b0;
`endif

  logic rx_valid [PORTS];
  logic [1:0] rx_vc [PORTS];
  logic [127:0] rx_flit [PORTS];
  wire rx_ready [PORTS];
  wire rx_credit_valid [PORTS];
  wire [1:0] rx_credit_vc [PORTS];
  wire rx_credit_congested [PORTS];
  wire rx_release_valid [PORTS];
  wire [6:0] rx_release_flow [PORTS];
  wire tx_valid [PORTS];
  wire [1:0] tx_vc [PORTS];
  wire [127:0] tx_flit [PORTS];
  logic tx_ready [PORTS];
  logic tx_credit_valid [PORTS];
  logic [1:0] tx_credit_vc [PORTS];
  logic tx_credit_congested [PORTS];
  logic tx_release_valid [PORTS];
  logic [6:0] tx_release_flow [PORTS];

  wenchi_rtr dut (
    .clk(clk),
    .rst_n(rst_n),
    .ref_clk(ref_clk),
    .ref_rst_n(ref_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out),
    `XCHECK_PORT(link0, 0),
    `XCHECK_PORT(link1, 1),
    `XCHECK_PORT(link2, 2),
    `XCHECK_PORT(link3, 3),
    `XCHECK_PORT(host, 4),
    `XCHECK_PORT(mem, 5)
  );

  always #0.65 clk = ~clk;

  initial begin
    #3.1;
    forever #5 ref_clk = ~ref_clk;
  end

  int failures = 0;
  int checked = 0;
  bit checking = 1'b0;
  localparam int SIGNALS = PORTS * 8 + 1;
  int unknown_count [SIGNALS];
  time unknown_last [SIGNALS];
  string signal_name [SIGNALS];

  function automatic void check_bits(int index, string name, logic [127:0] value, int width);
    logic [127:0] mask;
    mask = (width == 128) ? '1 : ((128'd1 << width) - 1);
    checked++;
    if ((^(value & mask)) === 1'bx) begin
      failures++;
      if (unknown_count[index] == 0) $display("XCHECK %0t: %s is %b", $time, name, value[15:0]);
      signal_name[index] = name;
      unknown_count[index]++;
      unknown_last[index] = $time;
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      check_bits(PORTS * 8, "scan_out", 128'(scan_out), 17);
      for (int p = 0; p < PORTS; p++) begin
        check_bits(p * 8 + 0, $sformatf("port %0d rx_ready", p), 128'(rx_ready[p]), 1);
        check_bits(p * 8 + 1, $sformatf("port %0d rx_credit_valid", p), 128'(rx_credit_valid[p]), 1);
        check_bits(p * 8 + 2, $sformatf("port %0d rx_credit_vc", p), 128'(rx_credit_vc[p]), 2);
        check_bits(p * 8 + 3, $sformatf("port %0d rx_credit_congested", p), 128'(rx_credit_congested[p]), 1);
        check_bits(p * 8 + 4, $sformatf("port %0d rx_release_valid", p), 128'(rx_release_valid[p]), 1);
        check_bits(p * 8 + 5, $sformatf("port %0d rx_release_flow", p), 128'(rx_release_flow[p]), 7);
        check_bits(p * 8 + 6, $sformatf("port %0d tx_valid", p), 128'(tx_valid[p]), 1);
        check_bits(p * 8 + 7, $sformatf("port %0d tx_vc", p), 128'(tx_vc[p]), 2);
      end
    end
  end

  task automatic host_flit(input logic [127:0] flit);
    @(posedge clk);
    rx_valid[HOST] <= 1'b1;
    rx_vc[HOST] <= 2'd0;
    rx_flit[HOST] <= flit;
    @(posedge clk);
    for (int k = 0; k < 50 && rx_ready[HOST] !== 1'b1; k++) @(posedge clk);
    if (rx_ready[HOST] !== 1'b1) $display("XCHECK %0t: host_rx_ready never rose", $time);
    rx_valid[HOST] <= 1'b0;
  endtask

  function automatic logic [127:0] config_flit(int opcode, logic [15:0] value, int entry, logic [5:0] mask,
                                               logic [2:0] escape, int flow);
    logic [127:0] flit;
    flit = '0;
    flit[13:7] = 7'(flow);
    flit[17:14] = 4'd1;
    flit[18] = 1'b1;
    flit[22:19] = 4'(opcode);
    flit[26] = 1'b1;
    flit[33:27] = 7'(entry);
    flit[34] = 1'b1;
    flit[40:35] = mask;
    flit[43:41] = escape;
    flit[63:48] = value;
    return flit;
  endfunction

  initial begin
    #2000;
    $display("XCHECK watchdog at %0t", $time);
    $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    for (int i = 0; i < SIGNALS; i++) unknown_count[i] = 0;
    for (int p = 0; p < PORTS; p++) begin
      rx_valid[p] = 1'b0;
      rx_vc[p] = 2'd0;
      rx_flit[p] = '0;
      tx_ready[p] = 1'b1;
      tx_credit_valid[p] = 1'b0;
      tx_credit_vc[p] = 2'd0;
      tx_credit_congested[p] = 1'b0;
      tx_release_valid[p] = 1'b0;
      tx_release_flow[p] = 7'd0;
    end
    repeat (20) @(posedge clk);
    #0.3 ref_rst_n = 1'b1;
`ifndef XCHECK_FLOAT_RESET
    #0.2 rst_n = 1'b1;
`endif
    repeat (3) @(posedge clk);
    checking = 1'b1;

    // idle, then a few configuration packets and a status read
    repeat (20) @(posedge clk);
    host_flit(config_flit(1, 16'd0, 3, 6'b001000, 3'd3, 120));
    host_flit(config_flit(2, 16'd4, 0, 6'b0, 3'd0, 121));
    host_flit(config_flit(4, 16'h3f, 0, 6'b0, 3'd0, 122));
    host_flit(config_flit(5, 16'd0, 0, 6'b0, 3'd0, 123));
    repeat (60) @(posedge clk);

    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown_count[i] > 0)
        $display("%s unknown in %0d checks, last at %0t", signal_name[i], unknown_count[i], unknown_last[i]);
    end
    $display("%0d signal checks, %0d unknown", checked, failures);
    if (failures == 0 && checked > 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
