`timescale 1ns / 1ps

`define ROUTER_PORT(NAME, I) \
  .NAME``_rx_valid(bus.rx_valid[I]), \
  .NAME``_rx_vc(bus.rx_vc[I]), \
  .NAME``_rx_flit(bus.rx_flit[I]), \
  .NAME``_rx_ready(bus.rx_ready[I]), \
  .NAME``_rx_credit_valid(bus.rx_credit_valid[I]), \
  .NAME``_rx_credit_vc(bus.rx_credit_vc[I]), \
  .NAME``_rx_credit_congested(bus.rx_credit_congested[I]), \
  .NAME``_rx_release_valid(bus.rx_release_valid[I]), \
  .NAME``_rx_release_flow(bus.rx_release_flow[I]), \
  .NAME``_tx_valid(bus.tx_valid[I]), \
  .NAME``_tx_vc(bus.tx_vc[I]), \
  .NAME``_tx_flit(bus.tx_flit[I]), \
  .NAME``_tx_ready(bus.tx_ready[I]), \
  .NAME``_tx_credit_valid(bus.tx_credit_valid[I]), \
  .NAME``_tx_credit_vc(bus.tx_credit_vc[I]), \
  .NAME``_tx_credit_congested(bus.tx_credit_congested[I]), \
  .NAME``_tx_release_valid(bus.tx_release_valid[I]), \
  .NAME``_tx_release_flow(bus.tx_release_flow[I])

module wenchi_rtr_tb;
  import wenchi_tb_pkg::*;
  import wenchi_bench_pkg::*;

  wenchi_rtr_bus bus ();
  wire [16:0] scan_out;
  wenchi_bench bench;
  real period_ns;

  wenchi_rtr dut (
    .clk(bus.clk),
    .rst_n(bus.rst_n),
    .ref_clk(bus.ref_clk),
    .ref_rst_n(bus.ref_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out),
    `ROUTER_PORT(link0, 0),
    `ROUTER_PORT(link1, 1),
    `ROUTER_PORT(link2, 2),
    `ROUTER_PORT(link3, 3),
    `ROUTER_PORT(host, 4),
    `ROUTER_PORT(mem, 5)
  );

  initial begin
    bus.clk = 1'b0;
    period_ns = 1.2987;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) bus.clk = ~bus.clk;
  end

  // the odd start keeps ref_clk edges away from clk edges
  initial begin
    bus.ref_clk = 1'b0;
    #3.217;
    forever begin
      #5.0;
      if (bench == null || bench.ref_clk_running) bus.ref_clk = ~bus.ref_clk;
    end
  end

  always @(posedge bus.clk) begin
    if (bench != null) begin
      bench.clock_edge();
      bus.rx_valid <= bench.drive_rx_valid;
      bus.tx_ready <= bench.drive_tx_ready;
      bus.tx_credit_valid <= bench.drive_tx_credit_valid;
      bus.tx_credit_congested <= bench.drive_tx_credit_congested;
      bus.tx_release_valid <= bench.drive_tx_release_valid;
      for (int p = 0; p < PORTS; p++) begin
        bus.rx_vc[p] <= bench.drive_rx_vc[p];
        bus.rx_flit[p] <= bench.drive_rx_flit[p];
        bus.tx_credit_vc[p] <= bench.drive_tx_credit_vc[p];
        bus.tx_release_flow[p] <= bench.drive_tx_release_flow[p];
      end
    end
  end

  always @(negedge bus.clk) begin
    if (bench != null) bench.generate_traffic();
  end

  initial begin
    bus.rst_n = 1'b0;
    bus.ref_rst_n = 1'b0;
    bus.rx_valid = '0;
    bus.tx_ready = '0;
    bus.tx_credit_valid = '0;
    bus.tx_credit_congested = '0;
    bus.tx_release_valid = '0;
    for (int p = 0; p < PORTS; p++) begin
      bus.rx_vc[p] = '0;
      bus.rx_flit[p] = '0;
      bus.tx_credit_vc[p] = '0;
      bus.tx_release_flow[p] = '0;
    end
    bench = new(bus);
    bench.run();
  end

endmodule
