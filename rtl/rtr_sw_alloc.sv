module rtr_sw_alloc
  import rtr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [PORTS-1:0] request,
  input  logic [2:0]       request_port [PORTS],
  input  logic [1:0]       request_vc [PORTS],
  input  logic [PORTS-1:0] request_last,

  output logic [PORTS-1:0] grant,
  output logic [PORTS-1:0] consume_valid,
  output logic [1:0]       consume_vc [PORTS],
  output logic [HEADS-1:0] free,

  output logic [PORTS-1:0] select [PORTS],
  output logic [PORTS-1:0] push,
  output logic [1:0]       push_vc [PORTS]
);

  logic [PORTS-1:0] last [PORTS];
  logic [PORTS-1:0] winner [PORTS];

  always_comb begin
    grant = '0;
    free = '0;
    for (int o = 0; o < PORTS; o++) begin
      logic [PORTS-1:0] port_request;
      logic [1:0] vc;
      logic tail;
      for (int p = 0; p < PORTS; p++) begin
        port_request[p] = request[p] && (request_port[p] == 3'(o));
      end
      winner[o] = rotate_6(port_request, last[o]);
      grant = grant | winner[o];
      vc = '0;
      tail = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (winner[o][p]) begin
          vc = vc | request_vc[p];
          tail = tail | request_last[p];
        end
      end
      consume_valid[o] = (winner[o] != '0);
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
        if (winner[o] != '0) begin
          last[o] <= winner[o];
        end
      end
      push <= consume_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < PORTS; o++) begin
      select[o] <= winner[o];
      push_vc[o] <= consume_vc[o];
    end
  end

endmodule
