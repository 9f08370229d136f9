const
  -- fixed design, each switch set true
  RS_READS_TABLE: true;
  VA_CHECKS_PIN: true;
  LOWER_HEAD_FIRST: true;
  ORDERED_WAIT: true;
  MERGED_COUNT_WRITE: true;

  MAX_IN_FLIGHT: 2;
  WAIT_LIMIT: 1;

  -- head slots of flow F: host VC 0, host VC 1 and link0 VC 3
  SLOTS: 3;
  ESCAPE_SLOT: 2;
  ESCAPE_NUMBER: 3;

  -- output VCs: X VC 0, X VC 1, Y VC 0 and the escape port E on VC 3
  OUTPUTS: 4;
  ESCAPE: 3;
  PORTS: 3;
  E: 2;

  IDLE: 0;
  RC: 1;
  RS: 2;
  VA: 3;

type
  slotindex: 0..SLOTS-1;
  output: 0..OUTPUTS-1;
  port: 0..PORTS-1;
  stage: 0..3;
  count: 0..MAX_IN_FLIGHT;
  waitcount: 0..WAIT_LIMIT+1;

  head: record
    st: stage;
    seen_pinned: boolean;
    seen_pin: output;
    request: output;
    waited: waitcount;
  end;

var
  slots: array [slotindex] of head;
  cnt: count;
  pin: output;
  credit: array [output] of boolean;
  release_valid: boolean;
  release_port: port;

  -- checker state
  in_flight: array [output] of count;
  event: boolean;

function port_of(o: output): port;
begin
  if o < 2 then return 0; end;
  if o = 2 then return 1; end;
  return E;
end;

-- input port times four plus VC, with the host on port 4
function number(h: slotindex): 0..23;
begin
  if h = ESCAPE_SLOT then return ESCAPE_NUMBER; end;
  return 16 + h;
end;

function total(): 0..OUTPUTS*MAX_IN_FLIGHT;
var n: 0..OUTPUTS*MAX_IN_FLIGHT;
begin
  n := 0;
  for o: output do
    n := n + in_flight[o];
  end;
  return n;
end;

function on_port(p: port): 0..OUTPUTS*MAX_IN_FLIGHT;
var n: 0..OUTPUTS*MAX_IN_FLIGHT;
begin
  n := 0;
  for o: output do
    if port_of(o) = p then n := n + in_flight[o]; end;
  end;
  return n;
end;

function present(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for h: slotindex do
    if slots[h].st != IDLE then n := n + 1; end;
  end;
  return n;
end;

procedure retire(h: slotindex);
begin
  slots[h].st := IDLE;
  slots[h].seen_pinned := false;
  undefine slots[h].seen_pin;
  undefine slots[h].request;
  slots[h].waited := 0;
end;

startstate
  for h: slotindex do
    retire(h);
  end;
  cnt := 0;
  undefine pin;
  event := false;
  for o: output do
    in_flight[o] := 0;
    credit[o] := true;
  end;
  release_valid := false;
  undefine release_port;
end;

-- one clock cycle, with this cycle's choices of the environment:
-- arrival: slot that gets a new head in its front register, SLOTS for none
-- refill: output VC whose credit returns, OUTPUTS for none
-- next_release: port whose release is captured in the input register, PORTS for none
-- rotation: first candidate in route selection
-- first: first slot in the allocator's round-robin order
-- expiry: slot whose PIN_WAIT runs out, SLOTS for none
-- other: output VC that another flow's head wins, OUTPUTS for none
ruleset arrival: 0..SLOTS; refill: 0..OUTPUTS; next_release: 0..PORTS;
        rotation: 0..1; first: slotindex; expiry: 0..SLOTS; other: 0..OUTPUTS do
  rule "cycle"
    (arrival = SLOTS | (slots[arrival].st = IDLE & cnt + present() < MAX_IN_FLIGHT))
    & (refill = OUTPUTS | !credit[refill])
    & (next_release = PORTS
       | on_port(next_release) > (release_valid & release_port = next_release ? 1 : 0))
    & (expiry = SLOTS
       | (expiry != ESCAPE_SLOT & slots[expiry].st = VA & cnt > 0 & pin != ESCAPE))
    & (other = OUTPUTS | (other < 2 & credit[other]))
  ==>
  var
    granted: array [slotindex] of boolean;
    blocked: array [slotindex] of boolean;
    behind: array [slotindex] of boolean;
    port_taken: array [port] of boolean;
    flow_granted: boolean;
    grants: 0..SLOTS;
    cnt_before: count;
    pin_before: output;
    h: slotindex;
    o: output;
    legal: boolean;
    pinned: boolean;
    done: boolean;
  begin
    cnt_before := cnt;
    if cnt > 0 then pin_before := pin; end;
    for k: slotindex do granted[k] := false; end;
    for q: port do port_taken[q] := false; end;
    flow_granted := false;
    grants := 0;

    -- another flow takes an output VC of port X
    if other != OUTPUTS then
      credit[other] := false;
      port_taken[port_of(other)] := true;
    end;

    -- a lower head of F with a choice holds back every higher one
    for k: slotindex do
      behind[k] := false;
      blocked[k] := false;
      for g: slotindex do
        if slots[g].st = VA & number(g) < number(k) then
          behind[k] := true;
        end;
        if slots[g].st = VA & g != k & !ORDERED_WAIT then
          blocked[k] := true;
        end;
      end;
      if LOWER_HEAD_FIRST & behind[k] then
        blocked[k] := true;
      end;
    end;

    -- VA with the pin check against the current table
    for n: 0..SLOTS-1 do
      h := (first + n) % SLOTS;
      if slots[h].st = VA then
        o := slots[h].request;
        legal := true;
        if VA_CHECKS_PIN & cnt > 0 & h != ESCAPE_SLOT then
          legal := o = pin;
        end;
        if blocked[h] then legal := false; end;
        if legal & credit[o] & !port_taken[port_of(o)] then
          granted[h] := true;
          port_taken[port_of(o)] := true;
          flow_granted := true;
          grants := grants + 1;
          credit[o] := false;
          if h = ESCAPE_SLOT & cnt > 0 & pin != o then
            event := true;
          end;
          assert in_flight[o] < MAX_IN_FLIGHT "in-flight bound exceeded";
          in_flight[o] := in_flight[o] + 1;
          pin := o;
        end;
      end;
    end;

    -- waiting heads whose allowed output is free
    for k: slotindex do
      if slots[k].st = VA & !granted[k] then
        if k = ESCAPE_SLOT then
          o := ESCAPE;
        elsif cnt_before > 0 then
          o := pin_before;
        else
          o := slots[k].request;
        end;
        if credit[o] & !port_taken[port_of(o)] & !flow_granted & !behind[k] then
          slots[k].waited := slots[k].waited + 1;
          assert slots[k].waited <= WAIT_LIMIT "head not granted although its output is free";
        else
          slots[k].waited := 0;
        end;
      end;
    end;

    -- count update, grants and the captured release in one write
    if release_valid then
      assert cnt > 0 "release for a flow with a zero count";
      assert on_port(release_port) > 0 "release from a port with nothing in flight";
      done := false;
      for w: output do
        if !done & port_of(w) = release_port & in_flight[w] > 0 then
          in_flight[w] := in_flight[w] - 1;
          done := true;
        end;
      end;
      if MERGED_COUNT_WRITE | grants = 0 then
        cnt := cnt + grants - 1;
      else
        -- separate write ports, the release write wins
        cnt := cnt - 1;
      end;
    else
      cnt := cnt + grants;
    end;
    if cnt = 0 then
      undefine pin;
    end;

    -- PIN_WAIT expiry moves the pin to the escape port
    if expiry != SLOTS & !granted[expiry] & cnt > 0 then
      pin := ESCAPE;
      event := true;
    end;

    for k: slotindex do
      if granted[k] then retire(k); end;
    end;

    -- RS for next cycle's VA
    for k: slotindex do
      if slots[k].st = RS | slots[k].st = VA then
        if RS_READS_TABLE then
          pinned := cnt_before > 0;
          if pinned then o := pin_before; end;
        else
          pinned := slots[k].seen_pinned;
          if pinned then o := slots[k].seen_pin; end;
        end;
        if k = ESCAPE_SLOT | (expiry = k & !granted[k]) then
          o := ESCAPE;
        elsif !pinned then
          -- first candidate VC with a credit in rotating order, else the escape
          done := false;
          for c: 0..2 do
            if !done & credit[(c + rotation) % 3] then
              o := (c + rotation) % 3;
              done := true;
            end;
          end;
          if !done then o := ESCAPE; end;
        end;
        slots[k].request := o;
        slots[k].st := VA;
      end;
    end;

    -- RC reads the flow table as registered
    for k: slotindex do
      if slots[k].st = RC then
        slots[k].seen_pinned := cnt_before > 0;
        if cnt_before > 0 then slots[k].seen_pin := pin_before; end;
        slots[k].st := RS;
      end;
    end;

    -- inputs for the next cycle
    if arrival != SLOTS then
      slots[arrival].st := RC;
    end;
    if refill != OUTPUTS then
      credit[refill] := true;
    end;
    if next_release = PORTS then
      release_valid := false;
      undefine release_port;
    else
      release_valid := true;
      release_port := next_release;
    end;
  end;
end;

invariant "in-flight count equals grants minus releases"
  cnt = total();

invariant "pinned flow granted on one port and VC only"
  event
  | forall o: output do
      in_flight[o] = 0 | (cnt > 0 & pin = o)
    end;
