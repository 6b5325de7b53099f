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
