`timescale 1ns / 1ps

interface wenchi_rtr_bus;
  localparam int PORTS = 6;

  logic clk;
  logic ref_clk;
  logic rst_n;
  logic ref_rst_n;

  logic [PORTS-1:0] rx_valid;
  logic [1:0] rx_vc [PORTS];
  logic [127:0] rx_flit [PORTS];
  logic [PORTS-1:0] rx_ready;
  logic [PORTS-1:0] rx_credit_valid;
  logic [1:0] rx_credit_vc [PORTS];
  logic [PORTS-1:0] rx_credit_congested;
  logic [PORTS-1:0] rx_release_valid;
  logic [6:0] rx_release_flow [PORTS];
  logic [PORTS-1:0] tx_valid;
  logic [1:0] tx_vc [PORTS];
  logic [127:0] tx_flit [PORTS];
  logic [PORTS-1:0] tx_ready;
  logic [PORTS-1:0] tx_credit_valid;
  logic [1:0] tx_credit_vc [PORTS];
  logic [PORTS-1:0] tx_credit_congested;
  logic [PORTS-1:0] tx_release_valid;
  logic [6:0] tx_release_flow [PORTS];
endinterface
