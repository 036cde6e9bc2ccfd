-- Cornerstone-DSE page ordering

const
  DIES: 3;
  DATA: 2;
  STRIPES: 3;
  SEQS: 6;
  LANES: 2;
  SLOTS: 2;
  ENTRIES: 2;
  DEPTH: 4;
  OVERLAP: 1;
  SETTINGS_COMMITS: 2;
  MAP_COMMITS: 0;
  ABORT_COMMITS: 0;
  DIE_FAILURES: 0;
  COMMITS: SETTINGS_COMMITS + MAP_COMMITS + ABORT_COMMITS;
  SEQ_WRAP: 65536;
  FIRST_MAP: 0;
  LAST_MAP: DIES;

  -- Rule switches as checked. Other values replay the counterexamples.
  WINDOW_GUARD: 1;
  WINDOW_BEHIND_HEAD: 1;
  PAUSE_RULE: 2;
  STAMP_PER_STRIPE: 0;
  ABORT_WHEN_BUSY: 1;

type
  die_t: 0..DIES-1;
  map_t: 0..DIES;
  start_map_t: FIRST_MAP..LAST_MAP;
  stripe_t: 0..STRIPES-1;
  stripe_or_end_t: 0..STRIPES;
  seq_t: 0..SEQS-1;
  head_t: 0..SEQS;
  lane_t: 0..LANES-1;
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  entry_or_none_t: 0..ENTRIES;
  index_t: 0..DEPTH-1;
  gen_t: 0..1;
  version_t: 0..COMMITS;
  count_t: 0..DATA;

  slot_state_t: enum { FREE, WRITING, DONE };
  load_state_t: enum { IDLE, GEN_WAIT, MAP_WAIT };

  stripe_entry_t: record
    open: boolean;
    stripe: stripe_t;
    failed: map_t;
    gen: gen_t;
    count: count_t;
  end;

  slot_record_t: record
    state: slot_state_t;
    seq: seq_t;
    gen: gen_t;
    rebuilt: boolean;
    version: version_t;
    intact: boolean;
    checking: boolean;
  end;

  lane_record_t: record
    slot: array[slot_t] of slot_record_t;
    settings: array[gen_t] of version_t;
    queue: array[0..1] of slot_t;
    queued: 0..2;
  end;

  merge_entry_t: record
    valid: boolean;
    seq: seq_t;
    lane: lane_t;
    slot: slot_t;
    checked: boolean;
    done: boolean;
    result: boolean;
    asked: boolean;
  end;

  accumulator_t: record
    active: boolean;
    stripe: stripe_t;
    has: array[die_t] of boolean;
  end;

var
  -- back end and host
  sent: array[stripe_t] of array[die_t] of boolean;
  done: array[stripe_t] of boolean;
  offer_valid: boolean;
  offer_stripe: stripe_t;
  offer_die: die_t;
  paused: boolean;
  failing_die: map_t;
  commits: 0..COMMITS;
  settings_commits: 0..SETTINGS_COMMITS;
  map_commits: 0..MAP_COMMITS;
  abort_commits: 0..ABORT_COMMITS;
  host_version: version_t;

  -- settings
  held_busy: boolean;
  held_map: map_t;
  held_version: version_t;
  held_abort: boolean;
  load: load_state_t;
  current_gen: gen_t;
  failed_map: map_t;
  core_version: array[gen_t] of version_t;
  map_pending: boolean;

  -- tracker
  table: array[entry_t] of stripe_entry_t;
  slot_busy: array[lane_t] of array[slot_t] of boolean;

  -- rebuild partition
  acc: array[entry_t] of accumulator_t;

  -- lanes
  lanes: array[lane_t] of lane_record_t;

  -- merge
  merge: array[index_t] of merge_entry_t;
  head: head_t;
  idle: boolean;

  -- reference
  stamped: array[seq_t] of version_t;
  stripe_stamp: array[stripe_t] of version_t;

-- Page geometry

function parity_die(s: stripe_t): die_t;
begin
  return s % DIES;
end;

function seq_of(s: stripe_t; d: die_t): seq_t;
begin
  if d < parity_die(s) then
    return s * DATA + d;
  else
    return s * DATA + d - 1;
  end;
end;

function finished(s: stripe_t): boolean;
begin
  return done[s];
end;

function started(s: stripe_t): boolean;
begin
  return exists d: die_t do sent[s][d] end;
end;

function oldest(): stripe_or_end_t;
begin
  for s: stripe_t do
    if !finished(s) then
      return s;
    end;
  end;
  return STRIPES;
end;

function sent_count(s: stripe_t): 0..DIES;
var n: 0..DIES;
begin
  n := 0;
  for d: die_t do
    if sent[s][d] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Tracker state

function find_entry(s: stripe_t): entry_or_none_t;
begin
  for e: entry_t do
    if table[e].open & table[e].stripe = s then
      return e;
    end;
  end;
  return ENTRIES;
end;

function free_entry(): entry_or_none_t;
begin
  for e: entry_t do
    if !table[e].open then
      return e;
    end;
  end;
  return ENTRIES;
end;

function stripes_open(): boolean;
begin
  return exists e: entry_t do table[e].open end;
end;

-- Pages of generation g still to be filtered
function gen_busy(g: gen_t): boolean;
begin
  return (exists e: entry_t do table[e].open & table[e].gen = g end)
    | (exists l: lane_t do exists s: slot_t do
         lanes[l].slot[s].state = WRITING & lanes[l].slot[s].gen = g end end);
end;

-- Slot choice

function lane_free(l: lane_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if !slot_busy[l][s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_slots(): 0..LANES * SLOTS;
var n: 0..LANES * SLOTS;
begin
  n := 0;
  for l: lane_t do
    n := n + lane_free(l);
  end;
  return n;
end;

-- Take the lane with the most free slots, away from lane avoid when it can
function pick_lane(avoid: 0..LANES): lane_t;
var best: 0..LANES;
begin
  best := LANES;
  for l: lane_t do
    if l != avoid & lane_free(l) > 0 then
      if best = LANES then
        best := l;
      elsif lane_free(l) > lane_free(best) then
        best := l;
      end;
    end;
  end;
  if best = LANES then
    return avoid;
  end;
  return best;
end;

function pick_slot(l: lane_t): slot_t;
begin
  for s: slot_t do
    if !slot_busy[l][s] then
      return s;
    end;
  end;
  error "no free slot in the chosen lane";
end;

-- Merge window

function seen(q: seq_t): boolean;
begin
  return q < head | (merge[q % DEPTH].valid & merge[q % DEPTH].seq = q);
end;

function in_window(q: seq_t): boolean;
begin
  if WINDOW_GUARD = 0 then
    return true;
  elsif q >= head then
    return q - head < DEPTH;
  elsif WINDOW_BEHIND_HEAD = 1 then
    return true;
  else
    return q + SEQ_WRAP - head < DEPTH;
  end;
end;

procedure merge_write(q: seq_t; l: lane_t; s: slot_t; checked: boolean);
begin
  if q < head then
    error "merge entry written for a page already sent";
  end;
  if merge[q % DEPTH].valid then
    error "merge entry written while still in use";
  end;
  merge[q % DEPTH].valid := true;
  merge[q % DEPTH].seq := q;
  merge[q % DEPTH].lane := l;
  merge[q % DEPTH].slot := s;
  merge[q % DEPTH].checked := checked;
  merge[q % DEPTH].done := false;
  merge[q % DEPTH].result := false;
  merge[q % DEPTH].asked := false;
end;

procedure slot_take(l: lane_t; s: slot_t; q: seq_t; g: gen_t; rebuilt: boolean;
                    intact: boolean; checking: boolean);
begin
  if slot_busy[l][s] | lanes[l].slot[s].state != FREE then
    error "slot given to a second page";
  end;
  slot_busy[l][s] := true;
  if STAMP_PER_STRIPE = 1 then
    stamped[q] := stripe_stamp[q / DATA];
  else
    stamped[q] := core_version[g];
  end;
  lanes[l].slot[s].state := WRITING;
  lanes[l].slot[s].seq := q;
  lanes[l].slot[s].gen := g;
  lanes[l].slot[s].rebuilt := rebuilt;
  lanes[l].slot[s].intact := intact;
  lanes[l].slot[s].checking := checking;
end;

-- Find the merge entry of a slot
function entry_of_slot(l: lane_t; s: slot_t): 0..DEPTH;
var found: 0..DEPTH;
begin
  found := DEPTH;
  for i: index_t do
    if merge[i].valid & merge[i].lane = l & merge[i].slot = s then
      if found != DEPTH then
        error "two merge entries name one slot";
      end;
      found := i;
    end;
  end;
  return found;
end;

procedure slot_done(l: lane_t; s: slot_t);
var i: 0..DEPTH;
begin
  i := entry_of_slot(l, s);
  if i = DEPTH then
    error "slot_done for a slot without a merge entry";
  end;
  if merge[i].done then
    error "second slot_done for one page";
  end;
  merge[i].done := true;
end;

procedure filter_page(l: lane_t; s: slot_t);
begin
  if lanes[l].slot[s].state != WRITING then
    error "page written into a slot that expects none";
  end;
  lanes[l].slot[s].state := DONE;
  lanes[l].slot[s].version := lanes[l].settings[lanes[l].slot[s].gen];
  slot_done(l, s);
end;

-- Back end

ruleset d: die_t do
  rule "back end offers a page of the oldest stripe"
    !offer_valid & !paused & oldest() < STRIPES & !sent[oldest()][d]
    & d != failing_die
  ==>
  begin
    offer_valid := true;
    offer_stripe := oldest();
    offer_die := d;
  end;

  rule "back end offers a page of the next stripe"
    !offer_valid & !paused & oldest() + 1 < STRIPES
    & sent_count(oldest() + 1) < OVERLAP & !sent[oldest() + 1][d]
    & d != failing_die
  ==>
  begin
    offer_valid := true;
    offer_stripe := oldest() + 1;
    offer_die := d;
  end;

  -- The back end sends no page of the die from now on, so a stripe that still
  -- needs one stays open until the host commits the new map with ABORT.
  rule "a die fails"
    DIE_FAILURES = 1 & failing_die = DIES & failed_map = DIES
  ==>
  begin
    failing_die := d;
  end;
end;

-- Tracker accepts the offered page

rule "tracker accepts a page"
  offer_valid
==>
  var s: stripe_t;
      d: die_t;
      e: entry_or_none_t;
      failed: map_t;
      g: gen_t;
      degraded: boolean;
      data: boolean;
      dropped: boolean;
      opens: boolean;
      q: seq_t;
      page_slot: boolean;
      missing_slot: boolean;
      last: boolean;
      first: boolean;
      ok: boolean;
      l1: lane_t;
      s1: slot_t;
      l2: lane_t;
      s2: slot_t;
      intact: boolean;
  begin
    s := offer_stripe;
    d := offer_die;
    e := find_entry(s);
    opens := e = ENTRIES;
    if opens then
      failed := failed_map;
      g := current_gen;
    else
      failed := table[e].failed;
      g := table[e].gen;
    end;
    degraded := failed != DIES & failed != parity_die(s);
    data := d != parity_die(s);
    dropped := d = failed | (!data & !degraded);
    ok := true;
    page_slot := false;
    missing_slot := false;
    last := false;
    first := false;

    -- Check ingest_tready
    if !dropped then
      if opens then
        ok := !map_pending & free_entry() != ENTRIES;
        first := true;
        last := DATA = 1;
      else
        first := table[e].count = 0;
        last := table[e].count + 1 = DATA;
      end;
      if data then
        q := seq_of(s, d);
        page_slot := !seen(q);
        ok := ok & in_window(q);
      end;
      if degraded & last then
        missing_slot := !seen(seq_of(s, failed));
      end;
      if page_slot & missing_slot then
        ok := ok & free_slots() >= 2;
      elsif page_slot | missing_slot then
        ok := ok & free_slots() >= 1;
      end;
    end;

    if ok then
      -- Open the stripe
      if !dropped & opens then
        e := free_entry();
        table[e].open := true;
        table[e].stripe := s;
        table[e].failed := failed;
        table[e].gen := g;
        table[e].count := 0;
        if STAMP_PER_STRIPE = 1 & isundefined(stripe_stamp[s]) then
          stripe_stamp[s] := core_version[g];
        end;
      end;

      -- Accumulate a survivor
      if !dropped & degraded then
        if first then
          acc[e].active := true;
          acc[e].stripe := s;
          for i: die_t do
            acc[e].has[i] := i = d;
          end;
        else
          if !acc[e].active | acc[e].stripe != s then
            error "survivor added to an accumulator of another stripe";
          end;
          acc[e].has[d] := !acc[e].has[d];
        end;
        if last then
          intact := forall i: die_t do acc[e].has[i] = (i != failed) end;
          undefine acc[e];
          acc[e].active := false;
        end;
      end;

      -- Place the page and the missing page
      if page_slot then
        l1 := pick_lane(LANES);
        s1 := pick_slot(l1);
        slot_take(l1, s1, q, g, false, true, degraded);
        merge_write(q, l1, s1, degraded);
      end;
      if missing_slot then
        if page_slot then
          l2 := pick_lane(l1);
        else
          l2 := pick_lane(LANES);
        end;
        s2 := pick_slot(l2);
        slot_take(l2, s2, seq_of(s, failed), g, true, intact, true);
        merge_write(seq_of(s, failed), l2, s2, true);
      end;

      -- Count the page and close a complete stripe
      if !dropped then
        if last then
          undefine table[e];
          table[e].open := false;
        else
          table[e].count := table[e].count + 1;
        end;
      end;

      sent[s][d] := true;
      if forall i: die_t do sent[s][i] | i = failed_map end then
        done[s] := true;
      end;
      offer_valid := false;
      undefine offer_stripe;
      undefine offer_die;
    end;
end;

-- Lane writes and filters a page

ruleset l: lane_t; s: slot_t do
  rule "lane finishes a page"
    lanes[l].slot[s].state = WRITING
  ==>
  begin
    filter_page(l, s);
  end;
end;

-- Merge takes a check result

ruleset l: lane_t; s: slot_t do
  rule "merge takes a check result"
    lanes[l].slot[s].state != FREE & lanes[l].slot[s].checking
  ==>
  var i: 0..DEPTH;
  begin
    i := entry_of_slot(l, s);
    if i = DEPTH then
      error "check result for a slot without a merge entry";
    end;
    if !merge[i].checked | merge[i].result then
      error "check result that the merge entry does not expect";
    end;
    merge[i].result := true;
    lanes[l].slot[s].checking := false;
  end;
end;

-- Merge asks a lane for a complete page

ruleset k: 0..1 do
  rule "merge asks for a page"
    head + k < SEQS
    & merge[(head + k) % DEPTH].valid
    & merge[(head + k) % DEPTH].seq = head + k
    & merge[(head + k) % DEPTH].done
    & (!merge[(head + k) % DEPTH].checked | merge[(head + k) % DEPTH].result)
    & !merge[(head + k) % DEPTH].asked
    & (k = 0 | (merge[head % DEPTH].valid & merge[head % DEPTH].asked))
    & lanes[merge[(head + k) % DEPTH].lane].queued < 2
  ==>
  var i: index_t;
      l: lane_t;
  begin
    i := (head + k) % DEPTH;
    l := merge[i].lane;
    merge[i].asked := true;
    lanes[l].queue[lanes[l].queued] := merge[i].slot;
    lanes[l].queued := lanes[l].queued + 1;
  end;
end;

-- Merge forwards the head page and frees its slot

ruleset l: lane_t do
  rule "merge sends the head page"
    head < SEQS
    & merge[head % DEPTH].valid
    & merge[head % DEPTH].asked
    & merge[head % DEPTH].lane = l
    & lanes[l].queued > 0
  ==>
  var i: index_t;
      s: slot_t;
  begin
    i := head % DEPTH;
    s := lanes[l].queue[0];
    if s != merge[i].slot then
      error "match link carries a page other than the head page";
    end;
    if lanes[l].slot[s].state != DONE | lanes[l].slot[s].seq != head then
      error "slot does not hold the head page";
    end;
    if !lanes[l].slot[s].intact then
      error "rebuilt page differs from the missing page";
    end;
    if lanes[l].slot[s].version != stamped[head] then
      error "page filtered with settings other than its stripe's";
    end;
    undefine stamped[head];

    -- Free the slot
    if lanes[l].queued = 2 then
      lanes[l].queue[0] := lanes[l].queue[1];
    else
      undefine lanes[l].queue[0];
    end;
    undefine lanes[l].queue[1];
    lanes[l].queued := lanes[l].queued - 1;
    undefine lanes[l].slot[s];
    lanes[l].slot[s].state := FREE;
    slot_busy[l][s] := false;
    undefine merge[i];
    merge[i].valid := false;
    head := head + 1;
  end;
end;

-- Host commits

rule "host commits settings"
  !held_busy & settings_commits < SETTINGS_COMMITS
==>
begin
  settings_commits := settings_commits + 1;
  commits := commits + 1;
  host_version := commits;
  held_busy := true;
  held_map := failed_map;
  held_version := host_version;
  held_abort := false;
end;

ruleset m: map_t do
  rule "host pauses the back end and commits a map"
    !held_busy & map_commits < MAP_COMMITS & m != failed_map & !offer_valid
    & (PAUSE_RULE = 0
       | (PAUSE_RULE = 1 & !stripes_open())
       | (PAUSE_RULE = 2 & !(exists s: stripe_t do started(s) & !finished(s) end)))
  ==>
  begin
    map_commits := map_commits + 1;
    commits := commits + 1;
    paused := true;
    held_busy := true;
    held_map := m;
    held_version := host_version;
    held_abort := false;
  end;

  rule "host pauses the back end and commits a map with abort"
    (ABORT_WHEN_BUSY = 1 | !held_busy) & abort_commits < ABORT_COMMITS & !offer_valid
    & (DIE_FAILURES = 0 | (failing_die != DIES & m = failing_die))
  ==>
  begin
    -- Withdraw an open request
    -- A load finishes in the same step that clears held_busy, so any load
    -- still in progress here is dropped.
    if held_busy then
      if load = MAP_WAIT then
        map_pending := false;
      end;
      load := IDLE;
    end;

    abort_commits := abort_commits + 1;
    commits := commits + 1;
    host_version := commits;
    paused := true;
    held_busy := true;
    held_map := m;
    held_version := host_version;
    held_abort := true;

    -- Resend every open stripe from its first page
    for s: stripe_t do
      if !finished(s) then
        for d: die_t do
          sent[s][d] := false;
        end;
      end;
    end;
  end;
end;

rule "back end resumes"
  paused & !held_busy
==>
begin
  paused := false;
end;

-- Core loads the held set

rule "core starts a load"
  held_busy & load = IDLE
==>
begin
  if held_abort then
    for e: entry_t do
      undefine table[e];
      table[e].open := false;
    end;
  end;
  load := GEN_WAIT;
end;

rule "core writes the new generation"
  load = GEN_WAIT & !gen_busy(1 - current_gen)
==>
begin
  for l: lane_t do
    lanes[l].settings[1 - current_gen] := held_version;
  end;
  core_version[1 - current_gen] := held_version;
  if held_map != failed_map then
    map_pending := true;
    load := MAP_WAIT;
  else
    current_gen := 1 - current_gen;
    held_busy := false;
    undefine held_map;
    undefine held_version;
    undefine held_abort;
    load := IDLE;
  end;
end;

rule "core switches the map"
  load = MAP_WAIT & !stripes_open()
==>
begin
  current_gen := 1 - current_gen;
  failed_map := held_map;
  map_pending := false;
  held_busy := false;
  undefine held_map;
  undefine held_version;
  undefine held_abort;
  load := IDLE;
end;

ruleset m: start_map_t do
startstate
begin
  for s: stripe_t do
    for d: die_t do
      sent[s][d] := false;
    end;
    done[s] := false;
  end;
  offer_valid := false;
  paused := false;
  failing_die := DIES;
  commits := 0;
  settings_commits := 0;
  map_commits := 0;
  abort_commits := 0;
  host_version := 0;
  held_busy := false;
  load := IDLE;
  current_gen := 0;
  failed_map := m;
  core_version[0] := 0;
  core_version[1] := 0;
  map_pending := false;
  for e: entry_t do
    table[e].open := false;
    acc[e].active := false;
  end;
  for l: lane_t do
    for s: slot_t do
      slot_busy[l][s] := false;
      lanes[l].slot[s].state := FREE;
    end;
    lanes[l].settings[0] := 0;
    lanes[l].settings[1] := 0;
    lanes[l].queued := 0;
  end;
  for i: index_t do
    merge[i].valid := false;
  end;
  head := 0;
  idle := false;
end;
end;

-- Ownership

invariant "tracker and lane agree on every slot"
  forall l: lane_t do forall s: slot_t do
    slot_busy[l][s] = (lanes[l].slot[s].state != FREE)
  end end;

invariant "every merge entry names a slot that holds its page"
  forall i: index_t do
    merge[i].valid ->
      (lanes[merge[i].lane].slot[merge[i].slot].state != FREE
       & lanes[merge[i].lane].slot[merge[i].slot].seq = merge[i].seq)
  end;

invariant "every written slot has a merge entry"
  forall l: lane_t do forall s: slot_t do
    lanes[l].slot[s].state != FREE ->
      (merge[lanes[l].slot[s].seq % DEPTH].valid
       & merge[lanes[l].slot[s].seq % DEPTH].seq = lanes[l].slot[s].seq)
  end end;

invariant "one open entry for each stripe"
  forall e: entry_t do forall f: entry_t do
    (e != f & table[e].open & table[f].open) -> table[e].stripe != table[f].stripe
  end end;

-- Drained engine

function drained(): boolean;
begin
  return head = SEQS & oldest() = STRIPES & !offer_valid & !stripes_open()
    & !held_busy & !paused
    & (forall l: lane_t do forall s: slot_t do lanes[l].slot[s].state = FREE end end);
end;

-- Toggle a flag once drained, so that only a stuck engine shows as a deadlock
rule "engine has drained"
  drained()
==>
begin
  idle := !idle;
end;
