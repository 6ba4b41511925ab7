# spume-hdr build flow: LFE5U-85F, CABGA756, speed grade 8

OUT       ?= build
TOP       ?= spume_top
RTL       ?= $(sort $(wildcard rtl/*.v))
EXTRA_RTL ?=
SOURCES    = $(RTL) $(EXTRA_RTL)
LPF       := constraints/spume.lpf
SEED      ?= 1
OTHER_SEEDS ?= 2 3 4
PLACER    ?= heap
FLOORPLAN ?= flow/floorplan.py
DSP_CONTROLS := flow/dsp_controls.py
SYNTH_FLAGS ?=

DEVICE := --85k --package CABGA756 --speed 8
PYTHON ?= python3
SHELL  := /bin/bash
.SHELLFLAGS := -o pipefail -c

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all lint pinplan pinplan-check synth pack ci pnr bit ooc release FORCE

all: bit

# Content stamps
# A stage depends on inputs.sha, the list of its settings and the sha256 of
# each input file. The list is rewritten only when it changes, so a stage runs
# again when the content of an input changes and never for a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(1); sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

YOSYS_VERSION   := $(shell yosys -V 2>/dev/null)
NEXTPNR_VERSION := $(shell nextpnr-ecp5 --version 2>&1)
ECPPACK_VERSION := $(shell ecppack --version 2>&1)
YOSYS_DATDIR    := $(shell yosys-config --datdir 2>/dev/null)

# Lint
lint:
	verilator --lint-only -Wall -Wno-PROCASSINIT --top-module $(TOP) \
	    flow/lint.vlt -v $(YOSYS_DATDIR)/ecp5/cells_bb.v -v flow/lint_bb.v $(SOURCES)

# Pin plan
pinplan:
	$(PYTHON) flow/pinplan.py

pinplan-check:
	$(PYTHON) flow/pinplan.py --check

# Synthesis
SYNTH_DIR = $(OUT)/synth

# Yosys 0.69 runs opt_clean on a thread pool, and on this design the threaded
# pass sometimes crashes (a failed assertion or a corrupted heap in a worker
# thread) or deletes live logic, such as one channel's Retinex stage and output
# buffer. With one thread every run gives the same netlist in about the same
# time (run record on synthesis determinism). The census of every channel
# still guards the netlist, and a failed check stops the build.
SYNTH_THREADS := 1

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,"top=$(TOP)" "flags=$(SYNTH_FLAGS)" "threads=$(SYNTH_THREADS)" "yosys=$(YOSYS_VERSION)",$(SOURCES) flow/netlist_check.py)

$(SYNTH_DIR)/spume.json: $(SYNTH_DIR)/inputs.sha
	rm -f $@.tmp
	YOSYS_MAX_THREADS=$(SYNTH_THREADS) yosys -q -l $(SYNTH_DIR)/synth.log \
	    -p "read_verilog -sv $(SOURCES)" \
	    -p "synth_ecp5 $(SYNTH_FLAGS) -top $(TOP) -json $@.tmp" \
	    -p "tee -q -o $(SYNTH_DIR)/utilization.txt stat"
	$(PYTHON) flow/netlist_check.py --top $(TOP) --table $@.tmp > $(SYNTH_DIR)/netlist_check.txt \
	    || { cat $(SYNTH_DIR)/netlist_check.txt; exit 1; }
	tail -n 1 $(SYNTH_DIR)/netlist_check.txt
	mv -f $@.tmp $@

synth: $(SYNTH_DIR)/spume.json
	@grep -A40 "=== $(TOP) ===" $(SYNTH_DIR)/utilization.txt | sed -n '/cells/,/^$$/p'

# Place and route, one folder per seed
# The PLL reference, the sensor clock pins and the edge clocks reach no register
# that nextpnr times (its IDDRX2F paths start at sclk), so the report lists
# them as untimed rather than failing on them.
PNR_UNTIMED := --untimed osc_27m --untimed 'sensor?_clk' --untimed 'eclk[[]?]'

$(OUT)/pnr/seed-%/inputs.sha: $(SYNTH_DIR)/spume.json FORCE
	$(PYTHON) flow/pinplan.py --check > /dev/null
	$(call stamp,"seed=$*" "placer=$(PLACER)" "floorplan=$(FLOORPLAN)" "device=$(DEVICE)" "nextpnr=$(NEXTPNR_VERSION)",$(SYNTH_DIR)/spume.json $(LPF) $(FLOORPLAN) $(DSP_CONTROLS))

# A seed still routing after ROUTE_MINUTES is stopped and reported as not
# finished, so that a release ends with a verdict even if router1 stalls.
# dsp_controls.py drops the duplicate constant arcs that it stalled on.
ROUTE_MINUTES ?= 90

$(OUT)/pnr/seed-%/spume.config: $(OUT)/pnr/seed-%/inputs.sha
	rm -f $(@D)/report.json $(@D)/routed.json
	$(PYTHON) flow/route_limit.py --minutes $(ROUTE_MINUTES) --log $(@D)/pnr.log \
	    --stopped $(@D)/route_stopped.txt -- \
	    nextpnr-ecp5 $(DEVICE) --json $(SYNTH_DIR)/spume.json --lpf $(LPF) \
	        --seed $* --placer $(PLACER) --threads 1 $(if $(FLOORPLAN),--pre-place $(FLOORPLAN)) \
	        --pre-route $(DSP_CONTROLS) --report $(@D)/report.json --write $(@D)/routed.json \
	        --textcfg $@.tmp -l $(@D)/pnr.log -q \
	|| { $(PYTHON) flow/report.py $(@D) --lpf $(LPF) $(PNR_UNTIMED) > $(@D)/summary.txt; \
	     cat $(@D)/summary.txt; exit 1; }
	mv -f $@.tmp $@

pnr: $(OUT)/pnr/seed-$(SEED)/spume.config
	$(PYTHON) flow/report.py $(OUT)/pnr/seed-$(SEED) --lpf $(LPF) $(PNR_UNTIMED) \
	    | tee $(OUT)/pnr/seed-$(SEED)/summary.txt
	$(PYTHON) flow/placement_png.py $(OUT)/pnr/seed-$(SEED)/routed.json \
	    $(OUT)/pnr/seed-$(SEED)/placement.png

# Pack only: maps the netlist onto the device's cells and pins, for CI
PACK_DIR = $(OUT)/pack

$(PACK_DIR)/inputs.sha: $(SYNTH_DIR)/spume.json FORCE
	$(call stamp,"device=$(DEVICE)" "nextpnr=$(NEXTPNR_VERSION)",$(SYNTH_DIR)/spume.json $(LPF))

$(PACK_DIR)/pack.log: $(PACK_DIR)/inputs.sha
	$(PYTHON) flow/pinplan.py --check > /dev/null
	nextpnr-ecp5 $(DEVICE) --json $(SYNTH_DIR)/spume.json --lpf $(LPF) --pack-only \
	    --threads 1 -l $@.tmp -q
	mv -f $@.tmp $@

pack: $(PACK_DIR)/pack.log
	@grep -A30 "Device utilisation" $< | grep -E "TRELLIS_SLICE|DP16KD|MULT18X18D|TRELLIS_IO|EHXPLLL|IOLOGIC|DCCA" || true

# Continuous integration: every check, in parallel, with one summary line
ci:
	$(PYTHON) flow/ci.py

# Bitstream
BIT_DIR = $(OUT)/bit

$(BIT_DIR)/inputs.sha: $(OUT)/pnr/seed-$(SEED)/spume.config FORCE
	$(call stamp,"ecppack=$(ECPPACK_VERSION)",$<)

$(BIT_DIR)/spume.bit: $(BIT_DIR)/inputs.sha
	ecppack --input $(OUT)/pnr/seed-$(SEED)/spume.config --bit $@.tmp
	mv -f $@.tmp $@

bit: pnr $(BIT_DIR)/spume.bit

# Out-of-context run of one unit. FREQ is one target for every clock or a list
# of net=MHz pairs, for example: make ooc UNIT=out_port FREQ="sys_clk=99 pix_clk=74.25"
OOC_DIR = $(OUT)/ooc/$(UNIT)
OOC_CLOCKS = $(foreach word,$(FREQ),$(if $(findstring =,$(word)),$(word)))
OOC_DEFAULT = $(firstword $(foreach word,$(FREQ),$(if $(findstring =,$(word)),,$(word))))
OOC_TARGETS = $(if $(OOC_DEFAULT),--freq $(OOC_DEFAULT)) $(foreach clock,$(OOC_CLOCKS),--clock $(clock))

$(OOC_DIR)/inputs.sha: FORCE
	@test -n "$(UNIT)" -a -n "$(FREQ)" || { echo "ooc: give UNIT=<module> FREQ=<MHz or net=MHz ...>"; exit 1; }
	$(call stamp,"unit=$(UNIT)" "freq=$(FREQ)" "flags=$(SYNTH_FLAGS)" "yosys=$(YOSYS_VERSION)" \
	    "nextpnr=$(NEXTPNR_VERSION)",$(SOURCES) flow/ooc_clocks.py)

$(OOC_DIR)/report.json: $(OOC_DIR)/inputs.sha
	YOSYS_MAX_THREADS=$(SYNTH_THREADS) yosys -q -l $(OOC_DIR)/synth.log \
	    -p "read_verilog -sv $(SOURCES)" \
	    -p "synth_ecp5 $(SYNTH_FLAGS) -top $(UNIT) -json $(OOC_DIR)/unit.json" \
	    -p "tee -q -o $(OOC_DIR)/utilization.txt stat"
	rm -f $(OOC_DIR)/report.json
	OOC_CLOCKS="$(OOC_CLOCKS)" nextpnr-ecp5 $(DEVICE) --json $(OOC_DIR)/unit.json --out-of-context \
	    $(if $(OOC_DEFAULT),--freq $(OOC_DEFAULT)) --pre-pack flow/ooc_clocks.py \
	    --seed $(SEED) --placer $(PLACER) --threads 1 --report $(OOC_DIR)/report.json \
	    --write $(OOC_DIR)/routed.json -l $(OOC_DIR)/pnr.log -q \
	|| { $(PYTHON) flow/report.py $(OOC_DIR) $(OOC_TARGETS) > $(OOC_DIR)/summary.txt; \
	     cat $(OOC_DIR)/summary.txt; rm -f $(OOC_DIR)/report.json; exit 1; }

ooc: $(OOC_DIR)/report.json
	$(PYTHON) flow/report.py $(OOC_DIR) $(OOC_TARGETS) | tee $(OOC_DIR)/summary.txt

# Growth of the merge unit out of context over release 1.0, against a tenth of
# each figure of release 1.0
.PHONY: growth

growth:
	$(PYTHON) flow/merge_growth.py --base 84d3a0d --out $(OUT)/growth

# Release: the committed seed and three others side by side, all four reported
RELEASE_SEEDS = $(SEED) $(OTHER_SEEDS)

release:
	-$(MAKE) -k -j4 $(foreach seed,$(RELEASE_SEEDS),$(OUT)/pnr/seed-$(seed)/spume.config)
	for seed in $(RELEASE_SEEDS); do \
	    test ! -f $(OUT)/pnr/seed-$$seed/routed.json || $(PYTHON) flow/placement_png.py \
	        $(OUT)/pnr/seed-$$seed/routed.json $(OUT)/pnr/seed-$$seed/placement.png || exit 1; \
	done
	$(PYTHON) flow/report.py --release $(foreach seed,$(RELEASE_SEEDS),$(OUT)/pnr/seed-$(seed)) \
	    --lpf $(LPF) $(PNR_UNTIMED) | tee $(OUT)/release.txt

FORCE:

# Release checks: line coverage, the netlist smoke test and the crossing bounds.
# CDC_RUN checks another routed run folder instead of the committed seed.
RELEASE_DIR = $(OUT)/release
CDC_RUN ?=

.PHONY: coverage netlist-smoke cdc-bounds release-checks long

coverage:
	$(PYTHON) flow/coverage.py --out $(RELEASE_DIR)/coverage

netlist-smoke:
	$(PYTHON) flow/netlist_smoke.py --out $(RELEASE_DIR)/netlist

cdc-bounds: $(if $(CDC_RUN),,$(OUT)/pnr/seed-$(SEED)/spume.config)
	$(PYTHON) flow/cdc_bounds.py $(or $(CDC_RUN),$(OUT)/pnr/seed-$(SEED)) --out $(RELEASE_DIR)/cdc

release-checks:
	$(MAKE) -k coverage netlist-smoke cdc-bounds

# Pins, clocks, PLL settings and floorplan regions against release 1.0, which
# units in the field keep when they take a new image
.PHONY: freeze-check
freeze-check:
	$(PYTHON) flow/freeze_check.py

# Full-length runs of four drifting sensors, 121 frames each (about 1 h 35 min)
long:
	$(PYTHON) tests/top/long.py --jobs 4

# Every CI run of the top-level testbench at its own seed and 23 more, side by side
.PHONY: seed-regression
seed-regression:
	$(PYTHON) flow/seed_regression.py $(if $(JOBS),--jobs $(JOBS))
