# ==============================================================================
# sim.mk  --  simulator commands of the checks and testbench
# ==============================================================================

SIM_THREADS    ?= 4
SIM_VERSION     = $(shell $(SIM) --version)

# Four-state run of a file list: $(1) list, $(2) top, $(3) seed. The kit's
# cell models run without their specify blocks, so every cell has zero delay.
sim_run         = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
                  -nospecify -f $(1) --top $(2) --seed $(3)

# Testbench run: $(1) list, $(2) top, $(3) seed, $(4) timescale of files
# without one, $(5) plusargs
sim_bench_run   = $(call sim_run,$(1),$(2),$(3)) --timescale $(4) $(5)
