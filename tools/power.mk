POWER := build/power
POWER_THREADS := 2
POWER_TILE_SIGNOFF ?= build/signoff/pmu_tile
POWER_TOP_SIGNOFF ?= build/signoff/pmu_top
POWER_PLATFORM = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
POWER_CELL_MODELS = $(wildcard $(POWER_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)

# the clock gate in the RTL is a kit cell, so its model comes with the RTL
POWER_SIMULATE = poppy sim --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) --seed 1

POWER_BENCH := tests/cases/power/shadow_activity_tb.sv
POWER_BENCH_FILES = $(TILE_RTL) model/pmu_ref_pkg.sv tb/pmu_stim_pkg.sv tb/pmu_tile_tb.sv $(POWER_BENCH)
POWER_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("designs/pmu_tile.json"))["clocks"][0]["period_ns"])')

.PHONY: power-baseline power-shadow power-tile power-top power-selftest

power-baseline: power-selftest power-shadow power-tile power-top

# shadow gate and chain activity at the tile's power workload, on the RTL
power-shadow:
	@mkdir -p $(POWER)
	@test -n "$(POWER_CELL_MODELS)" || { echo "power-shadow: no cell models in $(POWER_PLATFORM)"; exit 1; }
	@$(POWER_SIMULATE) $(POWER_BENCH_FILES) -v $(POWER_CELL_MODELS) --top shadow_activity_tb \
		+test=peak +period_ns=$(POWER_PERIOD_NS) > $(POWER)/shadow_activity.log 2>&1; \
	status=$$?; grep -E '^(SHADOW|BENCH|FIGURE)' $(POWER)/shadow_activity.log; \
	[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(POWER)/shadow_activity.log \
	&& grep -q '^SHADOW PASS' $(POWER)/shadow_activity.log && ! grep -q 'FAIL' $(POWER)/shadow_activity.log \
	|| { echo "power-shadow: failed (exit $$status), see $(POWER)/shadow_activity.log"; exit 1; }

power-tile:
	@mkdir -p $(POWER)
	python3 scripts/power_breakdown.py $(POWER_TILE_SIGNOFF) --out $(POWER)/tile.txt \
		--instances $(POWER)/tile_instances.tsv

# a hardened block's report other than the one that the run read: POWER_BLOCKS="--block pmu_tile=REPORT"
power-top:
	@mkdir -p $(POWER)
	python3 scripts/power_breakdown.py $(POWER_TOP_SIGNOFF) $(POWER_BLOCKS) --out $(POWER)/top.txt \
		--instances $(POWER)/top_instances.tsv

power-selftest:
	scripts/selftest_power.sh $(abspath $(POWER))/selftest
