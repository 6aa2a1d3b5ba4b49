#!/bin/bash
# usage: scripts/handoff_partitions.sh write LIST FILE...
#        scripts/handoff_partitions.sh compare [ROOT]
set -eo pipefail

partitions="line_slice epoch_engine"
tops="fence_tracker fence_tracker_rev2"
here=$(dirname "$0")

# list of the partition views a top was built with, by their hand-off names
# a partition's GDS is its build folder's final.gds, and a Liberty view is hashed in its hand-off
# form, with the estimate note, so that the list can be matched with the partition's own hand-off
write() {
  local list=$1
  shift
  local scratch
  scratch=$(mktemp -d)
  trap "rm -rf $scratch" EXIT
  : > "$list.new"
  for path in "$@"; do
    local name
    name=$(basename "$path")
    case $name in
      final.gds) name=$(basename "$(dirname "$path")").gds ;;
      *.lib)
        "$here/handoff_liberty.sh" "$path" "$scratch/$name"
        path=$scratch/$name ;;
    esac
    local hash
    hash=$(sha256sum < "$path" | cut -d' ' -f1)
    echo "$hash  $name" >> "$list.new"
  done
  sort -k2 "$list.new" > "$list"
  rm "$list.new"
}

failed=0
item() {
  printf '%-4s  %-42s %s\n' "$([ "$1" = 1 ] && echo PASS || echo FAIL)" "$2" "$3"
  [ "$1" = 1 ] || failed=1
}

compare() {
  local root=${1:-build/handoff}
  echo "handoff_partitions: partition views of $tops in $root"

  # every top names the same ten views
  local expected=""
  for partition in $partitions; do
    expected+="$partition.gds $partition.lef ${partition}_fast.lib ${partition}_slow.lib ${partition}_typical.lib "
  done
  expected=$(echo $expected | tr ' ' '\n' | sort | tr '\n' ' ')
  for top in $tops; do
    local list=$root/$top/PARTITIONS.sha256
    if [ ! -f "$list" ]; then
      item 0 "list $top" "missing"
      continue
    fi
    local names
    names=$(awk '{print $2}' "$list" | sort | tr '\n' ' ')
    if [ "$names" = "$expected" ]; then
      item 1 "list $top" "$(wc -l < "$list") views"
    else
      item 0 "list $top" "names $names"
    fi
    if grep -q "  PARTITIONS.sha256$" "$root/$top/SHA256SUMS" 2>/dev/null \
        && (cd "$root/$top" && grep "  PARTITIONS.sha256$" SHA256SUMS | sha256sum -c --quiet - >/dev/null 2>&1); then
      item 1 "sha256 $top/PARTITIONS.sha256" "as listed in SHA256SUMS"
    else
      item 0 "sha256 $top/PARTITIONS.sha256" "absent from SHA256SUMS or not as listed"
    fi
  done

  # both revisions, line by line
  local first=$root/fence_tracker/PARTITIONS.sha256
  local second=$root/fence_tracker_rev2/PARTITIONS.sha256
  if [ -f "$first" ] && [ -f "$second" ] && cmp -s "$first" "$second"; then
    item 1 "revisions" "both lists identical"
  else
    item 0 "revisions" "lists differ: $(diff "$first" "$second" 2>&1 | awk '/^[<>]/ {print $1, substr($2, 1, 16), $3}' | head -n 4 | tr '\n' ' ')"
  fi

  # each entry against the partition's own hand-off, both its SHA256SUMS and the file itself
  for top in $tops; do
    local list=$root/$top/PARTITIONS.sha256
    [ -f "$list" ] || continue
    while read -r hash name; do
      local partition=${name%.*}
      partition=${partition%_slow}
      partition=${partition%_typical}
      partition=${partition%_fast}
      local sums=$root/$partition/SHA256SUMS
      local listed
      listed=$(awk -v name="$name" '$2 == name || $2 == "*" name {print $1}' "$sums" 2>/dev/null)
      local actual=""
      [ -f "$root/$partition/$name" ] && actual=$(sha256sum < "$root/$partition/$name" | cut -d' ' -f1)
      if [ "$hash" = "$listed" ] && [ "$hash" = "$actual" ]; then
        item 1 "$top $name" "${hash:0:16}"
      else
        item 0 "$top $name" "${hash:0:16} in the list, ${listed:0:16} in $partition/SHA256SUMS, ${actual:0:16} on file"
      fi
    done < "$list"
  done

  echo "handoff_partitions: $([ $failed = 0 ] && echo PASS || echo FAIL)"
  return $failed
}

case $1 in
  write) shift; write "$@" ;;
  compare) shift; compare "$@" ;;
  *) echo "usage: $0 write LIST FILE... | compare [ROOT]" >&2; exit 2 ;;
esac
