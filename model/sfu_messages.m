-- Message model of the record updates between lanes, allocator, sweeper and map-manager port

-- Each unit has one register for the request it sends and one for the answer
-- it gets. The banks, the allocator, the bitmap and the event FIFO take
-- requests in any order and after any delay, and answers wait until their
-- unit takes them, so no timing is assumed. The in-flight set changes in the
-- same step as the check, pick or write completion that causes it, as it does
-- in the hardware. A unit that gets an answer it does not expect is an error.

const
  INDEX_COUNT : 1;
  LANE_COUNT : 2;
  CAND_COUNT : 2;              -- the window rule below assumes two
  QUEUE_DEPTH : 1;
  EVENT_DEPTH : 1;

  CULL_WINDOW : 0;
  FREE_AGE : 2;
  AGE_LIMIT : 2;

  -- map-manager port present
  PORT : 1;

  -- rule broken on purpose, 0 for none
  --   2  free one frame stamp after the cull
  --   3  map full whenever the free queue is empty
  --   4  append waits for a free index
  --   5  sweeper frees any invalid record
  --   6  lane drops its kept entry at the pick
  --   7  bitmap clear before the free write
  MUTANT : 0;

  ALLOC_UNIT : LANE_COUNT;
  SWEEP_UNIT : LANE_COUNT + 1;
  MM_UNIT : LANE_COUNT + 2;

type
  index_t : 0..INDEX_COUNT-1;
  lane_t : 0..LANE_COUNT-1;
  cand_t : 0..CAND_COUNT-1;
  unit_t : 0..LANE_COUNT+2;
  age_t : 0..AGE_LIMIT;
  rank_t : 0..LANE_COUNT;
  queue_slot_t : 0..QUEUE_DEPTH-1;
  event_slot_t : 0..EVENT_DEPTH-1;
  holder_count_t : 0..LANE_COUNT*CAND_COUNT+3;

  kind_t : enum { FREE, CULLED, LIVE };
  event_kind_t : enum { EV_APPEND, EV_CULL, EV_FULL };

  message_type_t : enum {
    READ, DATA, WRITE, DONE, PIXEL,
    APPEND, TAKEN, INDEX_REQUEST, INDEX, FULL,
    BIT_CLEAR, EVENT
  };
  message_t : record
    valid : boolean;
    kind : message_type_t;
    index : index_t;
    value : kind_t;
    age : age_t;
    event : event_kind_t;
  end;

  lane_phase_t : enum { L_IDLE, L_READ, L_WRITE, L_APPEND };
  lane_state_t : record
    phase : lane_phase_t;
    next : 0..CAND_COUNT;
    keep : 0..CAND_COUNT;
    rank : rank_t;
  end;
  cand_state_t : record
    valid : boolean;
    index : index_t;
    live : boolean;
    stale : boolean;
    reused : boolean;
    found_free : boolean;
  end;

  alloc_phase_t : enum { A_IDLE, A_WRITE, A_EVENT };
  sweep_phase_t : enum { S_IDLE, S_READ, S_WRITE, S_AFTER, S_CLEAR_FIRST };
  action_t : enum { DO_CULL, DO_FREE };
  mm_phase_t : enum { M_IDLE, M_INDEX, M_CHECK, M_READ, M_WRITE };

var
  -- records, bitmap, free queue
  surfel_kind : array [index_t] of kind_t;
  surfel_age : array [index_t] of age_t;
  bitmap : array [index_t] of boolean;
  queue : array [queue_slot_t] of index_t;
  queue_count : 0..QUEUE_DEPTH;

  -- in-flight set
  lane_entry : array [lane_t] of array [cand_t] of boolean;
  alloc_entry : boolean;
  alloc_index : index_t;
  sweep_entry : boolean;
  mm_entry : boolean;

  -- message registers
  request : array [unit_t] of message_t;
  answer : array [unit_t] of message_t;

  -- next pixel, its window rendered at most one frame stamp earlier
  head_valid : boolean;
  head_previous : boolean;
  head : array [cand_t] of cand_state_t;

  lane : array [lane_t] of lane_state_t;
  cand : array [lane_t] of array [cand_t] of cand_state_t;

  alloc_phase : alloc_phase_t;

  sweep_phase : sweep_phase_t;
  sweep_index : index_t;
  sweep_action : action_t;
  sweep_stale : boolean;
  sweep_found_free : boolean;

  mm_phase : mm_phase_t;
  mm_load : boolean;
  mm_index : index_t;
  mm_stale : boolean;
  mm_found_free : boolean;

  event_count : 0..EVENT_DEPTH;
  event_kind : array [event_slot_t] of event_kind_t;
  event_index : array [event_slot_t] of index_t;

  -- units whose write is done and whose answer is not taken yet
  written : array [unit_t] of boolean;

  -- writes whose event has not been sent yet
  pending_count : array [index_t] of 0..2;
  pending_kind : array [index_t] of array [0..1] of event_kind_t;


-- Helpers

function free_age() : age_t;
begin
  if MUTANT = 2 then
    return 1;
  endif;
  return FREE_AGE;
end;

function holders(i : index_t) : holder_count_t;
var
  count : holder_count_t;
begin
  count := 0;
  for l : lane_t do
    for c : cand_t do
      if lane_entry[l][c] & cand[l][c].index = i then
        count := count + 1;
      endif;
    endfor;
  endfor;
  if alloc_entry & alloc_index = i then
    count := count + 1;
  endif;
  if sweep_entry & sweep_index = i then
    count := count + 1;
  endif;
  if mm_entry & mm_index = i then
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
  for l : lane_t do
    for c : cand_t do
      if lane_entry[l][c] & cand[l][c].index = i then
        if isundefined(cand[l][c].live) then
          if cand[l][c].found_free then
            count := count + 1;
          endif;
        elsif !cand[l][c].live then
          count := count + 1;
        endif;
      endif;
    endfor;
  endfor;
  if sweep_entry & sweep_index = i & sweep_found_free & sweep_phase = S_READ then
    count := count + 1;
  endif;
  if mm_entry & mm_index = i & !mm_load & mm_found_free & mm_phase = M_READ then
    count := count + 1;
  endif;
  return count;
end;

-- entries whose write is done and whose release waits for the answer
function finished(i : index_t) : 0..LANE_COUNT+3;
var
  count : 0..LANE_COUNT+3;
begin
  count := 0;
  for l : lane_t do
    if written[l] then
      if lane_entry[l][lane[l].keep] & cand[l][lane[l].keep].index = i then
        count := count + 1;
      endif;
    endif;
  endfor;
  if written[ALLOC_UNIT] & alloc_entry & alloc_index = i then
    count := count + 1;
  endif;
  if written[SWEEP_UNIT] & sweep_entry & sweep_index = i then
    count := count + 1;
  endif;
  if written[MM_UNIT] & mm_entry & mm_index = i then
    count := count + 1;
  endif;
  return count;
end;

-- entries that may still write the record
function writers(i : index_t) : holder_count_t;
begin
  return holders(i) - reads_free(i) - finished(i);
end;

function lane_holds(i : index_t) : boolean;
begin
  return exists l : lane_t do exists c : cand_t do
    lane_entry[l][c] & cand[l][c].index = i
  endexists endexists;
end;

function nothing_free() : boolean;
begin
  if MUTANT = 3 then
    return true;
  elsif MUTANT = 4 then
    return false;
  endif;
  return forall i : index_t do bitmap[i] endforall;
end;

function lanes_idle() : boolean;
begin
  return forall l : lane_t do lane[l].phase = L_IDLE & !answer[l].valid endforall;
end;


-- Updates

procedure send(u : unit_t; kind : message_type_t);
begin
  assert !request[u].valid "request register overwritten";
  undefine request[u];
  request[u].valid := true;
  request[u].kind := kind;
end;

procedure reply(u : unit_t; kind : message_type_t);
begin
  assert !answer[u].valid "answer register overwritten";
  undefine answer[u];
  answer[u].valid := true;
  answer[u].kind := kind;
end;

procedure consume_request(u : unit_t);
begin
  undefine request[u];
  request[u].valid := false;
end;

procedure consume_answer(u : unit_t);
begin
  undefine answer[u];
  answer[u].valid := false;
end;

procedure note_write(kind : event_kind_t; i : index_t);
begin
  assert pending_count[i] < 2 "too many events outstanding";
  pending_kind[i][pending_count[i]] := kind;
  pending_count[i] := pending_count[i] + 1;
end;

-- every other unit holding a read of the index now has an old copy
procedure mark_stale(i : index_t; writer : unit_t);
begin
  for l : lane_t do
    if l != writer then
      for c : cand_t do
        if cand[l][c].valid then
          if cand[l][c].index = i & !isundefined(cand[l][c].live) then
            cand[l][c].stale := true;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  if writer != SWEEP_UNIT & sweep_entry & sweep_index = i & !isundefined(sweep_stale) then
    sweep_stale := true;
  endif;
  if writer != MM_UNIT & mm_entry & mm_index = i & !isundefined(mm_stale) then
    mm_stale := true;
  endif;
end;

procedure clear_lane(l : lane_t);
begin
  undefine lane[l];
  lane[l].phase := L_IDLE;
  for c : cand_t do
    undefine cand[l][c];
    cand[l][c].valid := false;
    lane_entry[l][c] := false;
  endfor;
end;

procedure sweeper_next();
begin
  sweep_phase := S_IDLE;
  sweep_entry := false;
  sweep_index := (sweep_index + 1) % INDEX_COUNT;
  undefine sweep_action;
  undefine sweep_stale;
  undefine sweep_found_free;
end;

procedure mm_idle();
begin
  mm_phase := M_IDLE;
  mm_entry := false;
  undefine mm_load;
  undefine mm_index;
  undefine mm_stale;
  undefine mm_found_free;
end;

procedure compress_ranks();
var
  rank : array [lane_t] of rank_t;
begin
  for l : lane_t do
    rank[l] := 0;
    if lane[l].phase != L_IDLE then
      for l2 : lane_t do
        if lane[l2].phase != L_IDLE & lane[l2].rank < lane[l].rank then
          rank[l] := rank[l] + 1;
        endif;
      endfor;
    endif;
  endfor;
  for l : lane_t do
    if lane[l].phase != L_IDLE then
      lane[l].rank := rank[l];
    endif;
  endfor;
end;

procedure pop_queue();
begin
  for k : queue_slot_t do
    if k + 1 < queue_count then
      queue[k] := queue[k + 1];
    else
      undefine queue[k];
    endif;
  endfor;
  queue_count := queue_count - 1;
end;


startstate "after the engine clear"
begin
  for i : index_t do
    surfel_kind[i] := FREE;
    undefine surfel_age[i];
    bitmap[i] := false;
    pending_count[i] := 0;
    undefine pending_kind[i];
  endfor;
  undefine queue;
  queue_count := 0;
  alloc_entry := false;
  undefine alloc_index;
  for u : unit_t do
    undefine request[u];
    request[u].valid := false;
    undefine answer[u];
    answer[u].valid := false;
    written[u] := false;
  endfor;
  head_valid := false;
  undefine head_previous;
  undefine head;
  for l : lane_t do
    clear_lane(l);
  endfor;
  alloc_phase := A_IDLE;
  sweep_index := INDEX_COUNT - 1;
  sweeper_next();
  mm_idle();
  event_count := 0;
  undefine event_kind;
  undefine event_index;
end;


-- Environment

ruleset w0 : 0..INDEX_COUNT; w1 : 0..INDEX_COUNT do
rule "window rendered"
  !head_valid
  & (w0 = INDEX_COUNT -> w1 = INDEX_COUNT)
  & (w0 < INDEX_COUNT -> surfel_kind[w0] = LIVE)
  & (w1 < INDEX_COUNT -> (w1 != w0 & surfel_kind[w1] = LIVE))
==>
begin
  head_valid := true;
  head_previous := false;
  for c : cand_t do
    undefine head[c];
    head[c].valid := false;
  endfor;
  if w0 < INDEX_COUNT then
    head[0].valid := true;
    head[0].index := w0;
    head[0].reused := false;
  endif;
  if w1 < INDEX_COUNT then
    head[1].valid := true;
    head[1].index := w1;
    head[1].reused := false;
  endif;
end;
endruleset;

rule "configuration beat with the next frame stamp"
  lanes_idle() & alloc_phase = A_IDLE & !(head_valid & head_previous)
==>
begin
  for i : index_t do
    if surfel_kind[i] != FREE & surfel_age[i] < AGE_LIMIT then
      surfel_age[i] := surfel_age[i] + 1;
    endif;
  endfor;
  for u : unit_t do
    if answer[u].valid then
      if answer[u].kind = DATA then
        if answer[u].value != FREE & answer[u].age < AGE_LIMIT then
          answer[u].age := answer[u].age + 1;
        endif;
      endif;
    endif;
  endfor;
  if head_valid then
    head_previous := true;
  endif;
end;

rule "load request"
  PORT = 1 & mm_phase = M_IDLE
==>
begin
  mm_phase := M_INDEX;
  mm_load := true;
  send(MM_UNIT, INDEX_REQUEST);
end;

ruleset i : index_t do
rule "evict request"
  PORT = 1 & mm_phase = M_IDLE
==>
begin
  mm_phase := M_CHECK;
  mm_load := false;
  mm_index := i;
end;
endruleset;

rule "event taken"
  event_count > 0
==>
begin
  for k : event_slot_t do
    if k + 1 < event_count then
      event_kind[k] := event_kind[k + 1];
      if event_kind[k] != EV_FULL then
        event_index[k] := event_index[k + 1];
      else
        undefine event_index[k];
      endif;
    else
      undefine event_kind[k];
      undefine event_index[k];
    endif;
  endfor;
  event_count := event_count - 1;
end;


-- Checks against the in-flight set

ruleset l : lane_t do
rule "pixel dispatched"
  head_valid & lane[l].phase = L_IDLE & !answer[l].valid & !request[l].valid
  & forall c : cand_t do !head[c].valid | holders(head[c].index) = 0 endforall
==>
begin
  lane[l].phase := L_READ;
  lane[l].next := 0;
  lane[l].rank := LANE_COUNT;
  for c : cand_t do
    cand[l][c] := head[c];
    lane_entry[l][c] := head[c].valid;
    if head[c].valid then
      cand[l][c].found_free := surfel_kind[head[c].index] = FREE;
    endif;
  endfor;
  if !cand[l][0].valid then
    lane[l].next := CAND_COUNT;
  endif;
  head_valid := false;
  undefine head_previous;
  undefine head;
  reply(l, PIXEL);
  compress_ranks();
end;
endruleset;

rule "sweeper visits an index"
  sweep_phase = S_IDLE & !request[SWEEP_UNIT].valid & !answer[SWEEP_UNIT].valid
==>
begin
  if holders(sweep_index) = 0 then
    sweep_entry := true;
    sweep_found_free := surfel_kind[sweep_index] = FREE;
    sweep_phase := S_READ;
    send(SWEEP_UNIT, READ);
    request[SWEEP_UNIT].index := sweep_index;
  else
    sweeper_next();
  endif;
end;

rule "evict passes the check"
  mm_phase = M_CHECK & holders(mm_index) = 0
==>
begin
  mm_entry := true;
  mm_found_free := surfel_kind[mm_index] = FREE;
  mm_phase := M_READ;
  send(MM_UNIT, READ);
  request[MM_UNIT].index := mm_index;
end;


-- Banks

ruleset u : unit_t do
rule "bank takes a request"
  request[u].valid & (request[u].kind = READ | request[u].kind = WRITE) & !answer[u].valid
==>
var
  i : index_t;
  value : kind_t;
begin
  i := request[u].index;
  if request[u].kind = READ then
    value := surfel_kind[i];
    if u < LANE_COUNT then
      cand[u][lane[u].next].live := value = LIVE;
      cand[u][lane[u].next].stale := false;
    elsif u = SWEEP_UNIT then
      sweep_stale := false;
    else
      mm_stale := false;
    endif;
    consume_request(u);
    reply(u, DATA);
    answer[u].index := i;
    answer[u].value := value;
    if value != FREE then
      answer[u].age := surfel_age[i];
    endif;
  else
    value := request[u].value;
    if u < LANE_COUNT then
      assert !cand[u][lane[u].keep].stale "lane write-back over a record changed since its read";
      for l2 : lane_t do
        if lane[l2].phase != L_IDLE & l2 != u & lane[l2].rank < lane[u].rank then
          for c2 : cand_t do
            assert !(lane_entry[l2][c2] & cand[l2][c2].index = i)
              "surfel updated by a later pixel before an earlier one";
          endfor;
        endif;
      endfor;
      assert writers(i) = 1 | (MUTANT = 6 & writers(i) = 0)
        "record written while another unit may write it";
    elsif u = ALLOC_UNIT then
      assert surfel_kind[i] = FREE "append lands on a record in use";
      assert writers(i) = 1 "record written while another unit may write it";
      note_write(EV_APPEND, i);
    elsif u = SWEEP_UNIT then
      assert !sweep_stale "sweeper writes over a record changed since its read";
      assert !lane_holds(i) "sweeper writes a record that a lane is updating";
      assert writers(i) = 1 "record written while another unit may write it";
      if value = CULLED then
        assert surfel_kind[i] = LIVE "cull lands on a record that is not live";
        note_write(EV_CULL, i);
      else
        assert surfel_kind[i] != LIVE "free lands on a live record";
      endif;
    else
      if mm_load then
        assert surfel_kind[i] = FREE "load lands on a record in use";
      else
        assert !mm_stale "evict writes over a record changed since its read";
      endif;
      assert writers(i) = 1 "record written while another unit may write it";
    endif;
    surfel_kind[i] := value;
    if value = FREE then
      undefine surfel_age[i];
      -- windows and pixels naming the index now name a reusable one
      for c : cand_t do
        if head_valid then
          if head[c].valid & head[c].index = i then
            head[c].reused := true;
          endif;
        endif;
        for l2 : lane_t do
          if cand[l2][c].valid then
            if cand[l2][c].index = i then
              cand[l2][c].reused := true;
            endif;
          endif;
        endfor;
      endfor;
    else
      surfel_age[i] := 0;
    endif;
    mark_stale(i, u);
    written[u] := true;
    consume_request(u);
    reply(u, DONE);
  endif;
end;
endruleset;


-- Lanes

ruleset l : lane_t do
rule "lane gets an answer"
  answer[l].valid
==>
var
  c : cand_t;
begin
  switch answer[l].kind
  case PIXEL:
    assert lane[l].phase = L_READ & isundefined(cand[l][0].live) "lane got an unexpected pixel";
  case DATA:
    assert lane[l].phase = L_READ & lane[l].next < CAND_COUNT "lane got unexpected read data";
    c := lane[l].next;
    assert cand[l][c].valid & cand[l][c].index = answer[l].index "read data for the wrong index";
    lane[l].next := CAND_COUNT;
    if c + 1 < CAND_COUNT then
      if cand[l][c + 1].valid then
        lane[l].next := c + 1;
      endif;
    endif;
  case DONE:
    assert lane[l].phase = L_WRITE "lane got an unexpected write completion";
    written[l] := false;
    clear_lane(l);
    compress_ranks();
  case TAKEN:
    assert lane[l].phase = L_APPEND "lane got an unexpected hand-off";
    clear_lane(l);
    compress_ranks();
  else
    error "lane got an unexpected message";
  endswitch;
  consume_answer(l);
end;

rule "lane requests a read"
  lane[l].phase = L_READ & !answer[l].valid & !request[l].valid & lane[l].next < CAND_COUNT
  & isundefined(cand[l][lane[l].next].live)
==>
begin
  send(l, READ);
  request[l].index := cand[l][lane[l].next].index;
end;

ruleset p : 0..CAND_COUNT do
rule "lane picks"
  lane[l].phase = L_READ & !answer[l].valid & !request[l].valid & lane[l].next = CAND_COUNT
  & (p = CAND_COUNT | (cand[l][p].valid & cand[l][p].live))
==>
begin
  for c : cand_t do
    if c != p | MUTANT = 6 then
      lane_entry[l][c] := false;
    endif;
  endfor;
  lane[l].keep := p;
  if p < CAND_COUNT then
    assert !cand[l][p].reused "pixel fuses into an index freed after its window was rendered";
    lane[l].phase := L_WRITE;
    send(l, WRITE);
    request[l].index := cand[l][p].index;
    request[l].value := LIVE;
  else
    lane[l].phase := L_APPEND;
    send(l, APPEND);
  endif;
end;
endruleset;
endruleset;


-- Allocator, bitmap and free queue

ruleset l : lane_t do
rule "allocator takes an append"
  request[l].valid & request[l].kind = APPEND & alloc_phase = A_IDLE & !request[ALLOC_UNIT].valid
  & !answer[l].valid & (queue_count > 0 | nothing_free())
==>
begin
  consume_request(l);
  reply(l, TAKEN);
  if queue_count > 0 then
    alloc_entry := true;
    alloc_index := queue[0];
    pop_queue();
    alloc_phase := A_WRITE;
    send(ALLOC_UNIT, WRITE);
    request[ALLOC_UNIT].index := alloc_index;
    request[ALLOC_UNIT].value := LIVE;
  else
    assert forall i : index_t do bitmap[i] endforall "map full while an index is free";
    alloc_phase := A_EVENT;
    send(ALLOC_UNIT, EVENT);
    request[ALLOC_UNIT].event := EV_FULL;
  endif;
end;
endruleset;

rule "allocator takes a load"
  request[MM_UNIT].valid & request[MM_UNIT].kind = INDEX_REQUEST & !answer[MM_UNIT].valid
  & (queue_count > 0 | nothing_free())
==>
begin
  consume_request(MM_UNIT);
  if queue_count > 0 then
    mm_entry := true;
    mm_index := queue[0];
    pop_queue();
    reply(MM_UNIT, INDEX);
  else
    reply(MM_UNIT, FULL);
  endif;
end;

rule "allocator gets an answer"
  answer[ALLOC_UNIT].valid
==>
begin
  assert answer[ALLOC_UNIT].kind = DONE & alloc_phase = A_WRITE "allocator got an unexpected message";
  consume_answer(ALLOC_UNIT);
  written[ALLOC_UNIT] := false;
  alloc_entry := false;
  alloc_phase := A_EVENT;
  send(ALLOC_UNIT, EVENT);
  request[ALLOC_UNIT].event := EV_APPEND;
  request[ALLOC_UNIT].index := alloc_index;
end;

rule "allocator done"
  alloc_phase = A_EVENT & !request[ALLOC_UNIT].valid
==>
begin
  alloc_phase := A_IDLE;
  undefine alloc_index;
end;

rule "refill sets a bit and queues its index"
  queue_count < QUEUE_DEPTH & exists i : index_t do !bitmap[i] endexists
==>
var
  found : boolean;
begin
  found := false;
  for i : index_t do
    if !found & !bitmap[i] then
      found := true;
      bitmap[i] := true;
      queue[queue_count] := i;
      queue_count := queue_count + 1;
    endif;
  endfor;
end;

rule "bitmap takes a clear"
  request[SWEEP_UNIT].valid & request[SWEEP_UNIT].kind = BIT_CLEAR
==>
begin
  assert bitmap[request[SWEEP_UNIT].index] "bitmap clear of an index that is already free";
  bitmap[request[SWEEP_UNIT].index] := false;
  consume_request(SWEEP_UNIT);
end;


-- Event FIFO

ruleset u : unit_t do
rule "event FIFO takes an event"
  request[u].valid & request[u].kind = EVENT & event_count < EVENT_DEPTH
==>
var
  i : index_t;
  kind : event_kind_t;
begin
  kind := request[u].event;
  event_kind[event_count] := kind;
  if kind != EV_FULL then
    i := request[u].index;
    assert pending_count[i] > 0 "event without a record write";
    assert pending_kind[i][0] = kind "event order differs from the record writes";
    if pending_count[i] = 2 then
      pending_kind[i][0] := pending_kind[i][1];
    else
      undefine pending_kind[i][0];
    endif;
    undefine pending_kind[i][1];
    pending_count[i] := pending_count[i] - 1;
    event_index[event_count] := i;
  endif;
  event_count := event_count + 1;
  consume_request(u);
end;
endruleset;


-- Sweeper

rule "sweeper gets an answer"
  answer[SWEEP_UNIT].valid
==>
var
  value : kind_t;
  age : age_t;
begin
  switch answer[SWEEP_UNIT].kind
  case DATA:
    assert sweep_phase = S_READ & answer[SWEEP_UNIT].index = sweep_index
      "sweeper got unexpected read data";
    value := answer[SWEEP_UNIT].value;
    if value != FREE then
      age := answer[SWEEP_UNIT].age;
    endif;
    consume_answer(SWEEP_UNIT);
    if value = LIVE & age > CULL_WINDOW then
      sweep_action := DO_CULL;
      sweep_phase := S_WRITE;
      send(SWEEP_UNIT, WRITE);
      request[SWEEP_UNIT].value := CULLED;
      request[SWEEP_UNIT].index := sweep_index;
    elsif (value = CULLED & age >= free_age()) | (MUTANT = 5 & value = FREE) then
      sweep_action := DO_FREE;
      if MUTANT = 7 then
        sweep_phase := S_CLEAR_FIRST;
        send(SWEEP_UNIT, BIT_CLEAR);
      else
        sweep_phase := S_WRITE;
        send(SWEEP_UNIT, WRITE);
        request[SWEEP_UNIT].value := FREE;
      endif;
      request[SWEEP_UNIT].index := sweep_index;
    else
      sweeper_next();
    endif;
  case DONE:
    assert sweep_phase = S_WRITE "sweeper got an unexpected write completion";
    consume_answer(SWEEP_UNIT);
    written[SWEEP_UNIT] := false;
    sweep_entry := false;
    if sweep_action = DO_CULL then
      sweep_phase := S_AFTER;
      send(SWEEP_UNIT, EVENT);
      request[SWEEP_UNIT].event := EV_CULL;
      request[SWEEP_UNIT].index := sweep_index;
    elsif MUTANT != 7 then
      sweep_phase := S_AFTER;
      send(SWEEP_UNIT, BIT_CLEAR);
      request[SWEEP_UNIT].index := sweep_index;
    else
      sweeper_next();
    endif;
  else
    error "sweeper got an unexpected message";
  endswitch;
end;

rule "sweeper writes after its early clear"
  sweep_phase = S_CLEAR_FIRST & !request[SWEEP_UNIT].valid
==>
begin
  sweep_phase := S_WRITE;
  send(SWEEP_UNIT, WRITE);
  request[SWEEP_UNIT].index := sweep_index;
  request[SWEEP_UNIT].value := FREE;
end;

rule "sweeper moves on"
  sweep_phase = S_AFTER & !request[SWEEP_UNIT].valid
==>
begin
  sweeper_next();
end;


-- Map-manager port

rule "map-manager port gets an answer"
  answer[MM_UNIT].valid
==>
begin
  switch answer[MM_UNIT].kind
  case INDEX:
    assert mm_phase = M_INDEX "map-manager port got an unexpected index";
    consume_answer(MM_UNIT);
    mm_phase := M_WRITE;
    send(MM_UNIT, WRITE);
    request[MM_UNIT].index := mm_index;
    request[MM_UNIT].value := LIVE;
  case FULL:
    assert mm_phase = M_INDEX "map-manager port got an unexpected full status";
    consume_answer(MM_UNIT);
    mm_idle();
  case DATA:
    assert mm_phase = M_READ & answer[MM_UNIT].index = mm_index
      "map-manager port got unexpected read data";
    if answer[MM_UNIT].value = LIVE then
      mm_phase := M_WRITE;
      send(MM_UNIT, WRITE);
      request[MM_UNIT].index := mm_index;
      request[MM_UNIT].value := CULLED;
    else
      mm_idle();
    endif;
    consume_answer(MM_UNIT);
  case DONE:
    assert mm_phase = M_WRITE "map-manager port got an unexpected write completion";
    consume_answer(MM_UNIT);
    written[MM_UNIT] := false;
    mm_idle();
  else
    error "map-manager port got an unexpected message";
  endswitch;
end;


-- Ownership

invariant "no index held by two in-flight entries that may write it"
  forall i : index_t do writers(i) <= 1 endforall;

invariant "no index queued twice"
  forall q1 : queue_slot_t do forall q2 : queue_slot_t do
    (q1 < q2 & q2 < queue_count) -> queue[q1] != queue[q2]
  endforall endforall;

invariant "a queued index has a free record and its bit set"
  forall q : queue_slot_t do
    q < queue_count -> (surfel_kind[queue[q]] = FREE & bitmap[queue[q]])
  endforall;

invariant "a record in use has its bitmap bit set"
  forall i : index_t do surfel_kind[i] != FREE -> bitmap[i] endforall;

invariant "an index with a clear bit has a free record and no writer"
  forall i : index_t do
    !bitmap[i] -> (surfel_kind[i] = FREE & !(alloc_entry & alloc_index = i)
                   & !(mm_entry & mm_load & mm_index = i))
  endforall;


-- Progress

-- traffic always progresses, map full included, and nothing waits forever
liveness "engine can return to idle"
  (!head_valid & lanes_idle() & alloc_phase = A_IDLE
  & mm_phase = M_IDLE & sweep_phase = S_IDLE
  & event_count = 0 & forall i : index_t do pending_count[i] = 0 endforall);
