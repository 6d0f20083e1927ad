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
end;

-- credit update for a queue with waiting entries, taken at an edge
ruleset v: vc_t; k: kind_t do
  rule "credit update"
    queue_busy(v, k) & queue[v][k].credit < CREDIT_CAP
  ==>
  begin
    queue[v][k].credit := queue[v][k].credit + 1;
  end;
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
  var expected: array[entry_t] of boolean;
  var has_head: boolean;
  var head: entry_t;
  var has_second: boolean;
  var second: entry_t;
  var head_fits: array[vc_t] of array[kind_t] of boolean;
  var next_fits: array[vc_t] of array[kind_t] of boolean;
  begin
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

    -- scan: whether the head fits, and the next entry once the head has gone
    for qv: vc_t do
      for qk: kind_t do
        if busy[qv][qk] then
          has_head := false;
          has_second := false;
          for i: entry_t do
            if entry[i].state = VALID & entry[i].vc = qv & entry[i].kind = qk then
              count := 0;
              for j: entry_t do
                if entry[i].age[j] then
                  count := count + 1;
                end;
              end;
              if count = 0 then
                has_head := true;
                head := i;
              elsif count = 1 then
                has_second := true;
                second := i;
              end;
            end;
          end;
          assert has_head "queue without a head";
          head_fits[qv][qk] := entry[head].need <= queue[qv][qk].credit;
          next_fits[qv][qk] := has_second
            & entry[head].need + entry[second].need <= queue[qv][qk].credit;
        else
          head_fits[qv][qk] := false;
          next_fits[qv][qk] := false;
        end;
      end;
    end;

    -- reference for the next cycle: an entry valid in this cycle whose
    -- every entry it must wait for has issued by now, and whose credits
    -- sufficed in this cycle after this cycle's issue
    for i: entry_t do
      expected[i] := false;
      if entry[i].state = VALID & !(issue & p = i) then
        waits := false;
        for j: entry_t do
          if entry[i].must_wait[j] & !(issue & p = j) then
            waits := true;
          end;
        end;
        if !waits then
          if issue & pv = entry[i].vc & pk = entry[i].kind then
            expected[i] := entry[p].need + entry[i].need
                           <= queue[entry[i].vc][entry[i].kind].credit;
          else
            expected[i] := entry[i].need <= queue[entry[i].vc][entry[i].kind].credit;
          end;
        end;
      end;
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
      entry[i].expected := expected[i];
    end;
    for qv: vc_t do
      for qk: kind_t do
        queue[qv][qk].head_fits := head_fits[qv][qk];
        queue[qv][qk].next_fits := next_fits[qv][qk];
      end;
    end;

    -- issue: clear the winner's valid bit and columns, consume credits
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
      queue[pv][pk].credit := queue[pv][pk].credit - entry[p].need;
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
  end;
end;

invariant "issued entries are in the FIFO once each"
  forall i: entry_t do
    (entry[i].state = ISSUED) = exists f: fifo_t do f < fill & fifo[f] = i end
  end
  & forall f: fifo_t do
    forall g: fifo_t do f = g | f >= fill | g >= fill | fifo[f] != fifo[g] end
  end;
