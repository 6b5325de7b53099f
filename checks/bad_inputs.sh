#!/bin/bash
# Bad inputs that the simulation checks must refuse: bad_inputs.sh TILE_NETLIST TOP_NETLIST FOLDER "RTL FILES"

set -u
tile=$1
top=$2
folder=$3
rtl=$4
rm -rf "$folder"
mkdir -p "$folder"
passed=0
failed=0

# Each case runs one check on a copy with one fault, and the check must fail
# with the expected line in its output.
expect_refusal() {
  local name=$1 message=$2
  shift 2
  if make --no-print-directory "$@" SIM_OUT="$folder/$name" > "$folder/$name.log" 2>&1; then
    echo "$name: the check passed a bad input"
    failed=$((failed + 1))
  elif grep -q -- "$message" "$folder/$name.log"; then
    echo "$name: refused ($(grep -m1 -- "$message" "$folder/$name.log"))"
    passed=$((passed + 1))
  else
    echo "$name: the check failed, but not with '$message'"
    failed=$((failed + 1))
  fi
}

# Good tile, whose chain order places the faults
if ! make --no-print-directory scan-shift-tile CHECK_TILE_NETLIST="$tile" SIM_OUT="$folder/good" > "$folder/good.log" 2>&1; then
  echo "good: the check failed on the good tile netlist"
  exit 1
fi
flop() {
  awk -v share="$1" '$1 == 0 { name[++n] = $3 } END { print name[int(n * share) + 1] }' "$folder/good/shift_tile/order.txt"
}
change() {
  tclsh checks/bad_netlist.tcl "$@" || exit 1
}

# Tile chain: two flops exchange their scan inputs, a scan input left open,
# a scan enable tied low
change "$tile" "$folder/swap.v" swap "$(flop 0.33)" "$(flop 0.67)" SCD
expect_refusal swap "registers are on no chain" scan-shift-tile CHECK_TILE_NETLIST="$folder/swap.v"

change "$tile" "$folder/open.v" open "$(flop 0.5)" SCD
expect_refusal open "has no scan input" scan-shift-tile CHECK_TILE_NETLIST="$folder/open.v"

change "$tile" "$folder/enable.v" tie "$(flop 0.5)" SCE "1'b0"
expect_refusal enable "chain 0: FAIL" scan-shift-tile CHECK_TILE_NETLIST="$folder/enable.v"

# Top: the scan inputs of two tiles crossed
change "$top" "$folder/crossed.v" swap u_tile0 u_tile1 scan_in
expect_refusal crossed "starts at scan_in\[1\], not scan_in\[0\]" scan-shift-top \
  CHECK_TOP_NETLIST="$folder/crossed.v" CHECK_TILE_NETLIST="$tile"

# RTL with the sensor count left without reset, so sens_ready stays unknown
sed "/if (!rst_n) begin/,/end else begin/{/^ *sensor_count <= '0;/d}" rtl/ssc_input_stage.sv > "$folder/ssc_input_stage.sv"
if [ "$(diff rtl/ssc_input_stage.sv "$folder/ssc_input_stage.sv" | grep -c '^<')" != 1 ]; then
  echo "no_reset: the reset of sensor_count was not found in rtl/ssc_input_stage.sv"
  exit 1
fi
expect_refusal no_reset "sens_ready: FAIL" four-state-rtl \
  CHECK_RTL="${rtl/rtl\/ssc_input_stage.sv/$folder/ssc_input_stage.sv}"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
