`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 17;
  localparam int MAX_CYCLES = 20000;
  localparam int MIN_WINDOW = 256;

  logic clk = 1'b0;
  logic ref_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ref_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wenchi_rtr dut (
    .clk(clk),
    .rst_n(rst_n),
    .ref_clk(ref_clk),
    .ref_rst_n(ref_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at 100 MHz in shift
  always #5 clk = ~clk;
  always #5 ref_clk = ~ref_clk;

  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  int cycles;
  int flops;

  // the chain length is the lag at which scan_out repeats scan_in over the whole window
  // Every SDFH stage inverts, so a chain of odd length returns the pattern inverted.
  function automatic int chain_length(int chain);
    bit polarity;
    bit match;
    for (int lag = 1; lag <= cycles - MIN_WINDOW; lag++) begin
      polarity = bit'(lag % 2);
      match = 1'b1;
      for (int t = 0; t + lag < cycles; t++) begin
        if (seen[chain][t + lag] != (sent[chain][t] ^ polarity)) begin
          match = 1'b0;
          break;
        end
      end
      if (match) return lag;
    end
    return 0;
  endfunction

  initial begin
    int total;
    int failures;

    if (!$value$plusargs("flops=%d", flops)) $fatal(1, "SCAN FAIL: +flops=N is required");
    cycles = flops + 2 * MIN_WINDOW;
    if (cycles > MAX_CYCLES) $fatal(1, "SCAN FAIL: %0d flops exceed the testbench's window", flops);

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        sent[chain][t] = bit'($urandom_range(1));
      end
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = sent[chain][t];
    end

    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = chain_length(chain);
      if (length == 0) begin
        $display("SCAN chain %0d: broken, scan_out never repeats scan_in", chain);
        failures++;
      end else begin
        $display("SCAN chain %0d: %0d flops", chain, length);
      end
      total += length;
    end

    if (failures == 0 && total != flops) begin
      $display("SCAN chains hold %0d flops, the netlist has %0d scan flops", total, flops);
      failures++;
    end
    if (failures == 0) $display("SCAN PASS: %0d flops in %0d chains, %0d shift cycles", total, CHAINS, cycles);
    else $display("SCAN FAIL: %0d faults", failures);
    $finish;
  end
endmodule
