#!/bin/sh
set -eu

protocol=$(cd "$(dirname "$0")" && pwd)
out=${1:-$protocol/../build/protocol}
threads=${MODEL_THREADS:-4}
mkdir -p "$out"
command -v rumur > /dev/null || { echo "FAIL rumur not found (Debian package rumur)"; exit 1; }

failures=0
printf '%-34s %-9s %10s %8s  %s\n' run result states seconds expected

# CHECK ONE CONFIGURATION
# run NAME MODEL SLOTS VARIANT EXPECTED [SED SCRIPT]
# EXPECTED is "pass" or the text of the one error that the run must report.
# A sed script that leaves the model unchanged is a failure of the run.
run() {
  name=$1
  model=$2
  slots=$3
  variant=$4
  expected=$5
  edit=${6:-}

  sed -e "s/^  SLOTS: 2; /  SLOTS: $slots; /" -e "s/^  VARIANT: 0;/  VARIANT: $variant;/" \
      ${edit:+-e "$edit"} "$protocol/txd_$model.m" > "$out/$name.m"
  grep -q "^  SLOTS: $slots; " "$out/$name.m" && grep -q "^  VARIANT: $variant;" "$out/$name.m" || {
    echo "FAIL $name: size or variant not set in $model"
    failures=$((failures + 1))
    return
  }
  if [ -n "$edit" ]; then
    sed -e "s/^  SLOTS: 2; /  SLOTS: $slots; /" -e "s/^  VARIANT: 0;/  VARIANT: $variant;/" \
        "$protocol/txd_$model.m" | cmp -s - "$out/$name.m" && {
      echo "FAIL $name: edit does not change $model"
      failures=$((failures + 1))
      return
    }
  fi

  # A run that must fail uses one thread, so that it stops at its first error.
  run_threads=$threads
  [ "$expected" = pass ] || run_threads=1
  rumur --quiet --threads "$run_threads" --output "$out/$name.c" "$out/$name.m"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  start=$(date +%s%N)
  status=0
  "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out/$name.log")

  result=FAIL
  if [ "$expected" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
      result=pass
    fi
  elif [ "$status" -ne 0 ] && grep -q "1 error(s) found" "$out/$name.log" && grep -qF "$expected" "$out/$name.log"; then
    result="fails"
  fi
  [ "$result" = FAIL ] && failures=$((failures + 1))
  printf '%-34s %-9s %10s %8s  %s\n' "$name" "$result" "${states:-?}" "$((milliseconds / 1000)).$((milliseconds % 1000 / 100))" "$expected"
}

no_covers='/^cover /d'
no_forced_cover='/^cover "retry waits behind a busy head"/d'
no_reset_cover='/^cover "invalidation meets a ring reset"/d'
no_invalidation='s/^  INVALIDATION: true;/  INVALIDATION: false;/
/^cover "invalidation /d'

# The invalidation fits in five minutes only with one request, one hit and
# one release in flight. Any reset makes a state with nothing outstanding
# reachable, so liveness is checked in the run without resets and left out of
# the run with them.
small='s/^  REQUESTS: 2; /  REQUESTS: 1; /
s/^  HITS: 2; /  HITS: 1; /
s/^  RELEASES: 2; /  RELEASES: 1; /'
resets="$small
s/^  RESETS: false; /  RESETS: true;  /
/^liveness /{N;d}"

# MESSAGE MODEL
run messages                  messages 2 0 pass "$no_invalidation"
run messages_invalidation     messages 2 0 pass "$small
$no_reset_cover"
run messages_resets           messages 2 0 pass "$resets"
run messages_fill_done_direct messages 2 1 "read finds its entry valid" "$no_invalidation
$no_covers"
run messages_hit_no_reader    messages 2 2 "read finds its entry valid" "$no_invalidation
$no_covers"
run messages_clear_fills      messages 2 3 'invariant "after the clear every valid entry holds a block fetched after the write" failed' "$small
$no_covers"
run messages_raise_on_stale   messages 2 4 "INVALIDATE reads 1 only after a clear that follows the write" "$resets
$no_covers"

# PIPELINE MODEL
# At 2 miss-queue entries the request input never holds a request beside an
# unallocated entry, so the forced retry is only reached at 3. The runs at 3
# entries and the variants of the miss handling leave the invalidation out.
run pipeline                  pipeline 2 0 pass "$no_forced_cover"
run pipeline_forced_retry     pipeline 2 0 'cover "retry waits behind a busy head" not hit' "$no_invalidation"
run pipeline_3                pipeline 3 0 pass "$no_invalidation"
run pipeline_no_bypass        pipeline 2 1 'invariant "waiting and ready entries match their way" failed' "$no_invalidation
$no_covers"
run pipeline_no_ready_lag     pipeline 2 2 'invariant "buffered requests have a miss-queue entry" failed' "$no_invalidation
$no_covers"
run pipeline_victim_readers   pipeline 2 3 "victim is neither pending nor read" "$no_invalidation
$no_covers"
run pipeline_retry_reoffer    pipeline 2 4 'invariant "retry offers an unallocated entry" failed' "$no_invalidation
$no_covers"
run pipeline_replay_reoffer   pipeline 2 5 'invariant "replay reads a valid entry of its key" failed' "$no_invalidation
$no_covers"
run pipeline_retry_free_way   pipeline 2 6 'liveness property "every request can be answered" violated' "$no_invalidation
$no_covers"
run pipeline_clear_fills      pipeline 2 7 "no fetch outstanding at the clear" "$no_covers"
run pipeline_no_ready_hold    pipeline 2 8 "no request accepted after S + 1 until the clear" "$no_covers"

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures model runs"
  exit 1
fi
echo "PASS every model run as expected"
