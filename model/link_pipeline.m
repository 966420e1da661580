-- Queue manager link memory pipeline, one rule firing per clock cycle

const
  NSLOT:  4;
  NCLASS: 2;
  NTAG:   4;

type
  Slot:   scalarset(NSLOT);
  Class:  0..NCLASS-1;
  ClassOrNone: 0..NCLASS;
  Tag:    0..NTAG-1;
  Count:  0..NSLOT;
  Age:    0..7;
  Owner:  enum { FREE, TAKEN, QUEUED, SENT };
  ReadKind: enum { DEQUEUE, ALLOCATE };

  Entry: record
    next: Slot;
    tag: Tag;
  end;

  Port: record
    valid: boolean;
    write: boolean;
    kind: ReadKind;
    class: Class;
    addr: Slot;
    data: Entry;
  end;

  ReadStage: record
    valid: boolean;
    kind: ReadKind;
    class: Class;
    data: Entry;
  end;

  ClassList: record
    empty: boolean;
    known: boolean;
    more: boolean;
    head: Slot;
    tail: Slot;
    head_tag: Tag;
    age: Age;
  end;

  Ghost: record
    n: Count;
    q: array [0..NSLOT-1] of Slot;
  end;

var
  -- link memory, port registers and read pipeline
  link: array [Slot] of Entry;
  port: Port;
  stage1: ReadStage;
  stage2: ReadStage;

  -- queue manager registers
  init_count: 0..NSLOT-1;
  init_done: boolean;
  lists: array [Class] of ClassList;
  free_empty: boolean;
  free_known: boolean;
  free_more: boolean;
  free_head: Slot;
  free_tail: Slot;
  free_age: Age;
  take_q: boolean;
  alloc_pending: boolean;

  -- Dequeues come a cell time apart in the RTL. We only keep them out of
  -- consecutive cycles, which still lets three reads be in flight.
  deq_last: boolean;

  -- enqueue and release requests held until accepted
  enq_valid: boolean;
  enq_slot: Slot;
  enq_tag: Tag;
  rel_valid: boolean;
  rel_slot: Slot;

  -- reference lists
  owner: array [Slot] of Owner;
  slot_tag: array [Slot] of Tag;
  ghost: array [Class] of Ghost;
  ghost_free: Ghost;

function class_of(t: Tag): Class;
begin
  return t / (NTAG / NCLASS);
end;

procedure ghost_push(var g: Ghost; s: Slot);
begin
  assert g.n < NSLOT "reference list overflow";
  g.q[g.n] := s;
  g.n := g.n + 1;
end;

procedure ghost_pop(var g: Ghost);
begin
  for i := 0 to NSLOT - 1 do
    if i + 1 < g.n then
      g.q[i] := g.q[i + 1];
    end;
  end;
  g.n := g.n - 1;
  undefine g.q[g.n];
end;

procedure clear_port(var p: Port);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_stage(var r: ReadStage);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_list(var l: ClassList);
begin
  undefine l;
  l.empty := true;
  l.known := false;
  l.age := 0;
end;

-- a returning read passes its entry straight from the wrapper register

function returning(c: Class): boolean;
begin
  return stage2.valid & stage2.kind = DEQUEUE & stage2.class = c;
end;

function head_valid(c: Class): boolean;
begin
  return lists[c].known | returning(c);
end;

function head_of(c: Class): Slot;
begin
  if returning(c) then
    return stage2.data.next;
  end;
  return lists[c].head;
end;

function head_tag_of(c: Class): Tag;
begin
  if returning(c) then
    return stage2.data.tag;
  end;
  return lists[c].head_tag;
end;

function more_of(c: Class): boolean;
begin
  if returning(c) then
    return stage2.data.next != lists[c].tail;
  end;
  return lists[c].more;
end;

function free_returning(): boolean;
begin
  return stage2.valid & stage2.kind = ALLOCATE;
end;

function free_valid(): boolean;
begin
  return free_known | free_returning();
end;

function free_head_of(): Slot;
begin
  if free_returning() then
    return stage2.data.next;
  end;
  return free_head;
end;

-- a write in the port registers reaches the macro at the next edge

function entry_next(s: Slot): Slot;
begin
  if port.valid & port.write & port.addr = s then
    return port.data.next;
  end;
  return link[s].next;
end;

function entry_tag(s: Slot): Tag;
begin
  if port.valid & port.write & port.addr = s then
    return port.data.tag;
  end;
  return link[s].tag;
end;

startstate "reset"
begin
  undefine link;
  clear_port(port);
  clear_stage(stage1);
  clear_stage(stage2);
  init_count := 0;
  init_done := false;
  for c: Class do
    clear_list(lists[c]);
    undefine ghost[c];
    ghost[c].n := 0;
  end;
  free_empty := true;
  free_known := false;
  free_more := false;
  undefine free_head;
  undefine free_tail;
  free_age := 0;
  take_q := false;
  alloc_pending := false;
  deq_last := false;
  enq_valid := false;
  undefine enq_slot;
  undefine enq_tag;
  rel_valid := false;
  undefine rel_slot;
  undefine slot_tag;
  undefine ghost_free;
  ghost_free.n := 0;
  for s: Slot do
    owner[s] := FREE;
    ghost_push(ghost_free, s);
  end;
end;

-- producers raise a request between clock edges and hold it until accepted

ruleset s: Slot; t: Tag do
  rule "raise enqueue"
    init_done & !enq_valid
    & (owner[s] = TAKEN | owner[s] = SENT)
    & !(rel_valid & rel_slot = s)
  ==>
  begin
    enq_valid := true;
    enq_slot := s;
    enq_tag := t;
  end;
end;

ruleset s: Slot do
  rule "raise release"
    init_done & !rel_valid & owner[s] = SENT
    & !(enq_valid & enq_slot = s)
  ==>
  begin
    rel_valid := true;
    rel_slot := s;
  end;
end;

-- one clock edge: deq_class NCLASS means no dequeue

ruleset deq_class: ClassOrNone; take: boolean do
  rule "clock"
    (init_done | (deq_class = NCLASS & !take))
    & (deq_class = NCLASS | (!deq_last & head_valid(deq_class)))
    & (!take | free_valid())
  ==>
  var
    c: Class;
    s: Slot;
    deq: boolean;
    deq_single: boolean;
    deq_read: boolean;
    take_read: boolean;
    alloc_wait: boolean;
    alloc_read: boolean;
    enq_accept: boolean;
    enq_class: Class;
    enq_to_empty: boolean;
    enq_write: boolean;
    rel_accept: boolean;
    rel_to_empty: boolean;
    rel_write: boolean;
    choices: 0..5;
    next_port: Port;
    next_stage1: ReadStage;
    ret_alloc: boolean;
    ret_next: Slot;
    list_wait: array [Class] of boolean;
    free_wait: boolean;
    old_free_head: Slot;
  begin
    -- heads as the transmitter and the lookup see them
    for k: Class do
      if head_valid(k) then
        assert ghost[k].n > 0 & head_of(k) = ghost[k].q[0] "head is not the list's head";
        assert head_tag_of(k) = slot_tag[ghost[k].q[0]] "head tag is not the head slot's tag";
      end;
      list_wait[k] := !lists[k].empty & !head_valid(k);
      if list_wait[k] then
        assert lists[k].age < 2 "dequeued head not known three cycles after the dequeue";
      end;
    end;
    if free_valid() then
      assert ghost_free.n > 0 & free_head_of() = ghost_free.q[0] "free head is not the free list's head";
    end;
    free_wait := init_done & !free_empty & !free_valid();
    if free_wait then
      assert free_age < 4 "free head unknown for more than four cycles after a take";
    end;
    ret_alloc := free_returning();
    if ret_alloc then
      ret_next := stage2.data.next;
    end;

    -- dequeue, never refused
    deq := deq_class != NCLASS;
    deq_single := false;
    if deq then
      c := deq_class;
      deq_single := !more_of(c);
    end;
    deq_read := deq & !deq_single;

    -- allocation read from the registered take, ahead of enqueue and release
    take_read := take_q & free_more;
    alloc_wait := take_read | alloc_pending;
    alloc_read := alloc_wait & !deq_read;

    -- enqueue
    enq_accept := init_done & enq_valid & !deq_read & !alloc_wait;
    enq_write := false;
    if enq_accept then
      enq_class := class_of(enq_tag);
      enq_to_empty := lists[enq_class].empty | (deq & deq_single & deq_class = enq_class);
      enq_write := !enq_to_empty;
    end;

    -- release
    rel_accept := init_done & rel_valid & !deq_read & !alloc_wait & !enq_write;
    rel_write := false;
    if rel_accept then
      rel_to_empty := free_empty | (take_q & !free_more);
      rel_write := !rel_to_empty;
    end;

    -- operation for the port registers
    clear_port(next_port);
    choices := 0;
    if !init_done then
      next_port.valid := true;
      next_port.write := true;
      next_port.addr := ghost_free.q[init_count];
      next_port.data.next := ghost_free.q[(init_count + 1) % NSLOT];
      choices := choices + 1;
    end;
    if deq_read then
      next_port.valid := true;
      next_port.write := false;
      next_port.kind := DEQUEUE;
      next_port.class := c;
      next_port.addr := head_of(c);
      choices := choices + 1;
    end;
    if alloc_read then
      next_port.valid := true;
      next_port.write := false;
      next_port.kind := ALLOCATE;
      next_port.addr := free_head;
      choices := choices + 1;
    end;
    if enq_write then
      next_port.valid := true;
      next_port.write := true;
      next_port.addr := lists[enq_class].tail;
      next_port.data.next := enq_slot;
      next_port.data.tag := enq_tag;
      choices := choices + 1;
    end;
    if rel_write then
      next_port.valid := true;
      next_port.write := true;
      next_port.addr := free_tail;
      next_port.data.next := rel_slot;
      choices := choices + 1;
    end;
    assert choices <= 1 "two operations chosen for the link memory in one cycle";

    -- the macro performs last cycle's operation, and a read entry is used once
    clear_stage(next_stage1);
    if port.valid then
      if port.write then
        link[port.addr] := port.data;
      else
        next_stage1.valid := true;
        next_stage1.kind := port.kind;
        next_stage1.data.next := link[port.addr].next;
        if port.kind = DEQUEUE then
          next_stage1.class := port.class;
          next_stage1.data.tag := link[port.addr].tag;
        end;
        undefine link[port.addr];
      end;
    end;

    -- reference lists
    if deq then
      s := head_of(c);
      ghost_pop(ghost[c]);
      owner[s] := SENT;
      if deq_single then
        undefine link[s];
      end;
    end;
    if take then
      s := free_head_of();
      ghost_pop(ghost_free);
      owner[s] := TAKEN;
      undefine slot_tag[s];
    end;
    if enq_accept then
      ghost_push(ghost[enq_class], enq_slot);
      owner[enq_slot] := QUEUED;
      slot_tag[enq_slot] := enq_tag;
    end;
    if rel_accept then
      ghost_push(ghost_free, rel_slot);
      owner[rel_slot] := FREE;
    end;

    -- class lists
    for k: Class do
      if enq_accept & enq_class = k then
        if enq_to_empty then
          lists[k].empty := false;
          lists[k].known := true;
          lists[k].more := false;
          lists[k].head := enq_slot;
          lists[k].head_tag := enq_tag;
        else
          lists[k].more := true;
          if returning(k) then
            lists[k].known := true;
            lists[k].head := stage2.data.next;
            lists[k].head_tag := stage2.data.tag;
          end;
        end;
        lists[k].tail := enq_slot;
      elsif deq & deq_class = k then
        lists[k].empty := deq_single;
        lists[k].known := false;
        lists[k].more := false;
      elsif returning(k) then
        lists[k].known := true;
        lists[k].more := stage2.data.next != lists[k].tail;
        lists[k].head := stage2.data.next;
        lists[k].head_tag := stage2.data.tag;
      end;
      if list_wait[k] then
        lists[k].age := lists[k].age + 1;
      else
        lists[k].age := 0;
      end;
      if lists[k].empty then
        undefine lists[k].tail;
      end;
      if !lists[k].known then
        undefine lists[k].head;
        undefine lists[k].head_tag;
        undefine lists[k].more;
      end;
    end;

    -- free list
    if take_q then
      old_free_head := free_head;
    end;
    if !init_done then
      free_more := true;
      free_empty := init_count != NSLOT - 1;
      free_known := init_count = NSLOT - 1;
      free_head := ghost_free.q[0];
      free_tail := ghost_free.q[NSLOT - 1];
    else
      if rel_accept then
        free_more := !rel_to_empty;
      elsif take_q then
        free_more := false;
      elsif ret_alloc then
        free_more := ret_next != free_tail;
      end;

      if rel_accept & rel_to_empty then
        free_empty := false;
        free_known := true;
      elsif take_q then
        free_empty := !take_read;
        free_known := false;
      elsif take then
        free_known := false;
      elsif ret_alloc then
        free_known := true;
      end;

      if rel_accept & rel_to_empty then
        free_head := rel_slot;
      elsif ret_alloc then
        free_head := ret_next;
      end;
      if rel_accept then
        free_tail := rel_slot;
      end;
    end;
    if take_q & !take_read then
      undefine link[old_free_head];
    end;
    alloc_pending := alloc_wait & deq_read;
    take_q := take;
    if free_wait then
      free_age := free_age + 1;
    else
      free_age := 0;
    end;
    if free_empty then
      undefine free_head;
      undefine free_tail;
    elsif !free_known & !take_q then
      undefine free_more;
      if !alloc_pending then
        undefine free_head;
      end;
    end;

    -- free list build, one write a cycle
    if !init_done then
      if init_count = NSLOT - 1 then
        init_done := true;
        undefine init_count;
      else
        init_count := init_count + 1;
      end;
    end;

    -- producers see their ready
    if enq_accept then
      enq_valid := false;
      undefine enq_slot;
      undefine enq_tag;
    end;
    if rel_accept then
      rel_valid := false;
      undefine rel_slot;
    end;

    deq_last := deq;
    port := next_port;
    stage2 := stage1;
    stage1 := next_stage1;
  end;
end;

-- the registers agree with the reference lists, and the link memory chains them

invariant "class lists"
  forall c: Class do
    (lists[c].empty = (ghost[c].n = 0))
    & (!lists[c].empty ->
        lists[c].tail = ghost[c].q[ghost[c].n - 1]
        & (lists[c].known ->
            lists[c].head = ghost[c].q[0]
            & lists[c].head_tag = slot_tag[ghost[c].q[0]]
            & lists[c].more = (ghost[c].n > 1))
        & forall i: 1..NSLOT-1 do
            i < ghost[c].n ->
              entry_next(ghost[c].q[i - 1]) = ghost[c].q[i]
              & entry_tag(ghost[c].q[i - 1]) = slot_tag[ghost[c].q[i]]
          endforall)
  endforall;

invariant "free list"
  init_done ->
    (take_q ->
        !free_empty
        & free_more = (ghost_free.n > 0)
        & (ghost_free.n > 0 -> entry_next(free_head) = ghost_free.q[0]))
    & (!take_q -> free_empty = (ghost_free.n = 0))
    & (alloc_pending -> entry_next(free_head) = ghost_free.q[0])
    & (ghost_free.n > 0 ->
        free_tail = ghost_free.q[ghost_free.n - 1]
        & (free_known -> free_head = ghost_free.q[0] & free_more = (ghost_free.n > 1))
        & forall i: 1..NSLOT-1 do
            i < ghost_free.n -> entry_next(ghost_free.q[i - 1]) = ghost_free.q[i]
          endforall);

invariant "slot ownership"
  init_done ->
    forall s: Slot do
      (owner[s] = FREE) =
        (exists i: 0..NSLOT-1 do i < ghost_free.n & ghost_free.q[i] = s endexists)
      & (owner[s] = QUEUED) =
        (exists c: Class do exists i: 0..NSLOT-1 do i < ghost[c].n & ghost[c].q[i] = s endexists endexists)
    endforall;

-- every queued slot can be sent and released again
liveness "every cell leaves"
  ghost_free.n = NSLOT;
