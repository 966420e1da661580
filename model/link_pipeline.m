-- Queue manager link memory pipeline, one rule firing per clock cycle

const
  NSLOT:  4;
  NCLASS: 2;
  NTAG:   4;
  NONE:   NSLOT;

type
  Slot:   0..NSLOT-1;
  SlotOrNone: 0..NSLOT;
  Class:  0..NCLASS-1;
  ClassOrNone: 0..NCLASS;
  Tag:    0..NTAG-1;
  Count:  0..NSLOT;
  Age:    0..3;
  Owner:  enum { FREE, TAKEN, QUEUED, SENT };
  ReadKind: enum { DEQUEUE, ALLOCATE };

  Entry: record
    next: Slot;
    tag: Tag;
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
  -- link memory and its read pipeline
  link: array [Slot] of Entry;
  stage1: ReadStage;
  stage2: ReadStage;

  -- queue manager registers
  init_count: 0..NSLOT;
  init_done: boolean;
  lists: array [Class] of ClassList;
  free_empty: boolean;
  free_known: boolean;
  free_head: Slot;
  free_tail: Slot;
  alloc_pending: boolean;
  alloc_slot: Slot;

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

startstate "reset"
begin
  undefine link;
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
  undefine free_head;
  undefine free_tail;
  alloc_pending := false;
  undefine alloc_slot;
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

-- free list build, one write per cycle

rule "init write"
  !init_done
==>
begin
  link[init_count].next := (init_count + 1) % NSLOT;
  link[init_count].tag := 0;
  if init_count = NSLOT - 1 then
    init_done := true;
    free_empty := false;
    free_known := true;
    free_head := 0;
    free_tail := NSLOT - 1;
  else
    init_count := init_count + 1;
  end;
end;

-- producers raise a request between clock edges and hold it until accepted

ruleset s: Slot; t: Tag do
  rule "raise enqueue"
    init_done & !enq_valid & owner[s] = TAKEN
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
  ==>
  begin
    rel_valid := true;
    rel_slot := s;
  end;
end;

-- one clock edge: deq_class NCLASS means no dequeue

ruleset deq_class: ClassOrNone; take: boolean do
  rule "clock"
    init_done
    & (deq_class = NCLASS | (lists[deq_class].known & !lists[deq_class].empty))
    & (!take | (free_known & !free_empty))
  ==>
  var
    port_busy: boolean;
    next1: ReadStage;
    c: Class;
    s: Slot;
    enq_accept: boolean;
    rel_accept: boolean;
    take_read: boolean;
    accesses: 0..4;
  begin
    port_busy := false;
    accesses := 0;
    clear_stage(next1);

    -- read data from the wrapper register lands in the head registers
    if stage2.valid then
      if stage2.kind = DEQUEUE then
        c := stage2.class;
        assert ghost[c].n > 0 "dequeue read returned for an empty list";
        assert stage2.data.next = ghost[c].q[0] "wrong next head after a dequeue";
        assert stage2.data.tag = slot_tag[ghost[c].q[0]] "wrong head tag after a dequeue";
      else
        assert ghost_free.n > 0 "allocation read returned for an empty free list";
        assert stage2.data.next = ghost_free.q[0] "wrong next free head";
      end;
    end;

    -- dequeue
    if deq_class != NCLASS then
      c := deq_class;
      s := lists[c].head;
      assert s = ghost[c].q[0] "dequeued slot is not the head";
      assert lists[c].head_tag = slot_tag[s] "head tag is not the head slot's tag";
      ghost_pop(ghost[c]);
      owner[s] := SENT;
      if s = lists[c].tail then
        clear_list(lists[c]);
      else
        next1.valid := true;
        next1.kind := DEQUEUE;
        next1.class := c;
        next1.data := link[s];
        port_busy := true;
        accesses := accesses + 1;
        lists[c].known := false;
        undefine lists[c].head;
        undefine lists[c].head_tag;
      end;
      undefine link[s];
    end;

    -- allocation read left over from an earlier cycle goes ahead of enqueue and release
    if alloc_pending & !port_busy then
      next1.valid := true;
      next1.kind := ALLOCATE;
      undefine next1.class;
      next1.data.next := link[alloc_slot].next;
      undefine next1.data.tag;
      undefine link[alloc_slot];
      alloc_pending := false;
      undefine alloc_slot;
      port_busy := true;
      accesses := accesses + 1;
    end;

    -- enqueue
    enq_accept := enq_valid & !port_busy & !alloc_pending;
    if enq_accept then
      c := class_of(enq_tag);
      s := enq_slot;
      ghost_push(ghost[c], s);
      owner[s] := QUEUED;
      slot_tag[s] := enq_tag;
      if lists[c].empty then
        lists[c].empty := false;
        lists[c].known := true;
        lists[c].head := s;
        lists[c].tail := s;
        lists[c].head_tag := enq_tag;
        lists[c].age := 0;
      else
        link[lists[c].tail].next := s;
        link[lists[c].tail].tag := enq_tag;
        lists[c].tail := s;
        port_busy := true;
        accesses := accesses + 1;
      end;
      enq_valid := false;
      undefine enq_slot;
      undefine enq_tag;
    end;

    -- allocation is never refused, its read waits for the port
    take_read := false;
    if take then
      s := free_head;
      assert s = ghost_free.q[0] "taken slot is not the free head";
      ghost_pop(ghost_free);
      owner[s] := TAKEN;
      undefine slot_tag[s];
      if s = free_tail then
        free_empty := true;
        free_known := false;
        undefine free_head;
        undefine free_tail;
        undefine link[s];
      else
        take_read := true;
        alloc_slot := s;
        free_known := false;
        undefine free_head;
      end;
    end;

    -- release
    rel_accept := rel_valid & !port_busy & !alloc_pending;
    if rel_accept then
      s := rel_slot;
      ghost_push(ghost_free, s);
      owner[s] := FREE;
      if free_empty then
        free_empty := false;
        free_known := true;
        free_head := s;
        free_tail := s;
      else
        link[free_tail].next := s;
        undefine link[free_tail].tag;
        free_tail := s;
        port_busy := true;
        accesses := accesses + 1;
      end;
      rel_valid := false;
      undefine rel_slot;
    end;

    -- allocation read in the cycle of the take if the port is still free
    if take_read then
      if port_busy then
        alloc_pending := true;
      else
        next1.valid := true;
        next1.kind := ALLOCATE;
        undefine next1.class;
        next1.data.next := link[alloc_slot].next;
        undefine next1.data.tag;
        undefine link[alloc_slot];
        undefine alloc_slot;
        port_busy := true;
        accesses := accesses + 1;
      end;
    end;

    assert accesses <= 1 "two accesses to the link memory in one cycle";

    -- head registers load from the returning read
    if stage2.valid then
      if stage2.kind = DEQUEUE then
        c := stage2.class;
        lists[c].known := true;
        lists[c].head := stage2.data.next;
        lists[c].head_tag := stage2.data.tag;
        lists[c].age := 0;
      else
        free_known := true;
        free_head := stage2.data.next;
      end;
    end;

    -- a dequeued head must be known again two cycles after its read
    for k: Class do
      if !lists[k].empty & !lists[k].known then
        assert lists[k].age < 2 "head unknown for more than two cycles after a dequeue";
        lists[k].age := lists[k].age + 1;
      end;
    end;

    stage2 := stage1;
    stage1 := next1;
  end;
end;

-- the registers agree with the reference lists, and the link memory chains them

invariant "class lists"
  forall c: Class do
    (lists[c].empty = (ghost[c].n = 0))
    & (!lists[c].empty ->
        lists[c].tail = ghost[c].q[ghost[c].n - 1]
        & (lists[c].known -> lists[c].head = ghost[c].q[0] & lists[c].head_tag = slot_tag[ghost[c].q[0]])
        & forall i: 1..NSLOT-1 do
            i < ghost[c].n ->
              link[ghost[c].q[i - 1]].next = ghost[c].q[i]
              & link[ghost[c].q[i - 1]].tag = slot_tag[ghost[c].q[i]]
          endforall)
  endforall;

invariant "free list"
  init_done ->
    (free_empty = (ghost_free.n = 0))
    & (!free_empty ->
        free_tail = ghost_free.q[ghost_free.n - 1]
        & (free_known -> free_head = ghost_free.q[0])
        & forall i: 1..NSLOT-1 do
            i < ghost_free.n -> link[ghost_free.q[i - 1]].next = ghost_free.q[i]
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
