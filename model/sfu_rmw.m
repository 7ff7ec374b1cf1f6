-- Cycle model of the record read-modify-write loop

-- Every rule firing is one core clock cycle. The rule reads the state at the
-- start of the cycle (s) and builds the state at its end (n), so a register
-- written in a cycle is seen only in the next one. Everything that the model
-- does not fix (windows, map-manager requests, event readiness, bank cycles
-- taken by indices outside the model, the normal test) is a rule parameter.

const
  -- map and tables
  INDEX_COUNT : 1;
  BANK_COUNT : 1;
  LANE_COUNT : 2;              -- the pick parameters below assume two lanes
  SLOT_COUNT : 1;
  CAND_COUNT : 1;              -- one or two
  QUEUE_DEPTH : 2;
  ALLOC_ENTRY_COUNT : 2;
  EVENT_DEPTH : 2;
  SLOT_TOTAL : LANE_COUNT * SLOT_COUNT;

  -- timing in cycles; the lane holds its entry through the test and the
  -- blend, so these run in one cycle each here instead of three and nine
  LANE_GAP : 4;
  READ_START : 2;
  READ_LATENCY : 5;
  TEST_LATENCY : 1;
  BLEND_CYCLES : 1;
  BITMAP_LATENCY : 3;

  -- sweeper, ages in frame stamps
  CULL_WINDOW : 0;
  FREE_AGE : 2;
  AGE_LIMIT : 2;

  -- environment actions: none, windows, map-manager requests, frame
  -- advance, event taken, bank cycle taken by an index outside the model
  WINDOW_BASE : 1;
  SECOND_CHOICES : (CAND_COUNT - 1) * INDEX_COUNT + 1;
  MM_BASE : WINDOW_BASE + (INDEX_COUNT + 1) * SECOND_CHOICES;
  ADVANCE_CHOICE : MM_BASE + INDEX_COUNT + 1;
  TAKE_CHOICE : ADVANCE_CHOICE + 1;
  BUSY_BASE : TAKE_CHOICE + 1;
  ENV_CHOICES : BUSY_BASE + BANK_COUNT;

  -- rule broken on purpose, 0 for none
  --   1  check without the mutual comparison
  --   2  free one frame stamp after the cull
  --   3  map full whenever the free queue is empty
  --   5  sweeper frees any invalid record
  --   6  lane drops its kept entry at the pick
  --   7  bitmap clear at the free decision
  MUTANT : 0;

type
  index_t : 0..INDEX_COUNT-1;
  bank_t : 0..BANK_COUNT-1;
  lane_t : 0..LANE_COUNT-1;
  cand_t : 0..CAND_COUNT-1;
  slot_id_t : 0..LANE_COUNT*SLOT_COUNT-1;
  cand_id_t : 0..LANE_COUNT*SLOT_COUNT*CAND_COUNT-1;
  alloc_t : 0..ALLOC_ENTRY_COUNT-1;
  age_t : 0..AGE_LIMIT;
  rank_t : 0..LANE_COUNT*SLOT_COUNT;
  read_timer_t : 0..READ_LATENCY-1;
  slot_timer_t : 0..READ_START+TEST_LATENCY+BLEND_CYCLES;
  stage_t : 0..BITMAP_LATENCY-1;
  queue_count_t : 0..QUEUE_DEPTH;
  queue_slot_t : 0..QUEUE_DEPTH-1;
  event_count_t : 0..EVENT_DEPTH;
  event_slot_t : 0..EVENT_DEPTH-1;
  holder_count_t : 0..LANE_COUNT*SLOT_COUNT*CAND_COUNT+ALLOC_ENTRY_COUNT+2;

  kind_t : enum { FREE, CULLED, LIVE };
  surfel_t : record
    kind : kind_t;
    age : age_t;
  end;

  -- a window rendered in the previous frame must be used before the next
  -- frame stamp, and reused marks an index freed after the rendering
  window_t : record
    valid : boolean;
    previous : boolean;
    named : array [cand_t] of boolean;
    index : array [cand_t] of index_t;
    reused : array [cand_t] of boolean;
  end;

  read_t : enum { QUEUED, FLIGHT, ARRIVED };
  slot_cand_t : record
    valid : boolean;
    index : index_t;
    entry : boolean;
    read : read_t;
    timer : read_timer_t;
    live : boolean;
    -- checker only
    stale : boolean;
    reused : boolean;
    found_free : boolean;
  end;
  slot_phase_t : enum { READ, TEST, BLEND, WRITE, RELEASE, APPEND };
  slot_state_t : record
    busy : boolean;
    phase : slot_phase_t;
    timer : slot_timer_t;
    keep : cand_t;
    rank : rank_t;
  end;

  alloc_phase_t : enum { AWRITE, ARELEASE, AEVENT };
  alloc_entry_t : record
    busy : boolean;
    phase : alloc_phase_t;
    index : index_t;
    entry : boolean;
  end;

  sweep_phase_t : enum { SCHECK, SREAD, SFLIGHT, SWRITE, SRELEASE, SEVENT, SCLEAR };
  action_t : enum { DO_CULL, DO_FREE };
  sweeper_t : record
    phase : sweep_phase_t;
    index : index_t;
    entry : boolean;
    timer : read_timer_t;
    data : surfel_t;
    action : action_t;
    cleared : boolean;
    -- checker only
    stale : boolean;
    found_free : boolean;
  end;

  mm_phase_t : enum { MIDLE, MINDEX, MCHECK, MREAD, MFLIGHT, MWRITE, MRELEASE };
  mm_t : record
    phase : mm_phase_t;
    load : boolean;
    index : index_t;
    entry : boolean;
    timer : read_timer_t;
    data : surfel_t;
    -- checker only
    stale : boolean;
    found_free : boolean;
  end;

  bitmap_op_t : enum { OP_SET, OP_CLEAR };
  bitmap_stage_state_t : record
    valid : boolean;
    op : bitmap_op_t;
    index : index_t;
  end;

  event_kind_t : enum { EV_APPEND, EV_CULL, EV_FULL };
  event_t : record
    kind : event_kind_t;
    index : index_t;
  end;

  writer_t : enum { BY_LANE, BY_ALLOC, BY_SWEEPER, BY_MM };

  state_t : record
    surfel : array [index_t] of surfel_t;
    bitmap : array [index_t] of boolean;
    has_free : boolean;
    pipe : array [stage_t] of bitmap_stage_state_t;
    queue : array [queue_slot_t] of index_t;
    queue_count : queue_count_t;
    buffer : window_t;
    head : window_t;
    last_lane : lane_t;
    gap : array [lane_t] of 0..LANE_GAP-1;
    slot : array [slot_id_t] of slot_state_t;
    cand : array [cand_id_t] of slot_cand_t;
    rr_write : lane_t;
    rr_read : lane_t;
    alloc : array [alloc_t] of alloc_entry_t;
    alloc_rr : lane_t;
    sweeper : sweeper_t;
    mm : mm_t;
    event : array [event_slot_t] of event_t;
    event_count : event_count_t;
    -- checker only: writes whose event has not been sent yet
    pending_count : array [index_t] of 0..2;
    pending_kind : array [index_t] of array [0..1] of event_kind_t;
  end;

var
  s : state_t;


-- Helpers on the state at the start of the cycle

function bank_of(i : index_t) : bank_t;
begin
  return i % BANK_COUNT;
end;

function lane_of(q : slot_id_t) : lane_t;
begin
  return q / SLOT_COUNT;
end;

function cand_of(q : slot_id_t; c : cand_t) : cand_id_t;
begin
  return q * CAND_COUNT + c;
end;

function free_age() : age_t;
begin
  if MUTANT = 2 then
    return 1;
  endif;
  return FREE_AGE;
end;

function holds(q : slot_id_t; c : cand_t; i : index_t) : boolean;
begin
  return s.slot[q].busy & s.cand[cand_of(q, c)].valid & s.cand[cand_of(q, c)].entry
       & s.cand[cand_of(q, c)].index = i;
end;

function holders(i : index_t) : holder_count_t;
var
  count : holder_count_t;
begin
  count := 0;
  for q : slot_id_t do
    for c : cand_t do
      if holds(q, c, i) then
        count := count + 1;
      endif;
    endfor;
  endfor;
  for e : alloc_t do
    if s.alloc[e].busy & s.alloc[e].entry & s.alloc[e].index = i then
      count := count + 1;
    endif;
  endfor;
  if s.sweeper.entry & s.sweeper.index = i then
    count := count + 1;
  endif;
  if s.mm.entry & s.mm.index = i then
    count := count + 1;
  endif;
  return count;
end;

-- a candidate that found no live record, a sweeper visit or an evict that
-- found the record free only reads it
function reads_free(i : index_t) : holder_count_t;
var
  count : holder_count_t;
begin
  count := 0;
  for q : slot_id_t do
    for c : cand_t do
      if holds(q, c, i) then
        if s.cand[cand_of(q, c)].read = QUEUED then
          if s.cand[cand_of(q, c)].found_free then
            count := count + 1;
          endif;
        elsif !s.cand[cand_of(q, c)].live then
          count := count + 1;
        endif;
      endif;
    endfor;
  endfor;
  if s.sweeper.entry & s.sweeper.index = i & s.sweeper.found_free
   & (s.sweeper.phase = SREAD | s.sweeper.phase = SFLIGHT) then
    count := count + 1;
  endif;
  if s.mm.entry & s.mm.index = i & !s.mm.load & s.mm.found_free
   & (s.mm.phase = MREAD | s.mm.phase = MFLIGHT) then
    count := count + 1;
  endif;
  return count;
end;

function lane_holds(i : index_t) : boolean;
begin
  return exists q : slot_id_t do exists c : cand_t do holds(q, c, i) endexists endexists;
end;

function head_names(i : index_t) : boolean;
begin
  return s.head.valid
       & exists c : cand_t do s.head.named[c] & s.head.index[c] = i endexists;
end;

-- oldest slot of a lane in a phase, SLOT_TOTAL for none
function oldest_slot(l : lane_t; phase : slot_phase_t) : 0..SLOT_TOTAL;
var
  best : 0..SLOT_TOTAL;
begin
  best := SLOT_TOTAL;
  for q : slot_id_t do
    if lane_of(q) = l & s.slot[q].busy & s.slot[q].phase = phase then
      if best = SLOT_TOTAL then
        best := q;
      elsif s.slot[q].rank < s.slot[best].rank then
        best := q;
      endif;
    endif;
  endfor;
  return best;
end;

function first_queued(q : slot_id_t) : 0..CAND_COUNT;
begin
  for c : cand_t do
    if s.cand[cand_of(q, c)].valid & s.cand[cand_of(q, c)].read = QUEUED then
      return c;
    endif;
  endfor;
  return CAND_COUNT;
end;

-- slot that presents a read, SLOT_TOTAL for none
function read_slot(l : lane_t) : 0..SLOT_TOTAL;
var
  best : 0..SLOT_TOTAL;
begin
  best := SLOT_TOTAL;
  for q : slot_id_t do
    if lane_of(q) = l & s.slot[q].busy & s.slot[q].phase = READ then
      if s.slot[q].timer = 0 & first_queued(q) < CAND_COUNT then
        if best = SLOT_TOTAL then
          best := q;
        elsif s.slot[q].rank < s.slot[best].rank then
          best := q;
        endif;
      endif;
    endif;
  endfor;
  return best;
end;

function free_slot(l : lane_t) : 0..SLOT_TOTAL;
begin
  for q : slot_id_t do
    if lane_of(q) = l & !s.slot[q].busy then
      return q;
    endif;
  endfor;
  return SLOT_TOTAL;
end;

function lane_ready(l : lane_t) : boolean;
begin
  return s.gap[l] = 0 & free_slot(l) < SLOT_TOTAL;
end;

function has_cands(q : slot_id_t) : boolean;
begin
  return exists c : cand_t do s.cand[cand_of(q, c)].valid endexists;
end;

-- slot whose pick is decided this cycle by the normal test
function picking_slot(l : lane_t) : 0..SLOT_TOTAL;
begin
  for q : slot_id_t do
    if lane_of(q) = l & s.slot[q].busy & s.slot[q].phase = TEST & s.slot[q].timer = 0
     & has_cands(q) then
      return q;
    endif;
  endfor;
  return SLOT_TOTAL;
end;

function alloc_write_entry() : 0..ALLOC_ENTRY_COUNT;
begin
  for e : alloc_t do
    if s.alloc[e].busy & s.alloc[e].phase = AWRITE then
      return e;
    endif;
  endfor;
  return ALLOC_ENTRY_COUNT;
end;

function alloc_free_entry() : 0..ALLOC_ENTRY_COUNT;
begin
  for e : alloc_t do
    if !s.alloc[e].busy then
      return e;
    endif;
  endfor;
  return ALLOC_ENTRY_COUNT;
end;

function sets_in_pipe() : 0..BITMAP_LATENCY;
var
  count : 0..BITMAP_LATENCY;
begin
  count := 0;
  for k : stage_t do
    if s.pipe[k].valid & s.pipe[k].op = OP_SET then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- allocator's test for map full
function nothing_free() : boolean;
begin
  if MUTANT = 3 then
    return true;
  endif;
  return !s.has_free;
end;

function lanes_idle() : boolean;
begin
  return forall q : slot_id_t do !s.slot[q].busy endforall;
end;

function alloc_idle() : boolean;
begin
  return forall e : alloc_t do !s.alloc[e].busy endforall;
end;

-- the pixel at the head and the buffered window may follow the configuration beat
function drained() : boolean;
begin
  return lanes_idle() & alloc_idle()
       & !(s.head.valid & s.head.previous) & !(s.buffer.valid & s.buffer.previous);
end;

function lane_write_index(q : slot_id_t) : index_t;
begin
  return s.cand[cand_of(q, s.slot[q].keep)].index;
end;

function bank_requested(b : bank_t) : boolean;
var
  q : 0..SLOT_TOTAL;
  e : 0..ALLOC_ENTRY_COUNT;
begin
  if (s.mm.phase = MREAD | s.mm.phase = MWRITE) & bank_of(s.mm.index) = b then
    return true;
  endif;
  if (s.sweeper.phase = SREAD | s.sweeper.phase = SWRITE) & bank_of(s.sweeper.index) = b then
    return true;
  endif;
  e := alloc_write_entry();
  if e < ALLOC_ENTRY_COUNT then
    if bank_of(s.alloc[e].index) = b then
      return true;
    endif;
  endif;
  for l : lane_t do
    q := oldest_slot(l, WRITE);
    if q < SLOT_TOTAL then
      if bank_of(lane_write_index(q)) = b then
        return true;
      endif;
    endif;
    q := read_slot(l);
    if q < SLOT_TOTAL then
      if bank_of(s.cand[cand_of(q, first_queued(q))].index) = b then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- window parameter: candidate index, INDEX_COUNT for none, INDEX_COUNT+1 for no window
function window_ok(w0 : 0..INDEX_COUNT+1; w1 : 0..INDEX_COUNT) : boolean;
begin
  if w0 = INDEX_COUNT+1 then
    return w1 = INDEX_COUNT;
  endif;
  if s.buffer.valid then
    return false;
  endif;
  if w0 = INDEX_COUNT then
    return w1 = INDEX_COUNT;
  endif;
  if s.surfel[w0].kind != LIVE then
    return false;
  endif;
  if w1 = INDEX_COUNT then
    return true;
  endif;
  return w1 != w0 & s.surfel[w1].kind = LIVE;
end;

-- round-robin pointers move only when two lanes compete
function lane_requests(b : bank_t; phase : slot_phase_t) : 0..LANE_COUNT;
var
  count : 0..LANE_COUNT;
  q : 0..SLOT_TOTAL;
begin
  count := 0;
  for l : lane_t do
    if phase = WRITE then
      q := oldest_slot(l, WRITE);
      if q < SLOT_TOTAL then
        if bank_of(lane_write_index(q)) = b then
          count := count + 1;
        endif;
      endif;
    else
      q := read_slot(l);
      if q < SLOT_TOTAL then
        if bank_of(s.cand[cand_of(q, first_queued(q))].index) = b then
          count := count + 1;
        endif;
      endif;
    endif;
  endfor;
  return count;
end;

function appenders() : 0..LANE_COUNT;
var
  count : 0..LANE_COUNT;
begin
  count := 0;
  for l : lane_t do
    if oldest_slot(l, APPEND) < SLOT_TOTAL then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- environment parameter: one action a cycle
function window_first(env : 0..ENV_CHOICES-1) : 0..INDEX_COUNT+1;
begin
  if env >= WINDOW_BASE & env < MM_BASE then
    return (env - WINDOW_BASE) / SECOND_CHOICES;
  endif;
  return INDEX_COUNT + 1;
end;

function window_second(env : 0..ENV_CHOICES-1) : 0..INDEX_COUNT;
begin
  if env >= WINDOW_BASE & env < MM_BASE & CAND_COUNT > 1 then
    return (env - WINDOW_BASE) % SECOND_CHOICES;
  endif;
  return INDEX_COUNT;
end;

function env_ok(env : 0..ENV_CHOICES-1) : boolean;
begin
  if env = 0 then
    return true;
  elsif env < MM_BASE then
    return window_ok(window_first(env), window_second(env));
  elsif env < ADVANCE_CHOICE then
    return s.mm.phase = MIDLE;
  elsif env = ADVANCE_CHOICE then
    return drained();
  elsif env = TAKE_CHOICE then
    return s.event_count > 0;
  endif;
  return bank_requested(env - BUSY_BASE);
end;

-- pick parameter: candidate, CAND_COUNT for no match
function pick_ok(l : lane_t; p : 0..CAND_COUNT) : boolean;
var
  q : 0..SLOT_TOTAL;
begin
  q := picking_slot(l);
  if q = SLOT_TOTAL then
    return p = CAND_COUNT;
  endif;
  if p = CAND_COUNT then
    return true;
  endif;
  return s.cand[cand_of(q, p)].valid & s.cand[cand_of(q, p)].live;
end;



-- Updates of the state at the end of the cycle

procedure clear_cand(var n : state_t; q : slot_id_t; c : cand_t);
begin
  undefine n.cand[cand_of(q, c)];
  n.cand[cand_of(q, c)].valid := false;
  n.cand[cand_of(q, c)].entry := false;
end;

procedure clear_slot(var n : state_t; q : slot_id_t);
begin
  undefine n.slot[q];
  n.slot[q].busy := false;
  for c : cand_t do
    clear_cand(n, q, c);
  endfor;
end;

procedure sweeper_next(var n : state_t);
begin
  n.sweeper.phase := SCHECK;
  n.sweeper.index := (s.sweeper.index + 1) % INDEX_COUNT;
  n.sweeper.entry := false;
  undefine n.sweeper.timer;
  undefine n.sweeper.data;
  undefine n.sweeper.stale;
  undefine n.sweeper.action;
  undefine n.sweeper.cleared;
  undefine n.sweeper.found_free;
end;

procedure mm_idle(var n : state_t);
begin
  undefine n.mm;
  n.mm.phase := MIDLE;
  n.mm.entry := false;
end;

procedure pop_queue(var n : state_t);
begin
  for q : queue_slot_t do
    if q + 1 < s.queue_count then
      n.queue[q] := s.queue[q + 1];
    else
      undefine n.queue[q];
    endif;
  endfor;
  n.queue_count := s.queue_count - 1;
end;

procedure push_event(var n : state_t; kind : event_kind_t; i : index_t);
begin
  if kind != EV_FULL then
    assert n.pending_count[i] > 0 "event without a record write";
    assert n.pending_kind[i][0] = kind "event order differs from the record writes";
    if n.pending_count[i] = 2 then
      n.pending_kind[i][0] := n.pending_kind[i][1];
    else
      undefine n.pending_kind[i][0];
    endif;
    undefine n.pending_kind[i][1];
    n.pending_count[i] := n.pending_count[i] - 1;
    n.event[n.event_count].index := i;
  endif;
  n.event[n.event_count].kind := kind;
  n.event_count := n.event_count + 1;
end;

procedure note_write(var n : state_t; kind : event_kind_t; i : index_t);
begin
  assert n.pending_count[i] < 2 "too many events outstanding";
  n.pending_kind[i][n.pending_count[i]] := kind;
  n.pending_count[i] := n.pending_count[i] + 1;
end;

-- every other unit holding a read of the index now has an old copy
procedure mark_stale(var n : state_t; i : index_t; writer : writer_t; wq : slot_id_t);
begin
  for q : slot_id_t do
    if n.slot[q].busy & !(writer = BY_LANE & q = wq) then
      for c : cand_t do
        if n.cand[cand_of(q, c)].valid then
          if n.cand[cand_of(q, c)].index = i & n.cand[cand_of(q, c)].read != QUEUED then
            n.cand[cand_of(q, c)].stale := true;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  if writer != BY_SWEEPER & (n.sweeper.phase = SFLIGHT | n.sweeper.phase = SWRITE)
   & n.sweeper.index = i then
    n.sweeper.stale := true;
  endif;
  if writer != BY_MM & (n.mm.phase = MFLIGHT | n.mm.phase = MWRITE) & n.mm.index = i then
    n.mm.stale := true;
  endif;
end;

procedure age_copy(var d : surfel_t);
begin
  if d.kind != FREE & d.age < AGE_LIMIT then
    d.age := d.age + 1;
  endif;
end;

procedure compress_ranks(var n : state_t);
var
  rank : array [slot_id_t] of rank_t;
begin
  for q : slot_id_t do
    rank[q] := 0;
    if n.slot[q].busy then
      for q2 : slot_id_t do
        if n.slot[q2].busy & n.slot[q2].rank < n.slot[q].rank then
          rank[q] := rank[q] + 1;
        endif;
      endfor;
    endif;
  endfor;
  for q : slot_id_t do
    if n.slot[q].busy then
      n.slot[q].rank := rank[q];
    endif;
  endfor;
end;


startstate "after the engine clear"
begin
  for i : index_t do
    undefine s.surfel[i];
    s.surfel[i].kind := FREE;
    s.bitmap[i] := false;
    s.pending_count[i] := 0;
    undefine s.pending_kind[i];
  endfor;
  s.has_free := true;
  for k : stage_t do
    undefine s.pipe[k];
    s.pipe[k].valid := false;
  endfor;
  undefine s.queue;
  s.queue_count := 0;
  undefine s.buffer;
  s.buffer.valid := false;
  undefine s.head;
  s.head.valid := false;
  s.last_lane := LANE_COUNT - 1;
  for l : lane_t do
    s.gap[l] := 0;
  endfor;
  for q : slot_id_t do
    undefine s.slot[q];
    s.slot[q].busy := false;
  endfor;
  for q : cand_id_t do
    undefine s.cand[q];
    s.cand[q].valid := false;
    s.cand[q].entry := false;
  endfor;
  s.rr_write := 0;
  s.rr_read := 0;
  for e : alloc_t do
    undefine s.alloc[e];
    s.alloc[e].busy := false;
  endfor;
  s.alloc_rr := 0;
  undefine s.sweeper;
  s.sweeper.phase := SCHECK;
  s.sweeper.index := 0;
  s.sweeper.entry := false;
  undefine s.mm;
  s.mm.phase := MIDLE;
  s.mm.entry := false;
  undefine s.event;
  s.event_count := 0;
end;


ruleset
  env : 0..ENV_CHOICES-1;
  p0 : 0..CAND_COUNT;
  p1 : 0..CAND_COUNT
do
rule "cycle"
  env_ok(env) & pick_ok(0, p0) & pick_ok(1, p1)
==>
var
  n : state_t;
  w0 : 0..INDEX_COUNT+1;
  w1 : 0..INDEX_COUNT;
  m : 0..INDEX_COUNT+1;
  advance : boolean;
  take : boolean;
  busy : 0..BANK_COUNT;
  pick : array [lane_t] of 0..CAND_COUNT;
  granted : array [bank_t] of boolean;
  freed : array [index_t] of boolean;
  mm_read_granted : boolean;
  mm_checks : boolean;
  mm_pass : boolean;
  pixel_pass : boolean;
  sweep_checks : boolean;
  sweep_pass : boolean;
  port_free : boolean;
  taken : boolean;
  arrived : boolean;
  complete : boolean;
  chosen : 0..LANE_COUNT;
  lane : lane_t;
  q : 0..SLOT_TOTAL;
  c : 0..CAND_COUNT;
  e : 0..ALLOC_ENTRY_COUNT;
  i : index_t;
  found : 0..INDEX_COUNT;
begin
  n := s;
  w0 := window_first(env);
  w1 := window_second(env);
  m := 0;
  if env >= MM_BASE & env < ADVANCE_CHOICE then
    m := env - MM_BASE + 1;
  endif;
  advance := env = ADVANCE_CHOICE;
  take := env = TAKE_CHOICE;
  busy := BANK_COUNT;
  if env >= BUSY_BASE then
    busy := env - BUSY_BASE;
  endif;
  pick[0] := p0;
  pick[1] := p1;
  for b : bank_t do
    granted[b] := busy = b;
  endfor;
  for j : index_t do
    freed[j] := false;
  endfor;

  -- bank arbiter: map-manager port
  mm_read_granted := false;
  if s.mm.phase = MREAD | s.mm.phase = MWRITE then
    i := s.mm.index;
    if !granted[bank_of(i)] then
      granted[bank_of(i)] := true;
      if s.mm.phase = MREAD then
        mm_read_granted := true;
        n.mm.phase := MFLIGHT;
        n.mm.timer := READ_LATENCY - 1;
        n.mm.data := s.surfel[i];
        n.mm.stale := false;
      else
        if s.mm.load then
          assert s.surfel[i].kind = FREE "load lands on a record in use";
          n.surfel[i].kind := LIVE;
        else
          assert !s.mm.stale "evict writes over a record changed since its read";
          n.surfel[i].kind := CULLED;
        endif;
        n.surfel[i].age := 0;
        assert holders(i) - reads_free(i) = 1 & (s.mm.load | holders(i) = 1)
          "record written while another unit holds its index";
        mark_stale(n, i, BY_MM, 0);
        n.mm.phase := MRELEASE;
      endif;
    endif;
  endif;

  -- lane writes, round robin
  for j := 0 to LANE_COUNT - 1 do
    lane := (s.rr_write + j) % LANE_COUNT;
    q := oldest_slot(lane, WRITE);
    if q < SLOT_TOTAL then
      i := lane_write_index(q);
      if !granted[bank_of(i)] then
        granted[bank_of(i)] := true;
        if lane_requests(bank_of(i), WRITE) > 1 then
          n.rr_write := (lane + 1) % LANE_COUNT;
        endif;
        assert !s.cand[cand_of(q, s.slot[q].keep)].stale
          "lane write-back over a record changed since its read";
        for q2 : slot_id_t do
          if s.slot[q2].busy & s.slot[q2].rank < s.slot[q].rank then
            for c2 : cand_t do
              assert !holds(q2, c2, i) "surfel updated by a later pixel before an earlier one";
            endfor;
          endif;
        endfor;
        assert holders(i) = 1 | (MUTANT = 6 & holders(i) = 0)
          "record written while another unit holds its index";
        n.surfel[i].kind := LIVE;
        n.surfel[i].age := 0;
        mark_stale(n, i, BY_LANE, q);
        n.slot[q].phase := RELEASE;
      endif;
    endif;
  endfor;

  -- allocator write
  e := alloc_write_entry();
  if e < ALLOC_ENTRY_COUNT then
    i := s.alloc[e].index;
    if !granted[bank_of(i)] then
      granted[bank_of(i)] := true;
      assert s.surfel[i].kind = FREE "append lands on a record in use";
      assert holders(i) - reads_free(i) = 1 "record written while another unit holds its index";
      n.surfel[i].kind := LIVE;
      n.surfel[i].age := 0;
      mark_stale(n, i, BY_ALLOC, 0);
      note_write(n, EV_APPEND, i);
      n.alloc[e].phase := ARELEASE;
    endif;
  endif;

  -- lane reads, round robin
  for j := 0 to LANE_COUNT - 1 do
    lane := (s.rr_read + j) % LANE_COUNT;
    q := read_slot(lane);
    if q < SLOT_TOTAL then
      c := first_queued(q);
      i := s.cand[cand_of(q, c)].index;
      if !granted[bank_of(i)] then
        granted[bank_of(i)] := true;
        if lane_requests(bank_of(i), READ) > 1 then
          n.rr_read := (lane + 1) % LANE_COUNT;
        endif;
        n.cand[cand_of(q, c)].read := FLIGHT;
        n.cand[cand_of(q, c)].timer := READ_LATENCY - 1;
        n.cand[cand_of(q, c)].live := s.surfel[i].kind = LIVE;
        n.cand[cand_of(q, c)].stale := false;
      endif;
    endif;
  endfor;

  -- sweeper, lowest priority, never on the return bus with a map-manager read
  if s.sweeper.phase = SREAD | s.sweeper.phase = SWRITE then
    i := s.sweeper.index;
    if !granted[bank_of(i)] & !(s.sweeper.phase = SREAD & mm_read_granted) then
      granted[bank_of(i)] := true;
      if s.sweeper.phase = SREAD then
        n.sweeper.phase := SFLIGHT;
        n.sweeper.timer := READ_LATENCY - 1;
        n.sweeper.data := s.surfel[i];
        n.sweeper.stale := false;
      else
        assert !s.sweeper.stale "sweeper writes over a record changed since its read";
        assert !lane_holds(i) "sweeper writes a record that a lane is updating";
        assert holders(i) = 1 "record written while another unit holds its index";
        if s.sweeper.action = DO_CULL then
          assert s.surfel[i].kind = LIVE "cull lands on a record that is not live";
          n.surfel[i].kind := CULLED;
          n.surfel[i].age := 0;
          note_write(n, EV_CULL, i);
        else
          assert s.surfel[i].kind != LIVE "free lands on a live record";
          undefine n.surfel[i];
          n.surfel[i].kind := FREE;
          freed[i] := true;
        endif;
        mark_stale(n, i, BY_SWEEPER, 0);
        n.sweeper.phase := SRELEASE;
      endif;
    endif;
  endif;

  -- check against the in-flight set
  mm_checks := s.mm.phase = MCHECK;
  mm_pass := mm_checks & holders(s.mm.index) = 0;
  chosen := LANE_COUNT;
  for j := 1 to LANE_COUNT do
    lane := (s.last_lane + j) % LANE_COUNT;
    if chosen = LANE_COUNT & lane_ready(lane) then
      chosen := lane;
    endif;
  endfor;
  pixel_pass := s.head.valid & chosen < LANE_COUNT;
  if pixel_pass then
    for c2 : cand_t do
      if s.head.named[c2] then
        if holders(s.head.index[c2]) > 0 then
          pixel_pass := false;
        elsif MUTANT != 1 & mm_checks & s.head.index[c2] = s.mm.index then
          pixel_pass := false;
        endif;
      endif;
    endfor;
  endif;
  sweep_checks := s.sweeper.phase = SCHECK;
  sweep_pass := sweep_checks & holders(s.sweeper.index) = 0;
  if sweep_pass & MUTANT != 1 then
    if mm_checks & s.sweeper.index = s.mm.index then
      sweep_pass := false;
    elsif pixel_pass & head_names(s.sweeper.index) then
      sweep_pass := false;
    endif;
  endif;

  if mm_pass then
    n.mm.entry := true;
    n.mm.phase := MREAD;
    n.mm.found_free := s.surfel[s.mm.index].kind = FREE;
  endif;

  for l : lane_t do
    if s.gap[l] > 0 then
      n.gap[l] := s.gap[l] - 1;
    endif;
  endfor;
  if pixel_pass then
    lane := chosen;
    q := free_slot(lane);
    n.gap[lane] := LANE_GAP - 1;
    n.last_lane := lane;
    n.slot[q].busy := true;
    n.slot[q].rank := SLOT_TOTAL;
    if exists c2 : cand_t do s.head.named[c2] endexists then
      n.slot[q].phase := READ;
      n.slot[q].timer := READ_START - 1;
    else
      n.slot[q].phase := TEST;
      n.slot[q].timer := 0;
    endif;
    for c2 : cand_t do
      if s.head.named[c2] then
        n.cand[cand_of(q, c2)].valid := true;
        n.cand[cand_of(q, c2)].entry := true;
        n.cand[cand_of(q, c2)].index := s.head.index[c2];
        n.cand[cand_of(q, c2)].read := QUEUED;
        n.cand[cand_of(q, c2)].reused := s.head.reused[c2];
        n.cand[cand_of(q, c2)].found_free := s.surfel[s.head.index[c2]].kind = FREE;
      endif;
    endfor;
  endif;

  if sweep_checks then
    if sweep_pass then
      n.sweeper.entry := true;
      n.sweeper.phase := SREAD;
      n.sweeper.found_free := s.surfel[s.sweeper.index].kind = FREE;
    else
      sweeper_next(n);
    endif;
  endif;

  -- lanes
  for q2 : slot_id_t do
    if s.slot[q2].busy then
      switch s.slot[q2].phase
      case READ:
        if s.slot[q2].timer > 0 then
          n.slot[q2].timer := s.slot[q2].timer - 1;
        endif;
        arrived := false;
        complete := true;
        for c2 : cand_t do
          if s.cand[cand_of(q2, c2)].valid then
            if s.cand[cand_of(q2, c2)].read = QUEUED then
              complete := false;
            elsif s.cand[cand_of(q2, c2)].read = FLIGHT then
              if s.cand[cand_of(q2, c2)].timer > 0 then
                n.cand[cand_of(q2, c2)].timer := s.cand[cand_of(q2, c2)].timer - 1;
                complete := false;
              else
                n.cand[cand_of(q2, c2)].read := ARRIVED;
                undefine n.cand[cand_of(q2, c2)].timer;
                arrived := true;
              endif;
            endif;
          endif;
        endfor;
        if complete & arrived then
          n.slot[q2].phase := TEST;
          n.slot[q2].timer := TEST_LATENCY - 1;
        endif;
      case TEST:
        lane := lane_of(q2);
        if s.slot[q2].timer > 0 then
          n.slot[q2].timer := s.slot[q2].timer - 1;
        elsif !has_cands(q2) then
          n.slot[q2].phase := APPEND;
          undefine n.slot[q2].timer;
        else
          for c2 : cand_t do
            if c2 != pick[lane] & s.cand[cand_of(q2, c2)].valid then
              clear_cand(n, q2, c2);
            endif;
          endfor;
          if pick[lane] < CAND_COUNT then
            assert !s.cand[cand_of(q2, pick[lane])].reused
              "pixel fuses into an index freed after its window was rendered";
            n.slot[q2].keep := pick[lane];
            n.slot[q2].phase := BLEND;
            n.slot[q2].timer := BLEND_CYCLES;
            if MUTANT = 6 then
              n.cand[cand_of(q2, pick[lane])].entry := false;
            endif;
          else
            n.slot[q2].phase := APPEND;
            undefine n.slot[q2].timer;
          endif;
        endif;
      case BLEND:
        if s.slot[q2].timer > 0 then
          n.slot[q2].timer := s.slot[q2].timer - 1;
        else
          n.slot[q2].phase := WRITE;
          undefine n.slot[q2].timer;
        endif;
      case RELEASE:
        clear_slot(n, q2);
      else
      endswitch;
    endif;
  endfor;

  -- event port: the consumer, then the allocator, then the sweeper
  if take then
    for k : event_slot_t do
      if k < EVENT_DEPTH - 1 then
        n.event[k] := s.event[k + 1];
      endif;
    endfor;
    undefine n.event[EVENT_DEPTH - 1];
    n.event_count := s.event_count - 1;
  endif;
  port_free := s.event_count < EVENT_DEPTH;

  -- allocator entries
  for e2 : alloc_t do
    if s.alloc[e2].busy & s.alloc[e2].phase = ARELEASE then
      n.alloc[e2].entry := false;
      n.alloc[e2].phase := AEVENT;
    endif;
  endfor;
  for e2 : alloc_t do
    if port_free & s.alloc[e2].busy & s.alloc[e2].phase = AEVENT then
      push_event(n, EV_APPEND, s.alloc[e2].index);
      port_free := false;
      undefine n.alloc[e2];
      n.alloc[e2].busy := false;
    endif;
  endfor;

  -- allocator takes a load, or else one append
  if s.mm.phase = MINDEX then
    if s.queue_count > 0 then
      n.mm.index := s.queue[0];
      n.mm.entry := true;
      n.mm.phase := MWRITE;
      pop_queue(n);
    elsif nothing_free() then
      mm_idle(n);
    endif;
  else
    taken := false;
    for j := 0 to LANE_COUNT - 1 do
      lane := (s.alloc_rr + j) % LANE_COUNT;
      q := oldest_slot(lane, APPEND);
      if !taken & q < SLOT_TOTAL then
        taken := true;
        if s.queue_count > 0 then
          e := alloc_free_entry();
          if e < ALLOC_ENTRY_COUNT then
            n.alloc[e].busy := true;
            n.alloc[e].phase := AWRITE;
            n.alloc[e].index := s.queue[0];
            n.alloc[e].entry := true;
            pop_queue(n);
            clear_slot(n, q);
            if appenders() > 1 then
              n.alloc_rr := (lane + 1) % LANE_COUNT;
            endif;
          endif;
        elsif nothing_free() then
          if port_free then
            assert forall j2 : index_t do s.bitmap[j2] endforall "map full while an index is free";
            push_event(n, EV_FULL, 0);
            port_free := false;
            clear_slot(n, q);
            if appenders() > 1 then
              n.alloc_rr := (lane + 1) % LANE_COUNT;
            endif;
          endif;
        endif;
      endif;
    endfor;
  endif;

  -- sweeper
  switch s.sweeper.phase
  case SFLIGHT:
    if s.sweeper.timer > 0 then
      n.sweeper.timer := s.sweeper.timer - 1;
    elsif s.sweeper.data.kind = LIVE & s.sweeper.data.age > CULL_WINDOW then
      n.sweeper.action := DO_CULL;
      n.sweeper.phase := SWRITE;
      undefine n.sweeper.timer;
    elsif (s.sweeper.data.kind = CULLED & s.sweeper.data.age >= free_age())
        | (MUTANT = 5 & s.sweeper.data.kind = FREE) then
      n.sweeper.action := DO_FREE;
      n.sweeper.cleared := false;
      n.sweeper.phase := SWRITE;
      undefine n.sweeper.timer;
    else
      sweeper_next(n);
    endif;
  case SRELEASE:
    n.sweeper.entry := false;
    undefine n.sweeper.data;
    undefine n.sweeper.stale;
    if s.sweeper.action = DO_CULL then
      n.sweeper.phase := SEVENT;
    elsif MUTANT = 7 & s.sweeper.cleared then
      sweeper_next(n);
    else
      n.sweeper.phase := SCLEAR;
    endif;
  case SEVENT:
    if port_free then
      push_event(n, EV_CULL, s.sweeper.index);
      port_free := false;
      sweeper_next(n);
    endif;
  else
  endswitch;

  -- map-manager port
  switch s.mm.phase
  case MIDLE:
    if m = 1 then
      n.mm.phase := MINDEX;
      n.mm.load := true;
    elsif m >= 2 then
      n.mm.phase := MCHECK;
      n.mm.load := false;
      n.mm.index := m - 2;
    endif;
  case MFLIGHT:
    if s.mm.timer > 0 then
      n.mm.timer := s.mm.timer - 1;
    elsif s.mm.data.kind = LIVE then
      n.mm.phase := MWRITE;
      undefine n.mm.timer;
    else
      mm_idle(n);
    endif;
  case MRELEASE:
    mm_idle(n);
  else
  endswitch;

  -- bitmap read-modify-write pipeline
  if s.pipe[BITMAP_LATENCY - 1].valid then
    if s.pipe[BITMAP_LATENCY - 1].op = OP_SET then
      found := INDEX_COUNT;
      for j : index_t do
        if found = INDEX_COUNT & !s.bitmap[j] then
          found := j;
        endif;
      endfor;
      if found < INDEX_COUNT then
        n.bitmap[found] := true;
        assert n.queue_count < QUEUE_DEPTH "free queue overflow";
        n.queue[n.queue_count] := found;
        n.queue_count := n.queue_count + 1;
      endif;
    else
      i := s.pipe[BITMAP_LATENCY - 1].index;
      assert s.bitmap[i] "bitmap clear of an index that is already free";
      n.bitmap[i] := false;
    endif;
  endif;
  n.has_free := exists j : index_t do !n.bitmap[j] endexists;
  for k : stage_t do
    if k > 0 then
      n.pipe[k] := s.pipe[k - 1];
    endif;
  endfor;
  undefine n.pipe[0];
  n.pipe[0].valid := false;
  if s.sweeper.phase = SCLEAR then
    n.pipe[0].valid := true;
    n.pipe[0].op := OP_CLEAR;
    n.pipe[0].index := s.sweeper.index;
    sweeper_next(n);
  elsif MUTANT = 7 & (s.sweeper.phase = SWRITE | s.sweeper.phase = SRELEASE) then
    if s.sweeper.action = DO_FREE & !s.sweeper.cleared then
      n.pipe[0].valid := true;
      n.pipe[0].op := OP_CLEAR;
      n.pipe[0].index := s.sweeper.index;
      n.sweeper.cleared := true;
    endif;
  elsif s.has_free & s.queue_count + sets_in_pipe() < QUEUE_DEPTH then
    n.pipe[0].valid := true;
    n.pipe[0].op := OP_SET;
  endif;

  -- windows
  if !s.head.valid | pixel_pass then
    if s.buffer.valid then
      n.head := s.buffer;
      undefine n.buffer;
      n.buffer.valid := false;
    elsif pixel_pass then
      undefine n.head;
      n.head.valid := false;
    endif;
  endif;
  if w0 <= INDEX_COUNT then
    undefine n.buffer;
    n.buffer.valid := true;
    n.buffer.previous := false;
    for c2 : cand_t do
      n.buffer.named[c2] := false;
    endfor;
    if w0 < INDEX_COUNT then
      n.buffer.named[0] := true;
      n.buffer.index[0] := w0;
      n.buffer.reused[0] := false;
    endif;
    if w1 < INDEX_COUNT then
      n.buffer.named[CAND_COUNT - 1] := true;
      n.buffer.index[CAND_COUNT - 1] := w1;
      n.buffer.reused[CAND_COUNT - 1] := false;
    endif;
  endif;

  -- windows that name a freed index
  for j : index_t do
    if freed[j] then
      for c2 : cand_t do
        if n.head.valid then
          if n.head.named[c2] & n.head.index[c2] = j then
            n.head.reused[c2] := true;
          endif;
        endif;
        if n.buffer.valid then
          if n.buffer.named[c2] & n.buffer.index[c2] = j then
            n.buffer.reused[c2] := true;
          endif;
        endif;
      endfor;
      for k : cand_id_t do
        if n.cand[k].valid & n.cand[k].index = j then
          n.cand[k].reused := true;
        endif;
      endfor;
    endif;
  endfor;

  -- configuration beat with the next frame stamp
  if advance then
    for j : index_t do
      age_copy(n.surfel[j]);
    endfor;
    if n.sweeper.phase = SFLIGHT | n.sweeper.phase = SWRITE then
      age_copy(n.sweeper.data);
    endif;
    if (n.mm.phase = MFLIGHT | n.mm.phase = MWRITE) & !n.mm.load then
      age_copy(n.mm.data);
    endif;
    if n.buffer.valid then
      n.buffer.previous := true;
    endif;
    if n.head.valid then
      n.head.previous := true;
    endif;
  endif;

  compress_ranks(n);
  s := n;
end;
endruleset;


-- Ownership

invariant "no index held by two in-flight entries that may write it"
  forall i : index_t do holders(i) - reads_free(i) <= 1 endforall;

invariant "no index queued twice"
  forall q1 : queue_slot_t do forall q2 : queue_slot_t do
    (q1 < q2 & q2 < s.queue_count) -> s.queue[q1] != s.queue[q2]
  endforall endforall;

invariant "a queued index has a free record and its bit set"
  forall q : queue_slot_t do
    q < s.queue_count -> (s.surfel[s.queue[q]].kind = FREE & s.bitmap[s.queue[q]])
  endforall;

invariant "a record in use has its bitmap bit set"
  forall i : index_t do s.surfel[i].kind != FREE -> s.bitmap[i] endforall;

invariant "an index with a clear bit has a free record and no writer"
  forall i : index_t do
    !s.bitmap[i] ->
      (s.surfel[i].kind = FREE
       & !(exists e : alloc_t do s.alloc[e].busy & s.alloc[e].index = i endexists)
       & !(s.mm.entry & s.mm.load & s.mm.index = i))
  endforall;

invariant "has-free bit matches the bitmap"
  s.has_free = exists i : index_t do !s.bitmap[i] endexists;


-- Progress

-- traffic always progresses, map full included, and nothing waits forever
liveness "engine can return to idle"
  (!s.head.valid & !s.buffer.valid & lanes_idle() & alloc_idle()
  & s.mm.phase = MIDLE & s.sweeper.phase = SCHECK
  & s.event_count = 0 & forall i : index_t do s.pending_count[i] = 0 endforall);
