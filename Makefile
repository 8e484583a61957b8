# BUILD AND TEST
# Every stage writes under build/ and reruns only when its inputs' content changes.

RTL_PKG   := rtl/common/hn_pkg.sv
RTL       := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*/*.sv)))
LPF       := constraints/hn_top.lpf
# The first seed of SEEDS is the committed one, whose image a release
# writes: seed 1 at grade 8 (run 31). Grade 7 releases take seeds 1, 3, 5
# and 7 from 2.0.1 on (run 131; 2, 4 and 6 missed on the netlist of
# 2.0.1, run 124), and commit seed 7 from 2.0.2 on (seed 1 missed on the
# netlist of 2.0.2, run 134).
SPEED     ?= 8
SEEDS     ?= $(if $(filter 7,$(SPEED)),7 1 3 5,1 2 4 6)
SEED      ?= $(firstword $(SEEDS))
PNR_DIR   := build/pnr$(if $(filter-out 8,$(SPEED)),-grade$(SPEED))
export SPEED
FLOORPLAN ?= 1
export TMPDIR := /tmp

include flow/faults.mk

.PHONY: results test test-stages lint formal lpf-check model-test tb-build sim synth pack pnr release release-check model ooc clean \
  unit-rx unit-tx-mac unit-locator unit-packer unit-packer-r10 unit-regbus unit-read-stage unit-link unit-stamp-first-event

# STAGES OF THE TEST
# Under make -j the stages run side by side. Each writes its own log under
# build/logs, printed whole when the stage ends, and a result line with its
# time. The testbench build is the longest stage, so it is listed first to
# start first. The planted faults reuse the netlist of synthesis, and wait
# for the testbench build so that their unit builds do not compete with it
# for compile jobs.
TEST_STAGES := tb-build synth lint lpf-check model-test checks-test formal sim pack faults

test: $(addprefix test-,$(TEST_STAGES))

test-sim: test-tb-build
test-pack: test-synth
test-faults: test-synth test-tb-build

test-%:
	@mkdir -p build/logs
	@start=$$(date +%s); status=0; \
	  $(MAKE) --no-print-directory $* > build/logs/$*.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then result=passed; else result="FAILED (exit $$status)"; fi; \
	  result="$$result in $$(( $$(date +%s) - start )) s"; \
	  echo "$* $$result" > build/logs/$*.result; \
	  echo "=== $*"; cat build/logs/$*.log; echo "=== $* $$result"; exit $$status

test-stages:
	@echo $(TEST_STAGES)

# LINT
lint:
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module hn_top flow/lint.vlt $(RTL) $$(yosys-config --datdir)/ecp5/cells_bb.v
	yosys -q -p "read_slang --empty-blackboxes -v $$(yosys-config --datdir)/ecp5/cells_bb.v -v flow/dp16kd.v $(RTL) --top hn_top; hierarchy -check -top hn_top"
	@# the four-state run needs Icarus to build the design
	@mkdir -p build/lint; rm -f build/lint/xcheck.vvp
	iverilog -g2012 -o build/lint/xcheck.vvp -s tb_xcheck $(RTL) $(sort $(wildcard sim/ecp5/*.v sim/ecp5/*.sv)) tb/top/tb_xcheck.sv \
	  2>&1 | { grep -v "sorry: constant selects\|unique0* qualities are ignored" || true; }
	test -s build/lint/xcheck.vvp

# PROOFS
# The time-of-day counter's rollover flags against the count, by induction,
# a cover of its counting after reset, and a miter against release 1.0's
# counter. Each must also fail on its own mutated copy.
formal:
	tb/formal/run.sh

# PIN PLAN
lpf-check:
	python3 scripts/check_lpf.py $(LPF) rtl/top/hn_top.sv --self-test
	python3 scripts/pin_table.py --check
	python3 scripts/check_version.py --self-test

# REFERENCE MODEL
model-test:
	$(MAKE) -C model test

# TOP-LEVEL TESTBENCH
tb-build:
	$(MAKE) -C tb build

sim:
	$(MAKE) -C tb short

# SYNTHESIS
synth:
	scripts/stage.sh synth "$(RTL) flow/synth.sh flow/dp16kd.v" flow/synth.sh $(RTL)

# PACK FOR THE DEVICE
pack: synth
	scripts/stage.sh pack "build/synth/hn_top.json $(LPF) flow/pnr.sh" flow/pnr.sh pack 0

# UNIT TESTBENCHES
# These are the cheap checks of the planted faults in RTL.
unit-rx:
	tb/unit/rx/run.sh build/unit/rx

unit-tx-mac:
	tb/unit/tx_mac/run.sh build/unit/tx_mac

unit-locator:
	tb/unit/locator/run.sh build/unit/locator

unit-packer:
	tb/unit/packer/run.sh

# Line rate at every size from 64 to 130 bytes, 10,000 frames per port, with
# the ports in step and spread, outside CI (design review row R10)
unit-packer-r10:
	tb/unit/packer/run.sh r10

unit-regbus:
	tb/unit/regbus/run.sh

unit-read-stage:
	tb/unit/rx_read/run.sh

unit-link:
	tb/unit/link/run.sh build/unit/link

# The ingress stamp's first SFD event after its reset, at calibrations on
# either side of one and two steps of a second. It fails on the present
# design (design review, case G2) and is not part of the test stages.
unit-stamp-first-event:
	tb/unit/rx/stamp_first_event.sh build/unit/stamp

# FULL-SIZE PLACE AND ROUTE, SEEDS SIDE BY SIDE
pnr: synth
	scripts/stage.sh pnr-$(SPEED)-$(SEED) "build/synth/hn_top.json $(LPF) flow/pnr.sh flow/clock_routes.py flow/floorplan.py scripts/pnr_watch.py" env FLOORPLAN=$(FLOORPLAN) flow/pnr.sh route $(SEED)

# A missed clock does not stop the other seeds or their checks. The
# release passes when the committed seed, the first, and at least one of
# the others each meet every clock, hold, the crossing check and the pin
# windows, and pack into a bitstream. The committed seed's bitstream is the release image.
release: synth
	$(MAKE) -k -j4 $(addprefix pnr-seed-,$(SEEDS)) || true
	$(MAKE) --no-print-directory release-check
	scripts/release_record.sh $(PNR_DIR) $(SPEED) $(firstword $(SEEDS))

release-check:
	@passed=""; \
	for seed in $(SEEDS); do \
	  ok=1; \
	  grep -h "pnr_watch: STOPPED" $(PNR_DIR)/seed$$seed/pnr.log 2>/dev/null | sed "s/^/seed $$seed: /"; \
	  python3 scripts/timing_summary.py $(PNR_DIR)/seed$$seed || ok=0; \
	  $(MAKE) --no-print-directory crossings-seed-$$seed || ok=0; \
	  $(MAKE) --no-print-directory hold-seed-$$seed || ok=0; \
	  $(MAKE) --no-print-directory pins-seed-$$seed || ok=0; \
	  $(MAKE) --no-print-directory bitstream-seed-$$seed || ok=0; \
	  [ $$ok = 0 ] || passed="$$passed $$seed"; \
	done; \
	echo "release: seeds meeting every clock, hold, the crossing check and the pin windows, and packing:$${passed:- none}"; \
	case " $$passed " in *" $(firstword $(SEEDS)) "*) ;; \
	  *) echo "release: FAIL, committed seed $(firstword $(SEEDS)) does not pass"; exit 1;; esac; \
	[ $$(echo $$passed | wc -w) -ge 2 ] || { echo "release: FAIL, no other seed passes"; exit 1; }; \
	echo "release: PASS"

pnr-seed-%: synth
	scripts/stage.sh pnr-$(SPEED)-$* "build/synth/hn_top.json $(LPF) flow/pnr.sh flow/clock_routes.py flow/floorplan.py scripts/pnr_watch.py" env FLOORPLAN=$(FLOORPLAN) flow/pnr.sh route $*

# BITSTREAM OF EACH ROUTED SEED
# The user code is the release number of VERSION, as in the VERSION register.
bitstream-seed-%:
	ecppack --usercode $$(python3 scripts/check_version.py --usercode) \
	  --input $(PNR_DIR)/seed$*/hn_top.config --bit $(PNR_DIR)/seed$*/hn_top.bit

# CROSSINGS OF EACH ROUTED SEED
# The output stays in the seed's folder for the release record.
crossings-seed-%:
	python3 scripts/check_crossings.py $(PNR_DIR)/seed$*/routed.json $(PNR_DIR)/seed$*/report.json \
	  $(PNR_DIR)/seed$*/hn_top.sdf --lpf $(LPF) > $(PNR_DIR)/seed$*/crossings.txt; \
	  status=$$?; cat $(PNR_DIR)/seed$*/crossings.txt; exit $$status

# clk_ref_90 clocks the TXC output registers and the synchronizers of
# their reset, whose paths to the cells are checked like any other.
hold-seed-%:
	python3 scripts/check_hold.py $(PNR_DIR)/seed$*/hn_top.sdf $(PNR_DIR)/seed$*/routed.json

# Every external interface against its window at the pins (Pin and bank plan, Budgets).
pins-seed-%:
	python3 scripts/check_pins.py $(PNR_DIR)/seed$*/hn_top.sdf $(PNR_DIR)/seed$*/routed.json --grade $(SPEED) --self-test \
	  > $(PNR_DIR)/seed$*/pins.txt; status=$$?; cat $(PNR_DIR)/seed$*/pins.txt; exit $$status

# LINK PROTOCOL MODELS, OUTSIDE CI
# Every run must pass, and every planted fault must be caught.
model:
	$(MAKE) -C model/murphi all mutants

# EVERY RESULT OF A RELEASE, FROM COMMITTED FILES
# CI's stages, both grades' release runs, the full-length, coverage,
# four-state and gate-level runs and the link-protocol models, one after
# another (about seven hours on 15 cores). Every step runs, and the target
# fails if any one fails.
RESULT_STEPS := "test" "release SPEED=8" "release SPEED=7" "-C tb long" "-C tb coverage" \
  "-C tb xcheck" "-C tb gate-all" "model"
results:
	@status=0; for step in $(RESULT_STEPS); do \
	  $(MAKE) $$step || { echo "results: make $$step FAILED"; status=1; }; done; \
	[ $$status = 0 ] && echo "results: every step passed"; exit $$status

clean:
	rm -rf build/*
