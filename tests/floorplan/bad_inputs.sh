#!/bin/bash
# Bad layouts that the floorplan check must refuse: bad_inputs.sh PLACED.def FOLDER

set -u
good=$1
folder=$2
mkdir -p "$folder"
passed=0
failed=0

# Each case edits one thing in a copy of the placed DEF, and the check must
# fail on it with the expected message.
expect_refusal() {
  local name=$1 message=$2
  local def="$folder/$name.def"
  if make --no-print-directory check-floorplan-tile CHECK_DEF="$def" > "$folder/$name.log" 2>&1; then
    echo "$name: the check passed a bad layout"
    failed=$((failed + 1))
  elif grep -q "$message" "$folder/$name.log"; then
    echo "$name: refused ($(grep -m1 "FAIL: $message" "$folder/$name.log"))"
    passed=$((passed + 1))
  else
    echo "$name: the check failed, but not with '$message'"
    failed=$((failed + 1))
  fi
}

# SRAM turned R0, so its pins face the core's edge
sed -E 's/^( +- u_sram\.u_macro RM_\S+ \+ FIXED \( [0-9]+ [0-9]+ \)) FS ;/\1 N ;/' "$good" > "$folder/sram_r0.def"
expect_refusal sram_r0 "SRAM is R0"

# res_valid moved to the south edge
awk '/^    - res_valid \+ NET/ { pin = 1 }
     pin && /FIXED/ { sub(/\( [0-9]+ [0-9]+ \) N/, "( 502320 360 ) S"); pin = 0 }
     { print }' "$good" > "$folder/pin_south.def"
expect_refusal pin_south "pins not on the north edge"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
