# Murphi models of the link protocol, checked with rumur.

OUT     := ../../build/murphi
THREADS ?= 15
LIMIT   ?= 300
RUMUR   := rumur --threads $(THREADS) --value-type int16_t --pack-state off
CC      := cc -O2 -mcx16 -pthread

# CONFIGURATIONS
# name, model, constants to set, depth bound (0 for a full run)
link_down_MODEL := link
link_down_SET   := UP_FRAMES=0 UP_DAMAGE=0 REGISTERS=0 LAG=0 CAP=2
link_down_BOUND := 30
link_up_MODEL   := link
link_up_SET     := DOWN_FRAMES=0 DOWN_DAMAGE=0 REGISTERS=0 RESETS=0 LAG=0 UPBUF=2
link_up_BOUND   := 30
link_live_MODEL := link
link_live_SET   := DOWN_FRAMES=0 UP_FRAMES=0 RESETS=0 DROPS=0 DOWN_DAMAGE=0 UP_DAMAGE=0 LAG=0
link_live_BOUND := 0
commit_MODEL    := commit
commit_SET      :=
commit_BOUND    := 20

CONFIGS := link_live link_down link_up commit

# MUTANTS
# each planted fault, with the configuration that must catch it
MUTANTS := link_count_inside_block:link_down link_repair_against_reads:link_up \
           link_training_as_written:link_live commit_unchecked_block:commit \
           commit_keep_current:commit

.PHONY: all mutants clean
all: $(CONFIGS:%=$(OUT)/%.pass)
mutants: $(foreach m,$(MUTANTS),$(OUT)/mutant_$(firstword $(subst :, ,$(m))).caught)

# Bounded runs cannot settle liveness, so their copy drops the liveness lines.
define generate
	mkdir -p $(OUT)
	cp $(1).m $(2).m
	for setting in $(3); do \
	  name=$${setting%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $(2).m || { echo "no constant $$name"; exit 1; }; \
	  sed -i "s/^\(  $$name: *\)[0-9]*;/\1$$value;/" $(2).m; \
	done
	if [ "$(4)" != 0 ]; then sed -i '/^liveness/,/;$$/d' $(2).m; fi
endef

define build
	$(RUMUR) --bound $(2) --output $(1).c $(1).m
	$(CC) -o $(1) $(1).c
endef

$(OUT)/%.pass: $(wildcard *.m) Makefile
	$(call generate,$($*_MODEL),$(OUT)/$*,$($*_SET),$($*_BOUND))
	$(call build,$(OUT)/$*,$($*_BOUND))
	@start=$$(date +%s); \
	timeout $(LIMIT) stdbuf -oL $(OUT)/$* > $(OUT)/$*.log 2>&1; status=$$?; \
	echo "$*: exit $$status, $$(($$(date +%s) - start)) s, bound $($*_BOUND)"; \
	grep -E "states, .* rules fired" $(OUT)/$*.log | tail -1; \
	if [ $$status -eq 124 ]; then echo "$*: TIME-OUT after $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(OUT)/$*.log; then \
	  grep -A2 "error trace for" $(OUT)/$*.log; echo "$*: FAILED"; exit 1; fi
	touch $@

$(OUT)/mutant_%.caught: $(wildcard *.m) mutants/%.sed Makefile
	@config=$(lastword $(subst :, ,$(filter $*:%,$(MUTANTS)))); \
	$(MAKE) --no-print-directory MUTANT=$* CONFIG=$$config $(OUT)/mutant_$*.run
	touch $@

$(OUT)/mutant_$(MUTANT).run:
	$(call generate,$($(CONFIG)_MODEL),$(OUT)/mutant_$(MUTANT),$($(CONFIG)_SET),$($(CONFIG)_BOUND))
	cp $(OUT)/mutant_$(MUTANT).m $(OUT)/mutant_$(MUTANT).orig
	sed -i -f mutants/$(MUTANT).sed $(OUT)/mutant_$(MUTANT).m
	@if cmp -s $(OUT)/mutant_$(MUTANT).m $(OUT)/mutant_$(MUTANT).orig; then echo "$(MUTANT): sed changed nothing"; exit 1; fi
	$(call build,$(OUT)/mutant_$(MUTANT),$($(CONFIG)_BOUND))
	@timeout $(LIMIT) stdbuf -oL $(OUT)/mutant_$(MUTANT) > $(OUT)/mutant_$(MUTANT).log 2>&1; status=$$?; \
	grep -A2 "error trace for" $(OUT)/mutant_$(MUTANT).log | grep -v "^--" | sed -n 3p | sed "s/^\s*/$(MUTANT): /"; \
	grep -E "states, .* rules fired" $(OUT)/mutant_$(MUTANT).log | tail -1; \
	if [ $$status -eq 124 ]; then echo "$(MUTANT): TIME-OUT, not caught"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -q "error(s) found" $(OUT)/mutant_$(MUTANT).log; then \
	  echo "$(MUTANT): NOT CAUGHT"; exit 1; fi; \
	echo "$(MUTANT): caught"

clean:
	rm -rf $(OUT)
