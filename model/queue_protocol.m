-- Queue manager, recycling buffer and fabric request protocol, one message at a time

const
  NSLOT:  3;
  NCLASS: 2;
  RDEPTH: 1;
  NCOPY:  2;

  -- the dequeue leaves from the registered grant, and the link memory read
  -- gives the class's next head three cycles later
  DEQ_DELAY: 1;
  HEAD_LATENCY: 3;
  REQ_CYCLE: 17;

type
  Slot:   scalarset(NSLOT);
  Class:  0..NCLASS-1;
  Copy:   0..NCOPY-1;
  Sent:   0..NCOPY;
  Count:  0..NSLOT;
  RecCount: 0..RDEPTH;
  Conn:   enum { UNI0, UNI1, MULTI };
  Phase:  enum { PRE, W10, W11, W12, W13, POST };
  Cycle:  0..REQ_CYCLE + DEQ_DELAY + HEAD_LATENCY;

  SlotQueue: record
    n: Count;
    q: array [0..NSLOT-1] of Slot;
  end;

  RecEntry: record
    slot: Slot;
    copy: Copy;
  end;

  Cell: record
    conn: Conn;
    copy: Copy;
    class: Class;
    port: boolean;
    sent: Sent;
  end;

var
  -- free list and class lists
  free_list: SlotQueue;
  lists: array [Class] of SlotQueue;

  -- lookup holds a slot while the cell is written
  fill_valid: boolean;
  fill_slot: Slot;

  -- arrival offered to the enqueue port
  arr_valid: boolean;
  arr_slot: Slot;

  -- recycling buffer
  rec_n: RecCount;
  rec: array [0..RDEPTH-1] of RecEntry;

  -- word 0 of each slot and the order record
  cells: array [Slot] of Cell;
  before: array [Slot] of array [Slot] of boolean;
  mc_count: Count;

  -- transmitter
  phase: Phase;
  start_class: Class;
  req_valid: boolean;
  req_class: Class;
  req_slot: Slot;
  req_port: boolean;
  granted: boolean;
  head_wait: boolean;
  wait_class: Class;
  head_due: Cycle;
  cell_valid: boolean;
  cell_old: boolean;
  cell_slot: Slot;
  ret_valid: boolean;
  ret_slot: Slot;

-- queue helpers

procedure push(var sq: SlotQueue; s: Slot);
begin
  assert sq.n < NSLOT "queue overflow";
  sq.q[sq.n] := s;
  sq.n := sq.n + 1;
end;

procedure pop(var sq: SlotQueue);
begin
  assert sq.n > 0 "pop of an empty queue";
  for i := 0 to NSLOT - 1 do
    if i + 1 < sq.n then
      sq.q[i] := sq.q[i + 1];
    end;
  end;
  sq.n := sq.n - 1;
  undefine sq.q[sq.n];
end;

-- copy list of the multicast connection: copy 0 to class 1, copy 1 to class 0

function copy_class(k: Copy): Class;
begin
  if k = 0 then
    return NCLASS - 1;
  else
    return 0;
  end;
end;

function conn_class(c: Conn): Class;
begin
  if c = UNI0 then
    return 0;
  else
    return NCLASS - 1;
  end;
end;

function occupied(s: Slot): boolean;
begin
  return !isundefined(cells[s].conn);
end;

procedure release_cell(s: Slot);
begin
  undefine cells[s];
  for t: Slot do
    before[s][t] := false;
    before[t][s] := false;
  end;
end;

-- class rule: search upwards from the start class, wrapping

function pick_class(): Class;
var c: Class;
begin
  c := start_class;
  for i := 0 to NCLASS - 1 do
    if lists[c].n > 0 then
      return c;
    end;
    c := (c + 1) % NCLASS;
  end;
  return start_class;
end;

function any_queued(): boolean;
begin
  for c: Class do
    if lists[c].n > 0 then
      return true;
    end;
  end;
  return false;
end;

-- head_valid as the transmitter sees it in cycle 17

function head_known(c: Class): boolean;
begin
  return lists[c].n > 0 & !(head_wait & wait_class = c & head_due > REQ_CYCLE);
end;

function any_known(): boolean;
begin
  for c: Class do
    if head_known(c) then
      return true;
    end;
  end;
  return false;
end;

function pick_known(): Class;
var c: Class;
begin
  c := start_class;
  for i := 0 to NCLASS - 1 do
    if head_known(c) then
      return c;
    end;
    c := (c + 1) % NCLASS;
  end;
  return start_class;
end;

function window_cycle(p: Phase): Cycle;
begin
  switch p
    case W10: return 10;
    case W11: return 11;
    case W12: return 12;
    case W13: return 13;
  end;
  error "grant outside the window";
end;

function in_window(p: Phase): boolean;
begin
  return p = W10 | p = W11 | p = W12 | p = W13;
end;

startstate "reset"
begin
  undefine free_list;
  free_list.n := 0;
  for s: Slot do
    push(free_list, s);
  end;
  for c: Class do
    undefine lists[c];
    lists[c].n := 0;
  end;
  fill_valid := false;
  undefine fill_slot;
  arr_valid := false;
  undefine arr_slot;
  rec_n := 0;
  undefine rec;
  undefine cells;
  for s: Slot do
    for t: Slot do
      before[s][t] := false;
    end;
  end;
  mc_count := 0;
  phase := POST;
  start_class := 0;
  req_valid := false;
  undefine req_class;
  undefine req_slot;
  undefine req_port;
  granted := false;
  head_wait := false;
  undefine wait_class;
  undefine head_due;
  cell_valid := false;
  cell_old := false;
  undefine cell_slot;
  ret_valid := false;
  undefine ret_slot;
end;

-- lookup side

rule "allocate"
  !fill_valid & free_list.n > 0
==>
begin
  fill_slot := free_list.q[0];
  fill_valid := true;
  pop(free_list);
end;

ruleset c: Conn; p: boolean do
  rule "arrival"
    fill_valid & !arr_valid
  ==>
  begin
    assert !occupied(fill_slot) "allocated slot still holds a cell";
    for t: Slot do
      if occupied(t) & cells[t].conn = c then
        before[t][fill_slot] := true;
      end;
    end;
    cells[fill_slot].conn := c;
    cells[fill_slot].copy := 0;
    cells[fill_slot].port := p;
    cells[fill_slot].sent := 0;
    if c = MULTI then
      cells[fill_slot].class := copy_class(0);
      mc_count := mc_count + 1;
    else
      cells[fill_slot].class := conn_class(c);
    end;
    arr_valid := true;
    arr_slot := fill_slot;
    fill_valid := false;
    undefine fill_slot;
  end;
end;

-- enqueue port, recycled copies first

rule "enqueue recycled copy"
  rec_n > 0
==>
var s: Slot; k: Copy;
begin
  s := rec[0].slot;
  k := rec[0].copy;
  assert occupied(s) & cells[s].conn = MULTI "recycled slot holds no multicast cell";
  assert cells[s].sent = k "copy recycled out of order";
  cells[s].copy := k;
  cells[s].class := copy_class(k);
  push(lists[copy_class(k)], s);
  for i := 0 to RDEPTH - 1 do
    if i + 1 < rec_n then
      rec[i] := rec[i + 1];
    end;
  end;
  rec_n := rec_n - 1;
  undefine rec[rec_n];
end;

rule "enqueue arrival"
  arr_valid & rec_n = 0
==>
begin
  push(lists[cells[arr_slot].class], arr_slot);
  arr_valid := false;
  undefine arr_slot;
end;

-- transmitter: the cell time runs PRE (cycles 1 to 9), W10 to W13, POST (14 to 17, 0)

rule "cycle 0"
  phase = POST
==>
var c: Class;
begin
  if cell_valid then
    cell_old := true;
  end;
  if rec_n < RDEPTH & !ret_valid then
    assert (any_known() = any_queued()) & (any_queued() -> pick_known() = pick_class())
      "request misses a queued head";
    if any_known() then
      c := pick_known();
      req_valid := true;
      req_class := c;
      req_slot := lists[c].q[0];
      req_port := cells[req_slot].port;
      assert cells[req_slot].class = c "head is in the wrong class";
    end;
  end;
  granted := false;
  head_wait := false;
  undefine wait_class;
  undefine head_due;
  phase := PRE;
end;

rule "cycle 10"
  phase = PRE & !(cell_valid & cell_old & !ret_valid)
==>
begin
  phase := W10;
end;

rule "next window cycle"
  phase = W10 | phase = W11 | phase = W12
==>
begin
  switch phase
    case W10: phase := W11;
    case W11: phase := W12;
    case W12: phase := W13;
  end;
end;

rule "cycle 14"
  phase = W13
==>
begin
  if req_valid then
    start_class := (req_class + 1) % NCLASS;
    req_valid := false;
    undefine req_class;
    undefine req_slot;
    undefine req_port;
  end;
  phase := POST;
end;

-- reads done: the cell's slot and metadata move to the return register

rule "last read"
  cell_valid & cell_old & !ret_valid
==>
begin
  ret_valid := true;
  ret_slot := cell_slot;
  cell_valid := false;
  cell_old := false;
  undefine cell_slot;
end;

rule "grant"
  true
==>
var s: Slot;
begin
  if in_window(phase) & req_valid & !granted then
    assert !cell_valid "grant while the cell registers are busy";
    assert lists[req_class].n > 0 "grant for an empty class";
    s := lists[req_class].q[0];
    assert s = req_slot "dequeued slot is not the requested one";
    assert cells[s].class = req_class & cells[s].port = req_port "request tag differs from the cell";
    assert cells[s].sent = cells[s].copy "copy sent twice or skipped";
    for t: Slot do
      if before[t][s] then
        assert cells[t].sent > cells[s].copy "cell overtaken within its connection";
      end;
    end;
    pop(lists[req_class]);
    if lists[req_class].n > 0 then
      head_wait := true;
      wait_class := req_class;
      head_due := window_cycle(phase) + DEQ_DELAY + HEAD_LATENCY;
    end;
    cells[s].sent := cells[s].sent + 1;
    cell_valid := true;
    cell_old := false;
    cell_slot := s;
    granted := true;
    start_class := 0;
    req_valid := false;
    undefine req_class;
    undefine req_slot;
    undefine req_port;
  end;
end;

-- return after the last word

rule "release"
  ret_valid & (cells[ret_slot].conn != MULTI | cells[ret_slot].copy = NCOPY - 1)
==>
begin
  if cells[ret_slot].conn = MULTI then
    assert mc_count > 0 "multicast count underflow";
    mc_count := mc_count - 1;
  end;
  release_cell(ret_slot);
  push(free_list, ret_slot);
  ret_valid := false;
  undefine ret_slot;
end;

rule "recycle"
  ret_valid & cells[ret_slot].conn = MULTI & cells[ret_slot].copy < NCOPY - 1 & rec_n < RDEPTH
==>
begin
  rec[rec_n].slot := ret_slot;
  rec[rec_n].copy := cells[ret_slot].copy + 1;
  rec_n := rec_n + 1;
  ret_valid := false;
  undefine ret_slot;
end;

-- every slot in exactly one place

function places(s: Slot): 0..4 * NSLOT;
var n: 0..4 * NSLOT;
begin
  n := 0;
  for i := 0 to NSLOT - 1 do
    if i < free_list.n & free_list.q[i] = s then
      n := n + 1;
    end;
    for c: Class do
      if i < lists[c].n & lists[c].q[i] = s then
        n := n + 1;
      end;
    end;
  end;
  for i := 0 to RDEPTH - 1 do
    if i < rec_n & rec[i].slot = s then
      n := n + 1;
    end;
  end;
  if fill_valid & fill_slot = s then
    n := n + 1;
  end;
  if arr_valid & arr_slot = s then
    n := n + 1;
  end;
  if cell_valid & cell_slot = s then
    n := n + 1;
  end;
  if ret_valid & ret_slot = s then
    n := n + 1;
  end;
  return n;
end;

function multicast_slots(): Count;
var n: Count;
begin
  n := 0;
  for s: Slot do
    if occupied(s) & cells[s].conn = MULTI then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "slot ownership"
  forall s: Slot do
    places(s) = 1
  endforall;

invariant "free slots hold no cell"
  forall i: 0..NSLOT-1 do
    i < free_list.n -> !occupied(free_list.q[i])
  endforall;

invariant "multicast count"
  mc_count = multicast_slots();

-- with a fabric that grants eventually, every cell leaves
liveness "every cell leaves"
  free_list.n = NSLOT;
