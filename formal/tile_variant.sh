#!/usr/bin/env bash
# Copy of a tile and its feeder for the tile_variant proof
#   tile_variant.sh TASK FEEDER.sv TILE.sv FOLDER
set -euo pipefail
task=$1
feeder=$2
tile=$3
folder=$4

mkdir -p "$folder"
gate='(busy | cmd_start)'
case $task in
  reduce_last | reduce_last_kept) register=reduce_last value=multiply_last ;;
  window_end | window_end_kept) register=window_end value=accumulate_last ;;
  gate_open) register='' gate='(busy | cmd_start | extra_edges)' ;;
  gate_dropped) register='' gate='((busy | cmd_start) ^ extra_edges)' ;;
  *) echo "tile_variant.sh: unknown task $task"; exit 1 ;;
esac

# Feeder
# A lost reset leaves the tag a plain register that loads its next value at
# every edge, in reset as well. The bad inputs (_kept) drop only the reset
# assignment, so the tag keeps its value through a reset.
edits=(-e 's/^module ssc_feeder #(/module ssc_feeder_variant #(/')
if [ -n "$register" ]; then
  edits+=(-e "/^      $register <= 1'b0;\$/d")
  case $task in
    *_kept) ;;
    *) edits+=(-e "/^      $register <= $value;\$/d"
               -e "s/^endmodule\$/  always_ff @(posedge clk) begin\n    $register <= $value;\n  end\n\nendmodule/") ;;
  esac
fi
sed "${edits[@]}" "$feeder" > "$folder/ssc_feeder_variant.sv"

# Tile
# extra_edges has no driver, so the proof takes it as a free bit in every
# cycle.
edits=(-e 's/^module ssc_tile[a-z0-9_]* #(/module ssc_tile_variant #(/' -e 's/^  ssc_feeder #(/  ssc_feeder_variant #(/')
if [ -z "$register" ]; then
  edits+=(-e 's/^  logic                  busy;$/  logic                  busy;\n  wire                   extra_edges;/'
          -e "s/^    \.enable      (busy | cmd_start),\$/    .enable      $gate,/")
fi
sed "${edits[@]}" "$tile" > "$folder/ssc_tile_variant.sv"

# Every edit must have taken
grep -q '^module ssc_feeder_variant' "$folder/ssc_feeder_variant.sv"
grep -q '^module ssc_tile_variant #(' "$folder/ssc_tile_variant.sv"
grep -q '^  ssc_feeder_variant #(' "$folder/ssc_tile_variant.sv"
grep -qF "    .enable      $gate," "$folder/ssc_tile_variant.sv"
if [ -n "$register" ]; then
  if grep -q "^      $register <= 1'b0;\$" "$folder/ssc_feeder_variant.sv"; then exit 1; fi
  case $task in
    *_kept) grep -q "^      $register <= $value;\$" "$folder/ssc_feeder_variant.sv" ;;
    *) grep -q "^    $register <= $value;\$" "$folder/ssc_feeder_variant.sv" ;;
  esac
fi
