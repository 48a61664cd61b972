# Top clock tree, routing, flat views and the clock and timing reports

TOP_LEVEL = dso_scheduler
FLAT_DIR = $(LAYOUT_ROOT)/flat
FLAT_LEVELS = $(LAYOUT_PARTITIONS) $(TOP_LEVEL)
FLAT_MODES = func shift
TOP_DIR = $(call layout_dir,$(TOP_LEVEL))
dso_scheduler_SRAMS = fakeram_256x64 fakeram7_256x32

# Clock tree, routing and final database of the top, each step on the content of its inputs
$(eval $(call layout_step,$(TOP_LEVEL),8_clock_tree,top_clock,$(TOP_DIR)/7_detail_place.odb flow/top_clock.tcl flow/htree.tcl))
$(eval $(call layout_step,$(TOP_LEVEL),9_global_route,top_route,$(TOP_DIR)/8_clock_tree.odb flow/top_route.tcl))
$(eval $(call layout_step,$(TOP_LEVEL),10_detail_route,top_detail_route,$(TOP_DIR)/9_global_route.odb flow/top_detail_route.tcl flow/vt_assign.tcl flow/power_recovery.tcl))
$(eval $(call layout_step,$(TOP_LEVEL),11_final,top_final,$(TOP_DIR)/10_detail_route.odb flow/top_final.tcl))

# Stream the top with each partition's own GDS merged into its abstract
TOP_BLOCK_GDS = $(foreach block,$(LAYOUT_PARTITIONS),$(call layout_dir,$(block))/11_final.gds)
TOP_LEFS = $(KIT_LEF) $(foreach name,$(dso_scheduler_SRAMS),$(ASAP7_PLATFORM)/lef/$(name).lef) \
  $(foreach block,$(LAYOUT_PARTITIONS),$(block_dir)/$(block)/$(block).lef)
$(TOP_DIR)/11_final.gds.inputs: $(TOP_DIR)/11_final.def $(TOP_BLOCK_GDS) flow/stream.py layout-force
	$(call layout_stamp,$(TOP_DIR)/11_final.def $(TOP_BLOCK_GDS) flow/stream.py,'$(KIT_GDS)')
$(TOP_DIR)/11_final.gds: $(TOP_DIR)/11_final.gds.inputs
	$(LAYOUT_STREAM) -r flow/stream.py -rd design=$(TOP_LEVEL) -rd routed_def=$(TOP_DIR)/11_final.def \
	  -rd lefs="$(TOP_LEFS)" -rd gds="$(KIT_GDS)" \
	  -rd blocks="$(foreach block,$(LAYOUT_PARTITIONS),$(block)=$(call layout_dir,$(block))/11_final.gds)" \
	  -rd empty='fakeram.*' -rd out=$@ > $(TOP_DIR)/stream.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/stream.log; rm -f $@; exit 1; }

# Bump feed points of the top grid for sign-off's IR analysis, from the final DEF
bump-sources: $(TOP_DIR)/11_final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $< --out signoff/$(TOP_LEVEL).bumps.toml --pitch 43.2 --pad 16 --points 3

# Share of the middle column and of the die that the top's own cells take, from the final DEF
column-use: $(TOP_DIR)/11_final.def $(TOP_LEFS) scripts/column_use.tcl
	LAYOUT_LEVEL=$(TOP_LEVEL) LAYOUT_FLOW_DIR=$(LAYOUT_FLOW_DIR) LAYOUT_OUT_DIR=$(abspath $(TOP_DIR)) \
	LAYOUT_BLOCK_DIR=$(abspath $(block_dir)) LAYOUT_THREADS=$(LAYOUT_THREADS) ASAP7_PLATFORM=$(ASAP7_PLATFORM) \
	$(PNR) scripts/column_use.tcl > $(TOP_DIR)/column_use.log 2>&1 || { tail -20 $(TOP_DIR)/column_use.log; exit 1; }
	@sed -n '/^Middle column/,$$p' $(TOP_DIR)/column_use.log

# Generated picture of the top's own cells and the H-tree's wires on M6 and M7, drawn from the
# final DEF in KLayout and cut to 16 colours like the other pictures
LAYOUT_PICTURE ?= klayout -zz
doc/images/$(TOP_LEVEL)_clock.png: $(TOP_DIR)/11_final.def $(TOP_LEFS) flow/clock_image.py flow/def_picture.py
	@mkdir -p $(dir $@)
	$(LAYOUT_PICTURE) -r flow/clock_image.py -rd routed_def=$(TOP_DIR)/11_final.def -rd lefs="$(TOP_LEFS)" \
	  -rd partitions="$(LAYOUT_PARTITIONS)" -rd srams="$(dso_scheduler_SRAMS)" -rd out=$@ \
	  > $(TOP_DIR)/clock_image.log 2>&1 || { tail -20 $(TOP_DIR)/clock_image.log; rm -f $@; exit 1; }
	pngquant 16 --speed 1 --force --output $@ $@

layout-images: doc/images/$(TOP_LEVEL)_clock.png

clock-tree-$(TOP_LEVEL): $(TOP_DIR)/8_clock_tree.odb
global-route-$(TOP_LEVEL): $(TOP_DIR)/9_global_route.odb
detail-route-$(TOP_LEVEL): $(TOP_DIR)/10_detail_route.odb
final-$(TOP_LEVEL): $(TOP_DIR)/11_final.odb $(TOP_DIR)/11_final.gds

# Latest database of a level, by step number, or its placed one if none is built yet
latest_step = $(or $(basename $(notdir $(lastword $(shell ls -v $(call layout_dir,$(1))/[0-9]*_*.odb 2>/dev/null | grep -v '\.failed\.')))),7_detail_place)

# Environment of a session on the flat views
flat_env = LAYOUT_LEVEL=$(1) LAYOUT_FLOW_DIR=$(LAYOUT_FLOW_DIR) LAYOUT_OUT_DIR=$(abspath $(call layout_dir,$(1))) \
  LAYOUT_BLOCK_DIR=$(abspath $(block_dir)) LAYOUT_SDC=$(abspath $(call layout_sdc,$(1))) LAYOUT_THREADS=$(LAYOUT_THREADS) \
  ASAP7_PLATFORM=$(ASAP7_PLATFORM) FLAT_DIR=$(abspath $(2)) FLAT_TOP=$(TOP_LEVEL) FLAT_PARTITIONS='$(LAYOUT_PARTITIONS)'

# Netlist and parasitics of one level from its latest database
define flat_view
$(FLAT_DIR)/$(1).source: $(call layout_dir,$(1))/$(call latest_step,$(1)).odb scripts/flat_design.tcl
	@mkdir -p $(FLAT_DIR)
	@printf 'source $$$$::env(LAYOUT_FLOW_DIR)/common.tcl\nsource %s\nopen_step %s\nwrite_level_view %s\n' \
	  $(abspath scripts/flat_design.tcl) $(call latest_step,$(1)) $(call latest_step,$(1)) > $(FLAT_DIR)/$(1).tcl
	$(call flat_env,$(1),$(FLAT_DIR)) $(PNR) $(FLAT_DIR)/$(1).tcl > $(FLAT_DIR)/$(1).log 2>&1 || { tail -20 $(FLAT_DIR)/$(1).log; exit 1; }
endef
$(foreach level,$(FLAT_LEVELS),$(eval $(call flat_view,$(level))))
FLAT_VIEWS = $(foreach level,$(FLAT_LEVELS),$(FLAT_DIR)/$(level).source)

flat-views: $(FLAT_VIEWS)

# Clock report at SS and FF across the levels
clock-report: $(FLAT_VIEWS) scripts/clock_report.tcl
	$(call flat_env,$(TOP_LEVEL),$(FLAT_DIR)) FLAT_SDC=$(abspath constraints/$(TOP_LEVEL).func.sdc) \
	  $(PNR) scripts/clock_report.tcl 2>&1 | tee $(FLAT_DIR)/clock_report.log | grep -v '^\[\|^read '

# The clock report must refuse a copy of the top whose south bar buffer is the
# smallest of its kind, which leaves the south pair of taps far behind, and whose
# airtime table SRAM is clocked from the clock pin, far ahead of its registers
CLOCK_BAD_DIR = $(LAYOUT_ROOT)/clock_bad
clock-report-bad: $(FLAT_VIEWS) $(TOP_DIR)/8_clock_tree.odb scripts/clock_report.tcl
	@mkdir -p $(CLOCK_BAD_DIR)
	@for level in $(LAYOUT_PARTITIONS); do cp $(FLAT_DIR)/$$level.v $(FLAT_DIR)/$$level.spef $(FLAT_DIR)/$$level.source $(CLOCK_BAD_DIR)/; done
	@printf 'source $$::env(LAYOUT_FLOW_DIR)/common.tcl\nsource %s\nopen_step 8_clock_tree\n%s\nwrite_db %s\nwrite_level_view {8_clock_tree with htree_bar_south as BUFx2 and the airtime SRAM on the clock pin}\n' \
	  $(abspath scripts/flat_design.tcl) 'set block [ord::get_db_block]; set bar [$$block findInst htree_bar_south]; $$bar setDoNotTouch 0; $$bar swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]; set sram [[$$block findInst u_airtime_table.u_sram.u_macro] findITerm clk]; $$sram disconnect; $$sram connect [[$$block findBTerm clk] getNet]' \
	  $(abspath $(CLOCK_BAD_DIR))/8_clock_bad.odb > $(CLOCK_BAD_DIR)/bad.tcl
	$(call flat_env,$(TOP_LEVEL),$(CLOCK_BAD_DIR)) $(PNR) $(CLOCK_BAD_DIR)/bad.tcl > $(CLOCK_BAD_DIR)/bad.log 2>&1 || { tail -20 $(CLOCK_BAD_DIR)/bad.log; exit 1; }
	@echo "Expecting the clock report to fail on $(CLOCK_BAD_DIR)"
	@if $(call flat_env,$(TOP_LEVEL),$(CLOCK_BAD_DIR)) FLAT_SDC=$(abspath constraints/$(TOP_LEVEL).func.sdc) \
	  $(PNR) scripts/clock_report.tcl > $(CLOCK_BAD_DIR)/clock_report.log 2>&1; then \
	  echo "FAIL: the clock report passed the bad database"; exit 1; fi
	@grep '^FAIL tap_spread\|^FAIL htree_insertion\|^FAIL sram_clock\|passed,' $(CLOCK_BAD_DIR)/clock_report.log
	@grep -q '^FAIL tap_spread' $(CLOCK_BAD_DIR)/clock_report.log || { echo "FAIL: no tap spread failure"; exit 1; }
	@grep -q '^FAIL htree_insertion' $(CLOCK_BAD_DIR)/clock_report.log || { echo "FAIL: no H-tree insertion failure"; exit 1; }
	@grep -q '^FAIL sram_clock.*u_airtime_table' $(CLOCK_BAD_DIR)/clock_report.log || { echo "FAIL: no SRAM clock failure"; exit 1; }
	@echo "PASS: the bad database was refused on its tap spread, its H-tree insertion and its SRAM clock"

# Flat timing in every mode at both corners, one session each. Every session runs, and
# the target fails when any of them finds a negative setup or hold slack or cannot judge.
flat-timing: $(FLAT_VIEWS) scripts/flat_timing.tcl
	@rm -f $(FLAT_DIR)/flat_timing.txt
	@failed=""; \
	for mode in $(FLAT_MODES); do for corner in $(LAYOUT_CORNERS); do \
	  echo "flat timing, $$mode at $$corner"; \
	  log=$(FLAT_DIR)/flat_timing_$${mode}_$$corner.log; \
	  if ! $(call flat_env,$(TOP_LEVEL),$(FLAT_DIR)) FLAT_SDC=$(abspath constraints/$(TOP_LEVEL)).$$mode.sdc FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    $(PNR) scripts/flat_timing.tcl > $$log 2>&1; then failed="$$failed $$mode/$$corner"; fi; \
	  grep -q '^PASS flat hold' $$log || tail -20 $$log; \
	  sed -n '/^Flat timing, mode/,$$p' $$log >> $(FLAT_DIR)/flat_timing.txt; \
	done; done; \
	grep '^worst_\|worst slack\|^PASS flat\|^FAIL flat' $(FLAT_DIR)/flat_timing.txt; \
	if [ -n "$$failed" ]; then echo "FAIL: flat timing missed in$$failed"; exit 1; fi; \
	echo "PASS: flat timing met setup and hold in every mode at every corner"

# Flat timing must fail on the same design with constraints that no layout can meet: a setup
# uncertainty of 1.2 ns and a hold uncertainty of 0.5 ns on both clocks
FLAT_BAD_SDC = $(FLAT_DIR)/flat_timing_bad.sdc
flat-timing-bad: $(FLAT_VIEWS) scripts/flat_timing.tcl
	@printf 'source %s\nset_clock_uncertainty -setup 1200 [all_clocks]\nset_clock_uncertainty -hold 500 [all_clocks]\n' \
	  $(abspath constraints/$(TOP_LEVEL).func.sdc) > $(FLAT_BAD_SDC)
	@echo "Expecting flat timing to fail with $(FLAT_BAD_SDC)"
	@if $(call flat_env,$(TOP_LEVEL),$(FLAT_DIR)) FLAT_SDC=$(abspath $(FLAT_BAD_SDC)) FLAT_MODE=func FLAT_CORNER=SS \
	  $(PNR) scripts/flat_timing.tcl > $(FLAT_DIR)/flat_timing_bad.log 2>&1; then \
	  echo "FAIL: flat timing passed the bad constraints"; exit 1; fi
	@grep '^FAIL flat\|^PASS flat' $(FLAT_DIR)/flat_timing_bad.log
	@grep -q '^FAIL flat setup' $(FLAT_DIR)/flat_timing_bad.log || { echo "FAIL: no setup failure"; exit 1; }
	@grep -q '^FAIL flat hold' $(FLAT_DIR)/flat_timing_bad.log || { echo "FAIL: no hold failure"; exit 1; }
	@echo "PASS: flat timing refused the bad constraints on setup and on hold"

# Worst boundary paths of the partitions, the top with their views against flat timing:
# setup at SS and hold at FF in the functional mode, each corner in a session of its own
BOUNDARY_DIR = $(FLAT_DIR)/boundary
BOUNDARY_VIEWS = $(foreach block,$(LAYOUT_PARTITIONS),$(foreach corner,$(LAYOUT_CORNERS),$(block_dir)/$(block)/$(block)_$(corner).lib))
boundary-table: $(FLAT_VIEWS) $(BOUNDARY_VIEWS) scripts/boundary_paths.tcl scripts/boundary_table.tcl
	@rm -rf $(BOUNDARY_DIR)
	@mkdir -p $(BOUNDARY_DIR)
	@for corner in $(LAYOUT_CORNERS); do for session in views flat; do \
	  echo "boundary paths, $$session at $$corner"; \
	  $(call flat_env,$(TOP_LEVEL),$(FLAT_DIR)) FLAT_SDC=$(abspath constraints/$(TOP_LEVEL).func.sdc) FLAT_CORNER=$$corner \
	    BOUNDARY_SESSION=$$session BOUNDARY_DIR=$(abspath $(BOUNDARY_DIR)) \
	    $(PNR) scripts/boundary_paths.tcl > $(BOUNDARY_DIR)/$${session}_$$corner.log 2>&1 \
	    || { tail -20 $(BOUNDARY_DIR)/$${session}_$$corner.log; exit 1; }; \
	done; done
	tclsh scripts/boundary_table.tcl $(BOUNDARY_DIR) $(FLAT_DIR)/boundary_table.txt

# Worst path of each output interface, the top with the partitions' views against flat timing,
# in the same sessions as the boundary table
output-ports: $(FLAT_VIEWS) $(BOUNDARY_VIEWS) scripts/output_ports.tcl
	@mkdir -p $(BOUNDARY_DIR)
	@for corner in $(LAYOUT_CORNERS); do for session in views flat; do \
	  echo "output ports, $$session at $$corner"; \
	  $(call flat_env,$(TOP_LEVEL),$(FLAT_DIR)) FLAT_SDC=$(abspath constraints/$(TOP_LEVEL).func.sdc) FLAT_CORNER=$$corner \
	    BOUNDARY_SESSION=$$session BOUNDARY_DIR=$(abspath $(BOUNDARY_DIR)) \
	    $(PNR) scripts/output_ports.tcl > $(BOUNDARY_DIR)/outputs_$${session}_$$corner.log 2>&1 \
	    || { tail -20 $(BOUNDARY_DIR)/outputs_$${session}_$$corner.log; exit 1; }; \
	done; done
	@grep -h ' slack ' $(BOUNDARY_DIR)/outputs_*.rpt

.PHONY: output-ports boundary-table bump-sources column-use clock-tree-$(TOP_LEVEL) global-route-$(TOP_LEVEL) detail-route-$(TOP_LEVEL) final-$(TOP_LEVEL) flat-views clock-report clock-report-bad flat-timing flat-timing-bad
