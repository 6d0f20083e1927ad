#!/bin/bash
# Protocol model runs
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out="$(dirname "$here")/build/model"
threads=4
limit=300
mkdir -p "$out"

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found (apt package rumur, gcc, coreutils)"
    exit 1
  fi
done

passed=0
failed=0
summary=()

# Write build/model/NAME.m from a model and sed edits; every edit must change
# the text, so an edit that no longer matches fails instead of passing.
derive() {
  local name=$1 source=$2
  shift 2
  cp "$here/$source.m" "$out/$name.m"
  local edit
  for edit in "$@"; do
    sed -i.before "$edit" "$out/$name.m"
    if cmp -s "$out/$name.m.before" "$out/$name.m"; then
      echo "FAIL: edit '$edit' matches nothing in $source.m"
      exit 1
    fi
    rm -f "$out/$name.m.before"
  done
}

# Generate, compile and run one model; expect is "pass" or the error text.
# A model that must fail runs on one thread, so that its breadth-first search
# reports the shortest trace.
check() {
  local name=$1 expect=$2
  local log="$out/$name.log"
  local threads=$threads
  if [ "$expect" != pass ]; then
    threads=1
  fi
  echo "model $name: expect ${expect}"
  if ! rumur --threads "$threads" --deadlock-detection off --colour off \
         --set-capacity 1073741824 --output "$out/$name.c" "$out/$name.m" \
     || ! cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "  FAIL (does not build)"
    summary+=("$(printf '%-32s %s' "$name" "FAIL (does not build)")")
    failed=$((failed + 1))
    return
  fi
  local start=$SECONDS status=0
  timeout "$limit" "$out/$name" >"$log" 2>&1 || status=$?
  local wall=$((SECONDS - start))
  local figures
  figures=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' "$log" | tr -s ' \t' ' ' || true)
  local error
  error=$(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//' || true)
  local steps
  steps=$(grep -cE '^(Rule|Startstate) .* fired\.$' "$log" || true)
  local verdict
  if [ "$status" -eq 124 ]; then
    verdict="FAIL (over ${limit} s)"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      verdict=PASS
    else
      verdict="FAIL (${error:-exit $status})"
    fi
  elif [ "$status" -ne 0 ] && [[ "$error" == *"$expect"* ]]; then
    verdict="PASS (caught after $((steps - 1)) steps)"
  else
    verdict="FAIL (expected '$expect', got '${error:-exit $status}')"
  fi
  echo "  ${figures:-no figures} ${threads} threads, ${wall} s wall; $verdict"
  summary+=("$(printf '%-32s %s' "$name" "$verdict")")
  if [[ "$verdict" == PASS* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# message model, ordering attributes with three TLPs
derive message_order egq_message
check message_order pass

# message model, admission and deadlock with four plain TLPs; the liveness
# check would take most of the time limit here, and the invariant that some
# TLP can move stands for it
admission=('s/^  TLPS: 3;/  TLPS: 4;/' 's/^  ORDER_ATTRIBUTES: 1;/  ORDER_ATTRIBUTES: 0;/'
           '/^liveness/,$d')
derive message_admission egq_message "${admission[@]}"
check message_admission pass

# pipeline model
derive pipeline egq_pipeline
check pipeline pass

# pipeline model at four entries, VC 0 only, so that a queue holds three
# entries in the cycle after it issued and its third need is fetched
deep=('s/^  ENTRIES: 3;/  ENTRIES: 4;/'
      's/^    (!allocate -> v = 0 & x = WRITE & credit = 0)$/    v = 0 \& (!allocate -> x = WRITE \& credit = 0)/')
derive pipeline_deep egq_pipeline "${deep[@]}"
check pipeline_deep pass

# five entries, VC 0 writes and plain reads with one ordering ID, so that a
# fourth entry stands behind the one fetched as third
long=('s/^  ENTRIES: 3;/  ENTRIES: 5;/' 's/^  id_t: scalarset(2);/  id_t: scalarset(1);/'
      's/^    (!allocate -> v = 0 & x = WRITE & credit = 0)$/    v = 0 \& (x = WRITE | x = LONG_WRITE | x = READ) \& (!allocate -> x = WRITE \& credit = 0)/')
derive pipeline_long egq_pipeline "${long[@]}"
check pipeline_long pass

# broken rules that each model must catch
derive broken_ro_read egq_message \
  's/^  if tlp\[t\]\.kind = COMPLETION & tlp\[t\]\.ro then$/  if tlp[t].ro then/'
check broken_ro_read "ordering rule broken"

derive broken_pool_threshold egq_message "${admission[@]}" \
  's/pool_used_entries() + 2 <= POOL_ENTRIES & pool_used_lines() + 2 <= POOL_LINES;/pool_used_entries() + 1 <= POOL_ENTRIES \& pool_used_lines() + 1 <= POOL_LINES;/'
check broken_pool_threshold "shared pool never over-committed"

derive broken_no_reservation egq_message "${admission[@]}" \
  's/^  return pool_ok | (used_entries\[v\]\[k\] = 0 & !accept\[v\]\[k\]);$/  return pool_ok;/'
check broken_no_reservation "some TLP can move"

derive broken_no_refund egq_message "${admission[@]}" \
  '/^      refund(credit\[v\]\[k\]\.hdr, 1);$/d'
check broken_no_refund "some TLP can move"

derive broken_shared_infinite egq_message \
  's/^    take_update(credit\[v\]\[k\]\.hdr, hdr_infinite ? 0 : RX_BUFFER);$/    take_update(credit[v][k].hdr, hdr_infinite | data_infinite ? 0 : RX_BUFFER);/'
check broken_shared_infinite "header credit overrun"

derive broken_line_not_taken egq_message \
  '/^    line\[l\]\.held := true;$/d'
check broken_line_not_taken "every entry and line held by exactly one TLP"

derive broken_r1 egq_pipeline \
  's/^        if valid\[j\] & !(issue & j = p) then$/        if valid[j] then/'
check broken_r1 "queue without a head"

derive broken_no_mask egq_pipeline \
  's/^      ready_now\[i\] := (entry\[i\]\.ready & !(picked & pick = i))$/      ready_now[i] := entry[i].ready/'
check broken_no_mask "entry issued twice"

derive broken_no_bypass egq_pipeline \
  's/^                      | (entry\[i\]\.almost & picked & entry\[i\]\.blocker = pick);$/                      ;/'
check broken_no_bypass "issue cycle lost"

derive broken_one_credit_result egq_pipeline \
  's/^          candidate\[entry\[i\]\.vc\]\[entry\[i\]\.kind\] := queue\[entry\[i\]\.vc\]\[entry\[i\]\.kind\]\.next_fits;$/          candidate[entry[i].vc][entry[i].kind] := queue[entry[i].vc][entry[i].kind].head_fits;/'
check broken_one_credit_result "credits exceeded"

derive broken_ido_any_id egq_pipeline \
  's/^    return id = entry\[j\]\.id;$/    return false;/'
check broken_ido_any_id "ordering rule broken"

# wrong forms of the kept needs, caught by the need invariant
third_bypass='s/^          queue\[qv\]\[qk\]\.third_need := add & size = 2 ? alloc_need : third_held;$/          queue[qv][qk].third_need := third_held;/'
next_not_shifted='s/^        next_held := was_popped ? queue\[qv\]\[qk\]\.third_need : queue\[qv\]\[qk\]\.next_need;$/        next_held := queue[qv][qk].next_need;/'
third_not_fetched='s/^        third_held := was_popped ? fetched : queue\[qv\]\[qk\]\.third_need;$/        third_held := queue[qv][qk].third_need;/'
needs="queue needs are those of its first three entries"

derive broken_third_bypass egq_pipeline "$third_bypass"
check broken_third_bypass "$needs"

derive broken_third_behind_one egq_pipeline \
  's/^          queue\[qv\]\[qk\]\.third_need := add & size = 2 ? alloc_need : third_held;$/          queue[qv][qk].third_need := add \& size = 1 ? alloc_need : third_held;/'
check broken_third_behind_one "$needs"

derive broken_next_not_shifted egq_pipeline "$next_not_shifted"
check broken_next_not_shifted "$needs"

derive broken_third_not_fetched egq_pipeline "${deep[@]}" "$third_not_fetched"
check broken_third_not_fetched "$needs"

derive broken_third_unmasked egq_pipeline "${long[@]}" \
  's/^                      & forall j: entry_t do entry\[i\]\.age\[j\] -> head_now\[j\] | second_now\[j\] end;$/                      ;/'
check broken_third_unmasked "two third entries in one queue"

# the same wrong needs without the need invariant and with every unread need
# kept as the RTL keeps it, so that the credit check must catch them
unread=('/^    -- Clear every need that the next cycle/,/^$/d' '/^invariant "queue needs/,$d')
derive broken_third_bypass_credit egq_pipeline "${unread[@]}" "$third_bypass"
check broken_third_bypass_credit "credits exceeded"

derive broken_next_not_shifted_credit egq_pipeline "${unread[@]}" "$next_not_shifted"
check broken_next_not_shifted_credit "credits exceeded"

derive broken_third_not_fetched_credit egq_pipeline "${long[@]}" "${unread[@]}" "$third_not_fetched"
check broken_third_not_fetched_credit "credits exceeded"

# root gate closed too early: one cycle of settling after an event, or none
# after a FIFO pop
derive broken_gate_one_cycle egq_pipeline \
  's/^    gate_open := allocate | quiet <= 2;$/    gate_open := allocate | quiet <= 1;/'
check broken_gate_one_cycle "issue behind a closed gate"

derive broken_gate_no_pop egq_pipeline \
  '/^  undefine fifo\[fill\];$/{n;d}'
check broken_gate_no_pop "issue behind a closed gate"

# stronger readings of the specification, each with its counterexample: a
# WRR table that gives a VC no slot, and an issue, not only a candidate, in
# the cycle after an entry's only blocker has issued
derive table_without_vc1 egq_pipeline 's/^  return s = 1 ? 1 : 0;$/  return 0;/'
check table_without_vc1 "candidate left without an issue"

derive consecutive_issue egq_pipeline \
  's/^        assert candidate\[entry\[i\]\.vc\]\[entry\[i\]\.kind\] "issue cycle lost";$/        assert candidate[entry[i].vc][entry[i].kind] \& (!(entry[i].almost \& picked \& entry[i].blocker = pick) | fill = FIFO_DEPTH | (issue \& p = i)) "issue cycle lost";/'
check consecutive_issue "issue cycle lost"

echo
printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
