-- Cornerstone-DSE rebuild loop and tracker tables

const
  -- Part 1 checks the rebuild loop, part 2 the tracker tables
  PART: 1;
  BEATS: 4;
  ACCS: 2;
  WORDS: ACCS * BEATS / 2;
  SURVIVORS: 3;
  PAGES: 6;
  BUFFER: 3;
  WRITE_DELAY: 3;

  LANES: 2;
  SLOTS: 2;
  TRACKER_PAGES: 5;

type
  beat_t: 0..BEATS-1;
  acc_t: 0..ACCS-1;
  word_t: 0..WORDS-1;
  bank_t: 0..1;
  survivor_t: 0..SURVIVORS-1;
  mask_t: array[survivor_t] of boolean;
  stage_t: 0..WRITE_DELAY-1;

  beat_record_t: record
    acc: acc_t;
    beat: beat_t;
    page: survivor_t;
    stripe: 0..PAGES;
  end;

  stage_record_t: record
    valid: boolean;
    acc: acc_t;
    beat: beat_t;
    page: survivor_t;
    stripe: 0..PAGES;
    operand: mask_t;
    operand_stripe: 0..PAGES;
  end;

  word_record_t: record
    stripe: 0..PAGES;
    has: mask_t;
  end;

  lane_t: 0..LANES-1;
  slot_t: 0..SLOTS-1;

var
  -- rebuild loop
  cycle: bank_t;
  pages_started: 0..PAGES;
  in_page: boolean;
  in_acc: acc_t;
  in_beat: beat_t;
  in_page_index: survivor_t;
  in_stripe: 0..PAGES;
  next_survivor: array[acc_t] of 0..SURVIVORS;
  acc_stripe: array[acc_t] of 0..PAGES;
  buffer: array[0..BUFFER-1] of beat_record_t;
  buffered: 0..BUFFER;
  stage: array[stage_t] of stage_record_t;
  sram: array[bank_t] of array[word_t] of word_record_t;
  rebuilt_next: array[acc_t] of 0..BEATS;

  -- tracker tables
  busy: array[lane_t] of array[slot_t] of boolean;
  pending_allocate: boolean;
  pending_lane: lane_t;
  pending_slot: slot_t;
  gen_count: 0..LANES * SLOTS;
  slots_writing: 0..LANES * SLOTS;
  writing: array[lane_t] of array[slot_t] of boolean;
  allocated: 0..TRACKER_PAGES;
  gap: 0..BEATS;

-- Rebuild loop

function word_of(a: acc_t; b: beat_t): word_t;
begin
  return a * (BEATS / 2) + b / 2;
end;

function same_word(x: stage_record_t; a: acc_t; b: beat_t): boolean;
begin
  return x.valid & x.acc = a & x.beat / 2 = b / 2 & x.beat % 2 = b % 2;
end;

function full_mask(m: mask_t): boolean;
begin
  return forall p: survivor_t do m[p] end;
end;

-- Advance the loop by one clock edge. Input arrive brings one beat of the
-- current page into the buffer; start_acc picks the accumulator of a new page.
ruleset arrive: 0..1; start_acc: acc_t do
  rule "rebuild clock"
    PART = 1
    & (arrive = 0 | in_page | pages_started < PAGES)
    & (arrive = 1 | start_acc = 0)
  ==>
  var reads: array[bank_t] of 0..2;
      writes: array[bank_t] of 0..2;
      x: stage_record_t;
      enter: boolean;
      head_beat: beat_record_t;
      w: word_t;
      k: bank_t;
  begin
    for b: bank_t do
      reads[b] := 0;
      writes[b] := 0;
    end;

    -- Write back the beat read WRITE_DELAY cycles ago
    x := stage[WRITE_DELAY - 1];
    if x.valid then
      k := x.beat % 2;
      w := word_of(x.acc, x.beat);
      if x.page = 0 then
        sram[k][w].stripe := x.stripe;
        for p: survivor_t do
          sram[k][w].has[p] := p = 0;
        end;
        writes[k] := writes[k] + 1;
      elsif x.page < SURVIVORS - 1 then
        if x.operand_stripe != x.stripe | x.operand[x.page] then
          error "survivor XORed with a word of another page or stripe";
        end;
        sram[k][w].stripe := x.stripe;
        sram[k][w].has := x.operand;
        sram[k][w].has[x.page] := true;
        writes[k] := writes[k] + 1;
      else
        -- Stream the rebuilt beat; the last survivor is not written back
        if x.operand_stripe != x.stripe then
          error "rebuilt beat taken from a word of another stripe";
        end;
        x.operand[x.page] := !x.operand[x.page];
        if !full_mask(x.operand) then
          error "rebuilt beat misses a survivor or holds one twice";
        end;
        if rebuilt_next[x.acc] != x.beat then
          error "rebuilt beats leave out of order";
        end;
        rebuilt_next[x.acc] := rebuilt_next[x.acc] + 1;
        if rebuilt_next[x.acc] = BEATS then
          rebuilt_next[x.acc] := 0;
        end;
      end;
    end;

    -- Shift the pipeline
    for i := WRITE_DELAY - 1 to 1 by -1 do
      stage[i] := stage[i - 1];
    end;
    undefine stage[0];
    stage[0].valid := false;

    -- Enter the loop when the beat parity matches the cycle
    enter := buffered > 0;
    if enter then
      enter := buffer[0].beat % 2 = cycle;
    end;
    if enter then
      head_beat := buffer[0];
      for i := 0 to BUFFER - 2 do
        buffer[i] := buffer[i + 1];
      end;
      undefine buffer[BUFFER - 1];
      buffered := buffered - 1;
      k := head_beat.beat % 2;
      w := word_of(head_beat.acc, head_beat.beat);

      -- Read the word unless this is the stripe's first page
      stage[0].valid := true;
      stage[0].acc := head_beat.acc;
      stage[0].beat := head_beat.beat;
      stage[0].page := head_beat.page;
      stage[0].stripe := head_beat.stripe;
      if head_beat.page > 0 then
        for i := 1 to WRITE_DELAY - 1 do
          if same_word(stage[i], head_beat.acc, head_beat.beat) & stage[i].page < SURVIVORS - 1 then
            error "read of a word whose write is still in the pipeline";
          end;
        end;
        stage[0].operand := sram[k][w].has;
        stage[0].operand_stripe := sram[k][w].stripe;
        reads[k] := reads[k] + 1;
      end;
    end;

    -- Check single-port banks
    for b: bank_t do
      if reads[b] + writes[b] > 1 then
        error "SRAM bank accessed twice in one cycle";
      end;
    end;

    -- Take a beat from the tracker
    if arrive = 1 then
      if buffered = BUFFER then
        error "input buffer overflows at one beat per cycle";
      end;
      if !in_page then
        in_page := true;
        in_acc := start_acc;
        in_beat := 0;
        if next_survivor[start_acc] = SURVIVORS then
          next_survivor[start_acc] := 0;
        end;
        if next_survivor[start_acc] = 0 then
          acc_stripe[start_acc] := pages_started;
        end;
        in_page_index := next_survivor[start_acc];
        in_stripe := acc_stripe[start_acc];
        next_survivor[start_acc] := next_survivor[start_acc] + 1;
        pages_started := pages_started + 1;
      end;
      buffer[buffered].acc := in_acc;
      buffer[buffered].beat := in_beat;
      buffer[buffered].page := in_page_index;
      buffer[buffered].stripe := in_stripe;
      buffered := buffered + 1;
      if in_beat = BEATS - 1 then
        in_page := false;
        undefine in_acc;
        undefine in_beat;
        undefine in_page_index;
        undefine in_stripe;
      else
        in_beat := in_beat + 1;
      end;
    end;

    cycle := 1 - cycle;
  end;
end;

-- Tracker tables

-- Each edge can carry the tracker's registered allocation, a new first beat
-- read against the tables, a merge slot free and a lane slot_done.
ruleset first_beat: 0..1; free_lane: lane_t; free_slot: slot_t; free_valid: 0..1;
        done_lane: lane_t; done_slot: slot_t; done_valid: 0..1 do
  rule "tracker clock"
    PART = 2
    & (first_beat = 0 | (allocated < TRACKER_PAGES & gap = 0))
    & (free_valid = 1 | (free_lane = 0 & free_slot = 0))
    & (done_valid = 1 | (done_lane = 0 & done_slot = 0))
    & (free_valid = 0 | (busy[free_lane][free_slot] & !writing[free_lane][free_slot]
                         & !(pending_allocate & pending_lane = free_lane & pending_slot = free_slot)))
    & (done_valid = 0 | writing[done_lane][done_slot])
  ==>
  var found: boolean;
      l: lane_t;
      s: slot_t;
      count: 0..LANES * SLOTS;
  begin
    -- Apply the allocation registered at the last edge
    count := gen_count;
    if pending_allocate then
      if busy[pending_lane][pending_slot] then
        error "slot given to a second page";
      end;
      busy[pending_lane][pending_slot] := true;
      writing[pending_lane][pending_slot] := true;
      count := count + 1;
      pending_allocate := false;
      undefine pending_lane;
      undefine pending_slot;
    end;

    -- Count slot_done and free slots in the same edge
    if done_valid = 1 then
      writing[done_lane][done_slot] := false;
      if count = 0 then
        error "generation count falls below zero";
      end;
      count := count - 1;
    end;
    if free_valid = 1 then
      busy[free_lane][free_slot] := false;
    end;
    gen_count := count;

    -- Read the tables for a first beat and register the choice
    if first_beat = 1 then
      found := false;
      for i: lane_t do
        for j: slot_t do
          if !found & !busy[i][j] then
            found := true;
            l := i;
            s := j;
          end;
        end;
      end;
      if found then
        pending_allocate := true;
        pending_lane := l;
        pending_slot := s;
        allocated := allocated + 1;
        gap := BEATS - 1;
      end;
    elsif gap > 0 then
      gap := gap - 1;
    end;

    -- Compare the counter with the slots it stands for
    slots_writing := 0;
    for i: lane_t do
      for j: slot_t do
        if writing[i][j] then
          slots_writing := slots_writing + 1;
        end;
      end;
    end;
    if pending_allocate then
      if gen_count != slots_writing then
        error "generation count differs from the pages still to filter";
      end;
    elsif gen_count != slots_writing then
      error "generation count differs from the pages still to filter";
    end;
  end;
end;

startstate
begin
  cycle := 0;
  pages_started := 0;
  in_page := false;
  for a: acc_t do
    next_survivor[a] := SURVIVORS;
    acc_stripe[a] := PAGES;
    rebuilt_next[a] := 0;
  end;
  buffered := 0;
  for i: stage_t do
    stage[i].valid := false;
  end;
  for b: bank_t do
    for w: word_t do
      sram[b][w].stripe := PAGES;
      for p: survivor_t do
        sram[b][w].has[p] := false;
      end;
    end;
  end;

  for l: lane_t do
    for s: slot_t do
      busy[l][s] := false;
      writing[l][s] := false;
    end;
  end;
  pending_allocate := false;
  gen_count := 0;
  slots_writing := 0;
  allocated := 0;
  gap := 0;
end;

-- Idle loop

rule "rebuild idles"
  PART = 1 & pages_started = PAGES & !in_page & buffered = 0
  & (forall i: stage_t do !stage[i].valid end)
==>
begin
  cycle := 1 - cycle;
end;
