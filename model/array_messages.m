-- Array request and return messages

const
  NUM_BANKS : 2;
  NUM_SETS : 2;
  DEPTH : 2;
  GATHER_SLOTS : 2;
  -- bound the requests held in all buffers together, and the returns in
  -- flight on each port, to keep the state space in reach
  MAX_PENDING : 3;
  RETURN_DEPTH : 1;

  FAULT_NONE : 0;
  FAULT_FILL_BEFORE_DRAIN : 1;
  FAULT_LOAD_PASSES_LOAD : 2;
  FAULT_HEADS_ONLY_BLOCK : 3;
  FAULT_YOUNGER_BLOCKS : 4;
  FAULT_RESET_KEEPS_RETURNS : 5;
  FAULT_MERGE_ANY_SET : 6;
  FAULT : FAULT_NONE;

  -- Requests sent at one edge are the same as requests sent one after
  -- another in the same-edge order, unless the block breaks that order, so
  -- edges are tracked only for the fault that does.
  EDGES : FAULT = FAULT_FILL_BEFORE_DRAIN;

type
  Port : enum { DRAIN, EVICT, FILL, LOAD, GATHER };
  Bank : scalarset (NUM_BANKS);
  SetIndex : scalarset (NUM_SETS);
  Data : scalarset (2);
  Element : 0 .. 1;
  Index : 0 .. MAX_PENDING - 1;
  Count : 0 .. MAX_PENDING;
  ReturnIndex : 0 .. RETURN_DEPTH - 1;
  ReturnCount : 0 .. RETURN_DEPTH;
  ExpectIndex : 0 .. DEPTH + RETURN_DEPTH - 1;
  ExpectCount : 0 .. DEPTH + RETURN_DEPTH;
  ElementState : enum { ABSENT, WAITING, SERVED };

  -- matches records whether the data read for a served element is the
  -- data that the LSU expects for it
  GatherElement : record
    state : ElementState;
    bank : Bank;
    set : SetIndex;
    matches : boolean;
  end;

  Request : record
    port : Port;
    bank : Bank;
    set : SetIndex;
    data : Data;
    element : array [Element] of GatherElement;
  end;

  LineData : array [Bank] of Data;
  GatherData : array [Element] of Data;

  -- A return holds only whether its data matches the LSU's expectation at
  -- its place in the return order. The return ports are fixed-delay FIFOs,
  -- so the comparison is made when the array is read, and the expected data
  -- is then dropped to keep the state space small.
  ReturnQueue : array [ReturnIndex] of boolean;

var
  -- request buffers as one list in age order, oldest first
  held : array [Index] of Request;
  held_count : Count;
  data_array : array [Bank] of array [SetIndex] of Data;
  load_return : ReturnQueue;
  load_return_count : ReturnCount;
  evict_return : ReturnQueue;
  evict_return_count : ReturnCount;
  gather_return : ReturnQueue;
  gather_return_count : ReturnCount;

  -- LSU reference array, updated in acceptance order, and expected returns
  reference : array [Bank] of array [SetIndex] of Data;
  load_expect : array [ExpectIndex] of Data;
  load_expect_count : ExpectCount;
  evict_expect : array [ExpectIndex] of LineData;
  evict_expect_count : ExpectCount;
  gather_expect : array [ExpectIndex] of GatherData;
  gather_expect_count : ExpectCount;

  -- last port accepted at the current edge, undefined between edges
  edge_port : Port;
  edge_has_drain : boolean;

  sending_gather : boolean;

-- Functions

function port_rank(p : Port) : 0 .. 4;
begin
  switch p
  case DRAIN:
    return 0;
  case EVICT:
    return 1;
  case FILL:
    return 2;
  case LOAD:
    return 3;
  else
    return 4;
  endswitch;
end;

function occupancy(p : Port) : Count;
var n : Count;
begin
  n := 0;
  for i : Index do
    if i < held_count then
      if held[i].port = p then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function needs(i : Index; b : Bank) : boolean;
begin
  switch held[i].port
  case DRAIN, FILL, LOAD:
    return held[i].bank = b;
  case EVICT:
    return true;
  else
    return exists e : Element do
      held[i].element[e].state = WAITING & held[i].element[e].bank = b
    endexists;
  endswitch;
end;

function is_port_head(i : Index) : boolean;
begin
  return !exists j : Index do j < i & held[j].port = held[i].port endexists;
end;

function bank_blocked(i : Index; b : Bank) : boolean;
begin
  return exists j : Index do
    j < held_count & j != i
    & (j < i | FAULT = FAULT_YOUNGER_BLOCKS)
    & (is_port_head(j) | FAULT != FAULT_HEADS_ONLY_BLOCK)
    & !(FAULT = FAULT_LOAD_PASSES_LOAD & held[i].port = LOAD & held[j].port = LOAD)
    & needs(j, b)
  endexists;
end;

function is_write(p : Port) : boolean;
begin
  return p = DRAIN | p = FILL;
end;

function can_perform(i : Index) : boolean;
begin
  if i >= held_count then
    return false;
  endif;
  if !is_port_head(i) & !(FAULT = FAULT_LOAD_PASSES_LOAD & held[i].port = LOAD) then
    return false;
  endif;
  if held[i].port = LOAD & load_return_count = RETURN_DEPTH then
    return false;
  endif;
  if held[i].port = EVICT & evict_return_count = RETURN_DEPTH then
    return false;
  endif;
  return forall b : Bank do !needs(i, b) | !bank_blocked(i, b) endforall;
end;

procedure clear_request(var r : Request);
begin
  undefine r;
  for e : Element do
    r.element[e].state := ABSENT;
  end;
end;

procedure remove_request(i : Index);
begin
  for k : Index do
    if k >= i & k < held_count - 1 then
      held[k] := held[k + 1];
    endif;
  end;
  held_count := held_count - 1;
  clear_request(held[held_count]);
end;

procedure copy_value(var target : Data; var source : Data);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  endif;
end;

procedure close_edge();
begin
  undefine edge_port;
  undefine edge_has_drain;
end;

-- Reset state

ruleset d : Data do startstate "reset"
begin
  for i : Index do
    clear_request(held[i]);
  end;
  held_count := 0;
  for b : Bank do
    for s : SetIndex do
      data_array[b][s] := d;
      reference[b][s] := d;
    end;
  end;
  undefine load_return;
  undefine evict_return;
  undefine gather_return;
  load_return_count := 0;
  evict_return_count := 0;
  gather_return_count := 0;
  undefine load_expect;
  undefine evict_expect;
  undefine gather_expect;
  load_expect_count := 0;
  evict_expect_count := 0;
  gather_expect_count := 0;
  close_edge();
  sending_gather := false;
end; end;

-- LSU sends a request. With same_edge it is accepted at the edge of the
-- previous request, so its port must come later in the same-edge order.

function can_send(p : Port; same_edge : boolean) : boolean;
begin
  if occupancy(p) = DEPTH | held_count = MAX_PENDING then
    return false;
  endif;
  if same_edge then
    return EDGES & !isundefined(edge_port) & port_rank(edge_port) < port_rank(p);
  endif;
  return true;
end;

procedure accept(var r : Request; same_edge : boolean);
var position : Index;
begin
  position := held_count;
  if FAULT = FAULT_FILL_BEFORE_DRAIN & r.port = FILL & same_edge & edge_has_drain then
    -- fill ordered ahead of the drain of its edge
    for k : Index do
      if k < held_count & held[k].port = DRAIN then
        position := k;
      endif;
    end;
    for k := MAX_PENDING - 1 to 1 by -1 do
      if k > position & k <= held_count then
        held[k] := held[k - 1];
      endif;
    end;
  endif;
  held[position] := r;
  held_count := held_count + 1;

  if EDGES then
    if !same_edge then
      edge_has_drain := false;
    endif;
    edge_port := r.port;
    if r.port = DRAIN then
      edge_has_drain := true;
    endif;
  endif;
end;

ruleset same_edge : boolean; fill : boolean; b : Bank; s : SetIndex; d : Data do
  rule "send write"
    !sending_gather & can_send(fill ? FILL : DRAIN, same_edge)
  ==>
  var r : Request;
  begin
    clear_request(r);
    r.port := fill ? FILL : DRAIN;
    r.bank := b;
    r.set := s;
    r.data := d;
    reference[b][s] := d;
    accept(r, same_edge);
  end;
end;

ruleset same_edge : boolean; b : Bank; s : SetIndex do
  rule "send load"
    !sending_gather & can_send(LOAD, same_edge)
  ==>
  var r : Request;
  begin
    clear_request(r);
    r.port := LOAD;
    r.bank := b;
    r.set := s;
    load_expect[load_expect_count] := reference[b][s];
    load_expect_count := load_expect_count + 1;
    accept(r, same_edge);
  end;
end;

ruleset same_edge : boolean; s : SetIndex do
  rule "send eviction"
    !sending_gather & can_send(EVICT, same_edge)
  ==>
  var r : Request;
  begin
    clear_request(r);
    r.port := EVICT;
    r.set := s;
    for b : Bank do
      evict_expect[evict_expect_count][b] := reference[b][s];
    end;
    evict_expect_count := evict_expect_count + 1;
    accept(r, same_edge);
  end;
end;

-- A gather is sent in two steps, one for each element, and nothing else
-- happens between them.

ruleset same_edge : boolean; v : boolean; b : Bank; s : SetIndex do
  rule "send gather"
    !sending_gather & can_send(GATHER, same_edge)
  ==>
  var r : Request;
  begin
    clear_request(r);
    r.port := GATHER;
    if v then
      r.element[0].state := WAITING;
      r.element[0].bank := b;
      r.element[0].set := s;
      gather_expect[gather_expect_count][0] := reference[b][s];
    endif;
    gather_expect_count := gather_expect_count + 1;
    accept(r, same_edge);
    sending_gather := true;
  end;
end;

ruleset v : boolean; b : Bank; s : SetIndex do
  rule "send gather element 1"
    sending_gather
  ==>
  begin
    if v then
      alias x : held[held_count - 1].element[1] do
        x.state := WAITING;
        x.bank := b;
        x.set := s;
      endalias;
      gather_expect[gather_expect_count - 1][1] := reference[b][s];
    endif;
    sending_gather := false;
  end;
end;

-- Block performs a fill, drain, load or eviction

ruleset i : Index do
  rule "perform"
    !sending_gather & i < held_count & held[i].port != GATHER & can_perform(i)
  ==>
  begin
    alias r : held[i] do
      switch r.port
      case DRAIN, FILL:
        data_array[r.bank][r.set] := r.data;
      case LOAD:
        load_return[load_return_count] := data_array[r.bank][r.set] = load_expect[load_return_count];
        undefine load_expect[load_return_count];
        load_return_count := load_return_count + 1;
      case EVICT:
        evict_return[evict_return_count] := forall b : Bank do
          data_array[b][r.set] = evict_expect[evict_return_count][b]
        endforall;
        undefine evict_expect[evict_return_count];
        evict_return_count := evict_return_count + 1;
      endswitch;
    endalias;
    remove_request(i);
    close_edge();
  end;
end;

-- Block makes one pass of the oldest gather

function oldest_gather() : Count;
var found : Count;
begin
  found := held_count;
  for k : Index do
    if k < held_count & found = held_count then
      if held[k].port = GATHER then
        found := k;
      endif;
    endif;
  end;
  return found;
end;

function pass_serves(g : Index) : boolean;
begin
  return forall e : Element do held[g].element[e].state != WAITING endforall
    | exists e : Element do
        held[g].element[e].state = WAITING & !bank_blocked(g, held[g].element[e].bank)
      endexists;
end;

rule "gather pass"
  !sending_gather & oldest_gather() < held_count & gather_return_count < RETURN_DEPTH & pass_serves(oldest_gather())
==>
var
  g : Index;
  read_valid : array [Bank] of boolean;
  read_set : array [Bank] of SetIndex;
  serve : array [Element] of boolean;
  served : 0 .. 2;
begin
  g := oldest_gather();
  for b : Bank do
    read_valid[b] := false;
    if needs(g, b) & !bank_blocked(g, b) then
      for e := 1 to 0 by -1 do
        if held[g].element[e].state = WAITING & held[g].element[e].bank = b then
          read_valid[b] := true;
          read_set[b] := held[g].element[e].set;
        endif;
      end;
    endif;
  end;

  served := 0;
  for e : Element do
    serve[e] := false;
    if held[g].element[e].state = WAITING & served < GATHER_SLOTS then
      if read_valid[held[g].element[e].bank]
         & (held[g].element[e].set = read_set[held[g].element[e].bank] | FAULT = FAULT_MERGE_ANY_SET) then
        serve[e] := true;
        served := served + 1;
      endif;
    endif;
  end;

  -- show that merges, conflicts and waits occur
  cover "merge" GATHER_SLOTS < 2 | (serve[0] & serve[1] & held[g].element[0].bank = held[g].element[1].bank);
  cover "bank conflict" exists e : Element do
    held[g].element[e].state = WAITING & !serve[e] & read_valid[held[g].element[e].bank]
    & held[g].element[e].set != read_set[held[g].element[e].bank]
  endexists;
  cover "element waits for an older request" exists e : Element do
    held[g].element[e].state = WAITING & bank_blocked(g, held[g].element[e].bank)
  endexists;

  for e : Element do
    if serve[e] then
      alias x : held[g].element[e] do
        x.matches := data_array[x.bank][read_set[x.bank]] = gather_expect[gather_return_count][e];
        undefine gather_expect[gather_return_count][e];
        x.state := SERVED;
        undefine x.bank;
        undefine x.set;
      endalias;
    endif;
  end;

  if forall e : Element do held[g].element[e].state != WAITING endforall then
    gather_return[gather_return_count] := forall e : Element do
      held[g].element[e].state = ABSENT | held[g].element[e].matches
    endforall;
    gather_return_count := gather_return_count + 1;
    remove_request(g);
  endif;
  close_edge();
end;

-- Returns reach the LSU

rule "load return"
  !sending_gather & load_return_count > 0
==>
begin
  cover "load returns behind a younger write" exists i : Index do
    i < held_count & is_write(held[i].port)
  endexists;
  assert load_expect_count > 0 "unexpected load return";
  assert load_return[0] "load returned wrong data";
  for k : ReturnIndex do
    if k + 1 < load_return_count then
      load_return[k] := load_return[k + 1];
    endif;
  end;
  load_return_count := load_return_count - 1;
  undefine load_return[load_return_count];
  for k : ExpectIndex do
    if k + 1 < load_expect_count then
      copy_value(load_expect[k], load_expect[k + 1]);
    endif;
  end;
  load_expect_count := load_expect_count - 1;
  undefine load_expect[load_expect_count];
end;

rule "eviction return"
  !sending_gather & evict_return_count > 0
==>
begin
  assert evict_expect_count > 0 "unexpected eviction return";
  assert evict_return[0] "eviction returned wrong data";
  for k : ReturnIndex do
    if k + 1 < evict_return_count then
      evict_return[k] := evict_return[k + 1];
    endif;
  end;
  evict_return_count := evict_return_count - 1;
  undefine evict_return[evict_return_count];
  for k : ExpectIndex do
    if k + 1 < evict_expect_count then
      for b : Bank do
        copy_value(evict_expect[k][b], evict_expect[k + 1][b]);
      end;
    endif;
  end;
  evict_expect_count := evict_expect_count - 1;
  undefine evict_expect[evict_expect_count];
end;

rule "gather result"
  !sending_gather & gather_return_count > 0
==>
begin
  assert gather_expect_count > 0 "unexpected gather result";
  assert gather_return[0] "gather returned wrong data";
  for k : ReturnIndex do
    if k + 1 < gather_return_count then
      gather_return[k] := gather_return[k + 1];
    endif;
  end;
  gather_return_count := gather_return_count - 1;
  undefine gather_return[gather_return_count];
  for k : ExpectIndex do
    if k + 1 < gather_expect_count then
      for e : Element do
        copy_value(gather_expect[k][e], gather_expect[k + 1][e]);
      end;
    endif;
  end;
  gather_expect_count := gather_expect_count - 1;
  undefine gather_expect[gather_expect_count];
end;

-- Core reset drops every request and return in flight, and the array keeps
-- its contents. The LSU forgets its outstanding requests, and the writes it
-- sent that were dropped never reach the array.

rule "core reset"
  !sending_gather
==>
begin
  cover "reset with requests and returns in flight" held_count > 1 & load_return_count + evict_return_count + gather_return_count > 0;
  for i : Index do
    clear_request(held[i]);
  end;
  held_count := 0;
  if FAULT != FAULT_RESET_KEEPS_RETURNS then
    undefine load_return;
    undefine evict_return;
    undefine gather_return;
    load_return_count := 0;
    evict_return_count := 0;
    gather_return_count := 0;
  endif;
  undefine load_expect;
  undefine evict_expect;
  undefine gather_expect;
  load_expect_count := 0;
  evict_expect_count := 0;
  gather_expect_count := 0;
  reference := data_array;
  close_edge();
end;

cover "head blocked only by an older entry behind a head"
  exists i : Index do
    i < held_count & is_port_head(i) & held[i].port != GATHER & !can_perform(i)
    & forall b : Bank do !needs(i, b) | !exists j : Index do
        j < i & is_port_head(j) & needs(j, b) endexists endforall
  endexists;

-- The oldest request can always go ahead, or waits only for its return
-- port, which always drains.

invariant "oldest request can proceed"
  held_count = 0
  | (held[0].port = GATHER & (gather_return_count = RETURN_DEPTH | pass_serves(0)))
  | (held[0].port = LOAD & load_return_count = RETURN_DEPTH)
  | (held[0].port = EVICT & evict_return_count = RETURN_DEPTH)
  | (held[0].port != GATHER & can_perform(0));

invariant "no outstanding request is lost"
  load_expect_count <= occupancy(LOAD) + load_return_count
  & evict_expect_count <= occupancy(EVICT) + evict_return_count
  & gather_expect_count <= occupancy(GATHER) + gather_return_count;
