module rtr_flow_table
  import rtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [PORTS-1:0]     grant_valid,
  input  logic [FLOW_BITS-1:0] grant_flow [PORTS],
  input  logic [2:0]           grant_input [PORTS],
  input  logic [1:0]           grant_vc [PORTS],
  input  logic [PORTS-1:0]     grant_timeout,
  input  logic [PORTS-1:0]     grant_escape_move,

  input  logic [PORTS-1:0]     release_valid,
  input  logic [FLOW_BITS-1:0] release_flow [PORTS],

  input  logic [FLOW_BITS-1:0] head_flow [HEADS],

  input  logic [PORTS-1:0]     read_valid,
  input  logic [VCS-1:0]       read_vc [PORTS],
  input  logic [FLOW_BITS-1:0] read_flow [PORTS],

  output logic [HEADS-1:0]     view_pinned,
  output logic [HEADS-1:0]     view_eligible,
  output logic [2:0]           view_port [HEADS],
  output logic [1:0]           view_vc [HEADS],
  output logic [HEADS-1:0]     same_flow [HEADS],

  input  logic                 host_busy,
  output logic [PORTS-1:0]     send_valid,
  output logic [FLOW_BITS-1:0] send_flow [PORTS],

  output logic [15:0]          pin_timeouts,
  output logic [15:0]          escape_moves,
  output logic                 release_error
);

  // entries: an older and a newer run of packets, each from one input port
  logic [2:0]          old_port [FLOWS];
  logic [RUN_BITS-1:0] old_live [FLOWS];
  logic [RUN_BITS-1:0] old_owed [FLOWS];
  logic [2:0]          new_port [FLOWS];
  logic [RUN_BITS-1:0] new_live [FLOWS];
  logic [RUN_BITS-1:0] new_owed [FLOWS];
  logic [2:0]          pin_port [FLOWS];
  logic [1:0]          pin_vc [FLOWS];

  logic [2:0]          old_port_next [FLOWS];
  logic [RUN_BITS-1:0] old_live_next [FLOWS];
  logic [RUN_BITS-1:0] old_owed_next [FLOWS];
  logic [2:0]          new_port_next [FLOWS];
  logic [RUN_BITS-1:0] new_live_next [FLOWS];
  logic [RUN_BITS-1:0] new_owed_next [FLOWS];
  logic [2:0]          pin_port_next [FLOWS];
  logic [1:0]          pin_vc_next [FLOWS];

  logic [FLOWS-1:0]    release_excess;

  // summary read by the heads
  logic [FLOWS-1:0]    summary_any;
  logic [FLOWS-1:0]    summary_two;
  logic [FLOWS-1:0]    summary_small;
  logic [FLOWS-1:0]    summary_pinned;
  logic [2:0]          summary_newest [FLOWS];

  logic [FLOWS-1:0]    owes [PORTS];
  logic [FLOWS-1:0]    send_pick [PORTS];

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      logic old_occupied;
      logic new_occupied;
      logic [2:0] release_count;
      logic [2:0] old_take;
      logic [2:0] rest;
      logic [2:0] new_take;
      logic old_sent;
      logic new_sent;
      logic granted;
      logic [2:0] granted_input;
      logic [2:0] granted_port;
      logic [1:0] granted_vc;
      logic old_start;
      logic old_append;
      logic new_start;
      logic [RUN_BITS-1:0] old_live_step;
      logic [RUN_BITS-1:0] old_owed_step;
      logic [RUN_BITS-1:0] new_live_step;
      logic [RUN_BITS-1:0] new_owed_step;
      logic [2:0] old_port_step;
      logic [2:0] new_port_step;

      old_occupied = (old_live[f] != '0) || (old_owed[f] != '0);
      new_occupied = (new_live[f] != '0) || (new_owed[f] != '0);

      // releases match the oldest unreleased packets
      release_count = '0;
      for (int k = 0; k < PORTS; k++) begin
        release_count = release_count + 3'(release_valid[k] && (release_flow[k] == FLOW_BITS'(f)));
      end

      old_take = (old_live[f] < RUN_BITS'(release_count)) ? old_live[f][2:0] : release_count;
      rest = release_count - old_take;
      new_take = (new_live[f] < RUN_BITS'(rest)) ? new_live[f][2:0] : rest;
      release_excess[f] = (rest != new_take);

      old_sent = send_pick[old_port[f]][f] && (old_owed[f] != '0);
      new_sent = send_pick[new_port[f]][f] && (new_owed[f] != '0);

      old_live_step = old_live[f] - RUN_BITS'(old_take);
      old_owed_step = old_owed[f] + RUN_BITS'(old_take) - RUN_BITS'(old_sent);
      new_live_step = new_live[f] - RUN_BITS'(new_take);
      new_owed_step = new_owed[f] + RUN_BITS'(new_take) - RUN_BITS'(new_sent);

      // grant, at most one for a flow in a cycle
      granted = 1'b0;
      granted_input = '0;
      granted_port = '0;
      granted_vc = '0;
      for (int o = 0; o < PORTS; o++) begin
        if (grant_valid[o] && (grant_flow[o] == FLOW_BITS'(f))) begin
          granted = 1'b1;
          granted_input = granted_input | grant_input[o];
          granted_port = granted_port | 3'(o);
          granted_vc = granted_vc | grant_vc[o];
        end
      end

      old_start = granted && !old_occupied;
      old_append = granted && old_occupied && !new_occupied && (old_port[f] == granted_input);
      new_start = granted && old_occupied && !new_occupied && (old_port[f] != granted_input);

      old_live_step = old_live_step + RUN_BITS'(old_start || old_append);
      old_port_step = old_start ? granted_input : old_port[f];
      new_live_step = new_live_step + RUN_BITS'(granted && !(old_start || old_append));
      new_port_step = new_start ? granted_input : new_port[f];

      // the newer run moves up once the older one is fully released upstream
      if ((old_live_step == '0) && (old_owed_step == '0)) begin
        old_port_next[f] = new_port_step;
        old_live_next[f] = new_live_step;
        old_owed_next[f] = new_owed_step;
        new_port_next[f] = new_port_step;
        new_live_next[f] = '0;
        new_owed_next[f] = '0;
      end else begin
        old_port_next[f] = old_port_step;
        old_live_next[f] = old_live_step;
        old_owed_next[f] = old_owed_step;
        new_port_next[f] = new_port_step;
        new_live_next[f] = new_live_step;
        new_owed_next[f] = new_owed_step;
      end

      pin_port_next[f] = granted ? granted_port : pin_port[f];
      pin_vc_next[f] = granted ? granted_vc : pin_vc[f];

      summary_any[f] = old_occupied;
      summary_two[f] = new_occupied;
      summary_newest[f] = new_occupied ? new_port[f] : old_port[f];
      if (new_occupied) begin
        summary_small[f] = (new_live[f][5:4] == '0) && (new_owed[f][5:4] == '0);
      end else begin
        summary_small[f] = (old_live[f][5:4] == '0) && (old_owed[f][5:4] == '0);
      end
      summary_pinned[f] = (old_live[f] != '0) || (new_live[f] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int f = 0; f < FLOWS; f++) begin
        old_live[f] <= '0;
        old_owed[f] <= '0;
        new_live[f] <= '0;
        new_owed[f] <= '0;
      end
    end else begin
      for (int f = 0; f < FLOWS; f++) begin
        old_live[f] <= old_live_next[f];
        old_owed[f] <= old_owed_next[f];
        new_live[f] <= new_live_next[f];
        new_owed[f] <= new_owed_next[f];
      end
    end
  end

  // ports and pins are read only while their counts are not zero
  always_ff @(posedge clk) begin
    for (int f = 0; f < FLOWS; f++) begin
      old_port[f] <= old_port_next[f];
      new_port[f] <= new_port_next[f];
      pin_port[f] <= pin_port_next[f];
      pin_vc[f] <= pin_vc_next[f];
    end
  end

  // owed releases, lowest flow first
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int f = 0; f < FLOWS; f++) begin
        owes[p][f] = ((old_owed[f] != '0) && (old_port[f] == 3'(p)))
                  || ((new_owed[f] != '0) && (new_port[f] == 3'(p)));
      end
      if ((p == HOST_PORT) && host_busy) begin
        owes[p] = '0;
      end
      send_pick[p] = first_128(owes[p]);
      send_valid[p] = (owes[p] != '0);
      send_flow[p] = encode_128(send_pick[p]);
    end
  end

  // head views: copy from the last read, plus the grants of the last edge
  logic [HEADS-1:0] copy_pinned;
  logic [HEADS-1:0] copy_eligible;
  logic [2:0]       copy_port [HEADS];
  logic [1:0]       copy_vc [HEADS];

  logic [PORTS-1:0] read_pinned;
  logic [PORTS-1:0] read_eligible;
  logic [2:0]       read_port [PORTS];
  logic [1:0]       read_pin_vc [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [FLOW_BITS-1:0] flow;
      logic newest_here;
      flow = read_flow[p];
      newest_here = (summary_newest[flow] == 3'(p));
      read_pinned[p] = summary_pinned[flow];
      read_port[p] = pin_port[flow];
      read_pin_vc[p] = pin_vc[flow];
      read_eligible[p] = !summary_any[flow] || (newest_here ? summary_small[flow] : !summary_two[flow]);
      for (int o = 0; o < PORTS; o++) begin
        if (grant_valid[o] && (grant_flow[o] == flow)) begin
          read_pinned[p] = 1'b1;
          read_port[p] = 3'(o);
          read_pin_vc[p] = grant_vc[o];
          if (grant_input[o] != 3'(p)) begin
            read_eligible[p] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int h = 0; h < HEADS; h++) begin
      view_pinned[h] = copy_pinned[h];
      view_eligible[h] = copy_eligible[h];
      view_port[h] = copy_port[h];
      view_vc[h] = copy_vc[h];
      for (int o = 0; o < PORTS; o++) begin
        if (grant_valid[o] && (grant_flow[o] == head_flow[h])) begin
          view_pinned[h] = 1'b1;
          view_port[h] = 3'(o);
          view_vc[h] = grant_vc[o];
          if (grant_input[o] != 3'(h / VCS)) begin
            view_eligible[h] = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HEADS; h++) begin
      if (read_valid[h / VCS] && read_vc[h / VCS][h % VCS]) begin
        copy_pinned[h] <= read_pinned[h / VCS];
        copy_eligible[h] <= read_eligible[h / VCS];
        copy_port[h] <= read_port[h / VCS];
        copy_vc[h] <= read_pin_vc[h / VCS];
      end else begin
        copy_pinned[h] <= view_pinned[h];
        copy_eligible[h] <= view_eligible[h];
        copy_port[h] <= view_port[h];
        copy_vc[h] <= view_vc[h];
      end
    end
  end

  // heads of one flow, for one grant of a flow in a cycle
  localparam int PAIRS = HEADS * (HEADS - 1) / 2;

  logic [PAIRS-1:0] same_pair;

  always_ff @(posedge clk) begin
    for (int h = 1; h < HEADS; h++) begin
      for (int g = 0; g < h; g++) begin
        same_pair[h * (h - 1) / 2 + g] <= (head_flow[h] == head_flow[g]);
      end
    end
  end

  always_comb begin
    for (int h = 0; h < HEADS; h++) begin
      same_flow[h] = '0;
      for (int g = 0; g < h; g++) begin
        same_flow[h][g] = same_pair[h * (h - 1) / 2 + g];
      end
    end
  end

  // event counters and sticky error
  logic [2:0] timeout_count;
  logic [2:0] move_count;

  always_comb begin
    timeout_count = '0;
    move_count = '0;
    for (int o = 0; o < PORTS; o++) begin
      timeout_count = timeout_count + 3'(grant_valid[o] && grant_timeout[o]);
      move_count = move_count + 3'(grant_valid[o] && grant_escape_move[o]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_timeouts <= '0;
      escape_moves <= '0;
      release_error <= 1'b0;
    end else begin
      if ({1'b0, pin_timeouts} + 17'(timeout_count) > 17'hffff) begin
        pin_timeouts <= 16'hffff;
      end else begin
        pin_timeouts <= pin_timeouts + 16'(timeout_count);
      end
      if ({1'b0, escape_moves} + 17'(move_count) > 17'hffff) begin
        escape_moves <= 16'hffff;
      end else begin
        escape_moves <= escape_moves + 16'(move_count);
      end
      if (release_excess != '0) begin
        release_error <= 1'b1;
      end
    end
  end

endmodule
