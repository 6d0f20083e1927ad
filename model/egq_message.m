-- Hazelwood-EGQ message model

-- Sizes. With ORDER_ATTRIBUTES at 0 every TLP is plain, which leaves room
-- for a fourth TLP. No run holds more TLPs than it sends, so the entry and
-- line arrays are that large, and the shared pool is checked on the usage
-- counters. Credit counters are 2 bits wide and the receiver holds one TLP
-- of each queue.
const
  TLPS: 3;
  ORDER_ATTRIBUTES: 1;
  ENTRIES: TLPS;
  LINES: TLPS;
  POOL_ENTRIES: 2;
  POOL_LINES: 2;
  LINK_FIFO: 1;
  CREDIT_MOD: 4;
  RX_BUFFER: 1;

type
  vc_t: scalarset(2);
  id_t: scalarset(2);
  kind_t: enum { POSTED, NONPOSTED, COMPLETION };
  mode_t: enum { PLAIN, RELAXED, ID_BASED };
  tag_t: 0..TLPS-1;
  count_t: 0..TLPS;
  entry_t: 0..ENTRIES-1;
  line_t: 0..LINES-1;
  modulo_t: 0..CREDIT_MOD-1;
  buffer_t: 0..RX_BUFFER;
  fifo_t: 0..LINK_FIFO-1;
  fill_t: 0..LINK_FIFO;
  field_state_t: enum { NO_UPDATE, FINITE, INFINITE };

  -- where a TLP is
  phase_t: enum { UNSENT, OFFERED, QUEUED, ISSUED, RECEIVED, RETIRED };

  tlp_t: record
    phase: phase_t;
    vc: vc_t;
    kind: kind_t;
    ro: boolean;
    ido: boolean;
    id: id_t;
    payload: boolean;
  end;

  entry_rec_t: record
    held: boolean;
    valid: boolean;
    vc: vc_t;
    kind: kind_t;
    id: id_t;
    payload: boolean;
    header: tag_t;
    line: line_t;
    age: array[entry_t] of boolean;
    dep: array[entry_t] of boolean;
  end;

  line_rec_t: record
    held: boolean;
    data: tag_t;
  end;

  field_t: record
    state: field_state_t;
    limit: modulo_t;
    consumed: modulo_t;
  end;

  -- port counters, then the link partner's own view of the queue
  credit_t: record
    hdr: field_t;
    data: field_t;
    hdr_infinite: boolean;
    data_infinite: boolean;
    hdr_free: buffer_t;
    data_free: buffer_t;
    hdr_limit: modulo_t;
    data_limit: modulo_t;
  end;

var
  tlp: array[tag_t] of tlp_t;
  sent: count_t;
  offer: boolean;

  accept: array[vc_t] of array[kind_t] of boolean;
  used_entries: array[vc_t] of array[kind_t] of count_t;
  used_lines: array[vc_t] of array[kind_t] of count_t;

  entry: array[entry_t] of entry_rec_t;
  line: array[line_t] of line_rec_t;
  fifo: array[fifo_t] of entry_t;
  fifo_fill: fill_t;

  credit: array[vc_t] of array[kind_t] of credit_t;
  nullified: boolean;

-- ordering table of the interface specification
function may_pass(later: tag_t; earlier: tag_t): boolean;
begin
  if tlp[earlier].kind = POSTED then
    if tlp[later].kind = POSTED then
      return false;
    end;
    if tlp[later].kind = COMPLETION & tlp[later].ro then
      return true;
    end;
    if tlp[later].ido then
      return tlp[later].id != tlp[earlier].id;
    end;
    return false;
  end;
  return tlp[later].kind != tlp[earlier].kind;
end;

-- exemption from one posted entry, decided at allocation
function exempt(t: tag_t; posted_id: id_t): boolean;
begin
  if tlp[t].kind = COMPLETION & tlp[t].ro then
    return true;
  end;
  if tlp[t].ido then
    return tlp[t].id != posted_id;
  end;
  return false;
end;

function in_port(t: tag_t): boolean;
begin
  return tlp[t].phase = QUEUED | tlp[t].phase = ISSUED;
end;

function undelivered(t: tag_t): boolean;
begin
  return tlp[t].phase = OFFERED | tlp[t].phase = QUEUED | tlp[t].phase = ISSUED;
end;

function pool_used_entries(): 0..ENTRIES;
var used: 0..ENTRIES;
begin
  used := 0;
  for v: vc_t do
    for k: kind_t do
      if used_entries[v][k] > 1 then
        used := used + used_entries[v][k] - 1;
      end;
    end;
  end;
  return used;
end;

function pool_used_lines(): 0..LINES;
var used: 0..LINES;
begin
  used := 0;
  for v: vc_t do
    for k: kind_t do
      if used_lines[v][k] > 1 then
        used := used + used_lines[v][k] - 1;
      end;
    end;
  end;
  return used;
end;

-- xbar_accept of a queue for the next cycle, from this cycle's counters and
-- accept bit
function accept_next(v: vc_t; k: kind_t): boolean;
var pool_ok: boolean;
begin
  pool_ok := pool_used_entries() + 2 <= POOL_ENTRIES & pool_used_lines() + 2 <= POOL_LINES;
  return pool_ok | (used_entries[v][k] = 0 & !accept[v][k]);
end;

procedure next_accept();
var next: array[vc_t] of array[kind_t] of boolean;
begin
  for v: vc_t do
    for k: kind_t do
      next[v][k] := accept_next(v, k);
    end;
  end;
  accept := next;
end;

-- credit check of one field
function fits(f: field_t; need: 0..1): boolean;
begin
  if need = 0 | f.state = INFINITE then
    return true;
  end;
  if f.state = NO_UPDATE then
    return false;
  end;
  return (f.limit + 2 * CREDIT_MOD - f.consumed - need) % CREDIT_MOD <= CREDIT_MOD / 2;
end;

procedure consume(var f: field_t; need: 0..1);
begin
  if f.state = FINITE then
    f.consumed := (f.consumed + need) % CREDIT_MOD;
  end;
end;

procedure refund(var f: field_t; need: 0..1);
begin
  if f.state = FINITE then
    f.consumed := (f.consumed + CREDIT_MOD - need) % CREDIT_MOD;
  end;
end;

-- take one field of an update; a zero limit in the first update makes the
-- field infinite, and an infinite field ignores later updates
procedure take_update(var f: field_t; limit: modulo_t);
begin
  switch f.state
    case NO_UPDATE:
      if limit = 0 then
        f.state := INFINITE;
        undefine f.consumed;
      else
        f.state := FINITE;
        f.limit := limit;
      end;
    case FINITE:
      f.limit := limit;
  else
  end;
end;

function can_issue(e: entry_t): boolean;
begin
  return entry[e].valid & fifo_fill < LINK_FIFO
       & forall f: entry_t do !entry[e].age[f] & !entry[e].dep[f] end
       & fits(credit[entry[e].vc][entry[e].kind].hdr, 1)
       & fits(credit[entry[e].vc][entry[e].kind].data, entry[e].payload ? 1 : 0);
end;

-- The link partner gives no non-posted credit, first or returned, while a
-- posted request or completion of the VC is still to come.
function withholds(v: vc_t; k: kind_t): boolean;
begin
  return k = NONPOSTED
       & exists u: tag_t do undelivered(u) & tlp[u].vc = v & tlp[u].kind != NONPOSTED end;
end;

function can_consume(t: tag_t): boolean;
begin
  return tlp[t].phase = RECEIVED & !withholds(tlp[t].vc, tlp[t].kind);
end;

-- The first update is offered once the queue holds a TLP, since before that
-- it cannot change a decision.
function can_first_update(v: vc_t; k: kind_t): boolean;
begin
  return credit[v][k].hdr.state = NO_UPDATE & !withholds(v, k)
       & exists u: tag_t do in_port(u) & tlp[u].vc = v & tlp[u].kind = k end;
end;

-- while work remains some TLP can move, the held header at the latest
-- after one more cycle
function progress_possible(): boolean;
var t: tag_t;
begin
  if !offer & sent < TLPS | fifo_fill > 0 then
    return true;
  end;
  if offer then
    t := sent - 1;
    if accept[tlp[t].vc][tlp[t].kind] | accept_next(tlp[t].vc, tlp[t].kind) then
      return true;
    end;
  end;
  for e: entry_t do
    if can_issue(e) then
      return true;
    end;
  end;
  for u: tag_t do
    if can_consume(u) then
      return true;
    end;
  end;
  for v: vc_t do
    for k: kind_t do
      if can_first_update(v, k) then
        return true;
      end;
    end;
  end;
  return forall u: tag_t do tlp[u].phase = RETIRED end;
end;

-- each queued or issued TLP holds one entry, and one line if it has a
-- payload, and nothing else is held
function ownership_ok(): boolean;
var entries_of: array[tag_t] of 0..ENTRIES;
var lines_of: array[line_t] of 0..ENTRIES;
begin
  for t: tag_t do
    entries_of[t] := 0;
  end;
  for l: line_t do
    lines_of[l] := 0;
  end;
  for e: entry_t do
    if entry[e].held then
      if !in_port(entry[e].header) then
        return false;
      end;
      entries_of[entry[e].header] := entries_of[entry[e].header] + 1;
      if entry[e].payload then
        lines_of[entry[e].line] := lines_of[entry[e].line] + 1;
      end;
    end;
  end;
  for t: tag_t do
    if entries_of[t] != (in_port(t) ? 1 : 0) then
      return false;
    end;
  end;
  for l: line_t do
    if lines_of[l] != (line[l].held ? 1 : 0) then
      return false;
    end;
  end;
  return true;
end;

-- usage counters equal the queued and issued TLPs of each queue
function counters_ok(): boolean;
var entries_of: array[vc_t] of array[kind_t] of count_t;
var lines_of: array[vc_t] of array[kind_t] of count_t;
begin
  for v: vc_t do
    for k: kind_t do
      entries_of[v][k] := 0;
      lines_of[v][k] := 0;
    end;
  end;
  for t: tag_t do
    if in_port(t) then
      entries_of[tlp[t].vc][tlp[t].kind] := entries_of[tlp[t].vc][tlp[t].kind] + 1;
      if tlp[t].payload then
        lines_of[tlp[t].vc][tlp[t].kind] := lines_of[tlp[t].vc][tlp[t].kind] + 1;
      end;
    end;
  end;
  for v: vc_t do
    for k: kind_t do
      if used_entries[v][k] != entries_of[v][k] | used_lines[v][k] != lines_of[v][k] then
        return false;
      end;
    end;
  end;
  return true;
end;

startstate
begin
  for t: tag_t do
    undefine tlp[t];
    tlp[t].phase := UNSENT;
  end;
  sent := 0;
  offer := false;
  for v: vc_t do
    for k: kind_t do
      accept[v][k] := false;
      used_entries[v][k] := 0;
      used_lines[v][k] := 0;
      undefine credit[v][k];
      credit[v][k].hdr.state := NO_UPDATE;
      credit[v][k].hdr.consumed := 0;
      credit[v][k].data.state := NO_UPDATE;
      credit[v][k].data.consumed := 0;
    end;
  end;
  for e: entry_t do
    undefine entry[e];
    entry[e].held := false;
    entry[e].valid := false;
  end;
  for l: line_t do
    undefine line[l];
    line[l].held := false;
  end;
  undefine fifo;
  fifo_fill := 0;
  nullified := false;
end;

-- The crossbar offers its next header and holds it until it transfers. Posted
-- writes and completions carry one payload line, reads none. With ordering
-- attributes, a read always has RO or IDO set, since a plain read must
-- behave as one with RO. A field that cannot matter is left undefined.
ruleset v: vc_t; k: kind_t; mode: mode_t; id: id_t do
  rule "crossbar offers a header"
    !offer & sent < TLPS
    & (ORDER_ATTRIBUTES = 0 -> mode = PLAIN)
    & (ORDER_ATTRIBUTES = 1 -> (k != POSTED | mode = PLAIN) & (k != NONPOSTED | mode != PLAIN))
  ==>
  begin
    tlp[sent].phase := OFFERED;
    tlp[sent].vc := v;
    tlp[sent].kind := k;
    tlp[sent].ro := mode = RELAXED;
    tlp[sent].ido := mode = ID_BASED;
    tlp[sent].payload := k != NONPOSTED;
    if (k = POSTED & ORDER_ATTRIBUTES = 1) | mode = ID_BASED then
      tlp[sent].id := id;
    end;
    sent := sent + 1;
    offer := true;
  end;
end;

-- Cycle without a header transfer. While no header is offered the accept
-- bits cannot change a decision, so the model moves them only while one is.
rule "cycle, no header"
  offer
==>
begin
  next_accept();
end;

-- cycle in which the held header transfers with its payload; the write unit
-- takes the lowest free entry and line and builds the matrix rows
rule "cycle, header"
  offer & accept[tlp[sent - 1].vc][tlp[sent - 1].kind]
==>
var t: tag_t;
var e: entry_t;
var l: line_t;
begin
  t := sent - 1;
  next_accept();
  used_entries[tlp[t].vc][tlp[t].kind] := used_entries[tlp[t].vc][tlp[t].kind] + 1;
  if tlp[t].payload then
    used_lines[tlp[t].vc][tlp[t].kind] := used_lines[tlp[t].vc][tlp[t].kind] + 1;
  end;
  offer := false;

  -- take an entry
  e := 0;
  while entry[e].held do
    e := e + 1;
  end;
  entry[e].held := true;
  entry[e].valid := true;
  entry[e].vc := tlp[t].vc;
  entry[e].kind := tlp[t].kind;
  entry[e].payload := tlp[t].payload;
  entry[e].header := t;
  if tlp[t].kind = POSTED & ORDER_ATTRIBUTES = 1 then
    entry[e].id := tlp[t].id;
  end;

  -- build age and dependency rows
  for f: entry_t do
    if entry[f].valid & f != e & entry[f].vc = tlp[t].vc then
      entry[e].age[f] := entry[f].kind = tlp[t].kind;
      entry[e].dep[f] := entry[f].kind = POSTED & tlp[t].kind != POSTED
                         & !exempt(t, entry[f].id);
    else
      entry[e].age[f] := false;
      entry[e].dep[f] := false;
    end;
  end;

  -- take a line and write the payload
  if tlp[t].payload then
    l := 0;
    while line[l].held do
      l := l + 1;
    end;
    entry[e].line := l;
    line[l].held := true;
    line[l].data := t;
  end;
  tlp[t].phase := QUEUED;
end;

-- issue a head entry that is not blocked and fits its credits
ruleset e: entry_t do
  rule "issue"
    can_issue(e)
  ==>
  begin
    consume(credit[entry[e].vc][entry[e].kind].hdr, 1);
    consume(credit[entry[e].vc][entry[e].kind].data, entry[e].payload ? 1 : 0);
    entry[e].valid := false;
    undefine entry[e].age;
    undefine entry[e].dep;
    for f: entry_t do
      if entry[f].valid then
        entry[f].age[e] := false;
        entry[f].dep[e] := false;
      end;
    end;
    tlp[entry[e].header].phase := ISSUED;
    fifo[fifo_fill] := e;
    fifo_fill := fifo_fill + 1;
  end;
end;

-- send the FIFO head on the link, nullified or not
ruleset poison: boolean do
  rule "link transfer"
    fifo_fill > 0 & !(poison & nullified)
  ==>
  var e: entry_t;
  var t: tag_t;
  var v: vc_t;
  var k: kind_t;
  var need: 0..1;
  begin
    e := fifo[0];
    assert entry[e].held & !entry[e].valid "issued entry not held";
    t := entry[e].header;
    assert tlp[t].phase = ISSUED "header of a TLP that was not issued";
    v := tlp[t].vc;
    k := tlp[t].kind;
    assert entry[e].vc = v & entry[e].kind = k "entry does not match its header";

    -- check and release the payload
    need := tlp[t].payload ? 1 : 0;
    if tlp[t].payload then
      assert line[entry[e].line].data = t "payload of another TLP";
      undefine line[entry[e].line];
      line[entry[e].line].held := false;
      used_lines[v][k] := used_lines[v][k] - 1;
    end;

    -- check order against every earlier TLP of the VC
    for u: tag_t do
      if u < t & in_port(u) & tlp[u].vc = v then
        assert may_pass(t, u) "ordering rule broken";
      end;
    end;

    -- release the entry
    undefine entry[e];
    entry[e].held := false;
    entry[e].valid := false;
    used_entries[v][k] := used_entries[v][k] - 1;
    for i: fifo_t do
      if i + 1 < fifo_fill then
        fifo[i] := fifo[i + 1];
      end;
    end;
    fifo_fill := fifo_fill - 1;
    undefine fifo[fifo_fill];

    if poison then
      -- return the credits of a nullified TLP at its last line
      refund(credit[v][k].hdr, 1);
      refund(credit[v][k].data, need);
      nullified := true;
      undefine tlp[t];
      tlp[t].phase := RETIRED;
    else
      -- receiver must have had its first update and have room for the TLP
      if credit[v][k].hdr.state = NO_UPDATE then
        error "TLP sent before the first credit update";
      end;
      if !credit[v][k].hdr_infinite then
        assert credit[v][k].hdr_free >= 1 "header credit overrun";
        credit[v][k].hdr_free := credit[v][k].hdr_free - 1;
      end;
      if need = 1 & !credit[v][k].data_infinite then
        assert credit[v][k].data_free >= 1 "data credit overrun";
        credit[v][k].data_free := credit[v][k].data_free - 1;
      end;
      tlp[t].phase := RECEIVED;
    end;
  end;
end;

-- Link partner consumes a TLP, frees its buffer and sends its new limits,
-- which the port takes at once. An infinite field is sent as zero.
ruleset t: tag_t do
  rule "partner consumes"
    can_consume(t)
  ==>
  var v: vc_t;
  var k: kind_t;
  begin
    v := tlp[t].vc;
    k := tlp[t].kind;
    if !credit[v][k].hdr_infinite then
      credit[v][k].hdr_free := credit[v][k].hdr_free + 1;
      credit[v][k].hdr_limit := (credit[v][k].hdr_limit + 1) % CREDIT_MOD;
    end;
    if tlp[t].payload & !credit[v][k].data_infinite then
      credit[v][k].data_free := credit[v][k].data_free + 1;
      credit[v][k].data_limit := (credit[v][k].data_limit + 1) % CREDIT_MOD;
    end;
    take_update(credit[v][k].hdr, credit[v][k].hdr_infinite ? 0 : credit[v][k].hdr_limit);
    take_update(credit[v][k].data, credit[v][k].data_infinite ? 0 : credit[v][k].data_limit);
    undefine tlp[t];
    tlp[t].phase := RETIRED;
  end;
end;

-- First update of a queue. Only completion queues are given an infinite
-- field, one at a time.
ruleset v: vc_t; k: kind_t; hdr_infinite: boolean; data_infinite: boolean do
  rule "first credit update"
    can_first_update(v, k)
    & (k = COMPLETION | (!hdr_infinite & !data_infinite))
    & !(hdr_infinite & data_infinite)
  ==>
  begin
    credit[v][k].hdr_infinite := hdr_infinite;
    credit[v][k].data_infinite := data_infinite;
    if !hdr_infinite then
      credit[v][k].hdr_free := RX_BUFFER;
      credit[v][k].hdr_limit := RX_BUFFER;
    end;
    if !data_infinite then
      credit[v][k].data_free := RX_BUFFER;
      credit[v][k].data_limit := RX_BUFFER;
    end;
    take_update(credit[v][k].hdr, hdr_infinite ? 0 : RX_BUFFER);
    take_update(credit[v][k].data, data_infinite ? 0 : RX_BUFFER);
  end;
end;

invariant "every entry and line held by exactly one TLP"
  ownership_ok();

invariant "usage counters match the TLPs held"
  counters_ok();

invariant "shared pool never over-committed"
  pool_used_entries() <= POOL_ENTRIES & pool_used_lines() <= POOL_LINES;

invariant "some TLP can move while work remains"
  progress_possible();

liveness "every TLP is consumed or nullified"
  sent = TLPS & forall t: tag_t do tlp[t].phase = RETIRED end;
