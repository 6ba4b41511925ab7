# Unit checks and out-of-context builds of merge and lum_log

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/merge_lum
OOC       := $(BUILD)/ooc
TABLES    := $(ROOT)/model/tables
MERGE_RTL := $(addprefix $(ROOT)/rtl/,merge.v merge_table.v merge_table_ram.v noise_table_ram.v dsp_mult.v)
LUM_RTL   := $(addprefix $(ROOT)/rtl/,lum_log.v lum_log_ram.v)

LINT  := verilator --lint-only -Wall -Wno-PROCASSINIT
PNR   := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 132 --threads 1
SEEDS := 1 2 3 4

.PHONY: all lint test full plant ooc

all: lint test

lint:
	$(LINT) --top-module merge $(MERGE_RTL)
	$(LINT) --top-module lum_log $(LUM_RTL)

test:
	python3 run.py lum short

full:
	python3 run.py full

plant:
	python3 plant.py

$(OOC)/merge.json: $(MERGE_RTL)
	mkdir -p $(OOC)
	yosys -q -l $(OOC)/merge_yosys.log -p 'read_verilog -defer -sv $(MERGE_RTL); chparam -set RESPONSE_INIT "$(TABLES)/response.hex" -set NOISE_INIT "$(TABLES)/noise.hex" merge; synth_ecp5 -top merge -json $@; tee -q -o $(OOC)/merge_stat.txt stat'

$(OOC)/lum_log.json: $(LUM_RTL)
	mkdir -p $(OOC)
	yosys -q -l $(OOC)/lum_log_yosys.log -p 'read_verilog -defer -sv $(LUM_RTL); chparam -set LOG_INIT "$(TABLES)/log.hex" lum_log; synth_ecp5 -top lum_log -json $@; tee -q -o $(OOC)/lum_log_stat.txt stat'

# Every unit, placer and seed runs side by side, one core each.
ooc: $(OOC)/merge.json $(OOC)/lum_log.json
	rm -f $(OOC)/*_heap_*.log $(OOC)/*_static_*.log
	for unit in merge lum_log; do for placer in heap static; do for seed in $(SEEDS); do \
		$(PNR) --placer $$placer --seed $$seed --json $(OOC)/$$unit.json \
			--report $(OOC)/$${unit}_$${placer}_$$seed.rpt > $(OOC)/$${unit}_$${placer}_$$seed.log 2>&1 & \
	done; done; done; wait
	@status=0; for log in $(OOC)/*_heap_*.log $(OOC)/*_static_*.log; do \
		line=$$(grep "Max frequency" $$log | tail -1); \
		echo "$$(basename $$log .log): $${line:-no timing result}"; \
		case "$$line" in *PASS*) ;; *) status=1 ;; esac; \
	done; exit $$status
