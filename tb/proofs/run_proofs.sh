#!/bin/sh
# ======================================================================
# run_proofs.sh  Runs the mutant proofs and their failing controls
# ======================================================================
# Usage: tb/proofs/run_proofs.sh [build folder] [proof file]

out=$(realpath -m "${1:-build/proofs}")
only=$2
cd "$(dirname "$0")" || exit 2
mkdir -p "$out"
status=0

# file, task, expected verdict
while read -r file task expected; do
  [ -n "$only" ] && [ "$file" != "$only" ] && continue
  name=${file%.sby}_$task
  timeout 1200 sby -f -d "$out/$name" "$file" "$task" > "$out/$name.log" 2>&1
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$out/$name.log" | tail -n 1)
  if [ "$verdict" = "$expected" ]; then
    echo "ok    $name: $verdict"
  else
    echo "FAIL  $name: ${verdict:-no verdict}, expected $expected"
    status=1
  fi
done <<'LIST'
row_command.sby proof    PASS
row_command.sby source   PASS
row_command.sby free_row FAIL
row_command.sby no_valid FAIL
xop_coefficient.sby busy       PASS
xop_coefficient.sby proof      PASS
xop_coefficient.sby any_op     FAIL
xop_coefficient.sby free_ready UNKNOWN
disc_q.sby      proof    PASS
disc_q.sby      hold     FAIL
group_clock.sby proof      PASS
group_clock.sby free_read  FAIL
group_clock.sby mid_reset  FAIL
group_clock.sby source     PASS
group_clock.sby group_zero FAIL
LIST

exit $status
