SHELL := /bin/bash
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build/tb
SEED  ?= 1
JOBS  ?= $(shell nproc)
# The short run's limit is wall clock, and a group took 1,626 s beside other jobs.
SHORT_TIMEOUT ?= 3600
LONG_TIMEOUT  ?= 86400

# SOURCES
# Packages go first because Verilator needs them declared before use.
# RTL_SOURCES and DPI_SOURCES may be given on the command line.
RTL_ALL     := $(shell find $(ROOT)/rtl -name '*.sv' 2>/dev/null | sort)
RTL_SOURCES ?= $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))
PRIMITIVES  := $(sort $(wildcard $(ROOT)/sim/ecp5/*.v $(ROOT)/sim/ecp5/*.sv))
TB_SOURCES  := $(addprefix $(ROOT)/tb/top/,tb_pkg.sv rgmii_phy.sv host_link.sv transfer_probe.sv tb_top.sv)
TB_INCLUDES := $(sort $(wildcard $(ROOT)/tb/top/*.svh))
DPI_LIST    ?= $(shell $(MAKE) --no-print-directory -s -C $(ROOT)/model print-dpi-sources 2>/dev/null)
DPI_SOURCES ?= $(foreach f,$(DPI_LIST),$(if $(filter /%,$(f)),$(f),$(ROOT)/model/$(f)))
DPI_DIRS    := $(sort $(dir $(DPI_SOURCES)))

# BUILD FLAGS
# The testbench module is kept apart from the design (verilator.vlt) and
# compiled without optimization (optimize.mk), because its cases make up
# most of the C++ and run only once. Each file is compiled on its own
# (--output-groups 0) for optimize.mk to tell them apart.
# The testbench's helper functions are static methods of a class (tb_pkg),
# which Verilator compiles once; as package functions they were inlined at
# every call and the conversion took over an hour.
BUILD_CONFIG := $(ROOT)/tb/verilator.vlt $(ROOT)/tb/optimize.mk

VERILATOR_FLAGS := --cc --exe --build --timing -fno-dfg -j $(JOBS) --top-module tb_top -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN --timescale 1ns/1ps +incdir+$(ROOT)/model/dpi +incdir+$(ROOT)/tb/top \
  --output-split 20000 --output-groups 0 -MAKEFLAGS "-f $(ROOT)/tb/optimize.mk" \
  -CFLAGS "-std=c++17 $(addprefix -I,$(DPI_DIRS))" -Mdir $(BUILD)/obj -o Vtb_top \
  $(COVERAGE_FLAGS) $(ORDER_FLAGS) $(GATE_FLAGS)

SIM := $(BUILD)/obj/Vtb_top

.PHONY: build short long coverage xcheck order gate gate-all clean
comma := ,

# BUILD
# A build that cannot find the design or the model fails as a case.
build:
	@mkdir -p $(BUILD)
	@if [ -z "$(strip $(DPI_SOURCES))" ]; then \
	  echo "FAIL build, model/Makefile gave no DPI sources (make -C model print-dpi-sources)"; \
	  echo "0 passed, 1 failed"; exit 1; fi
	@if ! grep -qs "module hn_top" $(RTL_SOURCES); then \
	  echo "FAIL build, no module hn_top in the RTL sources"; echo "0 passed, 1 failed"; exit 1; fi
	@cd $(ROOT) && STAGE_LOG=$(BUILD)/build.log scripts/stage.sh tb-build-$(notdir $(BUILD)) "$(RTL_SOURCES) $(PRIMITIVES) $(TB_SOURCES) $(TB_INCLUDES) $(ROOT)/tb/top/tb_main.cpp $(DPI_SOURCES) $(ROOT)/tb/Makefile $(BUILD_CONFIG)" \
	  verilator $(VERILATOR_FLAGS) $(ROOT)/tb/verilator.vlt $(RTL_SOURCES) $(PRIMITIVES) $(TB_SOURCES) \
	  $(ROOT)/tb/top/tb_main.cpp $(DPI_SOURCES) || { \
	  grep -E "%Error" $(BUILD)/build.log | head -20; \
	  echo "FAIL build, see $(BUILD)/build.log"; echo "0 passed, 1 failed"; exit 1; }

# RUNS
# A run that overruns its wall-clock limit is killed and fails.
# The short run is split into groups of cases that run side by side, each in
# its own simulation that trains the link first.
SHORT_GROUPS := registers,single_frame_idle,reg_then_frame_lanes,checksum_deadline,checksum_zero,ingress_rollover,ptp_rate_adjust \
  mixed_traffic bad_block_mid_frame,bad_block_then_idle rate_64,rate_65,rate_69 rate_1522,rate_2000 \
  size_sweep,credit_overflow port_reset,cable_pull mdio_reads link_drop_relock \
  reset_receive_clocks,reset_port_register reset_reference reset_core reset_link_receive,reset_link_transmit \
  cable_pull_each_port link_drop_up bad_blocks_credit parity_transmit,parity_receive \
  statistics,link_counters mdio_low regbus_order mdio_high,regbus_map tod_rate_plus,tod_set_step,tod_pps \
  tod_rate_minus,ptp_forms,ptp_untouched tod_rate_ppb,ptp_saturation,ptp_rollover reset_time_of_day reset_time_of_day_calibrated \
  reset_reference_calibrated bad_blocks_down ingress_rate_adjust,parity_receive_data tod_load_step,ptp_one_step_off,tod_pps_edge,tod_cmd_read \
  resync_while_aligned upstream_partial_tail@pll_b_delay_ps=1550@pll_b_jitter_ps=100 \
  upstream_partial_tail@pll_b_delay_ps=5550@pll_b_jitter_ps=100 ingress_stamp_high_load ingress_stamp_high_load_calibrated \
  tod_cmd_behind_reset,rx_error_preamble,rx_error_preamble_value,tx_discards_port_reset

# upstream_partial_tail runs with PLL B 1,550 and 5,550 ps late and with
# 100 ps of jitter, where a link word clock edge falls within the jitter of
# a core clock edge that writes a lone record's entries into the link FIFO.
# Some entries then cross a cycle later than others, as in hardware, and a
# record whose last entry is written 64 ns after its first shows IDLE
# inside it. At a fixed phase every entry crosses in the same time, so the
# case could not tell such a record from a sound one.
#
# A group may carry plusargs of its own, each behind an @, and every target
# that runs groups passes them on, so upstream_partial_tail@pll_b_delay_ps=1200
# runs that case with +pll_b_delay_ps=1200. group_args splits a group into
# its cases and its plusargs.
group_args = IFS=@ read -r cases plusargs <<< "$$group"; plusargs=$${plusargs:++$${plusargs//@/ +}}

# SHORT_JOBS limits the groups that run at once on a shared machine.
SHORT_JOBS   ?= $(words $(SHORT_GROUPS))

short: build
	@rm -f $(BUILD)/short_*.log
	@cd $(BUILD) && n=0; for group in $(SHORT_GROUPS); do n=$$((n+1)); \
	  while [ $$(jobs -rp | wc -l) -ge $(SHORT_JOBS) ]; do wait -n; done; $(group_args); \
	  ( timeout $(SHORT_TIMEOUT) $(SIM) +seed=$(SEED) +cases=$$cases $$plusargs > short_$$n.log 2>&1; \
	    [ $$? -eq 124 ] && echo "FAIL wall-clock limit of $(SHORT_TIMEOUT) s" >> short_$$n.log ) & done; wait
	@grep -hE "^(PASS|FAIL)|error at|simulated" $(BUILD)/short_*.log | head -400
	@python3 $(ROOT)/tb/merge_results.py $(ROOT)/tests/known_misses.txt $(BUILD)/short_*.log

# The long run gives every rate case, each part of the size sweep and the
# cases with a longer form (3,000 mixed frames, 1,000 MDIO reads, 3,000
# bad blocks each way) their own simulation, at most LONG_JOBS at once. A
# group name/A/B runs part of a case: the sizes A to B of the sweep, frames
# A to B of each port's 3,000 mixed frames, or reads A to B of the 1,000.
# The mixed frames and MDIO reads are split into parts of about 3 ms of
# simulated time, well under an hour each at 1.5 us a second. Known misses
# count only for the cases that ran.
LONG_GROUPS ?= size_sweep/64/85 size_sweep/86/107 size_sweep/108/130 rate_64 rate_65 rate_69 rate_1522 rate_2000 \
  mixed_traffic/1/500 mixed_traffic/501/1000 mixed_traffic/1001/1500 mixed_traffic/1501/2000 \
  mixed_traffic/2001/2500 mixed_traffic/2501/3000 \
  mdio_reads/1/100 mdio_reads/101/200 mdio_reads/201/300 mdio_reads/301/400 mdio_reads/401/500 \
  mdio_reads/501/600 mdio_reads/601/700 mdio_reads/701/800 mdio_reads/801/900 mdio_reads/901/1000 \
  bad_blocks_credit bad_blocks_down reset_time_of_day
LONG_JOBS   ?= 4

long: build
	@rm -f $(BUILD)/long_*.log
	@cd $(BUILD) && start=$$(date +%s); n=0; for group in $(LONG_GROUPS); do n=$$((n+1)); \
	  while [ $$(jobs -rp | wc -l) -ge $(LONG_JOBS) ]; do wait -n; done; $(group_args); \
	  case $$cases in \
	    */*/*) IFS=/ read -r name from to <<< "$$cases"; \
	      args="+cases=$$name +part_from=$$from +part_to=$$to";; \
	    *) args="+cases=$$cases";; \
	  esac; \
	  ( timeout $(LONG_TIMEOUT) $(SIM) +long +seed=$(SEED) $$args $$plusargs > long_$$n.log 2>&1; \
	    [ $$? -eq 124 ] && echo "FAIL wall-clock limit of $(LONG_TIMEOUT) s" >> long_$$n.log ) & done; wait; \
	  echo "long run wall time $$(( $$(date +%s) - start )) s" | tee long_wall.log
	@grep -hE "^(PASS|FAIL)|error at|simulated|^  (rate|size_sweep)" $(BUILD)/long_*.log
	@cases=$$(printf '%s\n' $(LONG_GROUPS) | sed 's,[/@].*,,' | tr ',' '\n' | sort -u | paste -sd'|'); \
	  grep -E "^($$cases) " $(ROOT)/tests/known_misses.txt > $(BUILD)/long_misses.txt; [ $$? -le 1 ] && \
	  python3 $(ROOT)/tb/merge_results.py $(BUILD)/long_misses.txt $(BUILD)/long_[0-9]*.log

# COVERAGE
# Line coverage of the RTL by the short run's groups, from a build of its own
# with --coverage-line. Every group writes its own data file, and a group
# without one fails the target. This target is not part of CI.
COVERAGE_BUILD   ?= $(ROOT)/build/tb_cov
COVERAGE_JOBS    ?= 3
COVERAGE_TIMEOUT ?= 7200

coverage:
	@$(MAKE) --no-print-directory build BUILD=$(COVERAGE_BUILD) COVERAGE_FLAGS=--coverage-line
	@rm -f $(COVERAGE_BUILD)/coverage_*.log $(COVERAGE_BUILD)/coverage_*.dat $(COVERAGE_BUILD)/coverage.dat
	@cd $(COVERAGE_BUILD) && n=0; for group in $(SHORT_GROUPS); do n=$$((n+1)); \
	  while [ $$(jobs -rp | wc -l) -ge $(COVERAGE_JOBS) ]; do wait -n; done; $(group_args); \
	  ( timeout $(COVERAGE_TIMEOUT) obj/Vtb_top +seed=$(SEED) +cases=$$cases $$plusargs +coverage=coverage_$$n.dat \
	      > coverage_$$n.log 2>&1; \
	    [ $$? -eq 124 ] && echo "FAIL wall-clock limit of $(COVERAGE_TIMEOUT) s" >> coverage_$$n.log ) & done; wait
	@grep -hE "^(PASS|FAIL)|simulated" $(COVERAGE_BUILD)/coverage_*.log
	@cd $(COVERAGE_BUILD) && n=0; for group in $(SHORT_GROUPS); do n=$$((n+1)); \
	  [ -s coverage_$$n.dat ] || { echo "FAIL coverage, group $$group wrote no coverage_$$n.dat"; exit 1; }; done
	@verilator_coverage --write $(COVERAGE_BUILD)/coverage.dat $(COVERAGE_BUILD)/coverage_*.dat
	@set -o pipefail; python3 $(ROOT)/scripts/line_coverage.py $(COVERAGE_BUILD)/coverage.dat $(ROOT)/rtl \
	  | tee $(COVERAGE_BUILD)/coverage.txt

# FOUR-STATE CHECK
# Icarus runs the design from reset with far ends of its own on the link,
# the PHYs and MDIO (tb/top/tb_xcheck.sv), because the top-level
# testbench's host is the reference model through DPI, which Icarus lacks.
# The run trains the link and passes register requests and frames both
# ways. It fails if an output holds X or Z, if the link is not up by
# XCHECK_LIMIT_US of simulated time or if any of the traffic goes missing.
# A passing run simulates about 245 us in under three minutes, and
# XCHECK_TIMEOUT is its wall-clock limit.
XCHECK_LIMIT_US ?= 1000
XCHECK_TIMEOUT  ?= 2400

xcheck:
	@mkdir -p $(BUILD)
	@iverilog -g2012 -o $(BUILD)/xcheck.vvp -s tb_xcheck $(RTL_SOURCES) $(PRIMITIVES) \
	  $(ROOT)/tb/top/tb_xcheck.sv > $(BUILD)/xcheck_build.log 2>&1 || { \
	  head -20 $(BUILD)/xcheck_build.log; echo "FAIL xcheck, Icarus did not build the design"; \
	  echo "0 passed, 1 failed"; exit 1; }
	@start=$$(date +%s); timeout $(XCHECK_TIMEOUT) vvp -n $(BUILD)/xcheck.vvp +limit_us=$(XCHECK_LIMIT_US) \
	  | tee $(BUILD)/xcheck.log; \
	  [ $${PIPESTATUS[0]} -eq 124 ] && echo "FAIL xcheck, wall-clock limit of $(XCHECK_TIMEOUT) s" | tee -a $(BUILD)/xcheck.log; \
	  echo "xcheck wall time $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/xcheck.log; \
	  summary=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(BUILD)/xcheck.log | tail -1); \
	  [ "$$summary" = "1 passed, 0 failed" ] || { [ -n "$$summary" ] || echo "0 passed, 1 failed"; exit 1; }

# SAME-TIME ORDER
# Each group of ORDER_GROUPS runs twice, from the normal build and from one
# without Verilator's gate optimization, which evaluates same-time events in
# another order. Both runs must pass and print the same lines, apart from
# the wall time, because a testbench or model that depends on that order
# shows it as a changed time or count long before a case fails. The default
# is the group of port_reset, and ORDER_GROUPS='$(SHORT_GROUPS)' runs them
# all. This target is not part of CI.
ORDER_BUILD   ?= $(ROOT)/build/tb_order
ORDER_GROUPS  ?= port_reset,cable_pull
ORDER_JOBS    ?= 3
ORDER_TIMEOUT ?= $(SHORT_TIMEOUT)

order: build
	@$(MAKE) --no-print-directory build BUILD=$(ORDER_BUILD) ORDER_FLAGS=-fno-gate
	@rm -f $(BUILD)/order_*.log $(ORDER_BUILD)/order_*.log $(ORDER_BUILD)/order_*.diff
	@n=0; for group in $(ORDER_GROUPS); do n=$$((n+1)); $(group_args); for folder in $(BUILD) $(ORDER_BUILD); do \
	  while [ $$(jobs -rp | wc -l) -ge $(ORDER_JOBS) ]; do wait -n; done; \
	  ( cd $$folder && timeout $(ORDER_TIMEOUT) obj/Vtb_top +seed=$(SEED) +cases=$$cases $$plusargs > order_$$n.log 2>&1; \
	    [ $$? -eq 124 ] && echo "FAIL wall-clock limit of $(ORDER_TIMEOUT) s" >> order_$$n.log ) & done; done; wait
	@grep -hE "^(PASS|FAIL)|error at|simulated" $(ORDER_BUILD)/order_*.log | head -400
	@status=0; n=0; for group in $(ORDER_GROUPS); do n=$$((n+1)); \
	  normal=$(BUILD)/order_$$n.log; reordered=$(ORDER_BUILD)/order_$$n.log; \
	  if [ ! -s $$normal ] || [ ! -s $$reordered ]; then echo "FAIL order $$group: a run left no log"; status=1; \
	  elif ! diff <(grep -v "of wall time" $$normal) <(grep -v "of wall time" $$reordered) > $(ORDER_BUILD)/order_$$n.diff; \
	  then echo "FAIL order $$group: the two builds print different lines ($(ORDER_BUILD)/order_$$n.diff)"; \
	    head -6 $(ORDER_BUILD)/order_$$n.diff; status=1; fi; done; \
	  cases=$$(printf '%s\n' $(ORDER_GROUPS) | sed 's/@.*//' | tr ',' '\n' | sort -u | paste -sd'|'); \
	  grep -E "^($$cases) " $(ROOT)/tests/known_misses.txt > $(ORDER_BUILD)/order_misses.txt; [ $$? -le 1 ] || status=1; \
	  python3 $(ROOT)/tb/merge_results.py $(ORDER_BUILD)/order_misses.txt $(ORDER_BUILD)/order_*.log || status=1; \
	  exit $$status

# GATE-LEVEL SMOKE TEST
# The smoke groups run on the synthesized netlist, which yosys writes as
# Verilog from the result of make synth, or on the netlist GATE_NETLIST
# names. The cells use yosys's own ECP5 models where they are installed.
# DP16KD is only a black box there, so it and DELAYG have models of their
# own in sim/ecp5/netlist. GATE_LEVEL leaves out every probe of a name
# inside the design, and with it the reset cases. The build uses
# GATE_JOBS compile jobs, and GATE_RUNS groups run at once. This target is
# not part of CI.
# The groups are the first two of the short run, because a case's times
# and counts depend on the cases before it in the same simulation (random
# draws, link drift, time of day). Only then can each line be compared
# with the RTL build's line in CI.
# gate-all runs every short group whose cases probe no name inside the
# design, with cable_pull apart from port_reset, credit_overflow apart from
# size_sweep and ingress_rate_adjust apart from parity_receive_data. The
# rate cases and the size sweep read the downstream FIFO's level, and the
# cases of cases_resets.svh (the reset cases, cable_pull_each_port,
# link_drop_up, the bad-block and parity cases, resync_while_aligned) are
# not in the gate-level build.
GATE_ALL_GROUPS := $(filter-out port_reset$(comma)cable_pull link_drop_relock reset_% bad_blocks_% parity_% %parity_receive_data \
  resync_while_aligned rate_% size_sweep% cable_pull_each_port link_drop_up,$(SHORT_GROUPS)) \
  cable_pull credit_overflow ingress_rate_adjust
GATE_BUILD   ?= $(ROOT)/build/tb_gate
GATE_JSON    ?= $(ROOT)/build/synth/hn_top.json
GATE_GROUPS  ?= $(wordlist 1,2,$(SHORT_GROUPS))
GATE_JOBS    ?= 4
GATE_RUNS    ?= 2
GATE_TIMEOUT ?= 3600
GATE_VERILOG := $(or $(GATE_NETLIST),$(GATE_BUILD)/hn_top.v)
YOSYS_SHARE  := $(shell yosys-config --datdir 2>/dev/null)
CELL_MODELS  := $(YOSYS_SHARE)/ecp5/common_sim.vh $(YOSYS_SHARE)/ecp5/ccu2c_sim.vh $(YOSYS_SHARE)/simcells.v
GATE_MODELS  := $(sort $(wildcard $(ROOT)/sim/ecp5/netlist/*.sv))

gate:
	@mkdir -p $(GATE_BUILD)
	@if [ -n "$(GATE_NETLIST)" ]; then \
	  [ -s "$(GATE_NETLIST)" ] || { echo "FAIL gate, no netlist at $(GATE_NETLIST)"; echo "0 passed, 1 failed"; exit 1; }; \
	elif [ ! -s $(GATE_JSON) ]; then \
	  echo "FAIL gate, no synthesized netlist at $(GATE_JSON) (make synth)"; echo "0 passed, 1 failed"; exit 1; \
	else \
	  nice -n 10 yosys -q -l $(GATE_BUILD)/netlist.log -p "read_json $(GATE_JSON); write_verilog -noattr $(GATE_VERILOG)" \
	    > /dev/null || { echo "FAIL gate, yosys did not write the netlist"; echo "0 passed, 1 failed"; exit 1; }; fi
	@start=$$(date +%s); nice -n 10 $(MAKE) --no-print-directory build BUILD=$(GATE_BUILD) JOBS=$(GATE_JOBS) \
	  RTL_SOURCES="$(filter %_pkg.sv,$(RTL_ALL)) $(GATE_VERILOG)" PRIMITIVES="$(PRIMITIVES) $(GATE_MODELS) $(CELL_MODELS)" \
	  GATE_FLAGS="+define+GATE_LEVEL +incdir+$(YOSYS_SHARE)/ecp5" || exit 1; \
	  echo "gate-level build step $$(( $$(date +%s) - start )) s"
	@rm -f $(GATE_BUILD)/gate_*.log
	@cd $(GATE_BUILD) && n=0; for group in $(GATE_GROUPS); do n=$$((n+1)); \
	  while [ $$(jobs -rp | wc -l) -ge $(GATE_RUNS) ]; do wait -n; done; $(group_args); \
	  ( timeout $(GATE_TIMEOUT) nice -n 10 obj/Vtb_top +seed=$(SEED) +cases=$$cases $$plusargs > gate_$$n.log 2>&1; \
	    [ $$? -eq 124 ] && echo "FAIL wall-clock limit of $(GATE_TIMEOUT) s" >> gate_$$n.log ) & done; wait
	@grep -hE "^(PASS|FAIL)|error at|simulated" $(GATE_BUILD)/gate_*.log
	@cases=$$(printf '%s\n' power_up_lock $(GATE_GROUPS) | sed 's/@.*//' | tr ',' '\n' | sort -u | paste -sd'|'); \
	  grep -E "^($$cases) " $(ROOT)/tests/known_misses.txt > $(GATE_BUILD)/gate_misses.txt; [ $$? -le 1 ] && \
	  python3 $(ROOT)/tb/merge_results.py $(GATE_BUILD)/gate_misses.txt $(GATE_BUILD)/gate_*.log

gate-all:
	@$(MAKE) --no-print-directory gate GATE_GROUPS="$(GATE_ALL_GROUPS)"

clean:
	rm -rf $(BUILD)/obj $(BUILD)/*.log $(BUILD)/xcheck.vvp
