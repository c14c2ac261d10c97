-- gim_proxy ordering pipeline, one rule firing per lclk cycle

const
  NUM_SRC: 2;
  NUM_SLOT: 2;
  NUM_TAG: 3;
  NUM_BANK: 4;
  QUEUE_DEPTH: 4;
  RSP_DEPTH: 2;
  NONE: NUM_TAG;
  READ_TAGS: (NUM_TAG + 1) / 2;
  WRITE_TAGS: NUM_TAG / 2;

  -- gim_ord acts on a room flag registered one hclk edge earlier, so a
  -- second pair of releases can land after the count that granted it. The
  -- design's queue holds eight, which three tags never fill.
  REL_DEPTH: QUEUE_DEPTH;
  ROOM_LIMIT: REL_DEPTH - 4;

  -- 0 is the design; the others are known-bad variants that must fail:
  -- 1 counts a request into its slot at enqueue instead of at allocation,
  -- 2 links behind a predecessor that is released in the same hclk cycle,
  -- 3 links behind the slot's last tag even when the slot was idle,
  -- 4 leaves the successor of the follow slot unknown after a walk from a
  --   lone pick or a lone follow tag, so that tag later leaves alone,
  -- 5 orders the kept picks by class by swapping their tags but not their
  --   successor registers,
  -- 6 keeps a pick's done successor in pick slot 0 beside the walker and
  --   also leaves it in follow slot 2,
  -- 7 never makes the pick given up in a trade a head again
  MUTANT: 0;

  -- pick age at which a pick is due, where the age stops
  PICK_DUE: 7;

  -- requests taken in all, 0 for no limit
  REQUEST_LIMIT: 0;

  -- false counts a matched slot that went idle as a spare, which must fail
  SPARE_MASK: true;

type
  src_t: scalarset(NUM_SRC);
  slot_t: 0..NUM_SLOT-1;
  tag_t: 0..NUM_TAG-1;
  tag_or_none_t: 0..NUM_TAG;
  count_t: 0..NUM_TAG;
  rank_t: 0..NUM_TAG+1;
  bank_t: 0..NUM_BANK-1;
  age_t: 0..PICK_DUE;
  sent_t: 0..REQUEST_LIMIT;
  read_place_t: 0..READ_TAGS-1;
  write_place_t: 0..WRITE_TAGS-1;

  request_t: record
    valid: boolean;
    src: src_t;
    err: boolean;
    rank: rank_t;
  end;

  -- allocation register: the slot is resolved one cycle after the tag
  take_t: record
    valid: boolean;
    tag: tag_t;
    err: boolean;
    src: src_t;
    same_prev: boolean;
    has_match: boolean;
    match: slot_t;
  end;

  stage_t: record
    valid: boolean;
    tag: tag_t;
    prev: tag_t;
    prev_valid: boolean;
    err: boolean;
  end;

  slot_entry_t: record
    id: src_t;
    count: count_t;
    last: tag_t;
  end;

  -- done counts a completion taken at the coming hclk edge, and settled only
  -- one taken at an earlier edge, as the done flag of gim_ord does
  order_entry_t: record
    live: boolean;
    head: boolean;
    fresh: boolean;
    known: boolean;
    entered: boolean;
    done: boolean;
    settled: boolean;
    has_succ: boolean;
    succ: tag_t;
  end;

  -- reference state that the hardware does not hold
  ghost_t: record
    src: src_t;
    slot: slot_t;
    rank: rank_t;
    issued: boolean;
  end;

  pick_t: record
    valid: boolean;
    tag: tag_t;
    has_succ: boolean;
    succ: tag_t;
  end;

  walker_t: record
    valid: boolean;
    tag: tag_t;
    has_next: boolean;
    next: tag_t;
  end;

  queue_t: record
    entry: array[0..QUEUE_DEPTH-1] of tag_t;
    count: 0..QUEUE_DEPTH;
  end;

  state_t: record
    phase: 0..1;
    chk: request_t;
    slot: array[slot_t] of slot_entry_t;
    free: array[tag_t] of boolean;
    alloc: take_t;
    prev_slot: slot_t;
    first: stage_t;
    second: stage_t;
    pair_first: stage_t;
    pair_second: stage_t;
    room: boolean;
    ord: array[tag_t] of order_entry_t;
    walker: walker_t;
    pick0: pick_t;
    pick1: pick_t;
    pick0_age: age_t;
    pick1_age: age_t;
    rel_queue: queue_t;
    rsp_queue: queue_t;
    ghost: array[tag_t] of ghost_t;
    sent: sent_t;
  end;

var
  st: state_t;

function bank(t: tag_t): bank_t;
begin
  return t % NUM_BANK;
end;

-- The design takes the class from tag[7]. Odd tags stand in for write tags
-- here, so that both classes occur at three and at four tags.
function is_write(t: tag_t): boolean;
begin
  return t % 2 = 1;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure push(var q: queue_t; t: tag_t);
begin
  assert q.count < QUEUE_DEPTH "queue overflow";
  q.entry[q.count] := t;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < q.count then q.entry[i] := q.entry[i+1]; endif;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure clear_order(var e: order_entry_t);
begin
  e.live := false;
  e.head := false;
  e.fresh := false;
  e.known := false;
  e.entered := false;
  e.done := false;
  e.settled := false;
  e.has_succ := false;
  undefine e.succ;
end;

function free_in_bank(b: bank_t): count_t;
var n: count_t;
begin
  n := 0;
  for t: tag_t do
    if st.free[t] & bank(t) = b then n := n + 1; endif;
  end;
  return n;
end;

-- releasing a tag moves every later request of its source up one place
procedure retire_rank(var s: state_t; t: tag_t);
var src: src_t;
begin
  if s.ghost[t].rank != 0 then error "release out of order for its source"; endif;
  src := s.ghost[t].src;
  for u: tag_t do
    if u != t & !isundefined(s.ghost[u].src) then
      if s.ghost[u].src = src & s.ghost[u].rank > 0 then s.ghost[u].rank := s.ghost[u].rank - 1; endif;
    endif;
  end;
  if s.chk.valid then
    if s.chk.src = src then s.chk.rank := s.chk.rank - 1; endif;
  endif;
  s.ghost[t].rank := 0;
end;

function source_load(s: src_t): rank_t;
var n: rank_t;
begin
  n := 0;
  for t: tag_t do
    if !isundefined(st.ghost[t].src) then
      if st.ghost[t].src = s & st.ghost[t].rank != 0 then n := n + 1; endif;
      if st.ghost[t].src = s & st.ghost[t].rank = 0 & !st.free[t]
         & !(exists i: 0..QUEUE_DEPTH-1 do i < st.rel_queue.count & st.rel_queue.entry[i] = t endexists)
         & !(exists i: 0..QUEUE_DEPTH-1 do i < st.rsp_queue.count & st.rsp_queue.entry[i] = t endexists)
      then n := n + 1; endif;
    endif;
  end;
  return n;
end;

-- requests of a slot that have not been read back after release
function slot_load(k: slot_t): count_t;
var n: count_t;
begin
  n := 0;
  for t: tag_t do
    if !st.free[t] & !isundefined(st.ghost[t].slot) then
      if st.ghost[t].slot = k
         & !(exists i: 0..QUEUE_DEPTH-1 do i < st.rsp_queue.count & st.rsp_queue.entry[i] = t endexists)
      then n := n + 1; endif;
    endif;
  end;
  return n;
end;

procedure enqueue(var s: state_t; old: state_t; e: stage_t; older: stage_t;
                  r0: tag_or_none_t; r1: tag_or_none_t);
var n: tag_t;
    p: tag_t;
    link: boolean;
begin
  n := e.tag;
  s.ord[n].live := true;
  s.ord[n].entered := true;
  if e.err then s.ord[n].done := true; endif;
  if MUTANT = 1 then s.slot[s.ghost[n].slot].count := s.slot[s.ghost[n].slot].count + 1; endif;

  link := false;
  if e.prev_valid | MUTANT = 3 then
    if !isundefined(e.prev) then
      p := e.prev;
      if older.valid & older.tag = p then
        link := true;
      elsif old.ord[p].live & (MUTANT = 2 | (p != r0 & p != r1)) then
        link := true;
      endif;
    endif;
  endif;

  if link then
    if s.ghost[p].src != s.ghost[n].src then error "linked behind a tag of another source"; endif;
    if s.ghost[p].rank + 1 != s.ghost[n].rank then error "linked behind a tag that is not its predecessor"; endif;
    s.ord[p].has_succ := true;
    s.ord[p].succ := n;
  else
    if s.ghost[n].rank != 0 then error "head while an earlier request of its source is pending"; endif;
    s.ord[n].head := true;
  endif;
end;

-- the successor of the lane-0 tag is kept by the walker when it is done,
-- every other successor that is not released becomes a fresh head, which
-- can fill a free lane at the next edge. A fresh head is known when its
-- follow slot holds its successor in flops.
procedure leave(var s: state_t; old: state_t; n: tag_t; keep: boolean; known: boolean);
begin
  if keep & old.ord[n].done then
    s.walker.valid := true;
    s.walker.tag := n;
    s.walker.has_next := old.ord[n].has_succ;
    if old.ord[n].has_succ then s.walker.next := old.ord[n].succ; endif;
  else
    s.ord[n].head := true;
    s.ord[n].fresh := true;
    s.ord[n].known := known;
  endif;
end;

procedure follow(var s: state_t; old: state_t; t: tag_t; keep: boolean; known: boolean);
begin
  if old.ord[t].has_succ then leave(s, old, old.ord[t].succ, keep, known); endif;
end;

-- a released pick names its successor from its own registers
procedure follow_pick(var s: state_t; old: state_t; p: pick_t; keep: boolean; known: boolean);
begin
  if p.has_succ then leave(s, old, p.succ, keep, known); endif;
end;

-- the successor of a pick is done
function chain(old: state_t; p: pick_t): boolean;
begin
  return p.valid & p.has_succ & old.ord[p.succ].done;
end;

procedure load_pick(var p: pick_t; s: state_t; t: tag_t);
begin
  undefine p;
  p.valid := true;
  p.tag := t;
  p.has_succ := s.ord[t].has_succ;
  if s.ord[t].has_succ then p.succ := s.ord[t].succ; endif;
end;

-- a pick's successor registers take a link written behind its tag at this edge
procedure relink(var p: pick_t; s: state_t; old: state_t);
begin
  if p.valid then
    if s.ord[p.tag].has_succ & !old.ord[p.tag].has_succ then
      p.has_succ := true;
      p.succ := s.ord[p.tag].succ;
    endif;
  endif;
end;

-- a ready head, seen before the edge
function candidate(s: state_t; u: tag_t): boolean;
begin
  return s.ord[u].head & s.ord[u].done;
end;

-- a ready head that the edge does not release
function ready(old: state_t; s: state_t; u: tag_t): boolean;
begin
  return old.ord[u].head & old.ord[u].done & s.ord[u].live;
end;

-- first pick of a class: its first ready head above the pointer, else its
-- first from the bottom
function class_first(old: state_t; s: state_t; w: boolean; p: tag_t): tag_or_none_t;
begin
  for u: tag_t do
    if u > p & is_write(u) = w & ready(old, s, u) then return u; endif;
  end;
  for u: tag_t do
    if is_write(u) = w & ready(old, s, u) then return u; endif;
  end;
  return NONE;
end;

-- second pick of a class: its last ready head, or its first from the bottom
-- when the last is the first pick
function class_second(old: state_t; s: state_t; w: boolean; first: tag_or_none_t): tag_or_none_t;
var low: tag_or_none_t;
    high: tag_or_none_t;
begin
  low := NONE;
  high := NONE;
  for u: tag_t do
    if is_write(u) = w & ready(old, s, u) then
      if low = NONE then low := u; endif;
      high := u;
    endif;
  end;
  if low = high then return NONE; endif;
  if high = first then return low; endif;
  return high;
end;

-- a done head left behind at the last edge, or NONE
function fresh_done(old: state_t): tag_or_none_t;
begin
  for t: tag_t do
    if old.ord[t].fresh & old.ord[t].settled then return t; endif;
  end;
  return NONE;
end;

-- A completion is free to leave at an hclk edge when it was taken at an
-- earlier edge and every earlier request of its source was released before
-- this edge or leaves in lane 0 at it. A tag enqueued at the last edge is
-- not free yet, because it can only be picked at this one.
function free_to_leave(old: state_t; t: tag_t; r0: tag_or_none_t): boolean;
begin
  if !old.ord[t].live | !old.ord[t].settled | t = r0 then return false; endif;
  if old.ghost[t].rank = 0 & !old.ord[t].entered then return true; endif;
  if r0 != NONE then
    if old.ord[r0].has_succ then
      if old.ord[r0].succ = t then return true; endif;
    endif;
  endif;
  return false;
end;

procedure release(var s: state_t; t: tag_t);
begin
  retire_rank(s, t);
  clear_order(s.ord[t]);
  push(s.rel_queue, t);
end;

procedure step(read_pointer: tag_t; write_pointer: tag_t; want_write: boolean; want_next: boolean);
var old: state_t;
    k: slot_t;
    matched: boolean;
    found: boolean;
    read_go: boolean;
    read_bank: bank_t;
    b: bank_t;
    bank_found: boolean;
    t: tag_t;
    r0: tag_or_none_t;
    r1: tag_or_none_t;
    f: tag_or_none_t;
    swap: boolean;
    ordered: boolean;
    due0: boolean;
    due1: boolean;
    age0: age_t;
    age1: age_t;
    held_age: age_t;
    before_succ: boolean;
    ready: boolean;
    taken: boolean;
    chained: boolean;
    fresh_write: boolean;
    single_write: boolean;
    read_first: tag_or_none_t;
    write_first: tag_or_none_t;
    chosen: tag_or_none_t;
    other: tag_or_none_t;
    keep0: pick_t;
    keep1: pick_t;
    held: pick_t;
    cur_stage: stage_t;
    staged: stage_t;
    same_prev: boolean;
    spare: 0..NUM_SLOT;
begin
  old := st;

  -- slot resolution and tracker write for the request taken last cycle
  clear_stage(staged);
  if old.alloc.valid then
    if old.alloc.same_prev then
      k := old.prev_slot;
    elsif old.alloc.has_match then
      k := old.alloc.match;
    else
      found := false;
      for j: slot_t do
        if !found & old.slot[j].count = 0 then
          k := j;
          found := true;
        endif;
      end;
      if !found then error "no free slot left for a reserved claim"; endif;
    endif;
    t := old.alloc.tag;
    staged.valid := true;
    staged.tag := t;
    staged.err := old.alloc.err;
    staged.prev_valid := old.slot[k].count > 0;
    if !isundefined(old.slot[k].last) then
      if staged.prev_valid | MUTANT = 3 then staged.prev := old.slot[k].last; endif;
    endif;
    if MUTANT != 1 then st.slot[k].count := st.slot[k].count + 1; endif;
    st.slot[k].id := old.alloc.src;
    st.slot[k].last := t;
    st.prev_slot := k;
    st.ghost[t].slot := k;
  endif;

  -- tag allocation, with the slot only checked for availability
  read_go := old.rel_queue.count > 0 & old.rsp_queue.count < RSP_DEPTH;
  if read_go then read_bank := bank(old.rel_queue.entry[0]); endif;
  undefine st.alloc;
  st.alloc.valid := false;
  if old.chk.valid then
    matched := false;
    for j: slot_t do
      if !matched & old.slot[j].count > 0 then
        if old.slot[j].id = old.chk.src then
          k := j;
          matched := true;
        endif;
      endif;
    end;
    same_prev := false;
    if old.alloc.valid then
      if old.alloc.src = old.chk.src then same_prev := true; endif;
    endif;
    -- a slot that the request in resolution matched may have gone idle, and it
    -- is taken again this cycle, so it is no spare
    spare := 0;
    for j: slot_t do
      if old.slot[j].count = 0
         & !(old.alloc.valid & old.alloc.has_match & old.alloc.match = j & SPARE_MASK) then
        spare := spare + 1;
      endif;
    end;
    if old.alloc.valid & !old.alloc.same_prev & !old.alloc.has_match & spare > 0 then
      spare := spare - 1;
    endif;
    -- the bank with the most free tags, never the one the release read uses
    bank_found := false;
    for j: bank_t do
      if free_in_bank(j) > 0 & !(read_go & read_bank = j) then
        if !bank_found then
          b := j;
          bank_found := true;
        elsif free_in_bank(j) > free_in_bank(b) then
          b := j;
        endif;
      endif;
    end;
    if (same_prev | matched | spare > 0) & bank_found then
      found := false;
      for u: tag_t do
        if !found & old.free[u] & bank(u) = b then
          t := u;
          found := true;
        endif;
      end;
      st.alloc.valid := true;
      st.alloc.tag := t;
      st.alloc.err := old.chk.err;
      st.alloc.src := old.chk.src;
      st.alloc.same_prev := same_prev;
      st.alloc.has_match := matched;
      if matched then st.alloc.match := k; endif;
      st.free[t] := false;
      st.ghost[t].src := old.chk.src;
      st.ghost[t].rank := old.chk.rank;
      st.ghost[t].issued := false;
      undefine st.chk;
      st.chk.valid := false;
    endif;
  endif;

  -- tracker read for the oldest release, which gives the slot back its count
  if read_go then
    t := old.rel_queue.entry[0];
    pop(st.rel_queue);
    push(st.rsp_queue, t);
    k := old.ghost[t].slot;
    if st.slot[k].count = 0 then error "slot count below zero"; endif;
    st.slot[k].count := st.slot[k].count - 1;
  endif;

  for j: slot_t do
    if st.slot[j].count = 0 & MUTANT != 1 & MUTANT != 3 then
      undefine st.slot[j].id;
      undefine st.slot[j].last;
    endif;
  end;
  if !st.alloc.valid then undefine st.prev_slot; endif;

  -- gearbox staging; an entry loaded at the hclk edge waits for the next one
  if staged.valid & !staged.err then
    st.ghost[staged.tag].issued := true;
  endif;
  if old.phase = 0 then
    if old.second.valid then error "gearbox second entry still full"; endif;
    if staged.valid then st.second := staged; endif;
  else
    st.pair_first := old.first;
    st.pair_second := old.second;
    clear_stage(st.first);
    clear_stage(st.second);
    if staged.valid then st.first := staged; endif;
  endif;

  -- hclk edge: releases and enqueues
  if old.phase = 1 then

    r0 := NONE;
    r1 := NONE;
    keep0 := old.pick0;
    keep1 := old.pick1;

    -- Kept picks swap when only pick 1 is of the class wanted at the next
    -- edge, or when pick 1 is due, unless a lane takes a pick. A due pick 0
    -- is never moved.
    due0 := old.pick0.valid & old.pick0_age = PICK_DUE;
    due1 := old.pick1.valid & old.pick1_age = PICK_DUE;
    age0 := old.pick0_age;
    age1 := old.pick1_age;
    ordered := old.pick0.valid & old.pick1.valid & !due0
               & (due1 | (is_write(old.pick0.tag) != want_next & is_write(old.pick1.tag) = want_next));
    before_succ := false;
    if old.pick0.valid & old.pick1.valid & old.pick0.has_succ then
      before_succ := is_write(old.pick0.succ) != want_next & is_write(old.pick1.tag) = want_next;
    endif;
    taken := false;

    st.room := old.rel_queue.count <= ROOM_LIMIT;
    for t: tag_t do
      st.ord[t].fresh := false;
      st.ord[t].known := false;
      st.ord[t].entered := false;
    end;
    f := fresh_done(old);
    if old.room then
      undefine st.walker;
      st.walker.valid := false;
      if old.walker.valid then
        r0 := old.walker.tag;
        ready := false;
        if old.walker.has_next then ready := old.ord[old.walker.next].done; endif;
        if ready & old.pick0.valid
           & (due0
              | (is_write(old.walker.next) != want_write & is_write(old.pick0.tag) = want_write)) then
          -- yield: the walker keeps its next tag and lane 1 takes the pick
          taken := true;
          t := old.walker.next;
          st.walker.valid := true;
          st.walker.tag := t;
          st.walker.has_next := old.ord[t].has_succ;
          if old.ord[t].has_succ then st.walker.next := old.ord[t].succ; endif;
        elsif ready then
          r1 := old.walker.next;
          follow(st, old, r1, true, false);
        else
          if old.walker.has_next then
            st.ord[old.walker.next].head := true;
            st.ord[old.walker.next].fresh := true;
          endif;
          if old.pick0.valid then
            taken := true;
          elsif f != NONE then
            r1 := f;
            follow(st, old, r1, false, old.ord[f].known);
          endif;
        endif;
      elsif old.pick0.valid then
        -- the pick whose successor is done goes first, for the walker
        swap := old.pick1.valid & chain(old, old.pick1) & !chain(old, old.pick0);
        if swap then
          r0 := old.pick1.tag;
          r1 := old.pick0.tag;
          follow_pick(st, old, old.pick1, true, false);
          follow_pick(st, old, old.pick0, false, true);
        elsif old.pick1.valid then
          r0 := old.pick0.tag;
          r1 := old.pick1.tag;
          follow_pick(st, old, old.pick0, true, false);
          follow_pick(st, old, old.pick1, false, true);
        elsif f != NONE then
          r0 := old.pick0.tag;
          r1 := f;
          follow_pick(st, old, old.pick0, true, false);
          follow(st, old, r1, false, old.ord[f].known);
        elsif chain(old, old.pick0) then
          -- a lone pick walks to its successor at once, and the follow slot
          -- takes the next tag together with its successor
          r0 := old.pick0.tag;
          r1 := old.pick0.succ;
          follow(st, old, r1, false, MUTANT != 4);
        else
          r0 := old.pick0.tag;
          follow_pick(st, old, old.pick0, true, false);
        endif;
        ordered := false;
        undefine keep0;
        keep0.valid := false;
        undefine keep1;
        keep1.valid := false;
      elsif f != NONE then
        -- a lone follow tag takes its done successor from the slot's flops
        r0 := f;
        chained := false;
        if old.ord[f].known & old.ord[f].has_succ then
          chained := old.ord[old.ord[f].succ].done;
        endif;
        if chained then
          r1 := old.ord[f].succ;
          follow(st, old, r1, false, MUTANT != 4);
        else
          follow(st, old, r0, false, old.ord[f].known);
        endif;
      endif;

      -- Lane 1 takes pick 0 beside the walker. Its done successor takes pick
      -- slot 0 with the age of pick 0 and pick 1 stays, unless pick 1 is due,
      -- pick 1 is of the wanted class beside a successor of the other, or
      -- pick 0 is due beside a ready head of the successor's class.
      if taken then
        r1 := old.pick0.tag;
        ordered := false;
        if chain(old, old.pick0) & !due1 & !before_succ
           & !(due0 & exists u: tag_t do candidate(old, u) & is_write(u) = is_write(old.pick0.succ) endexists)
        then
          load_pick(keep0, old, old.pick0.succ);
          keep1 := old.pick1;
          if MUTANT = 6 then follow_pick(st, old, old.pick0, false, true); endif;
        else
          follow_pick(st, old, old.pick0, false, true);
          keep0 := old.pick1;
          age0 := old.pick1_age;
          undefine keep1;
          keep1.valid := false;
        endif;
      endif;

      -- the design reads the successor of a follow tag only from its flops
      if f != NONE & (r0 = f | r1 = f) & !old.ord[f].known & MUTANT != 4 then
        error "follow tag released without its successor";
      endif;

      -- lane left empty
      if r1 = NONE then
        for t: tag_t do
          if free_to_leave(old, t, r0) then
            error "completion free to leave waits beside an empty lane";
          endif;
        end;
      endif;

      if r0 != NONE then release(st, r0); endif;
      if r1 != NONE then release(st, r1); endif;
    endif;

    clear_stage(cur_stage);
    if old.pair_first.valid then enqueue(st, old, old.pair_first, cur_stage, r0, r1); endif;
    if old.pair_second.valid then enqueue(st, old, old.pair_second, old.pair_first, r0, r1); endif;

    -- a link written at this edge behind the walker's tag reaches its copy too
    if st.walker.valid & !st.walker.has_next & st.ord[st.walker.tag].has_succ then
      st.walker.has_next := true;
      st.walker.next := st.ord[st.walker.tag].succ;
    endif;

    -- pick order
    relink(keep0, st, old);
    relink(keep1, st, old);
    if ordered & MUTANT = 5 then
      t := keep0.tag;
      keep0.tag := keep1.tag;
      keep1.tag := t;
    elsif ordered then
      held := keep0;
      keep0 := keep1;
      keep1 := held;
    endif;
    if ordered then
      held_age := age0;
      age0 := age1;
      age1 := held_age;
    endif;

    -- kept picks age at an edge that releases, up to due
    if old.room then
      if age0 < PICK_DUE then age0 := age0 + 1; endif;
      if age1 < PICK_DUE then age1 := age1 + 1; endif;
    endif;

    -- refill the empty pick slots, each class from its own pointer
    if !keep0.valid & keep1.valid then error "pick slot 1 kept without slot 0"; endif;
    read_first := class_first(old, st, false, read_pointer);
    write_first := class_first(old, st, true, write_pointer);
    if !keep0.valid then
      -- slot 0 takes the class wanted at the next edge, slot 1 the other
      fresh_write := want_next ? (write_first != NONE) : (read_first = NONE);
      chosen := fresh_write ? write_first : read_first;
      if chosen != NONE then
        load_pick(keep0, st, chosen);
        st.ord[chosen].head := false;
        age0 := 0;
        age1 := 0;
        if read_first != NONE & write_first != NONE then
          other := fresh_write ? read_first : write_first;
        else
          other := class_second(old, st, fresh_write, chosen);
        endif;
        if other != NONE then
          load_pick(keep1, st, other);
          st.ord[other].head := false;
        endif;
      endif;
    elsif !keep1.valid then
      single_write := is_write(keep0.tag) ? (read_first = NONE) : (write_first != NONE);
      other := single_write ? write_first : read_first;
      if other != NONE then
        load_pick(keep1, st, other);
        st.ord[other].head := false;
        age1 := 0;
      endif;
    else
      -- Two kept picks of the unwanted class trade slot 1 for the other
      -- class. The pick given up is a head again at the next edge.
      other := is_write(keep0.tag) ? read_first : write_first;
      if !due0 & !due1 & other != NONE
         & is_write(keep0.tag) = is_write(keep1.tag) & is_write(keep0.tag) != want_next then
        if MUTANT != 7 then st.ord[keep1.tag].head := true; endif;
        keep1 := keep0;
        load_pick(keep0, st, other);
        st.ord[other].head := false;
        age1 := age0;
        age0 := 0;
      endif;
    endif;

    st.pick0_age := keep0.valid ? age0 : 0;
    st.pick1_age := keep1.valid ? age1 : 0;
    st.pick0 := keep0;
    st.pick1 := keep1;

    for t: tag_t do
      st.ord[t].settled := st.ord[t].live & st.ord[t].done;
    end;
  endif;

  st.phase := 1 - old.phase;
end;

startstate
begin
  undefine st;
  st.phase := 0;
  st.chk.valid := false;
  for k: slot_t do
    st.slot[k].count := 0;
  end;
  for t: tag_t do
    st.free[t] := true;
    clear_order(st.ord[t]);
  end;
  st.alloc.valid := false;
  st.first.valid := false;
  st.second.valid := false;
  st.pair_first.valid := false;
  st.pair_second.valid := false;
  st.room := false;
  st.walker.valid := false;
  st.pick0.valid := false;
  st.pick1.valid := false;
  st.pick0_age := 0;
  st.pick1_age := 0;
  st.rel_queue.count := 0;
  st.sent := 0;
  st.rsp_queue.count := 0;
end;

-- Inputs that are registered at their port change between two lclk rules.
-- A completion fires only in phase 0, which covers every arrival: gim_ord
-- sees its completion register only at an hclk edge. It sets the done flag
-- there, and at that edge the tag can be picked, walked to or kept by the
-- walker. A successor left behind fills a free lane only when its done flag
-- was set at an earlier edge.

ruleset src: src_t; err: boolean do
  rule "request at the check stage"
    !st.chk.valid & (REQUEST_LIMIT = 0 | st.sent < REQUEST_LIMIT)
  ==>
  begin
    if REQUEST_LIMIT != 0 then st.sent := st.sent + 1; endif;
    st.chk.valid := true;
    st.chk.src := src;
    st.chk.err := err;
    st.chk.rank := source_load(src);
  end;
end;

ruleset t: tag_t do
  rule "completion"
    st.phase = 0 & !st.free[t] & !isundefined(st.ghost[t].issued)
    & st.ghost[t].issued
  ==>
  begin
    st.ord[t].done := true;
    st.ghost[t].issued := false;
  end;
end;

rule "packer gives the tag back"
  st.rsp_queue.count > 0
==>
var t: tag_t;
begin
  t := st.rsp_queue.entry[0];
  pop(st.rsp_queue);
  st.free[t] := true;
  undefine st.ghost[t];
end;

-- A request held at the check stage for other reasons (issue back-pressure,
-- credits) is the same as one that arrives later, so allocation never waits
-- here by choice. The tracker read starts whenever a release waits and the
-- packer has room, and the packer's own pace delays it.

-- The wanted class comes from the egress slot estimate, which is left out.
-- The class for the walker and the class for the picks are drawn at every
-- edge where they can change the outcome, each on its own, which covers
-- every sequence of want_write in the design.
function class_yield_open(): boolean;
begin
  if !(st.phase = 1 & st.room & st.walker.valid & st.pick0.valid & st.pick0_age != PICK_DUE) then return false; endif;
  if !st.walker.has_next then return false; endif;
  return st.ord[st.walker.next].done & is_write(st.walker.next) != is_write(st.pick0.tag);
end;

function pick_order_open(): boolean;
begin
  if !(st.phase = 1 & st.pick0.valid & st.pick1.valid) then return false; endif;
  if (!st.room | st.walker.valid) & is_write(st.pick0.tag) != is_write(st.pick1.tag) then return true; endif;
  if !(st.room & st.walker.valid & st.pick0.has_succ) then return false; endif;
  return is_write(st.pick0.succ) != is_write(st.pick1.tag);
end;

-- pick order, chain keep, trade and the class of a new pick 0
function want_next_open(): boolean;
begin
  if st.phase != 1 then return false; endif;
  if pick_order_open() then return true; endif;
  if st.pick0.valid & st.pick1.valid & st.pick0_age != PICK_DUE & st.pick1_age != PICK_DUE
     & (!st.room | st.walker.valid)
     & exists u: tag_t do candidate(st, u) & is_write(u) != is_write(st.pick1.tag) endexists
  then return true; endif;
  return (exists u: tag_t do candidate(st, u) & is_write(u) endexists)
         & (exists u: tag_t do candidate(st, u) & !is_write(u) endexists);
end;

-- The class pointers are drawn freely at every edge, each at a tag of its
-- class. The top tag of a class stands for every pointer with no ready head
-- above it. A lower tag is offered only at a ready head with another of its
-- class above it, which gives every first pick once.
function pointer_open(p: tag_t; top: boolean): boolean;
begin
  if top then return true; endif;
  if st.phase != 1 | !candidate(st, p) then return false; endif;
  return exists u: tag_t do u > p & is_write(u) = is_write(p) & candidate(st, u) endexists;
end;

ruleset read_place: read_place_t; write_place: write_place_t; want_write: boolean; want_next: boolean do
  rule "lclk"
    pointer_open(2 * read_place, read_place = READ_TAGS - 1)
    & pointer_open(2 * write_place + 1, write_place = WRITE_TAGS - 1)
    & (!want_write | class_yield_open()) & (!want_next | want_next_open())
  ==>
  begin
    step(2 * read_place, 2 * write_place + 1, want_write, want_next);
  end;
end;

-- every tag is in exactly one place
ruleset t: tag_t do
  invariant "tag owned once"
    (st.free[t] ? 1 : 0)
    + (st.alloc.valid & st.alloc.tag = t ? 1 : 0)
    + (st.first.valid & st.first.tag = t ? 1 : 0)
    + (st.second.valid & st.second.tag = t ? 1 : 0)
    + (st.pair_first.valid & st.pair_first.tag = t ? 1 : 0)
    + (st.pair_second.valid & st.pair_second.tag = t ? 1 : 0)
    + (st.ord[t].live ? 1 : 0)
    + (exists i: 0..QUEUE_DEPTH-1 do i < st.rel_queue.count & st.rel_queue.entry[i] = t endexists ? 1 : 0)
    + (exists i: 0..QUEUE_DEPTH-1 do i < st.rsp_queue.count & st.rsp_queue.entry[i] = t endexists ? 1 : 0)
    = 1;
end;

ruleset t: tag_t do
  invariant "order flags only on live tags"
    !st.ord[t].live -> (!st.ord[t].has_succ & !st.ord[t].head & (!st.ord[t].done | st.free[t] = false));
end;

ruleset t: tag_t do
  invariant "done only for a request that has completed"
    st.ord[t].done -> !st.free[t];
end;

ruleset k: slot_t do
  invariant "slot count matches its requests"
    MUTANT = 1 | st.slot[k].count = 0 | st.slot[k].count = slot_load(k);
end;

invariant "one slot per source"
  forall j: slot_t do forall k: slot_t do
    (j != k & st.slot[j].count > 0 & st.slot[k].count > 0) -> st.slot[j].id != st.slot[k].id
  endforall endforall;

ruleset t: tag_t do
  invariant "a tag of a slot belongs to its source"
    (!st.free[t] & !isundefined(st.ghost[t].slot) & MUTANT = 0
     & !exists i: 0..QUEUE_DEPTH-1 do i < st.rsp_queue.count & st.rsp_queue.entry[i] = t endexists)
    -> st.slot[st.ghost[t].slot].id = st.ghost[t].src;
end;

invariant "walker and picks hold done tags"
  (st.walker.valid -> (st.ord[st.walker.tag].live & st.ord[st.walker.tag].done & !st.ord[st.walker.tag].head
                       & st.walker.has_next = st.ord[st.walker.tag].has_succ
                       & (st.walker.has_next -> st.walker.next = st.ord[st.walker.tag].succ)))
  & (st.pick0.valid -> (st.ord[st.pick0.tag].live & st.ord[st.pick0.tag].done & !st.ord[st.pick0.tag].head))
  & (st.pick1.valid -> (st.pick0.valid & st.ord[st.pick1.tag].live & st.ord[st.pick1.tag].done));

invariant "picks hold the successors of their tags"
  (st.pick0.valid -> (st.pick0.has_succ = st.ord[st.pick0.tag].has_succ
                      & (st.pick0.has_succ -> st.pick0.succ = st.ord[st.pick0.tag].succ)))
  & (st.pick1.valid -> (st.pick1.has_succ = st.ord[st.pick1.tag].has_succ
                        & (st.pick1.has_succ -> st.pick1.succ = st.ord[st.pick1.tag].succ)));

invariant "pick age only on kept picks"
  (st.pick0_age > 0 -> st.pick0.valid) & (st.pick1_age > 0 -> st.pick1.valid);

liveness "every request drains"
  !st.chk.valid & !st.alloc.valid & !st.first.valid & !st.second.valid
  & !st.pair_first.valid & !st.pair_second.valid
  & forall t: tag_t do st.free[t] endforall;
