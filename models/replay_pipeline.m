-- REDUCTION
-- A burst takes its index at edge t, is launched at t + 3, and its DERR entry
-- is written at t + 5 + D. The same index comes back at t + 2 * INDEXES at the
-- earliest, which must be later: 512 against at most 36 in the block. DERR
-- latencies 4 and 5 put X in all four clk_d4 phases, and with them six indices
-- are the fewest that keep the rule. A queue of three ran seven minutes, so it
-- is two here and both lanes always cover it.
const
  INDEXES: 6;                    -- burst indices (256)
  DEPTH: 2;                      -- queue entries (8)
  LATENCY_MIN: 4;                -- DERR_LATENCY (4 to 31)
  LATENCY_MAX: 5;
  OLD: 10;                       -- probe age saturation, in edges since X

type
  phase_t: 0..3;
  index_t: 0..INDEXES-1;
  sent_t: 0..INDEXES;            -- bursts indexed after a given one, saturating
  age_t: 0..OLD;
  latency_t: LATENCY_MIN..LATENCY_MAX;
  tap_t: 0..LATENCY_MAX;
  position_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  lane_t: 0..1;
  live_t: 0..2;
  kind_t: enum { IDLE, WRITE, MARKED };
  report_t: enum { NONE, REPORT, PROBE };

  -- Data and poison bit are written and read together, so the check on the
  -- word's writer covers both and neither is kept.
  burst_t: record
    valid: boolean;
    index: index_t;
  end;

  -- beat 0 as launched, kept for the DERR lookup
  launch_t: record
    valid: boolean;
    index: index_t;
    sent: sent_t;                -- ghost
    probe: boolean;              -- ghost
  end;

  entry_t: record
    index: index_t;
    valid: boolean;
    sent: sent_t;                -- ghost
    accepted: boolean;           -- ghost
    probe: boolean;              -- ghost
  end;

  lane_view_t: record
    valid: boolean;
    position: position_t;
    gone: boolean;               -- ghost: entry consumed since launch
  end;

var
  phase: phase_t;                -- clk_phy edge number modulo 4
  latency: latency_t;

  -- WRITE PATH
  dfi: array [lane_t] of kind_t;
  burst: burst_t;                -- burst register at E + 2 + 2s
  encoded: burst_t;              -- encoded register at E + 4 + 2s
  next_index: index_t;
  written: array [index_t] of sent_t;  -- ghost: age of the word's writer in bursts

  -- DERR
  history: array [tap_t] of launch_t;
  captured: report_t;
  match: launch_t;

  -- QUEUE
  queue: array [position_t] of entry_t;
  head: position_t;
  count: count_t;
  taken: count_t;                -- accepted entries at the head
  live: live_t;                  -- lanes shown and not consumed since

  -- SIDEBAND
  lane: array [lane_t] of lane_view_t;

  -- PROBE
  -- One DERR, chosen freely, is followed with its age. Any DERR can be the
  -- one, so its checks hold for all of them.
  probe_age: age_t;
  probe_offered: boolean;

-- HELPERS

function at(offset: count_t): position_t;
begin
  return (head + offset) % DEPTH;
end;

function clear_launch(): launch_t;
var
  l: launch_t;
begin
  undefine l;
  l.valid := false;
  return l;
end;

function clear_burst(): burst_t;
var
  b: burst_t;
begin
  undefine b;
  b.valid := false;
  return b;
end;

function probing(): boolean;
begin
  return captured = PROBE
       | (match.valid & match.probe)
       | exists o: position_t do o < count & queue[at(o)].probe end;
end;

-- Only differences of indices and queue positions matter, so the state is
-- renumbered with the next index and the head at 0 after every edge.
procedure renumber();
var
  shift: index_t;
  words: array [index_t] of sent_t;
  entries: array [position_t] of entry_t;
begin
  shift := next_index;
  if shift != 0 then
    for i: index_t do
      if isundefined(written[(i + shift) % INDEXES]) then
        undefine words[i];
      else
        words[i] := written[(i + shift) % INDEXES];
      end;
    end;
    written := words;
    for k: tap_t do
      if history[k].valid then
        history[k].index := (history[k].index + INDEXES - shift) % INDEXES;
      end;
    end;
    if match.valid then
      match.index := (match.index + INDEXES - shift) % INDEXES;
    end;
    if burst.valid then
      burst.index := (burst.index + INDEXES - shift) % INDEXES;
    end;
    if encoded.valid then
      encoded.index := (encoded.index + INDEXES - shift) % INDEXES;
    end;
    for o: position_t do
      if o < count then
        queue[at(o)].index := (queue[at(o)].index + INDEXES - shift) % INDEXES;
      end;
    end;
    next_index := 0;
  end;

  if head != 0 then
    for o: position_t do
      entries[o] := queue[at(o)];
    end;
    for l: lane_t do
      if lane[l].valid then
        lane[l].position := (lane[l].position + DEPTH - head) % DEPTH;
      end;
    end;
    queue := entries;
    head := 0;
  end;
end;

procedure tidy();
var
  used: boolean;
begin
  for i: index_t do
    used := (encoded.valid & encoded.index = i)
          | (match.valid & match.index = i)
          | exists k: tap_t do history[k].valid & history[k].index = i end
          | exists o: position_t do o < count & queue[at(o)].valid & queue[at(o)].index = i end;
    if !used then
      undefine written[i];
    end;
  end;

  for o: position_t do
    if o >= count then
      undefine queue[at(o)];
    end;
  end;

  for l: lane_t do
    if !lane[l].valid then
      undefine lane[l];
      lane[l].valid := false;
    end;
  end;

  for k: tap_t do
    if k > latency | !history[k].valid then
      history[k] := clear_launch();
    end;
  end;

  if !probing() then
    undefine probe_age;
    undefine probe_offered;
  end;

  renumber();
end;

-- SIDEBAND, clk_d4 edges
-- Lanes launched at the last dfi_clk edge are taken with ready, except those
-- consumed since, and the offer moves on at this edge. Entries written at this
-- edge wait for the next one.
procedure sideband(ready: boolean);
begin
  if ready then
    taken := taken + live;
    for l: lane_t do
      if lane[l].valid & !lane[l].gone then
        queue[lane[l].position].accepted := true;
      end;
      if lane[l].valid & lane[l].gone then
        cover "withdrawn entry accepted without effect" true;
      end;
    end;
  end;

  for o: position_t do
    if o < count & queue[at(o)].accepted != (o < taken) then
      error "accepted entries and the offer pointer disagree";
    end;
  end;

  live := 0;
  for l: lane_t do
    if taken + l < count then
      lane[l].valid := true;
      lane[l].position := at(taken + l);
      lane[l].gone := false;
      live := live + 1;
    else
      lane[l].valid := false;
    end;
    if lane[l].valid & queue[lane[l].position].accepted then
      error "accepted entry offered again";
    end;
  end;

  -- X + 3 <= Q0 <= X + 6. Each entry has exactly one dfi_clk edge at age 3
  -- to 6, and with no older entry waiting it must be on lane 0 there.
  for o: position_t do
    if o < count & queue[at(o)].probe then
      if (o = taken | o = taken + 1) & probe_age < 3 then
        error "entry offered before X + 3";
      end;
      if probe_age <= 6 & o = taken
         & !(lane[0].valid & lane[0].position = at(o)) then
        error "entry with no older entry waiting not offered by X + 6";
      end;
      if o = taken | o = taken + 1 then
        probe_offered := true;
      end;
    end;
  end;
end;

-- BUFFER READ, odd edges
-- A marked slot takes the head at E + 1 + 2s, offered or accepted or not. It is
-- burst sent + 1 after the failing one, so the head must be valid exactly up
-- to the INDEXES-th.
procedure read(slot: lane_t);
var
  h: entry_t;
begin
  if dfi[slot] != MARKED then
    return;
  end;

  if count = 0 then
    if match.valid then
      cover "read at the edge its entry is written misses it" true;
    end;
    return;
  end;

  h := queue[head];
  if h.valid != (h.sent < INDEXES) then
    error "entry validity disagrees with the reissue deadline";
  end;

  if h.valid then
    if written[h.index] != h.sent then
      error "buffer word no longer holds the failing burst";
    end;
    cover "reissued as the last burst before the deadline" h.sent = INDEXES - 1;
  else
    cover "reissue one burst past the deadline finds its entry invalid" true;
  end;

  -- read at R = X + age, beat 0 at F = R + 4
  if h.probe & h.valid then
    cover "served at F = X + 7, X phase 0" probe_age = 3 & phase = 3;
    cover "served at F = X + 7, X phase 2" probe_age = 3 & phase = 1;
    cover "served at F = X + 8, X phase 1" probe_age = 4 & phase = 1;
    cover "served at F = X + 8, X phase 3" probe_age = 4 & phase = 3;
    cover "served at F = X + 12, X phase 1" probe_age = 8 & phase = 1;
    cover "served at F = X + 12, X phase 3" probe_age = 8 & phase = 3;
    cover "served at F = X + 13, X phase 0" probe_age = 9 & phase = 1;
    cover "served at F = X + 13, X phase 2" probe_age = 9 & phase = 3;
    if !probe_offered then
      cover "entry consumed before it was offered" true;
    end;
  end;

  for l: lane_t do
    if lane[l].valid & lane[l].position = head then
      lane[l].gone := true;
    end;
  end;
  if taken > 0 then
    taken := taken - 1;
  elsif live > 0 then
    live := live - 1;
  end;
  head := (head + 1) % DEPTH;
  count := count - 1;
end;

-- BURST REGISTER, even edges
-- The burst takes the next index here, which makes entries for that index
-- invalid.
procedure index_burst(slot: lane_t);
var
  b: burst_t;
begin
  if dfi[slot] = IDLE then
    burst := clear_burst();
    return;
  end;

  b := clear_burst();
  b.valid := true;
  b.index := next_index;
  burst := b;

  for o: position_t do
    if o < count then
      if queue[at(o)].index = next_index then
        queue[at(o)].valid := false;
      end;
      if queue[at(o)].sent < INDEXES then
        queue[at(o)].sent := queue[at(o)].sent + 1;
      end;
    end;
  end;
  for k: tap_t do
    if history[k].valid & history[k].sent < INDEXES then
      history[k].sent := history[k].sent + 1;
    end;
  end;
  if match.valid & match.sent < INDEXES then
    match.sent := match.sent + 1;
  end;
  for i: index_t do
    if !isundefined(written[i]) & written[i] < INDEXES then
      written[i] := written[i] + 1;
    end;
  end;
  next_index := (next_index + 1) % INDEXES;
end;

-- ONE CLK_PHY EDGE
-- Every register takes its input from the state before the edge, so each
-- stage below runs before the stage that overwrites its input.
procedure edge(kind0: kind_t; kind1: kind_t; ready: boolean; fail: report_t);
var
  entering: launch_t;
  before: count_t;
  tail: position_t;
  launched: launch_t;
begin
  if probing() & probe_age < OLD then
    probe_age := probe_age + 1;
  end;

  if phase = 0 then
    sideband(ready);
  end;

  -- encoded register and buffer write
  if phase = 0 | phase = 2 then
    encoded := burst;
    if burst.valid then
      written[burst.index] := (next_index + INDEXES - burst.index - 1) % INDEXES;
    end;
  end;

  if phase = 2 then
    index_burst(0);
  elsif phase = 0 then
    index_burst(1);
  end;

  entering := match;
  before := count;
  if phase = 1 then
    read(0);
  elsif phase = 3 then
    read(1);
  end;

  -- queue write at X + 2, full check before any leave at this edge
  if entering.valid then
    if before = DEPTH then
      if count < before then
        cover "DERR dropped with the queue full as an entry leaves" true;
      end;
    else
      if entering.sent >= INDEXES then
        error "index reused before its DERR entry was written";
      end;
      tail := at(count);
      queue[tail].index := entering.index;
      queue[tail].valid := true;
      queue[tail].sent := entering.sent;
      queue[tail].accepted := false;
      queue[tail].probe := entering.probe;
      count := count + 1;
    end;
  end;

  -- DERR lookup at X + 1 of the beat 0 launched at X - D
  if captured != NONE then
    match := history[latency];
    match.probe := captured = PROBE;
  else
    match := clear_launch();
  end;
  captured := fail;
  if fail = PROBE then
    probe_age := 0;
    probe_offered := false;
  end;

  -- beat 0 at odd edges, beat 1 at the even edge after
  launched := clear_launch();
  if (phase = 1 | phase = 3) & encoded.valid then
    launched.valid := true;
    launched.index := encoded.index;
    launched.sent := (next_index + INDEXES - encoded.index - 1) % INDEXES;
    launched.probe := false;
  end;
  for k: tap_t do
    if k < LATENCY_MAX then
      history[LATENCY_MAX - k] := history[LATENCY_MAX - k - 1];
    end;
  end;
  history[0] := launched;

  if phase = 0 then
    dfi[0] := kind0;
    dfi[1] := kind1;
  end;

  phase := (phase + 1) % 4;
  tidy();
end;

-- START
ruleset d: latency_t do
  startstate "reset"
  begin
    phase := 0;
    latency := d;
    for l: lane_t do
      dfi[l] := IDLE;
      lane[l].valid := false;
    end;
    burst := clear_burst();
    encoded := clear_burst();
    next_index := 0;
    undefine written;
    for k: tap_t do
      history[k] := clear_launch();
    end;
    captured := NONE;
    match := clear_launch();
    undefine queue;
    head := 0;
    count := 0;
    taken := 0;
    live := 0;
    tidy();
  end;
end;

-- EDGES
-- The controller drives both slots and ready at each dfi_clk edge and marks
-- slots whenever it likes, before any index is offered too. The device may
-- report any launched burst D edges later.
ruleset kind0: kind_t; kind1: kind_t; ready: boolean; fail: report_t do
  rule "clk_phy edge"
    (phase = 0 | (kind0 = IDLE & kind1 = IDLE & !ready))
    & (history[latency - 1].valid | fail = NONE)
    & (fail != PROBE | !probing())
  ==>
  begin
    edge(kind0, kind1, ready, fail);
  end;
end;

-- PROPERTIES
invariant "lane 1 never valid without lane 0"
  lane[1].valid -> lane[0].valid;

invariant "offer pointer within the queue"
  taken <= count;
