#!/bin/bash
# usage: model/run_models.sh [build directory]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/model}
threads=2
limit=300
mkdir -p "$build"

# each run is a model and the constants it overrides; the full-size models
# take longer than the limit, so they are checked in these parts
runs=(
  "messages_ordering   ftr_messages DOMAINS=1 LINES=1 SNOOP_TRAFFIC=false FENCE_DOMAINS=1 PLAIN_DOMAINS=1"
  "messages_domains    ftr_messages DOMAINS=2 LINES=1 SNOOP_TRAFFIC=false FENCE_DOMAINS=1 PLAIN_DOMAINS=0"
  "messages_snoops     ftr_messages DOMAINS=1 LINES=2 ORDER_TRAFFIC=false"
  "pipeline_slice      ftr_pipeline DOMAINS=1 FENCE_TRAFFIC=false"
  "pipeline_engine     ftr_pipeline DOMAINS=1 LINES=1 EPOCHS=3 SNOOP_TRAFFIC=false WRITE_BUFFER_DEPTH=1 GO_QUEUE_DEPTH=1 OUTSTANDING_LIMIT=2"
)
if [ -n "${EXTRA_RUNS:-}" ]; then
  IFS=';' read -r -a extra <<< "$EXTRA_RUNS"
  runs+=("${extra[@]}")
fi

status=0
printf '%-28s %12s %8s  %s\n' run states seconds result
for entry in "${runs[@]}"; do
  read -r name model settings <<< "$entry"
  case $name in ${ONLY:-*}) ;; *) continue ;; esac
  source=${MODEL_DIR:-$root/model}/$model.m
  expressions=()
  for setting in $settings; do
    expressions+=(-e "s/^\(  ${setting%%=*}: \).*;/\1${setting#*=};/")
  done
  sed "${expressions[@]}" "$source" > "$build/$name.m"

  result=pass
  start=$(date +%s)
  if ! rumur --threads "$threads" --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1; then
    result="rumur error"
  elif ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    result="compile error"
  else
    timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
    code=$?
    if [ "$code" -eq 124 ]; then
      result="over ${limit} s"
    elif [ "$code" -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
      result="FAIL: $(grep -m1 -A2 'error trace for' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')"
      if grep -q "not hit" "$build/$name.log"; then
        result="FAIL: $(grep -m1 'not hit' "$build/$name.log" | sed 's/^[[:space:]]*//')"
      fi
    fi
  fi
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '^[[:space:]]*[0-9]* states,' "$build/$name.log" 2>/dev/null | tail -1 | grep -o '[0-9]*')
  printf '%-28s %12s %8s  %s\n' "$name" "${states:--}" "$seconds" "$result"
  [ "$result" = pass ] || status=1
done

exit $status
