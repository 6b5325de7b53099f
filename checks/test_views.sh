#!/bin/bash
# Bad views that the view check must refuse, made in $VIEWS_TESTS/bad by make

set -u
tests=$VIEWS_TESTS
bad=$tests/bad
passed=0
failed=0

# The good views first, so that each case can say whether the failure it
# shows is its own or was there already.
rm -rf $tests/good
${MAKE:-make} --no-print-directory check-views VIEWS_CHECKS=$tests/good > $tests/good.log 2>&1
echo "good views: $(grep -c '^FAIL ' $tests/good.log) failures (log in $tests/good.log)"

# expect NAME MESSAGE [VARIABLE=VALUE ...]
expect() {
  local name=$1 message=$2
  shift 2
  local log=$tests/$name.log
  rm -rf $tests/$name
  if ${MAKE:-make} --no-print-directory check-views VIEWS_CHECKS=$tests/$name "$@" > "$log" 2>&1; then
    echo "$name: the check passed a bad view"
    failed=$((failed + 1))
  elif line=$(grep -m1 -E "$message" "$log"); then
    if grep -q -E "$message" $tests/good.log; then
      echo "$name: failed with '$message', but so do the good views (log in $log)"
      failed=$((failed + 1))
    else
      echo "$name: refused, $line"
      passed=$((passed + 1))
    fi
  else
    echo "$name: failed, but not with '$message' (log in $log)"
    failed=$((failed + 1))
  fi
}

expect moved_pin "FAIL pin_shapes: 1 LEF pins differ .*cfg_slot_map\[0\]" VIEWS_TILE_LEF=$bad/moved_pin.lef
expect dropped_arc "FAIL timing: slow sensor_weight_in: the model has no setup arc for sens_valid" \
  VIEWS_TOP_LIB_slow=$bad/dropped_arc.lib
expect slowed_arc "FAIL timing: fast act_out late: the model is pessimistic by 0\.10[0-9] ns at act_valid rise" \
  VIEWS_TOP_LIB_fast=$bad/slowed_arc.lib
expect shrunk_setup "FAIL timing: slow act_ready_in setup: the model is optimistic by 0\.0[5-9][0-9] ns at act_ready rise .*pin slew 0\.5 ns" \
  VIEWS_TOP_LIB_slow=$bad/shrunk_setup.lib

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
