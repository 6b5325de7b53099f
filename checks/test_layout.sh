#!/bin/bash
# Bad inputs that the layout and timing checks must refuse, made in $LAYOUT_TESTS/bad by make

set -u
tests=$LAYOUT_TESTS
bad=$tests/bad
passed=0
failed=0

# The good inputs first, so that each case can say whether the failure it
# shows is its own or was there already.
rm -rf $tests/good
${MAKE:-make} --no-print-directory -k own-checks-layout LAYOUT_CHECKS=$tests/good > $tests/good.log 2>&1
echo "good inputs: $(grep -c '^FAIL ' $tests/good.log) failures (log in $tests/good.log)"

# expect NAME MESSAGE TARGET [VARIABLE=VALUE ...]
expect() {
  local name=$1 message=$2 target=$3
  shift 3
  local log=$tests/$name.log
  rm -rf $tests/$name
  if ${MAKE:-make} --no-print-directory "$target" LAYOUT_CHECKS=$tests/$name "$@" > "$log" 2>&1; then
    echo "$name: the check passed a bad input"
    failed=$((failed + 1))
  elif line=$(grep -m1 -E "$message" "$log"); then
    local note=""
    if grep -q -E "$message" $tests/good.log; then
      note=" (the good inputs fail so too)"
    fi
    echo "$name: refused, $line$note"
    passed=$((passed + 1))
  else
    echo "$name: failed, but not with '$message' (log in $log)"
    failed=$((failed + 1))
  fi
}

# expect_pass NAME MESSAGE TARGET [VARIABLE=VALUE ...], for an input that
# must not raise MESSAGE
expect_pass() {
  local name=$1 message=$2 target=$3
  shift 3
  local log=$tests/$name.log
  rm -rf $tests/$name
  ${MAKE:-make} --no-print-directory "$target" LAYOUT_CHECKS=$tests/$name "$@" > "$log" 2>&1
  if grep -q -E "$message" "$log" || ! grep -q -E '^(  |Layout check|Flat timing)' "$log"; then
    echo "$name: not accepted (log in $log)"
    failed=$((failed + 1))
  else
    echo "$name: accepted"
    passed=$((passed + 1))
  fi
}

# Top floorplan
for case in channel_31um:"FAIL channels: channel .* 31.00 um" outline_off:"FAIL outline" \
    pin_north:"FAIL pin_sides: sens_valid is on the north edge" tile_turned:"FAIL pin_sides: .* do not face the spine" \
    tm2_pair_4um:"FAIL tm2_spacing: .* 4.00 um apart"; do
  expect ${case%%:*} "${case#*:}" check-top-layout LAYOUT_TOP_DEF=$bad/${case%%:*}.def
done

# Tile floorplan
expect spare_far "FAIL spare_reach: 1 cells stand farther" check-tile-layout LAYOUT_TILE_DEF=$bad/spare_far.def
expect pin_south "FAIL pin_sides: .* res_valid" check-tile-layout LAYOUT_TILE_DEF=$bad/pin_south.def
expect utilization_low "FAIL utilization" check-tile-layout LAYOUT_TILE_DEF=$bad/utilization_low.def
expect_pass utilization_on_plan "FAIL utilization" check-tile-layout LAYOUT_TILE_DEF=$bad/utilization_on_plan.def

# Flat timing and clock tree, in the functional mode at the slow corner
session=flat/func_slow/pass
expect tight_period "FAIL setup" $tests/tight_period/$session FLAT_TIMING_SDC_func_slow=$bad/tight.sdc
expect tight_hold "FAIL hold" $tests/tight_hold/$session FLAT_TIMING_SDC_func_slow=$bad/tight.sdc
expect clock_slew "FAIL clock_slew" $tests/clock_slew/$session FLAT_SDC_func=$bad/clock_slew.sdc FLAT_CLOCKS=propagated
expect tile_pin_late "FAIL clock_tree: skew .* between the tile clock pins" $tests/tile_pin_late/$session \
  FLAT_TOP_SPEF_slow=$bad/tile_pin_late.spef FLAT_CLOCKS=propagated
expect root_slow "FAIL clock_tree: insertion delay" $tests/root_slow/$session FLAT_TOP_SPEF_slow=$bad/root_slow.spef \
  FLAT_CLOCKS=propagated
expect fabric_root_slow "FAIL clock_tree: fabric_clk insertion delay" $tests/fabric_root_slow/$session \
  FLAT_TOP_SPEF_slow=$bad/fabric_root_slow.spef FLAT_CLOCKS=propagated
expect missing_parasitics "No rule to make target .*missing.spef" $tests/missing_parasitics/$session \
  FLAT_TOP_SPEF_slow=$bad/missing.spef

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
