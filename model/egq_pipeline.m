-- Hazelwood-EGQ issue pipeline model

const
  ENTRIES: 3;
  FIFO_DEPTH: 2;
  SLOTS: 3;
  CREDIT_CAP: 2;

type
  entry_t: scalarset(ENTRIES);
  id_t: scalarset(2);
  vc_t: 0..1;
  kind_t: enum { POSTED, NONPOSTED, COMPLETION };
  state_t: enum { FREE, VALID, ISSUED };
  need_t: 1..2;
  held_t: 0..2;
  count_t: 0..ENTRIES;
  credit_t: 0..CREDIT_CAP;
  slot_t: 0..SLOTS-1;
  fifo_t: 0..FIFO_DEPTH-1;
  fill_t: 0..FIFO_DEPTH;

  -- write needing 1 or 2 credits, read with or without IDO, completion
  -- plain, with RO or with IDO
  variant_t: enum { WRITE, LONG_WRITE, READ, READ_IDO, COMPLETION_PLAIN,
                    COMPLETION_RO, COMPLETION_IDO };

  entry_rec_t: record
    state: state_t;
    vc: vc_t;
    kind: kind_t;
    id: id_t;
    need: need_t;
    age: array[entry_t] of boolean;
    dep: array[entry_t] of boolean;
    ready: boolean;
    almost: boolean;
    blocker: entry_t;
    must_wait: array[entry_t] of boolean;
    expected: boolean;
  end;

  queue_rec_t: record
    credit: credit_t;
    head_fits: boolean;
    next_fits: boolean;
    count: count_t;
    head_need: held_t;
    next_need: held_t;
    third_need: held_t;
  end;

var
  entry: array[entry_t] of entry_rec_t;
  queue: array[vc_t] of array[kind_t] of queue_rec_t;
  picked: boolean;
  pick: entry_t;
  pointer: slot_t;
  last_kind: array[vc_t] of kind_t;
  fifo: array[fifo_t] of entry_t;
  fill: fill_t;
  quiet: 1..3;

function variant_kind(x: variant_t): kind_t;
begin
  switch x
    case WRITE, LONG_WRITE: return POSTED;
    case READ, READ_IDO: return NONPOSTED;
  else
    return COMPLETION;
  end;
end;

function variant_ido(x: variant_t): boolean;
begin
  return x = READ_IDO | x = COMPLETION_IDO;
end;

-- WRR table: VC 0 has two slots, VC 1 one
function slot_vc(s: slot_t): vc_t;
begin
  return s = 1 ? 1 : 0;
end;

function next_kind(k: kind_t): kind_t;
begin
  switch k
    case POSTED: return NONPOSTED;
    case NONPOSTED: return COMPLETION;
  else
    return POSTED;
  end;
end;

-- reference: may a new TLP pass an earlier entry, by the ordering table of
-- the interface specification
function may_pass(earlier: entry_t; v: vc_t; x: variant_t; id: id_t): boolean;
begin
  if v != entry[earlier].vc then
    return true;
  end;
  if entry[earlier].kind = POSTED then
    switch x
      case WRITE, LONG_WRITE: return false;
      case COMPLETION_RO: return true;
      case READ_IDO, COMPLETION_IDO: return id != entry[earlier].id;
    else
      return false;
    end;
  end;
  return variant_kind(x) != entry[earlier].kind;
end;

-- dependency row bit of the design: a new non-posted request or completion
-- waits for a posted entry of its VC unless RO or IDO exempts it
function depends(j: entry_t; v: vc_t; x: variant_t; id: id_t): boolean;
begin
  if entry[j].vc != v | entry[j].kind != POSTED | variant_kind(x) = POSTED then
    return false;
  end;
  if x = COMPLETION_RO then
    return false;
  end;
  if variant_ido(x) then
    return id = entry[j].id;
  end;
  return true;
end;

function queue_busy(v: vc_t; k: kind_t): boolean;
begin
  return exists i: entry_t do entry[i].state = VALID & entry[i].vc = v & entry[i].kind = k end;
end;

function in_queue(i: entry_t; v: vc_t; k: kind_t): boolean;
begin
  return entry[i].state = VALID & entry[i].vc = v & entry[i].kind = k;
end;

-- age matrix scan for the need invariant: a head has no older entry, a
-- second entry only heads, a third entry only heads and second entries
function scan_head(i: entry_t): boolean;
begin
  return entry[i].state = VALID & forall j: entry_t do !entry[i].age[j] end;
end;

function scan_second(i: entry_t): boolean;
begin
  return entry[i].state = VALID
         & (exists j: entry_t do entry[i].age[j] end)
         & forall j: entry_t do entry[i].age[j] -> scan_head(j) end;
end;

function scan_third(i: entry_t): boolean;
begin
  return entry[i].state = VALID
         & (exists j: entry_t do entry[i].age[j] & !scan_head(j) end)
         & forall j: entry_t do entry[i].age[j] -> scan_head(j) | scan_second(j) end;
end;

-- did the queue issue in the previous cycle
function popped(v: vc_t; k: kind_t): boolean;
begin
  return picked & entry[pick].vc = v & entry[pick].kind = k;
end;

-- reference: an entry's place in its queue, counted from the entries it
-- must wait for and kept apart from the age matrix
function rank(i: entry_t): count_t;
var r: count_t;
begin
  r := 0;
  for j: entry_t do
    if entry[i].must_wait[j] & entry[j].vc = entry[i].vc & entry[j].kind = entry[i].kind then
      r := r + 1;
    end;
  end;
  return r;
end;

startstate
begin
  for i: entry_t do
    undefine entry[i];
    entry[i].state := FREE;
    entry[i].ready := false;
    entry[i].almost := false;
    entry[i].expected := false;
  end;
  for v: vc_t do
    for k: kind_t do
      undefine queue[v][k].credit;
      queue[v][k].head_fits := false;
      queue[v][k].next_fits := false;
      queue[v][k].count := 0;
      queue[v][k].head_need := 0;
      queue[v][k].next_need := 0;
      queue[v][k].third_need := 0;
    end;
  end;
  picked := false;
  undefine pick;
  pointer := 0;
  for v: vc_t do
    last_kind[v] := COMPLETION;
  end;
  undefine fifo;
  fill := 0;
  quiet := 3;
end;

-- read unit takes the FIFO head, not earlier than the cycle after its
-- issue, and releases the entry at that edge
rule "read unit takes the FIFO head"
  fill > 0 & !(picked & fifo[0] = pick)
==>
var h: entry_t;
begin
  h := fifo[0];
  assert entry[h].state = ISSUED "FIFO holds an entry that was not issued";
  undefine entry[h];
  entry[h].state := FREE;
  entry[h].ready := false;
  entry[h].almost := false;
  entry[h].expected := false;
  for f: fifo_t do
    if f + 1 < fill then
      fifo[f] := fifo[f + 1];
    end;
  end;
  fill := fill - 1;
  undefine fifo[fill];
  quiet := 1;
end;

-- credit update for a queue with waiting entries, taken at an edge
ruleset v: vc_t; k: kind_t do
  rule "credit update"
    queue_busy(v, k) & queue[v][k].credit < CREDIT_CAP
  ==>
  begin
    queue[v][k].credit := queue[v][k].credit + 1;
    quiet := 1;
  end;
end;

-- The scheduler's root gate is open in a cycle with an allocation, and for
-- two cycles after an allocation, an issue, a FIFO pop or a credit update.
-- quiet counts the cycles since the last of these, saturating at three.
function entry_same(a: entry_rec_t; b: entry_rec_t): boolean;
begin
  if a.state != b.state | a.ready != b.ready | a.almost != b.almost then
    return false;
  end;
  if a.almost & a.blocker != b.blocker then
    return false;
  end;
  if a.state = VALID then
    for j: entry_t do
      if a.age[j] != b.age[j] | a.dep[j] != b.dep[j] then
        return false;
      end;
    end;
  end;
  return true;
end;

function queue_same(a: queue_rec_t; b: queue_rec_t): boolean;
begin
  if isundefined(a.credit) != isundefined(b.credit) then
    return false;
  end;
  if !isundefined(a.credit) & a.credit != b.credit then
    return false;
  end;
  return a.head_fits = b.head_fits & a.next_fits = b.next_fits & a.count = b.count
         & a.head_need = b.head_need & a.next_need = b.next_need & a.third_need = b.third_need;
end;

-- One clock cycle, with an allocation or none. Every value is first
-- computed from the registers of this cycle and then written to the next
-- state.
ruleset allocate: boolean; v: vc_t; x: variant_t; id: id_t; credit: credit_t do
  rule "cycle"
    (!allocate -> v = 0 & x = WRITE & credit = 0)
    & (allocate -> exists i: entry_t do entry[i].state = FREE end
                   & (queue_busy(v, variant_kind(x)) -> credit = 0))
  ==>
  var busy: array[vc_t] of array[kind_t] of boolean;
  var valid: array[entry_t] of boolean;
  var ready_now: array[entry_t] of boolean;
  var candidate: array[vc_t] of array[kind_t] of boolean;
  var winner: array[vc_t] of array[kind_t] of entry_t;
  var issue: boolean;
  var p: entry_t;
  var pv: vc_t;
  var pk: kind_t;
  var s: slot_t;
  var n: entry_t;
  var k: kind_t;
  var count: 0..ENTRIES;
  var waits: boolean;
  var ready: array[entry_t] of boolean;
  var almost: array[entry_t] of boolean;
  var blocker: array[entry_t] of entry_t;
  var expected: boolean;
  var head_now: array[entry_t] of boolean;
  var second_now: array[entry_t] of boolean;
  var third_now: array[entry_t] of boolean;
  var has_head: array[vc_t] of array[kind_t] of boolean;
  var fetched: held_t;
  var was_popped: boolean;
  var next_held: held_t;
  var third_held: held_t;
  var alloc_need: need_t;
  var add: boolean;
  var pop: boolean;
  var size: count_t;
  var gate_open: boolean;
  var entry_before: array[entry_t] of entry_rec_t;
  var queue_before: array[vc_t] of array[kind_t] of queue_rec_t;
  var picked_before: boolean;
  var pick_before: entry_t;
  var pointer_before: slot_t;
  var last_kind_before: array[vc_t] of kind_t;
  var fill_before: fill_t;
  var fifo_before: array[fifo_t] of entry_t;
  begin
    gate_open := allocate | quiet <= 2;
    entry_before := entry;
    queue_before := queue;
    picked_before := picked;
    if picked then
      pick_before := pick;
    end;
    pointer_before := pointer;
    last_kind_before := last_kind;
    fill_before := fill;
    fifo_before := fifo;
    k := variant_kind(x);
    for qv: vc_t do
      for qk: kind_t do
        busy[qv][qk] := false;
      end;
    end;
    for i: entry_t do
      valid[i] := entry[i].state = VALID;
      if valid[i] then
        busy[entry[i].vc][entry[i].kind] := true;
      end;
    end;

    -- combine registered ready bits with the previous pick
    for i: entry_t do
      ready_now[i] := (entry[i].ready & !(picked & pick = i))
                      | (entry[i].almost & picked & entry[i].blocker = pick);
    end;

    -- credit gate, each queue's result selected by the previous pick
    for qv: vc_t do
      for qk: kind_t do
        candidate[qv][qk] := false;
      end;
    end;
    for i: entry_t do
      if ready_now[i] then
        assert entry[i].state != FREE "ready bit of a free entry";
        assert !candidate[entry[i].vc][entry[i].kind] "two ready entries in one queue";
        if picked & entry[pick].vc = entry[i].vc & entry[pick].kind = entry[i].kind then
          candidate[entry[i].vc][entry[i].kind] := queue[entry[i].vc][entry[i].kind].next_fits;
        else
          candidate[entry[i].vc][entry[i].kind] := queue[entry[i].vc][entry[i].kind].head_fits;
        end;
        winner[entry[i].vc][entry[i].kind] := i;
      end;
    end;

    -- WRR picks the VC and round-robin the type, unless the FIFO is full
    issue := false;
    if fill < FIFO_DEPTH then
      for step: 0..SLOTS-1 do
        if !issue then
          s := (pointer + step) % SLOTS;
          pv := slot_vc(s);
          pk := last_kind[pv];
          for t: 0..2 do
            if !issue then
              pk := next_kind(pk);
              if candidate[pv][pk] then
                issue := true;
                p := winner[pv][pk];
              end;
            end;
          end;
        end;
      end;
      assert issue | forall qv: vc_t do forall qk: kind_t do !candidate[qv][qk] end end
        "candidate left without an issue";
    end;

    -- no lost cycle
    for i: entry_t do
      if entry[i].expected then
        assert candidate[entry[i].vc][entry[i].kind] "issue cycle lost";
      end;
    end;

    if issue then
      assert entry[p].state = VALID "entry issued twice";
      assert entry[p].need <= queue[pv][pk].credit "credits exceeded";
      assert forall j: entry_t do !entry[p].must_wait[j] end "ordering rule broken";
    end;

    -- scan: ready bits from this cycle's rows
    for i: entry_t do
      ready[i] := false;
      almost[i] := false;
      if entry[i].state = VALID then
        count := 0;
        for j: entry_t do
          if entry[i].age[j] | entry[i].dep[j] then
            count := count + 1;
            blocker[i] := j;
          end;
        end;
        ready[i] := count = 0;
        almost[i] := count = 1;
      end;
    end;

    -- scan: heads, second and third entries of every queue
    for i: entry_t do
      head_now[i] := valid[i] & forall j: entry_t do !entry[i].age[j] end;
    end;
    for i: entry_t do
      second_now[i] := valid[i] & !head_now[i]
                       & forall j: entry_t do entry[i].age[j] -> head_now[j] end;
    end;
    for i: entry_t do
      third_now[i] := valid[i] & !head_now[i] & !second_now[i]
                      & forall j: entry_t do entry[i].age[j] -> head_now[j] | second_now[j] end;
    end;

    -- fetch the third need of the queue that issued in the previous cycle
    for qv: vc_t do
      for qk: kind_t do
        has_head[qv][qk] := false;
      end;
    end;
    fetched := 0;
    for i: entry_t do
      if head_now[i] then
        has_head[entry[i].vc][entry[i].kind] := true;
      end;
      if third_now[i] & picked & entry[pick].vc = entry[i].vc & entry[pick].kind = entry[i].kind then
        assert fetched = 0 "two third entries in one queue";
        fetched := entry[i].need;
      end;
    end;

    -- reference for the next cycle: an entry valid in this cycle whose
    -- every entry it must wait for has issued by now, and whose credits
    -- sufficed in this cycle after this cycle's issue
    for i: entry_t do
      expected := false;
      if entry[i].state = VALID & !(issue & p = i) then
        waits := false;
        for j: entry_t do
          if entry[i].must_wait[j] & !(issue & p = j) then
            waits := true;
          end;
        end;
        if !waits then
          if issue & pv = entry[i].vc & pk = entry[i].kind then
            expected := entry[p].need + entry[i].need
                        <= queue[entry[i].vc][entry[i].kind].credit;
          else
            expected := entry[i].need <= queue[entry[i].vc][entry[i].kind].credit;
          end;
        end;
      end;
      entry[i].expected := expected;
    end;

    -- register the scan
    for i: entry_t do
      entry[i].ready := ready[i];
      entry[i].almost := almost[i];
      if almost[i] then
        entry[i].blocker := blocker[i];
      else
        undefine entry[i].blocker;
      end;
    end;

    alloc_need := x = LONG_WRITE ? 2 : 1;
    for qv: vc_t do
      for qk: kind_t do
        was_popped := picked & entry[pick].vc = qv & entry[pick].kind = qk;
        add := allocate & v = qv & k = qk;
        pop := issue & pv = qv & pk = qk;
        size := queue[qv][qk].count;

        -- select this cycle's next and third needs
        next_held := was_popped ? queue[qv][qk].third_need : queue[qv][qk].next_need;
        third_held := was_popped ? fetched : queue[qv][qk].third_need;

        -- register both credit results from the kept needs; an idle queue
        -- has forgotten its credit, and its results are never used
        if busy[qv][qk] then
          assert has_head[qv][qk] "queue without a head";
          queue[qv][qk].head_fits := queue[qv][qk].head_need <= queue[qv][qk].credit;
          queue[qv][qk].next_fits := queue[qv][qk].head_need + next_held <= queue[qv][qk].credit;
        else
          queue[qv][qk].head_fits := false;
          queue[qv][qk].next_fits := false;
        end;

        -- consume the head need kept for the queue, as the credit unit does
        if pop then
          queue[qv][qk].credit := queue[qv][qk].credit - queue[qv][qk].head_need;
        end;

        -- shift, load and bypass the needs
        if add | pop | was_popped then
          queue[qv][qk].count := size + (add ? 1 : 0) - (pop ? 1 : 0);
          if pop then
            queue[qv][qk].head_need := size > 1 ? next_held : alloc_need;
          elsif size = 0 & add then
            queue[qv][qk].head_need := alloc_need;
          end;
          queue[qv][qk].next_need := !pop & size = 1 & add ? alloc_need : next_held;
          queue[qv][qk].third_need := add & size = 2 ? alloc_need : third_held;
        end;
      end;
    end;

    -- Clear every need that the next cycle does not read, so that the model
    -- does not carry its history. No entry needs 0, so a path that moves
    -- such a value into a need that is read breaks the need invariant.
    for qv: vc_t do
      for qk: kind_t do
        pop := issue & pv = qv & pk = qk;
        size := queue[qv][qk].count;
        if size < 1 then
          queue[qv][qk].head_need := 0;
        end;
        if pop | size < 2 then
          queue[qv][qk].next_need := 0;
        end;
        if size < (pop ? 2 : 3) then
          queue[qv][qk].third_need := 0;
        end;
      end;
    end;

    -- issue: clear the winner's valid bit and columns
    if issue then
      entry[p].state := ISSUED;
      undefine entry[p].age;
      undefine entry[p].dep;
      undefine entry[p].must_wait;
      for j: entry_t do
        if entry[j].state = VALID then
          entry[j].age[p] := false;
          entry[j].dep[p] := false;
          entry[j].must_wait[p] := false;
        end;
      end;
      pointer := (s + 1) % SLOTS;
      last_kind[pv] := pk;
      fifo[fill] := p;
      fill := fill + 1;
    end;
    picked := issue;
    if issue then
      pick := p;
    else
      undefine pick;
    end;

    -- allocate, with rows loaded without this cycle's winner
    if allocate then
      for i: entry_t do
        if entry[i].state = FREE then
          n := i;
        end;
      end;
      for j: entry_t do
        if valid[j] & !(issue & j = p) then
          entry[n].age[j] := entry[j].vc = v & entry[j].kind = k;
          entry[n].dep[j] := depends(j, v, x, id);
        else
          entry[n].age[j] := false;
          entry[n].dep[j] := false;
        end;
      end;

      -- reference: the entries still waiting that it may not pass
      for j: entry_t do
        entry[n].must_wait[j] := entry[j].state = VALID & !may_pass(j, v, x, id);
      end;
      entry[n].state := VALID;
      entry[n].vc := v;
      entry[n].kind := k;
      if k = POSTED then
        entry[n].id := id;
      end;
      entry[n].need := x = LONG_WRITE ? 2 : 1;
      if !busy[v][k] then
        queue[v][k].credit := credit;
      end;
    end;

    -- credits of a queue with no waiting entry cannot matter
    for qv: vc_t do
      for qk: kind_t do
        if !queue_busy(qv, qk) then
          undefine queue[qv][qk].credit;
        end;
      end;
    end;

    -- a cycle with its root gate closed must change no register
    if !gate_open then
      assert !issue "issue behind a closed gate";
      assert picked = picked_before & (!picked | pick = pick_before) & pointer = pointer_before
             & fill = fill_before "scheduler changed behind a closed gate";
      for v2: vc_t do
        assert last_kind[v2] = last_kind_before[v2] "scheduler changed behind a closed gate";
        for k2: kind_t do
          assert queue_same(queue[v2][k2], queue_before[v2][k2]) "scheduler changed behind a closed gate";
        end;
      end;
      for f: fifo_t do
        assert f >= fill | fifo[f] = fifo_before[f] "scheduler changed behind a closed gate";
      end;
      for i: entry_t do
        assert entry_same(entry[i], entry_before[i]) "scheduler changed behind a closed gate";
      end;
    end;
    quiet := allocate | issue ? 1 : (quiet = 3 ? 3 : quiet + 1);
  end;
end;

invariant "issued entries are in the FIFO once each"
  forall i: entry_t do
    (entry[i].state = ISSUED) = exists f: fifo_t do f < fill & fifo[f] = i end
  end
  & forall f: fifo_t do
    forall g: fifo_t do f = g | f >= fill | g >= fill | fifo[f] != fifo[g] end
  end;

-- The entry table keeps the needs of each queue's first three entries in
-- its head, next and third registers, and its count equals the entries
-- held. In the cycle after the queue issued, the third register holds the
-- next need, the next register is not read, and the third need is fetched
-- from the entry that the scan finds third.
function needs_kept(v: vc_t; k: kind_t): boolean;
var size: count_t;
var after_issue: boolean;
begin
  size := 0;
  after_issue := popped(v, k);
  for i: entry_t do
    if in_queue(i, v, k) then
      size := size + 1;
      switch rank(i)
        case 0:
          if queue[v][k].head_need != entry[i].need then
            return false;
          end;
        case 1:
          if (after_issue ? queue[v][k].third_need : queue[v][k].next_need) != entry[i].need then
            return false;
          end;
        case 2:
          if after_issue ? !scan_third(i) : (queue[v][k].third_need != entry[i].need) then
            return false;
          end;
      end;
    end;
  end;
  return queue[v][k].count = size;
end;

invariant "queue needs are those of its first three entries"
  forall v: vc_t do
    forall k: kind_t do
      needs_kept(v, k)
    end
  end;
