#!/bin/bash
# Verdict on one run of the testbench with the bound checkers: bound_verdict.sh LOG STATUS

log=$1
status=$2
name=$(basename "$(dirname "$log")")

if [ ! -s "$log" ]; then
  echo "$name: FAIL, no log"
  exit 1
fi

# Bench
problems=""
[ "$status" -eq 0 ] || problems="$problems, the simulator exited with $status"
last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
[ "$last" = "BENCH PASS" ] || problems="$problems, no BENCH PASS"
grep -q "^BENCH FAIL" "$log" && problems="$problems, BENCH FAIL"

# Checkers: one state checker, one clock gate checker in each tile, and
# the power gate checkers of the blend, the decoder, the FIFO and each tile
[ "$(grep -c "^state check passed" "$log")" -eq 1 ] || problems="$problems, no state check pass line"
for tile in 0 1 2 3 4 5; do
  count=$(grep -c "^clock gate check passed in .*\.u_tile$tile\.u_gate_checker:" "$log")
  [ "$count" -eq 1 ] || problems="$problems, no clock gate pass line for u_tile$tile"
done
for unit in u_blend u_packet_decoder u_refill_fifo u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5; do
  count=$(grep -c "^power gate check passed in .*\.$unit\.u_power_gate_checker:" "$log")
  [ "$count" -eq 1 ] || problems="$problems, no power gate pass line for $unit"
done
grep -q "check FAILED" "$log" && problems="$problems, a checker failed"

if [ -n "$problems" ]; then
  echo "$name: FAIL${problems}"
  grep -E "^(ERROR|state check|clock gate check|power gate check)|rror" "$log" | head -12
  exit 1
fi
echo "$name: $(grep "^state check passed" "$log" | sed 's/^state check passed: //')"
updates=$(for tile in 0 1 2 3 4 5; do
  grep "^clock gate check passed in .*\.u_tile$tile\." "$log" | sed -E 's/.*: ([0-9]+) updates.*/\1/'
done)
echo "$name: full updates in u_tile0 to u_tile5:" $updates
