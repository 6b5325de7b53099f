# Flag and error-clear timing of the packet decoder
# k-induction from reset over the decoder's ports, with its packet state and
# its slot, stale and map-valid bits read inside it. Every input is free.
DECODER_BAD := build/formal/decoder_bound_bad

.PHONY: decoder-formal test-decoder-formal
own-checks: decoder-formal
decoder-formal:
	mkdir -p build/formal
	sby -f -d build/formal/decoder_bound formal/decoder_bound.sby

# Arguments: name of the bad decoder and the sed script that makes it from the RTL
define bad_decoder
	sed -e "$(2)" rtl/ssc_packet_decoder.sv > $(DECODER_BAD)/$(1).sv
	! cmp -s rtl/ssc_packet_decoder.sv $(DECODER_BAD)/$(1).sv
	sed -e 's|rtl/ssc_packet_decoder.sv|$(DECODER_BAD)/$(1).sv|' -e 's| ssc_packet_decoder.sv | $(1).sv |' \
	  formal/decoder_bound.sby > $(DECODER_BAD)/$(1).sby
	if sby -f -d $(DECODER_BAD)/$(1) $(DECODER_BAD)/$(1).sby > $(DECODER_BAD)/$(1).log 2>&1; then \
	  echo "the decoder proof passed a bad decoder ($(1))"; exit 1; fi
	grep -E "DONE \(FAIL" $(DECODER_BAD)/$(1).log
	test -f $(DECODER_BAD)/$(1)/engine_0/trace.vcd
endef

# Each bad decoder must give a counterexample from reset: one sets the range
# flag in place of the in-use flag, one ignores error clears, and one goes on
# checking a header through a flush.
test-decoder-formal:
	mkdir -p $(DECODER_BAD)
	$(call bad_decoder,wrong_flag,s/FLAG_RANGE  = 4'b0010/FLAG_RANGE  = 4'b0100/)
	$(call bad_decoder,no_clear,s/stat_error <= stat_error & ~clear_mask;/stat_error <= stat_error;/)
	$(call bad_decoder,flush_check,s/assign checking = (state == CHECK_HEADER) & ~rd_flush;/assign checking = state == CHECK_HEADER;/)

# ---------------------------------------------------------------------------
# Tile against copies with one change
# ssc_tile runs beside a copy that loses the reset of reduce_last or of
# window_end, or whose datapath gate passes edges beyond its enable, with the
# reset and start that the top gives it. k-induction proves their outputs
# equal in every cycle from reset. formal/tile_variant.sh writes the copies,
# and the 12-slot derivative runs the same files on its own tile.
TILE_VARIANT := build/formal/tile_variant

# Argument: tasks
define tile_variants
	for task in $(1); do \
	  formal/tile_variant.sh $$task rtl/ssc_feeder.sv rtl/ssc_tile.sv $(TILE_VARIANT)/variant/$$task || exit 1; \
	done
endef

.PHONY: tile-variant-formal test-tile-variant-formal
own-checks: tile-variant-formal
tile-variant-formal:
	$(call tile_variants,reduce_last window_end gate_open)
	status=0; \
	for task in reduce_last window_end gate_open; do \
	  sby -f -d $(TILE_VARIANT)/$$task formal/tile_variant.sby $$task || status=1; \
	done; \
	exit $$status

# Each bad copy must give a counterexample from reset: a tag that keeps its
# value through a reset, and a gate that may also drop edges
test-tile-variant-formal:
	$(call tile_variants,reduce_last_kept window_end_kept gate_dropped)
	mkdir -p $(TILE_VARIANT)/bad
	sed -e 's/^mode prove/mode bmc/' -e 's/^depth .*/depth 20/' formal/tile_variant.sby > $(TILE_VARIANT)/bad/tile_variant.sby
	for task in reduce_last_kept window_end_kept gate_dropped; do \
	  if sby -f -d $(TILE_VARIANT)/bad/$$task $(TILE_VARIANT)/bad/tile_variant.sby $$task \
	      > $(TILE_VARIANT)/bad/$$task.log 2>&1; then \
	    echo "the variant proof passed a bad copy ($$task)"; exit 1; fi; \
	  grep -E "DONE \(FAIL" $(TILE_VARIANT)/bad/$$task.log || exit 1; \
	done

# ---------------------------------------------------------------------------
# SRAM write enable against the tile's write rule
# ssc_tile runs beside a copy whose SRAM write enable ignores the read, with
# refill writes free but for the write rule. k-induction proves their
# outputs equal in every cycle from reset, on an SRAM model that keeps one
# word.
SRAM_ENABLE := build/formal/sram_enable

.PHONY: sram-enable-formal test-sram-enable-formal
own-checks: sram-enable-formal
$(SRAM_ENABLE)/variant/ssc_tile_variant.sv: rtl/ssc_sram.sv rtl/ssc_tile.sv
	mkdir -p $(@D)
	sed -e 's/^module ssc_sram #(/module ssc_sram_variant #(/' -e 's/^    \.A_WEN       (write_en & ~read_en),$$/    .A_WEN       (write_en),/' \
	  rtl/ssc_sram.sv > $(@D)/ssc_sram_variant.sv
	sed -e 's/^module ssc_tile #(/module ssc_tile_variant #(/' -e 's/^  ssc_sram #(/  ssc_sram_variant #(/' rtl/ssc_tile.sv > $@.new
	grep -q '^    \.A_WEN       (write_en),$$' $(@D)/ssc_sram_variant.sv
	grep -q '^module ssc_tile_variant #(' $@.new
	grep -q '^  ssc_sram_variant #(' $@.new
	mv $@.new $@

sram-enable-formal: $(SRAM_ENABLE)/variant/ssc_tile_variant.sv
	sby -f -d $(SRAM_ENABLE)/write_enable formal/sram_enable.sby write_enable

# With refill writes free in the update's reads as well, the copy's SRAM
# must part from the tile's
test-sram-enable-formal: $(SRAM_ENABLE)/variant/ssc_tile_variant.sv
	sed -e 's/^mode prove/mode bmc/' -e 's/^depth .*/depth 20/' formal/sram_enable.sby > $(SRAM_ENABLE)/open_writes.sby
	if sby -f -d $(SRAM_ENABLE)/open_writes $(SRAM_ENABLE)/open_writes.sby open_writes \
	    > $(SRAM_ENABLE)/open_writes.log 2>&1; then \
	  echo "the write enable proof passed with writes free in the update's reads"; exit 1; fi
	grep -E "DONE \(FAIL" $(SRAM_ENABLE)/open_writes.log
