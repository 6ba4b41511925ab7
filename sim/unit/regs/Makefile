# Unit tests, lint, planted faults and out-of-context runs of the register port,
# channel registers, reset control and clock monitors

ROOT  := $(abspath ../../..)
RTL   := $(ROOT)/rtl
HERE  := $(ROOT)/sim/unit/regs
BUILD := $(ROOT)/build/regs

PRIMITIVES := $(RTL)/sync_bit.v $(RTL)/sync_event.v $(RTL)/clock_reset_sync.v
UNITS      := $(RTL)/reg_port.v $(RTL)/channel_regs.v $(RTL)/clock_reset.v $(RTL)/clock_monitor.v
HARNESS    := $(HERE)/regs_harness.v
IVERILOG   := iverilog -g2012 -Wall -Wno-timescale -I $(HERE)

CHANNEL_CHECKS := reset_values rw_all commit_frame commit_boundary table_idle table_pending \
                  table_busy table_race snapshot reset_refuse first_cycle read_latency \
                  frame_size lane_status motion noise_write noise_refuse motion_noise_reset \
                  motion_noise_first
REGS_CHECKS    := qspi_map qspi_burst qspi_timing qspi_commit qspi_table qspi_irq chan_reset \
                  chan_reset_edge pix_reset reg_reset reg_reset_edge qspi_bus qspi_refuse qspi_lanes \
                  qspi_motion qspi_noise
MONITOR_CHECKS := power_up stop return_fast return_slow off_2_fast off_2_slow off_1_25 pause reg_reset \
                  sclk_reset freq_accept freq_reject
MONITOR_SUITES := pause_inside pause_end pause_pair stop_window
MONITOR_CHECKS_pause_inside := pause_inside
MONITOR_CHECKS_pause_end    := pause_end
MONITOR_CHECKS_pause_pair   := pause_pair pause_next_window
MONITOR_CHECKS_stop_window  := stop_window
RESET_CHECKS   := order sync_release each_alone short_request async_assert

SYS_PHASES := 0.0 2.5 5.05 7.6

.PHONY: all lint test plant ooc clean

all: lint test

# Lint
lint:
	mkdir -p $(BUILD)
	for top in reg_port channel_regs clock_reset clock_monitor clock_reset_sync; do \
	    verilator --lint-only -Wall -Wno-PROCASSINIT --top-module $$top $(UNITS) $(PRIMITIVES) || exit 1; \
	done
	verilator --lint-only -Wall -Wno-PROCASSINIT --top-module regs_harness $(HARNESS) $(UNITS) $(PRIMITIVES)
	@echo "lint clean"

# Testbenches
test: $(foreach p,$(SYS_PHASES),$(BUILD)/sim/tb_channel_regs_$(p).pass) \
      $(BUILD)/sim/tb_regs.pass $(BUILD)/sim/tb_clock_monitor.pass \
      $(foreach s,$(MONITOR_SUITES),$(BUILD)/sim/tb_clock_monitor_$(s).pass) $(BUILD)/sim/tb_clock_reset.pass
	@echo "all unit testbenches passed"

$(BUILD)/sim/tb_channel_regs_%.pass: $(HERE)/tb_channel_regs.v $(HERE)/*.vh $(UNITS) $(PRIMITIVES)
	mkdir -p $(BUILD)/sim
	$(IVERILOG) -Ptb_channel_regs.SYS_PHASE=$* -o $(BUILD)/sim/tb_channel_regs_$*.vvp \
	    $(HERE)/tb_channel_regs.v $(RTL)/channel_regs.v $(RTL)/clock_reset.v $(PRIMITIVES)
	vvp -n $(BUILD)/sim/tb_channel_regs_$*.vvp > $(BUILD)/sim/tb_channel_regs_$*.log
	$(HERE)/check_log.py $(BUILD)/sim/tb_channel_regs_$*.log $(CHANNEL_CHECKS)
	touch $@

$(BUILD)/sim/tb_regs.pass: $(HERE)/tb_regs.v $(HERE)/*.vh $(HARNESS) $(UNITS) $(PRIMITIVES)
	mkdir -p $(BUILD)/sim
	$(IVERILOG) -o $(BUILD)/sim/tb_regs.vvp $(HERE)/tb_regs.v $(HARNESS) $(UNITS) $(PRIMITIVES)
	vvp -n $(BUILD)/sim/tb_regs.vvp > $(BUILD)/sim/tb_regs.log
	$(HERE)/check_log.py $(BUILD)/sim/tb_regs.log $(REGS_CHECKS)
	touch $@

$(BUILD)/sim/tb_clock_monitor.vvp: $(HERE)/tb_clock_monitor.v $(HERE)/*.vh $(UNITS) $(PRIMITIVES)
	mkdir -p $(BUILD)/sim
	$(IVERILOG) -o $@ $(HERE)/tb_clock_monitor.v $(RTL)/clock_monitor.v $(RTL)/clock_reset.v $(PRIMITIVES)

$(BUILD)/sim/tb_clock_monitor.pass: $(BUILD)/sim/tb_clock_monitor.vvp
	vvp -n $< > $(BUILD)/sim/tb_clock_monitor.log
	$(HERE)/check_log.py $(BUILD)/sim/tb_clock_monitor.log $(MONITOR_CHECKS)
	touch $@

# Pause and stop sweeps, one suite a run
$(BUILD)/sim/tb_clock_monitor_%.pass: $(BUILD)/sim/tb_clock_monitor.vvp
	vvp -n $< +suite=$* > $(BUILD)/sim/tb_clock_monitor_$*.log
	$(HERE)/check_log.py $(BUILD)/sim/tb_clock_monitor_$*.log $(MONITOR_CHECKS_$*)
	touch $@

$(BUILD)/sim/tb_clock_reset.pass: $(HERE)/tb_clock_reset.v $(HERE)/*.vh $(RTL)/clock_reset.v $(PRIMITIVES)
	mkdir -p $(BUILD)/sim
	$(IVERILOG) -o $(BUILD)/sim/tb_clock_reset.vvp $(HERE)/tb_clock_reset.v $(RTL)/clock_reset.v $(PRIMITIVES)
	vvp -n $(BUILD)/sim/tb_clock_reset.vvp > $(BUILD)/sim/tb_clock_reset.log
	$(HERE)/check_log.py $(BUILD)/sim/tb_clock_reset.log $(RESET_CHECKS)
	touch $@

# Planted faults: every check must catch its fault
plant:
	python3 $(HERE)/plant.py --root $(ROOT) --build $(BUILD)/plant

# Out-of-context place and route, four seeds side by side
SEEDS := 1 2 3 4

ooc: $(foreach s,$(SEEDS),$(BUILD)/ooc/pnr_seed$(s).log)
	python3 $(HERE)/ooc_report.py $(BUILD)/ooc $(SEEDS)

$(BUILD)/ooc/regs.json: $(HARNESS) $(UNITS) $(PRIMITIVES)
	mkdir -p $(BUILD)/ooc
	yosys -q -l $(BUILD)/ooc/yosys.log -p "read_verilog -sv $(HARNESS) $(UNITS) $(PRIMITIVES); \
	    synth_ecp5 -top regs_harness -json $@; tee -q -o $(BUILD)/ooc/synth_stat.txt stat"

$(BUILD)/ooc/pnr_seed%.log: $(BUILD)/ooc/regs.json $(HERE)/ooc_clocks.py
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
	    --json $< --pre-pack $(HERE)/ooc_clocks.py --seed $* \
	    --report $(BUILD)/ooc/report_seed$*.json --log $@ > /dev/null 2>&1

clean:
	rm -rf $(BUILD)/sim $(BUILD)/ooc $(BUILD)/plant
