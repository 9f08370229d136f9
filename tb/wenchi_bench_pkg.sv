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
    bit end_checks_done;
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
    int receiver_rel_total [FLOWS];
    int router_rel_total [FLOWS];
    int total_recv;
    int total_router_rel;
    bit event_flow [FLOWS];
    bit timeout_flow [FLOWS];
    int absorb_q [FLOWS][QUEUE_PORTS][$];
    int early_releases [FLOWS];
    longint ahead_since [FLOWS];
    int flows_ahead;
    int flow_open [FLOWS];
    int flow_source [FLOWS];
    int flow_dest [FLOWS];
    int flow_escape [FLOWS];
    int next_vc_seq [PORTS][VCS][FLOWS];
    int expect_vc_seq [PORTS][VCS][FLOWS];
    int pin_hist [FLOWS][$];
    int order_q [FLOWS][QUEUE_PORTS][$];
    entry_version_t tables [QUEUE_PORTS][DEST_ENTRIES][$];
    int config_owner [FLOWS];
    bit config_busy [FLOWS];
    bit lent [FLOWS];
    int status_request [FLOWS];
    int config_flow_next;
    int config_open;
    int expect_own_state;
    int own_state_checked;

    // expected status
    int exp_pin_timeouts;
    int possible_timeouts;
    int exp_escape_moves;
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

    // VC 3 packets keep flows of their own for each escape port, so that they move no pin
    function int flow_class(int src, int dest, int vc);
      entry_t e;
      if (vc != ESCAPE_VC) return -1;
      e = current_entry(src, dest);
      if (dest >= DEST_ENTRIES || !e.valid || e.escape > 3'd5) return HOST;
      return int'(e.escape);
    endfunction

    // a flow of the source's own range that already carries this source, destination and class, else a free one
    // while more than the reserve are free, so that random traffic leaves flows for the directed packets
    function int standard_flow(int src, int dest, int vc, int reserve = 0);
      int escape;
      int free_flow;
      int free_count;
      escape = flow_class(src, dest, vc);
      free_flow = -1;
      free_count = 0;
      for (int k = 0; k < FLOWS_PER_SOURCE; k++) begin
        int f;
        f = FLOWS_PER_SOURCE * src + k;
        if (flow_open[f] == 0) begin
          if (free_flow < 0) free_flow = f;
          free_count++;
        end else if (flow_source[f] == src && flow_dest[f] == dest && flow_escape[f] == escape) begin
          return f;
        end
      end
      return (free_count > reserve) ? free_flow : -1;
    endfunction

    // a flow ID stays with one source and one destination until the router has released its last packet
    function void claim_flow(int id, bit returning);
      int flow;
      flow = pkts[id].flow;

      // configuration flows are left to status reads and writes, so that a status read's flow has nothing in flight
      if (config_flow(flow)) begin
        fail($sformatf("bench gives configuration flow %0d to a data packet from %s", flow, port_name(pkts[id].src)));
        return;
      end
      if (flow_open[flow] > 0 && !returning && (flow_source[flow] != pkts[id].src || flow_dest[flow] != pkts[id].dest))
        fail($sformatf("bench gives flow %0d to %s and destination %0d while %0d of its packets from %s to destination %0d are open",
                       flow, port_name(pkts[id].src), pkts[id].dest, flow_open[flow], port_name(flow_source[flow]),
                       flow_dest[flow]));
      if (flow_open[flow] == 0) begin
        flow_source[flow] = pkts[id].src;
        flow_dest[flow] = pkts[id].dest;
        flow_escape[flow] = flow_class(pkts[id].src, pkts[id].dest, pkts[id].src_vc);
      end
      flow_open[flow]++;
    endfunction

    // packet creation
    function logic [127:0] random_flit();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function int create_packet(int src, int vc, int dest, int flow, int flit_count, bit kind,
                                         int length_field = -1, bit returning = 1'b0);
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
      if (!pkts[id].is_config) claim_flow(id, returning);
      send_q[src][vc].push_back(id);
      return id;
    endfunction

    function int data_packet(int src, int vc, int dest, int flit_count, int flow = -1);
      if (flow < 0) flow = standard_flow(src, dest, vc);
      if (flow < 0) finish_fail($sformatf("no free flow of %s for destination %0d", port_name(src), dest));
      return create_packet(src, vc, dest, flow, flit_count, 1'b0);
    endfunction

    // a packet that an escape route upstream sends back through this router keeps its source and flow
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
          status_request[flow] = id;
        end
        default: exp_opcode_error = 1'b1;
      endcase
      if (pkts[id].flits > 1) exp_length_error = 1'b1;
      if (opcode != OP_STATUS) owed[HOST][flow]++;
    endfunction

    function void head_accepted(int id);
      int src;
      src = pkts[id].src;
      pkts[id].state = IN_ROUTER;
      pkts[id].rx_cycle = cycle;
      pkts[id].rx_time = $realtime;
      pkts[id].vc_seq = next_vc_seq[src][pkts[id].src_vc][pkts[id].flow];
      next_vc_seq[src][pkts[id].src_vc][pkts[id].flow]++;
      recv_count[src][pkts[id].flow]++;
      total_recv++;
      if (pkts[id].is_config) config_accepted(id);
      if (trace) $display("trace %0d: %s taken, %s", cycle, port_name(src), packet_text(id));
    endfunction

    function void sender_accept(int p);
      int v;
      int id;
      v = offer_vc[p];
      id = cur_pkt[p][v];
      router_holds[p][v]++;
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
      if (expect_own_state >= 0) begin
        own_state_checked++;
        if (int'(bus.rx_credit_congested[p]) != expect_own_state)
          fail($sformatf("%s_rx_credit_congested is %0d, expected %0d", port_name(p), bus.rx_credit_congested[p],
                         expect_own_state));
      end
    endfunction

    // release bookkeeping
    function void config_released(int flow);
      int id;
      logic [127:0] head;
      int entry;
      id = config_owner[flow];
      if (id < 0) begin
        fail($sformatf("host_rx_release of configuration flow %0d with no configuration packet open", flow));
        return;
      end
      head = flits[id][0];
      entry = int'(head[33:27]);
      if (pkts[id].opcode == OP_ENTRY && entry < DEST_ENTRIES) begin
        for (int p = 0; p < PORTS; p++) begin
          for (int k = 0; k < tables[p][entry].size(); k++) begin
            if (int'(tables[p][entry][k].packet) == id) tables[p][entry][k].executed_by = 64'(cycle);
          end
        end
      end
      if (pkts[id].opcode == OP_ENABLES) enable_pending--;
      if (pkts[id].is_status && !pkts[id].response_seen)
        fail($sformatf("status read %0d released before its response left", id));
      pkts[id].state = EXECUTED;
      pkts[id].done_cycle = cycle;
      config_owner[flow] = -1;
      config_busy[flow] = 1'b0;
      config_open--;
      open_packets--;
    endfunction

    function int owed_total(int flow);
      int n;
      n = 0;
      for (int p = 0; p < PORTS; p++) n += owed[p][flow];
      return n;
    endfunction

    function string releases_ahead(int flow);
      for (int p = 0; p < PORTS; p++) begin
        if (!event_flow[flow] && !timeout_flow[flow] && router_rel[p][flow] > owed[p][flow])
          return $sformatf("%0d releases on %s_rx_release, but only %0d owed there by the receivers' releases in grant order and by early releases",
                           router_rel[p][flow], port_name(p), owed[p][flow]);
      end
      if (router_rel_total[flow] > owed_total(flow))
        return $sformatf("%0d releases sent upstream, but receivers returned %0d and %0d were released early",
                         router_rel_total[flow], receiver_rel_total[flow], early_releases[flow]);
      return "";
    endfunction

    // the bench learns of a pin move when the moving head leaves, a few cycles after the grant that sends the early
    // releases, so a release that is not owed yet fails only if it stays unexplained
    function void check_releases_ahead();
      for (int f = 0; f < FLOWS; f++) begin
        string text;
        if (ahead_since[f] < 0) continue;
        text = releases_ahead(f);
        if (text == "" || cycle - ahead_since[f] > 16) begin
          if (text != "") fail($sformatf("flow %0d: %s, for %0d cycles", f, text, cycle - ahead_since[f]));
          ahead_since[f] = -1;
          flows_ahead--;
        end
      end
    endfunction

    function void observe_release(int p);
      int flow;
      flow = int'(bus.rx_release_flow[p]);
      if (trace) $display("trace %0d: %s_rx_release flow %0d", cycle, port_name(p), flow);
      router_rel[p][flow]++;
      router_rel_total[flow]++;
      total_router_rel++;
      if (router_rel[p][flow] > recv_count[p][flow]) begin
        fail($sformatf("%s_rx_release for flow %0d, release %0d on that port, which has taken only %0d packets of it",
                       port_name(p), flow, router_rel[p][flow], recv_count[p][flow]));
      end else if (config_flow(flow)) begin
        if (p != HOST || router_rel[p][flow] > owed[p][flow])
          fail($sformatf("%s_rx_release for configuration flow %0d before it was owed", port_name(p), flow));
        else config_released(flow);
      end else begin
        if (flow_open[flow] > 0) flow_open[flow]--;
        if (ahead_since[flow] < 0 && releases_ahead(flow) != "") begin
          ahead_since[flow] = cycle;
          flows_ahead++;
        end
      end
    endfunction

    // a release from output o is owed to the input of the oldest unreleased packet of the flow granted on o
    function void receiver_released(int p, int id);
      int flow;
      int oldest;
      flow = pkts[id].flow;
      receiver_rel_total[flow]++;

      // packets released early on a pin move take the first releases from their output, and nothing more is owed
      if (absorb_q[flow][p].size() > 0) begin
        oldest = absorb_q[flow][p].pop_front();
        pkts[oldest].release_cycle = cycle;
        if (trace) $display("trace %0d: %s_tx_release flow %0d, absorbed by packet %0d", cycle, port_name(p), flow,
                            oldest);
        return;
      end
      if (order_q[flow][p].size() == 0) begin
        fail($sformatf("bench released flow %0d on %s with no delivered packet", flow, port_name(p)));
        return;
      end
      oldest = order_q[flow][p].pop_front();
      pkts[oldest].release_cycle = cycle;
      if (trace) $display("trace %0d: %s_tx_release flow %0d, matched to packet %0d", cycle, port_name(p), flow, oldest);
      owed[pkts[oldest].src][flow]++;
    endfunction

    // a grant away from the port where a flow still has packets in flight moves its pin, and those packets are owed
    // upstream at once
    function void release_left_behind(int id);
      int flow;
      flow = pkts[id].flow;
      if (config_flow(flow)) return;
      for (int p = 0; p < PORTS; p++) begin
        if (p == pkts[id].out_port) continue;
        while (order_q[flow][p].size() > 0) begin
          int other;
          other = order_q[flow][p].pop_front();
          absorb_q[flow][p].push_back(other);
          owed[pkts[other].src][flow]++;
          early_releases[flow]++;
          if (trace) $display("trace %0d: flow %0d moved to %s, packet %0d on %s released early", cycle, flow,
                              port_name(pkts[id].out_port), other, port_name(p));
        end
      end
    endfunction

    // receiver side
    function int random_delay(int low, int high);
      if (high <= low) return low;
      return int'($urandom_range(high, low));
    endfunction

    function void packet_done(int p, int v, int id);
      pending_t owed_release;
      rx_pkt[p][v] = -1;
      if (id < 0) return;
      pkts[id].state = DELIVERED;
      pkts[id].done_cycle = cycle;
      if (!pkts[id].is_status) open_packets--;
      owed_release.packet = 32'(id);
      owed_release.value = 32'(pkts[id].flow);
      owed_release.due = 64'(cycle + random_delay(release_delay_min[p], release_delay_max[p]));
      release_pend[p].push_back(owed_release);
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
    endfunction

    // two packets of a flow that are in flight together must share one output VC
    function void check_pin(int id);
      int flow;
      flow = pkts[id].flow;
      while (pin_hist[flow].size() > 0) begin
        int oldest;
        oldest = pin_hist[flow][0];
        if (pkts[oldest].release_cycle < 0 || pkts[oldest].release_cycle > cycle - 4000) break;
        void'(pin_hist[flow].pop_front());
      end
      if (event_flow[flow] || timeout_flow[flow]) return;
      foreach (pin_hist[flow][k]) begin
        int other;
        other = pin_hist[flow][k];
        if (pkts[other].release_cycle >= 0 && pkts[other].release_cycle < cycle) continue;
        if (pkts[other].out_port != pkts[id].out_port || pkts[other].out_vc != pkts[id].out_vc)
          fail($sformatf("flow %0d left on %s/vc%0d while its packet %0d on %s/vc%0d was unreleased: %s", flow,
                         port_name(pkts[id].out_port), pkts[id].out_vc, other, port_name(pkts[other].out_port),
                         pkts[other].out_vc, packet_text(id)));
      end
    endfunction

    // packets of a flow that arrive on one VC of one input leave in their arrival order
    function void check_order(int id);
      int src;
      int vc;
      int flow;
      src = pkts[id].src;
      vc = pkts[id].src_vc;
      flow = pkts[id].flow;
      if (!event_flow[flow] && !timeout_flow[flow] && pkts[id].vc_seq != expect_vc_seq[src][vc][flow])
        fail($sformatf("flow %0d from %s/vc%0d out of order: %s arrived as number %0d on its VC, expected number %0d",
                       flow, port_name(src), vc, packet_text(id), pkts[id].vc_seq, expect_vc_seq[src][vc][flow]));
      if (pkts[id].vc_seq + 1 > expect_vc_seq[src][vc][flow]) expect_vc_seq[src][vc][flow] = pkts[id].vc_seq + 1;
    endfunction

    function void receive_status(int p, int v, logic [127:0] flit);
      int flow;
      int id;
      logic [127:0] request;
      flow = int'(flit[13:7]);
      id = status_request[flow];
      request = flits[id][0];
      status_request[flow] = -1;
      if ((pkts[id].src_vc == ESCAPE_VC) != (v == ESCAPE_VC))
        fail($sformatf("status response to a request on vc%0d left on vc%0d", pkts[id].src_vc, v));
      if (flit[18:0] !== {1'b1, 4'd1, request[13:0]})
        fail($sformatf("status response head fields %h, expected %h", flit[18:0], {1'b1, 4'd1, request[13:0]}));
      if (flit[22:19] !== 4'd5 || flit[47:23] !== '0 || flit[127:123] !== '0)
        fail($sformatf("status response has a wrong opcode or nonzero reserved bits: %h", flit));
      pkts[id].response_seen = 1'b1;
      pkts[id].response = flit;
      pkts[id].tx_cycle = cycle;
      pkts[id].out_port = p;
      pkts[id].out_vc = v;
      order_q[flow][p].push_back(id);
      packet_done(p, v, id);
    endfunction

    function void receive_head(int p, int v, logic [127:0] flit);
      int id;
      int flow;
      int need;
      flow = int'(flit[13:7]);

      // the receiver frees a slot no later than the router can count its credit, so its free slots bound the router's
      need = credit_need(length_flits(flit[17:14]));
      if (BUFFER_FLITS - occupancy[p][v] + 1 < need)
        fail($sformatf("head of flow %0d with %0d flits left on %s/vc%0d while the receiver had %0d free slots, fewer than the %0d it needs",
                       flow, length_flits(flit[17:14]), port_name(p), v, BUFFER_FLITS - occupancy[p][v] + 1, need));

      if (p == HOST && flit[18] && config_flow(flow) && status_request[flow] >= 0 && flit[22:19] == 4'd5) begin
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

      // a head that spent PIN_WAIT cycles in the router may have timed out and moved its flow's pin
      if (pkts[id].src_vc != ESCAPE_VC && !event_flow[flow] && cycle - pkts[id].rx_cycle > longint'(exp_pin_wait)) begin
        possible_timeouts++;
        if (!timeout_flow[flow])
          $display("note cycle %0d: %s waited %0d cycles, so flow %0d may have timed out", cycle, packet_text(id),
                   cycle - pkts[id].rx_cycle, flow);
        timeout_flow[flow] = 1'b1;
      end

      check_route(id);
      check_pin(id);
      check_order(id);
      release_left_behind(id);
      pin_hist[flow].push_back(id);

      // a packet granted on its port before a move, whose head leaves after the moving one, was released early too
      if (absorb_q[flow][p].size() > 0) begin
        absorb_q[flow][p].push_back(id);
        owed[pkts[id].src][flow]++;
        early_releases[flow]++;
      end else begin
        order_q[flow][p].push_back(id);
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
          if (hold_flow[int'(release_pend[p][k].value) % FLOWS]) continue;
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
          for (int v = 0; v < VCS; v++) expect_vc_seq[p][v][f] = next_vc_seq[p][v][f];
          recv_count[p][f] = 0;
          router_rel[p][f] = 0;
          owed[p][f] = 0;
        end
      end
      for (int f = 0; f < FLOWS; f++) begin
        receiver_rel_total[f] = 0;
        router_rel_total[f] = 0;
        pin_hist[f].delete();
        timeout_flow[f] = 1'b0;
        early_releases[f] = 0;
        ahead_since[f] = -1;
        flow_open[f] = 0;
        for (int p = 0; p < PORTS; p++) begin
          order_q[f][p].delete();
          absorb_q[f][p].delete();
        end
        config_owner[f] = -1;
        config_busy[f] = 1'b0;
        status_request[f] = -1;
      end
      total_recv = 0;
      total_router_rel = 0;
      flows_ahead = 0;
      config_open = 0;
      reset_tables();
      exp_pin_timeouts = 0;
      possible_timeouts = 0;
      exp_escape_moves = 0;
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
        if (flows_ahead > 0) check_releases_ahead();
        for (int p = 0; p < PORTS; p++) begin
          drive_sender(p);
          drive_receiver(p);
        end
      end
      if (cycle > watchdog_cycles) begin
        $display("ERROR cycle %0d [%s]: watchdog, the run did not finish in %0d cycles", cycle, test_name,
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
          dest = int'($urandom_range(17, 0));
          vc = backlog_vc;
          flit_count = ($urandom_range(1, 0) == 1) ? 5 : 1;
        end
        GEN_SINGLE: begin
          dest = int'($urandom_range(17, 0));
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
      // each source and destination of the workload has a flow of its own
      if (gen_mode == GEN_MIXED) flow = standard_flow(p, dest, vc, 6);
      else flow = FLOWS_PER_SOURCE * p + dest;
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
          if (!config_busy[f]) begin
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

    function void check_status(status_t s, string label, logic [5:0] congested = '0,
                                         logic [3:0] remote = '0, bit check_flags = 1'b1);
      string text;
      text = "";
      if (s.pin_timeouts < exp_pin_timeouts || s.pin_timeouts > exp_pin_timeouts + possible_timeouts)
        text = {text, $sformatf(" pin_timeouts %0d (expected %0d, and up to %0d more after long waits)", s.pin_timeouts,
                                exp_pin_timeouts, possible_timeouts)};
      if (s.escape_moves != exp_escape_moves)
        text = {text, $sformatf(" escape_moves %0d (expected %0d)", s.escape_moves, exp_escape_moves)};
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
      else $display("status (%s): pin_timeouts %0d escape_moves %0d sticky %0d%0d%0d congested %b remote %b", label,
                    s.pin_timeouts, s.escape_moves, s.release_error, s.length_error, s.opcode_error, s.congested,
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
            $display("  %s flow %0d: %0d packets taken, %0d released upstream", port_name(p), f, recv_count[p][f],
                     router_rel[p][f]);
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
      wait_drained("end of run, status read");
      for (int id = 0; id < packet_count; id++) begin
        if (!(pkts[id].state inside {DELIVERED, EXECUTED, LOST}))
          fail($sformatf("%s ended in state %s", packet_text(id), pkts[id].state.name()));
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int f = 0; f < FLOWS; f++) begin
          if (router_rel[p][f] != recv_count[p][f])
            fail($sformatf("%s flow %0d: %0d packets taken, %0d released upstream", port_name(p), f, recv_count[p][f],
                           router_rel[p][f]));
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
          if (order_q[f][p].size() != 0 || absorb_q[f][p].size() != 0)
            fail($sformatf("flow %0d: %0d packets delivered on %s never released", f,
                           order_q[f][p].size() + absorb_q[f][p].size(), port_name(p)));
        end
        if (!config_flow(f) && releases_ahead(f) != "") fail($sformatf("flow %0d at the end: %s", f, releases_ahead(f)));
      end
      end_checks_done = 1'b1;
      $display("%0d packets, %0d flits delivered, %0d cycles", packet_count, total_flits, cycle);
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0 && end_checks_done) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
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

      // preference for the port that is not congested, then the escape take-over
      expect_route(3, 26, adaptive_outputs(6'b000010), 6);
      expect_route(HOST, 26, adaptive_outputs(6'b000010), 3, 1);
      expect_route(1, 27, output_bit(3, ESCAPE_VC), 6);
      expect_route(HOST, 24, output_bit(3, ESCAPE_VC), 2, 2);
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
      while (config_busy[flow]) tick();
      config_busy[flow] = 1'b1;
      lent[flow] = 1'b1;

      // configuration packets count in the arrival order of their VC but are never checked against it
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < VCS; v++) expect_vc_seq[p][v][flow] = next_vc_seq[p][v][flow];
      end
    endtask

    function void return_flow(int flow);
      if (flow < FIRST_CONFIG_FLOW) return;
      lent[flow] = 1'b0;
      config_busy[flow] = 1'b0;
    endfunction

    task wait_releases(int flow, int port_a, int count_a, int port_b, int count_b, int limit);
      longint start;
      start = cycle;
      while ((router_rel[port_a][flow] < count_a || router_rel[port_b][flow] < count_b) && cycle - start < limit) tick();
      tick(10);
    endtask

    // one entry of the flow table through two runs, then through a move and its absorbed releases. Input a starts
    // the flow, pinned on an adaptive VC or on its escape port on VC 3, and input b joins it, an even input in the
    // first pass and an odd one in the second, so that each flow's newer run comes from two different inputs. Entry 26
    // gives each input i the candidates i + 1 and i + 2 and the escape port i + 3, so a and b have different escape
    // ports.
    task sweep_flow(int flow, bit escape_pin);
      int a;
      int b;
      int first;
      int id;
      int a_before;
      int b_before;
      int c;
      int c_before;
      int third;
      int early;
      int backlog;
      int others [3];
      int last;
      longint a_free;
      longint start;
      logic [23:0] pin;
      logic [23:0] entry_a;
      a = flow % PORTS;
      b = 2 * ((flow / PORTS) % 3) + int'(escape_pin);
      if (b == a) b = (b + 2) % PORTS;
      entry_a = adaptive_outputs(6'((1 << ((a + 1) % PORTS)) | (1 << ((a + 2) % PORTS)))) |
                output_bit((a + 3) % PORTS, ESCAPE_VC);
      lend_flow(flow);

      // two runs on one output: a's packets are released first and owed to a, then b's to b
      hold_flow[flow] = 1'b1;
      first = data_packet(a, escape_pin ? ESCAPE_VC : flow % 3, 26, 1, flow);
      pkts[first].expect_outputs = escape_pin ? output_bit((a + 3) % PORTS, ESCAPE_VC) : entry_a & ~output_bit((a + 3) % PORTS, ESCAPE_VC);
      wait_delivered(first, 40);
      pin = output_bit(pkts[first].out_port, pkts[first].out_vc);
      id = data_packet(a, (flow + 1) % 3, 26, 2, flow);
      pkts[id].expect_outputs = pin;
      wait_delivered(id, 40);
      id = create_packet(b, (flow + 2) % 3, 26, flow, 1, 1'b0, -1, 1'b1);
      pkts[id].expect_outputs = pin;
      wait_delivered(id, 40);

      // a head of the newer run's input joins it while both runs hold packets
      id = create_packet(b, flow % 3, 26, flow, 3, 1'b0, -1, 1'b1);
      pkts[id].expect_outputs = pin;
      wait_delivered(id, 40);

      // a head of a third input would need a third run, so it waits while both runs hold packets
      c = (b + 1) % PORTS;
      if (c == a) c = (b + 3) % PORTS;
      c_before = router_rel[c][flow];
      third = create_packet(c, (flow + 1) % 3, 26, flow, 1, 1'b0, -1, 1'b1);

      // in the first pass three flows of a in other groups of eight are released with this one, so that a's release
      // port is busy and a's run still owes upstream after the receiver has released both runs
      backlog = 0;
      if (!escape_pin) begin
        for (int p = 0; p < PORTS && backlog < 3; p++) begin
          if (p == a || p == pkts[first].out_port) continue;
          others[backlog] = ((flow / 8 + 2 * backlog + 1) % 13) * 8 + flow % 8;
          hold_flow[others[backlog]] = 1'b1;
          for (int k = 0; k < 5; k++) last = data_packet(a, backlog, p, 1, others[backlog]);
          backlog++;
        end
      end
      tick(30);
      if (pkts[third].state != IN_ROUTER)
        fail($sformatf("flow %0d granted a head from %s while runs from %s and %s held packets: %s", flow, port_name(c),
                       port_name(a), port_name(b), packet_text(third)));
      if (backlog > 0) wait_delivered(last, 60);
      a_before = router_rel[a][flow];
      b_before = router_rel[b][flow];
      hold_flow[flow] = 1'b0;
      for (int k = 0; k < backlog; k++) hold_flow[others[k]] = 1'b0;

      // a's run is the first to be free, once its last release has gone upstream, and only then may the third head go
      a_free = -1;
      start = cycle;
      while (!drained() && cycle - start < 400) begin
        tick();
        if (a_free < 0 && router_rel[a][flow] >= a_before + 2) a_free = cycle;
      end
      wait_drained("flow sweep, two runs", 400);
      if (a_free < 0 || pkts[third].tx_cycle <= a_free)
        fail($sformatf("flow %0d: the head from %s left at cycle %0d, before the run from %s had sent its last release upstream at cycle %0d",
                       flow, port_name(c), pkts[third].tx_cycle, port_name(a), a_free));
      if (router_rel[a][flow] != a_before + 2 || router_rel[b][flow] != b_before + 2 || router_rel[c][flow] != c_before + 1)
        fail($sformatf("flow %0d with two runs of two packets and a third head released %0d on %s, %0d on %s and %0d on %s",
                       flow, router_rel[a][flow] - a_before, port_name(a), router_rel[b][flow] - b_before, port_name(b),
                       router_rel[c][flow] - c_before, port_name(c)));

      // a VC 3 head from b moves the pin to b's escape port, and a's packet on the old output is owed at once
      hold_flow[flow] = 1'b1;
      first = data_packet(a, escape_pin ? ESCAPE_VC : (flow + 2) % 3, 26, 1, flow);
      pkts[first].expect_outputs = escape_pin ? output_bit((a + 3) % PORTS, ESCAPE_VC) : entry_a & ~output_bit((a + 3) % PORTS, ESCAPE_VC);
      wait_delivered(first, 40);
      a_before = router_rel[a][flow];
      b_before = router_rel[b][flow];
      event_flow[flow] = 1'b1;
      id = create_packet(b, ESCAPE_VC, 26, flow, 2, 1'b0, -1, 1'b1);
      pkts[id].expect_outputs = output_bit((b + 3) % PORTS, ESCAPE_VC);
      exp_escape_moves++;
      wait_delivered(id, 40);
      id = create_packet(b, flow % 3, 26, flow, 1, 1'b0, -1, 1'b1);
      pkts[id].expect_outputs = output_bit((b + 3) % PORTS, ESCAPE_VC);
      wait_delivered(id, 40);

      // a move within one port releases nothing early
      early = (pkts[first].out_port != (b + 3) % PORTS) ? 1 : 0;
      wait_releases(flow, a, a_before + early, b, b_before, 30);
      if (router_rel[a][flow] != a_before + early || router_rel[b][flow] != b_before)
        fail($sformatf("flow %0d moved from %s/vc%0d to %s/vc3 with one packet of %s in flight, released early %0d on %s and %0d on %s, expected %0d and 0",
                       flow, port_name(pkts[first].out_port), pkts[first].out_vc, port_name((b + 3) % PORTS), port_name(a),
                       router_rel[a][flow] - a_before, port_name(a), router_rel[b][flow] - b_before, port_name(b), early));

      // the old output's release is absorbed, and the two packets on the escape port are owed to b
      hold_flow[flow] = 1'b0;
      wait_drained("flow sweep, move", 400);
      if (router_rel[a][flow] != a_before + 1 || router_rel[b][flow] != b_before + 2)
        fail($sformatf("flow %0d after its releases: %0d more on %s and %0d more on %s, expected 1 and 2", flow,
                       router_rel[a][flow] - a_before, port_name(a), router_rel[b][flow] - b_before, port_name(b)));

      // with nothing in flight or absorbed the flow follows a's entry again, and b's escape port is not in it
      id = data_packet(a, (flow + 1) % 3, 26, 1, flow);
      pkts[id].expect_outputs = entry_a;
      wait_delivered(id, 40);
      wait_drained("flow sweep, probe", 400);
      event_flow[flow] = 1'b0;
      return_flow(flow);
    endtask

    function int departed(int first, int count);
      int n;
      n = 0;
      for (int id = first; id < first + count; id++) n += (pkts[id].tx_cycle >= 0);
      return n;
    endfunction

    // every flow up to its limit of 255 unreleased packets, six flows at a time, flow f from input f mod 6 to the next
    // port on VCs 0 to 2 with its releases held. 255 of its 256 packets must leave, in any order across the VCs, and
    // the last must wait for a release.
    task limit_sweep();
      for (int base = 0; base < FLOWS; base += PORTS) begin
        int first [PORTS];
        int flows;
        longint start;
        bit behind;
        flows = (FLOWS - base < PORTS) ? FLOWS - base : PORTS;
        for (int i = 0; i < flows; i++) begin
          lend_flow(base + i);
          hold_flow[base + i] = 1'b1;
          for (int k = 0; k < 256; k++) begin
            int id;
            id = data_packet(i, k % 3, (i + 1) % PORTS, 1, base + i);
            if (k == 0) first[i] = id;
          end
        end

        start = cycle;
        do begin
          tick();
          behind = 1'b0;
          for (int i = 0; i < flows; i++) behind |= (departed(first[i], 256) < 255);
        end while (behind && cycle - start < 2000);
        for (int i = 0; i < flows; i++) begin
          if (departed(first[i], 256) < 255)
            fail($sformatf("flow %0d from %s: %0d packets left in %0d cycles with none released, 255 may", base + i,
                           port_name(i), departed(first[i], 256), cycle - start));
        end

        tick(60);
        for (int i = 0; i < flows; i++) begin
          if (departed(first[i], 256) > 255)
            fail($sformatf("flow %0d from %s: all 256 packets left with none released, beyond the limit of 255",
                           base + i, port_name(i)));
          hold_flow[base + i] = 1'b0;
        end
        wait_drained("in-flight limit", 4000);
        for (int i = 0; i < flows; i++) return_flow(base + i);
      end
    endtask

    task wait_departed(int first, string label, longint limit = 1000);
      longint start;
      start = cycle;
      while (departed(first, packet_count - first) < packet_count - first) begin
        if (cycle - start > limit)
          finish_fail($sformatf("%s: %0d of %0d packets left in %0d cycles", label, departed(first, packet_count - first),
                                packet_count - first, limit));
        tick();
      end
    endtask

    // the limit on the escape VC, where the VC 3 head of each input is passed by two lower heads of its flow. Input i
    // pins flow i on VC 3 of port i + 1 and takes it to 253 unreleased packets, the last 32 with their credits withheld,
    // and flow i + 6 waits on VC 2 behind credits withheld on the same port. Three credits are then returned, the heads
    // on VCs 0 and 1 take the run to 255, and neither head on VC 3 may follow. The input looks up its four waiting heads
    // in turn, so four offsets of the credits meet every phase of that turn.
    task escape_limit(int offset);
      int first;
      int last;
      first = packet_count;
      for (int i = 0; i < PORTS; i++) begin
        hold_flow[i] = 1'b1;
        hold_flow[PORTS + i] = 1'b1;
        void'(data_packet(i, ESCAPE_VC, (i + 1) % PORTS, 1, i));
      end
      wait_departed(first, "escape limit, pin", 40);
      for (int k = 1; k < 221; k++) begin
        for (int i = 0; i < PORTS; i++) void'(data_packet(i, (k % 3 == 2) ? ESCAPE_VC : k % 3, (i + 1) % PORTS, 1, i));
      end
      wait_departed(first, "escape limit, fill");

      // credits withheld on both VCs
      for (int p = 0; p < PORTS; p++) begin
        withhold_vc_cap[p] = BUFFER_FLITS;
        withhold_left[p] = 2 * BUFFER_FLITS;
      end
      for (int k = 221; k < 253; k++) begin
        for (int i = 0; i < PORTS; i++) begin
          void'(data_packet(i, (k % 3 == 2) ? ESCAPE_VC : k % 3, (i + 1) % PORTS, 1, i));
          void'(data_packet(i, 2, (i + 1) % PORTS, 1, PORTS + i));
        end
      end
      wait_departed(first, "escape limit, last credits");
      for (int p = 0; p < PORTS; p++) begin
        if (withheld[p][ESCAPE_VC] != BUFFER_FLITS || withheld_total(p) != 2 * BUFFER_FLITS)
          fail($sformatf("escape limit: %s withholds %0d credits on vc3 and %0d in all, expected %0d and %0d", port_name(p),
                         withheld[p][ESCAPE_VC], withheld_total(p), BUFFER_FLITS, 2 * BUFFER_FLITS));
      end

      last = packet_count;
      for (int i = 0; i < PORTS; i++) begin
        void'(data_packet(i, 0, (i + 1) % PORTS, 1, i));
        void'(data_packet(i, 1, (i + 1) % PORTS, 1, i));
        void'(data_packet(i, 2, (i + 1) % PORTS, 1, PORTS + i));
        void'(data_packet(i, ESCAPE_VC, (i + 1) % PORTS, 1, i));
        void'(data_packet(i, ESCAPE_VC, (i + 1) % PORTS, 1, i));
      end
      tick(24 + offset);
      for (int p = 0; p < PORTS; p++) return_withheld(p, ESCAPE_VC, 3);
      tick(40);
      for (int i = 0; i < PORTS; i++) begin
        int left;
        left = 0;
        for (int id = last; id < packet_count; id++) left += (pkts[id].flow == i && pkts[id].tx_cycle >= 0);
        if (left != 2)
          fail($sformatf("flow %0d from %s on %s/vc3: %0d packets left with none released, 255 may", i, port_name(i),
                         port_name((i + 1) % PORTS), 253 + left));
        hold_flow[i] = 1'b0;
        hold_flow[PORTS + i] = 1'b0;
      end
      for (int p = 0; p < PORTS; p++) release_withheld(p);
      wait_drained("escape limit", 4000);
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
      start_router();
      set_receivers(0, 4, 150, 300);

      // heads of one flow at once on the three VCs of each of four inputs, slow releases
      for (int k = 0; k < 4; k++) begin
        for (int vc = 0; vc < 3; vc++) begin
          void'(data_packet(HOST, vc, 20, 1 + (k + vc) % 4, 90));
          void'(data_packet(1, vc, 20, 1 + (k + 2 * vc) % 4, 91));
          void'(data_packet(0, vc, 18, 2 + vc, 92));
          void'(data_packet(5, vc, 21, 1 + k % 2, 93));
        end
      end
      background(20, 6'b001111, 0, 0);
      tick(600);
      gen_on = 1'b0;
      wait_drained("several heads of one flow", 6000);

      // one destination from three inputs whose tables point to different ports, a flow for each input
      write_entry(0, 1'b0, 26, 1'b1, 6'b000010, 3'd1);
      write_entry(3, 1'b0, 26, 1'b1, 6'b000100, 3'd2);
      write_entry(5, 1'b0, 26, 1'b1, 6'b001000, 3'd3);
      wait_config_idle();
      for (int k = 0; k < 5; k++) begin
        id = data_packet(0, k % 3, 26, 1 + k, 98);
        pkts[id].expect_outputs = adaptive_outputs(6'b000010) | output_bit(1, ESCAPE_VC);
        id = data_packet(3, (k + 1) % 3, 26, 2 + k, 99);
        pkts[id].expect_outputs = adaptive_outputs(6'b000100) | output_bit(2, ESCAPE_VC);
        id = data_packet(5, (k + 2) % 3, 26, 3, 100);
        pkts[id].expect_outputs = adaptive_outputs(6'b001000) | output_bit(3, ESCAPE_VC);
        void'(data_packet(0, 0, 2, 2, 101));
        void'(data_packet(3, 1, 2, 3, 102));
      end
      wait_drained("one destination from three inputs", 6000);

      // a pinned VC without credits: the head takes the escape port after PIN_WAIT
      set_receivers(0, 0, 400, 400);
      write_register(OP_PIN_WAIT, 40);
      write_entry(0, 1'b0, 27, 1'b1, 6'b001000, 3'd1);
      wait_config_idle();
      event_flow[94] = 1'b1;
      withhold_vc_cap[3] = BUFFER_FLITS;
      withhold_left[3] = 4 * BUFFER_FLITS;
      for (int k = 0; k < 4; k++) first = data_packet(0, 0, 27, (k < 3) ? 9 : 5, 94);
      while (withheld_total(3) < BUFFER_FLITS) tick();
      tick(10);
      blocked = data_packet(0, 1, 27, 3, 94);
      pkts[blocked].expect_outputs = output_bit(1, ESCAPE_VC);
      exp_pin_timeouts++;
      wait_delivered(blocked, 500);
      escaped = data_packet(0, 2, 27, 2, 94);
      pkts[escaped].expect_outputs = output_bit(1, ESCAPE_VC);
      wait_delivered(escaped, 500);
      expect_status("after a pin timeout", 6'b000000, 4'b0000, 1'b0);
      release_withheld(3);
      write_register(OP_PIN_WAIT, 65535);
      wait_drained("pin timeout", 4000);

      // a pinned VC with 4 free slots holds a five-flit head until one more is freed, without a timeout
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
      id = data_packet(1, 1, 29, 5, 103);
      pkts[id].expect_outputs = output_bit(3, pinned_vc);
      expect_credit_wait(id, 3, pinned_vc, 1);

      // one free slot is enough for a single-flit head, and none holds it
      tick(10);
      return_withheld(3, pinned_vc, 1);
      tick(4);
      id = data_packet(1, 2, 29, 1, 103);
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

      // a VC 3 head of a pinned flow moves the pin to its escape port
      set_receivers(0, 0, 0, 0);
      write_entry(2, 1'b0, 28, 1'b1, 6'b100000, 3'd0);
      wait_config_idle();
      event_flow[95] = 1'b1;
      hold_release[MEMORY] = 1'b1;
      hold_release[0] = 1'b1;
      id = data_packet(2, 0, 28, 4, 95);
      pkts[id].expect_outputs = adaptive_outputs(6'b100000);
      wait_delivered(id);
      id = data_packet(2, ESCAPE_VC, 28, 2, 95);
      pkts[id].expect_outputs = output_bit(0, ESCAPE_VC);
      exp_escape_moves++;
      wait_delivered(id);
      id = data_packet(2, 1, 28, 3, 95);
      pkts[id].expect_outputs = output_bit(0, ESCAPE_VC);
      wait_delivered(id);
      expect_status("after an escape move", 6'b000000, 4'b0000, 1'b0);
      hold_release[MEMORY] = 1'b0;
      hold_release[0] = 1'b0;
      wait_drained("escape move", 4000);

      // the pin decides ahead of a changed entry and an invalid entry
      hold_release[2] = 1'b1;
      first = data_packet(1, 0, 2, 2, 96);
      pkts[first].expect_outputs = adaptive_outputs(6'b000100);
      wait_delivered(first);
      write_entry(1, 1'b0, 2, 1'b1, 6'b100000, 3'd5);
      wait_config_idle();
      id = data_packet(1, 1, 2, 3, 96);
      pkts[id].expect_outputs = output_bit(pkts[first].out_port, pkts[first].out_vc);
      wait_delivered(id);
      write_entry(1, 1'b0, 2, 1'b0, 6'b000100, 3'd2);
      wait_config_idle();
      id = data_packet(1, 2, 2, 1, 96);
      pkts[id].expect_outputs = output_bit(pkts[first].out_port, pkts[first].out_vc);
      wait_delivered(id);
      hold_release[2] = 1'b0;
      write_entry(1, 1'b0, 2, 1'b1, 6'b000100, 3'd2);
      wait_drained("pin ahead of the entry", 4000);

      limit_sweep();
      for (int offset = 0; offset < 4; offset++) escape_limit(offset);

      set_receivers(0, 3, 20, 120);
      background(30, '1);
      tick(1500);
      gen_on = 1'b0;
      wait_drained("background", 6000);

      // every entry of the flow table, after the random traffic because the moves exempt each flow from the pin checks
      set_receivers(0, 0, 0, 0);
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

      // partners leave reset at the next edge and offer at once
      first = data_packet(HOST, 0, 3, 2);
      pkts[first].expect_outputs = output_bit(HOST, ESCAPE_VC);
      probe = data_packet(1, 0, 3, 1);
      read_status(s);
      if (pkts[first].rx_cycle != reset_release_cycle + 2)
        fail($sformatf("first host flit after reset taken at cycle %0d, expected %0d", pkts[first].rx_cycle,
                       reset_release_cycle + 2));
      check_status(s, "after the reset");
      if (pkts[probe].state != QUEUED) fail("link1 took a flit before it was enabled");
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

    // a flow pinned away by PIN_WAIT comes back on VC 3, and its releases return by output
    task test_release_return_path();
      int first;
      int other;
      int host_before;
      int link2_before;
      int moved;
      int returned;
      int probe;
      longint start;
      start_router();
      set_receivers(0, 0, 0, 0);
      write_entry(0, 1'b1, 10, 1'b1, 6'b000100, 3'd0);
      write_register(OP_PIN_WAIT, 16);
      wait_config_idle();
      event_flow[5] = 1'b1;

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

      // the move to link0 releases the 32 packets left on link2 upstream at once
      host_before = router_rel[HOST][5];
      moved = data_packet(HOST, 0, 10, 1, 5);
      pkts[moved].expect_outputs = output_bit(0, ESCAPE_VC);
      exp_pin_timeouts++;
      wait_delivered(moved, 300);
      start = cycle;
      while (router_rel[HOST][5] < host_before + BUFFER_FLITS && cycle - start <= 80) tick();
      tick(10);
      if (router_rel[HOST][5] != host_before + BUFFER_FLITS || router_rel[2][5] != 0)
        fail($sformatf("after the pin move flow 5 released %0d times on host and %0d on link2, expected %0d and 0",
                       router_rel[HOST][5] - host_before, router_rel[2][5], BUFFER_FLITS));

      // the return pass is a third run of flow 5 (host to link2, host to link0, link2 to link0), which waits only
      // until the link2 run has sent its early releases
      returned = returning_packet(2, ESCAPE_VC, first);
      pkts[returned].expect_outputs = output_bit(0, ESCAPE_VC);
      start = cycle;
      while (pkts[returned].state inside {QUEUED, IN_ROUTER} && cycle - start <= 300) tick();
      if (pkts[returned].state inside {QUEUED, IN_ROUTER}) begin
        fail("the return pass of flow 5 waited 300 cycles with link2's releases held, so the protocol model chapter's PM-1 path cannot complete");
        hold_release[2] = 1'b0;
        release_withheld(2);
        wait_delivered(returned, 300);
      end
      tick(5);

      host_before = router_rel[HOST][5];
      link2_before = router_rel[2][5];
      hold_release[0] = 1'b0;
      start = cycle;
      while (router_rel[HOST][5] < host_before + 1 || router_rel[2][5] < link2_before + 1) begin
        if (cycle - start > 40) break;
        tick();
      end
      tick(10);
      if (router_rel[HOST][5] != host_before + 1 || router_rel[2][5] != link2_before + 1)
        fail($sformatf("after two releases on link0, flow 5 released %0d more times on host and %0d on link2, expected one each",
                       router_rel[HOST][5] - host_before, router_rel[2][5] - link2_before));
      expect_status("after the return pass", 6'b000000, 4'b0000, 1'b0);

      // the absorb count takes link2's 32 releases, so nothing more goes upstream and no release is an error
      host_before = router_rel[HOST][5];
      link2_before = router_rel[2][5];
      hold_release[2] = 1'b0;
      release_withheld(2);
      wait_drained("release return path", 3000);
      tick(20);
      if (router_rel[HOST][5] != host_before || router_rel[2][5] != link2_before)
        fail($sformatf("link2's releases of the early-released packets sent %0d more releases on host and %0d on link2, expected none",
                       router_rel[HOST][5] - host_before, router_rel[2][5] - link2_before));
      expect_status("after the absorbed releases", 6'b000000, 4'b0000, 1'b0);

      // with nothing left in flight or absorbed, flow 5 is no longer pinned and takes its entry's port again
      probe = data_packet(HOST, 0, 10, 1, 5);
      pkts[probe].expect_outputs = adaptive_outputs(6'b000100);
      wait_delivered(probe, 100);
      wait_drained("release return path, probe", 1000);
      if (router_rel[HOST][5] != BUFFER_FLITS + 2 || router_rel[2][5] != 1)
        fail($sformatf("flow 5 released %0d times on host and %0d on link2, expected %0d and 1", router_rel[HOST][5],
                       router_rel[2][5], BUFFER_FLITS + 2));
      finish_run();
    endtask

    // a head looked up before another head of its flow was granted follows the new pin
    task test_pin_after_late_grant();
      int first;
      int second;
      int gap;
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
        second = data_packet(src, 0, 12, 1, flow);
        wait_delivered(first, 300);
        wait_delivered(second, 300);
        if (pkts[second].rx_cycle != pkts[first].rx_cycle + 1)
          fail($sformatf("heads of flow %0d taken at cycles %0d and %0d, not one cycle apart", flow,
                         pkts[first].rx_cycle, pkts[second].rx_cycle));
        gap = int'(pkts[second].tx_cycle - pkts[first].tx_cycle);
        if (gap < 0) gap = -gap;
        if (pkts[second].out_port != pkts[first].out_port || pkts[second].out_vc != pkts[first].out_vc || gap > 2)
          fail($sformatf("heads of flow %0d left on %s/vc%0d and %s/vc%0d, %0d cycles apart", flow,
                         port_name(pkts[first].out_port), pkts[first].out_vc, port_name(pkts[second].out_port),
                         pkts[second].out_vc, gap));
        hold_release[2] = 1'b0;
        hold_release[3] = 1'b0;
        wait_drained("late grant", 2000);
      end
      finish_run();
    endtask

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
      end_checks_done = 1'b0;
      packet_count = 0;
      open_packets = 0;
      measuring = 1'b0;
      measured_flits = 0;
      total_flits = 0;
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
      config_flow_next = 0;
      expect_own_state = -1;
      own_state_checked = 0;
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
        sender_pause[p] = 1'b0;
        withhold_vc_cap[p] = 24;
        hold_release[p] = 1'b0;
        receiver_congested[p] = 1'b0;
        midpacket_stalls[p] = 0;
        drop_after[p] = 1;
        last_credit_cycle[p] = -1;
        for (int k = 0; k < 16; k++) streaming_drops[p][k] = 0;
        for (int k = 0; k < 4; k++) source_flit_cycle[p][k] = -1;
        for (int f = 0; f < FLOWS; f++) begin
          for (int v = 0; v < VCS; v++) next_vc_seq[p][v][f] = 0;
        end
      end
      for (int f = 0; f < FLOWS; f++) begin
        event_flow[f] = 1'b0;
        hold_flow[f] = 1'b0;
        lent[f] = 1'b0;
      end
      set_receivers(0, 0, 0, 0);
      reset_partners();
    endfunction

    task run();
      test_name = "workload";
      void'($value$plusargs("test=%s", test_name));
      trace = $test$plusargs("trace");
      watchdog_cycles = (test_name == "flow_order") ? 90000 : 60000;
      void'($value$plusargs("watchdog=%d", watchdog_cycles));
      $display("run %s, clk period %0.4f ns", test_name, period_ns);
      case (test_name)
        "workload": test_throughput(1'b0);
        "single_flit": test_throughput(1'b1);
        "latency": test_latency();
        "congestion": test_congestion();
        "flow_order": test_flow_order();
        "config": test_config();
        "core_reset": test_core_reset();
        "ref_reset": test_ref_reset();
        "ready_toggle": test_ready_toggle();
        "protocol_errors": test_protocol_errors();
        "release_return_path": test_release_return_path();
        "pin_after_late_grant": test_pin_after_late_grant();
        default: finish_fail($sformatf("unknown test %s", test_name));
      endcase
    endtask
  endclass

endpackage
