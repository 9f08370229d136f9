module rtr_vc_alloc
  import rtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [HEADS-1:0]     choice_valid,
  input  logic [2:0]           choice_port [HEADS],
  input  logic [1:0]           choice_vc [HEADS],
  input  logic [HEADS-1:0]     choice_escape,
  input  logic [FLOW_BITS-1:0] head_flow [HEADS],

  input  logic [HEADS-1:0]     view_pinned,
  input  logic [HEADS-1:0]     view_eligible,
  input  logic [2:0]           view_port [HEADS],
  input  logic [1:0]           view_vc [HEADS],
  input  logic [HEADS-1:0]     same_flow [HEADS],

  input  logic [HEADS-1:0]     owned,

  output logic [HEADS-1:0]     head_grant,
  output logic [HEADS-1:0]     take,

  output logic [PORTS-1:0]     grant_valid,
  output logic [FLOW_BITS-1:0] grant_flow [PORTS],
  output logic [2:0]           grant_input [PORTS],
  output logic [1:0]           grant_vc [PORTS],
  output logic [PORTS-1:0]     grant_timeout,
  output logic [PORTS-1:0]     grant_escape_move
);

  logic [HEADS-1:0] legal;
  logic [HEADS-1:0] move;
  logic [HEADS-1:0] early;
  logic [HEADS-1:0] request;

  // pin check against the table as updated by every earlier grant
  always_comb begin
    for (int h = 0; h < HEADS; h++) begin
      logic on_pin;
      on_pin = (view_port[h] == choice_port[h]) && (view_vc[h] == choice_vc[h]);
      legal[h] = view_eligible[h] && (!view_pinned[h] || on_pin || choice_escape[h]);
      move[h] = view_pinned[h] && !on_pin && choice_escape[h];
      early[h] = choice_valid[h] && legal[h] && !owned[{choice_port[h], choice_vc[h]}];
    end
  end

  // one head of a flow in a cycle, the lowest index first
  always_comb begin
    for (int h = 0; h < HEADS; h++) begin
      request[h] = early[h] && ((early & same_flow[h]) == '0);
    end
  end

  logic [HEADS-1:0] last [PORTS];
  logic [HEADS-1:0] winner [PORTS];

  always_comb begin
    head_grant = '0;
    take = '0;
    for (int o = 0; o < PORTS; o++) begin
      logic [HEADS-1:0] port_request;
      logic [1:0] vc;
      for (int h = 0; h < HEADS; h++) begin
        port_request[h] = request[h] && (choice_port[h] == 3'(o));
      end
      winner[o] = rotate_24(port_request, last[o]);
      head_grant = head_grant | winner[o];
      vc = '0;
      for (int h = 0; h < HEADS; h++) begin
        if (winner[o][h]) begin
          vc = vc | choice_vc[h];
        end
      end
      if (winner[o] != '0) begin
        take[o * VCS + int'(vc)] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int o = 0; o < PORTS; o++) begin
        last[o] <= '0;
      end
      grant_valid <= '0;
    end else begin
      for (int o = 0; o < PORTS; o++) begin
        if (winner[o] != '0) begin
          last[o] <= winner[o];
        end
        grant_valid[o] <= (winner[o] != '0);
      end
    end
  end

  // grant details for the flow table, one edge later
  always_ff @(posedge clk) begin
    for (int o = 0; o < PORTS; o++) begin
      logic [FLOW_BITS-1:0] flow;
      logic [2:0] input_port;
      logic [1:0] vc;
      logic timeout;
      logic escape_move;
      flow = '0;
      input_port = '0;
      vc = '0;
      timeout = 1'b0;
      escape_move = 1'b0;
      for (int h = 0; h < HEADS; h++) begin
        if (winner[o][h]) begin
          flow = flow | head_flow[h];
          input_port = input_port | 3'(h / VCS);
          vc = vc | choice_vc[h];
          if (h % VCS == ESCAPE_VC) begin
            escape_move = escape_move | move[h];
          end else begin
            timeout = timeout | move[h];
          end
        end
      end
      grant_flow[o] <= flow;
      grant_input[o] <= input_port;
      grant_vc[o] <= vc;
      grant_timeout[o] <= timeout;
      grant_escape_move[o] <= escape_move;
    end
  end

endmodule
