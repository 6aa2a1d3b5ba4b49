#!/bin/bash
# usage: scripts/handoff_liberty.sh VIEW COPY
# writes the hand-off copy of a timing view with the estimate note in its library comment
set -eo pipefail

view=$1
copy=$2
note="ESTIMATE: the SRAM and register-file macros inside are timed from the kit's typical-only models at every corner, so the slow and fast figures of every path through a macro are estimates"

# the timing model writer leaves the library comment empty, and any other comment stops the copy
# rather than being overwritten
if [ "$(grep -c '^  comment *: "";$' "$view")" != 1 ]; then
  echo "handoff_liberty: $view has no single empty library comment" >&2
  exit 1
fi
sed "0,/^  comment *: \"\";\$/s//  comment : \"$note\";/" "$view" > "$copy"
grep -q "^  comment : \"ESTIMATE: " "$copy"
