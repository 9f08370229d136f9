`timescale 1ns / 1ps

package wenchi_bench_pkg;
  import wenchi_tb_pkg::*;

  typedef enum int {GEN_WORKLOAD, GEN_SINGLE, GEN_MIXED} gen_mode_t;

  class wenchi_bench;
    virtual wenchi_rtr_bus bus;
    real period_ns;
    bit ref_clk_running;

    // partner outputs, copied to the pins after each edge
    logic [PORTS-1:0] drive_rx_valid;
    logic [1:0] drive_rx_vc [PORTS];
    logic [127:0] drive_rx_flit [PORTS];
    logic [PORTS-1:0] drive_tx_ready;
    logic [PORTS-1:0] drive_tx_credit_valid;
    logic [1:0] drive_tx_credit_vc [PORTS];
    logic [PORTS-1:0] drive_tx_credit_congested;
    logic [PORTS-1:0] drive_tx_release_valid;
    logic [6:0] drive_tx_release_flow [PORTS];

    // run state
    string test_name;
    longint cycle;
    int reset_edges;
    longint reset_release_cycle;
    longint watchdog_cycles;
    int errors;
    int tests_done;
    longint test_start_cycle;
    int test_first_packet;
    longint test_first_flits;
    status_t end_status;
    bit trace;

    // packets
    packet_t pkts [MAX_PACKETS];
    logic [127:0] flits [MAX_PACKETS][FRAME_FLITS];
    int packet_count;
    int open_packets;

    // senders
    int send_q [QUEUE_PORTS][VCS][$];
    int cur_pkt [PORTS][VCS];
    int cur_flit [PORTS][VCS];
    int credits [PORTS][VCS];
    int router_holds [PORTS][VCS];
    int offer_vc [PORTS];
    int sender_rr [PORTS];
    bit sender_pause [PORTS];

    // receivers
    int occupancy [PORTS][VCS];
    int rx_pkt [PORTS][VCS];
    int rx_next [PORTS][VCS];
    int rx_left [PORTS][VCS];
    pending_t credit_pend [QUEUE_PORTS][$];
    pending_t release_pend [QUEUE_PORTS][$];
    int withheld [PORTS][VCS];
    int withhold_left [PORTS];
    int withhold_vc_cap [PORTS];
    int credit_delay_min [PORTS];
    int credit_delay_max [PORTS];
    int release_delay_min [PORTS];
    int release_delay_max [PORTS];
    bit hold_release [PORTS];
    bit hold_flow [FLOWS];
    int release_quota [FLOWS];
    bit receiver_congested [PORTS];
    int ready_low_percent [PORTS];
    bit stalled [PORTS];
    logic [1:0] stalled_vc [PORTS];
    logic [127:0] stalled_flit [PORTS];
    int midpacket_stalls [PORTS];
    int drop_plan [QUEUE_PORTS][$];
    int drop_after [PORTS];
    int drop_landing [PORTS];
    int ready_low_left [PORTS];
    int stream_run [PORTS];
    int streaming_drops [PORTS][16];
    longint last_credit_cycle [PORTS];

    // scoreboard
    int recv_count [PORTS][FLOWS];
    int router_rel [PORTS][FLOWS];
    int owed [PORTS][FLOWS];
    int in_router [PORTS][FLOWS];
    longint last_send_cycle [PORTS][FLOWS];
    int total_recv;
    int total_router_rel;
    int events_seen;
    int errors_seen;
    int error_heads_open;
    int adaptive_heads_open;
    int flow_open [FLOWS];
    int flow_tracked_open [FLOWS];
    int flow_vc [FLOWS];
    int flow_source [FLOWS];
    int flow_dest [FLOWS];
    int next_vc_seq [PORTS][VCS][FLOWS];
    int arrival_q [QUEUE_PORTS][VCS][FLOWS][$];
    int pin_hist [FLOWS][$];
    int order_q [FLOWS][QUEUE_PORTS][$];
    int host_flit_q [VCS][$];
    entry_version_t tables [QUEUE_PORTS][DEST_ENTRIES][$];
    int config_owner [FLOWS];
    bit config_busy [FLOWS];
    bit lent [FLOWS];
    int status_request [FLOWS];
    int config_flow_next;
    int config_open;
    int expect_own_state;
    int own_state_checked;
    int last_status;

    // expected status
    bit exp_release_error;
    bit exp_length_error;
    bit exp_opcode_error;
    int exp_interval;
    int exp_pin_wait;
    logic [5:0] enable_value;
    int enable_pending;

    // measurement
    bit measuring;
    longint measured_flits;
    longint total_flits;
    bit measure_latency;
    int max_latency;
    int max_link_latency;
    longint source_flit_cycle [PORTS][4];

    // traffic generator
    bit gen_on;
    gen_mode_t gen_mode;
    bit gen_backlog;
    int gen_rate;
    logic [PORTS-1:0] gen_ports;
    int gen_vc3_percent;
    int gen_kind1_percent;

    // reporting
    function void fail(string message);
      errors++;
      $display("ERROR cycle %0d (%0.3f ns) [%s]: %s", cycle, $realtime, test_name, message);
      if (errors >= 25) begin
        $display("stopping after %0d errors", errors);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function void finish_fail(string message);
      fail(message);
      $display("BENCH FAIL");
      $finish;
    endfunction

    function string packet_text(int id);
      return $sformatf("packet %0d (flow %0d, dest %0d, %0d flits, from %s/vc%0d)", id, pkts[id].flow,
                       pkts[id].dest, pkts[id].flits, port_name(pkts[id].src), pkts[id].src_vc);
    endfunction

    // a configuration flow lent to data packets is checked as a data flow until it is handed back
    function bit config_flow(int flow);
      return flow >= FIRST_CONFIG_FLOW && !lent[flow];
    endfunction

    // table model
    function entry_t current_entry(int port, int dest);
      entry_t invalid;
      invalid = '0;
      if (dest >= DEST_ENTRIES) return invalid;
      if (tables[port][dest].size() == 0) return invalid;
      return tables[port][dest][tables[port][dest].size() - 1].entry;
    endfunction

    function logic [23:0] entry_outputs(entry_t e, int vc);
      if (!e.valid || e.escape > 3'd5) return output_bit(HOST, ESCAPE_VC);
      if (vc == ESCAPE_VC) return output_bit(int'(e.escape), ESCAPE_VC);
      return adaptive_outputs(e.mask) | output_bit(int'(e.escape), ESCAPE_VC);
    endfunction

    // every table version that can have been in force between the head's arrival and its departure
    function logic [23:0] table_outputs(int id);
      logic [23:0] bits;
      int src;
      int dest;
      int n;
      entry_t invalid;
      bits = '0;
      invalid = '0;
      src = pkts[id].src;
      dest = pkts[id].dest;
      if (dest >= DEST_ENTRIES) return entry_outputs(invalid, pkts[id].src_vc);
      n = tables[src][dest].size();
      if (n == 0) return entry_outputs(invalid, pkts[id].src_vc);
      for (int k = 0; k < n; k++) begin
        if (longint'(tables[src][dest][k].accepted) > cycle) continue;
        if (k + 1 < n && longint'(tables[src][dest][k + 1].executed_by) < pkts[id].rx_cycle) continue;
        bits |= entry_outputs(tables[src][dest][k].entry, pkts[id].src_vc);
      end
      return bits;
    endfunction

    function void reset_tables();
      entry_version_t version;
      version.entry = '0;
      version.accepted = 64'(cycle);
      version.executed_by = 64'(cycle);
      version.packet = '1;
      for (int p = 0; p < PORTS; p++) begin
        for (int d = 0; d < DEST_ENTRIES; d++) begin
          tables[p][d].delete();
          tables[p][d].push_back(version);
        end
      end
    endfunction

    // a flow of the source's own range that already carries this destination and, on VCs 0 to 2, no other VC, else a
    // free one while more than the reserve are free, so that random traffic leaves flows for the directed packets.
    // Packets on VC 3 join any flow of their destination, since the table never sees them.
    function int standard_flow(int src, int dest, int vc, int reserve = 0);
      int free_flow;
      int free_count;
      free_flow = -1;
      free_count = 0;
      for (int k = 0; k < FLOWS_PER_SOURCE; k++) begin
        int f;
        f = FLOWS_PER_SOURCE * src + k;
        if (flow_open[f] == 0) begin
          if (free_flow < 0) free_flow = f;
          free_count++;
        end else if (flow_source[f] == src && flow_dest[f] == dest &&
                     (vc == ESCAPE_VC || flow_tracked_open[f] == 0 || flow_vc[f] == vc)) begin
          return f;
        end
      end
      return (free_count > reserve) ? free_flow : -1;
    endfunction

    // a flow ID stays with one source and one destination until its last packet is released, and a source keeps a
    // flow on one of VCs 0 to 2 while any of its packets there is unreleased. A packet marked exempt breaks these
    // rules on purpose, as a packet sent back by a loop upstream would.
    function void claim_flow(int id, bit exempt);
      int flow;
      flow = pkts[id].flow;

      // configuration flows are left to status reads and writes, so that a status read's flow has nothing in flight
      if (config_flow(flow)) begin
        fail($sformatf("bench gives configuration flow %0d to a data packet from %s", flow, port_name(pkts[id].src)));
        return;
      end
      if (flow_open[flow] > 0 && !exempt && (flow_source[flow] != pkts[id].src || flow_dest[flow] != pkts[id].dest))
        fail($sformatf("bench gives flow %0d to %s and destination %0d while %0d of its packets from %s to destination %0d are open",
                       flow, port_name(pkts[id].src), pkts[id].dest, flow_open[flow], port_name(flow_source[flow]),
                       flow_dest[flow]));
      if (pkts[id].src_vc != ESCAPE_VC && flow_tracked_open[flow] > 0 && !exempt && flow_vc[flow] != pkts[id].src_vc)
        fail($sformatf("bench sends flow %0d on vc%0d while %0d of its packets on vc%0d are unreleased", flow,
                       pkts[id].src_vc, flow_tracked_open[flow], flow_vc[flow]));
      if (flow_open[flow] == 0) begin
        flow_source[flow] = pkts[id].src;
        flow_dest[flow] = pkts[id].dest;
      end
      flow_open[flow]++;
      if (pkts[id].src_vc != ESCAPE_VC) begin
        if (flow_tracked_open[flow] == 0) flow_vc[flow] = pkts[id].src_vc;
        flow_tracked_open[flow]++;
      end
    endfunction

    // packet creation
    function logic [127:0] random_flit();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function int create_packet(int src, int vc, int dest, int flow, int flit_count, bit kind,
                                         int length_field = -1, bit exempt = 1'b0);
      int id;
      logic [127:0] head;
      logic [127:0] body;
      id = packet_count;
      if (id >= MAX_PACKETS) finish_fail("out of packet records");
      packet_count++;
      open_packets++;
      pkts[id].src = src;
      pkts[id].src_vc = vc;
      pkts[id].dest = dest;
      pkts[id].flow = flow;
      pkts[id].flits = flit_count;
      pkts[id].kind = kind;
      pkts[id].is_config = (src == HOST) && kind;
      pkts[id].is_status = 1'b0;
      pkts[id].opcode = 0;
      pkts[id].vc_seq = -1;
      pkts[id].rx_cycle = -1;
      pkts[id].rx_time = 0.0;
      pkts[id].tx_cycle = -1;
      pkts[id].done_cycle = -1;
      pkts[id].release_cycle = -1;
      pkts[id].out_port = -1;
      pkts[id].out_vc = -1;
      pkts[id].state = QUEUED;
      pkts[id].expect_outputs = '0;
      pkts[id].error_possible = 1'b0;
      pkts[id].protocol_error = 1'b0;
      pkts[id].pin_wait = exp_pin_wait;
      pkts[id].overtaken_outputs = '0;
      pkts[id].overtaken_by_tracked = 1'b0;
      pkts[id].response_seen = 1'b0;
      pkts[id].response = '0;
      head = random_flit();
      head[127:112] = 16'(id);
      head[18] = kind;
      head[17:14] = 4'((length_field < 0) ? flit_count : length_field);
      head[13:7] = 7'(flow);
      head[6:0] = 7'(dest);
      flits[id][0] = head;
      for (int k = 1; k < flit_count; k++) begin
        body = random_flit();
        body[127:112] = 16'(id);
        body[111:108] = 4'(k);
        flits[id][k] = body;
      end
      if (!pkts[id].is_config) claim_flow(id, exempt);
      send_q[src][vc].push_back(id);
      return id;
    endfunction

    function int data_packet(int src, int vc, int dest, int flit_count, int flow = -1);
      if (flow < 0) flow = standard_flow(src, dest, vc);
      if (flow < 0) finish_fail($sformatf("no free flow of %s for destination %0d", port_name(src), dest));
      return create_packet(src, vc, dest, flow, flit_count, 1'b0);
    endfunction

    // a packet that a loop upstream sends back through this router keeps its source and flow
    function int returning_packet(int src, int vc, int original);
      return create_packet(src, vc, pkts[original].dest, pkts[original].flow, pkts[original].flits, pkts[original].kind,
                           -1, 1'b1);
    endfunction

    // sender side
    function void config_accepted(int id);
      logic [127:0] head;
      int opcode;
      int flow;
      int entry;
      entry_version_t version;
      head = flits[id][0];
      opcode = int'(head[22:19]);
      flow = pkts[id].flow;
      config_owner[flow] = id;
      pkts[id].opcode = opcode;
      case (opcode)
        OP_ENTRY: begin
          entry = int'(head[33:27]);
          version.entry = {head[34], head[40:35], head[43:41]};
          version.accepted = 64'(cycle);
          version.executed_by = 64'(NEVER);
          version.packet = 32'(id);
          if (entry < DEST_ENTRIES) begin
            for (int p = 0; p < PORTS; p++) begin
              if (head[26] || int'(head[25:23]) == p) tables[p][entry].push_back(version);
            end
          end
        end
        OP_INTERVAL: exp_interval = (head[55:48] == 8'd0) ? 1 : int'(head[55:48]);
        OP_PIN_WAIT: exp_pin_wait = (head[63:48] == 16'd0) ? 1 : int'(head[63:48]);
        OP_ENABLES: begin
          enable_value = head[53:48];
          enable_pending++;
        end
        OP_STATUS: begin
          pkts[id].is_status = 1'b1;
          pkts[id].events_low = events_seen;
          pkts[id].flow_error_low = (errors_seen > 0);
          status_request[flow] = id;
        end
        default: exp_opcode_error = 1'b1;
      endcase
      if (pkts[id].flits > 1) exp_length_error = 1'b1;

      // a configuration packet on VC 3 is never released, so its execution is seen only by its credit
      if (pkts[id].src_vc != ESCAPE_VC) owed[HOST][flow]++;
    endfunction

    function void head_accepted(int id);
      int src;
      src = pkts[id].src;
      pkts[id].state = IN_ROUTER;
      pkts[id].rx_cycle = cycle;
      pkts[id].rx_time = $realtime;
      pkts[id].pin_wait = exp_pin_wait;
      pkts[id].vc_seq = next_vc_seq[src][pkts[id].src_vc][pkts[id].flow];
      next_vc_seq[src][pkts[id].src_vc][pkts[id].flow]++;

      // every arrival on VCs 0 to 2 is owed exactly one release on its own port, and one on VC 3 none
      if (pkts[id].src_vc != ESCAPE_VC) begin
        recv_count[src][pkts[id].flow]++;
        total_recv++;
      end
      if (pkts[id].is_config) begin
        config_accepted(id);
      end else begin
        arrival_q[src][pkts[id].src_vc][pkts[id].flow].push_back(id);
        if (pkts[id].src_vc != ESCAPE_VC) begin
          in_router[src][pkts[id].flow]++;
          adaptive_heads_open++;
        end
        if (pkts[id].error_possible) error_heads_open++;
      end
      if (trace) $display("trace %0d: %s taken, %s", cycle, port_name(src), packet_text(id));
    endfunction

    function void sender_accept(int p);
      int v;
      int id;
      v = offer_vc[p];
      id = cur_pkt[p][v];
      router_holds[p][v]++;
      if (p == HOST) host_flit_q[v].push_back(id * FRAME_FLITS + cur_flit[p][v]);
      if (cur_flit[p][v] == 0) head_accepted(id);
      cur_flit[p][v]++;
      if (cur_flit[p][v] == pkts[id].flits) cur_pkt[p][v] = -1;
    endfunction

    function void drive_sender(int p);
      int v;
      bit found;
      found = 1'b0;
      v = 0;
      if (drive_rx_valid[p] && !bus.rx_ready[p]) return;
      if (!sender_pause[p]) begin
        for (int k = 1; k <= VCS; k++) begin
          v = (sender_rr[p] + k) % VCS;
          if (credits[p][v] == 0) continue;
          if (cur_pkt[p][v] < 0) begin
            if (send_q[p][v].size() == 0) continue;
            cur_pkt[p][v] = send_q[p][v].pop_front();
            cur_flit[p][v] = 0;
          end
          found = 1'b1;
          break;
        end
      end
      if (found) begin
        sender_rr[p] = v;
        offer_vc[p] = v;
        credits[p][v]--;
        drive_rx_valid[p] = 1'b1;
        drive_rx_vc[p] = 2'(v);
        drive_rx_flit[p] = flits[cur_pkt[p][v]][cur_flit[p][v]];
      end else begin
        drive_rx_valid[p] = 1'b0;
      end
    endfunction

    function void observe_credit(int p);
      int v;
      v = int'(bus.rx_credit_vc[p]);
      if (router_holds[p][v] == 0) begin
        fail($sformatf("%s_rx_credit for vc%0d with no flit of that VC held by the router", port_name(p), v));
        return;
      end
      router_holds[p][v]--;
      credits[p][v]++;
      if (p == HOST) begin
        int held;
        held = host_flit_q[v].pop_front();
        if (held % FRAME_FLITS == 0 && pkts[held / FRAME_FLITS].is_config && v == ESCAPE_VC)
          config_executed(held / FRAME_FLITS);
      end
      if (expect_own_state >= 0) begin
        own_state_checked++;
        if (int'(bus.rx_credit_congested[p]) != expect_own_state)
          fail($sformatf("%s_rx_credit_congested is %0d, expected %0d", port_name(p), bus.rx_credit_congested[p],
                         expect_own_state));
      end
    endfunction

    // release bookkeeping
    function void config_executed(int id);
      logic [127:0] head;
      int entry;
      int flow;
      head = flits[id][0];
      entry = int'(head[33:27]);
      flow = pkts[id].flow;
      if (pkts[id].state == EXECUTED) return;
      if (pkts[id].opcode == OP_ENTRY && entry < DEST_ENTRIES) begin
        for (int p = 0; p < PORTS; p++) begin
          for (int k = 0; k < tables[p][entry].size(); k++) begin
            if (int'(tables[p][entry][k].packet) == id) tables[p][entry][k].executed_by = 64'(cycle);
          end
        end
      end
      if (pkts[id].opcode == OP_ENABLES) enable_pending--;
      pkts[id].state = EXECUTED;
      pkts[id].done_cycle = cycle;
      if (config_owner[flow] == id) config_owner[flow] = -1;
      config_open--;
      open_packets--;
      free_config_flow(flow);
    endfunction

    // a configuration flow is free again once its packet has executed, its status response has come back and its
    // release has been sent
    function void free_config_flow(int flow);
      if (config_owner[flow] >= 0 || status_request[flow] >= 0) return;
      if (router_rel[HOST][flow] < owed[HOST][flow]) return;
      config_busy[flow] = 1'b0;
    endfunction

    function void config_released(int flow);
      int id;
      id = config_owner[flow];
      if (id >= 0 && !pkts[id].is_status) config_executed(id);
      else free_config_flow(flow);
    endfunction

    // a packet from VCs 0 to 2 that is still in the router may have been granted onto VC 3 and released at once,
    // so a release beyond those owed fails only beyond the packets of that flow and port still inside
    function void observe_release(int p);
      int flow;
      flow = int'(bus.rx_release_flow[p]);
      if (trace) $display("trace %0d: %s_rx_release flow %0d", cycle, port_name(p), flow);
      router_rel[p][flow]++;
      total_router_rel++;
      last_send_cycle[p][flow] = cycle;
      if (router_rel[p][flow] > recv_count[p][flow]) begin
        fail($sformatf("%s_rx_release for flow %0d, release %0d on that port, which has taken only %0d packets of it on VCs 0 to 2",
                       port_name(p), flow, router_rel[p][flow], recv_count[p][flow]));
      end else if (config_flow(flow)) begin
        if (p != HOST || router_rel[p][flow] > owed[p][flow])
          fail($sformatf("%s_rx_release for configuration flow %0d before it was owed", port_name(p), flow));
        else config_released(flow);
      end else begin
        if (router_rel[p][flow] > owed[p][flow] + in_router[p][flow])
          fail($sformatf("%s_rx_release for flow %0d, release %0d on that port, but only %0d are owed there and %0d of its packets from there are still inside",
                         port_name(p), flow, router_rel[p][flow], owed[p][flow], in_router[p][flow]));
        if (flow_tracked_open[flow] > 0) begin
          flow_tracked_open[flow]--;
          flow_open[flow]--;
        end
      end
    endfunction

    // a release from output o is owed to the input of the oldest unreleased packet of the flow delivered on o
    function void receiver_released(int p, int id);
      int flow;
      int oldest;
      flow = pkts[id].flow;
      if (order_q[flow][p].size() == 0) begin
        fail($sformatf("bench released flow %0d on %s with no delivered packet", flow, port_name(p)));
        return;
      end
      oldest = order_q[flow][p].pop_front();
      pkts[oldest].release_cycle = cycle;
      if (trace) $display("trace %0d: %s_tx_release flow %0d, matched to packet %0d", cycle, port_name(p), flow, oldest);
      owed[pkts[oldest].src][flow]++;
    endfunction

    // receiver side
    function int random_delay(int low, int high);
      if (high <= low) return low;
      return int'($urandom_range(high, low));
    endfunction

    // controllers release a packet that came to them on VCs 0 to 2 and never one that came on VC 3
    function void packet_done(int p, int v, int id);
      pending_t owed_release;
      rx_pkt[p][v] = -1;
      if (id < 0) return;
      pkts[id].state = DELIVERED;
      pkts[id].done_cycle = cycle;
      open_packets--;
      if (pkts[id].src_vc == ESCAPE_VC && flow_open[pkts[id].flow] > 0) flow_open[pkts[id].flow]--;
      if (v == ESCAPE_VC) return;
      owed_release.packet = 32'(id);
      owed_release.value = 32'(pkts[id].flow);
      owed_release.due = 64'(cycle + random_delay(release_delay_min[p], release_delay_max[p]));
      release_pend[p].push_back(owed_release);
    endfunction

    // some entry version in force while the head waited sends a head from VCs 0 to 2 to VC 3 without a wait
    function bit entry_escapes(int id);
      int src;
      int dest;
      int n;
      src = pkts[id].src;
      dest = pkts[id].dest;
      if (dest >= DEST_ENTRIES) return 1'b1;
      n = tables[src][dest].size();
      if (n == 0) return 1'b1;
      for (int k = 0; k < n; k++) begin
        entry_t e;
        if (longint'(tables[src][dest][k].accepted) > cycle) continue;
        if (k + 1 < n && longint'(tables[src][dest][k + 1].executed_by) < pkts[id].rx_cycle) continue;
        e = tables[src][dest][k].entry;
        if (!e.valid || e.escape > 3'd5 || e.mask == '0) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void check_route(int id);
      logic [23:0] legal;
      logic [23:0] taken;
      int flow;
      flow = pkts[id].flow;
      taken = output_bit(pkts[id].out_port, pkts[id].out_vc);
      legal = table_outputs(id);
      // a release driven in the cycle before the head's transfer reaches the input register at the same edge as
      // the head, so the head's lookup may still see the flow pinned
      if (pkts[id].src_vc != ESCAPE_VC) begin
        foreach (pin_hist[flow][k]) begin
          int other;
          other = pin_hist[flow][k];
          if (pkts[other].release_cycle < 0 || pkts[other].release_cycle + 1 >= pkts[id].rx_cycle)
            legal |= output_bit(pkts[other].out_port, pkts[other].out_vc);
        end
      end
      if ((legal & taken) == '0)
        fail($sformatf("%s left on %s/vc%0d, legal outputs:%s", packet_text(id), port_name(pkts[id].out_port),
                       pkts[id].out_vc, outputs_text(legal)));
      if (pkts[id].expect_outputs != '0 && (pkts[id].expect_outputs & taken) == '0)
        fail($sformatf("%s left on %s/vc%0d, this run expects:%s", packet_text(id), port_name(pkts[id].out_port),
                       pkts[id].out_vc, outputs_text(pkts[id].expect_outputs)));

      // a head from VCs 0 to 2 goes to VC 3 only as a protocol error, by its entry, or after PIN_WAIT
      if (pkts[id].src_vc != ESCAPE_VC && pkts[id].out_vc == ESCAPE_VC) begin
        longint waited;
        int pin_wait;
        waited = pkts[id].tx_cycle - pkts[id].rx_cycle;
        pin_wait = (pkts[id].pin_wait < exp_pin_wait) ? pkts[id].pin_wait : exp_pin_wait;
        if (pkts[id].error_possible) begin
          pkts[id].protocol_error = 1'b1;
          errors_seen++;
        end else begin
          if (!entry_escapes(id) && waited < longint'(pin_wait))
            fail($sformatf("%s left on %s/vc3 %0d cycles after its transfer, with candidates in its entry and PIN_WAIT at %0d",
                           packet_text(id), port_name(pkts[id].out_port), waited, pin_wait));
          events_seen++;
        end
      end
    endfunction

    // tracked packets of a flow that are in flight together share one output VC and came in on one input VC
    function void check_pin(int id);
      int flow;
      flow = pkts[id].flow;
      while (pin_hist[flow].size() > 0) begin
        int oldest;
        oldest = pin_hist[flow][0];
        if (pkts[oldest].release_cycle < 0 || pkts[oldest].release_cycle > cycle - 4000) break;
        void'(pin_hist[flow].pop_front());
      end
      foreach (pin_hist[flow][k]) begin
        int other;
        other = pin_hist[flow][k];
        if (pkts[other].release_cycle >= 0 && pkts[other].release_cycle < cycle) continue;
        if (pkts[other].out_port != pkts[id].out_port || pkts[other].out_vc != pkts[id].out_vc)
          fail($sformatf("flow %0d left on %s/vc%0d while its packet %0d on %s/vc%0d was unreleased: %s", flow,
                         port_name(pkts[id].out_port), pkts[id].out_vc, other, port_name(pkts[other].out_port),
                         pkts[other].out_vc, packet_text(id)));
        if (pkts[other].src != pkts[id].src || pkts[other].src_vc != pkts[id].src_vc)
          fail($sformatf("flow %0d tracked from %s/vc%0d while its packet %0d from %s/vc%0d was in flight, so its entry was live for another input VC: %s",
                         flow, port_name(pkts[id].src), pkts[id].src_vc, other, port_name(pkts[other].src),
                         pkts[other].src_vc, packet_text(id)));
      end
    endfunction

    // packets of a flow that arrive on one VC of one input leave in arrival order when both are tracked or both take
    // one output VC. A packet that a later one passes is marked, and the pair is judged when it leaves.
    function void check_order(int id);
      int src;
      int vc;
      int flow;
      int pos;
      bit tracked;
      src = pkts[id].src;
      vc = pkts[id].src_vc;
      flow = pkts[id].flow;
      tracked = (vc != ESCAPE_VC) && (pkts[id].out_vc != ESCAPE_VC);
      pos = -1;
      foreach (arrival_q[src][vc][flow][k]) begin
        if (arrival_q[src][vc][flow][k] == id) begin
          pos = k;
          break;
        end
      end
      for (int k = 0; k < pos; k++) begin
        int earlier;
        earlier = arrival_q[src][vc][flow][k];
        pkts[earlier].overtaken_outputs |= output_bit(pkts[id].out_port, pkts[id].out_vc);
        if (tracked) pkts[earlier].overtaken_by_tracked = 1'b1;
      end
      if (pos >= 0) arrival_q[src][vc][flow].delete(pos);
      if ((tracked && pkts[id].overtaken_by_tracked) ||
          (pkts[id].overtaken_outputs & output_bit(pkts[id].out_port, pkts[id].out_vc)) != '0)
        fail($sformatf("flow %0d from %s/vc%0d out of order: %s, number %0d on its VC, left on %s/vc%0d after later packets of its VC left on%s",
                       flow, port_name(src), vc, packet_text(id), pkts[id].vc_seq, port_name(pkts[id].out_port),
                       pkts[id].out_vc, outputs_text(pkts[id].overtaken_outputs)));
    endfunction

    // the response is made by the router, leaves on VC 3 and is never released
    function void receive_status(int p, int v, logic [127:0] flit);
      int flow;
      int id;
      logic [127:0] request;
      flow = int'(flit[13:7]);
      id = status_request[flow];
      request = flits[id][0];
      status_request[flow] = -1;
      if (v != ESCAPE_VC)
        fail($sformatf("status response to a request on vc%0d left on vc%0d, not on vc3", pkts[id].src_vc, v));
      if (flit[18:0] !== {1'b1, 4'd1, request[13:0]})
        fail($sformatf("status response head fields %h, expected %h", flit[18:0], {1'b1, 4'd1, request[13:0]}));
      if (flit[22:19] !== 4'd5 || flit[47:23] !== '0 || flit[79:65] !== '0 || flit[127:123] !== '0)
        fail($sformatf("status response has a wrong opcode or nonzero reserved bits: %h", flit));
      pkts[id].response_seen = 1'b1;
      pkts[id].response = flit;
      pkts[id].tx_cycle = cycle;
      pkts[id].out_port = p;
      pkts[id].out_vc = v;
      pkts[id].events_high = events_seen + adaptive_heads_open;
      pkts[id].flow_error_high = (errors_seen > 0) || (error_heads_open > 0);
      last_status = id;
      rx_pkt[p][v] = -1;
      config_executed(id);
      free_config_flow(flow);
    endfunction

    function void receive_head(int p, int v, logic [127:0] flit);
      int id;
      int flow;
      int need;
      bit tracked;
      flow = int'(flit[13:7]);

      // the receiver frees a slot no later than the router can count its credit, so its free slots bound the router's
      need = credit_need(length_flits(flit[17:14]));
      if (BUFFER_FLITS - occupancy[p][v] + 1 < need)
        fail($sformatf("head of flow %0d with %0d flits left on %s/vc%0d while the receiver had %0d free slots, fewer than the %0d it needs",
                       flow, length_flits(flit[17:14]), port_name(p), v, BUFFER_FLITS - occupancy[p][v] + 1, need));

      if (p == HOST && flit[18] && flow >= FIRST_CONFIG_FLOW && status_request[flow] >= 0 && flit[22:19] == 4'd5) begin
        receive_status(p, v, flit);
        return;
      end
      id = int'(flit[127:112]);
      if (id >= packet_count || pkts[id].is_config || pkts[id].state != IN_ROUTER) begin
        fail($sformatf("unexpected head on %s/vc%0d: %h (no such packet in the router, or delivered twice)",
                       port_name(p), v, flit));
        rx_pkt[p][v] = -2;
        rx_left[p][v] = length_flits(flit[17:14]) - 1;
        if (rx_left[p][v] == 0) rx_pkt[p][v] = -1;
        return;
      end
      if (flit !== flits[id][0])
        fail($sformatf("%s head corrupted on %s/vc%0d: %h, sent %h", packet_text(id), port_name(p), v, flit,
                       flits[id][0]));
      if (trace) $display("trace %0d: %s/vc%0d sends %s", cycle, port_name(p), v, packet_text(id));
      pkts[id].state = DELIVERING;
      pkts[id].tx_cycle = cycle;
      pkts[id].out_port = p;
      pkts[id].out_vc = v;
      if (pkts[id].src_vc != ESCAPE_VC) begin
        in_router[pkts[id].src][flow]--;
        adaptive_heads_open--;
      end
      if (pkts[id].error_possible) error_heads_open--;
      tracked = (pkts[id].src_vc != ESCAPE_VC) && (v != ESCAPE_VC);

      check_route(id);
      if (tracked) check_pin(id);
      check_order(id);

      // a tracked packet is owed upstream once its receiver releases it, and one from VCs 0 to 2 on VC 3 at once
      if (tracked) begin
        pin_hist[flow].push_back(id);
        order_q[flow][p].push_back(id);
      end else if (pkts[id].src_vc != ESCAPE_VC) begin
        owed[pkts[id].src][flow]++;
      end
      if (measure_latency) begin
        int latency;
        latency = int'(cycle - pkts[id].rx_cycle);
        if (latency > max_latency) max_latency = latency;
        if (pkts[id].src < HOST && p < HOST && latency > max_link_latency) max_link_latency = latency;
      end
      rx_pkt[p][v] = id;
      rx_next[p][v] = 1;
      rx_left[p][v] = pkts[id].flits - 1;
      if (rx_left[p][v] == 0) packet_done(p, v, id);
    endfunction

    function void receive_flit(int p, int v, logic [127:0] flit);
      pending_t credit;
      occupancy[p][v]++;
      if (occupancy[p][v] > BUFFER_FLITS)
        fail($sformatf("%s/vc%0d receiver overflow: %0d flits held, the router sent without a credit", port_name(p), v,
                       occupancy[p][v]));
      if (withhold_left[p] > 0 && withheld[p][v] < withhold_vc_cap[p]) begin
        withheld[p][v]++;
        withhold_left[p]--;
      end else begin
        credit.packet = '0;
        credit.value = 32'(v);
        credit.due = 64'(cycle + random_delay(credit_delay_min[p], credit_delay_max[p]));
        credit_pend[p].push_back(credit);
      end
      total_flits++;
      if (measuring) measured_flits++;
      if (int'(flit[127:112]) < packet_count) begin
        int src;
        src = pkts[int'(flit[127:112])].src;
        source_flit_cycle[src][cycle % 4] = cycle;
      end
      if (rx_pkt[p][v] == -1) begin
        receive_head(p, v, flit);
      end else if (rx_pkt[p][v] == -2) begin
        rx_left[p][v]--;
        if (rx_left[p][v] == 0) rx_pkt[p][v] = -1;
      end else begin
        int id;
        id = rx_pkt[p][v];
        if (flit !== flits[id][rx_next[p][v]])
          fail($sformatf("%s flit %0d on %s/vc%0d is %h, sent %h (interleaved or corrupted)", packet_text(id),
                         rx_next[p][v], port_name(p), v, flit, flits[id][rx_next[p][v]]));
        rx_next[p][v]++;
        rx_left[p][v]--;
        if (rx_left[p][v] == 0) packet_done(p, v, id);
      end
    endfunction

    function void observe_output(int p);
      if (stalled[p] && (!bus.tx_valid[p] || bus.tx_vc[p] !== stalled_vc[p] || bus.tx_flit[p] !== stalled_flit[p]))
        fail($sformatf("%s_tx changed while tx_ready was low: vc%0d %h became valid %0d vc%0d %h", port_name(p),
                       stalled_vc[p], stalled_flit[p], bus.tx_valid[p], bus.tx_vc[p], bus.tx_flit[p]));
      stalled[p] = bus.tx_valid[p] && !drive_tx_ready[p];
      stalled_vc[p] = bus.tx_vc[p];
      stalled_flit[p] = bus.tx_flit[p];
      if (stalled[p] && rx_pkt[p][bus.tx_vc[p]] >= 0) midpacket_stalls[p]++;

      // a planned drop counts only if it held a valid flit in its first cycle, else it is tried again
      if (drop_landing[p] > 0) begin
        if (bus.tx_valid[p]) streaming_drops[p][(drop_landing[p] > 15) ? 15 : drop_landing[p]]++;
        else drop_plan[p].push_front(drop_landing[p]);
        drop_landing[p] = 0;
      end
      if (bus.tx_valid[p] && drive_tx_ready[p]) stream_run[p]++;
      else stream_run[p] = 0;
      if (bus.tx_valid[p] && drive_tx_ready[p]) receive_flit(p, int'(bus.tx_vc[p]), bus.tx_flit[p]);
    endfunction

    function void drive_receiver(int p);
      int pick;
      drive_tx_credit_valid[p] = 1'b0;
      drive_tx_release_valid[p] = 1'b0;
      if (ready_low_left[p] > 0) begin
        ready_low_left[p]--;
        drive_tx_ready[p] = 1'b0;
      end else if (drop_plan[p].size() > 0 && stream_run[p] >= drop_after[p]) begin
        drop_landing[p] = drop_plan[p].pop_front();
        ready_low_left[p] = drop_landing[p] - 1;
        drop_after[p] = 1 + int'($urandom_range(3, 0));
        drive_tx_ready[p] = 1'b0;
      end else begin
        drive_tx_ready[p] = (ready_low_percent[p] == 0) || (int'($urandom_range(99, 0)) >= ready_low_percent[p]);
      end

      pick = -1;
      foreach (credit_pend[p][k]) begin
        if (longint'(credit_pend[p][k].due) <= cycle) begin
          pick = k;
          break;
        end
      end
      if (pick >= 0) begin
        int v;
        v = int'(credit_pend[p][pick].value);
        credit_pend[p].delete(pick);
        occupancy[p][v]--;
        last_credit_cycle[p] = cycle;
        drive_tx_credit_valid[p] = 1'b1;
        drive_tx_credit_vc[p] = 2'(v);
        drive_tx_credit_congested[p] = receiver_congested[p];
      end

      pick = -1;
      if (!hold_release[p]) begin
        foreach (release_pend[p][k]) begin
          if (hold_flow[int'(release_pend[p][k].value) % FLOWS] && release_quota[int'(release_pend[p][k].value) % FLOWS] == 0)
            continue;
          if (longint'(release_pend[p][k].due) <= cycle) begin
            pick = k;
            break;
          end
        end
      end
      if (pick >= 0) begin
        int id;
        id = int'(release_pend[p][pick].packet);
        drive_tx_release_valid[p] = 1'b1;
        drive_tx_release_flow[p] = 7'(release_pend[p][pick].value);
        if (hold_flow[int'(release_pend[p][pick].value) % FLOWS]) release_quota[int'(release_pend[p][pick].value) % FLOWS]--;
        release_pend[p].delete(pick);
        if (id >= 0) receiver_released(p, id);
      end
    endfunction

    // core reset of the router and of every partner
    function void reset_partners();
      for (int id = 0; id < packet_count; id++) begin
        if (pkts[id].state inside {QUEUED, IN_ROUTER, DELIVERING} ||
            (pkts[id].is_status && pkts[id].state != EXECUTED && pkts[id].state != LOST)) begin
          pkts[id].state = LOST;
          open_packets--;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        drive_rx_valid[p] = 1'b0;
        drive_tx_ready[p] = 1'b0;
        drive_tx_credit_valid[p] = 1'b0;
        drive_tx_release_valid[p] = 1'b0;
        credit_pend[p].delete();
        release_pend[p].delete();
        withhold_left[p] = 0;
        stalled[p] = 1'b0;
        drop_plan[p].delete();
        drop_landing[p] = 0;
        ready_low_left[p] = 0;
        stream_run[p] = 0;
        for (int v = 0; v < VCS; v++) begin
          send_q[p][v].delete();
          cur_pkt[p][v] = -1;
          cur_flit[p][v] = 0;
          credits[p][v] = BUFFER_FLITS;
          router_holds[p][v] = 0;
          occupancy[p][v] = 0;
          rx_pkt[p][v] = -1;
          withheld[p][v] = 0;
        end
        for (int f = 0; f < FLOWS; f++) begin
          for (int v = 0; v < VCS; v++) arrival_q[p][v][f].delete();
          recv_count[p][f] = 0;
          router_rel[p][f] = 0;
          owed[p][f] = 0;
          in_router[p][f] = 0;
          last_send_cycle[p][f] = -1;
        end
      end
      for (int v = 0; v < VCS; v++) host_flit_q[v].delete();
      for (int f = 0; f < FLOWS; f++) begin
        pin_hist[f].delete();
        flow_open[f] = 0;
        flow_tracked_open[f] = 0;
        flow_vc[f] = -1;
        for (int p = 0; p < PORTS; p++) order_q[f][p].delete();
        config_owner[f] = -1;
        config_busy[f] = 1'b0;
        status_request[f] = -1;
      end
      total_recv = 0;
      total_router_rel = 0;
      events_seen = 0;
      errors_seen = 0;
      error_heads_open = 0;
      adaptive_heads_open = 0;
      config_open = 0;
      reset_tables();
      exp_release_error = 1'b0;
      exp_length_error = 1'b0;
      exp_opcode_error = 1'b0;
      exp_interval = 8;
      exp_pin_wait = 512;
      enable_value = 6'b010000;
      enable_pending = 0;
    endfunction

    function void check_quiet_outputs(string why);
      for (int p = 0; p < PORTS; p++) begin
        if (bus.rx_ready[p]) fail($sformatf("%s_rx_ready high %s", port_name(p), why));
        if (bus.tx_valid[p]) fail($sformatf("%s_tx_valid high %s", port_name(p), why));
        if (bus.rx_credit_valid[p]) fail($sformatf("%s_rx_credit_valid high %s", port_name(p), why));
        if (bus.rx_release_valid[p]) fail($sformatf("%s_rx_release_valid high %s", port_name(p), why));
      end
    endfunction

    function void check_ready();
      for (int p = 0; p < PORTS; p++) begin
        bit expected;
        if (enable_pending > 0) continue;
        expected = (p == HOST) || enable_value[p];
        if (bus.rx_ready[p] != expected)
          fail($sformatf("%s_rx_ready is %0d, the port enables say %0d", port_name(p), bus.rx_ready[p], expected));
      end
    endfunction

    // sample the router's outputs as they were before the edge, then drive the partners
    function void clock_edge();
      cycle = cycle + 1;
      if (!bus.rst_n) begin
        reset_edges = 0;
        if (cycle > 2) check_quiet_outputs("while rst_n is low");
        reset_partners();
      end else begin
        if (reset_edges < 1000) reset_edges = reset_edges + 1;
        if (reset_edges == 1) reset_release_cycle = cycle;
        if (reset_edges <= 2) check_quiet_outputs("before the core leaves reset");
        else check_ready();
        for (int p = 0; p < PORTS; p++) begin
          if (bus.rx_credit_valid[p]) observe_credit(p);
          if (bus.rx_release_valid[p]) observe_release(p);
          if (drive_rx_valid[p] && bus.rx_ready[p]) sender_accept(p);
          observe_output(p);
        end
        for (int p = 0; p < PORTS; p++) begin
          drive_sender(p);
          drive_receiver(p);
        end
      end
      if (cycle - test_start_cycle > watchdog_cycles) begin
        $display("ERROR cycle %0d [%s]: watchdog, the test did not finish in %0d cycles", cycle, test_name,
                 watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // traffic generator
    function int queued_packets(int p);
      int n;
      n = 0;
      for (int v = 0; v < VCS; v++) n += send_q[p][v].size();
      return n;
    endfunction

    function int mixed_dest();
      int pick;
      pick = int'($urandom_range(99, 0));
      if (pick < 75) return int'($urandom_range(17, 0));
      if (pick < 92) return int'($urandom_range(25, 18));
      return int'($urandom_range(127, 26));
    endfunction

    function void generate_packet(int p, int backlog_vc);
      int dest;
      int vc;
      int flit_count;
      int flow;
      bit kind;
      kind = 1'b0;
      case (gen_mode)
        GEN_WORKLOAD: begin
          dest = int'($urandom_range(5, 0));
          vc = backlog_vc;
          flit_count = ($urandom_range(1, 0) == 1) ? 5 : 1;
        end
        GEN_SINGLE: begin
          dest = int'($urandom_range(5, 0));
          vc = backlog_vc;
          flit_count = 1;
        end
        default: begin
          dest = mixed_dest();
          vc = (int'($urandom_range(99, 0)) < gen_vc3_percent) ? ESCAPE_VC : int'($urandom_range(2, 0));
          flit_count = int'($urandom_range(MAX_FLITS, 1));
          kind = (p != HOST) && (int'($urandom_range(99, 0)) < gen_kind1_percent);
        end
      endcase
      // each source, VC and destination of the workload has a flow of its own, so a flow never changes VC
      if (gen_mode == GEN_MIXED) flow = standard_flow(p, dest, vc, 6);
      else flow = FLOWS_PER_SOURCE * p + 6 * vc + dest;
      if (flow < 0) return;
      void'(create_packet(p, vc, dest, flow, flit_count, kind));
    endfunction

    function void generate_traffic();
      if (gen_on && bus.rst_n) begin
        for (int p = 0; p < PORTS; p++) begin
          if (!gen_ports[p]) continue;
          if (gen_backlog) begin
            for (int v = 0; v < ESCAPE_VC; v++) begin
              while (send_q[p][v].size() < 3) generate_packet(p, v);
            end
          end else if (queued_packets(p) < 8 && int'($urandom_range(99, 0)) < gen_rate) begin
            generate_packet(p, -1);
          end
        end
      end
    endfunction

    // test helpers
    task tick(int n = 1);
      repeat (n) @(negedge bus.clk);
    endtask

    function void set_receivers(int credit_min, int credit_max, int release_min, int release_max,
                                int ready_low = 0);
      for (int p = 0; p < PORTS; p++) begin
        credit_delay_min[p] = credit_min;
        credit_delay_max[p] = credit_max;
        release_delay_min[p] = release_min;
        release_delay_max[p] = release_max;
        ready_low_percent[p] = ready_low;
      end
    endfunction

    task allocate_config_flow(output int flow);
      longint start;
      start = cycle;
      forever begin
        for (int k = 0; k < FLOWS - FIRST_CONFIG_FLOW; k++) begin
          int f;
          f = FIRST_CONFIG_FLOW + (config_flow_next + k) % (FLOWS - FIRST_CONFIG_FLOW);
          if (!config_busy[f] && status_request[f] < 0) begin
            config_busy[f] = 1'b1;
            config_flow_next = f + 1 - FIRST_CONFIG_FLOW;
            flow = f;
            return;
          end
        end
        if (cycle - start > 5000) finish_fail("no configuration flow came free in 5000 cycles");
        tick();
      end
    endtask

    task send_config(output int id, input logic [127:0] fields, input int vc = 0, input int flit_count = 1,
                     input int length_field = -1);
      int flow;
      allocate_config_flow(flow);
      id = create_packet(HOST, vc, int'(fields[6:0]), flow, flit_count, 1'b1, length_field);
      flits[id][0][63:19] = fields[63:19];
      config_open++;
    endtask

    function logic [127:0] entry_fields(int input_port, bit all, int entry, bit valid, logic [5:0] mask,
                                                  logic [2:0] escape);
      logic [127:0] fields;
      fields = random_flit();
      fields[22:19] = 4'(OP_ENTRY);
      fields[25:23] = 3'(input_port);
      fields[26] = all;
      fields[33:27] = 7'(entry);
      fields[34] = valid;
      fields[40:35] = mask;
      fields[43:41] = escape;
      return fields;
    endfunction

    function logic [127:0] register_fields(int opcode, int value);
      logic [127:0] fields;
      fields = random_flit();
      fields[22:19] = 4'(opcode);
      fields[63:48] = 16'(value);
      return fields;
    endfunction

    task write_entry(int input_port, bit all, int entry, bit valid, logic [5:0] mask, logic [2:0] escape,
                               int vc = 0, int flit_count = 1);
      int id;
      send_config(id, entry_fields(input_port, all, entry, valid, mask, escape), vc, flit_count);
    endtask

    task write_register(int opcode, int value, int vc = 0, int flit_count = 1);
      int id;
      send_config(id, register_fields(opcode, value), vc, flit_count);
    endtask

    task wait_config_idle(longint limit = 6000);
      longint start;
      start = cycle;
      while (config_open > 0) begin
        if (cycle - start > limit) finish_fail($sformatf("%0d configuration packets not executed in %0d cycles",
                                                         config_open, limit));
        tick();
      end
    endtask

    task read_status(output status_t s, input int vc = 0);
      int id;
      longint start;
      wait_config_idle();
      send_config(id, register_fields(OP_STATUS, 0), vc);
      start = cycle;
      while (!pkts[id].response_seen) begin
        if (cycle - start > 4000) finish_fail("no status response in 4000 cycles");
        tick();
      end
      s = decode_status(pkts[id].response);
    endtask

    // ordering events and protocol errors are counted at the grant, and the bench sees them when the head leaves, so
    // a read accepts the events seen before its request and at most those of heads still inside at its response
    function void check_status(status_t s, string label, logic [5:0] congested = '0,
                                         logic [3:0] remote = '0, bit check_flags = 1'b1, int request = -1);
      string text;
      int low;
      int high;
      if (request < 0) request = last_status;
      low = (pkts[request].events_low > 65535) ? 65535 : pkts[request].events_low;
      high = (pkts[request].events_high > 65535) ? 65535 : pkts[request].events_high;
      text = "";
      if (s.ordering_events < low || s.ordering_events > high) begin
        if (low == high) text = {text, $sformatf(" ordering_events %0d (expected %0d)", s.ordering_events, low)};
        else text = {text, $sformatf(" ordering_events %0d (expected %0d to %0d)", s.ordering_events, low, high)};
      end
      if (s.flow_error < pkts[request].flow_error_low || s.flow_error > pkts[request].flow_error_high)
        text = {text, $sformatf(" flow_error %0d (expected %0d)", s.flow_error, pkts[request].flow_error_low)};
      if (s.reserved != '0) text = {text, $sformatf(" bits 79:65 are %h, not zero", s.reserved)};
      if (s.release_error != exp_release_error)
        text = {text, $sformatf(" release_error %0d (expected %0d)", s.release_error, exp_release_error)};
      if (s.length_error != exp_length_error)
        text = {text, $sformatf(" config_length_error %0d (expected %0d)", s.length_error, exp_length_error)};
      if (s.opcode_error != exp_opcode_error)
        text = {text, $sformatf(" config_opcode_error %0d (expected %0d)", s.opcode_error, exp_opcode_error)};
      if ((s.enables & 6'b101111) != (enable_value & 6'b101111))
        text = {text, $sformatf(" enables %b (expected %b, bit 4 not compared)", s.enables, enable_value)};
      if (s.interval != exp_interval)
        text = {text, $sformatf(" interval %0d (expected %0d)", s.interval, exp_interval)};
      if (s.pin_wait != exp_pin_wait)
        text = {text, $sformatf(" PIN_WAIT %0d (expected %0d)", s.pin_wait, exp_pin_wait)};
      if (check_flags && s.congested != congested)
        text = {text, $sformatf(" congested %b (expected %b)", s.congested, congested)};
      if (check_flags && s.remote != remote)
        text = {text, $sformatf(" remote %b (expected %b)", s.remote, remote)};
      if (text != "") fail({"status read (", label, "):", text});
      else $display("status (%s): ordering_events %0d sticky %0d%0d%0d%0d congested %b remote %b", label,
                    s.ordering_events, s.flow_error, s.release_error, s.length_error, s.opcode_error, s.congested,
                    s.remote);
    endfunction

    task expect_status(string label, logic [5:0] congested = '0, logic [3:0] remote = '0,
                                 bit check_flags = 1'b1, int vc = 0);
      status_t s;
      read_status(s, vc);
      check_status(s, label, congested, remote, check_flags);
    endtask

    function bit drained(bit allow_withheld = 1'b0);
      if (open_packets != 0 || total_router_rel != total_recv) return 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (drive_rx_valid[p] || credit_pend[p].size() != 0 || release_pend[p].size() != 0) return 1'b0;
        for (int v = 0; v < VCS; v++) begin
          if (send_q[p][v].size() != 0 || cur_pkt[p][v] >= 0 || credits[p][v] != BUFFER_FLITS) return 1'b0;
          if ((withheld[p][v] != 0 && !allow_withheld) || rx_pkt[p][v] != -1) return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function void report_outstanding();
      int shown;
      shown = 0;
      $display("outstanding: %0d packets open, %0d of %0d releases returned upstream", open_packets, total_router_rel,
               total_recv);
      for (int id = 0; id < packet_count && shown < 8; id++) begin
        if (pkts[id].state inside {QUEUED, IN_ROUTER, DELIVERING} || (pkts[id].is_config && pkts[id].state != EXECUTED
                                                                       && pkts[id].state != LOST)) begin
          $display("  %s state %s accepted at cycle %0d", packet_text(id), pkts[id].state.name(), pkts[id].rx_cycle);
          shown++;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < VCS; v++) begin
          if (credits[p][v] != BUFFER_FLITS)
            $display("  %s/vc%0d sender holds %0d credits", port_name(p), v, credits[p][v]);
          if (withheld[p][v] != 0) $display("  %s/vc%0d receiver withholds %0d credits", port_name(p), v, withheld[p][v]);
        end
        for (int f = 0; f < FLOWS; f++) begin
          if (router_rel[p][f] != recv_count[p][f])
            $display("  %s flow %0d: %0d packets taken on VCs 0 to 2, %0d released upstream", port_name(p), f,
                     recv_count[p][f], router_rel[p][f]);
        end
      end
    endfunction

    task wait_drained(string label, longint limit = 20000, bit allow_withheld = 1'b0);
      longint start;
      start = cycle;
      while (!drained(allow_withheld)) begin
        if (cycle - start > limit) begin
          report_outstanding();
          finish_fail($sformatf("%s: traffic not drained in %0d cycles", label, limit));
        end
        tick();
      end
    endtask

    task wait_delivered(int id, longint limit = 3000);
      longint start;
      start = cycle;
      while (pkts[id].state == QUEUED || pkts[id].state == IN_ROUTER || pkts[id].state == DELIVERING) begin
        if (cycle - start > limit) finish_fail($sformatf("%s not delivered in %0d cycles", packet_text(id), limit));
        tick();
      end
    endtask

    task release_withheld(int p);
      withhold_left[p] = 0;
      for (int v = 0; v < VCS; v++) begin
        repeat (withheld[p][v]) begin
          pending_t credit;
          credit.packet = '0;
          credit.value = 32'(v);
          credit.due = 64'(cycle);
          credit_pend[p].push_back(credit);
        end
        withheld[p][v] = 0;
      end
    endtask

    task return_withheld(int p, int v, int count);
      repeat (count) begin
        pending_t credit;
        credit.packet = '0;
        credit.value = 32'(v);
        credit.due = 64'(cycle);
        credit_pend[p].push_back(credit);
      end
      withheld[p][v] -= count;
    endtask

    function int withheld_total(int p);
      int n;
      n = 0;
      for (int v = 0; v < VCS; v++) n += withheld[p][v];
      return n;
    endfunction

    // reset and standard configuration
    // every entry is written, with 26 to 31 cleared, so that 33 packets go on one host VC in every run
    task program_tables(int vc = 0);
      for (int d = 0; d < 18; d++) write_entry(0, 1'b1, d, 1'b1, 6'(1 << (d % 6)), 3'(d % 6), vc);
      for (int d = 18; d < 24; d++)
        write_entry(0, 1'b1, d, 1'b1, 6'((1 << (d % 6)) | (1 << ((d + 3) % 6))), 3'(d % 6), vc);
      write_entry(0, 1'b1, 24, 1'b1, 6'b000000, 3'd3, vc);
      write_entry(0, 1'b1, 25, 1'b1, 6'b000010, 3'd7, vc);
      for (int d = 26; d < DEST_ENTRIES; d++) write_entry(0, 1'b1, d, 1'b0, 6'(d), 3'(d % 6), vc);
    endtask

    task start_router();
      bus.rst_n = 1'b0;
      bus.ref_rst_n = 1'b0;
      tick(30);
      #(period_ns * 0.23) bus.ref_rst_n = 1'b1;
      tick(3);
      #(period_ns * 0.31) bus.rst_n = 1'b1;
      while (reset_edges < 3) tick();
      program_tables();

      // heads wait up to about 1,000 cycles under random load, so PIN_WAIT is raised to keep every flow's pin fixed
      write_register(OP_PIN_WAIT, 65535);
      write_register(OP_ENABLES, 'b111111);
      wait_config_idle();
    endtask

    task finish_run();
      status_t s;
      wait_drained("end of run");
      read_status(s);
      check_status(s, "end of run");
      end_status = s;
      wait_drained("end of run, status read");
      for (int id = 0; id < packet_count; id++) begin
        if (!(pkts[id].state inside {DELIVERED, EXECUTED, LOST}))
          fail($sformatf("%s ended in state %s", packet_text(id), pkts[id].state.name()));
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int f = 0; f < FLOWS; f++) begin
          if (router_rel[p][f] != recv_count[p][f])
            fail($sformatf("%s flow %0d: %0d packets taken on VCs 0 to 2, %0d released upstream", port_name(p), f,
                           recv_count[p][f], router_rel[p][f]));
          else if (owed[p][f] != recv_count[p][f])
            fail($sformatf("%s flow %0d: %0d packets taken on VCs 0 to 2, %0d of them released by their receivers or sent to VC 3",
                           port_name(p), f, recv_count[p][f], owed[p][f]));
        end
        for (int v = 0; v < VCS; v++) begin
          if (credits[p][v] != BUFFER_FLITS || router_holds[p][v] != 0)
            fail($sformatf("%s/vc%0d: %0d credits back at the sender", port_name(p), v, credits[p][v]));
          if (occupancy[p][v] != 0)
            fail($sformatf("%s/vc%0d: receiver still holds %0d flits", port_name(p), v, occupancy[p][v]));
        end
      end
      for (int f = 0; f < FLOWS; f++) begin
        for (int p = 0; p < PORTS; p++) begin
          if (order_q[f][p].size() != 0)
            fail($sformatf("flow %0d: %0d packets delivered on %s never released", f, order_q[f][p].size(),
                           port_name(p)));
        end
      end
      $display("%s: %0d packets, %0d flits delivered, %0d ordering events, %0d protocol errors, cycle %0d", test_name,
               packet_count - test_first_packet, total_flits - test_first_flits, events_seen, errors_seen, cycle);
      tests_done++;
    endtask

    // runs
    task test_throughput(bit single);
      longint window;
      longint start;
      real throughput;
      start_router();
      set_receivers(0, 0, 0, 0);
      gen_mode = single ? GEN_SINGLE : GEN_WORKLOAD;
      gen_backlog = 1'b1;
      gen_ports = '1;
      gen_on = 1'b1;
      tick(1500);

      // the mix figure moves by about 0.005 between seeds over 5,000 cycles, so it is measured over 36,000
      window = single ? 6000 : 36000;
      start = cycle;
      measured_flits = 0;
      measuring = 1'b1;
      $display("FIGURE steady_start_ns %0.1f", $realtime);
      tick(int'(window));
      measuring = 1'b0;
      $display("FIGURE steady_end_ns %0.1f", $realtime);
      gen_on = 1'b0;
      throughput = real'(measured_flits) / (real'(PORTS) * real'(cycle - start));
      $display("throughput %0.4f from %0d flits delivered in %0d cycles on %0d ports", throughput, measured_flits,
               cycle - start, PORTS);
      if (single) begin
        $display("FIGURE single_flit_throughput %0.3f", throughput);
      end else begin
        $display("FIGURE throughput %0.3f", throughput);
        $display("FIGURE throughput_window_flits %0d", measured_flits);
        $display("FIGURE throughput_window_cycles %0d", cycle - start);
        if (throughput < 0.70) fail($sformatf("throughput %0.3f flits per port per cycle, below 0.70", throughput));
      end
      finish_run();
      if (!single) $display("FIGURE ordering_events %0d", end_status.ordering_events);
    endtask

    // a head of input d on VC va waits its turn at output x, which four other inputs keep busy, while the next head of
    // d, on VC vb, goes to the idle output y. The vb head meets no contention, so it leaves 5 cycles after its
    // transfer, or 6 when input d sends another flit in its fifth cycle.
    task head_of_line(int d, int va, int vb, int phase);
      int x;
      int y;
      int id;
      longint latency;
      x = (d + 1) % PORTS;
      y = (d + 2) % PORTS;
      for (int k = 0; k < 6; k++) begin
        for (int i = 0; i < PORTS; i++) begin
          if (i != d) void'(data_packet(i, k % 3, x, 1));
        end
      end
      tick(2 + phase);
      void'(data_packet(d, va, x, 1));
      id = data_packet(d, vb, y, 1);
      wait_delivered(id, 200);
      latency = pkts[id].tx_cycle - pkts[id].rx_cycle;
      if (latency != 5 && !(latency == 6 && source_flit_cycle[d][(pkts[id].rx_cycle + 5) % 4] == pkts[id].rx_cycle + 5))
        fail($sformatf("%s to the idle %s took %0d cycles while vc%0d of its input waited for %s", packet_text(id),
                       port_name(y), latency, va, port_name(x)));
      wait_drained("head of line", 1000);
    endtask

    task test_latency();
      int id;
      start_router();
      set_receivers(0, 0, 0, 0);
      measure_latency = 1'b1;
      for (int src = 0; src < PORTS; src++) begin
        for (int dest = 0; dest < PORTS; dest++) begin
          for (int k = 0; k < 2; k++) begin
            int vc;
            vc = (k == 0) ? (src + dest) % 3 : ESCAPE_VC;
            id = data_packet(src, vc, dest, (k == 0) ? 1 : 5);
            pkts[id].expect_outputs = (k == 0) ? adaptive_outputs(6'(1 << dest)) : output_bit(dest, ESCAPE_VC);
            wait_drained("latency pair", 200);
            tick(2);
          end
        end
      end
      measure_latency = 1'b0;

      // no head is held back by a head of another VC of its input
      for (int d = 0; d < PORTS; d++) begin
        for (int va = 0; va < VCS; va++) begin
          for (int vb = 0; vb < VCS; vb++) begin
            if (va != vb) for (int phase = 0; phase < 3; phase++) head_of_line(d, va, vb, phase);
          end
        end
      end
      $display("link to link latency %0d cycles", max_link_latency);
      $display("FIGURE passthrough_latency_cycles %0d", max_latency);
      if (max_latency > 8) fail($sformatf("pass-through latency %0d cycles, above 8", max_latency));
      finish_run();
    endtask

    task congest(int port, int target);
      int src;
      longint start;
      withhold_vc_cap[port] = 24;
      withhold_left[port] = target - withheld_total(port);
      src = 0;
      start = cycle;
      while (withheld_total(port) < target) begin
        if (cycle - start > 4000) finish_fail($sformatf("could not hold %0d credits on %s", target, port_name(port)));
        if (queued_packets(src) < 2) void'(data_packet(src, int'($urandom_range(2, 0)), port, 3));
        src = (src + 1) % PORTS;
        tick();
      end
      withhold_left[port] = 0;
    endtask

    task own_state_window(int expected);
      int id;
      own_state_checked = 0;
      tick(20);
      expect_own_state = expected;
      for (int k = 0; k < 30; k++) begin
        id = data_packet(3, k % 3, 3, 2);
        id = data_packet(1, k % 3, 1, 2);
        tick(6);
      end
      tick(30);
      expect_own_state = -1;
      if (own_state_checked < 20) fail($sformatf("only %0d returned credits carried a checked state", own_state_checked));
    endtask

    task expect_route(int src, int dest, logic [23:0] outputs, int count, int vc = 0);
      int id;
      for (int k = 0; k < count; k++) begin
        id = data_packet(src, vc, dest, 1 + k % 3);
        pkts[id].expect_outputs = outputs;
        wait_delivered(id);
        tick(3);
      end
    endtask

    task settle_flags(int wait_cycles);
      wait_drained("settle", 4000, 1'b1);
      tick(wait_cycles);
    endtask

    // a head that waits only for a credit on its escape VC is granted in the second cycle after the credit arrives,
    // whether it chose the escape port by its empty mask or by its VC. The credit driven at edge n arrives in the
    // cycle after n, and the grant, the switch and the output register bring the head to the receiver at edge n + 6.
    // The VC holds the need of the head less one free slot, the last change of its count being a flit sent.
    task escape_wakeup(int port, int input_port, int vc, int flit_count);
      int id;
      longint credit_cycle;
      withhold_left[port] = 1;
      id = data_packet((port + 1) % PORTS, ESCAPE_VC, 27, 1);
      wait_delivered(id, 40);
      id = data_packet(input_port, vc, 27, flit_count);
      pkts[id].expect_outputs = output_bit(port, ESCAPE_VC);
      tick(12);
      if (pkts[id].state != IN_ROUTER) begin
        fail($sformatf("%s left with %0d free slots on %s/vc3", packet_text(id), credit_need(flit_count) - 1,
                       port_name(port)));
        return;
      end
      withhold_left[port] = flit_count;
      return_withheld(port, ESCAPE_VC, 1);
      tick();
      credit_cycle = last_credit_cycle[port];
      wait_delivered(id, 40);
      if (pkts[id].tx_cycle != credit_cycle + 6)
        fail($sformatf("%s left %0d cycles after the credit that gave it room on %s/vc3, expected 6", packet_text(id),
                       pkts[id].tx_cycle - credit_cycle, port_name(port)));
      while (withheld[port][ESCAPE_VC] < BUFFER_FLITS - credit_need(flit_count) + flit_count) tick();
      return_withheld(port, ESCAPE_VC, flit_count);
      wait_credits(port);
    endtask

    // the receiver returns one credit a cycle
    task wait_credits(int port);
      while (credit_pend[port].size() > 0) tick();
      tick(3);
    endtask

    // fill an escape VC to no free slot from a given count, its credits held
    task fill_escape(int port, int free_slots);
      int left;
      withhold_vc_cap[port] = BUFFER_FLITS;
      withhold_left[port] = free_slots;
      left = free_slots;
      while (left > 0) begin
        int flit_count;
        flit_count = (left >= 9) ? 9 : (left >= 5) ? 5 : 1;
        void'(data_packet((port + 1) % PORTS, ESCAPE_VC, 27, flit_count));
        left -= flit_count;
      end
      while (withheld[port][ESCAPE_VC] < BUFFER_FLITS) tick();
      wait_drained("escape VC filled", 400, 1'b1);
    endtask

    task escape_wakeups();
      int lengths [4] = '{1, 5, 9, 10};

      // every escape VC is filled, so that no count of another VC can stand in for the one that the credit frees
      for (int port = 0; port < PORTS; port++) begin
        write_entry(0, 1'b1, 27, 1'b1, 6'b000000, 3'(port));
        wait_config_idle();
        fill_escape(port, BUFFER_FLITS);
      end
      for (int port = 0; port < PORTS; port++) begin
        write_entry(0, 1'b1, 27, 1'b1, 6'b000000, 3'(port));
        wait_config_idle();
        foreach (lengths[k]) begin
          return_withheld(port, ESCAPE_VC, credit_need(lengths[k]));
          wait_credits(port);
          for (int input_port = 0; input_port < PORTS; input_port++) begin
            for (int vc = 0; vc < VCS; vc++) escape_wakeup(port, input_port, vc, lengths[k]);
          end
          fill_escape(port, credit_need(lengths[k]));
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        release_withheld(port);
        withhold_vc_cap[port] = 24;
      end
      wait_drained("escape wakeups", 1000);
    endtask

    task test_congestion();
      int interval_wait;
      start_router();
      set_receivers(0, 0, 0, 0);
      write_register(OP_INTERVAL, 2);
      write_entry(0, 1'b1, 26, 1'b1, 6'b000011, 3'd3);
      write_entry(0, 1'b1, 27, 1'b1, 6'b100001, 3'd3);
      write_entry(0, 1'b1, 28, 1'b1, 6'b000101, 3'd3);
      wait_config_idle();
      interval_wait = 3 * int'(2 * 80.0 / period_ns) + 20;

      // local congestion: 65 of 128 credits out is congested, 64 is not
      congest(0, 65);
      congest(2, 64);
      congest(5, 70);
      settle_flags(20);
      expect_status("ports 0 and 5 congested", 6'b100001, 4'b0000);
      own_state_window(0);
      congest(2, 65);
      settle_flags(20);
      expect_status("ports 0, 2 and 5 congested", 6'b100101, 4'b0000);
      own_state_window(1);

      // preference for the port that is not congested, all-congested candidates still taken on VCs 0 to 2, and an
      // empty mask to the escape port as an ordering event
      expect_route(3, 26, adaptive_outputs(6'b000010), 6);
      expect_route(HOST, 26, adaptive_outputs(6'b000010), 3, 1);
      expect_route(1, 27, adaptive_outputs(6'b100001), 6);
      expect_route(HOST, 27, adaptive_outputs(6'b100001), 3, 2);
      expect_route(3, 28, adaptive_outputs(6'b000101), 6, 1);
      expect_route(HOST, 24, output_bit(3, ESCAPE_VC), 2, 2);
      settle_flags(20);
      expect_status("after the routes under congestion", 6'b100101, 4'b0000);
      release_withheld(0);
      release_withheld(2);
      release_withheld(5);
      settle_flags(20);
      expect_status("credits returned");

      // remote flags from the receivers' states, averaged per group
      receiver_congested[0] = 1'b1;
      receiver_congested[1] = 1'b1;
      void'(data_packet(3, 0, 0, 1));
      void'(data_packet(3, 1, 1, 1));
      settle_flags(interval_wait);
      expect_status("west receivers congested", 6'b000000, 4'b0001);
      expect_route(3, 28, adaptive_outputs(6'b000100), 6);
      expect_route(5, 28, adaptive_outputs(6'b000100), 3, 2);

      // one member set in every cycle is exactly half of the west group's cycles
      receiver_congested[1] = 1'b0;
      void'(data_packet(3, 1, 1, 1));
      settle_flags(interval_wait);
      expect_status("link0 alone congested", 6'b000000, 4'b0001);
      receiver_congested[0] = 1'b0;
      receiver_congested[1] = 1'b1;
      void'(data_packet(3, 1, 0, 1));
      void'(data_packet(3, 2, 1, 1));
      settle_flags(interval_wait);
      expect_status("link1 alone congested", 6'b000000, 4'b0001);
      receiver_congested[1] = 1'b0;
      void'(data_packet(3, 2, 1, 1));
      settle_flags(interval_wait);
      expect_status("west receivers clear", 6'b000000, 4'b0000);

      // each east member alone is exactly half of its group as well
      receiver_congested[2] = 1'b1;
      void'(data_packet(3, 1, 2, 1));
      settle_flags(interval_wait);
      expect_status("link2 alone congested", 6'b000000, 4'b0010);
      receiver_congested[2] = 1'b0;
      receiver_congested[3] = 1'b1;
      void'(data_packet(1, 1, 2, 1));
      void'(data_packet(1, 2, 3, 1));
      settle_flags(interval_wait);
      expect_status("link3 alone congested", 6'b000000, 4'b0010);
      receiver_congested[3] = 1'b0;
      void'(data_packet(1, 2, 3, 1));
      settle_flags(interval_wait);
      expect_status("east receivers clear", 6'b000000, 4'b0000);

      receiver_congested[HOST] = 1'b1;
      receiver_congested[MEMORY] = 1'b1;
      void'(data_packet(2, 0, MEMORY, 1));
      void'(data_packet(2, 0, HOST, 1));
      settle_flags(interval_wait);
      expect_status("host and memory receivers congested", 6'b000000, 4'b1100);
      receiver_congested[HOST] = 1'b0;
      receiver_congested[MEMORY] = 1'b0;
      void'(data_packet(2, 0, MEMORY, 1));
      void'(data_packet(2, 0, HOST, 1));
      settle_flags(interval_wait);
      tick(interval_wait);

      // the credit-to-choice loop, cycle by cycle
      escape_wakeups();
      finish_run();
    endtask

    task background(int rate, logic [PORTS-1:0] ports, int vc3_percent = 10, int kind1_percent = 5);
      gen_mode = GEN_MIXED;
      gen_backlog = 1'b0;
      gen_rate = rate;
      gen_ports = ports;
      gen_vc3_percent = vc3_percent;
      gen_kind1_percent = kind1_percent;
      gen_on = 1'b1;
    endtask

    // a head on a pinned VC with fewer free slots than it needs waits, and leaves there once a credit makes enough
    task expect_credit_wait(int id, int port, int vc, int count);
      longint start;
      int free_slots;
      free_slots = BUFFER_FLITS - withheld[port][vc];
      tick(60);
      if (pkts[id].state != IN_ROUTER) begin
        fail($sformatf("%s left while %s/vc%0d had %0d free slots, fewer than the %0d it needs", packet_text(id),
                       port_name(port), vc, free_slots, credit_need(pkts[id].flits)));
        return_withheld(port, vc, count);
        return;
      end
      return_withheld(port, vc, count);
      tick();
      start = last_credit_cycle[port];
      wait_delivered(id, 60);

      $display("%s left %0d cycles after the credit that gave it room", packet_text(id), pkts[id].tx_cycle - start);

      // a credit that arrives in cycle t counts from t + 2, and the head leaves through the output register after that
      if (pkts[id].tx_cycle < start + 4)
        fail($sformatf("%s left %0d cycles after the credit that freed its slots, before that credit could count",
                       packet_text(id), pkts[id].tx_cycle - start));
    endtask

    // a configuration flow is lent to data only while no configuration packet holds it
    task lend_flow(int flow);
      if (flow < FIRST_CONFIG_FLOW) return;
      while (config_busy[flow] || status_request[flow] >= 0) tick();
      config_busy[flow] = 1'b1;
      lent[flow] = 1'b1;
    endtask

    function void return_flow(int flow);
      if (flow < FIRST_CONFIG_FLOW) return;
      lent[flow] = 1'b0;
      config_busy[flow] = 1'b0;
    endfunction

    task wait_count(int port, int flow, int count, int limit);
      longint start;
      start = cycle;
      while (router_rel[port][flow] < count && cycle - start < limit) tick();
      tick(10);
    endtask

    function void expect_count(string label, int port, int flow, int count);
      if (router_rel[port][flow] != count)
        fail($sformatf("%s: %0d releases of flow %0d on %s_rx_release, expected %0d", label, router_rel[port][flow], flow,
                       port_name(port), count));
    endfunction

    function logic [23:0] sweep_candidates(int input_port);
      return adaptive_outputs(6'((1 << ((input_port + 1) % PORTS)) | (1 << ((input_port + 2) % PORTS))));
    endfunction

    function logic [23:0] sweep_escape(int input_port);
      return output_bit((input_port + 3) % PORTS, ESCAPE_VC);
    endfunction

    // one entry of the flow table, taken by one input and met by heads of another input and of another VC. Entry 26
    // gives each input i the candidates i + 1 and i + 2 and the escape port i + 3. In the first pass input a pins the
    // flow on an adaptive VC, and input b (an even input) and a second VC of a are protocol errors. In the second pass
    // a sends first on VC 3, which writes nothing, so input b (an odd input) takes the entry and a becomes the error.
    task sweep_flow(int flow, bit vc3_first);
      int a;
      int b;
      int va;
      int vb;
      int first;
      int id;
      int late;
      int a_base;
      int b_base;
      int backlog;
      int others [3];
      int last;
      longint a_free;
      longint start;
      logic [23:0] pin;
      a = flow % PORTS;
      b = 2 * ((flow / PORTS) % 3) + int'(vc3_first);
      if (b == a) b = (b + 2) % PORTS;
      va = flow % 3;
      vb = (flow + 1) % 3;
      lend_flow(flow);
      a_base = router_rel[a][flow];
      b_base = router_rel[b][flow];
      hold_flow[flow] = 1'b1;

      if (!vc3_first) begin
        first = data_packet(a, va, 26, 1, flow);
        pkts[first].expect_outputs = sweep_candidates(a);
        wait_delivered(first, 40);
        pin = output_bit(pkts[first].out_port, pkts[first].out_vc);
        id = data_packet(a, va, 26, 2, flow);
        pkts[id].expect_outputs = pin;
        wait_delivered(id, 40);

        // a head of another input and a head of another VC of a leave on their escape ports, released at once
        id = create_packet(b, vb, 26, flow, 1, 1'b0, -1, 1'b1);
        pkts[id].error_possible = 1'b1;
        pkts[id].expect_outputs = sweep_escape(b);
        wait_delivered(id, 40);
        id = create_packet(a, vb, 26, flow, 2, 1'b0, -1, 1'b1);
        pkts[id].error_possible = 1'b1;
        pkts[id].expect_outputs = sweep_escape(a);
        wait_delivered(id, 40);
        wait_count(b, flow, b_base + 1, 20);
        wait_count(a, flow, a_base + 1, 20);
        expect_count($sformatf("flow %0d pinned from %s, after a protocol error from %s", flow, port_name(a), port_name(b)),
                     b, flow, b_base + 1);
        expect_count($sformatf("flow %0d pinned from %s, after a protocol error on its vc%0d", flow, port_name(a), vb), a,
                     flow, a_base + 1);
        id = data_packet(a, va, 26, 3, flow);
        pkts[id].expect_outputs = pin;
        wait_delivered(id, 40);

        // three flows of a in other groups of eight are released with this one, so that a's release port is busy and
        // its entry still owes releases after the receiver has released them
        backlog = 0;
        for (int p = 0; p < PORTS && backlog < 3; p++) begin
          if (p == a || p == pkts[first].out_port) continue;
          others[backlog] = ((flow / 8 + 2 * backlog + 1) % 13) * 8 + flow % 8;
          hold_flow[others[backlog]] = 1'b1;
          for (int k = 0; k < 5; k++) last = data_packet(a, backlog, p, 1, others[backlog]);
          backlog++;
        end
        wait_delivered(last, 60);
        tick(4);

        // a head of b sent with the releases is a protocol error while a's entry owes, and tracked once it is free
        hold_flow[flow] = 1'b0;
        for (int k = 0; k < backlog; k++) hold_flow[others[k]] = 1'b0;
        late = create_packet(b, vb, 26, flow, 1, 1'b0, -1, 1'b1);
        pkts[late].error_possible = 1'b1;
        pkts[late].expect_outputs = sweep_candidates(b) | sweep_escape(b);
        a_free = -1;
        start = cycle;
        while (!drained() && cycle - start < 400) begin
          tick();
          if (a_free < 0 && router_rel[a][flow] >= a_base + 4) a_free = cycle;
        end
        wait_drained("flow sweep, first pass", 400);
        if (pkts[late].out_vc == ESCAPE_VC && pkts[late].tx_cycle > a_free + 3)
          fail($sformatf("flow %0d: the head from %s left at cycle %0d as a protocol error, after %s's last release at cycle %0d freed the entry",
                         flow, port_name(b), pkts[late].tx_cycle, port_name(a), a_free));
        if (pkts[late].out_vc != ESCAPE_VC && pkts[late].tx_cycle <= a_free)
          fail($sformatf("flow %0d: the head from %s was tracked and left at cycle %0d, before %s's last release at cycle %0d freed the entry",
                         flow, port_name(b), pkts[late].tx_cycle, port_name(a), a_free));
        expect_count($sformatf("flow %0d, three tracked packets and one protocol error from %s", flow, port_name(a)), a,
                     flow, a_base + 4);
        expect_count($sformatf("flow %0d, two heads from %s", flow, port_name(b)), b, flow, b_base + 2);

        // with the entry free, a head of b follows b's own entry
        id = create_packet(b, vb, 26, flow, 1, 1'b0, -1, 1'b1);
        pkts[id].expect_outputs = sweep_candidates(b);
        wait_delivered(id, 40);
        wait_drained("flow sweep, probe", 400);
      end else begin
        // a head of a on VC 3 leaves on a's escape port and writes nothing, so b takes the entry and a is the error
        first = data_packet(a, ESCAPE_VC, 26, 1, flow);
        pkts[first].expect_outputs = sweep_escape(a);
        wait_delivered(first, 40);
        first = create_packet(b, vb, 26, flow, 2, 1'b0, -1, 1'b1);
        pkts[first].expect_outputs = sweep_candidates(b);
        wait_delivered(first, 40);
        pin = output_bit(pkts[first].out_port, pkts[first].out_vc);
        id = create_packet(a, va, 26, flow, 1, 1'b0, -1, 1'b1);
        pkts[id].error_possible = 1'b1;
        pkts[id].expect_outputs = sweep_escape(a);
        wait_delivered(id, 40);
        id = create_packet(b, vb, 26, flow, 1, 1'b0, -1, 1'b1);
        pkts[id].expect_outputs = pin;
        wait_delivered(id, 40);
        wait_count(a, flow, a_base + 1, 20);
        expect_count($sformatf("flow %0d pinned from %s, after a head on VC 3 and a protocol error from %s", flow,
                               port_name(b), port_name(a)), a, flow, a_base + 1);
        expect_count($sformatf("flow %0d pinned from %s with its releases held", flow, port_name(b)), b, flow, b_base);
        hold_flow[flow] = 1'b0;
        wait_drained("flow sweep, second pass", 400);
        expect_count($sformatf("flow %0d, one head on VC 3 and one protocol error from %s", flow, port_name(a)), a, flow,
                     a_base + 1);
        expect_count($sformatf("flow %0d, two tracked heads from %s", flow, port_name(b)), b, flow, b_base + 2);
      end
      return_flow(flow);
    endtask

    function int departed(int first, int count);
      int n;
      n = 0;
      for (int id = first; id < first + count; id++) n += (pkts[id].tx_cycle >= 0);
      return n;
    endfunction

    // a pinned head on every VC of every odd output, from every input VC, meets 8 free slots where it needs 9, while
    // the same VC of the even output below it is empty. VCs 0 to 2 of the output are filled and held first, and 8
    // slots of one VC are given back, so the head that pins the flow takes that VC.
    task pinned_room_sweep();
      for (int o = 1; o < PORTS; o += 2) begin
        for (int c = 0; c < ESCAPE_VC; c++) begin
          int filler;
          withhold_vc_cap[o] = BUFFER_FLITS;
          withhold_left[o] = 3 * BUFFER_FLITS;
          filler = 0;
          for (int k = 0; k < 3 * BUFFER_FLITS; k++) begin
            filler = (filler + 1) % PORTS;
            if (filler == o) filler = (filler + 1) % PORTS;
            void'(data_packet(filler, k % 3, o, 1));
          end
          while (withheld_total(o) < 3 * BUFFER_FLITS) tick();
          wait_drained("output filled", 400, 1'b1);
          return_withheld(o, c, 8);
          wait_credits(o);
          for (int i = 0; i < PORTS; i++) begin
            for (int v = 0; v < ESCAPE_VC; v++) begin
              int first;
              int blocked;
              int flow;
              first = data_packet(i, v, o, 1);
              flow = pkts[first].flow;
              pkts[first].expect_outputs = output_bit(o, c);
              hold_flow[flow] = 1'b1;
              wait_delivered(first, 40);
              wait_credits(o);
              blocked = data_packet(i, v, o, 9, flow);
              pkts[blocked].expect_outputs = output_bit(o, c);
              tick(30);
              if (pkts[blocked].state != IN_ROUTER)
                fail($sformatf("%s pinned to %s/vc%0d left with 8 free slots there, fewer than the 9 it needs",
                               packet_text(blocked), port_name(o), c));
              return_withheld(o, c, 1);
              wait_delivered(blocked, 60);
              wait_credits(o);

              // one slot is held again by a filler, which only that VC has room for
              withhold_left[o] = 1;
              filler = (o + 1 + i) % PORTS;
              void'(data_packet(filler, v, o, 1));
              while (withheld[o][c] < BUFFER_FLITS - 8) tick();
              hold_flow[flow] = 1'b0;
              wait_drained("pinned room", 400, 1'b1);
            end
          end
          release_withheld(o);
          withhold_vc_cap[o] = 24;
          wait_drained("pinned room sweep", 400);
        end
      end
    endtask

    // every flow up to its limit of 63 unreleased packets, three flows of three groups of eight at a time from one
    // input, each on its own VC to its own output with its releases held. 63 of each flow's 64 packets must leave,
    // and the last only after a release. The three receivers then release together, faster than the input can send
    // upstream, so each flow's owed count climbs to about 40 and back.
    task limit_sweep();
      for (int batch = 0; batch < 43; batch++) begin
        int flows [3];
        int first [3];
        int sent_before [3];
        longint first_send [3];
        int busy [4];
        int busy_count;
        int count;
        int a;
        longint start;
        bit behind;
        a = batch % PORTS;
        count = (batch + 86 < FLOWS) ? 3 : 2;
        for (int j = 0; j < count; j++) begin
          flows[j] = batch + 43 * j;
          lend_flow(flows[j]);
          hold_flow[flows[j]] = 1'b1;
        end

        // four flows of a in other groups hold 16 packets each and are released with the batch, so that a's
        // release port is busy and each flow's first send comes some cycles after its first release is taken
        busy_count = 0;
        for (int g = 0; g < 13 && busy_count < 4; g++) begin
          bit used;
          used = 1'b0;
          for (int j = 0; j < count; j++) used |= (flows[j] / 8 == g);
          if (used) continue;
          busy[busy_count] = 8 * g + a;
          hold_flow[busy[busy_count]] = 1'b1;
          for (int k = 0; k < 16; k++) void'(data_packet(a, busy_count % 3, (a + 1 + busy_count) % PORTS, 1, busy[busy_count]));
          busy_count++;
        end
        while (packet_count > 0 && pkts[packet_count - 1].tx_cycle < 0) tick();
        for (int k = 0; k < 64; k++) begin
          for (int j = 0; j < count; j++) begin
            int id;
            id = data_packet(a, j, (a + 1 + j) % PORTS, 1, flows[j]);
            if (k == 0) first[j] = id;
          end
        end

        start = cycle;
        do begin
          tick();
          behind = 1'b0;
          for (int j = 0; j < count; j++) behind |= (departed_flow(first[j], flows[j]) < 63);
        end while (behind && cycle - start < 2000);
        for (int j = 0; j < count; j++) begin
          if (departed_flow(first[j], flows[j]) < 63)
            fail($sformatf("flow %0d from %s: %0d packets left in %0d cycles with none released, 63 may", flows[j],
                           port_name(a), departed_flow(first[j], flows[j]), cycle - start));
        end

        tick(60);
        for (int j = 0; j < count; j++) begin
          if (departed_flow(first[j], flows[j]) > 63)
            fail($sformatf("flow %0d from %s: all 64 packets left with none released, beyond the limit of 63", flows[j],
                           port_name(a)));
          release_quota[flows[j]] = 1;
          sent_before[j] = router_rel[a][flows[j]];
          first_send[j] = -1;
        end
        for (int m = 0; m < busy_count; m++) hold_flow[busy[m]] = 1'b0;

        // one packet of each flow is released while the busy flows take a's release port, and the last head of a
        // flow is granted no earlier than the cycle of the flow's first release sent upstream
        start = cycle;
        do begin
          tick();
          behind = 1'b0;
          for (int j = 0; j < count; j++) begin
            if (first_send[j] < 0 && router_rel[a][flows[j]] > sent_before[j]) first_send[j] = last_send_cycle[a][flows[j]];
            behind |= (first_send[j] < 0);
          end
        end while (behind && cycle - start < 400);
        tick(10);
        for (int j = 0; j < count; j++) hold_flow[flows[j]] = 1'b0;
        wait_drained("count limit", 4000);
        for (int j = 0; j < count; j++) begin
          int last;
          last = first[0] + 63 * count + j;
          if (first_send[j] < 0 || pkts[last].tx_cycle < first_send[j] + 2)
            fail($sformatf("the 64th head of flow %0d from %s left at cycle %0d, before its first release sent upstream (seen at cycle %0d) could make room",
                           flows[j], port_name(a), pkts[last].tx_cycle, first_send[j]));
          return_flow(flows[j]);
        end
      end
    endtask

    function int departed_flow(int first, int flow);
      int n;
      n = 0;
      for (int id = first; id < packet_count; id++) n += (pkts[id].flow == flow && pkts[id].tx_cycle >= 0);
      return n;
    endfunction

    // every flow ID held on one output with one packet, from two other inputs, and released one at a time in
    // ascending and then descending order. A release must lower the count of its own flow only, so a release that
    // also hits another flow of its group or of its index within a group sends that flow's release upstream early.
    task release_decode();
      for (int o = 0; o < PORTS; o++) begin
        for (int pass = 0; pass < 2; pass++) begin
          int last;
          for (int f = 0; f < FLOWS; f++) begin
            lend_flow(f);
            hold_flow[f] = 1'b1;
            last = data_packet((o + 1 + f % 2) % PORTS, f % 3, o, 1, f);
          end
          wait_delivered(last, 400);
          tick(10);
          for (int k = 0; k < FLOWS; k++) begin
            hold_flow[(pass == 0) ? k : FLOWS - 1 - k] = 1'b0;
            tick(2);
          end
          wait_drained("release decode", 1000);
          for (int f = 0; f < FLOWS; f++) return_flow(f);
        end
      end
    endtask

    // a tracked head of input i on VC v to output o and a tracked head of another flow of its group of eight, from
    // input i + 1, to output o + 1, taken at one edge. Each has one candidate and meets no contention, so both are
    // granted in one cycle and leave 5 cycles after their transfer. A second packet of each flow, sent while the
    // releases are held, must follow its pin, and each input then gets exactly two releases of its flow.
    task group_grants();
      int case_count;
      case_count = 0;
      for (int i = 0; i < PORTS; i++) begin
        for (int v = 0; v < ESCAPE_VC; v++) begin
          for (int o = 0; o < PORTS - 1; o++) begin
            int group;
            int flows [2];
            int sources [2];
            int heads [2];
            int next [2];
            int base [2];
            group = case_count % 13;
            flows[0] = 8 * group + case_count % 8;
            flows[1] = 8 * group + (case_count + 1 + case_count % 7) % 8;
            sources[0] = i;
            sources[1] = (i + 1) % PORTS;
            for (int k = 0; k < 2; k++) begin
              base[k] = router_rel[sources[k]][flows[k]];
              hold_flow[flows[k]] = 1'b1;
              heads[k] = data_packet(sources[k], (v + k) % 3, o + k, 1, flows[k]);
              pkts[heads[k]].expect_outputs = adaptive_outputs(6'(1 << (o + k)));
            end
            foreach (heads[k]) wait_delivered(heads[k], 60);
            if (pkts[heads[0]].rx_cycle != pkts[heads[1]].rx_cycle)
              fail($sformatf("group grants: heads from %s and %s taken at cycles %0d and %0d, not together",
                             port_name(sources[0]), port_name(sources[1]), pkts[heads[0]].rx_cycle,
                             pkts[heads[1]].rx_cycle));
            foreach (heads[k]) begin
              if (pkts[heads[k]].tx_cycle - pkts[heads[k]].rx_cycle != 5)
                fail($sformatf("%s left %0d cycles after its transfer, beside a head of flow %0d of its group of eight, expected 5",
                               packet_text(heads[k]), pkts[heads[k]].tx_cycle - pkts[heads[k]].rx_cycle,
                               flows[1 - k]));
            end

            // both grants wrote their entries
            for (int k = 0; k < 2; k++) begin
              next[k] = data_packet(sources[k], (v + k) % 3, o + k, 1, flows[k]);
              pkts[next[k]].expect_outputs = output_bit(pkts[heads[k]].out_port, pkts[heads[k]].out_vc);
            end
            foreach (next[k]) wait_delivered(next[k], 60);
            tick(10);
            for (int k = 0; k < 2; k++) begin
              expect_count($sformatf("group grants, flow %0d with its releases held", flows[k]), sources[k], flows[k],
                           base[k]);
              hold_flow[flows[k]] = 1'b0;
            end
            wait_drained("group grants", 400);
            for (int k = 0; k < 2; k++)
              expect_count($sformatf("group grants, flow %0d beside flow %0d", flows[k], flows[1 - k]), sources[k],
                           flows[k], base[k] + 2);
            case_count++;
          end
        end
      end
      expect_status("after grants of one group of eight", 6'b000000, 4'b0000, 1'b0);
    endtask

    // the limit with heads on VC 3 of the same flow IDs, which the table never sees. Input i takes flow i on VC i mod 3
    // to 63 unreleased packets at port i + 1, and its 64th head waits. Heads of flow i on VC 3 from input i and from
    // input i + 2, of 1, 2, 5 and 9 flits, must still leave on the escape port and get no release.
    task escape_limit();
      int first;
      int base [PORTS];
      int base_other [PORTS];
      int lengths [4] = '{1, 2, 5, 9};
      for (int i = 0; i < PORTS; i++) begin
        base[i] = router_rel[i][i];
        base_other[i] = router_rel[(i + 2) % PORTS][i];
      end
      first = packet_count;
      for (int i = 0; i < PORTS; i++) begin
        hold_flow[i] = 1'b1;
        for (int k = 0; k < 64; k++) void'(data_packet(i, i % 3, (i + 1) % PORTS, 1, i));
      end
      for (int i = 0; i < PORTS; i++) begin
        longint start;
        start = cycle;
        while (departed(first + 64 * i, 64) < 63 && cycle - start < 1000) tick();
      end
      foreach (lengths[k]) begin
        int ids [2 * PORTS];
        for (int i = 0; i < PORTS; i++) begin
          ids[2 * i] = data_packet(i, ESCAPE_VC, (i + 1) % PORTS, lengths[k], i);
          ids[2 * i + 1] = create_packet((i + 2) % PORTS, ESCAPE_VC, (i + 1) % PORTS, i, lengths[k], 1'b0, -1, 1'b1);
          pkts[ids[2 * i]].expect_outputs = output_bit((i + 1) % PORTS, ESCAPE_VC);
          pkts[ids[2 * i + 1]].expect_outputs = output_bit((i + 1) % PORTS, ESCAPE_VC);
        end
        foreach (ids[j]) wait_delivered(ids[j], 100);
      end
      tick(20);
      for (int i = 0; i < PORTS; i++) begin
        if (departed(first + 64 * i, 64) != 63)
          fail($sformatf("flow %0d from %s: %0d of 64 packets left with none released, 63 may", i, port_name(i),
                         departed(first + 64 * i, 64)));
        expect_count($sformatf("flow %0d at its limit, with heads on VC 3", i), i, i, base[i]);
        expect_count($sformatf("flow %0d at its limit, with heads on VC 3 from %s", i, port_name((i + 2) % PORTS)),
                     (i + 2) % PORTS, i, base_other[i]);
        hold_flow[i] = 1'b0;
      end
      wait_drained("limit with heads on VC 3", 4000);
      for (int i = 0; i < PORTS; i++) begin
        expect_count($sformatf("flow %0d after its limit", i), i, i, base[i] + 64);
        expect_count($sformatf("flow %0d after its limit, from %s", i, port_name((i + 2) % PORTS)), (i + 2) % PORTS, i,
                     base_other[i]);
      end
    endtask

    // entry 26 gives input i the one candidate i + 1 and the escape port i + 3, entry 27 the candidate i + 2 and the
    // escape port i + 4
    function int pair_output(int input_port, int dest);
      return (input_port + dest - 25) % PORTS;
    endfunction

    function int pair_escape(int input_port, int dest);
      return (input_port + dest - 23) % PORTS;
    endfunction

    // VCs 0 to 2 of output o filled from the other inputs, their credits held
    task fill_adaptive(int o);
      int filler;
      withhold_vc_cap[o] = BUFFER_FLITS;
      withhold_left[o] = 3 * BUFFER_FLITS;
      filler = o;
      for (int k = 0; k < 3 * BUFFER_FLITS; k++) begin
        filler = (filler + 1) % PORTS;
        if (filler == o) filler = (filler + 1) % PORTS;
        void'(data_packet(filler, k % 3, o, 1));
      end
    endtask

    // two heads of one flow meet its free entry, from input a on VC va to destination da and from input b on VC vb to
    // destination db, with different candidates. With idle outputs the heads are taken at one edge. With held
    // outputs both wait for a credit on VC c of their candidates, which comes at one edge or one cycle apart. Exactly
    // one head may leave tracked, and the other leaves on its escape port as a protocol error, released at once on
    // its own input, with flow_error set and no ordering event. The flow's releases are held, so the tracked packet
    // is released upstream only once its receiver has released it.
    task flow_pair(int flow, int a, int va, int da, int b, int vb, int db, bit held, int c, int offset, int events);
      int heads [2];
      int sources [2];
      int base [2];
      int added [2];
      int tracked;
      int error;
      int held_count;
      string label;
      status_t s;
      sources[0] = a;
      sources[1] = b;
      label = $sformatf("flow %0d from %s/vc%0d and %s/vc%0d", flow, port_name(a), va, port_name(b), vb);
      foreach (base[k]) begin
        base[k] = router_rel[sources[k]][flow];
        added[k] = 0;
      end
      hold_flow[flow] = 1'b1;
      sender_rr[a] = (va + VCS - 1) % VCS;
      heads[0] = create_packet(a, va, da, flow, 1, 1'b0, -1, 1'b1);
      heads[1] = create_packet(b, vb, db, flow, 1, 1'b0, -1, 1'b1);
      foreach (heads[k]) begin
        int o;
        o = pair_output(sources[k], pkts[heads[k]].dest);
        pkts[heads[k]].error_possible = 1'b1;
        pkts[heads[k]].expect_outputs = output_bit(pair_escape(sources[k], pkts[heads[k]].dest), ESCAPE_VC) |
                                        (held ? output_bit(o, c) : adaptive_outputs(6'(1 << o)));
      end

      // one credit for each output, at one edge or one cycle apart
      if (held) begin
        int x;
        int y;
        x = pair_output(a, da);
        y = pair_output(b, db);
        tick(20);
        if (pkts[heads[0]].state != IN_ROUTER || pkts[heads[1]].state != IN_ROUTER)
          fail($sformatf("%s: a head left with no credit on VCs 0 to 2 of %s and %s", label, port_name(x), port_name(y)));
        withhold_left[x] = 1;
        withhold_left[y] = 1;
        if (offset <= 0) return_withheld(x, c, 1);
        if (offset >= 0) return_withheld(y, c, 1);
        if (offset != 0) begin
          tick();
          if (offset < 0) return_withheld(y, c, 1);
          else return_withheld(x, c, 1);
        end
      end
      foreach (heads[k]) wait_delivered(heads[k], 200);
      if (!held && pkts[heads[0]].rx_cycle != pkts[heads[1]].rx_cycle)
        fail($sformatf("%s: heads taken at cycles %0d and %0d, not at one edge", label, pkts[heads[0]].rx_cycle,
                       pkts[heads[1]].rx_cycle));
      if ((pkts[heads[0]].out_vc == ESCAPE_VC) == (pkts[heads[1]].out_vc == ESCAPE_VC)) begin
        fail($sformatf("%s: heads left on %s/vc%0d and %s/vc%0d, expected one tracked and one on its escape port on vc3",
                       label, port_name(pkts[heads[0]].out_port), pkts[heads[0]].out_vc,
                       port_name(pkts[heads[1]].out_port), pkts[heads[1]].out_vc));
        hold_flow[flow] = 1'b0;
        wait_drained("two heads of one flow", 2000, 1'b1);
        return;
      end
      tracked = (pkts[heads[0]].out_vc != ESCAPE_VC) ? 0 : 1;
      error = 1 - tracked;
      expect_escape_release(heads[error], base[error], {label, ", the protocol error"});
      added[error]++;
      read_status(s);
      check_status(s, label, 6'b000000, 4'b0000, 1'b0);
      if (!s.flow_error || s.ordering_events != events)
        fail($sformatf("%s: after the protocol error flow_error is %0d and ordering_events %0d, expected 1 and %0d", label,
                       s.flow_error, s.ordering_events, events));

      // the entry is live for the tracked head's input and VC, so its next packet follows the pin and the other
      // input VC's next packet is a protocol error again
      if (!held) begin
        int pinned;
        int again;
        pinned = create_packet(sources[tracked], pkts[heads[tracked]].src_vc, pkts[heads[tracked]].dest, flow, 1, 1'b0,
                               -1, 1'b1);
        pkts[pinned].expect_outputs = output_bit(pkts[heads[tracked]].out_port, pkts[heads[tracked]].out_vc);
        again = create_packet(sources[error], pkts[heads[error]].src_vc, pkts[heads[error]].dest, flow, 1, 1'b0, -1,
                              1'b1);
        pkts[again].error_possible = 1'b1;
        pkts[again].expect_outputs = output_bit(pkts[heads[error]].out_port, ESCAPE_VC);
        wait_delivered(pinned, 60);
        expect_escape_release(again, base[error] + 1, {label, ", a second head of the erring input VC"});
        added[tracked]++;
        added[error]++;
      end

      // the tracked packets' releases reach their own input only once the receiver releases them
      tick(10);
      held_count = base[tracked] + ((a == b) ? added[error] : 0);
      expect_count({label, ", tracked releases held"}, sources[tracked], flow, held_count);
      hold_flow[flow] = 1'b0;
      added[tracked]++;
      wait_count(sources[tracked], flow, held_count + added[tracked], 100);
      if (router_rel[sources[tracked]][flow] > held_count &&
          last_send_cycle[sources[tracked]][flow] <= pkts[heads[tracked]].release_cycle)
        fail($sformatf("%s: the tracked packet was released on %s at cycle %0d, not after its receiver released it at cycle %0d",
                       label, port_name(sources[tracked]), last_send_cycle[sources[tracked]][flow],
                       pkts[heads[tracked]].release_cycle));
      wait_drained("two heads of one flow", 2000, 1'b1);
      if (a == b) begin
        expect_count(label, a, flow, base[0] + added[0] + added[1]);
      end else begin
        foreach (sources[k]) expect_count(label, sources[k], flow, base[k] + added[k]);
      end
    endtask

    // heads of one flow on two inputs taken at one edge toward idle outputs, for every pair of inputs and every VC 0
    // to 2 of each, and on two VCs of one input whose held outputs get their credits at one edge or one cycle apart,
    // for every input and ordered pair of VCs
    task flow_pair_grants();
      int events;
      int count;
      for (int i = 0; i < PORTS; i++) begin
        write_entry(i, 1'b0, 26, 1'b1, 6'(1 << pair_output(i, 26)), 3'(pair_escape(i, 26)));
        write_entry(i, 1'b0, 27, 1'b1, 6'(1 << pair_output(i, 27)), 3'(pair_escape(i, 27)));
      end
      wait_config_idle();
      read_events(events);
      count = 0;
      for (int a = 0; a < PORTS; a++) begin
        for (int b = a + 1; b < PORTS; b++) begin
          for (int va = 0; va < ESCAPE_VC; va++) begin
            for (int vb = 0; vb < ESCAPE_VC; vb++) begin
              flow_pair((37 * count + 3) % FIRST_CONFIG_FLOW, a, va, 26, b, vb, 26, 1'b0, 0, 0, events);
              count++;
            end
          end
        end
      end
      for (int a = 0; a < PORTS; a++) begin
        int x;
        int y;
        int outputs [2];
        x = pair_output(a, 26);
        y = pair_output(a, 27);
        outputs[0] = x;
        outputs[1] = y;
        fill_adaptive(x);
        fill_adaptive(y);
        while (withheld_total(x) < 3 * BUFFER_FLITS || withheld_total(y) < 3 * BUFFER_FLITS) tick();
        wait_drained("outputs filled", 1000, 1'b1);
        for (int va = 0; va < ESCAPE_VC; va++) begin
          for (int vb = 0; vb < ESCAPE_VC; vb++) begin
            if (vb == va) continue;
            for (int offset = -1; offset <= 1; offset++) begin
              int c;
              c = count % 3;
              flow_pair((37 * count + 3) % FIRST_CONFIG_FLOW, a, va, 26, a, vb, 27, 1'b1, c, offset, events);
              count++;

              // the credit that the protocol error left unused is held again by a filler
              foreach (outputs[k]) begin
                if (withheld[outputs[k]][c] < BUFFER_FLITS) begin
                  int id;
                  withhold_left[outputs[k]] = BUFFER_FLITS - withheld[outputs[k]][c];
                  id = data_packet((outputs[k] + 1) % PORTS, c, outputs[k], 1);
                  pkts[id].expect_outputs = output_bit(outputs[k], c);
                  while (withheld[outputs[k]][c] < BUFFER_FLITS) tick();
                end
                withhold_left[outputs[k]] = 0;
              end
              wait_drained("output refilled", 400, 1'b1);
            end
          end
        end
        release_withheld(x);
        release_withheld(y);
        withhold_vc_cap[x] = 24;
        withhold_vc_cap[y] = 24;
        wait_drained("two VCs of one input", 1000);
      end
    endtask

    task flow_sweep();
      for (int i = 0; i < PORTS; i++)
        write_entry(i, 1'b0, 26, 1'b1, 6'((1 << ((i + 1) % PORTS)) | (1 << ((i + 2) % PORTS))), 3'((i + 3) % PORTS));
      wait_config_idle();
      for (int f = 0; f < FLOWS; f++) begin
        sweep_flow(f, 1'b0);
        sweep_flow(f, 1'b1);
      end
      expect_status("after the flow table sweep", 6'b000000, 4'b0000, 1'b0);
    endtask

    task test_flow_order();
      int id;
      int first;
      int blocked;
      int escaped;
      int pinned_vc;
      int base;
      start_router();
      set_receivers(0, 4, 150, 300);

      // four flows at once, each on one VC of its input, with heads on VC 3 of the same flow IDs and slow releases
      for (int k = 0; k < 4; k++) begin
        void'(data_packet(HOST, 0, 20, 1 + k, 90));
        void'(data_packet(HOST, ESCAPE_VC, 20, 1 + k % 2, 90));
        void'(data_packet(1, 1, 20, 1 + (k + 2) % 4, 91));
        void'(data_packet(1, ESCAPE_VC, 20, 2, 91));
        void'(data_packet(0, 2, 18, 2 + k % 3, 92));
        void'(data_packet(0, ESCAPE_VC, 18, 1, 92));
        void'(data_packet(5, k % 3, 21, 1 + k % 2, 93 + k % 3));
        void'(data_packet(5, ESCAPE_VC, 21, 3, 93));
      end
      background(20, 6'b001111, 0, 0);
      tick(600);
      gen_on = 1'b0;
      wait_drained("four flows with heads on VC 3", 6000);
      expect_status("four flows with heads on VC 3", 6'b000000, 4'b0000, 1'b0);

      // one destination from three inputs whose tables point to different ports, a flow for each input
      write_entry(0, 1'b0, 26, 1'b1, 6'b000010, 3'd1);
      write_entry(3, 1'b0, 26, 1'b1, 6'b000100, 3'd2);
      write_entry(5, 1'b0, 26, 1'b1, 6'b001000, 3'd3);
      wait_config_idle();
      for (int k = 0; k < 5; k++) begin
        id = data_packet(0, 0, 26, 1 + k, 98);
        pkts[id].expect_outputs = adaptive_outputs(6'b000010);
        id = data_packet(3, 1, 26, 2 + k, 99);
        pkts[id].expect_outputs = adaptive_outputs(6'b000100);
        id = data_packet(5, 2, 26, 3, 100);
        pkts[id].expect_outputs = adaptive_outputs(6'b001000);
        void'(data_packet(0, 0, 2, 2, 101));
        void'(data_packet(3, 1, 2, 3, 102));
      end
      wait_drained("one destination from three inputs", 6000);

      // a pinned VC without credits: each later head takes the escape port after PIN_WAIT, released at once, and the
      // pin stays, so the next head waits PIN_WAIT as well
      set_receivers(0, 0, 400, 400);
      write_register(OP_PIN_WAIT, 40);
      write_entry(0, 1'b0, 27, 1'b1, 6'b001000, 3'd1);
      wait_config_idle();
      withhold_vc_cap[3] = BUFFER_FLITS;
      withhold_left[3] = 4 * BUFFER_FLITS;
      for (int k = 0; k < 4; k++) first = data_packet(0, 0, 27, (k < 3) ? 9 : 5, 94);
      while (withheld_total(3) < BUFFER_FLITS) tick();
      tick(10);
      base = router_rel[0][94];
      blocked = data_packet(0, 0, 27, 3, 94);
      pkts[blocked].expect_outputs = output_bit(1, ESCAPE_VC);
      escaped = data_packet(0, 0, 27, 2, 94);
      pkts[escaped].expect_outputs = output_bit(1, ESCAPE_VC);
      wait_delivered(blocked, 500);
      wait_delivered(escaped, 500);
      if (pkts[blocked].tx_cycle - pkts[blocked].rx_cycle < 40 || pkts[escaped].tx_cycle - pkts[blocked].tx_cycle < 40)
        fail($sformatf("heads of flow 94 left %0d and %0d cycles after the previous one could have, before PIN_WAIT of 40",
                       pkts[blocked].tx_cycle - pkts[blocked].rx_cycle, pkts[escaped].tx_cycle - pkts[blocked].tx_cycle));
      tick(10);
      expect_count("two PIN_WAIT escapes of flow 94 with four packets pinned", 0, 94, base + 2);
      expect_status("after two PIN_WAIT escapes", 6'b000000, 4'b0000, 1'b0);
      release_withheld(3);
      write_register(OP_PIN_WAIT, 65535);
      wait_drained("PIN_WAIT escapes", 4000);

      // a pinned VC with 4 free slots holds a five-flit head until one more is freed, without an event
      set_receivers(0, 0, 0, 0);
      write_register(OP_PIN_WAIT, 300);
      write_entry(1, 1'b0, 29, 1'b1, 6'b001000, 3'd2);
      wait_config_idle();
      hold_release[3] = 1'b1;
      withhold_vc_cap[3] = BUFFER_FLITS;
      withhold_left[3] = 4 * BUFFER_FLITS;
      for (int k = 0; k < 4; k++) first = data_packet(1, 0, 29, (k < 3) ? 9 : 1, 103);
      wait_delivered(first, 400);
      tick(10);
      pinned_vc = pkts[first].out_vc;
      if (pkts[first].out_port != 3 || withheld[3][pinned_vc] != 28)
        fail($sformatf("flow 103 left on %s/vc%0d with %0d flits held there, expected link3 and 28", port_name(pkts[first].out_port),
                       pinned_vc, withheld[3][pinned_vc]));
      id = data_packet(1, 0, 29, 5, 103);
      pkts[id].expect_outputs = output_bit(3, pinned_vc);
      expect_credit_wait(id, 3, pinned_vc, 1);

      // one free slot is enough for a single-flit head, and none holds it
      tick(10);
      return_withheld(3, pinned_vc, 1);
      tick(4);
      id = data_packet(1, 0, 29, 1, 103);
      pkts[id].expect_outputs = output_bit(3, pinned_vc);
      wait_delivered(id, 40);
      tick(10);
      id = data_packet(1, 0, 29, 1, 103);
      pkts[id].expect_outputs = output_bit(3, pinned_vc);
      expect_credit_wait(id, 3, pinned_vc, 1);
      expect_status("heads held for whole-packet credits", 6'b000000, 4'b0000, 1'b0);
      hold_release[3] = 1'b0;
      release_withheld(3);
      write_register(OP_PIN_WAIT, 65535);
      wait_drained("whole-packet credits", 4000);

      // heads on VC 3 of a pinned flow, from its input and from another, leave on their escape port without an event
      // or a release, and the next head from VCs 0 to 2 still follows the pin
      write_entry(0, 1'b1, 28, 1'b1, 6'b100000, 3'd0);
      wait_config_idle();
      hold_release[MEMORY] = 1'b1;
      hold_release[0] = 1'b1;
      base = router_rel[2][95];
      first = data_packet(2, 0, 28, 4, 95);
      pkts[first].expect_outputs = adaptive_outputs(6'b100000);
      wait_delivered(first);
      id = data_packet(2, ESCAPE_VC, 28, 2, 95);
      pkts[id].expect_outputs = output_bit(0, ESCAPE_VC);
      wait_delivered(id, 40);
      id = create_packet(3, ESCAPE_VC, 28, 95, 1, 1'b0, -1, 1'b1);
      pkts[id].expect_outputs = output_bit(0, ESCAPE_VC);
      wait_delivered(id, 40);
      id = data_packet(2, 0, 28, 3, 95);
      pkts[id].expect_outputs = output_bit(MEMORY, pkts[first].out_vc);
      wait_delivered(id);
      tick(20);
      expect_count("flow 95 pinned with its releases held, after heads on VC 3", 2, 95, base);
      expect_count("flow 95, heads on VC 3 from link3", 3, 95, 0);
      expect_status("after heads on VC 3 of a pinned flow", 6'b000000, 4'b0000, 1'b0);
      hold_release[MEMORY] = 1'b0;
      hold_release[0] = 1'b0;
      wait_drained("heads on VC 3 of a pinned flow", 4000);
      expect_count("flow 95 after its releases", 2, 95, base + 2);

      // the pin decides ahead of a changed entry and an invalid entry
      hold_release[2] = 1'b1;
      first = data_packet(1, 0, 2, 2, 96);
      pkts[first].expect_outputs = adaptive_outputs(6'b000100);
      wait_delivered(first);
      write_entry(1, 1'b0, 2, 1'b1, 6'b100000, 3'd5);
      wait_config_idle();
      id = data_packet(1, 0, 2, 3, 96);
      pkts[id].expect_outputs = output_bit(pkts[first].out_port, pkts[first].out_vc);
      wait_delivered(id);
      write_entry(1, 1'b0, 2, 1'b0, 6'b000100, 3'd2);
      wait_config_idle();
      id = data_packet(1, 0, 2, 1, 96);
      pkts[id].expect_outputs = output_bit(pkts[first].out_port, pkts[first].out_vc);
      wait_delivered(id);
      hold_release[2] = 1'b0;
      write_entry(1, 1'b0, 2, 1'b1, 6'b000100, 3'd2);
      wait_drained("pin ahead of the entry", 4000);

      pinned_room_sweep();
      limit_sweep();
      escape_limit();
      release_decode();
      group_grants();

      set_receivers(0, 3, 20, 120);
      background(30, '1);
      tick(1500);
      gen_on = 1'b0;
      wait_drained("background", 6000);

      // heads of one flow at once and every entry of the flow table, after the random traffic because both set
      // flow_error
      set_receivers(0, 0, 0, 0);
      flow_pair_grants();
      flow_sweep();
      finish_run();
    endtask

    // a write of entry e accepted at one edge and heads to e from five inputs accepted together, offset cycles later.
    // Each head takes the entry's one candidate, so its output shows which version its lookup read.
    task race_entry(int entry, int offset, output logic [PORTS-1:0] took_new, output longint gap);
      int write;
      int ids [PORTS];
      int old_port;
      int new_port;
      old_port = entry % PORTS;
      new_port = (entry + 1) % PORTS;
      write_entry(0, 1'b1, entry, 1'b1, 6'(1 << old_port), 3'(old_port));
      wait_config_idle();
      tick(4);
      if (offset < 0) begin
        for (int i = 0; i < PORTS; i++) if (i != HOST) ids[i] = data_packet(i, 0, entry, 1);
        tick(-offset);
      end
      send_config(write, entry_fields(0, 1'b1, entry, 1'b1, 6'(1 << new_port), 3'(new_port)), 0);
      if (offset >= 0) begin
        tick(offset);
        for (int i = 0; i < PORTS; i++) if (i != HOST) ids[i] = data_packet(i, 0, entry, 1);
      end
      took_new = '0;
      for (int i = 0; i < PORTS; i++) begin
        if (i == HOST) continue;
        wait_delivered(ids[i], 60);
        took_new[i] = (pkts[ids[i]].out_port == new_port);
      end
      gap = pkts[ids[0]].rx_cycle - pkts[write].rx_cycle;
      for (int i = 0; i < PORTS; i++) begin
        if (i != HOST && pkts[ids[i]].rx_cycle != pkts[ids[0]].rx_cycle)
          fail($sformatf("race heads of entry %0d taken at cycles %0d and %0d", entry, pkts[ids[0]].rx_cycle,
                         pkts[ids[i]].rx_cycle));
      end
      wait_drained("entry race", 400);
    endtask

    // lookups of one cycle read one version of an entry, on every input and for every entry, and a lookup
    // reads the new version from one fixed number of cycles after the write's transfer
    task entry_races();
      longint boundary;
      boundary = NEVER;
      for (int entry = 0; entry < DEST_ENTRIES; entry++) begin
        logic [PORTS-1:0] took_new;
        longint gap;
        bit seen_new;
        seen_new = 1'b0;
        for (int offset = -2; offset <= 4; offset++) begin
          race_entry(entry, offset, took_new, gap);
          if (took_new != '0 && took_new != 6'b101111)
            fail($sformatf("lookups of entry %0d in one cycle, %0d cycles after the write, read different versions (new on inputs %b)",
                           entry, gap, took_new));
          if (took_new == 6'b101111 && !seen_new) begin
            seen_new = 1'b1;
            $display("entry %0d: lookups read the new version from %0d cycles after the write", entry, gap);
            if (boundary == NEVER) boundary = gap;
            else if (gap != boundary)
              fail($sformatf("entry %0d read new from %0d cycles after its write, entry 0 from %0d", entry, gap,
                             boundary));
          end else if (took_new == '0 && seen_new) begin
            fail($sformatf("entry %0d read the old version %0d cycles after its write, after the new one", entry, gap));
          end
        end
        if (!seen_new) fail($sformatf("entry %0d never read its new version", entry));
      end
      program_tables();
      wait_config_idle();
    endtask

    task test_config();
      int id;
      set_receivers(0, 3, 0, 20);
      start_router();
      background(35, '1, 0, 5);
      tick(300);

      // a whole table on one host VC while traffic runs
      for (int d = 0; d < DEST_ENTRIES; d++)
        write_entry(3, 1'b0, d, (d % 7) != 6, 6'((1 << ((d + 1) % 6)) | (1 << (d % 6))), 3'((d + 2) % 6), 2);
      tick(400);

      // writes to one entry on two VCs may execute in either order, so the table write ends before the race below
      wait_config_idle();

      // writes that must change nothing
      write_entry(7, 1'b0, 10, 1'b1, 6'b001000, 3'd3, 1);
      write_entry(0, 1'b1, DEST_ENTRIES, 1'b1, 6'b000010, 3'd1, 1);
      write_entry(0, 1'b1, DEST_ENTRIES + 40, 1'b1, 6'b100000, 3'd5, 0);

      // a write racing lookups of the same entry
      for (int k = 0; k < 6; k++) begin
        write_entry(0, 1'b1, 30, 1'b1, 6'(1 << k), 3'((k + 1) % 6), 1);
        for (int src = 0; src < PORTS; src++) void'(data_packet(src, 0, 30, 1));
        tick(7);
      end
      tick(300);

      // long packet, unknown opcodes, zero operands, and a disabled port
      write_register(OP_PIN_WAIT, 30000, 1, 4);
      write_register(0, 17, 0);
      write_register(9, 17, 2);
      wait_config_idle();
      expect_status("long packet and unknown opcodes", 6'b000000, 4'b0000, 1'b0);

      // PIN_WAIT of one cycle would time out ordinary pinned heads, so traffic stops for it
      gen_on = 1'b0;
      wait_drained("before zero operands", 6000);

      // destinations at and beyond the table size leave on host VC 3, after the writes above
      for (int src = 0; src < PORTS; src++) begin
        id = data_packet(src, src % 3, DEST_ENTRIES + 8 * (src % 2), 2);
        pkts[id].expect_outputs = output_bit(HOST, ESCAPE_VC);
      end
      wait_drained("beyond the table", 2000);
      write_register(OP_INTERVAL, 0, 0);
      write_register(OP_PIN_WAIT, 0, 1);
      wait_config_idle();
      expect_status("zero operands", 6'b000000, 4'b0000, 1'b0);
      write_register(OP_PIN_WAIT, 65535, 2);
      write_register(OP_INTERVAL, 8);
      wait_config_idle();
      background(35, '1, 0, 5);
      write_register(OP_ENABLES, 'b111101);
      tick(400);

      // a packet cut off at the disabled port can hold its output VC, and a data packet waiting for that VC on a host
      // VC would hold back a write behind it, so link 1 is enabled again on host VC 3, which carries no data here
      write_register(OP_ENABLES, 'b101111, ESCAPE_VC);
      tick(200);
      write_register(OP_ENABLES, 'b111111);
      tick(300);
      expect_status("status read on VC 3", 6'b000000, 4'b0000, 1'b0, ESCAPE_VC);
      gen_on = 1'b0;
      wait_drained("before the entry races", 6000);

      // writes racing lookups, cycle by cycle
      set_receivers(0, 0, 0, 0);
      entry_races();
      finish_run();
    endtask

    task test_core_reset();
      status_t s;
      int first;
      int probe;
      int id;
      logic [PORTS-1:0] offered;
      start_router();
      write_register(OP_INTERVAL, 5);
      write_register(OP_PIN_WAIT, 40000);
      write_register(11, 0);
      wait_config_idle();
      expect_status("before the reset");
      set_receivers(0, 8, 0, 50);
      background(70, '1);
      tick(1500);

      // assert the core reset between two edges while flits move
      @(posedge bus.clk);
      #(period_ns * 0.37);
      offered = drive_rx_valid;
      bus.rst_n = 1'b0;
      #0.02;
      check_quiet_outputs("just after rst_n fell");
      if (offered == '0) fail("no flit was offered when rst_n fell");
      gen_on = 1'b0;
      tick(6);
      #(period_ns * 0.29);
      bus.rst_n = 1'b1;

      // partners leave reset at the next edge and offer at once, the host's receiver with its congested state set
      receiver_congested[HOST] = 1'b1;
      first = data_packet(HOST, 0, 3, 2);
      pkts[first].expect_outputs = output_bit(HOST, ESCAPE_VC);
      probe = data_packet(1, 0, 3, 1);
      read_status(s);
      if (pkts[first].rx_cycle != reset_release_cycle + 2)
        fail($sformatf("first host flit after reset taken at cycle %0d, expected %0d", pkts[first].rx_cycle,
                       reset_release_cycle + 2));
      check_status(s, "after the reset");
      if (pkts[probe].state != QUEUED) fail("link1 took a flit before it was enabled");

      // the first interval after the reset lasts the default 8 ticks, 560 to 640 ns from the release, so the host's
      // state, set since its first credit, raises the host group's remote flag only after that
      while (cycle < reset_release_cycle + 320) tick();
      send_config(id, register_fields(OP_STATUS, 0), 1);
      while (!pkts[id].response_seen) tick();
      if (pkts[id].rx_cycle > reset_release_cycle + 400)
        fail($sformatf("status read taken %0d cycles after the reset, not within 400", pkts[id].rx_cycle - reset_release_cycle));
      check_status(decode_status(pkts[id].response), "within the first interval after the reset");
      while (cycle < reset_release_cycle + 800) tick();
      expect_status("after the first interval", 6'b000000, 4'b0100);
      receiver_congested[HOST] = 1'b0;
      program_tables();
      write_register(OP_PIN_WAIT, 65535);
      write_register(OP_ENABLES, 'b111111);
      wait_config_idle();
      background(50, '1);
      tick(1500);
      gen_on = 1'b0;
      finish_run();
    endtask

    task test_ref_reset();
      int id;
      int interval_wait;
      real ref_edge;
      start_router();
      set_receivers(0, 2, 0, 20);
      write_register(OP_INTERVAL, 2);
      wait_config_idle();
      interval_wait = 3 * int'(2 * 80.0 / period_ns) + 20;
      receiver_congested[2] = 1'b1;
      receiver_congested[3] = 1'b1;
      background(40, 6'b101111, 0, 0);
      tick(interval_wait);
      expect_status("east receivers congested", 6'b000000, 4'b0010);

      // reference reset in mid-traffic: the flags hold
      #(period_ns * 0.41);
      bus.ref_rst_n = 1'b0;
      receiver_congested[2] = 1'b0;
      receiver_congested[3] = 1'b0;
      tick(3 * interval_wait);
      expect_status("during the reference reset", 6'b000000, 4'b0010);

      // a status read in the first core cycle after the reference domain leaves reset
      sender_pause[HOST] = 1'b1;
      send_config(id, register_fields(OP_STATUS, 0), 0);
      #(0.77);
      bus.ref_rst_n = 1'b1;
      @(posedge bus.ref_clk);
      ref_edge = $realtime + 10.0;
      #(10.0 - 1.5 * period_ns);
      @(negedge bus.clk);
      sender_pause[HOST] = 1'b0;
      while (!pkts[id].response_seen) tick();
      $display("status read taken %0.3f ns after the reference domain left reset", pkts[id].rx_time - ref_edge);
      if (pkts[id].rx_time <= ref_edge || pkts[id].rx_time > ref_edge + period_ns)
        fail($sformatf("status read taken at %0.3f ns, not in the first core cycle after %0.3f ns", pkts[id].rx_time,
                       ref_edge));
      check_status(decode_status(pkts[id].response), "first cycle after the reference reset", 6'b000000, 4'b0010);
      tick(interval_wait);
      expect_status("intervals resumed", 6'b000000, 4'b0000);

      // a stopped reference clock holds the flags too
      receiver_congested[2] = 1'b1;
      receiver_congested[3] = 1'b1;
      tick(interval_wait);
      expect_status("east receivers congested again", 6'b000000, 4'b0010);
      ref_clk_running = 1'b0;
      receiver_congested[2] = 1'b0;
      receiver_congested[3] = 1'b0;
      tick(2 * interval_wait);
      expect_status("reference clock stopped", 6'b000000, 4'b0010);
      ref_clk_running = 1'b1;
      tick(interval_wait);
      expect_status("reference clock running", 6'b000000, 4'b0000);

      gen_on = 1'b0;
      finish_run();
    endtask

    task test_ready_toggle();
      int drop_lengths [6] = '{1, 2, 3, 4, 6, 9};
      longint start;
      longint stream_flits;
      start_router();

      set_receivers(0, 6, 0, 30, 35);
      background(60, '1);
      tick(5000);
      gen_on = 1'b0;
      wait_drained("ready toggle", 20000);
      for (int p = 0; p < PORTS; p++) begin
        $display("%s: %0d cycles with tx_ready low in mid-packet", port_name(p), midpacket_stalls[p]);
        if (midpacket_stalls[p] < 20) fail($sformatf("%s saw only %0d mid-packet stalls", port_name(p),
                                                     midpacket_stalls[p]));
      end

      // five inputs stream five- and nine-flit packets back to back to the memory port, and each drop of ready lands
      // after one to four transfers in a row, so that the switch stages behind the output register are full
      set_receivers(0, 0, 0, 0);
      midpacket_stalls[MEMORY] = 0;
      for (int round = 0; round < 12; round++) begin
        foreach (drop_lengths[k]) drop_plan[MEMORY].push_back(drop_lengths[k]);
      end
      for (int k = 0; k < 24; k++) begin
        for (int src = 0; src < MEMORY; src++) void'(data_packet(src, k % 3, MEMORY + 6 * (k % 3), (k % 2 == 0) ? 9 : 5));
      end
      start = cycle;
      stream_flits = total_flits;
      while (drop_plan[MEMORY].size() > 0 || drop_landing[MEMORY] > 0) begin
        if (cycle - start > 3000) begin
          fail($sformatf("%0d drops of mem_tx_ready left when the stream ended", drop_plan[MEMORY].size()));
          drop_plan[MEMORY].delete();
        end
        tick();
      end
      $display("mem: %0d flits in %0d cycles with %0d drops of ready, %0d cycles low in mid-packet",
               total_flits - stream_flits, cycle - start, 12 * 6, midpacket_stalls[MEMORY]);
      foreach (drop_lengths[k]) begin
        int length;
        length = drop_lengths[k];
        $display("mem: %0d drops of length %0d landed on a valid flit", streaming_drops[MEMORY][length], length);
        if (streaming_drops[MEMORY][length] != 12)
          fail($sformatf("%0d drops of mem_tx_ready of length %0d landed on a valid flit, expected 12",
                         streaming_drops[MEMORY][length], length));
      end
      if (midpacket_stalls[MEMORY] < 100)
        fail($sformatf("mem saw only %0d mid-packet stall cycles in the stream", midpacket_stalls[MEMORY]));
      wait_drained("stream to mem", 6000);
      finish_run();
    endtask

    task test_protocol_errors();
      int id;
      int first;
      int base;
      pending_t bad;
      logic [127:0] fields;
      start_router();
      set_receivers(0, 2, 0, 10);
      expect_status("clean start");
      background(25, 6'b001111);

      // releases of flows with nothing in flight
      bad.packet = '1;
      bad.value = 32'd100;
      bad.due = 64'(cycle);
      release_pend[2].push_back(bad);
      bad.value = 32'd101;
      release_pend[MEMORY].push_back(bad);
      exp_release_error = 1'b1;
      tick(100);
      expect_status("release error", 6'b000000, 4'b0000, 1'b0);

      // a release from an output on which the flow has nothing in flight is ignored, and the flow's own releases
      // still count
      hold_flow[104] = 1'b1;
      base = router_rel[MEMORY][104];
      first = data_packet(MEMORY, 1, 2, 2, 104);
      pkts[first].expect_outputs = adaptive_outputs(6'b000100);
      wait_delivered(first);
      bad.value = 32'd104;
      bad.due = 64'(cycle);
      release_pend[3].push_back(bad);
      tick(20);
      expect_count("flow 104 in flight on link2, after a release from link3", MEMORY, 104, base);
      hold_flow[104] = 1'b0;
      wait_count(MEMORY, 104, base + 1, 40);
      expect_count("flow 104 after its own release", MEMORY, 104, base + 1);

      // length 0 is one flit
      for (int k = 0; k < 4; k++) begin
        id = create_packet(k, 0, 2 + k, standard_flow(k, 2 + k, 0), 1, 1'b0, 0);
        wait_delivered(id);
      end

      // a configuration packet of length 0 is one flit and sets no length error
      send_config(id, register_fields(OP_PIN_WAIT, 60000), 0, 1, 0);
      wait_config_idle();

      // configuration packets on a link are data
      fields = register_fields(OP_ENABLES, 0);
      id = create_packet(0, 1, 3, standard_flow(0, 3, 1), 1, 1'b1);
      flits[id][0][63:19] = fields[63:19];
      fields = entry_fields(0, 1'b1, 3, 1'b1, 6'b000001, 3'd0);
      id = create_packet(2, 0, 9, standard_flow(2, 9, 0), 2, 1'b1);
      flits[id][0][63:19] = fields[63:19];
      tick(100);
      expect_status("configuration on a link", 6'b000000, 4'b0000, 1'b0);

      // the other sticky bits stay set
      write_register(0, 0, 1);
      write_register(OP_PIN_WAIT, 61000, 2, 3);
      tick(400);
      expect_status("all sticky bits", 6'b000000, 4'b0000, 1'b0, ESCAPE_VC);
      tick(400);
      gen_on = 1'b0;
      finish_run();
    endtask

    // a pinned flow whose VC has no credits: its later heads take the escape port after PIN_WAIT one by one, each
    // released at once on its own input, while the pin stays. A packet of the flow that comes back on VC 3 passes
    // untracked, and the pinned packets' releases come back only through the table.
    task test_release_return_path();
      int first;
      int other;
      int escaped [2];
      int returned;
      int probe;
      start_router();
      set_receivers(0, 0, 0, 0);
      write_entry(0, 1'b1, 10, 1'b1, 6'b000100, 3'd0);
      write_register(OP_PIN_WAIT, 16);
      wait_config_idle();

      withhold_vc_cap[2] = BUFFER_FLITS;
      withhold_left[2] = 4 * BUFFER_FLITS;
      hold_release[2] = 1'b1;
      hold_release[0] = 1'b1;
      for (int k = 0; k < BUFFER_FLITS; k++) begin
        int id;
        id = data_packet(HOST, 0, 10, 1, 5);
        pkts[id].expect_outputs = adaptive_outputs(6'b000100);
        if (k == 0) first = id;
      end
      while (withheld_total(2) < BUFFER_FLITS) tick();
      for (int k = 1; k < BUFFER_FLITS; k++) begin
        if (pkts[first + k].out_vc != pkts[first].out_vc)
          fail($sformatf("flow 5 left link2 on vc%0d and vc%0d", pkts[first].out_vc, pkts[first + k].out_vc));
      end

      // an unpinned head must take a link2 VC that still holds a credit, not the empty one
      other = data_packet(1, 0, 10, 2, 6);
      pkts[other].expect_outputs = adaptive_outputs(6'b000100) & ~output_bit(2, pkts[first].out_vc);
      wait_delivered(other, 40);

      // two heads escape to link0 after PIN_WAIT each, and each is released at once, not the 32 on link2
      for (int k = 0; k < 2; k++) begin
        escaped[k] = data_packet(HOST, 0, 10, 1, 5);
        pkts[escaped[k]].expect_outputs = output_bit(0, ESCAPE_VC);
      end
      wait_delivered(escaped[1], 300);
      if (pkts[escaped[0]].tx_cycle - pkts[escaped[0]].rx_cycle < 16 || pkts[escaped[1]].tx_cycle - pkts[escaped[0]].tx_cycle < 16)
        fail($sformatf("heads of flow 5 escaped %0d and %0d cycles after they could first request, before PIN_WAIT of 16",
                       pkts[escaped[0]].tx_cycle - pkts[escaped[0]].rx_cycle, pkts[escaped[1]].tx_cycle - pkts[escaped[0]].tx_cycle));
      wait_count(HOST, 5, 2, 40);
      expect_count("flow 5 after two escapes with 32 packets pinned on link2", HOST, 5, 2);
      expect_count("flow 5 after two escapes", 2, 5, 0);

      // the first packet comes back on link2 VC 3 and leaves on link0 VC 3 at once, without waiting on the table
      returned = returning_packet(2, ESCAPE_VC, first);
      pkts[returned].expect_outputs = output_bit(0, ESCAPE_VC);
      wait_delivered(returned, 40);
      hold_release[0] = 1'b0;
      tick(20);
      expect_count("flow 5 after its return on VC 3", HOST, 5, 2);
      expect_count("flow 5 after its return on VC 3", 2, 5, 0);
      expect_status("after the return pass", 6'b000000, 4'b0000, 1'b0);

      // link2's releases are owed to the host, and nothing ever goes to link2
      hold_release[2] = 1'b0;
      release_withheld(2);
      wait_drained("release return path", 3000);
      expect_count("flow 5 after link2's releases", HOST, 5, BUFFER_FLITS + 2);
      expect_count("flow 5 after link2's releases", 2, 5, 0);
      expect_status("after link2's releases", 6'b000000, 4'b0000, 1'b0);

      // with nothing left in flight, flow 5 is no longer pinned and takes its entry's port again
      probe = data_packet(HOST, 0, 10, 1, 5);
      pkts[probe].expect_outputs = adaptive_outputs(6'b000100);
      wait_delivered(probe, 100);
      wait_drained("release return path, probe", 1000);
      expect_count("flow 5 at the end", HOST, 5, BUFFER_FLITS + 3);
      expect_count("flow 5 at the end", 2, 5, 0);
      finish_run();
    endtask

    // two heads of one flow on two VCs of one input, one cycle apart: one is tracked and takes the entry, and the
    // other finds it live for another VC and leaves on its escape port as a protocol error
    task test_pin_after_late_grant();
      int first;
      int second;
      int tracked;
      int error;
      start_router();
      set_receivers(0, 0, 0, 0);
      write_entry(0, 1'b1, 12, 1'b1, 6'b001100, 3'd0);
      wait_config_idle();
      for (int round = 0; round < 4; round++) begin
        int src;
        int flow;
        src = (round % 2 == 0) ? HOST : 1;
        flow = 7 + round;
        hold_release[2] = 1'b1;
        hold_release[3] = 1'b1;
        sender_rr[src] = 0;
        first = data_packet(src, 1, 12, 1, flow);
        second = create_packet(src, 0, 12, flow, 1, 1'b0, -1, 1'b1);
        pkts[first].error_possible = 1'b1;
        pkts[second].error_possible = 1'b1;
        pkts[first].expect_outputs = adaptive_outputs(6'b001100) | output_bit(0, ESCAPE_VC);
        pkts[second].expect_outputs = adaptive_outputs(6'b001100) | output_bit(0, ESCAPE_VC);
        wait_delivered(first, 300);
        wait_delivered(second, 300);
        if (pkts[second].rx_cycle != pkts[first].rx_cycle + 1)
          fail($sformatf("heads of flow %0d taken at cycles %0d and %0d, not one cycle apart", flow,
                         pkts[first].rx_cycle, pkts[second].rx_cycle));
        tracked = (pkts[first].out_vc != ESCAPE_VC) ? first : second;
        error = (tracked == first) ? second : first;
        if (pkts[tracked].out_vc == ESCAPE_VC || pkts[error].out_vc != ESCAPE_VC)
          fail($sformatf("heads of flow %0d on vc1 and vc0 of %s left on %s/vc%0d and %s/vc%0d, expected one tracked and one on link0/vc3",
                         flow, port_name(src), port_name(pkts[first].out_port), pkts[first].out_vc,
                         port_name(pkts[second].out_port), pkts[second].out_vc));
        wait_count(src, flow, 1, 20);
        expect_count($sformatf("flow %0d with one head tracked and one protocol error", flow), src, flow, 1);
        hold_release[2] = 1'b0;
        hold_release[3] = 1'b0;
        wait_drained("two heads of one flow", 2000);
        expect_count($sformatf("flow %0d after the release", flow), src, flow, 2);
      end
      expect_status("after four protocol errors of one input", 6'b000000, 4'b0000, 1'b0);
      finish_run();
    endtask

    // a status read on each host VC, followed at once by data on its flow ID. The response leaves on VC 3 and writes
    // nothing in the table, so the data follow their own entry, the request is released once at execution and the
    // response never.
    task test_status_untracked();
      int request;
      int flow;
      int ids [2];
      int id;
      int released;
      int base;
      pending_t bad;
      start_router();
      set_receivers(0, 0, 0, 0);
      for (int v = 0; v < VCS; v++) begin
        int data_vc;
        wait_config_idle();
        send_config(request, register_fields(OP_STATUS, 0), v);
        flow = pkts[request].flow;
        base = router_rel[HOST][flow];
        lent[flow] = 1'b1;
        hold_flow[flow] = 1'b1;
        data_vc = (v == ESCAPE_VC) ? 0 : v;
        for (int k = 0; k < 2; k++) begin
          ids[k] = create_packet(HOST, data_vc, 20, flow, 1 + 2 * k, 1'b0);
          pkts[ids[k]].expect_outputs = adaptive_outputs(6'b100100);
        end
        wait_delivered(ids[1], 200);
        while (!pkts[request].response_seen) tick();
        tick(4);
        released = base + ((v == ESCAPE_VC) ? 0 : 1);
        expect_count($sformatf("status read on host vc%0d, with two data packets of its flow held", v), HOST, flow,
                     released);
        if (pkts[request].out_vc != ESCAPE_VC)
          fail($sformatf("status response to a read on host vc%0d left on vc%0d", v, pkts[request].out_vc));
        hold_flow[flow] = 1'b0;
        wait_drained("status read and data of its flow", 400);
        expect_count($sformatf("status read on host vc%0d and two data packets of its flow", v), HOST, flow,
                     released + 2);
        return_flow(flow);
      end

      // the entry of the read's flow stays free, so a head of another input right after the read is tracked
      wait_config_idle();
      send_config(request, register_fields(OP_STATUS, 0), 1);
      flow = pkts[request].flow;
      base = router_rel[HOST][flow];
      lent[flow] = 1'b1;
      id = create_packet(1, 0, 20, flow, 2, 1'b0);
      pkts[id].expect_outputs = adaptive_outputs(6'b100100);
      wait_delivered(id, 200);
      wait_drained("status read and a link head of its flow", 400);
      expect_count("status read on host vc1", HOST, flow, base + 1);
      expect_count("link1 head of the read's flow", 1, flow, 1);
      return_flow(flow);
      expect_status("after status reads followed by data of their flows", 6'b000000, 4'b0000, 1'b0);

      // a host that releases the response makes a release error, since its flow has nothing in flight
      bad.packet = '1;
      bad.value = 32'(pkts[last_status].flow);
      bad.due = 64'(cycle);
      release_pend[HOST].push_back(bad);
      exp_release_error = 1'b1;
      tick(20);
      expect_status("after a release of a status response", 6'b000000, 4'b0000, 1'b0);
      held_status_reads();
      lost_status_reads();
      finish_run();
    endtask

    // a status read of a given length on a host VC, with VC 3 of the host output full and its credits held or with
    // room at once, and a data packet queued behind it on the same VC
    task held_status_read(int vc, int flit_count, bit held);
      int request;
      int flow;
      int data;
      int later;
      int base;
      int released;
      bit length_error_before;
      longint credit_cycle;
      longint start;
      string label;
      status_t s;
      label = $sformatf("status read of %0d flits on host vc%0d", flit_count, vc);
      if (held) label = {label, ", host vc3 without credits"};
      else label = {label, ", host vc3 free"};
      if (held) fill_escape(HOST, BUFFER_FLITS);
      length_error_before = exp_length_error;
      send_config(request, register_fields(OP_STATUS, 0), vc, flit_count);
      flow = pkts[request].flow;
      base = router_rel[HOST][flow];
      released = base + ((vc == ESCAPE_VC) ? 0 : 1);
      data = data_packet(HOST, vc, 20, 2);
      pkts[data].expect_outputs = (vc == ESCAPE_VC) ? output_bit(2, ESCAPE_VC) : adaptive_outputs(6'b100100);

      // the read executes at the front of its VC, so its release comes while the response waits, and the request's
      // credit and the packet behind it stay in the router until the response crosses the switch
      if (held) begin
        tick(50);
        if (pkts[request].response_seen) fail({label, ": the response left without a credit"});
        expect_count({label, ", response waiting"}, HOST, flow, released);
        if (pkts[data].state != IN_ROUTER)
          fail($sformatf("%s: %s is %s while the response waits, ahead of it on its VC", label, packet_text(data),
                         pkts[data].state.name()));
        if (router_holds[HOST][vc] < 1 + pkts[data].flits)
          fail($sformatf("%s: %0d credits of host vc%0d outstanding while the response waits, at least %0d expected",
                         label, router_holds[HOST][vc], vc, 1 + pkts[data].flits));
        return_withheld(HOST, ESCAPE_VC, 1);
        tick();
        credit_cycle = last_credit_cycle[HOST];
      end

      start = cycle;
      while (!pkts[request].response_seen) begin
        if (cycle - start > 200) finish_fail({label, ": no response 200 cycles after its VC had room"});
        tick();
      end

      // the response waits only for its credit, so it is granted like a head on VC 3 in the second cycle after the
      // credit arrives and reaches the receiver at the sixth edge after the credit was driven
      if (held && pkts[request].tx_cycle != credit_cycle + 6)
        fail($sformatf("%s: the response left %0d cycles after the credit that gave it room, expected 6", label,
                       pkts[request].tx_cycle - credit_cycle));
      $display("%s: response %0d cycles after the request was taken", label, pkts[request].tx_cycle - pkts[request].rx_cycle);

      // a read's own extra flits may or may not show in its response, every later one must
      s = decode_status(pkts[request].response);
      if (!length_error_before && flit_count > 1) exp_length_error = s.length_error;
      check_status(s, label, 6'b000000, 4'b0000, 1'b1, request);
      if (flit_count > 1) exp_length_error = 1'b1;

      wait_delivered(data, 100);
      if (pkts[data].tx_cycle <= pkts[request].tx_cycle)
        fail($sformatf("%s: %s left before the response, ahead of it on its VC", label, packet_text(data)));
      if (held) begin
        release_withheld(HOST);
        withhold_vc_cap[HOST] = 24;
      end
      wait_drained(label, 400);
      expect_count(label, HOST, flow, released);

      // the VC takes a head again as if nothing had held it
      later = data_packet(HOST, vc, 20, 1);
      pkts[later].expect_outputs = pkts[data].expect_outputs;
      wait_delivered(later, 40);
      if (pkts[later].tx_cycle - pkts[later].rx_cycle > 8)
        fail($sformatf("%s: %s on the same VC afterwards took %0d cycles", label, packet_text(later),
                       pkts[later].tx_cycle - pkts[later].rx_cycle));
      wait_drained({label, ", data afterwards"}, 400);
    endtask

    // lengths 10 to 15 are framed as given, so 15 is the longest request the length field can carry
    task held_status_reads();
      int lengths [5] = '{1, 2, 5, 9, 15};
      for (int v = 0; v < VCS; v++) begin
        foreach (lengths[k]) begin
          held_status_read(v, lengths[k], 1'b1);
          held_status_read(v, lengths[k], 1'b0);
        end
      end
    endtask

    task test_status_held();
      start_router();
      set_receivers(0, 0, 0, 0);
      held_status_reads();
      finish_run();
    endtask

    // a long status read whose response meets a head of another input, on VC 3 of the host output, at offsets of 0
    // to 12 cycles. The host input is granted the host output just before each pass, so that where both are due at
    // one edge the rotating order gives VC 3 to the other input and the response loses its first cycle.
    task lost_status_pass(int vc, int flit_count, int source, int offset, int read_delay, int head_delay,
                          inout int collided, inout int delayed, inout int worst);
      int request;
      int flow;
      int released;
      int data;
      int head;
      int later [2];
      int first;
      int second;
      longint read_due;
      longint head_due;
      longint first_due;
      longint second_due;
      longint after_first;
      longint start;
      bit length_error_before;
      string label;
      status_t s;
      label = $sformatf("status read of %0d flits on host vc%0d, %s head on vc3 %0d cycles after it", flit_count, vc,
                        port_name(source), offset);
      read_status(s, vc);

      length_error_before = exp_length_error;
      send_config(request, register_fields(OP_STATUS, 0), vc, flit_count);
      flow = pkts[request].flow;
      released = router_rel[HOST][flow] + ((vc == ESCAPE_VC) ? 0 : 1);
      data = data_packet(HOST, vc, 20, 2);
      pkts[data].expect_outputs = (vc == ESCAPE_VC) ? output_bit(2, ESCAPE_VC) : adaptive_outputs(6'b100100);
      tick(offset);
      head = data_packet(source, ESCAPE_VC, 25, 5);
      pkts[head].expect_outputs = output_bit(HOST, ESCAPE_VC);

      start = cycle;
      while (!pkts[request].response_seen || pkts[head].state != DELIVERED) begin
        if (pkts[head].state == DELIVERED && cycle - pkts[head].done_cycle > 200)
          finish_fail({label, ": no response 200 cycles after the head's last flit left host vc3"});
        if (cycle - start > 400) finish_fail({label, ": the response and the head not both out in 400 cycles"});
        tick();
      end

      // the first to leave must be on time, and the second, which meets no contention once VC 3 is free, must leave
      // within the 8 cycles of a head without contention after the first one's last flit
      read_due = pkts[request].rx_cycle + read_delay;
      head_due = pkts[head].rx_cycle + head_delay;
      first = (pkts[head].tx_cycle < pkts[request].tx_cycle) ? head : request;
      second = (first == head) ? request : head;
      first_due = (first == head) ? head_due : read_due;
      second_due = (first == head) ? read_due : head_due;
      after_first = pkts[second].tx_cycle - pkts[first].done_cycle;
      if (pkts[first].tx_cycle > first_due)
        fail($sformatf("%s: the %s left %0d cycles late with host vc3 free", label,
                       (first == head) ? "head" : "response", pkts[first].tx_cycle - first_due));
      if (pkts[second].tx_cycle > second_due) begin
        if (after_first > 8)
          fail($sformatf("%s: the %s left %0d cycles after the last flit that held host vc3, at most 8 expected", label,
                         (second == head) ? "head" : "response", after_first));
        if (second == request) begin
          delayed++;
          if (after_first > longint'(worst)) worst = int'(after_first);
        end
      end
      if (read_due == head_due) begin
        collided++;
        if (first == request)
          fail({label, ": both due at one edge and the response won, though the host input was granted last"});
      end

      // a read's own extra flits may or may not show in its response, every later one must
      s = decode_status(pkts[request].response);
      if (!length_error_before && flit_count > 1) exp_length_error = s.length_error;
      check_status(s, label, 6'b000000, 4'b0000, 1'b1, request);
      if (flit_count > 1) exp_length_error = 1'b1;

      wait_delivered(data, 100);
      if (pkts[data].tx_cycle <= pkts[request].tx_cycle)
        fail($sformatf("%s: %s left before the response, ahead of it on its VC", label, packet_text(data)));

      // both input VCs take a head again as if nothing had held them
      later[0] = data_packet(HOST, vc, 20, 1);
      pkts[later[0]].expect_outputs = pkts[data].expect_outputs;
      later[1] = data_packet(source, ESCAPE_VC, 25, 1);
      pkts[later[1]].expect_outputs = output_bit(HOST, ESCAPE_VC);
      foreach (later[k]) begin
        wait_delivered(later[k], 40);
        if (pkts[later[k]].tx_cycle - pkts[later[k]].rx_cycle > 8)
          fail($sformatf("%s: %s afterwards took %0d cycles", label, packet_text(later[k]),
                         pkts[later[k]].tx_cycle - pkts[later[k]].rx_cycle));
      end
      wait_drained(label, 400);
      expect_count(label, HOST, flow, released);
    endtask

    task lost_status_reads();
      int sources [5] = '{0, 1, 2, 3, MEMORY};
      int lengths [2] = '{2, 9};
      int head_delay [5];
      int collided;
      int delayed;
      int worst;
      int passes;
      collided = 0;
      delayed = 0;
      worst = 0;
      passes = 0;

      // each head and each read alone gives the edge at which it is due
      foreach (sources[k]) begin
        int id;
        id = data_packet(sources[k], ESCAPE_VC, 25, 5);
        pkts[id].expect_outputs = output_bit(HOST, ESCAPE_VC);
        wait_delivered(id, 40);
        head_delay[k] = int'(pkts[id].tx_cycle - pkts[id].rx_cycle);
        if (head_delay[k] > 8)
          fail($sformatf("%s alone took %0d cycles to host vc3", packet_text(id), head_delay[k]));
        wait_drained("head to host vc3 alone", 400);
      end
      for (int vc = 0; vc < VCS; vc++) begin
        foreach (lengths[j]) begin
          int request;
          int data;
          int read_delay;
          wait_config_idle();
          send_config(request, register_fields(OP_STATUS, 0), vc, lengths[j]);
          data = data_packet(HOST, vc, 20, 2);
          pkts[data].expect_outputs = (vc == ESCAPE_VC) ? output_bit(2, ESCAPE_VC) : adaptive_outputs(6'b100100);
          wait_delivered(data, 200);
          if (!pkts[request].response_seen)
            finish_fail($sformatf("%s left without a response ahead of it", packet_text(data)));
          read_delay = int'(pkts[request].tx_cycle - pkts[request].rx_cycle);
          wait_drained("status read alone", 400);

          // the offset at which both are due at one edge goes first
          foreach (sources[k]) begin
            int offsets [$];
            if (read_delay - head_delay[k] inside {[0:12]}) offsets.push_back(read_delay - head_delay[k]);
            for (int offset = 0; offset <= 12; offset++) begin
              if (offset != read_delay - head_delay[k]) offsets.push_back(offset);
            end
            foreach (offsets[n]) begin
              lost_status_pass(vc, lengths[j], sources[k], offsets[n], read_delay, head_delay[k], collided, delayed,
                               worst);
              passes++;
            end
          end
        end
      end
      $display("status_lost_to_head: %0d passes, %0d with the response and the head due at one edge, %0d with the response behind the head, at most %0d cycles after its last flit",
               passes, collided, delayed, worst);
      if (collided == 0) fail("status_lost_to_head: no pass brought the response and the head to host vc3 at one edge");
    endtask

    task test_status_lost_to_head();
      start_router();
      set_receivers(0, 0, 0, 0);
      lost_status_reads();
      finish_run();
    endtask

    // a head of a live flow on a second input and on a second VC of its input, back-to-back protocol errors on one
    // input, error releases beside the table's owed releases on one port, and an error on an invalid entry
    task test_flow_error_release();
      int flow;
      int second_flow;
      int other;
      int first;
      int id;
      int back;
      int errors_before;
      logic [23:0] pin;
      start_router();
      set_receivers(0, 0, 0, 0);
      for (int i = 0; i < PORTS; i++)
        write_entry(i, 1'b0, 26, 1'b1, 6'((1 << ((i + 1) % PORTS)) | (1 << ((i + 2) % PORTS))), 3'((i + 3) % PORTS));
      write_entry(0, 1'b1, 27, 1'b1, 6'b100001, 3'd1);
      wait_config_idle();
      flow = 80;
      second_flow = 81;
      other = 60;
      expect_status("before the protocol errors");

      // the host pins the flow, and the same packet comes back on link3, as around a loop while routes change
      hold_flow[flow] = 1'b1;
      first = data_packet(HOST, 0, 26, 1, flow);
      pkts[first].expect_outputs = sweep_candidates(HOST);
      wait_delivered(first, 40);
      pin = output_bit(pkts[first].out_port, pkts[first].out_vc);
      id = data_packet(HOST, 0, 26, 2, flow);
      pkts[id].expect_outputs = pin;
      wait_delivered(id, 40);
      back = returning_packet(3, 0, first);
      pkts[back].error_possible = 1'b1;
      pkts[back].expect_outputs = sweep_escape(3);
      wait_delivered(back, 40);
      wait_count(3, flow, 1, 20);
      expect_count("flow 80 pinned from host, after its packet came back on link3", 3, flow, 1);
      expect_count("flow 80 pinned from host, with its releases held", HOST, flow, 0);
      if (last_send_cycle[3][flow] > pkts[back].tx_cycle + 4)
        fail($sformatf("the protocol error from link3 left at cycle %0d and was released at cycle %0d", pkts[back].tx_cycle,
                       last_send_cycle[3][flow]));
      expect_status("protocol error from a second input");

      // a second VC of the pinned input
      id = create_packet(HOST, 1, 26, flow, 1, 1'b0, -1, 1'b1);
      pkts[id].error_possible = 1'b1;
      pkts[id].expect_outputs = sweep_escape(HOST);
      wait_delivered(id, 40);
      wait_count(HOST, flow, 1, 20);
      expect_count("flow 80 pinned from host vc0, after a head on host vc1", HOST, flow, 1);

      // six protocol errors in a row on link3, each released through its one-entry register
      for (int k = 0; k < 6; k++) begin
        id = create_packet(3, k % 3, 26, flow, 1 + k % 2, 1'b0, -1, 1'b1);
        pkts[id].error_possible = 1'b1;
        pkts[id].expect_outputs = sweep_escape(3);
      end
      wait_delivered(id, 100);
      wait_count(3, flow, 7, 40);
      expect_count("flow 80 after seven protocol errors on link3", 3, flow, 7);

      // error heads of two pinned flows whose escape ports differ can be granted in consecutive cycles, so the second
      // must wait for the first one's register
      hold_flow[second_flow] = 1'b1;
      id = data_packet(HOST, 1, 27, 1, second_flow);
      pkts[id].expect_outputs = adaptive_outputs(6'b100001);
      wait_delivered(id, 40);
      for (int k = 0; k < 4; k++) begin
        id = create_packet(3, (2 * k) % 3, 26, flow, 1, 1'b0, -1, 1'b1);
        pkts[id].error_possible = 1'b1;
        pkts[id].expect_outputs = sweep_escape(3);
        id = create_packet(3, (2 * k + 1) % 3, 27, second_flow, 1, 1'b0, -1, 1'b1);
        pkts[id].error_possible = 1'b1;
        pkts[id].expect_outputs = output_bit(1, ESCAPE_VC);
      end
      wait_delivered(id, 100);
      wait_count(3, flow, 11, 40);
      wait_count(3, second_flow, 4, 40);
      expect_count("flow 80 after protocol errors on link3 beside flow 81", 3, flow, 11);
      expect_count("flow 81 after protocol errors on link3 beside flow 80", 3, second_flow, 4);

      // error releases on link3 while its table owes eight releases of another flow
      hold_flow[other] = 1'b1;
      for (int k = 0; k < 8; k++) id = data_packet(3, 0, 2, 1, other);
      wait_delivered(id, 100);
      tick(4);
      hold_flow[other] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        id = create_packet(3, 1 + k % 2, 26, flow, 1, 1'b0, -1, 1'b1);
        pkts[id].error_possible = 1'b1;
        pkts[id].expect_outputs = sweep_escape(3);
      end
      wait_delivered(id, 100);
      wait_count(3, other, 8, 60);
      wait_count(3, flow, 15, 60);
      expect_count("flow 60 released through the table beside protocol errors", 3, other, 8);
      expect_count("flow 80 after fifteen protocol errors on link3", 3, flow, 15);

      // a protocol error whose entry is invalid leaves on the host port and is still not an ordering event
      write_entry(2, 1'b0, 26, 1'b0, 6'b000011, 3'd5);
      wait_config_idle();
      errors_before = errors_seen;
      id = create_packet(2, 0, 26, flow, 1, 1'b0, -1, 1'b1);
      pkts[id].error_possible = 1'b1;
      pkts[id].expect_outputs = output_bit(HOST, ESCAPE_VC);
      wait_delivered(id, 40);
      wait_count(2, flow, 1, 20);
      expect_count("flow 80 after a protocol error from link2 on an invalid entry", 2, flow, 1);
      if (errors_seen != errors_before + 1)
        fail($sformatf("the head of flow 80 from link2 left on %s/vc%0d, not as a protocol error",
                       port_name(pkts[id].out_port), pkts[id].out_vc));
      expect_status("protocol error on an invalid entry");

      // on the host port the releases of configuration packets go ahead of the register, which then stays full. Heads
      // of host VCs 0 and 1 to entries 24 and 25 wait for credits on link3 VC 3 and host VC 3, which come back
      // together while writes on host VC 2 execute one after another, at six offsets
      for (int offset = 0; offset < 6; offset++) begin
        int heads [8];
        withhold_vc_cap[3] = BUFFER_FLITS;
        withhold_vc_cap[HOST] = BUFFER_FLITS;
        withhold_left[3] = BUFFER_FLITS;
        withhold_left[HOST] = BUFFER_FLITS;
        for (int k = 0; k < BUFFER_FLITS; k++) begin
          void'(data_packet(0, ESCAPE_VC, 3, 1));
          void'(data_packet(1, ESCAPE_VC, 4, 1));
        end
        while (withheld[3][ESCAPE_VC] < BUFFER_FLITS || withheld[HOST][ESCAPE_VC] < BUFFER_FLITS) tick();
        for (int k = 0; k < 4; k++) begin
          heads[2 * k] = data_packet(HOST, 0, 24, 1);
          pkts[heads[2 * k]].expect_outputs = output_bit(3, ESCAPE_VC);
          heads[2 * k + 1] = data_packet(HOST, 1, 25, 1);
          pkts[heads[2 * k + 1]].expect_outputs = output_bit(HOST, ESCAPE_VC);
        end
        tick(20);
        for (int k = 0; k < 12; k++) begin
          int write;
          send_config(write, register_fields(OP_PIN_WAIT, 65535), 2);
        end
        tick(8 + offset);
        return_withheld(3, ESCAPE_VC, BUFFER_FLITS);
        return_withheld(HOST, ESCAPE_VC, BUFFER_FLITS);
        foreach (heads[k]) wait_delivered(heads[k], 200);
        wait_config_idle();
        tick(20);
        for (int f = 72; f < 90; f++) begin
          if (f != flow && f != second_flow && router_rel[HOST][f] != recv_count[HOST][f])
            fail($sformatf("flow %0d: %0d packets taken on the host, %0d released, after escapes beside configuration releases",
                           f, recv_count[HOST][f], router_rel[HOST][f]));
        end
      end
      withhold_vc_cap[3] = 24;
      withhold_vc_cap[HOST] = 24;

      // the host's pinned packets are released through the table
      id = data_packet(HOST, 0, 26, 1, flow);
      pkts[id].expect_outputs = pin;
      wait_delivered(id, 40);
      hold_flow[flow] = 1'b0;
      hold_flow[second_flow] = 1'b0;
      wait_drained("protocol errors", 1000);
      expect_count("flow 80 from host: three tracked packets and one protocol error", HOST, flow, 4);
      expect_count("flow 80 from link3", 3, flow, 15);
      expect_count("flow 80 from link2", 2, flow, 1);
      expect_count("flow 81 from host", HOST, second_flow, 1);

      // with the entry free, link3 takes it, and a head of the host is now the error
      hold_flow[flow] = 1'b1;
      id = create_packet(3, 0, 26, flow, 1, 1'b0, -1, 1'b1);
      pkts[id].expect_outputs = sweep_candidates(3);
      wait_delivered(id, 40);
      id = create_packet(HOST, 0, 26, flow, 1, 1'b0, -1, 1'b1);
      pkts[id].error_possible = 1'b1;
      pkts[id].expect_outputs = sweep_escape(HOST);
      wait_delivered(id, 40);
      wait_count(HOST, flow, 5, 20);
      expect_count("flow 80 pinned from link3, after a head from host", HOST, flow, 5);
      expect_count("flow 80 pinned from link3, with its release held", 3, flow, 15);
      hold_flow[flow] = 1'b0;
      wait_drained("roles swapped", 1000);
      expect_count("flow 80 from host at the end", HOST, flow, 5);
      expect_count("flow 80 from link3 at the end", 3, flow, 16);
      finish_run();
    endtask

    // flow 75 has one packet in flight on link2, whose VCs 0 to 2 have no credits left, and its next head escapes
    // after PIN_WAIT of 30 while the receiver's release of the first packet is driven at a given offset from the
    // head's transfer. Both releases must reach the host, whichever comes first.
    task collision_pass(int offset, output longint delay);
      int first;
      int second;
      int flow;
      int src;
      int base;
      longint start;
      flow = 75;
      base = router_rel[HOST][flow];
      write_register(OP_PIN_WAIT, 65535);
      wait_config_idle();
      withhold_vc_cap[2] = BUFFER_FLITS;
      withhold_left[2] = 3 * BUFFER_FLITS;
      hold_flow[flow] = 1'b1;
      first = data_packet(HOST, 0, 21, 1, flow);
      pkts[first].expect_outputs = adaptive_outputs(6'b000100);
      wait_delivered(first, 40);
      src = 0;
      for (int k = 0; k < 3 * BUFFER_FLITS - 1; k++) begin
        void'(data_packet(src, k % 3, 2, 1));
        src = (src == 3) ? MEMORY : (src + 1) % 4;
      end
      start = cycle;
      while (withheld_total(2) < 3 * BUFFER_FLITS && cycle - start < 1000) tick();
      if (withheld_total(2) < 3 * BUFFER_FLITS)
        finish_fail($sformatf("link2 holds %0d flits, not %0d", withheld_total(2), 3 * BUFFER_FLITS));
      tick(20);
      write_register(OP_PIN_WAIT, 30);
      wait_config_idle();

      second = data_packet(HOST, 0, 21, 1, flow);
      pkts[second].expect_outputs = output_bit(0, ESCAPE_VC);
      while (pkts[second].rx_cycle < 0) tick();
      if (offset >= 0) begin
        while (cycle < pkts[second].rx_cycle + offset - 1) tick();
        hold_flow[flow] = 1'b0;
      end
      wait_delivered(second, 200);
      hold_flow[flow] = 1'b0;
      delay = pkts[second].tx_cycle - pkts[second].rx_cycle;
      wait_count(HOST, flow, base + 2, 60);
      expect_count($sformatf("flow 75 with its receiver's release driven %0d cycles after the escaping head's transfer",
                             pkts[first].release_cycle - pkts[second].rx_cycle), HOST, flow, base + 2);
      release_withheld(2);
      withhold_vc_cap[2] = 24;
      wait_drained("collision", 1000);
    endtask

    task test_count_collision();
      longint escape_delay;
      longint delay;
      int ids [66];
      int flow;
      int others [8];
      longint released;
      longint first_send;
      start_router();
      set_receivers(0, 0, 0, 0);
      write_entry(HOST, 1'b0, 21, 1'b1, 6'b000100, 3'd0);
      write_entry(HOST, 1'b0, 28, 1'b1, 6'b001000, 3'd1);
      wait_config_idle();

      // an escape at PIN_WAIT and a release from the receiver for the same flow, swept over the cycle of the escape
      collision_pass(-1, escape_delay);
      $display("flow 75 escapes %0d cycles after its transfer", escape_delay);
      for (int offset = int'(escape_delay) - 10; offset <= int'(escape_delay) + 1; offset++) collision_pass(offset, delay);
      expect_status("after the escape and release collisions", 6'b000000, 4'b0000, 1'b0);

      // flow 76 at its limit of 63 unreleased packets: each later head waits PIN_WAIT of 200 and escapes, released at
      // once, and needs no room in the table
      flow = 76;
      write_register(OP_PIN_WAIT, 200);
      wait_config_idle();
      hold_flow[flow] = 1'b1;
      for (int k = 0; k < 66; k++) begin
        ids[k] = data_packet(HOST, 1, 28, 1, flow);
        pkts[ids[k]].expect_outputs = (k < 63) ? adaptive_outputs(6'b001000) : output_bit(1, ESCAPE_VC);
      end
      wait_delivered(ids[65], 2000);
      for (int k = 63; k < 66; k++) begin
        longint waited;
        waited = pkts[ids[k]].tx_cycle - pkts[ids[k - 1]].tx_cycle;
        if (waited < 200 || waited > 220)
          fail($sformatf("head %0d of flow 76 at its limit left %0d cycles after the one before it, expected PIN_WAIT of 200 and the pipeline",
                         k + 1, waited));
      end
      wait_count(HOST, flow, 3, 20);
      expect_count("flow 76 at its limit, after three escapes", HOST, flow, 3);
      hold_flow[flow] = 1'b0;
      wait_drained("limit and PIN_WAIT", 2000);
      expect_count("flow 76 at the end", HOST, flow, 66);

      // flow 77 at its limit with the host's release port busy: the 64th head is granted no earlier than the cycle in
      // which the router sends a release of flow 77 upstream, and never on the receiver's release alone
      flow = 77;
      write_register(OP_PIN_WAIT, 65535);
      wait_config_idle();
      for (int k = 0; k < 8; k++) begin
        others[k] = 78 + k;
        hold_flow[others[k]] = 1'b1;
        void'(data_packet(HOST, 0, k % 4, 1, others[k]));
      end
      hold_flow[flow] = 1'b1;
      for (int k = 0; k < 64; k++) ids[k] = data_packet(HOST, 2, 28, 1, flow);
      wait_delivered(ids[62], 1000);
      tick(60);
      if (pkts[ids[63]].state != IN_ROUTER)
        fail("the 64th head of flow 77 left with 63 unreleased and no release");
      for (int k = 0; k < 8; k++) hold_flow[others[k]] = 1'b0;
      hold_flow[flow] = 1'b0;
      released = cycle;
      first_send = -1;
      do begin
        tick();
        if (first_send < 0 && router_rel[HOST][flow] > 0) first_send = last_send_cycle[HOST][flow];
      end while (pkts[ids[63]].tx_cycle < 0 && cycle - released < 200);
      $display("flow 77: first release sent upstream seen at cycle %0d, the 64th head left at cycle %0d", first_send,
               pkts[ids[63]].tx_cycle);
      if (first_send < 0 || pkts[ids[63]].tx_cycle < first_send + 2)
        fail($sformatf("the 64th head of flow 77 left at cycle %0d, before the first release sent upstream (seen at cycle %0d) could make room",
                       pkts[ids[63]].tx_cycle, first_send));
      wait_drained("limit and a send", 2000);
      expect_count("flow 77 at the end", HOST, flow, 64);
      finish_run();
    endtask

    // the ordering events of a status read taken now
    task read_events(output int events);
      status_t s;
      read_status(s);
      check_status(s, "ordering events", 6'b000000, 4'b0000, 1'b0);
      events = s.ordering_events;
    endtask

    // a head of input src that left on VC 3 is released once on src, at most four cycles after it left
    task expect_escape_release(int id, int base, string label);
      wait_count(pkts[id].src, pkts[id].flow, base + 1, 20);
      expect_count(label, pkts[id].src, pkts[id].flow, base + 1);
      if (last_send_cycle[pkts[id].src][pkts[id].flow] > pkts[id].tx_cycle + 4)
        fail($sformatf("%s: %s left at cycle %0d and was released at cycle %0d", label, packet_text(id), pkts[id].tx_cycle,
                       last_send_cycle[pkts[id].src][pkts[id].flow]));
    endtask

    // link2, the one candidate of entry 10, has no credit left on VCs 0 to 2. A head of a flow with nothing in the
    // table is not pinned, and still leaves on its escape port once it has waited PIN_WAIT, from every input.
    task test_unpinned_escape();
      int events;
      int after;
      start_router();
      set_receivers(0, 0, 0, 0);
      write_entry(0, 1'b1, 10, 1'b1, 6'b000100, 3'd3);
      wait_config_idle();

      // fill link2's adaptive VCs from three host VCs, their flows released at once so that none stays pinned
      withhold_vc_cap[2] = BUFFER_FLITS;
      withhold_left[2] = 3 * BUFFER_FLITS;
      for (int k = 0; k < 3 * BUFFER_FLITS; k++) begin
        int id;
        id = data_packet(HOST, k % 3, 10, 1, 1 + k % 3);
        pkts[id].expect_outputs = adaptive_outputs(6'b000100);
      end
      wait_drained("filling link2", 2000, 1'b1);
      if (withheld_total(2) != 3 * BUFFER_FLITS)
        finish_fail($sformatf("link2 holds %0d flits, not %0d", withheld_total(2), 3 * BUFFER_FLITS));
      write_register(OP_PIN_WAIT, 16);
      wait_config_idle();

      for (int i = 0; i < PORTS; i++) begin
        int id;
        int flow;
        longint waited;
        flow = (i == 0) ? 7 : standard_flow(i, 10, i % 3);
        read_events(events);
        id = data_packet(i, i % 3, 10, 1, flow);
        pkts[id].expect_outputs = output_bit(3, ESCAPE_VC);
        wait_delivered(id, 100);
        waited = pkts[id].tx_cycle - pkts[id].rx_cycle;
        $display("unpinned head of flow %0d from %s/vc%0d left %0d cycles after its transfer", flow, port_name(i), i % 3,
                 waited);
        if (waited < 16 || waited > 16 + 8)
          fail($sformatf("%s left %0d cycles after its transfer, expected PIN_WAIT of 16 and at most 8 more", packet_text(id),
                         waited));
        expect_escape_release(id, 0, $sformatf("unpinned escape of flow %0d from %s", flow, port_name(i)));
        tick(100);
        expect_count($sformatf("unpinned escape of flow %0d, 100 cycles later", flow), i, flow, 1);
        read_events(after);
        if (after != events + 1)
          fail($sformatf("ordering_events went from %0d to %0d over the unpinned escape from %s", events, after, port_name(i)));
      end

      release_withheld(2);
      wait_drained("unpinned escape", 2000);
      finish_run();
    endtask

    // the host pins flow 5 on link2, and two packets of the flow come back on link1 vc0 back to back, as a loop
    // downstream would return them. Both are protocol errors released on link1, and the host's release waits for
    // link2's.
    task test_live_flow_second_input();
      int first;
      int back [2];
      int events;
      status_t s;
      start_router();
      set_receivers(0, 0, 0, 0);
      write_entry(0, 1'b1, 10, 1'b1, 6'b000100, 3'd0);
      wait_config_idle();
      read_events(events);

      hold_release[2] = 1'b1;
      first = data_packet(HOST, 0, 10, 1, 5);
      pkts[first].expect_outputs = adaptive_outputs(6'b000100);
      wait_delivered(first, 40);

      for (int k = 0; k < 2; k++) begin
        back[k] = returning_packet(1, 0, first);
        pkts[back[k]].error_possible = 1'b1;
        pkts[back[k]].expect_outputs = output_bit(0, ESCAPE_VC);
      end
      wait_delivered(back[1], 60);
      if (pkts[back[1]].rx_cycle != pkts[back[0]].rx_cycle + 1)
        fail($sformatf("the two heads of flow 5 on link1 were taken at cycles %0d and %0d, not back to back",
                       pkts[back[0]].rx_cycle, pkts[back[1]].rx_cycle));
      wait_count(1, 5, 2, 20);
      expect_count("flow 5 pinned from host, after two heads on link1", 1, 5, 2);
      expect_count("flow 5 pinned from host, with link2's release held", HOST, 5, 0);
      if (last_send_cycle[1][5] > pkts[back[1]].tx_cycle + 4)
        fail($sformatf("the second protocol error of flow 5 left at cycle %0d and its release came at cycle %0d",
                       pkts[back[1]].tx_cycle, last_send_cycle[1][5]));
      read_status(s);
      check_status(s, "two protocol errors from link1", 6'b000000, 4'b0000, 1'b0);
      if (!s.flow_error || s.ordering_events != events)
        fail($sformatf("after two protocol errors flow_error is %0d and ordering_events went from %0d to %0d",
                       s.flow_error, events, s.ordering_events));

      hold_release[2] = 1'b0;
      wait_count(HOST, 5, 1, 40);
      wait_drained("live flow from a second input", 1000);
      expect_count("flow 5 after link2's release", HOST, 5, 1);
      expect_count("flow 5 after link2's release", 1, 5, 2);
      finish_run();
    endtask

    // flow 60 at its limit of 63 unreleased packets on link2, with PIN_WAIT 16. The receiver releases one packet at
    // a given offset from the 64th head's transfer, so that in one pass the release meets the escape at PIN_WAIT.
    // A release seen upstream before the escape may let the head through on link2 instead, since it then has room.
    task limit_collision_pass(int offset, longint reference, output longint delay);
      int ids [64];
      int flow;
      int base;
      bit escaped;
      longint start;
      longint first_send;
      flow = 60;
      base = router_rel[0][flow];
      hold_flow[flow] = 1'b1;
      release_quota[flow] = 0;
      for (int k = 0; k < 64; k++) begin
        ids[k] = data_packet(0, 0, 10, 1, flow);
        pkts[ids[k]].expect_outputs = adaptive_outputs(6'b000100);
      end
      pkts[ids[63]].expect_outputs |= output_bit(3, ESCAPE_VC);
      wait_delivered(ids[62], 1000);
      while (pkts[ids[63]].rx_cycle < 0) tick();
      if (offset >= 0) begin
        while (cycle < pkts[ids[63]].rx_cycle + offset - 1) tick();
        release_quota[flow] = 1;
      end
      wait_delivered(ids[63], 200);
      delay = pkts[ids[63]].tx_cycle - pkts[ids[63]].rx_cycle;
      escaped = (pkts[ids[63]].out_vc == ESCAPE_VC);
      if (offset < 0) begin
        if (!escaped)
          fail($sformatf("the 64th head of flow 60 left on %s/vc%0d with 63 unreleased and no release",
                         port_name(pkts[ids[63]].out_port), pkts[ids[63]].out_vc));
        if (pkts[ids[63]].tx_cycle - pkts[ids[62]].tx_cycle < 16 || pkts[ids[63]].tx_cycle - pkts[ids[62]].tx_cycle > 16 + 8)
          fail($sformatf("the 64th head of flow 60 left %0d cycles after the 63rd, expected PIN_WAIT of 16 and at most 8 more",
                         pkts[ids[63]].tx_cycle - pkts[ids[62]].tx_cycle));
        $display("flow 60: the 64th head escaped %0d cycles after the 63rd left", pkts[ids[63]].tx_cycle - pkts[ids[62]].tx_cycle);
        release_quota[flow] = 1;
      end
      while (release_quota[flow] != 0) tick();
      wait_count(0, flow, base + (escaped ? 2 : 1), 60);
      tick(20);
      $display("flow 60: release driven %0d cycles after the 64th head's transfer, the head left on %s/vc%0d after %0d cycles, %0d releases on link0",
               pkts[ids[0]].release_cycle - pkts[ids[63]].rx_cycle, port_name(pkts[ids[63]].out_port),
               pkts[ids[63]].out_vc, delay, router_rel[0][flow] - base);
      expect_count($sformatf("flow 60 at its limit with a release driven %0d cycles after the 64th head's transfer",
                             pkts[ids[0]].release_cycle - pkts[ids[63]].rx_cycle), 0, flow, base + (escaped ? 2 : 1));
      if (reference >= 0 && pkts[ids[0]].release_cycle >= pkts[ids[63]].rx_cycle + reference && !escaped)
        fail("the 64th head of flow 60 left tracked, although its release came after the escape of the first pass");
      if (!escaped) begin
        first_send = last_send_cycle[0][flow];
        if (pkts[ids[63]].tx_cycle < first_send + 2)
          fail($sformatf("the 64th head of flow 60 left tracked at cycle %0d, before the release sent upstream at cycle %0d could make room",
                         pkts[ids[63]].tx_cycle, first_send));
      end

      // the other 62 come back through the table
      hold_flow[flow] = 1'b0;
      wait_drained("flow 60 at its limit", 2000);
      expect_count("flow 60 after all its releases", 0, flow, base + 64);
    endtask

    task test_escape_release_collision();
      longint reference;
      longint delay;
      int events;
      status_t s;
      start_router();
      set_receivers(0, 0, 0, 0);
      write_entry(0, 1'b1, 10, 1'b1, 6'b000100, 3'd3);
      write_register(OP_PIN_WAIT, 16);
      wait_config_idle();
      read_events(events);
      limit_collision_pass(-1, -1, reference);
      read_status(s);
      check_status(s, "after the escape at the limit", 6'b000000, 4'b0000, 1'b0);
      if (s.ordering_events != events + 1)
        fail($sformatf("ordering_events went from %0d to %0d over the escape at the limit", events, s.ordering_events));
      $display("flow 60 at its limit escapes %0d cycles after its transfer", reference);
      for (int offset = int'(reference) - 10; offset <= int'(reference) + 1; offset++)
        limit_collision_pass(offset, reference, delay);
      expect_status("after the escapes and releases at the limit", 6'b000000, 4'b0000, 1'b0);
      finish_run();
    endtask

    // two heads of link0 whose entries have empty masks and escape to link2 and link3 on VC 3. They share link0's
    // one error-release register, so if both are ready in one cycle only one is granted, and each gets one release.
    task test_shared_error_register();
      int events;
      int after;
      start_router();
      set_receivers(0, 0, 0, 0);
      write_entry(0, 1'b1, 11, 1'b1, 6'b000000, 3'd2);
      write_entry(0, 1'b1, 12, 1'b1, 6'b000000, 3'd3);
      wait_config_idle();

      // sent together, and then ready together when the escape VCs of link2 and link3 get a credit at one edge
      for (int pass = 0; pass < 8; pass++) begin
        int first;
        int second;
        int base [2];
        bit together;
        together = (pass >= 2);
        if (together) begin
          withhold_vc_cap[2] = BUFFER_FLITS;
          withhold_vc_cap[3] = BUFFER_FLITS;
          withhold_left[2] = BUFFER_FLITS;
          withhold_left[3] = BUFFER_FLITS;
          for (int k = 0; k < BUFFER_FLITS; k++) begin
            void'(data_packet(MEMORY, ESCAPE_VC, 2, 1));
            void'(data_packet(1, ESCAPE_VC, 3, 1));
          end
          while (withheld[2][ESCAPE_VC] < BUFFER_FLITS || withheld[3][ESCAPE_VC] < BUFFER_FLITS) tick();
        end
        read_events(events);
        base[0] = router_rel[0][11];
        base[1] = router_rel[0][12];
        sender_rr[0] = pass % 2;
        first = data_packet(0, pass % 2, 11, 1, 11);
        second = data_packet(0, 1 - pass % 2, 12, 1, 12);
        pkts[first].expect_outputs = output_bit(2, ESCAPE_VC);
        pkts[second].expect_outputs = output_bit(3, ESCAPE_VC);
        if (together) begin
          int offset;
          offset = pass / 2 - 2;
          tick(20);
          if (pkts[first].state != IN_ROUTER || pkts[second].state != IN_ROUTER)
            fail("heads of flows 11 and 12 left with no credit on their escape VCs");
          if (offset <= 0) return_withheld(3, ESCAPE_VC, 1);
          if (offset >= 0) return_withheld(2, ESCAPE_VC, 1);
          if (offset != 0) begin
            tick();
            if (offset < 0) return_withheld(2, ESCAPE_VC, 1);
            else return_withheld(3, ESCAPE_VC, 1);
          end
        end
        wait_delivered(first, 100);
        wait_delivered(second, 100);
        if (pkts[first].tx_cycle == pkts[second].tx_cycle)
          fail($sformatf("heads of flows 11 and 12 from link0 left link2 and link3 in the same cycle %0d", pkts[first].tx_cycle));
        expect_escape_release(first, base[0], "flow 11 beside flow 12 on link0");
        expect_escape_release(second, base[1], "flow 12 beside flow 11 on link0");
        read_events(after);
        if (after != events + 2)
          fail($sformatf("ordering_events went from %0d to %0d over two escapes of link0", events, after));
        if (together) begin
          release_withheld(2);
          release_withheld(3);
        end
        wait_drained("shared error-release register", 2000);
        withhold_vc_cap[2] = 24;
        withhold_vc_cap[3] = 24;
      end
      finish_run();
    endtask

    // keep `depth` single-flit packets of one flow queued at input src on VC vc
    function void keep_queued(int src, int vc, int dest, int flow, int depth);
      while (send_q[src][vc].size() < depth) void'(data_packet(src, vc, dest, 1, flow));
    endfunction

    // the longest time in [from, to] that heads of input src on VC vc went without a departure on VC `out_vc` of
    // output o, and how many left there. A VC 3 output counts only heads that left there.
    function void departure_gaps(int first, int src, int vc, int o, int out_vc, longint from, longint to,
                                 output int count, output longint gap);
      longint previous;
      previous = from;
      count = 0;
      gap = 0;
      for (int id = first; id < packet_count; id++) begin
        if (pkts[id].src != src || pkts[id].src_vc != vc || pkts[id].out_port != o) continue;
        if (out_vc >= 0 && pkts[id].out_vc != out_vc) continue;
        if (pkts[id].tx_cycle < from || pkts[id].tx_cycle > to) continue;
        count++;
        if (pkts[id].tx_cycle - previous > gap) gap = pkts[id].tx_cycle - previous;
        previous = pkts[id].tx_cycle;
      end
      if (to - previous > gap) gap = to - previous;
    endfunction

    // entry 7 has an empty mask and escape port 1, so every head of link 0 owes its release through link 0's
    // error-release register. VCs 0, 1 and 2 each keep a head waiting for it for 1,200 cycles, and each must take
    // the register in its turn.
    task test_release_register_turns();
      int first;
      int count [3];
      longint gap [3];
      longint start;
      longint from;
      int total;
      start_router();
      set_receivers(0, 0, 0, 0);
      write_entry(0, 1'b1, 7, 1'b1, 6'b000000, 3'd1);
      wait_config_idle();

      first = packet_count;
      start = cycle;
      while (cycle - start < 1200) begin
        for (int v = 0; v < ESCAPE_VC; v++) keep_queued(0, v, 7, v, 4);
        tick();
      end
      wait_drained("release register turns", 20000);

      // the register serves one head about every second cycle, so a fair turn among three heads is a few cycles
      from = start + 100;
      total = 0;
      for (int v = 0; v < ESCAPE_VC; v++) begin
        departure_gaps(first, 0, v, 1, ESCAPE_VC, from, start + 1200, count[v], gap[v]);
        total += count[v];
      end
      $display("release_register_turns: link1/vc3 carried %0d, %0d and %0d heads of link0 vc0, vc1 and vc2 in %0d cycles, longest waits %0d, %0d and %0d cycles",
               count[0], count[1], count[2], start + 1200 - from, gap[0], gap[1], gap[2]);
      for (int v = 0; v < ESCAPE_VC; v++) begin
        if (4 * count[v] < total || gap[v] > 20)
          fail($sformatf("link0 vc%0d had %0d of the %0d heads granted the error-release register in %0d cycles and went %0d cycles without one, expected a turn within 20 cycles",
                         v, count[v], total, start + 1200 - from, gap[v]));
      end
      finish_run();
    endtask

    // link 0 VCs 0 and 1 are pinned to link 1 VC 0 and VC 2 to link 1 VC 1, and VC 3 sends to entry 7 (link 1
    // VC 3). The pins are set while link 1's other VCs have no credit. All four streams then run for 1,500 cycles
    // with PIN_WAIT 512. The output VC that a pinned head waits for comes free every few cycles, so no head may
    // time out to VC 3 and every stream must leave at least every 30 cycles.
    task test_output_vc_turns();
      int first;
      int id;
      int pins [3];
      int count [3];
      longint gap [3];
      int escaped;
      int events;
      int after;
      longint start;
      longint from;
      start_router();
      set_receivers(0, 0, 0, 0);
      write_register(OP_PIN_WAIT, 512);
      write_entry(0, 1'b1, 1, 1'b1, 6'b000010, 3'd1);
      write_entry(0, 1'b1, 7, 1'b1, 6'b000000, 3'd1);
      wait_config_idle();

      // fill link 1 VCs 0 to 2 and hold their credits
      withhold_vc_cap[1] = BUFFER_FLITS;
      withhold_left[1] = 3 * BUFFER_FLITS;
      for (int k = 0; k < 3 * BUFFER_FLITS; k++) void'(data_packet(HOST, k % 3, 1, 1, 72 + k % 3));
      wait_drained("filling link1", 2000, 1'b1);
      if (withheld_total(1) != 3 * BUFFER_FLITS)
        finish_fail($sformatf("link1 holds %0d flits, not %0d", withheld_total(1), 3 * BUFFER_FLITS));

      // one slot at a time, so that each flow can take only the VC wanted. Flow v is sent on link 0 VC v.
      withhold_left[1] = 3;
      foreach (pins[k]) begin
        int flow;
        int out_vc;
        flow = (k == 0) ? 2 : k - 1;
        out_vc = (k == 0) ? 1 : 0;
        hold_flow[flow] = 1'b1;
        return_withheld(1, out_vc, 1);
        tick(6);
        pins[k] = data_packet(0, flow, 1, 1, flow);
        pkts[pins[k]].expect_outputs = output_bit(1, out_vc);
        wait_delivered(pins[k], 100);
      end
      release_withheld(1);
      withhold_vc_cap[1] = 24;
      tick(6);

      read_events(events);
      first = packet_count;
      start = cycle;
      while (cycle - start < 1500) begin
        for (int v = 0; v < ESCAPE_VC; v++) keep_queued(0, v, 1, v, 4);
        keep_queued(0, ESCAPE_VC, 7, 3, 4);
        if (cycle - start == 40) for (int v = 0; v < ESCAPE_VC; v++) hold_flow[v] = 1'b0;
        tick();
      end
      wait_drained("output vc turns", 20000);
      read_events(after);

      from = start + 50;
      escaped = 0;
      for (int v = 0; v < ESCAPE_VC; v++) begin
        int on_vc3;
        longint vc3_gap;
        departure_gaps(first, 0, v, 1, -1, from, start + 1500, count[v], gap[v]);
        departure_gaps(first, 0, v, 1, ESCAPE_VC, start, start + 1500, on_vc3, vc3_gap);
        escaped += on_vc3;
      end
      $display("output_vc_turns: link1 carried %0d, %0d and %0d heads of link0 vc0, vc1 and vc2 in %0d cycles, longest waits %0d, %0d and %0d cycles, %0d heads of vc0 to vc2 on link1/vc3, ordering_events %0d to %0d",
               count[0], count[1], count[2], start + 1500 - from, gap[0], gap[1], gap[2], escaped, events, after);
      if (escaped != 0 || after != events)
        fail($sformatf("%0d heads of link0 vc0 to vc2 left on link1/vc3 and ordering_events went from %0d to %0d, while the link1 VCs they waited for kept coming free",
                       escaped, events, after));
      for (int v = 0; v < ESCAPE_VC; v++) begin
        if (gap[v] > 30)
          fail($sformatf("link0 vc%0d went %0d cycles without a head leaving on link1, expected one within 30 cycles",
                         v, gap[v]));
      end
      finish_run();
    endtask

    // keep link 0 or link 1 busy on the given VCs with single-flit packets of flows of its own
    function void keep_busy(int src, logic [3:0] vcs, int dest, int first_flow);
      for (int v = 0; v < VCS; v++) begin
        if (vcs[v]) keep_queued(src, v, dest, first_flow + v, 4);
      end
    endfunction

    // flow 110 from link 0 VC 1 is pinned to mem VC v with 32 packets in flight and no credit left there, and one
    // more head waits for VC v after entry 16 has been rewritten to link 3 and mem. The memory controller then
    // sends its 32 releases, and once the last is taken the head is no longer pinned and must leave within 30
    // cycles on VC 0 to 2. This is done with link 0 idle, and then with link 0 kept busy on VC 0 and VC 2.
    task test_pin_ends_on_busy_input();
      int flow;
      longint taken [2];
      longint last_release [2];
      longint waited [2];
      start_router();
      set_receivers(0, 0, 0, 0);
      write_register(OP_PIN_WAIT, 1500);
      wait_config_idle();
      flow = 110;
      lend_flow(flow);
      for (int pass = 0; pass < 2; pass++) begin
        int first;
        int head;
        int v;
        longint start;
        longint accepted;
        bit busy;
        busy = (pass == 1);
        write_entry(0, 1'b0, 16, 1'b1, 6'b100000, 3'd5);
        wait_config_idle();
        withhold_vc_cap[MEMORY] = BUFFER_FLITS;
        withhold_left[MEMORY] = BUFFER_FLITS;
        hold_release[MEMORY] = 1'b1;
        first = packet_count;
        for (int k = 0; k < BUFFER_FLITS; k++) begin
          int id;
          id = data_packet(0, 1, 16, 1, flow);
          pkts[id].expect_outputs = adaptive_outputs(6'b100000);
        end
        start = cycle;
        while (withheld_total(MEMORY) < BUFFER_FLITS && cycle - start < 1000) tick();
        if (withheld_total(MEMORY) < BUFFER_FLITS)
          finish_fail($sformatf("mem holds %0d flits, not %0d", withheld_total(MEMORY), BUFFER_FLITS));
        v = pkts[first].out_vc;
        write_entry(0, 1'b0, 16, 1'b1, 6'b101000, 3'd5);
        wait_config_idle();

        head = data_packet(0, 1, 16, 1, flow);
        pkts[head].expect_outputs = adaptive_outputs(6'b101000) & ~output_bit(MEMORY, v);
        start = cycle;
        while (cycle - start < 100) begin
          if (busy) keep_busy(0, 4'b0101, 2, 3);
          tick();
        end
        if (pkts[head].state != IN_ROUTER)
          fail($sformatf("%s left while its flow was pinned to mem/vc%0d, which had no credit", packet_text(head), v));

        // the releases go one a cycle, and the flits stay in the controller's buffer
        hold_release[MEMORY] = 1'b0;
        while (pkts[first + BUFFER_FLITS - 1].release_cycle < 0 && cycle - start < 400) begin
          if (busy) keep_busy(0, 4'b0101, 2, 3);
          tick();
        end
        last_release[pass] = pkts[first + BUFFER_FLITS - 1].release_cycle;
        start = cycle;
        accepted = 0;
        while (pkts[head].state == IN_ROUTER && cycle - start < 1600) begin
          if (busy) keep_busy(0, 4'b0101, 2, 3);
          if (drive_rx_valid[0] && bus.rx_ready[0]) accepted++;
          tick();
        end
        taken[pass] = (cycle - start > 0) ? (100 * accepted) / (cycle - start) : 0;
        wait_delivered(head, 100);
        waited[pass] = pkts[head].tx_cycle - last_release[pass];
        $display("pin_ends_on_busy_input: link0 %s, flow %0d pinned to mem/vc%0d, last release driven at cycle %0d, the waiting head left on %s/vc%0d %0d cycles later, link0 took a flit in %0d%% of those cycles",
                 busy ? "busy" : "idle", flow, v, last_release[pass], port_name(pkts[head].out_port), pkts[head].out_vc,
                 waited[pass], taken[pass]);
        if (pkts[head].out_vc == ESCAPE_VC || waited[pass] > 30)
          fail($sformatf("with link0 %s, %s left on %s/vc%0d %0d cycles after the last release of its flow was driven, expected link3 or a free mem VC 0 to 2 within 30 cycles",
                         busy ? "busy" : "idle", packet_text(head), port_name(pkts[head].out_port), pkts[head].out_vc,
                         waited[pass]));
        release_withheld(MEMORY);
        withhold_vc_cap[MEMORY] = 24;
        wait_drained("pin on a busy input", 5000);
      end
      return_flow(flow);
      finish_run();
    endtask

    // flow 30 from link 1 VC 0 holds 63 unreleased packets on link 2 and its 64th head waits at the limit. The
    // receiver then releases one packet, and the head must leave on its pin no earlier than the second edge after
    // the router sends that release upstream and within 30 cycles of it, far less than PIN_WAIT of 1500. This is
    // done with link 1 idle, and then with link 1 taking a flit on VC 1, 2 or 3 in every cycle.
    task test_room_on_busy_input();
      int flow;
      int ids [64];
      longint sent [2];
      longint waited [2];
      start_router();
      set_receivers(0, 0, 0, 0);
      write_register(OP_PIN_WAIT, 1500);
      wait_config_idle();
      flow = 30;
      for (int pass = 0; pass < 2; pass++) begin
        int base;
        longint start;
        longint accepted;
        bit busy;
        busy = (pass == 1);
        base = router_rel[1][flow];
        hold_flow[flow] = 1'b1;
        release_quota[flow] = 0;
        for (int k = 0; k < 64; k++) begin
          ids[k] = data_packet(1, 0, 2, 1, flow);
          pkts[ids[k]].expect_outputs = adaptive_outputs(6'b000100);
        end
        wait_delivered(ids[62], 1000);
        pkts[ids[63]].expect_outputs = output_bit(2, pkts[ids[0]].out_vc);
        start = cycle;
        while (cycle - start < 100) begin
          if (busy) keep_busy(1, 4'b1110, 3, 30);
          tick();
        end
        if (pkts[ids[63]].state != IN_ROUTER)
          fail($sformatf("the 64th head of flow %0d left with 63 unreleased and no release", flow));

        release_quota[flow] = 1;
        while (router_rel[1][flow] == base && cycle - start < 400) begin
          if (busy) keep_busy(1, 4'b1110, 3, 30);
          tick();
        end
        if (router_rel[1][flow] == base)
          finish_fail($sformatf("no release of flow %0d sent upstream on link1 300 cycles after its receiver was let release one", flow));
        sent[pass] = last_send_cycle[1][flow];
        start = cycle;
        accepted = 0;
        while (pkts[ids[63]].state == IN_ROUTER && cycle - start < 1600) begin
          if (busy) keep_busy(1, 4'b1110, 3, 30);
          if (drive_rx_valid[1] && bus.rx_ready[1]) accepted++;
          tick();
        end
        wait_delivered(ids[63], 100);
        waited[pass] = pkts[ids[63]].tx_cycle - sent[pass];
        $display("room_on_busy_input: link1 %s, release of flow %0d sent upstream at cycle %0d, the 64th head left on %s/vc%0d %0d cycles later, link1 took a flit in %0d%% of those cycles",
                 busy ? "busy" : "idle", flow, sent[pass], port_name(pkts[ids[63]].out_port), pkts[ids[63]].out_vc,
                 waited[pass], (cycle - start > 0) ? (100 * accepted) / (cycle - start) : 0);
        if (pkts[ids[63]].out_port != 2 || pkts[ids[63]].out_vc != pkts[ids[0]].out_vc ||
            waited[pass] < 2 || waited[pass] > 30)
          fail($sformatf("with link1 %s, the 64th head of flow %0d left on %s/vc%0d %0d cycles after the release sent upstream, expected its pin link2/vc%0d within 30 cycles",
                         busy ? "busy" : "idle", flow, port_name(pkts[ids[63]].out_port), pkts[ids[63]].out_vc,
                         waited[pass], pkts[ids[0]].out_vc));
        hold_flow[flow] = 1'b0;
        wait_drained("room on a busy input", 5000);
      end
      finish_run();
    endtask

    // send single-flit packets to output o until VC c holds `target` flits withheld. VCs 0 to 2 of o other than c
    // are full, so each one takes VC c, and the last change of its count is a flit sent
    task fill_vc(int o, int c, int target, int first_source);
      int count;
      count = target - withheld[o][c];
      for (int k = 0; k < count; k++) begin
        int id;
        id = data_packet((o + 1 + (first_source + k) % 5) % PORTS, k % 3, o, 1);
        pkts[id].expect_outputs = output_bit(o, c);
      end
      while (withheld[o][c] < target) tick();
      tick(10);
    endtask

    // a head whose output VC has one or two slots fewer than its need, the count just lowered by a flit sent,
    // waits, and leaves once the credits come back. Every VC 0 to 2 of every output, for each need.
    task test_credit_room();
      int lengths [4] = '{1, 5, 9, 10};
      start_router();
      set_receivers(0, 0, 0, 0);
      for (int o = 0; o < PORTS; o++) begin
        withhold_vc_cap[o] = BUFFER_FLITS;
        withhold_left[o] = 1000000;
        for (int c = 0; c < ESCAPE_VC; c++) begin
          for (int k = 0; k < BUFFER_FLITS; k++)
            void'(data_packet((o + 1 + k % 5) % PORTS, k % 3, o, 1));
        end
        while (withheld_total(o) < 3 * BUFFER_FLITS) tick();
        wait_drained("output filled", 400, 1'b1);
        for (int c = 0; c < ESCAPE_VC; c++) begin
          foreach (lengths[n]) begin
            int need;
            int head;
            int source;
            need = credit_need(lengths[n]);
            source = (o + 1 + n) % PORTS;
            return_withheld(o, c, need);
            wait_credits(o);
            fill_vc(o, c, BUFFER_FLITS - need + 1, n);
            head = data_packet(source, c, o, lengths[n]);
            pkts[head].expect_outputs = output_bit(o, c);
            tick(30);
            if (pkts[head].state != IN_ROUTER)
              fail($sformatf("%s left with %0d free slots on %s/vc%0d, fewer than the %0d it needs", packet_text(head),
                             need - 1, port_name(o), c, need));
            if (need > 1) begin
              fill_vc(o, c, BUFFER_FLITS - need + 2, n + 1);
              tick(30);
              if (pkts[head].state != IN_ROUTER)
                fail($sformatf("%s left with %0d free slots on %s/vc%0d, fewer than the %0d it needs", packet_text(head),
                               need - 2, port_name(o), c, need));
            end
            return_withheld(o, c, (need > 1) ? 2 : 1);
            wait_delivered(head, 60);
            while (withheld[o][c] < BUFFER_FLITS - need + lengths[n]) tick();
            fill_vc(o, c, BUFFER_FLITS, n + 2);
          end
        end
        release_withheld(o);
        withhold_vc_cap[o] = 24;
        wait_drained("credit room", 1000);
      end
      finish_run();
    endtask

    // the remote flag of a group changes only at the end of an interval, so with the host receiver's state turned
    // on and off, every change of the host group's flag must lie a whole number of intervals from every other.
    // The status responses to the host are the traffic that carries the receiver's state back.
    task test_interval_length();
      status_t s;
      longint changes [$];
      longint poll;
      real interval_cycles;
      int pauses [8] = '{0, 97, 40, 211, 150, 13, 260, 75};
      start_router();
      set_receivers(0, 0, 0, 0);
      write_register(OP_INTERVAL, 5);
      wait_config_idle();
      tick(700);
      interval_cycles = 5.0 * 80.0 / period_ns;
      poll = 0;
      receiver_congested[HOST] = 1'b0;
      foreach (pauses[k]) begin
        longint start;
        longint previous;
        receiver_congested[HOST] = !receiver_congested[HOST];
        start = cycle;
        previous = cycle;
        do begin
          read_status(s);
          check_status(s, "interval length", 6'b000000, 4'b0000, 1'b0);
          if (cycle - previous > poll) poll = cycle - previous;
          previous = cycle;
        end while (s.remote[2] != receiver_congested[HOST] && cycle - start < 3000);
        if (s.remote[2] != receiver_congested[HOST])
          finish_fail($sformatf("host group remote flag still %0d 3000 cycles after the host receiver's state became %0d",
                                s.remote[2], receiver_congested[HOST]));
        changes.push_back(pkts[last_status].tx_cycle);
        tick(pauses[k]);
      end
      $display("host group remote flag changes seen at cycles%s, status read every %0d cycles at most",
               changes_text(changes), poll);

      // a change is seen by the first read that executes after the interval end, so each lies up to one poll late
      for (int i = 0; i < changes.size(); i++) begin
        for (int j = i + 1; j < changes.size(); j++) begin
          real gap;
          real whole;
          gap = real'(changes[j] - changes[i]);
          whole = real'($rtoi(gap / interval_cycles + 0.5)) * interval_cycles;
          if (gap - whole > real'(poll) + 3.0 || whole - gap > real'(poll) + 3.0)
            fail($sformatf("remote flag changes at cycles %0d and %0d are %0.1f intervals of 5 ticks apart",
                           changes[i], changes[j], gap / interval_cycles));
        end
      end
      receiver_congested[HOST] = 1'b0;
      finish_run();
    endtask

    function string changes_text(longint values [$]);
      string text;
      text = "";
      foreach (values[k]) text = {text, $sformatf(" %0d", values[k])};
      return text;
    endfunction

    // initial state and run selection
    function new(virtual wenchi_rtr_bus bus_handle);
      bus = bus_handle;
      period_ns = 1.2987;
      ref_clk_running = 1'b1;
      void'($value$plusargs("period_ns=%f", period_ns));
      cycle = 0;
      reset_edges = 0;
      reset_release_cycle = 0;
      errors = 0;
      tests_done = 0;
      test_start_cycle = 0;
      last_status = -1;
      packet_count = 0;
      open_packets = 0;
      total_flits = 0;
      config_flow_next = 0;
      for (int p = 0; p < PORTS; p++) begin
        drive_rx_valid[p] = 1'b0;
        drive_rx_vc[p] = '0;
        drive_rx_flit[p] = '0;
        drive_tx_ready[p] = 1'b0;
        drive_tx_credit_valid[p] = 1'b0;
        drive_tx_credit_vc[p] = '0;
        drive_tx_credit_congested[p] = 1'b0;
        drive_tx_release_valid[p] = 1'b0;
        drive_tx_release_flow[p] = '0;
        offer_vc[p] = 0;
        sender_rr[p] = 0;
        for (int f = 0; f < FLOWS; f++) begin
          for (int v = 0; v < VCS; v++) next_vc_seq[p][v][f] = 0;
        end
      end
      begin_test();
      reset_partners();
    endfunction

    // the knobs of the partners and the generator, set back before each test of a run
    function void begin_test();
      test_start_cycle = cycle;
      test_first_packet = packet_count;
      test_first_flits = total_flits;
      measuring = 1'b0;
      measured_flits = 0;
      measure_latency = 1'b0;
      max_latency = 0;
      max_link_latency = 0;
      gen_on = 1'b0;
      gen_mode = GEN_MIXED;
      gen_backlog = 1'b0;
      gen_rate = 0;
      gen_ports = '0;
      gen_vc3_percent = 0;
      gen_kind1_percent = 0;
      expect_own_state = -1;
      own_state_checked = 0;
      ref_clk_running = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        sender_pause[p] = 1'b0;
        withhold_vc_cap[p] = 24;
        hold_release[p] = 1'b0;
        receiver_congested[p] = 1'b0;
        midpacket_stalls[p] = 0;
        drop_after[p] = 1;
        last_credit_cycle[p] = -1;
        for (int k = 0; k < 16; k++) streaming_drops[p][k] = 0;
        for (int k = 0; k < 4; k++) source_flit_cycle[p][k] = -1;
      end
      for (int f = 0; f < FLOWS; f++) begin
        hold_flow[f] = 1'b0;
        release_quota[f] = 0;
        lent[f] = 1'b0;
      end
      set_receivers(0, 0, 0, 0);
    endfunction

    // a run is one test, or several separated by commas, each from its own core reset
    task run();
      string tests;
      string names [$];
      int start;
      tests = "workload";
      void'($value$plusargs("test=%s", tests));
      trace = $test$plusargs("trace");
      start = 0;
      for (int k = 0; k <= tests.len(); k++) begin
        if (k == tests.len() || tests[k] == ",") begin
          names.push_back(tests.substr(start, k - 1));
          start = k + 1;
        end
      end
      $display("run %s, clk period %0.4f ns", tests, period_ns);
      foreach (names[k]) begin
        test_name = names[k];
        watchdog_cycles = (test_name == "flow_order") ? 150000 : 60000;
        void'($value$plusargs("watchdog=%d", watchdog_cycles));
        begin_test();
        $display("test %s from cycle %0d", test_name, cycle);
        case (test_name)
          "workload": test_throughput(1'b0);
          "single_flit": test_throughput(1'b1);
          "latency": test_latency();
          "congestion": test_congestion();
          "flow_order": test_flow_order();
          "config": test_config();
          "status_untracked": test_status_untracked();
          "status_held": test_status_held();
          "status_lost_to_head": test_status_lost_to_head();
          "core_reset": test_core_reset();
          "ref_reset": test_ref_reset();
          "ready_toggle": test_ready_toggle();
          "protocol_errors": test_protocol_errors();
          "flow_error_release": test_flow_error_release();
          "release_return_path": test_release_return_path();
          "count_collision": test_count_collision();
          "pin_after_late_grant": test_pin_after_late_grant();
          "unpinned_escape": test_unpinned_escape();
          "live_flow_second_input": test_live_flow_second_input();
          "escape_release_collision": test_escape_release_collision();
          "shared_error_register": test_shared_error_register();
          "credit_room": test_credit_room();
          "release_register_turns": test_release_register_turns();
          "output_vc_turns": test_output_vc_turns();
          "pin_ends_on_busy_input": test_pin_ends_on_busy_input();
          "room_on_busy_input": test_room_on_busy_input();
          "interval_length": test_interval_length();
          default: finish_fail($sformatf("unknown test %s", test_name));
        endcase
      end
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0 && tests_done == names.size()) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask
  endclass

endpackage
