# Subchannel scheduler build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DEFAULT_GOAL = help

BUILD = build
BUILD_REAL := $(shell mkdir -p $(BUILD) && realpath $(BUILD))
LEVELS = segment_engine ack_merge dso_scheduler
SLVT_LIMIT_PCT = 28
SIGNOFF_CORES = 4

# Netlists and constraints that the layout takes
LAYOUT_ROOT = $(BUILD)/layout
$(foreach level,$(LEVELS),$(eval LAYOUT_NETLIST_$(level) = $(BUILD)/$(level)/synth/synth.v))
$(foreach level,$(LEVELS),$(eval LAYOUT_SDC_$(level) = constraints/$(level).func.sdc))

include tools/tools.mk
include flow/layout.mk
include tests/scan/scan.mk
include scripts/check_cells.mk
include flow/top.mk
include flow/handoff.mk

# File lists, black boxes and clocks by level
# The top reads every list, because the partitions' headers import their own packages.
segment_engine_LISTS = rtl/segment/files.f
ack_merge_LISTS = rtl/merge/files.f
dso_scheduler_LISTS = rtl/segment/files.f rtl/merge/files.f rtl/top/files.f
dso_scheduler_BOXES = segment_engine ack_merge
dso_scheduler_VIEWS = $(wildcard $(LAYOUT_ROOT)/blocks/segment_engine/segment_engine_SS.lib $(LAYOUT_ROOT)/blocks/ack_merge/ack_merge_SS.lib)
segment_engine_CLOCKS = clk
ack_merge_CLOCKS = clk
dso_scheduler_CLOCKS = clk hclk

# Placed design of each level, for equivalence and early sign-off, and the levels that CI places
PLACED_STEP = 7_detail_place
PLACED_LEVELS = segment_engine ack_merge
$(foreach level,$(LEVELS),$(eval $(LAYOUT_ROOT)/$(level)/$(PLACED_STEP).def: $(LAYOUT_ROOT)/$(level)/$(PLACED_STEP).odb))

# Rewrite a stamp only when the content of its inputs changes, so that stages follow content and not dates
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: help test model synth equivalence early signoff netlists-final scan-shift-final four-state bench-sim bench-sim-netlist ci power-study FORCE
FORCE:

help:
	@echo "make test             testbench, unit tests and the project's checks"
	@echo "make bench-sim        every testbench run in the simulator on the RTL (bench-sim-netlist on the synthesized netlists)"
	@echo "make model            protocol models"
	@echo "make synth            synthesis of every level (synth-LEVEL for one)"
	@echo "make equivalence      every synthesized netlist against the RTL (equivalence-LEVEL, equivalence-placed-LEVEL)"
	@echo "make early            early sign-off of every level (early-LEVEL)"
	@echo "make signoff          release run: every level to GDS, sign-off, own checks and hand-off, outside CI"
	@echo "make handoff          hand-off views of the routed block in build/handoff"
	@echo "make power-study      power by class, unit, clock and cell of the routed levels (POWER_STUDY_BUILD=DIR)"
	@echo "make ci               the CI run after its installs"

# Tests, each with its own status, so that make -j runs them side by side
TESTS = tb/run_bench.sh tools/bench_sim.sh $(sort $(wildcard tests/unit/run_*.sh)) tools/four_state.sh tests/scan/run_bad.sh scripts/ci_design_files.sh
TEST_DIR = $(BUILD)/tests
# Tests that fail and are listed as misses, each with its reason
TEST_MISSES = tests/known_misses
TEST_RUNS = $(addprefix test-run/,$(TESTS))

# Hold each test's output until it ends when tests run side by side, so that no two logs interleave
TEST_SYNC = $(if $(filter -j%,$(MAKEFLAGS)),--output-sync=target)

test:
	@rm -rf $(TEST_DIR)
	@$(MAKE) --no-print-directory $(TEST_SYNC) $(TEST_RUNS)
	@passed=0; failed=0; missed=0; failures=""; \
	for test in $(TESTS); do \
	  listed=$$(awk -v t="$$test" '$$1 == t { print (NF > 1 ? "yes" : "bare") }' $(TEST_MISSES)); \
	  if [ "$$listed" = bare ]; then \
	    echo "$$test is listed in $(TEST_MISSES) without a reason"; \
	    failed=$$((failed + 1)); failures="$$failures $$test"; \
	  elif [ "$$(cat $(TEST_DIR)/$$test.status 2>/dev/null)" = 0 ]; then \
	    if [ -n "$$listed" ]; then \
	      echo "$$test is listed in $(TEST_MISSES) but passed: take it off the list"; \
	      failed=$$((failed + 1)); failures="$$failures $$test"; \
	    else passed=$$((passed + 1)); fi; \
	  elif [ -n "$$listed" ]; then \
	    echo "listed miss: $$(grep "^$$test " $(TEST_MISSES))"; missed=$$((missed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$test"; \
	  fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$missed listed misses, $$failed failed"; \
	[ $$failed -eq 0 ]

# Run one test and keep its status for the count, so that a failure stops no other test
$(TEST_RUNS): test-run/%:
	@mkdir -p $(dir $(TEST_DIR)/$*)
	@echo "=== $*"; \
	start=$$(date +%s); \
	if [ ! -f "$*" ]; then echo "$* is missing"; status=1; \
	elif bash $*; then status=0; \
	else status=1; fi; \
	echo "=== $* $$([ $$status -eq 0 ] && echo passed || echo FAILED) in $$(( $$(date +%s) - start )) s"; \
	echo $$status > $(TEST_DIR)/$*.status

.PHONY: $(TEST_RUNS)

model:
	$(MAKE) -C model

# Synthesis, equivalence and early sign-off of one level
define level_rules
$(1)_SOURCES = $$(shell sed -e 's|//.*||' -e 's|\#.*||' $$($(1)_LISTS) 2>/dev/null | awk 'NF && !seen[$$$$1]++ { print $$$$1 }')
$(1)_LIST = $(BUILD)/$(1)/synth/files.f
$(1)_SYNTH_INPUTS = $$($(1)_LISTS) $$($(1)_SOURCES) $$($(1)_VIEWS) constraints/$(1).func.sdc \
  constraints/partition_budgets.sdc tools/synth.tcl tools/tools.mk

$(BUILD)/$(1)/synth/inputs.sha: FORCE
	$$(call stamp,$$($(1)_SYNTH_INPUTS),'$$(SYNTH_VERSION)' $$(SLVT_LIMIT_PCT) $$($(1)_BOXES))

# The netlist is replaced only when its content changes, so that the layout follows content too
$(BUILD)/$(1)/synth/done: $(BUILD)/$(1)/synth/inputs.sha
	@echo "synthesis of $(1)"
	@rm -rf $$(@D)/stages $$(@D)/new
	@mkdir -p $$(@D)/new
	@printf '%s\n' $$($(1)_SOURCES) > $$($(1)_LIST)
	$$(call synthesize,$(1),$(1),$$($(1)_LIST),constraints/$(1).func.sdc,$$(@D)/new,$$(SLVT_LIMIT_PCT),$$($(1)_BOXES) $$($(1)_VIEWS))
	@mv $$(@D)/new/stages $$(@D)/stages
	@if cmp -s $$(@D)/new/synth.v $$(@D)/synth.v; then rm $$(@D)/new/synth.v; echo "$(1): netlist unchanged"; fi
	@mv $$(@D)/new/* $$(@D)/ && rmdir $$(@D)/new
	@grep -h '^cells\|^slvt_pct\|^wns_ps' $$(@D)/summary.txt | paste -sd' ' | sed 's/^/$(1): /'
	@touch $$@

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/done ;

synth-$(1): $(BUILD)/$(1)/synth/synth.v

$(BUILD)/$(1)/equivalence/synth/pass: $(BUILD)/$(1)/synth/synth.v
	@echo "equivalence of the synthesized $(1) to the RTL"
	@rm -f $$@
	@mkdir -p $$(@D)
	$$(call equivalence_job,$(BUILD_REAL)/$(1)/equivalence/synth,$(1),$$<,$(BUILD)/$(1)/synth/stages,$$($(1)_CLOCKS),)
	$$(call reference,$(1),$$($(1)_LIST),$$(@D)/in/ref.v,$$($(1)_BOXES),) > $$(@D)/reference.log 2>&1
	$$(call equivalence,$(BUILD_REAL)/$(1)/equivalence/synth) || { tail -5 $$(@D)/run.log; exit 1; }
	@tail -1 $$(@D)/run.log
	@touch $$@

equivalence-$(1): $(BUILD)/$(1)/equivalence/synth/pass

$(LAYOUT_ROOT)/$(1)/$(PLACED_STEP).v: $(LAYOUT_ROOT)/$(1)/$(PLACED_STEP).odb
	@echo "netlist of the placed $(1)"
	@printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL*} %s\n' $$< $$@ > $$@.tcl
	$$(PNR) $$@.tcl > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }

$(LAYOUT_ROOT)/$(1)/11_final.v: $(LAYOUT_ROOT)/$(1)/11_final.odb
	@echo "netlist of the final $(1)"
	@printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' $$< $$@ > $$@.tcl
	$$(PNR) $$@.tcl > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }

$(BUILD)/$(1)/equivalence/placed/pass: $(LAYOUT_ROOT)/$(1)/$(PLACED_STEP).v $(BUILD)/$(1)/synth/synth.v
	@echo "equivalence of the placed $(1) to the RTL"
	@rm -f $$@
	@mkdir -p $$(@D)
	$$(call equivalence_job,$(BUILD_REAL)/$(1)/equivalence/placed,$(1),$$<,$(BUILD)/$(1)/synth/stages,$$($(1)_CLOCKS),scan)
	$$(call reference,$(1),$$($(1)_LIST),$$(@D)/in/ref.v,$$($(1)_BOXES),scan_out) > $$(@D)/reference.log 2>&1
	$$(call equivalence,$(BUILD_REAL)/$(1)/equivalence/placed) || { tail -5 $$(@D)/run.log; exit 1; }
	@tail -1 $$(@D)/run.log
	@touch $$@

equivalence-placed-$(1): $(BUILD)/$(1)/equivalence/placed/pass

# Early sign-off takes the placed DEF of a level that CI places, else the synthesized netlist
$(1)_EARLY_INPUT = $$(if $$(filter $(1),$$(PLACED_LEVELS)),$(LAYOUT_ROOT)/$(1)/$(PLACED_STEP).def,$(BUILD)/$(1)/synth/synth.v)

early-$(1): $$($(1)_EARLY_INPUT)
	signoff run -j $(SIGNOFF_CORES) signoff/$(1).toml --early $$< --out $(BUILD)/signoff/$(1).early

signoff-$(1): $(BUILD)/$(1)/synth/synth.v final-$(1) $$(if $$(filter $(1),$$(LAYOUT_PARTITIONS)),views-$(1))
	signoff run -j $(SIGNOFF_CORES) signoff/$(1).toml $$(SIGNOFF_FLAGS)

.PHONY: synth-$(1) equivalence-$(1) equivalence-placed-$(1) early-$(1) signoff-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

synth: $(foreach level,$(LEVELS),synth-$(level))
equivalence: $(foreach level,$(LEVELS),equivalence-$(level))
early: $(foreach level,$(LEVELS),early-$(level))

# Release run: every level to GDS, the sign-off command on each at its release bars, the
# project's own checks on the final layouts and the hand-off views. Each step runs even
# when an earlier one fails, so that one run shows every miss, and the summary names them.
# The layouts repeat exactly only at a fixed thread count, so the layout steps pin theirs.
SIGNOFF_FLAGS ?= --release
SIGNOFF_LOG = $(BUILD)/release
SIGNOFF_STEPS = \
  partitions:-j2:partitions:LAYOUT_THREADS=6 \
  top:final-dso_scheduler:LAYOUT_THREADS=8 \
  signoff-segment_engine:signoff-segment_engine \
  signoff-ack_merge:signoff-ack_merge \
  signoff-dso_scheduler:signoff-dso_scheduler \
  scan-shift:netlists-final:scan-shift-final \
  four-state:four-state \
  bench-sim:bench-sim:bench-sim-netlist \
  flat-timing:flat-timing:flat-timing-bad \
  clock-report:clock-report:clock-report-bad \
  boundary-table:boundary-table \
  targets:check-targets:check-cells \
  handoff:handoff

signoff:
	@mkdir -p $(SIGNOFF_LOG)
	@failed=""; start=$$(date +%s); \
	for step in $(SIGNOFF_STEPS); do \
	  name=$${step%%:*}; targets=$$(echo $${step#*:} | tr ':' ' '); \
	  echo "=== $$name ($$(date -u +%H:%M:%S))"; \
	  status=0; $(MAKE) --no-print-directory $$targets > $(SIGNOFF_LOG)/$$name.log 2>&1 || status=$$?; \
	  case $$name in signoff-*) grep -h '^SIGNOFF ' $(SIGNOFF_LOG)/$$name.log | tail -1; \
	    grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG)/$$name.log || status=1;; esac; \
	  if [ $$status -eq 0 ]; then \
	    echo "=== $$name passed"; \
	  else \
	    tail -20 $(SIGNOFF_LOG)/$$name.log; echo "=== $$name FAILED"; failed="$$failed $$name"; \
	  fi; \
	done; \
	echo "release run took $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "every step passed"

# Final netlists of every level, and the scan shift through the chains as routed
netlists-final: $(foreach level,$(LEVELS),$(LAYOUT_ROOT)/$(level)/11_final.v)
scan-shift-final: netlists-final
	$(MAKE) scan-shift SCAN_STEP=11_final

four-state:
	bash tools/four_state.sh

# Every testbench run in the simulator, on the RTL and on the synthesized netlists
bench-sim:
	bash tools/bench_sim.sh

bench-sim-netlist: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/synth.v)
	bash tools/bench_sim.sh --netlist

ci:
	.ci/run

# Power study of a build's routed layouts and their sign-off power reports
POWER_STUDY_BUILD ?= $(BUILD)
power-study:
	python3 scripts/power_study.py --build $(POWER_STUDY_BUILD) --out $(BUILD)/power_study --router '$(PNR)' \
	  --platform $(ASAP7_PLATFORM) | tee $(BUILD)/power_study.txt
