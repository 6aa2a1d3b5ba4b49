#!/bin/bash
# usage: model/run_models.sh [build directory]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/model}
threads=${THREADS:-2}
limit=300
mkdir -p "$build"

# each run is a model and the constants it overrides. The full-size models
# take longer than the limit, so they are checked in these parts. A run
# followed by "~ text" has one rule switched off and passes only when it
# fails with a message that matches the text.
ordering="SLICES=1 DOMAINS=1 LINES=1 SNOOP_TRAFFIC=false FENCE_DOMAINS=1 PLAIN_DOMAINS=1 IS_DEPTH=1 RELEASE_DEPTH=1 WRITE_LIMIT=5"
slices="SLICES=2 DOMAINS=2 LINES=1 WAYS=1 SNOOP_TRAFFIC=false FENCE_DOMAINS=0 PLAIN_DOMAINS=1 FLAG_SLOTS=1 RELEASE_DEPTH=1 WRITE_LIMIT=5"
flags="SLICES=1 DOMAINS=1 LINES=1 WAYS=1 EPOCHS=2 SNOOP_TRAFFIC=false FENCE_DOMAINS=1 SLICE_IN_DEPTH=2 WRITE_BUFFER_DEPTH=1 GO_QUEUE_DEPTH=1 FLAG_SLOTS=1 RELEASE_DEPTH=1 WRITE_LIMIT=4 COUNT_MOD=5 OUTSTANDING_LIMIT=4 REDUCE_STATE=true"
release="SLICES=2 DOMAINS=2 LINES=1 WAYS=1 SNOOP_TRAFFIC=false FENCE_DOMAINS=0 PLAIN_DOMAINS=1 FLAG_SLOTS=2 RELEASE_DEPTH=2 WRITE_LIMIT=4"
steering="SLICES=2 DOMAINS=2 LINES=1 WAYS=1 EPOCHS=1 FENCE_TRAFFIC=false SNOOP_TRAFFIC=false SLICE_IN_DEPTH=2 WRITE_BUFFER_DEPTH=1 GO_QUEUE_DEPTH=1 FLAG_SLOTS=1 RELEASE_DEPTH=1 WRITE_LIMIT=4 COUNT_MOD=5 OUTSTANDING_LIMIT=4 PLAIN_DOMAINS=1 REDUCE_STATE=true"
credits="SLICES=2 DOMAINS=2 LINES=1 WAYS=1 EPOCHS=1 FENCE_TRAFFIC=false SNOOP_TRAFFIC=false SLICE_IN_DEPTH=2 WRITE_BUFFER_DEPTH=1 GO_QUEUE_DEPTH=1 FLAG_SLOTS=2 RELEASE_DEPTH=1 WRITE_LIMIT=3 COUNT_MOD=5 OUTSTANDING_LIMIT=4 PLAIN_DOMAINS=1 REDUCE_STATE=true"
runs=(
  "messages_ordering   ftr_messages $ordering"
  "messages_domains    ftr_messages SLICES=1 DOMAINS=2 LINES=1 SNOOP_TRAFFIC=false FENCE_DOMAINS=1 PLAIN_DOMAINS=0 IS_DEPTH=1 RELEASE_DEPTH=1"
  "messages_snoops     ftr_messages SLICES=1 DOMAINS=1 LINES=2 ORDER_TRAFFIC=false IS_DEPTH=1"
  "messages_slices     ftr_messages $slices"
  "messages_release    ftr_messages $release"
  "messages_fences     ftr_messages SLICES=2 DOMAINS=2 LINES=1 WAYS=1 SNOOP_TRAFFIC=false FENCE_DOMAINS=1 PLAIN_DOMAINS=1 FLAG_SLOTS=1 RELEASE_DEPTH=1 WRITE_LIMIT=3"
  "pipeline_slice      ftr_pipeline SLICES=1 DOMAINS=1 FENCE_TRAFFIC=false FLAG_TRAFFIC=false REDUCE_STATE=true"
  "pipeline_engine     ftr_pipeline SLICES=1 DOMAINS=1 LINES=1 EPOCHS=3 SNOOP_TRAFFIC=false FLAG_TRAFFIC=false SLICE_IN_DEPTH=1 WRITE_BUFFER_DEPTH=1 GO_QUEUE_DEPTH=1 OUTSTANDING_LIMIT=2 COUNT_MOD=3 WRITE_LIMIT=3"
  "pipeline_flags      ftr_pipeline $flags"
  "pipeline_steering   ftr_pipeline $steering"
  "pipeline_credits    ftr_pipeline $credits"
  "no_yield            ftr_messages $ordering AGED_FLAG_YIELDS=false ~ line order: write issued ahead"
  "no_wait_rule        ftr_messages $slices RELEASE_WAITS_AFTER_IS_WAIT=false ~ (flag|line) order: "
  "no_domain_rule      ftr_messages $slices ONE_SLICE_PER_DOMAIN=false ~ flag order: "
  "no_is_flag_rule     ftr_messages $slices RELEASE_WAITS_FOR_IS_FLAG=false ~ no two slices hold flags of one domain|flag order: "
  "no_one_flag_rule    ftr_messages $slices ONE_FLAG_PER_SLICE=false ~ no two slices hold flags of one domain|flag order: "
  "no_release_order    ftr_messages $release RELEASE_DOMAIN_ORDER=false ~ flag order: "
  "no_push_stage       ftr_pipeline $flags BYPASS_SEES_PUSH_STAGE=false ~ flag order: "
  "no_released_wait    ftr_pipeline $flags BYPASS_WAITS_FOR_RELEASED=false ~ flag order: "
  "no_inside_wait      ftr_pipeline $steering BYPASS_WAITS_FOR_SLICES=false ~ flag order: |no two slices hold flags of one domain"
  "no_is_flag_bypass   ftr_pipeline $steering BYPASS_WAITS_FOR_IS_FLAG=false ~ flag order: |no two slices hold flags of one domain"
  "no_pipeline_yield   ftr_pipeline $steering AGED_FLAG_YIELDS=false ~ line order: "
  "no_pipeline_wait    ftr_pipeline $steering RELEASE_WAITS_AFTER_IS_WAIT=false ~ (flag|line) order: "
  "no_pipeline_is_flag ftr_pipeline $steering RELEASE_WAITS_FOR_IS_FLAG=false ~ flag order: |no two slices hold flags of one domain"
  "no_pipeline_one     ftr_pipeline $steering ONE_FLAG_PER_SLICE=false ~ flag order: |no two slices hold flags of one domain"
  "no_pipeline_domain  ftr_pipeline $steering ONE_SLICE_PER_DOMAIN=false ~ flag order: "
  "no_after_is_flag    ftr_pipeline $steering RELEASE_WAITS_AFTER_IS_FLAG=false ~ a slice holds at most one flag|no two slices hold flags of one domain|flag order: "
  "no_pipeline_release ftr_pipeline $steering RELEASE_DOMAIN_ORDER=false ~ flag order: |no two slices hold flags of one domain"
  "no_release_credit   ftr_pipeline $flags RELEASE_CREDITS=false ~ released flag finds room in its release buffer"
)
if [ -n "${EXTRA_RUNS:-}" ]; then
  IFS=';' read -r -a extra <<< "$EXTRA_RUNS"
  runs+=("${extra[@]}")
fi

status=0
printf '%-22s %12s %8s  %s\n' run states seconds result
for entry in "${runs[@]}"; do
  expected=
  if [[ $entry == *" ~ "* ]]; then
    expected=${entry#* ~ }
    entry=${entry%% ~ *}
  fi
  read -r name model settings <<< "$entry"
  case $name in ${ONLY:-*}) ;; *) continue ;; esac
  source=${MODEL_DIR:-$root/model}/$model.m
  expressions=()
  for setting in $settings; do
    expressions+=(-e "s/^\(  ${setting%%=*}: \).*;/\1${setting#*=};/")
  done

  rm -f "$build/$name.log"
  result=pass
  failure=
  start=$(date +%s)
  if [ ! -r "$source" ] || ! sed "${expressions[@]}" "$source" > "$build/$name.m"; then
    result="no model $source"
  elif ! rumur --threads "$threads" --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1; then
    result="rumur error"
  elif ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    result="compile error"
  else
    timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
    code=$?
    if [ "$code" -eq 124 ]; then
      result="over ${limit} s"
    elif [ "$code" -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
      failure=$(grep -m1 -A2 'error trace for' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
      if grep -q "not hit" "$build/$name.log"; then
        failure=$(grep -m1 'not hit' "$build/$name.log" | sed 's/^[[:space:]]*//')
      fi
      result="FAIL: $failure"
    fi
  fi

  # a run with a rule switched off must fail, and for the expected reason
  if [ -n "$expected" ]; then
    if [ -n "$failure" ] && grep -qE "$expected" <<< "$failure"; then
      result="pass (fails as expected: $failure)"
    elif [ "$result" = pass ]; then
      result="FAIL: passed, expected a failure matching '$expected'"
    elif [ -n "$failure" ]; then
      result="FAIL: expected '$expected', got: $failure"
    fi
  fi

  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '^[[:space:]]*[0-9]* states,' "$build/$name.log" 2>/dev/null | tail -1 | grep -o '[0-9]*')
  if [ "$result" = pass ] && [ "${states:-0}" -eq 0 ]; then
    result="FAIL: no states explored"
  fi
  printf '%-22s %12s %8s  %s\n' "$name" "${states:--}" "$seconds" "$result"
  [ "${result%% *}" = pass ] || status=1
done

exit $status
