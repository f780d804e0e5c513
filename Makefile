SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

# counters per tile for a trial synthesis, a multiple of 8 from 48 to 96;
# empty keeps the package's value, which the top uses too
COUNTERS ?=

TILE_RTL := $(addprefix rtl/,pmu_pkg.sv pmu_clock_gate.sv pmu_counter.sv pmu_tile_slice.sv \
	pmu_group.sv pmu_tile_regs.sv pmu_tile_trigger.sv pmu_tile_ring.sv pmu_tile.sv)

include tools/flow.mk
include tools/tile.mk
-include tools/top.mk
-include tools/verify.mk
-include tools/hier.mk

.PHONY: help synth floorplan place figures model
help:
	@echo "make synth | floorplan | place     every level, up to that stage"
	@echo "make tile-synth | tile-floorplan | tile-place | tile-cts | tile-route | tile-eco"
	@echo "make tile-views | tile-picture | tile-checks | tile-signoff"
	@echo "make top-synth | top-floorplan | top-place"
	@echo "make figures                       cells, area, slack and utilization of each stage built"
	@echo "make model                         the protocol models"

synth: tile-synth
floorplan: tile-floorplan
place: tile-place
figures: tile-figures
ifneq ($(wildcard tools/top.mk),)
synth: top-synth
floorplan: top-floorplan
place: top-place
figures: top-figures
endif

model:
	$(MAKE) -C model
