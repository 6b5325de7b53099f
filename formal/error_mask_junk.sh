#!/usr/bin/env bash
# Copy of the packet decoder that loads a free bit into header_bank
#   error_mask_junk.sh other_headers|error_clears DECODER.sv OUT.sv
set -euo pipefail
task=$1
decoder=$2
out=$3

case $task in
  other_headers) clear_bit='rd_data[3]' ;;
  error_clears) clear_bit='bank_junk' ;;
  *) echo "error_mask_junk.sh: unknown task $task"; exit 1 ;;
esac

sed -e 's/^module ssc_packet_decoder (/module ssc_packet_decoder_junk (\n  input  logic        bank_junk,/' \
  -e 's/header_bank <= rd_data\[48\];/header_bank <= (rd_data[63:60] == TYPE_MAP_WRITE) ? rd_data[48] : bank_junk;/' \
  -e "s/header_bank <= rd_data\[3\];/header_bank <= $clear_bit;/" "$decoder" > "$out"

# Every edit must have taken
grep -q 'module ssc_packet_decoder_junk' "$out"
grep -q 'TYPE_MAP_WRITE) ? rd_data\[48\] : bank_junk' "$out"
grep -q "header_bank <= ${clear_bit//[/\\[};" "$out"
