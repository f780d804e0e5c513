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
-include tools/eco.mk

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
	@echo "make eco-layout | eco-check | eco-checks | eco-signoff   the metal-only change of release 1.2.1"
	@echo "make handoff RUN=NAME              signed-off files and views of both levels"
	@echo "                                   (TOP_RELEASE=1.2 for the top without the change)"
	@echo "make reports RUN=NAME COMMIT=SHA   IR and timing reports from the whole sign-off runs"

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
# levels through detailed routing and the ECO, the metal-only change of
# release 1.2.1 on the routed top, the layout's own checks, the constraints
# on the placed layouts, the layout checks that the pending list may excuse,
# and the equivalence of the last netlists. The function checks of both
# levels and of the changed top and the layout chain run side by side, each
# at a fixed thread count: five for each function run and six for each
# layout step.
CI := build/ci
CI_THREADS := 5
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants
SIGNOFF_LAYOUT := placement,macros,grid,routing,slack,sdc,constrained,exceptions

.PHONY: ci-tile-function ci-top-function ci-eco-function ci-layout ci-selftest
ci: tools-present
	@mkdir -p $(CI)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 5 --output-sync=target ci-tile-function ci-top-function ci-eco-function ci-layout \
		ci-selftest; \
	status=$$?; echo "ci: $$(( $$(date +%s) - start )) s"; exit $$status

ci-tile-function:
	signoff run signoff/pmu_tile.toml -j $(CI_THREADS) --only $(SIGNOFF_FUNCTION) --out $(CI)/tile_function

ci-top-function:
	signoff run signoff/pmu_top.toml -j $(CI_THREADS) --only $(SIGNOFF_FUNCTION) --out $(CI)/top_function

# the own checks and the change's scripts on their good and bad cases
ci-selftest:
	scripts/selftest_eco.sh
	scripts/selftest_checks.sh

ci-eco-function:
	$(MAKE) --no-print-directory eco-src
	signoff run signoff/pmu_top_eco.toml -j $(CI_THREADS) --only $(SIGNOFF_FUNCTION) --out $(CI)/eco_function

# Once the tile's views exist, its sign-off checks run beside the top's
# flow, and once the top is routed, its checks run beside the change.
.PHONY: ci-tile-layout ci-top-chain ci-top-layout ci-eco-layout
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
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-top-layout ci-eco-layout

ci-top-layout:
	signoff run signoff/pmu_top.toml -j $(THREADS) --early $(TOP_BUILD)/pmu_top_placed.def --out $(CI)/top_early
	signoff run signoff/pmu_top.toml -j $(THREADS) --only $(SIGNOFF_LAYOUT) --out $(CI)/top_layout
	$(MAKE) -j1 equiv-top-layout fourstate-tile-layout fourstate-top-layout

ci-eco-layout:
	$(MAKE) -j1 eco-layout eco-check
	signoff run signoff/pmu_top_eco.toml -j $(THREADS) --early $(ECO_FINAL)/pmu_top.def --out $(CI)/eco_early
	signoff run signoff/pmu_top_eco.toml -j $(THREADS) --only $(SIGNOFF_LAYOUT),frozen --out $(CI)/eco_layout
	$(MAKE) -j1 eco-equiv eco-fourstate

# sign-off of both levels from a clean build, with every own check; it goes on
# past a failure and lists what failed at the end
SIGNOFF_STEPS := tile-eco tile-views tile-checks tile-signoff top-eco top-checks top-signoff \
	unit fourstate flat-timing skew scan-shift equiv-tile equiv-top equiv-tile-layout equiv-top-layout \
	eco-layout eco-check eco-signoff eco-checks

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "every step passed"

# The writer stop of release 1.2.1, made in metal on the routed top of
# release 1.2: its whole sign-off, and the own checks on its layout with the
# tile beneath it (flat timing in both modes at SS and FF, counter skew, scan
# shift through every chain, the four-state run and equivalence).
ECO_OWN := HIER_TOP=$(ECO_BUILD) FLAT=$(ECO_BUILD)/flat SCAN=$(ECO_BUILD)/scanshift
.PHONY: eco-signoff eco-checks eco-fourstate eco-picture
eco-signoff: eco-src eco-synth eco-layout
	signoff run signoff/pmu_top_eco.toml

eco-checks: eco-equiv eco-fourstate
	$(MAKE) --no-print-directory flat-timing skew scan-shift-top $(ECO_OWN)

eco-fourstate: $(ECO_FINAL)/pmu_top.v
	$(MAKE) --no-print-directory fourstate-top-layout FOURSTATE_TOP_LAYOUT=$(ECO_FINAL)/pmu_top.v VERIFY=$(ECO_BUILD)/verify

eco-picture: $(ECO_FINAL)/pmu_top.png $(ECO_FINAL)/eco_stop.png

$(ECO_FINAL)/pmu_top.png: $(ECO_FINAL)/pmu_top.def $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen TOP_PICTURE_DEF=$(abspath $<) TOP_PICTURE=$(abspath $@) \
		TOP_PICTURE_LEFS='$(abspath $(TOP_TILE_LEF)) $(TOP_RAM_LEF)' PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -gui -no_splash -exit $(TOP_FLOW)/picture.tcl > $(ECO_BUILD)/picture.log 2>&1 \
		|| { tail -5 $(ECO_BUILD)/picture.log; exit 1; }

# the corner of the AHB slave where the change lies, its nets and cells
# highlighted
$(ECO_FINAL)/eco_stop.png: $(ECO_FINAL)/pmu_top.def $(TOP_FLOW)/eco_stop_picture.tcl
	QT_QPA_PLATFORM=offscreen TOP_PICTURE_DEF=$(abspath $<) TOP_PICTURE=$(abspath $@) \
		TOP_PICTURE_LEFS='$(abspath $(TOP_TILE_LEF)) $(TOP_RAM_LEF)' PLATFORM_DIR=$(PLATFORM_DIR) \
		TOP_PICTURE_NETS='$(ECO_PATHS_NETS) u_ahb_slave.revision\[0\]' \
		TOP_PICTURE_CELLS='$(shell grep -v "^\#" $(ECO_FINAL)/spares_used.tsv 2>/dev/null | cut -f1) u_ahb_slave.ctrl_q\[2\]$$_DFFE_PP_' \
		TOP_PICTURE_AREA='6 66 23 80' \
		openroad -gui -no_splash -exit $(TOP_FLOW)/eco_stop_picture.tcl > $(ECO_BUILD)/picture_change.log 2>&1 \
		|| { tail -5 $(ECO_BUILD)/picture_change.log; exit 1; }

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

# The top is that of release 1.2.1, the routed top of release 1.2 with the
# writer stop made in metal, unless TOP_RELEASE=1.2 asks for the top without
# it. Either way the tile is the same. The stamps list the tile views that
# the top's layout read.
TOP_RELEASE ?= 1.2.1
ifeq ($(TOP_RELEASE),1.2)
HANDOFF_TOP_FINAL := $(TOP_FINAL)
HANDOFF_TOP_NETLIST := $(TOP_NETLIST)
HANDOFF_TOP_VIEWS := top-views
HANDOFF_TOP_VIEW_FILES := $(TOP_VIEW_FILES)
HANDOFF_TOP_SIGNOFF := $(TOP_SIGNOFF)
HANDOFF_TOP_STAMPS := $(TOP_STAMPS)/import.sum $(TOP_STAMPS)/gds.sum
else
HANDOFF_TOP_FINAL := $(ECO_FINAL)
HANDOFF_TOP_NETLIST := $(ECO_NETLIST)
HANDOFF_TOP_VIEWS := eco-views
HANDOFF_TOP_VIEW_FILES := $(ECO_VIEW_FILES)
HANDOFF_TOP_SIGNOFF := build/signoff/pmu_top_eco
HANDOFF_TOP_STAMPS := $(TOP_STAMPS)/import.sum $(ECO_STAMPS)/gds.sum
endif
HANDOFF_TOP_JUDGED := $(HANDOFF_TOP_FINAL)/pmu_top.def $(HANDOFF_TOP_FINAL)/pmu_top.gds $(HANDOFF_TOP_NETLIST)
HANDOFF_TOP := $(HANDOFF_TOP_FINAL)/pmu_top.gds $(HANDOFF_TOP_FINAL)/pmu_top.def $(HANDOFF_TOP_FINAL)/pmu_top.v \
	$(HANDOFF_TOP_VIEW_FILES)

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(filter $(TOP_RELEASE),1.2.1 1.2),)
$(error TOP_RELEASE is 1.2.1, the top with the writer stop, or 1.2)
endif
ifeq ($(RUN),)
$(error name the run of the hand-off, as in make handoff RUN=release)
endif
endif

handoff:
	@$(MAKE) --no-print-directory -q $(HANDOFF_TILE_JUDGED) $(HANDOFF_TOP_JUDGED) $(HANDOFF_TOP_FINAL)/layout.sha256 \
		$(addprefix $(TILE_BUILD)/views/,slow.lib fast.lib typical.lib) \
		|| { echo "handoff: FAIL, the final layouts are out of date with this checkout; run make signoff"; exit 1; }
	@$(MAKE) --no-print-directory tile-views $(HANDOFF_TOP_VIEWS) $(TILE_VIEWS)/pmu_tile_func.sdc $(TILE_VIEWS)/pmu_tile_shift.sdc
	scripts/handoff_manifest.py --run $(RUN) --out $(HANDOFF) --top-release $(TOP_RELEASE) \
		--tile-files $(HANDOFF_TILE) --top-files $(HANDOFF_TOP) \
		--tile-judged $(HANDOFF_TILE_JUDGED) --top-judged $(HANDOFF_TOP_JUDGED) \
		--tile-hashes $(TILE_FINAL)/layout.sha256 --top-hashes $(HANDOFF_TOP_FINAL)/layout.sha256 \
		--tile-signoff $(TILE_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF) \
		--top-stamps $(HANDOFF_TOP_STAMPS) --tile-used $(HANDOFF_TILE_USED) \
		--tile-built-on $(HANDOFF_TILE_BUILT_ON)

# the IR drop and timing reports of the hand-off, from the whole sign-off
# runs of both levels and from the flat timing, named by their run and commit
REPORT_TOP := $(if $(filter 1.2,$(TOP_RELEASE)),$(TOP_SIGNOFF),build/signoff/pmu_top_eco)
REPORT_TOP_CONFIG := $(if $(filter 1.2,$(TOP_RELEASE)),signoff/pmu_top.toml,signoff/pmu_top_eco.toml)
REPORT_FLAT := $(if $(filter 1.2,$(TOP_RELEASE)),$(FLAT),$(ECO_BUILD)/flat)

reports:
	$(if $(and $(RUN),$(COMMIT)),,$(error name the run and its commit, as in make reports RUN=release COMMIT=abc1234))
	$(or $(PYTHON_EXE),python3) scripts/ir_report.py --tile build/signoff/pmu_tile --tile-run $(RUN) \
		--tile-commit $(COMMIT) --top $(REPORT_TOP) --top-config $(REPORT_TOP_CONFIG) --top-run $(RUN) \
		--top-commit $(COMMIT) --out doc/ir_report.rst
	python3 scripts/timing_report.py --run $(RUN) --commit $(COMMIT) --top $(REPORT_TOP) --flat $(REPORT_FLAT)
