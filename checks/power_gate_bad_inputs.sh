#!/bin/bash
# Bad clock gates that the power gate checkers must refuse: power_gate_bad_inputs.sh FOLDER "RTL FILES" [MAKE ARGUMENTS]

set -u
folder=$1
rtl=$2
shift 2
make_arguments=("$@")
case_name=power_up
rm -rf "$folder"
mkdir -p "$folder"
passed=0
failed=0

# The bound checks on one case, with any make arguments given
bound_run() {
  local name=$1
  shift
  make --no-print-directory bound-checks BOUND_CASES=$case_name SIM_OUT="$folder/$name" "${make_arguments[@]}" "$@" \
    > "$folder/$name.log" 2>&1
}

# The bench's own verdict, which a gate that only opens too often leaves unchanged
bench_verdict() {
  local log=$1
  if [ "$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)" = "BENCH PASS" ]; then
    echo "bench passed"
  else
    echo "bench failed"
  fi
}

# Each fault must make the run fail with the checker's own message.
expect_refusal() {
  local name=$1 file=$2 message=$3
  local log="$folder/$name/bound/$case_name/sim.log"
  if bound_run "$name" BOUND_RTL="${rtl/rtl\/$file/$folder/$name/$file}"; then
    echo "$name: the checks passed a bad input"
    failed=$((failed + 1))
  elif grep -q -- "$message" "$log"; then
    echo "$name: refused, $(bench_verdict "$log") ($(grep -m1 -o -- "$message.*" "$log"))"
    passed=$((passed + 1))
  else
    echo "$name: the checks failed, but not with '$message'"
    failed=$((failed + 1))
  fi
}

# Copy of one RTL file with exactly one line changed
changed_copy() {
  local name=$1 file=$2 expression=$3
  mkdir -p "$folder/$name"
  sed "$expression" "rtl/$file" > "$folder/$name/$file"
  if [ "$(diff "rtl/$file" "$folder/$name/$file" | grep -c '^<')" != 1 ]; then
    echo "$name: the line to change was not found in rtl/$file"
    exit 1
  fi
}

# The unchanged RTL must pass, with a pass line from each of the nine checkers.
if ! bound_run good; then
  echo "good: the checks failed on the unchanged RTL"
  exit 1
fi
lines=$(grep -c "^power gate check passed in " "$folder/good/bound/$case_name/sim.log")
if [ "$lines" != 9 ]; then
  echo "good: $lines power gate pass lines, expected 9 (blend, decoder, FIFO and six tiles)"
  exit 1
fi
echo "good: passed with 9 power gate pass lines"

# Ring gate open in every cycle
changed_copy ring_open ssc_blend.sv "/u_ring_gate/,/gated_clk/s/\.enable *(multiply_valid),/.enable      (1'b1),/"
expect_refusal ring_open ssc_blend.sv "the ring gate passed an edge that no window needs"

# State gate open for every result, commands included
changed_copy state_every_result ssc_blend.sv "/u_state_gate/,/gated_clk/s/\.enable *(result_valid && !command),/.enable      (result_valid),/"
expect_refusal state_every_result ssc_blend.sv "the state gate passed an edge that no window needs"

# FIFO word gate open for every push, not only the pushes into its word
changed_copy word_every_push ssc_refill_fifo.sv "s/\.enable *(word_write),/.enable      (push),/"
expect_refusal word_every_push ssc_refill_fifo.sv "the gate of word [0-7] passed an edge for a push into word [0-7]"

# Header gate open for every word taken
changed_copy header_every_word ssc_packet_decoder.sv "s/\.enable *((state == WAIT_HEADER && take) || !rst_n),/.enable      (take || !rst_n),/"
expect_refusal header_every_word ssc_packet_decoder.sv "the header gate passed an edge without a header taken"

# Bus gate open for every word taken, headers and dropped words included
changed_copy bus_every_word ssc_packet_decoder.sv "/u_bus_gate/,/gated_clk/s/\.enable *(payload_take || !rst_n),/.enable      (take || !rst_n),/"
expect_refusal bus_every_word ssc_packet_decoder.sv "the bus gate passed an edge without a word on the write bus"

# Slot gate without refill_done, so the valid bit of a finished refill is never set
changed_copy slot_no_refill_done ssc_packet_decoder.sv "s/\.enable *(checking || refill_done || !rst_n),/.enable      (checking || !rst_n),/"
expect_refusal slot_no_refill_done ssc_packet_decoder.sv "the slot gate was closed while the next state changes slot_valid"

# Slot gate closed in reset, which leaves the slot and map state at its start when the reset never falls
changed_copy slot_closed_in_reset ssc_packet_decoder.sv "s/\.enable *(checking || refill_done || !rst_n),/.enable      (checking || refill_done),/"
expect_refusal slot_closed_in_reset ssc_packet_decoder.sv "the slot gate was closed in reset"

# Tile write gate open in every cycle
changed_copy write_open ssc_tile.sv "/u_write_gate/,/gated_clk/s/\.enable *(wr_en),/.enable      (1'b1),/"
expect_refusal write_open ssc_tile.sv "the write gate passed an edge without wr_en"

# Feeder row counter left at 6 after the last step, so the gate closes on a feeder that is not idle
changed_copy row_not_wrapped ssc_feeder.sv "s/(last_row ? 3'd0 : row + 1'b1)/(last_row ? row : row + 1'b1)/"
expect_refusal row_not_wrapped ssc_feeder.sv "the datapath gate was closed while the feeder was not idle"

# res_valid taken on the datapath clock, which stops before the last result can fall
changed_copy result_on_gated_clock ssc_accumulator.sv "s/always_ff @(posedge clk or negedge rst_n)/always_ff @(posedge gated_clk or negedge rst_n)/"
expect_refusal result_on_gated_clock ssc_accumulator.sv "res_valid high in cycle s+343, after the update's last result"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
