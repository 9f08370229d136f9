module rtr_sw_alloc
  import rtr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [HEADS-1:0] request,
  input  logic [2:0]       request_port [HEADS],
  input  logic [1:0]       request_vc [HEADS],
  input  logic [HEADS-1:0] request_last,
  input  logic [HEADS-1:0] preferred,

  output logic [HEADS-1:0] grant,
  output logic [PORTS-1:0] consume_valid,
  output logic [1:0]       consume_vc [PORTS],
  output logic [HEADS-1:0] free,

  output logic [PORTS-1:0] select [PORTS],
  output logic [PORTS-1:0] push,
  output logic [1:0]       push_vc [PORTS]
);

  logic [PORTS-1:0] last [PORTS];
  logic [PORTS-1:0] offer [PORTS];
  logic [PORTS-1:0] used [PORTS];

  // each output offers its slot to one bidding input
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      logic [PORTS-1:0] bidders;
      for (int p = 0; p < PORTS; p++) begin
        bidders[p] = 1'b0;
        for (int v = 0; v < VCS; v++) begin
          if (request[p * VCS + v] && (request_port[p * VCS + v] == 3'(o))) begin
            bidders[p] = 1'b1;
          end
        end
      end
      offer[o] = rotate_6(bidders, last[o]);
    end
  end

  // each input accepts one offer, its own pick first
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [VCS-1:0] offered;
      for (int v = 0; v < VCS; v++) begin
        offered[v] = request[p * VCS + v] && offer[request_port[p * VCS + v]][p];
      end
      if ((offered & preferred[p * VCS +: VCS]) != '0) begin
        grant[p * VCS +: VCS] = offered & preferred[p * VCS +: VCS];
      end else begin
        grant[p * VCS +: VCS] = first_4(offered);
      end
    end
  end

  always_comb begin
    free = '0;
    for (int o = 0; o < PORTS; o++) begin
      logic [1:0] vc;
      logic tail;
      used[o] = '0;
      vc = '0;
      tail = 1'b0;
      for (int h = 0; h < HEADS; h++) begin
        if (grant[h] && (request_port[h] == 3'(o))) begin
          used[o][h / VCS] = 1'b1;
          vc = vc | request_vc[h];
          tail = tail | request_last[h];
        end
      end
      consume_valid[o] = (used[o] != '0);
      consume_vc[o] = vc;
      if (tail) begin
        free[o * VCS + int'(vc)] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int o = 0; o < PORTS; o++) begin
        last[o] <= '0;
      end
      push <= '0;
    end else begin
      for (int o = 0; o < PORTS; o++) begin
        if (used[o] != '0) begin
          last[o] <= used[o];
        end
      end
      push <= consume_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < PORTS; o++) begin
      select[o] <= used[o];
      push_vc[o] <= consume_vc[o];
    end
  end

endmodule
