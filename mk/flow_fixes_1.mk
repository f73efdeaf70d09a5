# ==============================================================================
# flow_fixes_1.mk  --  release 1.x sources with the port fixes, and their bench
# ==============================================================================

# The port fixes of eco/port_fixes/ apply to the release 1.1 sources as they
# stand in release 2.0's own. The release 1.x layouts do not take them: this
# copy serves the testbench alone, and releases 1.0 to 1.2 build as before.
FIX1_BUILD   := $(BUILD)/fixes_1
FIX1_SOURCE  := $(FIX1_BUILD)/src
FIX1_PATCHES := $(sort $(wildcard eco/port_fixes/*.patch))

$(FIX1_BUILD)/src.stamp: flow-force
	$(call update_stamp,$(ECO_INPUTS) $(FIX1_PATCHES),)

$(FIX1_SOURCE)/.patched: $(FIX1_BUILD)/src.stamp $(ECO_SOURCE)/.patched
	@echo "fixes 1.x: patched sources"
	@rm -rf $(FIX1_SOURCE) && mkdir -p $(FIX1_SOURCE)
	@cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(FIX1_SOURCE)/
	@for patch in $(FIX1_PATCHES); do \
	    patch -s -p1 -d $(FIX1_SOURCE) < $$patch || { echo "fixes 1.x: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

.PHONY: fixes-1-source bench-fixes-1
fixes-1-source: $(FIX1_SOURCE)/.patched

# The twelve runs of the testbench on the fixed release 1.x sources
bench-fixes-1: fixes-1-source
	$(MAKE) --no-print-directory bench RELEASE=1.2 DESIGN_JSON=designs/inversion_stf_fixes_1.json \
	    BENCH_BUILD=$(FIX1_BUILD)/bench
