SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

# counters per tile for a trial synthesis, a multiple of 16 from 48 to 96;
# empty keeps the package's value, which the top uses too
COUNTERS ?=

TILE_RTL := $(addprefix rtl/,pmu_pkg.sv pmu_clock_gate.sv pmu_counter.sv pmu_tile_slice.sv \
	pmu_group.sv pmu_tile_regs.sv pmu_tile_trigger.sv pmu_tile_ring.sv pmu_tile.sv)

include tools/flow.mk
include tools/tile.mk
-include tools/top.mk
-include tools/verify.mk
-include tools/hier.mk
-include tools/power.mk

.PHONY: help synth floorplan place figures model ci signoff handoff reports
help:
	@echo "make synth | floorplan | place     every level, up to that stage"
	@echo "make tile-synth | tile-floorplan | tile-place | tile-cts | tile-route | tile-eco"
	@echo "make tile-views | tile-picture | tile-checks | tile-signoff"
	@echo "make top-synth | top-floorplan | top-place"
	@echo "make figures                       cells, area, slack and utilization of each stage built"
	@echo "make model                         the protocol models"
	@echo "make ci                            what every landing runs"
	@echo "make signoff                       every level from the RTL to GDS, sign-off and the own checks"
	@echo "make handoff RUN=NAME              signed-off files and views of both levels"
	@echo "make reports RUN=NAME COMMIT=SHA   IR and timing reports from the whole sign-off runs"
	@echo "make power-baseline                power of each level by kind, and the shadow gate activity"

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

# what every landing runs: the benches with their mutants, the flow of both
# levels through detailed routing and the ECO, the layout's own checks, the
# constraints on the placed layouts, the layout checks that the pending list
# may excuse, and the equivalence of the last netlists. The function checks
# of both levels and the layout chain run side by side, each at a fixed
# thread count: five for each function run and six for each layout step.
# The top's mutant check runs on its own, since within one run it waits for
# the bench check's build before it builds its own.
CI := build/ci
CI_THREADS := 5
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants
SIGNOFF_TOP_FUNCTION := lock,design,bench,coverage
SIGNOFF_LAYOUT := placement,macros,grid,routing,slack,sdc,constrained,exceptions

.PHONY: ci-tile-function ci-top-function ci-top-mutants ci-layout ci-selftest
ci: tools-present
	@mkdir -p $(CI)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 6 --output-sync=target ci-tile-function ci-top-function ci-top-mutants \
		ci-layout ci-selftest; \
	status=$$?; echo "ci: $$(( $$(date +%s) - start )) s"; exit $$status

ci-tile-function:
	signoff run signoff/pmu_tile.toml -j $(CI_THREADS) --only $(SIGNOFF_FUNCTION) --out $(CI)/tile_function

ci-top-function:
	signoff run signoff/pmu_top.toml -j $(CI_THREADS) --only $(SIGNOFF_TOP_FUNCTION) --out $(CI)/top_function

ci-top-mutants:
	signoff run signoff/pmu_top.toml -j $(CI_THREADS) --only mutants --out $(CI)/top_mutants

# the own checks, the metal-change scripts and the power breakdown on their
# good and bad cases, the counter count that the tile refuses, and the
# formal proofs of the clock gates and the drain
ci-selftest:
	scripts/selftest_eco.sh
	scripts/selftest_checks.sh
	scripts/selftest_power.sh $(abspath $(CI))/power_selftest
	$(MAKE) --no-print-directory counters-check
	scripts/formal_proofs.sh $(abspath $(CI))/formal

# proofs that each gate which replaces a hold is sufficient, the
# comparison of the tile's ring port with release 1.3, and the proofs that
# three of the top's surviving mutants equal their module as written, each
# with the wrong variants that must fail
.PHONY: formal
formal:
	scripts/formal_proofs.sh $(abspath build/formal)

# once the tile's views exist, its sign-off checks run beside the top's flow
.PHONY: ci-tile-layout ci-top-chain ci-top-layout
ci-layout:
	$(MAKE) -j1 unit fourstate-tile-rtl fourstate-top-rtl
	$(MAKE) -j1 tile-eco tile-views tile-checks
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-tile-layout ci-top-chain

ci-tile-layout:
	signoff run signoff/pmu_tile.toml -j $(THREADS) --early $(TILE_DEFS)/3_place.def --out $(CI)/tile_early
	signoff run signoff/pmu_tile.toml -j $(THREADS) --only $(SIGNOFF_LAYOUT) --out $(CI)/tile_layout
	$(MAKE) -j1 equiv-tile-layout

ci-top-chain:
	$(MAKE) -j1 top-eco top-checks
	$(MAKE) --no-print-directory ci-top-layout

ci-top-layout:
	signoff run signoff/pmu_top.toml -j $(THREADS) --early $(TOP_BUILD)/pmu_top_placed.def --out $(CI)/top_early
	signoff run signoff/pmu_top.toml -j $(THREADS) --only $(SIGNOFF_LAYOUT) --out $(CI)/top_layout
	$(MAKE) -j1 equiv-top-layout fourstate-tile-layout fourstate-top-layout

# sign-off of both levels from a clean build, with every own check; it goes on
# past a failure and lists what failed at the end
SIGNOFF_STEPS := tile-eco tile-views tile-checks tile-signoff top-eco top-checks top-signoff \
	unit fourstate flat-timing skew scan-shift equiv-tile equiv-top equiv-tile-layout equiv-top-layout \
	counters-check formal

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "every step passed"

# Hand-off of both levels: make handoff RUN=NAME. It builds none of the files
# that sign-off judges. It stops unless the final layouts are up to date with
# this checkout and each level's GDS, DEF and synthesized netlist are those
# that its last whole sign-off run recorded, with the tile's GDS and views
# that the top's run read and that the top's stamps list. It then builds the
# views that sign-off does not judge and copies what differs into
# build/handoff, with a MANIFEST.
HANDOFF := build/handoff
HANDOFF_TILE_USED := $(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB) $(TOP_TILE_TYPICAL_LIB) $(TOP_TILE_GDS)
HANDOFF_TILE_BUILT_ON := $(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB) $(TOP_TILE_GDS)
HANDOFF_TILE_JUDGED := $(TILE_FINAL)/pmu_tile.def $(TILE_FINAL)/pmu_tile.gds $(TILE_NETLIST)
HANDOFF_TILE := $(TILE_FINAL)/pmu_tile.gds $(TILE_FINAL)/pmu_tile.def $(addprefix $(TILE_VIEWS)/,pmu_tile.lef \
	pmu_tile_slow.lib pmu_tile_typical.lib pmu_tile_fast.lib pmu_tile.v pmu_tile_slow.spef pmu_tile_fast.spef \
	pmu_tile_func.sdc pmu_tile_shift.sdc)

# the stamps list the tile views that the top's layout read
HANDOFF_TOP_STAMPS := $(TOP_STAMPS)/import.sum $(TOP_STAMPS)/gds.sum
HANDOFF_TOP_JUDGED := $(TOP_FINAL)/pmu_top.def $(TOP_FINAL)/pmu_top.gds $(TOP_NETLIST)
HANDOFF_TOP := $(TOP_FINAL)/pmu_top.gds $(TOP_FINAL)/pmu_top.def $(TOP_FINAL)/pmu_top.v \
	$(TOP_VIEW_FILES)

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(RUN),)
$(error name the run of the hand-off, as in make handoff RUN=release)
endif
endif

handoff:
	@$(MAKE) --no-print-directory -q $(HANDOFF_TILE_JUDGED) $(HANDOFF_TOP_JUDGED) $(TOP_FINAL)/layout.sha256 \
		$(addprefix $(TILE_BUILD)/views/,slow.lib fast.lib typical.lib) \
		|| { echo "handoff: FAIL, the final layouts are out of date with this checkout; run make signoff"; exit 1; }
	@$(MAKE) --no-print-directory tile-views top-views $(TILE_VIEWS)/pmu_tile_func.sdc $(TILE_VIEWS)/pmu_tile_shift.sdc
	scripts/handoff_manifest.py --run $(RUN) --out $(HANDOFF) \
		--tile-files $(HANDOFF_TILE) --top-files $(HANDOFF_TOP) \
		--tile-judged $(HANDOFF_TILE_JUDGED) --top-judged $(HANDOFF_TOP_JUDGED) \
		--tile-hashes $(TILE_FINAL)/layout.sha256 --top-hashes $(TOP_FINAL)/layout.sha256 \
		--tile-signoff $(TILE_SIGNOFF) --top-signoff $(TOP_SIGNOFF) \
		--top-stamps $(HANDOFF_TOP_STAMPS) --tile-used $(HANDOFF_TILE_USED) \
		--tile-built-on $(HANDOFF_TILE_BUILT_ON)

# the IR drop and timing reports of the hand-off, from the whole sign-off
# runs of both levels and from the flat timing, named by their run and commit
reports:
	$(if $(and $(RUN),$(COMMIT)),,$(error name the run and its commit, as in make reports RUN=release COMMIT=abc1234))
	$(or $(PYTHON_EXE),python3) scripts/ir_report.py --tile build/signoff/pmu_tile --tile-run $(RUN) \
		--tile-commit $(COMMIT) --top $(TOP_SIGNOFF) --top-config signoff/pmu_top.toml --top-run $(RUN) \
		--top-commit $(COMMIT) --out doc/ir_report.rst
	python3 scripts/timing_report.py --run $(RUN) --commit $(COMMIT) --top $(TOP_SIGNOFF) --flat $(FLAT)
