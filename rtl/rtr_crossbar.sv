module rtr_crossbar
  import rtr_pkg::*;
(
  input  flit_t            in_flit [PORTS],
  input  logic [PORTS-1:0] select [PORTS],
  output flit_t            out_flit [PORTS]
);

  // one-hot selects, AND-OR per output
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      out_flit[o] = '0;
      for (int p = 0; p < PORTS; p++) begin
        out_flit[o] = out_flit[o] | (in_flit[p] & {FLIT_BITS{select[o][p]}});
      end
    end
  end

endmodule
