-- REDUCTION
-- The block has 256 burst indices and a queue of 8, and up to 17 bursts can be
-- sent after a burst before its DERR entry is written. That window must stay
-- below the index space, so that no index comes round before its DERR, and
-- the queue must hold more entries than the two lanes show.
const
  INDEXES: 4;                    -- burst indices (256)
  DEPTH: 3;                      -- queue entries (8)
  WINDOW: 2;                     -- bursts awaiting the device's answer (18)
  REPORTS: 6;                    -- report numbers in use at once

type
  index_t: 0..INDEXES-1;
  age_t: 0..INDEXES;             -- bursts sent after the failing one, saturating
  count_t: 0..DEPTH;
  position_t: 0..DEPTH-1;
  window_t: 0..WINDOW;
  flight_position_t: 0..WINDOW-1;
  report_t: 0..REPORTS-1;
  lane_t: 0..1;
  slots_t: 0..2;

  burst_t: record
    data: boolean;               -- one data bit stands for the 256
    poison: boolean;
  end;

  flight_t: record
    index: index_t;
    burst: burst_t;
  end;

  entry_t: record
    index: index_t;
    valid: boolean;
    accepted: boolean;
    report: report_t;            -- ghost
    age: age_t;                  -- ghost
  end;

  lane_view_t: record
    valid: boolean;
    report: report_t;
  end;

  -- controller's view of one report (ghost)
  view_t: enum { UNSEEN, OWED, MARKED, DONE };

  report_info_t: record
    used: boolean;
    expect: burst_t;             -- what the failing burst carried
    view: view_t;
    reissued: boolean;
  end;

var
  -- BLOCK
  next_index: index_t;
  buffer: array [index_t] of burst_t;
  queue: array [position_t] of entry_t;
  count: count_t;
  lane: array [lane_t] of lane_view_t;

  -- DEVICE
  flight: array [flight_position_t] of flight_t;
  flying: window_t;
  next_reissue: report_t;

  -- CONTROLLER
  owed: array [position_t] of report_t;
  owing: count_t;
  early: 0..2;                   -- slots marked for lanes not yet accepted
  slots: slots_t;

  -- REPORTS
  report: array [report_t] of report_info_t;
  next_report: report_t;

-- HELPERS

function next(r: report_t): report_t;
begin
  return (r + 1) % REPORTS;
end;

function shown(r: report_t): boolean;
begin
  return exists l: lane_t do lane[l].valid & lane[l].report = r end;
end;

function queued(r: report_t): boolean;
begin
  return exists p: position_t do p < count & queue[p].report = r end;
end;

function has_target(): boolean;
begin
  return owing > 0 | (early < 2 & lane[early].valid);
end;

-- Accepted indices go first, in order. With none owed the controller may mark
-- a slot for the next index on the lanes before accepting it, and then counts
-- that slot against the acceptance at the next edge.
function target(): report_t;
begin
  if owing > 0 then
    return owed[0];
  end;
  return lane[early].report;
end;

-- Report numbers are ghost names only, so they are renumbered from the oldest
-- one in use to keep rotated copies of a state out of the search.
procedure renumber();
var
  used: 0..REPORTS;
  base: report_t;
  rotated: array [report_t] of report_info_t;
begin
  used := 0;
  for r: report_t do
    if report[r].used then
      used := used + 1;
    end;
  end;
  base := (next_report + REPORTS - used) % REPORTS;
  for k: report_t do
    if k < used & !report[(base + k) % REPORTS].used then
      error "reports in use are not consecutive";
    end;
  end;

  if base != 0 then
    for r: report_t do
      rotated[r] := report[(r + base) % REPORTS];
    end;
    report := rotated;
    for p: position_t do
      if p < count then
        queue[p].report := (queue[p].report + REPORTS - base) % REPORTS;
      end;
      if p < owing then
        owed[p] := (owed[p] + REPORTS - base) % REPORTS;
      end;
    end;
    for l: lane_t do
      if lane[l].valid then
        lane[l].report := (lane[l].report + REPORTS - base) % REPORTS;
      end;
    end;
    next_report := used;
    next_reissue := (next_reissue + REPORTS - base) % REPORTS;
  end;
end;

-- Buffer contents that no DERR and no valid entry can reach again are dropped
-- from the state.
procedure tidy();
var
  live: boolean;
begin
  for i: index_t do
    live := exists f: flight_position_t do f < flying & flight[f].index = i end
          | exists p: position_t do p < count & queue[p].valid & queue[p].index = i end;
    if !live then
      undefine buffer[i];
    end;
  end;

  for f: flight_position_t do
    if f >= flying then
      undefine flight[f];
    end;
  end;

  for p: position_t do
    if p >= count then
      undefine queue[p];
    end;
    if p >= owing then
      undefine owed[p];
    end;
  end;

  for l: lane_t do
    if !lane[l].valid then
      undefine lane[l].report;
    end;
  end;

  for r: report_t do
    if report[r].used & report[r].reissued & report[r].view = DONE
       & !shown(r) & !queued(r) then
      undefine report[r];
      report[r].used := false;
    end;
  end;
  renumber();
end;

-- Every burst takes the next index and its buffer address, which makes any
-- entry for that index invalid.
procedure send(b: burst_t);
begin
  assert flying < WINDOW "burst sent beyond the DERR window";
  for p: position_t do
    if p < count then
      if queue[p].index = next_index then
        queue[p].valid := false;
      end;
      if queue[p].age < INDEXES then
        queue[p].age := queue[p].age + 1;
      end;
    end;
  end;
  buffer[next_index] := b;
  flight[flying].index := next_index;
  flight[flying].burst := b;
  flying := flying + 1;
  next_index := (next_index + 1) % INDEXES;
  slots := slots + 1;
end;

-- A marked slot takes the head of the queue. The reissue is burst age + 1
-- after the failing one, so the entry must be valid exactly up to the
-- INDEXES-th.
procedure serve(r: report_t);
var
  head: entry_t;
  sent: burst_t;
begin
  if count = 0 then
    error "marked slot finds the queue empty while the controller owes a reissue";
  end;
  head := queue[0];
  if head.report != r then
    error "marked slot served with another report's entry";
  end;
  if head.valid != (head.age < INDEXES) then
    error "entry validity disagrees with the reissue deadline";
  end;

  if head.valid then
    sent := buffer[head.index];
    if sent.poison != report[r].expect.poison then
      error "reissue poison differs from the failing burst";
    end;
    if !sent.poison & sent.data != report[r].expect.data then
      error "reissue carries another burst's data with good check bits";
    end;
    cover "reissued as the last burst before the deadline" head.age = INDEXES - 1;
    cover "poisoned burst reissued poisoned" sent.poison;
  else
    sent.data := false;
    sent.poison := true;
    cover "reissue one burst past the deadline is poisoned" true;
  end;

  for p: position_t do
    if p + 1 < count then
      queue[p] := queue[p + 1];
    end;
  end;
  count := count - 1;

  if report[r].reissued then
    error "failing burst reissued twice";
  end;
  if r != next_reissue then
    error "reissue out of report order";
  end;
  report[r].reissued := true;
  next_reissue := next(r);

  send(sent);
end;

-- START
startstate "reset"
begin
  next_index := 0;
  undefine buffer;
  undefine queue;
  count := 0;
  for l: lane_t do
    lane[l].valid := false;
  end;
  undefine flight;
  flying := 0;
  next_reissue := 0;
  undefine owed;
  owing := 0;
  early := 0;
  slots := 0;
  for r: report_t do
    undefine report[r];
    report[r].used := false;
  end;
  next_report := 0;
  tidy();
end;

-- CONTROLLER
ruleset data: boolean do
  rule "controller sends a write"
    slots < 2 & flying < WINDOW
  ==>
  var
    b: burst_t;
  begin
    b.data := data;
    b.poison := false;
    send(b);
    tidy();
  end;
end;

rule "controller sends a marked slot"
  slots < 2 & flying < WINDOW & has_target()
==>
var
  r: report_t;
begin
  r := target();
  if owing > 0 then
    for p: position_t do
      if p + 1 < owing then
        owed[p] := owed[p + 1];
      end;
    end;
    owing := owing - 1;
    report[r].view := DONE;
  else
    early := early + 1;
    report[r].view := MARKED;
    cover "slot marked before the index is accepted" true;
  end;
  serve(r);
  tidy();
end;

-- DEVICE
ruleset fail: boolean do
  rule "device answers the oldest burst"
    flying > 0
  ==>
  var
    oldest: flight_t;
  begin
    oldest := flight[0];
    for f: flight_position_t do
      if f + 1 < flying then
        flight[f] := flight[f + 1];
      end;
    end;
    flying := flying - 1;

    if fail then
      if count = DEPTH then
        cover "DERR dropped with the queue full" true;
      else
        if report[next_report].used then
          error "report numbers exhausted";
        end;
        if flying >= INDEXES then
          error "index reused before its DERR arrived";
        end;
        queue[count].index := oldest.index;
        queue[count].valid := true;
        queue[count].accepted := false;
        queue[count].report := next_report;
        queue[count].age := flying;
        count := count + 1;
        report[next_report].used := true;
        report[next_report].expect := oldest.burst;
        report[next_report].view := UNSEEN;
        report[next_report].reissued := false;
        next_report := next(next_report);
      end;
    end;
    tidy();
  end;
end;

-- SIDEBAND
-- One rule is one dfi_clk edge. Lanes shown in the cycle before it are taken
-- with ready, then the offer moves on at this same edge to the two oldest
-- entries not yet accepted. After marking a slot early the controller must
-- take the lanes at the next edge, so that its count stays right.
ruleset ready: boolean do
  rule "dfi_clk edge"
    early > 0 -> ready
  ==>
  var
    r: report_t;
    taken: count_t;
  begin
    if ready then
      for l: lane_t do
        if lane[l].valid then
          r := lane[l].report;
          for p: position_t do
            if p < count & queue[p].report = r then
              queue[p].accepted := true;
            end;
          end;
          if l < early then
            if report[r].view != MARKED then
              error "controller counts an early slot against another index";
            end;
            report[r].view := DONE;
            cover "withdrawn index accepted without effect" true;
          elsif report[r].view = UNSEEN then
            owed[owing] := r;
            owing := owing + 1;
            report[r].view := OWED;
          else
            error "index accepted twice";
          end;
        end;
      end;
    end;
    early := 0;

    for l: lane_t do
      lane[l].valid := false;
    end;
    taken := 0;
    for p: position_t do
      if p < count & !queue[p].accepted & taken < 2 then
        lane[taken].valid := true;
        lane[taken].report := queue[p].report;
        if report[queue[p].report].view != UNSEEN then
          error "index offered after acceptance or withdrawal";
        end;
        if !queue[p].valid then
          cover "invalid entry offered" true;
        end;
        taken := taken + 1;
      end;
    end;

    slots := 0;
    tidy();
  end;
end;

-- PROPERTIES
invariant "lane 1 never valid without lane 0"
  lane[1].valid -> lane[0].valid;

invariant "no index on both lanes"
  lane[0].valid & lane[1].valid -> lane[0].report != lane[1].report;

invariant "accepted entries form the head of the queue"
  forall p: position_t do
    p + 1 < count & queue[p + 1].accepted -> queue[p].accepted
  end;

invariant "controller owes exactly the accepted entries"
  forall p: position_t do
    p < count -> (queue[p].accepted = (report[queue[p].report].view = OWED))
  end;

liveness "every reported burst is reissued"
  count = 0 & owing = 0;
