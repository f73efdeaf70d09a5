# ==============================================================================
# sim.mk  --  simulator commands of the netlist checks
# ==============================================================================

SIM_THREADS    ?= 4
SIM_VERSION     = $(shell $(SIM) --version)

# Four-state run of a file list: $(1) list, $(2) top, $(3) seed. The kit's
# cell models run without their specify blocks, so every cell has zero delay.
sim_run         = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
                  -nospecify -f $(1) --top $(2) --seed $(3)
