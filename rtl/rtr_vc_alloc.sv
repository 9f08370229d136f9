module rtr_vc_alloc
  import rtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [HEADS-1:0]     choice_valid,
  input  logic [2:0]           choice_port [HEADS],
  input  logic [PORTS-1:0]     choice_onehot [HEADS],
  input  logic [1:0]           choice_vc [HEADS],
  input  logic [HEADS-1:0]     choice_escape,
  input  logic [HEADS-1:0]     choice_adaptive,
  input  logic [FLOW_BITS-1:0] head_flow [HEADS],
  input  logic [1:0]           head_need [HEADS],

  input  logic [HEADS-1:0]     view_pinned,
  input  logic [HEADS-1:0]     view_eligible,
  input  logic [HEADS-1:0]     view_any,
  input  logic [HEADS-1:0]     view_movable,
  input  logic [2:0]           view_port [HEADS],
  input  logic [1:0]           view_vc [HEADS],
  input  logic [HEADS-1:0]     same_flow [HEADS],

  input  logic [HEADS*NEEDS-1:0] room,
  input  logic [HEADS-1:0]     free,
  output logic [HEADS-1:0]     owned,

  output logic [HEADS-1:0]     head_grant,
  output logic [HEADS*2-1:0]   head_vc,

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
  logic [HEADS-1:0] take;
  logic [1:0]       assigned [HEADS];

  function automatic logic [1:0] lowest_3(input logic [2:0] vcs);
    if (vcs[0]) begin
      return 2'd0;
    end else if (vcs[1]) begin
      return 2'd1;
    end else if (vcs[2]) begin
      return 2'd2;
    end else begin
      return 2'd0;
    end
  endfunction

  // the adaptive VC of each port handed out at a grant, for each need: the
  // lowest free one with room for the whole packet
  logic [NEEDS-1:0] port_free [8];
  logic [1:0]       port_vc [8][NEEDS];

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      port_free[o] = '0;
      for (int k = 0; k < NEEDS; k++) begin
        port_vc[o][k] = '0;
      end
    end
    for (int o = 0; o < PORTS; o++) begin
      for (int k = 0; k < NEEDS; k++) begin
        logic [2:0] held;
        for (int c = 0; c < 3; c++) begin
          held[c] = !owned[o * VCS + c] && room[(o * VCS + c) * NEEDS + k];
        end
        port_free[o][k] = (held != '0);
        port_vc[o][k] = lowest_3(held);
      end
    end
  end

  // pin check against the table as updated by every earlier grant. The
  // choice comes with its port in one-hot form as well, so that the port
  // selects need no decode
  always_comb begin
    for (int h = 0; h < HEADS; h++) begin
      logic on_port;
      logic on_pin;
      logic vc_free;
      logic [VCS-1:0] fixed_free;
      logic [1:0] port_assigned;
      logic adaptive_free;
      port_assigned = '0;
      adaptive_free = 1'b0;
      fixed_free = '0;
      for (int o = 0; o < PORTS; o++) begin
        for (int c = 0; c < VCS; c++) begin
          fixed_free[c] = fixed_free[c] || (choice_onehot[h][o] && !owned[o * VCS + c]
                                            && room[(o * VCS + c) * NEEDS + int'(head_need[h])]);
        end
        if (choice_onehot[h][o]) begin
          port_assigned = port_assigned | port_vc[o][head_need[h]];
        end
        adaptive_free = adaptive_free || (choice_onehot[h][o] && port_free[o][head_need[h]]);
      end
      if (choice_adaptive[h]) begin
        assigned[h] = port_assigned;
        vc_free = adaptive_free;
      end else begin
        assigned[h] = choice_vc[h];
        vc_free = fixed_free[choice_vc[h]];
      end
      head_vc[h * 2 +: 2] = assigned[h];
      on_port = (view_port[h] == choice_port[h]);
      on_pin = on_port && (view_vc[h] == assigned[h]);
      legal[h] = view_eligible[h] && (view_any[h] || on_port)
              && (!view_pinned[h] || on_pin || (choice_escape[h] && view_movable[h]));
      move[h] = view_pinned[h] && !on_pin && choice_escape[h];
      early[h] = choice_valid[h] && legal[h] && vc_free;
    end
  end

  // one head of a flow in a cycle. A head waits while a lower head of its
  // flow holds a choice, whether or not that head can be granted, which
  // keeps the other heads' checks off the request
  always_comb begin
    for (int h = 0; h < HEADS; h++) begin
      request[h] = early[h] && ((choice_valid & same_flow[h]) == '0);
    end
  end

  logic [HEADS-1:0] last [PORTS];
  logic [HEADS-1:0] winner [PORTS];
  logic [PORTS-1:0] port_granted;

  always_comb begin
    head_grant = '0;
    take = '0;
    for (int o = 0; o < PORTS; o++) begin
      logic [HEADS-1:0] port_request;
      for (int h = 0; h < HEADS; h++) begin
        port_request[h] = request[h] && choice_onehot[h][o];
      end
      port_granted[o] = (port_request != '0);
      winner[o] = rotate_24(port_request, last[o]);
      head_grant = head_grant | winner[o];
      for (int h = 0; h < HEADS; h++) begin
        for (int c = 0; c < VCS; c++) begin
          take[o * VCS + c] = take[o * VCS + c] || (winner[o][h] && (assigned[h] == 2'(c)));
        end
      end
    end
  end

  // output VC ownership, from the head's grant to its tail's grant, kept
  // here rather than at the output ports so that the grant does not cross
  // the block in the cycle it is made
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned <= '0;
    end else begin
      owned <= (owned | take) & ~free;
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
        if (port_granted[o]) begin
          last[o] <= winner[o];
        end
        grant_valid[o] <= port_granted[o];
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
          vc = vc | assigned[h];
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
