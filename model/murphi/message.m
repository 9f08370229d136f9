const
  ROUTERS: 3;
  FLOWS: 3;
  PACKETS: 2;
  LINK_DEPTH: 2;

  -- the plan's rules, each switch set true
  PIN_FALLBACK: true;
  ESCAPE_MOVES_PIN: true;
  END_TO_END_RELEASE: true;

  -- releases matched to arrivals in grant order, false keeps one input port per flow
  RELEASE_PER_INPUT: true;

  -- grant order kept per output port, false keeps one order for the whole flow
  MATCH_PER_OUTPUT: true;

  -- false leaves a misdirected release to the deadlock check
  CHECK_RELEASE_PORTS: true;
  ZERO_COUNT_IS_ERROR: true;

  -- runs of unreleased packets per flow entry, 2*PACKETS never makes a head wait
  RUN_LIMIT: 2*PACKETS;

  -- on a pin move, release the runs left behind upstream at once and absorb their releases later
  EARLY_RELEASE: false;

  -- false lets a VC 3 head wait for a release from downstream, leaving only the deadlock check
  ESCAPE_WAIT_IS_ERROR: true;

  NEXT: 0;
  PREV: 1;
  HOST: 2;
  MEM: 2;

  ADAPTIVE: 0;
  ESCAPE: 1;

type
  router: 0..ROUTERS-1;
  flow: 0..FLOWS-1;
  seqno: 0..PACKETS-1;
  count: 0..2*PACKETS;
  inport: 0..2;
  outport: 0..2;
  vcindex: 0..1;
  slot: 0..LINK_DEPTH-1;
  depth: 0..LINK_DEPTH;
  runindex: 0..RUN_LIMIT-1;
  runcount: 0..RUN_LIMIT;

  packet: record
    f: flow;
    s: seqno;
  end;

  queue: record
    len: depth;
    item: array [slot] of packet;
  end;

  flowrun: record
    input: inport;
    output: outport;
    inflight: count;
    owed: count;
  end;

  entry: record
    cnt: count;
    pin_port: outport;
    pin_vc: vcindex;
    input: inport;
    owed: count;
    runs: runcount;
    run: array [runindex] of flowrun;
    absorb_port: outport;
    absorb: count;
  end;

var
  q: array [router] of array [inport] of array [vcindex] of queue;
  credit: array [router] of array [outport] of array [vcindex] of depth;
  mem_buffer: array [router] of packet;
  mem_busy: array [router] of boolean;
  table: array [router] of array [flow] of entry;
  sent: array [flow] of count;

  -- checker state, not hardware
  delivered: array [flow] of array [seqno] of boolean;
  event: array [flow] of boolean;
  out_count: array [router] of array [flow] of array [outport] of count;
  unreleased: array [router] of array [flow] of array [inport] of count;
  host_unreleased: array [flow] of count;

function next_router(r: router): router;
begin
  return (r + 1) % ROUTERS;
end;

function prev_router(r: router): router;
begin
  return (r + ROUTERS - 1) % ROUTERS;
end;

-- every flow goes two hops forward, from router f to router f+2
function source(f: flow): router;
begin
  return f;
end;

function destination(f: flow): router;
begin
  return (f + 2) % ROUTERS;
end;

function candidate_port(r: router; d: router): outport;
begin
  if d = r then return MEM; end;
  return NEXT;
end;

-- escape tree is the chain 0-1-2, the link from 2 to 0 is not on it
function escape_port(r: router; d: router): outport;
begin
  if d = r then return MEM; end;
  if d > r then return NEXT; end;
  return PREV;
end;

function capacity(i: inport; v: vcindex): depth;
begin
  if i = HOST | v = ESCAPE then return 1; end;
  return LINK_DEPTH;
end;

-- input port on the far side of an output link
function far_input(o: outport): inport;
begin
  if o = NEXT then return PREV; end;
  return NEXT;
end;

function far_router(r: router; o: outport): router;
begin
  if o = NEXT then return next_router(r); end;
  return prev_router(r);
end;

function output_free(r: router; o: outport; v: vcindex): boolean;
begin
  if o = MEM then return !mem_busy[r]; end;
  return credit[r][o][v] > 0;
end;

function pinned(r: router; f: flow): boolean;
begin
  return table[r][f].cnt > 0;
end;

procedure push(r: router; i: inport; v: vcindex; p: packet);
begin
  assert q[r][i][v].len < capacity(i, v) "flit without a credit";
  q[r][i][v].item[q[r][i][v].len] := p;
  q[r][i][v].len := q[r][i][v].len + 1;
end;

procedure pop(r: router; i: inport; v: vcindex);
begin
  for k: slot do
    if k + 1 < q[r][i][v].len then
      q[r][i][v].item[k] := q[r][i][v].item[k + 1];
    end;
  end;
  q[r][i][v].len := q[r][i][v].len - 1;
  undefine q[r][i][v].item[q[r][i][v].len];
end;

-- a grant joins the newest run when its ports match
function needs_run(r: router; f: flow; i: inport; o: outport): boolean;
var n: runcount;
begin
  n := table[r][f].runs;
  if n = 0 then return true; end;
  return table[r][f].run[n - 1].input != i | table[r][f].run[n - 1].output != o;
end;

-- with every run taken, only the newest run's input may add a packet at the pin
function run_room(r: router; f: flow; i: inport; o: outport): boolean;
begin
  if !RELEASE_PER_INPUT | table[r][f].runs < RUN_LIMIT then return true; end;
  return table[r][f].cnt > 0 & !needs_run(r, f, i, o);
end;

-- oldest run with a packet in flight on o, RUN_LIMIT when there is none
function matching_run(r: router; f: flow; o: outport): runcount;
begin
  for k: runindex do
    if k < table[r][f].runs
       & table[r][f].run[k].inflight > 0
       & (table[r][f].run[k].output = o | !MATCH_PER_OUTPUT) then
      return k;
    end;
  end;
  return RUN_LIMIT;
end;

-- drop runs with nothing in flight and nothing owed, keeping the order of the rest
procedure free_runs(r: router; f: flow);
var n: runcount;
begin
  n := 0;
  for k: runindex do
    if k < table[r][f].runs then
      if table[r][f].run[k].inflight > 0 | table[r][f].run[k].owed > 0 then
        table[r][f].run[n] := table[r][f].run[k];
        n := n + 1;
      end;
    end;
  end;
  for k: runindex do
    if k >= n then undefine table[r][f].run[k]; end;
  end;
  table[r][f].runs := n;
end;

-- pin move with early release: every run left off the new pin owes its packets in flight now
procedure leave_behind(r: router; f: flow; o: outport);
begin
  for k: runindex do
    if k < table[r][f].runs then
      if table[r][f].run[k].output != o & table[r][f].run[k].inflight > 0 then
        assert table[r][f].absorb = 0 | table[r][f].absorb_port = table[r][f].run[k].output
          "releases absorbed from two outputs";
        table[r][f].absorb_port := table[r][f].run[k].output;
        table[r][f].absorb := table[r][f].absorb + table[r][f].run[k].inflight;
        table[r][f].run[k].owed := table[r][f].run[k].owed + table[r][f].run[k].inflight;
        table[r][f].run[k].inflight := 0;
      end;
    end;
  end;
end;

procedure grant(r: router; i: inport; v: vcindex; o: outport; w: vcindex; move: boolean);
var p: packet;
    n: router;
    k: runcount;
begin
  p := q[r][i][v].item[0];
  pop(r, i, v);

  -- credit for the freed slot goes back upstream
  if i != HOST then
    if i = PREV then n := prev_router(r); else n := next_router(r); end;
    assert credit[n][far_input(i)][v] < capacity(i, v) "credit overflow";
    credit[n][far_input(i)][v] := credit[n][far_input(i)][v] + 1;
  end;

  if o = MEM then
    mem_buffer[r] := p;
    mem_busy[r] := true;
  else
    credit[r][o][w] := credit[r][o][w] - 1;
    push(far_router(r, o), far_input(o), w, p);
  end;

  if EARLY_RELEASE & RELEASE_PER_INPUT & move & pinned(r, p.f) then
    if table[r][p.f].pin_port != o then
      leave_behind(r, p.f, o);
    end;
  end;

  table[r][p.f].cnt := table[r][p.f].cnt + 1;
  if move then
    table[r][p.f].pin_port := o;
    table[r][p.f].pin_vc := w;
  end;
  out_count[r][p.f][o] := out_count[r][p.f][o] + 1;
  unreleased[r][p.f][i] := unreleased[r][p.f][i] + 1;
  if RELEASE_PER_INPUT then
    if needs_run(r, p.f, i, o) then
      assert table[r][p.f].runs < RUN_LIMIT "grant beyond the run limit";
      k := table[r][p.f].runs;
      table[r][p.f].run[k].input := i;
      table[r][p.f].run[k].output := o;
      table[r][p.f].run[k].inflight := 0;
      table[r][p.f].run[k].owed := 0;
      table[r][p.f].runs := k + 1;
    end;
    k := table[r][p.f].runs - 1;
    table[r][p.f].run[k].inflight := table[r][p.f].run[k].inflight + 1;

    -- per-hop release, the fault that end-to-end chaining removes
    if !END_TO_END_RELEASE & i != HOST then
      table[r][p.f].run[k].owed := table[r][p.f].run[k].owed + 1;
    end;
  else
    table[r][p.f].input := i;
    if !END_TO_END_RELEASE & i != HOST then
      table[r][p.f].owed := table[r][p.f].owed + 1;
    end;
  end;
end;

procedure clear_idle(r: router; f: flow);
begin
  if table[r][f].cnt = 0 then
    undefine table[r][f].pin_port;
    undefine table[r][f].pin_vc;
    if table[r][f].owed = 0 then
      undefine table[r][f].input;
    end;
  end;
end;

-- release from a receiver
procedure receive_release(r: router; o: outport; f: flow);
var k: runcount;
begin
  -- the hardware drops such a release and sets a sticky status bit
  if !ZERO_COUNT_IS_ERROR & table[r][f].cnt = 0 then return; end;
  assert table[r][f].cnt > 0 "release for a flow with a zero count";
  assert !CHECK_RELEASE_PORTS | out_count[r][f][o] > 0 "release from a port with no packet of the flow in flight";
  if out_count[r][f][o] > 0 then
    out_count[r][f][o] := out_count[r][f][o] - 1;
  end;
  table[r][f].cnt := table[r][f].cnt - 1;

  -- packets left behind by a pin move are older than any run on their output
  if RELEASE_PER_INPUT then
    k := matching_run(r, f, o);
    if table[r][f].absorb > 0 & table[r][f].absorb_port = o then
      table[r][f].absorb := table[r][f].absorb - 1;
      if table[r][f].absorb = 0 then undefine table[r][f].absorb_port; end;
    elsif k < RUN_LIMIT then
      table[r][f].run[k].inflight := table[r][f].run[k].inflight - 1;

      -- per-hop releases stop at the source
      if END_TO_END_RELEASE | table[r][f].run[k].input = HOST then
        table[r][f].run[k].owed := table[r][f].run[k].owed + 1;
      end;
      free_runs(r, f);
    else
      assert !END_TO_END_RELEASE "release with no input port to return to";
    end;
  elsif END_TO_END_RELEASE | source(f) = r then
    table[r][f].owed := table[r][f].owed + 1;
  end;

  clear_idle(r, f);
end;

procedure send_release(r: router; i: inport; f: flow);
var u: router;
begin
  assert !CHECK_RELEASE_PORTS | unreleased[r][f][i] > 0 "release sent to a port with no unreleased packet of the flow";
  if unreleased[r][f][i] > 0 then
    unreleased[r][f][i] := unreleased[r][f][i] - 1;
  end;
  if i = HOST then
    assert !CHECK_RELEASE_PORTS | host_unreleased[f] > 0 "release at the host for a packet it did not send";
    if host_unreleased[f] > 0 then
      host_unreleased[f] := host_unreleased[f] - 1;
    end;
  else
    if i = PREV then u := prev_router(r); else u := next_router(r); end;
    receive_release(u, far_input(i), f);
  end;
end;

function run_total(r: router; f: flow): count;
var n: count;
begin
  n := table[r][f].absorb;
  for k: runindex do
    if k < table[r][f].runs then n := n + table[r][f].run[k].inflight; end;
  end;
  return n;
end;

function all_done(): boolean;
begin
  for f: flow do
    if sent[f] < PACKETS | host_unreleased[f] > 0 then return false; end;
    for s: seqno do
      if !delivered[f][s] then return false; end;
    end;
    for r: router do
      if table[r][f].cnt > 0 | table[r][f].owed > 0 then return false; end;
      if table[r][f].runs > 0 | table[r][f].absorb > 0 then return false; end;
      for i: inport do
        if unreleased[r][f][i] > 0 then return false; end;
      end;
    end;
  end;
  return true;
end;

startstate
  for r: router do
    for i: inport do
      for v: vcindex do
        q[r][i][v].len := 0;
        undefine q[r][i][v].item;
      end;
    end;
    for o: outport do
      for v: vcindex do
        if o = MEM then
          credit[r][o][v] := 0;
        else
          credit[r][o][v] := capacity(far_input(o), v);
        end;
      end;
    end;
    undefine mem_buffer[r];
    mem_busy[r] := false;
    for f: flow do
      table[r][f].cnt := 0;
      table[r][f].owed := 0;
      table[r][f].runs := 0;
      table[r][f].absorb := 0;
      undefine table[r][f].run;
      undefine table[r][f].absorb_port;
      undefine table[r][f].pin_port;
      undefine table[r][f].pin_vc;
      undefine table[r][f].input;
      for i: inport do
        unreleased[r][f][i] := 0;
      end;
      for o: outport do
        out_count[r][f][o] := 0;
      end;
    end;
  end;
  for f: flow do
    sent[f] := 0;
    event[f] := false;
    host_unreleased[f] := 0;
    for s: seqno do
      delivered[f][s] := false;
    end;
  end;
end;

-- host injection
ruleset f: flow do
  rule "host sends"
    sent[f] < PACKETS & q[source(f)][HOST][ADAPTIVE].len = 0
  ==>
  var p: packet;
  begin
    p.f := f;
    p.s := sent[f];
    push(source(f), HOST, ADAPTIVE, p);
    sent[f] := sent[f] + 1;
    host_unreleased[f] := host_unreleased[f] + 1;
  end;
end;

-- output that a head may ask for on output VC w
function requested_port(r: router; i: inport; v: vcindex; w: vcindex): outport;
var f: flow;
begin
  f := q[r][i][v].item[0].f;
  if v = ESCAPE | (!pinned(r, f) & w = ESCAPE) then
    return escape_port(r, destination(f));
  end;
  if pinned(r, f) then return table[r][f].pin_port; end;
  return candidate_port(r, destination(f));
end;

function may_request(r: router; i: inport; v: vcindex; w: vcindex): boolean;
var f: flow;
begin
  f := q[r][i][v].item[0].f;
  if v = ESCAPE then return w = ESCAPE; end;
  if pinned(r, f) then return w = table[r][f].pin_vc; end;
  if w = ESCAPE then
    return !output_free(r, candidate_port(r, destination(f)), ADAPTIVE);
  end;
  return true;
end;

-- head grant, w is the output VC asked for
ruleset r: router; i: inport; v: vcindex; w: vcindex do
  rule "grant head"
    q[r][i][v].len > 0
    & may_request(r, i, v, w)
    & output_free(r, requested_port(r, i, v, w), w)
    & run_room(r, q[r][i][v].item[0].f, i, requested_port(r, i, v, w))
  ==>
  var f: flow;
      o: outport;
      move: boolean;
  begin
    f := q[r][i][v].item[0].f;
    o := requested_port(r, i, v, w);
    move := true;
    if v = ESCAPE & pinned(r, f) then
      if table[r][f].pin_port != o | table[r][f].pin_vc != ESCAPE then
        if ESCAPE_MOVES_PIN then
          event[f] := true;
        else
          move := false;
        end;
      end;
    end;
    grant(r, i, v, o, w, move);
  end;
end;

-- PIN_WAIT expiry, fires only while the pinned output is blocked or has no run for the head
ruleset r: router; i: inport do
  rule "pin wait expires"
    PIN_FALLBACK
    & q[r][i][ADAPTIVE].len > 0
    & pinned(r, q[r][i][ADAPTIVE].item[0].f)
    & table[r][q[r][i][ADAPTIVE].item[0].f].pin_vc != ESCAPE
    & (!output_free(r, table[r][q[r][i][ADAPTIVE].item[0].f].pin_port,
                       table[r][q[r][i][ADAPTIVE].item[0].f].pin_vc)
       | !run_room(r, q[r][i][ADAPTIVE].item[0].f, i,
                   table[r][q[r][i][ADAPTIVE].item[0].f].pin_port))
  ==>
  var f: flow;
  begin
    f := q[r][i][ADAPTIVE].item[0].f;
    if EARLY_RELEASE & RELEASE_PER_INPUT then
      if table[r][f].pin_port != escape_port(r, destination(f)) then
        leave_behind(r, f, escape_port(r, destination(f)));
      end;
    end;
    table[r][f].pin_port := escape_port(r, destination(f));
    table[r][f].pin_vc := ESCAPE;
    event[f] := true;
  end;
end;

-- memory controller accepts and releases
ruleset r: router do
  rule "memory accepts"
    mem_busy[r]
  ==>
  var p: packet;
  begin
    p := mem_buffer[r];
    assert destination(p.f) = r "packet delivered to the wrong router";
    assert !delivered[p.f][p.s] "packet delivered twice";
    if !event[p.f] then
      for k: seqno do
        if k < p.s then
          assert delivered[p.f][k] "flow delivered out of order without a recorded event";
        end;
      end;
    end;
    delivered[p.f][p.s] := true;
    mem_busy[r] := false;
    undefine mem_buffer[r];
    receive_release(r, MEM, p.f);
  end;
end;

-- release forwarding upstream
ruleset r: router; f: flow do
  rule "release sent upstream"
    !RELEASE_PER_INPUT
    & table[r][f].owed > 0
  ==>
  begin
    send_release(r, table[r][f].input, f);
    table[r][f].owed := table[r][f].owed - 1;
    clear_idle(r, f);
  end;
end;

-- an entry sends from its oldest run that owes a release
ruleset r: router; f: flow do
  rule "release sent upstream from its run"
    RELEASE_PER_INPUT
    & exists k: runindex do k < table[r][f].runs & table[r][f].run[k].owed > 0 end
  ==>
  var oldest: runcount;
  begin
    oldest := RUN_LIMIT;
    for k: runindex do
      if oldest = RUN_LIMIT & k < table[r][f].runs & table[r][f].run[k].owed > 0 then
        oldest := k;
      end;
    end;
    table[r][f].run[oldest].owed := table[r][f].run[oldest].owed - 1;
    send_release(r, table[r][f].run[oldest].input, f);
    free_runs(r, f);
  end;
end;

-- a stuck state that is not finished is a deadlock
rule "finished"
  all_done()
==>
begin
end;

-- ownership of a pinned flow
invariant "pinned flow in flight on one output only"
  forall r: router do
    forall f: flow do
      event[f]
      | forall o: outport do
          out_count[r][f][o] = 0
          | (table[r][f].cnt > 0 & table[r][f].pin_port = o)
        end
    end
  end;

invariant "in-flight count equals packets not yet released"
  !CHECK_RELEASE_PORTS | forall r: router do
    forall f: flow do
      table[r][f].cnt = out_count[r][f][NEXT] + out_count[r][f][PREV] + out_count[r][f][MEM]
    end
  end;

invariant "in-flight count equals the runs' and absorbed counts"
  !RELEASE_PER_INPUT | !CHECK_RELEASE_PORTS | forall r: router do
    forall f: flow do
      table[r][f].cnt = run_total(r, f)
    end
  end;

-- a run with nothing in flight is freed by the entry's own sends, so that wait ends without downstream
invariant "escape head waits for a release from downstream"
  !ESCAPE_WAIT_IS_ERROR | forall r: router do
    forall i: inport do
      q[r][i][ESCAPE].len = 0
      | !output_free(r, escape_port(r, destination(q[r][i][ESCAPE].item[0].f)), ESCAPE)
      | run_room(r, q[r][i][ESCAPE].item[0].f, i, escape_port(r, destination(q[r][i][ESCAPE].item[0].f)))
      | exists k: runindex do
          k < table[r][q[r][i][ESCAPE].item[0].f].runs
          & table[r][q[r][i][ESCAPE].item[0].f].run[k].inflight = 0
        end
    end
  end;
