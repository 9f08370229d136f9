module wenchi_rtr
  import rtr_pkg::*;
#(
  parameter int DEST_ENTRIES = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ref_clk,
  input  logic         ref_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,

  input  logic         link0_rx_valid,
  input  logic [1:0]   link0_rx_vc,
  input  logic [127:0] link0_rx_flit,
  output logic         link0_rx_ready,
  output logic         link0_rx_credit_valid,
  output logic [1:0]   link0_rx_credit_vc,
  output logic         link0_rx_credit_congested,
  output logic         link0_rx_release_valid,
  output logic [6:0]   link0_rx_release_flow,
  output logic         link0_tx_valid,
  output logic [1:0]   link0_tx_vc,
  output logic [127:0] link0_tx_flit,
  input  logic         link0_tx_ready,
  input  logic         link0_tx_credit_valid,
  input  logic [1:0]   link0_tx_credit_vc,
  input  logic         link0_tx_credit_congested,
  input  logic         link0_tx_release_valid,
  input  logic [6:0]   link0_tx_release_flow,

  input  logic         link1_rx_valid,
  input  logic [1:0]   link1_rx_vc,
  input  logic [127:0] link1_rx_flit,
  output logic         link1_rx_ready,
  output logic         link1_rx_credit_valid,
  output logic [1:0]   link1_rx_credit_vc,
  output logic         link1_rx_credit_congested,
  output logic         link1_rx_release_valid,
  output logic [6:0]   link1_rx_release_flow,
  output logic         link1_tx_valid,
  output logic [1:0]   link1_tx_vc,
  output logic [127:0] link1_tx_flit,
  input  logic         link1_tx_ready,
  input  logic         link1_tx_credit_valid,
  input  logic [1:0]   link1_tx_credit_vc,
  input  logic         link1_tx_credit_congested,
  input  logic         link1_tx_release_valid,
  input  logic [6:0]   link1_tx_release_flow,

  input  logic         link2_rx_valid,
  input  logic [1:0]   link2_rx_vc,
  input  logic [127:0] link2_rx_flit,
  output logic         link2_rx_ready,
  output logic         link2_rx_credit_valid,
  output logic [1:0]   link2_rx_credit_vc,
  output logic         link2_rx_credit_congested,
  output logic         link2_rx_release_valid,
  output logic [6:0]   link2_rx_release_flow,
  output logic         link2_tx_valid,
  output logic [1:0]   link2_tx_vc,
  output logic [127:0] link2_tx_flit,
  input  logic         link2_tx_ready,
  input  logic         link2_tx_credit_valid,
  input  logic [1:0]   link2_tx_credit_vc,
  input  logic         link2_tx_credit_congested,
  input  logic         link2_tx_release_valid,
  input  logic [6:0]   link2_tx_release_flow,

  input  logic         link3_rx_valid,
  input  logic [1:0]   link3_rx_vc,
  input  logic [127:0] link3_rx_flit,
  output logic         link3_rx_ready,
  output logic         link3_rx_credit_valid,
  output logic [1:0]   link3_rx_credit_vc,
  output logic         link3_rx_credit_congested,
  output logic         link3_rx_release_valid,
  output logic [6:0]   link3_rx_release_flow,
  output logic         link3_tx_valid,
  output logic [1:0]   link3_tx_vc,
  output logic [127:0] link3_tx_flit,
  input  logic         link3_tx_ready,
  input  logic         link3_tx_credit_valid,
  input  logic [1:0]   link3_tx_credit_vc,
  input  logic         link3_tx_credit_congested,
  input  logic         link3_tx_release_valid,
  input  logic [6:0]   link3_tx_release_flow,

  input  logic         host_rx_valid,
  input  logic [1:0]   host_rx_vc,
  input  logic [127:0] host_rx_flit,
  output logic         host_rx_ready,
  output logic         host_rx_credit_valid,
  output logic [1:0]   host_rx_credit_vc,
  output logic         host_rx_credit_congested,
  output logic         host_rx_release_valid,
  output logic [6:0]   host_rx_release_flow,
  output logic         host_tx_valid,
  output logic [1:0]   host_tx_vc,
  output logic [127:0] host_tx_flit,
  input  logic         host_tx_ready,
  input  logic         host_tx_credit_valid,
  input  logic [1:0]   host_tx_credit_vc,
  input  logic         host_tx_credit_congested,
  input  logic         host_tx_release_valid,
  input  logic [6:0]   host_tx_release_flow,

  input  logic         mem_rx_valid,
  input  logic [1:0]   mem_rx_vc,
  input  logic [127:0] mem_rx_flit,
  output logic         mem_rx_ready,
  output logic         mem_rx_credit_valid,
  output logic [1:0]   mem_rx_credit_vc,
  output logic         mem_rx_credit_congested,
  output logic         mem_rx_release_valid,
  output logic [6:0]   mem_rx_release_flow,
  output logic         mem_tx_valid,
  output logic [1:0]   mem_tx_vc,
  output logic [127:0] mem_tx_flit,
  input  logic         mem_tx_ready,
  input  logic         mem_tx_credit_valid,
  input  logic [1:0]   mem_tx_credit_vc,
  input  logic         mem_tx_credit_congested,
  input  logic         mem_tx_release_valid,
  input  logic [6:0]   mem_tx_release_flow
);

  // port bodies follow in the next revision; outputs are held low
  logic unused;

  assign unused = ^{clk, rst_n, ref_clk, ref_rst_n, scan_en, test_mode, scan_in};
  assign scan_out = '0;

  assign link0_rx_ready = 1'b0;
  assign link0_rx_credit_valid = 1'b0;
  assign link0_rx_credit_vc = '0;
  assign link0_rx_credit_congested = 1'b0;
  assign link0_rx_release_valid = 1'b0;
  assign link0_rx_release_flow = '0;
  assign link0_tx_valid = 1'b0;
  assign link0_tx_vc = '0;
  assign link0_tx_flit = '0;

  assign link1_rx_ready = 1'b0;
  assign link1_rx_credit_valid = 1'b0;
  assign link1_rx_credit_vc = '0;
  assign link1_rx_credit_congested = 1'b0;
  assign link1_rx_release_valid = 1'b0;
  assign link1_rx_release_flow = '0;
  assign link1_tx_valid = 1'b0;
  assign link1_tx_vc = '0;
  assign link1_tx_flit = '0;

  assign link2_rx_ready = 1'b0;
  assign link2_rx_credit_valid = 1'b0;
  assign link2_rx_credit_vc = '0;
  assign link2_rx_credit_congested = 1'b0;
  assign link2_rx_release_valid = 1'b0;
  assign link2_rx_release_flow = '0;
  assign link2_tx_valid = 1'b0;
  assign link2_tx_vc = '0;
  assign link2_tx_flit = '0;

  assign link3_rx_ready = 1'b0;
  assign link3_rx_credit_valid = 1'b0;
  assign link3_rx_credit_vc = '0;
  assign link3_rx_credit_congested = 1'b0;
  assign link3_rx_release_valid = 1'b0;
  assign link3_rx_release_flow = '0;
  assign link3_tx_valid = 1'b0;
  assign link3_tx_vc = '0;
  assign link3_tx_flit = '0;

  assign host_rx_ready = 1'b0;
  assign host_rx_credit_valid = 1'b0;
  assign host_rx_credit_vc = '0;
  assign host_rx_credit_congested = 1'b0;
  assign host_rx_release_valid = 1'b0;
  assign host_rx_release_flow = '0;
  assign host_tx_valid = 1'b0;
  assign host_tx_vc = '0;
  assign host_tx_flit = '0;

  assign mem_rx_ready = 1'b0;
  assign mem_rx_credit_valid = 1'b0;
  assign mem_rx_credit_vc = '0;
  assign mem_rx_credit_congested = 1'b0;
  assign mem_rx_release_valid = 1'b0;
  assign mem_rx_release_flow = '0;
  assign mem_tx_valid = 1'b0;
  assign mem_tx_vc = '0;
  assign mem_tx_flit = '0;

endmodule
