-- Array scheduler pipeline

const
  NUM_WAYS : 1;
  NUM_SUBS : 2;
  NUM_SETS : 2;
  DEPTH : 2;
  GATHER_SLOTS : 2;
  LINE_STAGES : 2;
  GATHER_STAGES : 3;

  -- bound the requests held in all buffers together, and leave the return
  -- pipelines out of the scheduling runs, to keep the state space in reach
  MAX_PENDING : 4;
  RETURN_PIPES : false;

  -- Mask the input of each return output valid flop with the registered
  -- reset. Without it a one-cycle reset lets a return through for a request
  -- that was dropped.
  RETURN_OUTPUTS_MASKED : true;

  FAULT_NONE : 0;
  FAULT_FILL_BEFORE_DRAIN : 1;
  FAULT_LOAD_PASSES_LOAD : 2;
  FAULT_HEADS_ONLY_BLOCK : 3;
  FAULT_YOUNGER_BLOCKS : 4;
  FAULT_ACCESS_IN_RESET : 5;
  FAULT_READY_IGNORES_ACCEPT : 6;
  FAULT_MERGE_ANY_SET : 7;
  FAULT_PASS_RELEASES_BANK : 8;
  FAULT : FAULT_NONE;

type
  Port : enum { DRAIN, EVICT, FILL, LOAD, GATHER };
  Step : enum { ACCEPT_EVICT, ACCEPT_FILL, ACCEPT_LOAD, ACCEPT_GATHER, GATHER_ELEMENT_1 };
  Way : 0 .. NUM_WAYS - 1;
  Bank : 0 .. NUM_WAYS * NUM_SUBS - 1;
  SetIndex : scalarset (NUM_SETS);
  Slot : 0 .. DEPTH - 1;
  Element : 0 .. 1;
  Rank : 0 .. 5 * DEPTH - 1;
  Pending : 0 .. 5 * DEPTH;
  Uses : 0 .. 8;
  Token : enum { IDLE, LIVE, STALE };
  ElementState : enum { ABSENT, WAITING, SERVED };

  GatherElement : record
    state : ElementState;
    bank : Bank;
    set : SetIndex;
  end;

  -- age is the scheduler's order and order the acceptance order that the
  -- checks use. Both count from 0 for the oldest request held.
  Entry : record
    valid : boolean;
    age : Rank;
    order : Rank;
    bank : Bank;
    way : Way;
    set : SetIndex;
    element : array [Element] of GatherElement;
  end;

  LinePipe : array [1 .. LINE_STAGES] of Token;
  GatherPipe : array [1 .. GATHER_STAGES] of Token;

var
  rst_n_q : boolean;
  ready : array [Port] of boolean;
  buffer : array [Port] of array [Slot] of Entry;
  pending : Pending;

  load_pipe : LinePipe;
  load_rvalid : Token;
  evict_pipe : LinePipe;
  evict_rvalid : Token;
  gather_pipe : GatherPipe;
  gather_valid : Token;

  -- one clock edge runs as a clock step and one step per further port
  in_edge : boolean;
  step : Step;

  -- kept only for the faults that use them
  drain_accepted : boolean;
  accepted : array [Port] of boolean;

-- Entry contents

procedure clear_entry(var entry : Entry);
begin
  entry.valid := false;
  undefine entry.age;
  undefine entry.order;
  undefine entry.bank;
  undefine entry.way;
  undefine entry.set;
  for e : Element do
    entry.element[e].state := ABSENT;
    undefine entry.element[e].bank;
    undefine entry.element[e].set;
  end;
end;

function occupancy(p : Port) : 0 .. DEPTH;
var n : 0 .. DEPTH;
begin
  n := 0;
  for i : Slot do
    if buffer[p][i].valid then
      n := n + 1;
    endif;
  end;
  return n;
end;

function is_write(p : Port) : boolean;
begin
  return p = DRAIN | p = FILL;
end;

function needs(p : Port; i : Slot; b : Bank) : boolean;
begin
  if !buffer[p][i].valid then
    return false;
  endif;
  switch p
  case DRAIN, FILL, LOAD:
    return buffer[p][i].bank = b;
  case EVICT:
    return b / NUM_SUBS = buffer[p][i].way;
  else
    return exists e : Element do
      buffer[p][i].element[e].state = WAITING & buffer[p][i].element[e].bank = b
    endexists;
  endswitch;
end;

function reads_location(p : Port; i : Slot; b : Bank; s : SetIndex) : boolean;
begin
  if !buffer[p][i].valid then
    return false;
  endif;
  switch p
  case LOAD:
    return buffer[p][i].bank = b & buffer[p][i].set = s;
  case EVICT:
    return b / NUM_SUBS = buffer[p][i].way & buffer[p][i].set = s;
  case GATHER:
    return exists e : Element do
      buffer[p][i].element[e].state = WAITING
      & buffer[p][i].element[e].bank = b
      & buffer[p][i].element[e].set = s
    endexists;
  else
    return false;
  endswitch;
end;

function writes_location(p : Port; i : Slot; b : Bank; s : SetIndex) : boolean;
begin
  return buffer[p][i].valid & is_write(p) & buffer[p][i].bank = b & buffer[p][i].set = s;
end;

-- Scheduler blocking

function blocks(q : Port; j : Slot; p : Port; i : Slot) : boolean;
begin
  if !buffer[q][j].valid | (q = p & j = i) then
    return false;
  endif;
  if FAULT = FAULT_YOUNGER_BLOCKS then
    return true;
  endif;
  if FAULT = FAULT_HEADS_ONLY_BLOCK & q != p & j != 0 then
    return false;
  endif;
  return buffer[q][j].age < buffer[p][i].age;
end;

function bank_blocked(p : Port; i : Slot; b : Bank) : boolean;
begin
  return exists q : Port do exists j : Slot do
    blocks(q, j, p, i) & needs(q, j, b)
  endexists endexists;
end;

function can_perform(p : Port; i : Slot) : boolean;
begin
  return forall b : Bank do
    !needs(p, i, b) | !bank_blocked(p, i, b)
  endforall;
end;

-- Data rule. The array contents are not kept. A read that no older write to
-- its location still waits for, and a write that no older read or write of
-- its location still waits for, give exactly the data of the youngest older
-- write.

function accepted_before(q : Port; j : Slot; p : Port; i : Slot) : boolean;
begin
  return buffer[q][j].valid & !(q = p & j = i) & buffer[q][j].order < buffer[p][i].order;
end;

procedure check_read(p : Port; i : Slot; b : Bank; s : SetIndex);
begin
  assert !exists q : Port do exists j : Slot do
      accepted_before(q, j, p, i) & writes_location(q, j, b, s)
    endexists endexists
    "read performed before an older write to its location";
end;

procedure check_write(p : Port; i : Slot; b : Bank; s : SetIndex);
begin
  assert !exists q : Port do exists j : Slot do
      accepted_before(q, j, p, i)
      & (writes_location(q, j, b, s) | reads_location(q, j, b, s))
    endexists endexists
    "write performed before an older access to its location";
end;

function oldest_of_port(p : Port; i : Slot) : boolean;
begin
  return !exists j : Slot do accepted_before(p, j, p, i) endexists;
end;

function is_oldest(p : Port; i : Slot) : boolean;
begin
  return buffer[p][i].valid & buffer[p][i].order = 0;
end;

-- Buffer removal

procedure remove_entry(p : Port; i : Slot);
var
  removed_age : Rank;
  removed_order : Rank;
begin
  removed_age := buffer[p][i].age;
  removed_order := buffer[p][i].order;

  -- close the gap
  for k : Slot do
    if k >= i & k < DEPTH - 1 then
      buffer[p][k] := buffer[p][k + 1];
    endif;
  end;
  clear_entry(buffer[p][DEPTH - 1]);
  pending := pending - 1;

  -- renumber the younger entries
  for q : Port do
    for j : Slot do
      if buffer[q][j].valid then
        if buffer[q][j].age > removed_age then
          buffer[q][j].age := buffer[q][j].age - 1;
        endif;
        if buffer[q][j].order > removed_order then
          buffer[q][j].order := buffer[q][j].order - 1;
        endif;
      endif;
    end;
  end;
end;

procedure clear_buffers();
begin
  for p : Port do
    for i : Slot do
      clear_entry(buffer[p][i]);
    end;
  end;
  pending := 0;
end;

-- Return pipelines

procedure shift_line(var pipe : LinePipe; var rvalid : Token; entering : boolean);
begin
  rvalid := (rst_n_q | !RETURN_OUTPUTS_MASKED) ? pipe[LINE_STAGES] : IDLE;
  for k := LINE_STAGES to 2 by -1 do
    pipe[k] := pipe[k - 1];
  end;
  pipe[1] := entering ? LIVE : IDLE;
  if !rst_n_q then
    for k := 1 to LINE_STAGES do
      pipe[k] := IDLE;
    end;
  endif;
end;

procedure shift_gather(var pipe : GatherPipe; var result_valid : Token; entering : boolean);
begin
  result_valid := (rst_n_q | !RETURN_OUTPUTS_MASKED) ? pipe[GATHER_STAGES] : IDLE;
  for k := GATHER_STAGES to 2 by -1 do
    pipe[k] := pipe[k - 1];
  end;
  pipe[1] := entering ? LIVE : IDLE;
  if !rst_n_q then
    for k := 1 to GATHER_STAGES do
      pipe[k] := IDLE;
    end;
  endif;
end;

-- The LSU drops every request outstanding at an edge with rst_n low, so a
-- token left in a pipeline stage then belongs to a dropped request.
function dropped(t : Token) : Token;
begin
  return t = IDLE ? IDLE : STALE;
end;

procedure reset_returns();
begin
  load_rvalid := IDLE;
  evict_rvalid := IDLE;
  gather_valid := IDLE;
  for k := 1 to LINE_STAGES do
    load_pipe[k] := dropped(load_pipe[k]);
    evict_pipe[k] := dropped(evict_pipe[k]);
  end;
  for k := 1 to GATHER_STAGES do
    gather_pipe[k] := dropped(gather_pipe[k]);
  end;
end;

-- Acceptance

procedure accept(p : Port; var entry : Entry);
var n : 0 .. DEPTH;
begin
  n := occupancy(p);
  assert n < DEPTH "request accepted into a full buffer";

  entry.valid := true;
  entry.age := pending;
  entry.order := pending;
  if FAULT = FAULT_FILL_BEFORE_DRAIN & p = FILL & drain_accepted then
    -- fill takes the age of the drain accepted at this edge
    entry.age := buffer[DRAIN][occupancy(DRAIN) - 1].age;
    for q : Port do
      for j : Slot do
        if buffer[q][j].valid & buffer[q][j].age >= entry.age then
          buffer[q][j].age := buffer[q][j].age + 1;
        endif;
      end;
    end;
  endif;

  buffer[p][n] := entry;
  pending := pending + 1;
  if FAULT = FAULT_READY_IGNORES_ACCEPT then
    accepted[p] := true;
  endif;
end;

function may_offer(p : Port) : boolean;
begin
  return ready[p] & pending < MAX_PENDING;
end;

-- Move to the next port that can accept, or end the edge. Ports that cannot
-- accept are passed over so that no state is stored for them.
procedure next_step();
var p : Port;
begin
  while in_edge & step != ACCEPT_GATHER & step != GATHER_ELEMENT_1 do
    switch step
    case ACCEPT_EVICT:
      p := EVICT;
    case ACCEPT_FILL:
      p := FILL;
    case ACCEPT_LOAD:
      p := LOAD;
    endswitch;
    if may_offer(p) then
      return;
    endif;
    switch step
    case ACCEPT_EVICT:
      step := ACCEPT_FILL;
    case ACCEPT_FILL:
      step := ACCEPT_LOAD;
    case ACCEPT_LOAD:
      step := ACCEPT_GATHER;
    endswitch;
  end;
end;

procedure advance();
begin
  switch step
  case ACCEPT_EVICT:
    step := ACCEPT_FILL;
  case ACCEPT_FILL:
    step := ACCEPT_LOAD;
  case ACCEPT_LOAD:
    step := ACCEPT_GATHER;
  endswitch;
  next_step();
end;

procedure end_edge(rst_n : boolean);
begin
  -- ready registers take rst_n directly
  for p : Port do
    if FAULT = FAULT_READY_IGNORES_ACCEPT & accepted[p] then
      ready[p] := rst_n & occupancy(p) - 1 < DEPTH;
    else
      ready[p] := rst_n & occupancy(p) < DEPTH;
    endif;
  end;

  if !rst_n then
    reset_returns();
  endif;

  cover "buffer full" rst_n & exists p : Port do occupancy(p) = DEPTH endexists;
  cover "reset with requests held" !rst_n & rst_n_q & pending > 1;
  cover "return in flight at reset" !RETURN_PIPES | (!rst_n & rst_n_q
    & (load_pipe[LINE_STAGES] = STALE | evict_pipe[LINE_STAGES] = STALE | gather_pipe[GATHER_STAGES] = STALE));

  rst_n_q := rst_n;
  in_edge := false;
  undefine step;
  undefine drain_accepted;
  undefine accepted;
end;

-- Reset state

startstate "core reset"
begin
  rst_n_q := false;
  for p : Port do
    ready[p] := false;
  end;
  clear_buffers();
  for k := 1 to LINE_STAGES do
    load_pipe[k] := IDLE;
    evict_pipe[k] := IDLE;
  end;
  for k := 1 to GATHER_STAGES do
    gather_pipe[k] := IDLE;
  end;
  load_rvalid := IDLE;
  evict_rvalid := IDLE;
  gather_valid := IDLE;
  in_edge := false;
  undefine step;
  undefine drain_accepted;
  undefine accepted;
end;

-- Array operations of the cycle that ends at this edge, then the drain
-- port's accept

procedure clock();
var
  perform : array [Port] of boolean;
  slot : array [Port] of Slot;
  read_valid : array [Bank] of boolean;
  read_set : array [Bank] of SetIndex;
  serve : array [Element] of boolean;
  uses : array [Bank] of Uses;
  served : 0 .. 2;
  gather_done : boolean;
  gather_progress : boolean;
  lowest_found : boolean;
  scheduling : boolean;
begin
  for p : Port do
    perform[p] := false;
    slot[p] := 0;
  end;
  for b : Bank do
    read_valid[b] := false;
    uses[b] := 0;
  end;
  for e : Element do
    serve[e] := false;
  end;
  gather_done := false;
  gather_progress := false;
  scheduling := rst_n_q | FAULT = FAULT_ACCESS_IN_RESET;

  -- plan the gather pass
  if scheduling & buffer[GATHER][0].valid then
    alias g : buffer[GATHER][0] do
      for b : Bank do
        if needs(GATHER, 0, b) & !bank_blocked(GATHER, 0, b) then
          lowest_found := false;
          for e : Element do
            if !lowest_found & g.element[e].state = WAITING & g.element[e].bank = b then
              read_valid[b] := true;
              read_set[b] := g.element[e].set;
              lowest_found := true;
            endif;
          end;
        endif;
      end;

      served := 0;
      for e : Element do
        if g.element[e].state = WAITING & served < GATHER_SLOTS then
          if read_valid[g.element[e].bank]
             & (g.element[e].set = read_set[g.element[e].bank] | FAULT = FAULT_MERGE_ANY_SET) then
            serve[e] := true;
            served := served + 1;
          endif;
        endif;
      end;

      gather_progress := served > 0 | forall e : Element do g.element[e].state = ABSENT endforall;

      -- show that merges, conflicts and waits occur
      cover "merge" GATHER_SLOTS < 2 | exists b : Bank do
        serve[0] & serve[1] & g.element[0].bank = b & g.element[1].bank = b
      endexists;
      cover "bank conflict" exists e : Element do
        g.element[e].state = WAITING & !serve[e] & read_valid[g.element[e].bank]
        & g.element[e].set != read_set[g.element[e].bank]
      endexists;
      cover "element waits for an older request" exists e : Element do
        g.element[e].state = WAITING & bank_blocked(GATHER, 0, g.element[e].bank)
      endexists;
      cover "slot limit binds" GATHER_SLOTS > 1 | (serve[0] & g.element[1].state = WAITING & !serve[1]
        & read_valid[g.element[1].bank] & g.element[1].set = read_set[g.element[1].bank]);
      gather_done := forall e : Element do g.element[e].state != WAITING | serve[e] endforall;
    endalias;
  endif;

  -- pick the other heads
  if scheduling then
    if FAULT = FAULT_PASS_RELEASES_BANK then
      for e : Element do
        if serve[e] then
          buffer[GATHER][0].element[e].state := SERVED;
        endif;
      end;
    endif;

    for p : Port do
      if p != GATHER & buffer[p][0].valid then
        perform[p] := can_perform(p, 0);
      endif;
    end;

    if FAULT = FAULT_LOAD_PASSES_LOAD & DEPTH > 1 & !perform[LOAD] & buffer[LOAD][1].valid then
      if can_perform(LOAD, 1) then
        perform[LOAD] := true;
        slot[LOAD] := 1;
      endif;
    endif;

    if FAULT = FAULT_PASS_RELEASES_BANK then
      for e : Element do
        if serve[e] then
          buffer[GATHER][0].element[e].state := WAITING;
        endif;
      end;
    endif;
  endif;

  -- count bank accesses and check the data rule
  for p : Port do
    if perform[p] then
      alias x : buffer[p][slot[p]] do
        if p = EVICT then
          for b : Bank do
            if b / NUM_SUBS = x.way then
              uses[b] := uses[b] + 1;
              check_read(p, slot[p], b, x.set);
            endif;
          end;
        else
          uses[x.bank] := uses[x.bank] + 1;
          if is_write(p) then
            check_write(p, slot[p], x.bank, x.set);
          else
            check_read(p, slot[p], x.bank, x.set);
          endif;
        endif;
      endalias;
    endif;
  end;
  for b : Bank do
    if read_valid[b] & exists e : Element do serve[e] & buffer[GATHER][0].element[e].bank = b endexists then
      uses[b] := uses[b] + 1;
      check_read(GATHER, 0, b, read_set[b]);
    endif;
  end;
  for e : Element do
    if serve[e] then
      assert buffer[GATHER][0].element[e].set = read_set[buffer[GATHER][0].element[e].bank]
        "gather element served by a read of another set";
    endif;
  end;
  for b : Bank do
    assert uses[b] <= 1 "bank accessed twice in one cycle";
    assert rst_n_q | uses[b] = 0 "bank accessed while the registered reset is low";
  end;

  -- check return order
  if perform[LOAD] then
    assert oldest_of_port(LOAD, slot[LOAD]) "load performed ahead of an older load";
  endif;
  if perform[EVICT] then
    assert oldest_of_port(EVICT, slot[EVICT]) "eviction performed ahead of an older eviction";
  endif;
  if gather_progress then
    assert oldest_of_port(GATHER, 0) "gather served ahead of an older gather";
  endif;

  -- check that the oldest request always makes progress
  if rst_n_q then
    for p : Port do
      for i : Slot do
        if is_oldest(p, i) then
          assert (p = GATHER & i = 0 & gather_progress) | (perform[p] & slot[p] = i)
            "oldest request not performed";
        endif;
      end;
    end;
  endif;

  cover "request blocked only by an older entry behind a head" MAX_PENDING < 3 | exists p : Port do
    p != GATHER & buffer[p][0].valid & !perform[p] & rst_n_q
    & forall b : Bank do !needs(p, 0, b) | !exists q : Port do
        blocks(q, 0, p, 0) & needs(q, 0, b) endexists endforall
  endexists;
  cover "eviction waits" buffer[EVICT][0].valid & !perform[EVICT] & rst_n_q;

  -- retire performed requests
  for e : Element do
    if serve[e] then
      buffer[GATHER][0].element[e].state := SERVED;
      undefine buffer[GATHER][0].element[e].bank;
      undefine buffer[GATHER][0].element[e].set;
    endif;
  end;
  if gather_done then
    remove_entry(GATHER, 0);
  endif;
  for p : Port do
    if perform[p] & p != GATHER then
      remove_entry(p, slot[p]);
    endif;
  end;

  if RETURN_PIPES then
    shift_line(load_pipe, load_rvalid, perform[LOAD]);
    shift_line(evict_pipe, evict_rvalid, perform[EVICT]);
    shift_gather(gather_pipe, gather_valid, gather_done);
  endif;

  -- buffers take the registered reset
  if !rst_n_q then
    clear_buffers();
  endif;

  in_edge := true;
  step := ACCEPT_EVICT;
  if FAULT = FAULT_FILL_BEFORE_DRAIN then
    drain_accepted := false;
  endif;
  if FAULT = FAULT_READY_IGNORES_ACCEPT then
    for p : Port do
      accepted[p] := false;
    end;
  endif;
end;

ruleset drain : boolean; b : Bank; s : SetIndex do
  rule "clock edge"
    !in_edge & (drain | b = 0) & (!drain | may_offer(DRAIN))
  ==>
  var entry : Entry;
  begin
    clock();
    if drain then
      clear_entry(entry);
      entry.bank := b;
      entry.set := s;
      accept(DRAIN, entry);
      if FAULT = FAULT_FILL_BEFORE_DRAIN then
        drain_accepted := true;
      endif;
    endif;
    next_step();
  end;
end;

-- Remaining ports, in the same-edge order

rule "no request"
  in_edge & step != ACCEPT_GATHER & step != GATHER_ELEMENT_1
==>
begin
  advance();
end;

ruleset w : Way; s : SetIndex do
  rule "eviction"
    in_edge & step = ACCEPT_EVICT
  ==>
  var entry : Entry;
  begin
    clear_entry(entry);
    entry.way := w;
    entry.set := s;
    accept(EVICT, entry);
    advance();
  end;
end;

ruleset b : Bank; s : SetIndex do
  rule "fill"
    in_edge & step = ACCEPT_FILL
  ==>
  var entry : Entry;
  begin
    clear_entry(entry);
    entry.bank := b;
    entry.set := s;
    accept(FILL, entry);
    advance();
  end;
end;

ruleset b : Bank; s : SetIndex do
  rule "load"
    in_edge & step = ACCEPT_LOAD
  ==>
  var entry : Entry;
  begin
    clear_entry(entry);
    entry.bank := b;
    entry.set := s;
    accept(LOAD, entry);
    advance();
  end;
end;

-- A gather is accepted in two steps, one for each element, and rst_n is
-- sampled in the last step of the edge.

ruleset rst_n : boolean do
  rule "no gather"
    in_edge & step = ACCEPT_GATHER
  ==>
  begin
    end_edge(rst_n);
  end;
end;

ruleset v : boolean; b : Bank; s : SetIndex do
  rule "gather element 0"
    in_edge & step = ACCEPT_GATHER & may_offer(GATHER) & (v | b = 0)
  ==>
  var entry : Entry;
  begin
    clear_entry(entry);
    if v then
      entry.element[0].state := WAITING;
      entry.element[0].bank := b;
      entry.element[0].set := s;
    endif;
    accept(GATHER, entry);
    step := GATHER_ELEMENT_1;
  end;
end;

ruleset rst_n : boolean; v : boolean; b : Bank; s : SetIndex do
  rule "gather element 1"
    in_edge & step = GATHER_ELEMENT_1 & (v | b = 0)
  ==>
  var n : Slot;
  begin
    n := occupancy(GATHER) - 1;
    if v then
      buffer[GATHER][n].element[1].state := WAITING;
      buffer[GATHER][n].element[1].bank := b;
      buffer[GATHER][n].element[1].set := s;
    endif;
    end_edge(rst_n);
  end;
end;

-- Checks between edges

invariant "no load return for a dropped request"
  in_edge | load_rvalid != STALE;

invariant "no eviction return for a dropped request"
  in_edge | evict_rvalid != STALE;

invariant "no gather result for a dropped gather"
  in_edge | gather_valid != STALE;

invariant "ready low in reset"
  in_edge | rst_n_q | forall p : Port do !ready[p] endforall;

invariant "ready when the buffer has room"
  in_edge | !rst_n_q | forall p : Port do occupancy(p) = DEPTH | ready[p] endforall;
