# PLANTED FAULTS
# Each row runs its own check in its own copy, so the rows run side by side.
# A target may take up to 90 minutes, because an RTL fault that its unit
# testbench misses goes on to build and run the whole short testbench.
FAULT_JOBS ?= 3

.PHONY: faults checks-test hold crossings

faults:
	python3 scripts/plant_faults.py run --jobs $(FAULT_JOBS) --timeout 5400

# HOLD AND CROSSING CHECKS, KNOWN MISSES
checks-test:
	tests/cases/cdc_small/run.sh
	python3 scripts/pnr_watch.py --self-test
	tests/cases/known_misses/run.sh

# These read build/pnr/seedN, which needs --sdf and --detailed-timing-report in flow/pnr.sh.
PNR_OUT = build/pnr/seed$(SEED)

hold:
	python3 scripts/check_hold.py $(PNR_OUT)/hn_top.sdf $(PNR_OUT)/routed.json

crossings:
	python3 scripts/check_crossings.py $(PNR_OUT)/routed.json $(PNR_OUT)/report.json $(PNR_OUT)/hn_top.sdf --lpf $(LPF)
