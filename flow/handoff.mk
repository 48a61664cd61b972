# Hand-off views of the block, from the final database of every level

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Environment of a hand-off session on one level
handoff_env = LAYOUT_LEVEL=$(1) LAYOUT_FLOW_DIR=$(LAYOUT_FLOW_DIR) LAYOUT_OUT_DIR=$(abspath $(call layout_dir,$(1))) \
  LAYOUT_BLOCK_DIR=$(abspath $(block_dir)) LAYOUT_SDC=$(abspath $(call layout_sdc,$(1))) \
  LAYOUT_THREADS=$(LAYOUT_THREADS) ASAP7_PLATFORM=$(ASAP7_PLATFORM) \
  HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK))

# Run one script in a session of its own: $(call handoff_session,ENVIRONMENT,SCRIPT,LOG)
define handoff_session
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(1) $(PNR) scripts/$(2).tcl > $(HANDOFF_WORK)/$(3).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(3).log; rm -f $@; exit 1; }
endef

# Files that every level's final database comes with
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_dir,$(level))/11_final.spef: $(call layout_dir,$(level))/11_final.odb ;))

# Layouts, netlists and parasitics of every level as the flow wrote them. The kit's rules hold
# one extraction corner, which the flow and sign-off read at SS, TT and FF alike.
$(HANDOFF_DIR)/%.gds: $(LAYOUT_ROOT)/%/11_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/%.v: $(LAYOUT_ROOT)/%/11_final.v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/%.spef: $(LAYOUT_ROOT)/%/11_final.spef
	@mkdir -p $(@D)
	cp $< $@

# The partitions' own timing views
define handoff_partition
$(HANDOFF_DIR)/$(1)_%.lib: $(block_dir)/$(1)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach block,$(LAYOUT_PARTITIONS),$(eval $(call handoff_partition,$(block))))

# Abstract of the top
$(HANDOFF_DIR)/$(TOP_LEVEL).lef: $(TOP_DIR)/11_final.odb $(TOP_DIR)/11_final.def scripts/handoff_abstract.tcl
	@echo "abstract of $(TOP_LEVEL)"
	$(call handoff_session,$(call handoff_env,$(TOP_LEVEL)),handoff_abstract,abstract)

# Timing views of the top, one session a corner, on the partitions' views of that corner, by the
# script that writes the partitions' own
$(HANDOFF_DIR)/$(TOP_LEVEL)_%.lib: $(TOP_DIR)/11_final.odb $(TOP_DIR)/11_final.spef \
  $(foreach block,$(LAYOUT_PARTITIONS),$(block_dir)/$(block)/$(block)_%.lib) \
  $(call layout_sdc,$(TOP_LEVEL)) flow/timing_view.tcl
	@echo "timing view of $(TOP_LEVEL) at $*"
	@mkdir -p $(HANDOFF_WORK)
	$(call handoff_env,$(TOP_LEVEL)) LAYOUT_VIEW=$* LAYOUT_VIEW_DIR=$(abspath $(HANDOFF_DIR)) $(PNR) $(LAYOUT_FLOW_DIR)/timing_view.tcl \
	  > $(HANDOFF_WORK)/timing_view_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/timing_view_$*.log; rm -f $@; exit 1; }

# Hierarchical netlist of the block
$(HANDOFF_DIR)/$(TOP_LEVEL).hier.v: $(foreach level,$(LAYOUT_LEVELS),$(HANDOFF_DIR)/$(level).v) scripts/handoff_netlist.tcl
	@echo "hierarchical netlist of $(TOP_LEVEL)"
	$(call handoff_session,$(call handoff_env,$(TOP_LEVEL)),handoff_netlist,netlist)

# Constraints of each level and mode, resolved so that they read alone. The copy is checked by
# reading it in a second session: the timer must hold exactly the constraints of the original.
define handoff_constraints
$(HANDOFF_DIR)/$(1).$(2).sdc: constraints/$(1).$(2).sdc $(call layout_dir,$(1))/11_final.odb \
  $(call layout_dir,$(1))/11_final.spef scripts/handoff_sdc.tcl \
  $(if $(filter $(1),$(TOP_LEVEL)),$(partition_views),constraints/partition_budgets.sdc)
	@echo "constraints of $(1), $(2) mode"
	$$(call handoff_session,$$(call handoff_env,$(1)) HANDOFF_SDC_STEP=resolve HANDOFF_SDC=$(abspath constraints/$(1).$(2).sdc) \
	  HANDOFF_RESOLVED_SDC=$(abspath $(HANDOFF_WORK))/$(1).$(2).sdc HANDOFF_WRITTEN_SDC=$(abspath $(HANDOFF_WORK))/$(1).$(2).source.written.sdc,handoff_sdc,sdc_$(1)_$(2)_resolve)
	$$(call handoff_session,$$(call handoff_env,$(1)) HANDOFF_SDC_STEP=check HANDOFF_SDC=$(abspath constraints/$(1).$(2).sdc) \
	  HANDOFF_RESOLVED_SDC=$(abspath $(HANDOFF_WORK))/$(1).$(2).sdc HANDOFF_WRITTEN_SDC=$(abspath $(HANDOFF_WORK))/$(1).$(2).resolved.written.sdc,handoff_sdc,sdc_$(1)_$(2)_check)
	@cmp -s $(HANDOFF_WORK)/$(1).$(2).source.written.sdc $(HANDOFF_WORK)/$(1).$(2).resolved.written.sdc \
	  || { diff $(HANDOFF_WORK)/$(1).$(2).source.written.sdc $(HANDOFF_WORK)/$(1).$(2).resolved.written.sdc | head -20; \
	       echo "FAIL: the resolved constraints of $(1), $(2) mode differ from the original"; exit 1; }
	cp $(HANDOFF_WORK)/$(1).$(2).sdc $$@
endef
$(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(level),$(mode)))))

# SRAMs and partitions in the port cones of each level, for the manifest
define handoff_cones
$(HANDOFF_WORK)/$(1).cones.txt: $(call layout_dir,$(1))/11_final.odb $(call layout_sdc,$(1)) scripts/handoff_port_cones.tcl \
  $(if $(filter $(1),$(TOP_LEVEL)),$(partition_views))
	@echo "port cones of $(1)"
	$$(call handoff_session,$$(call handoff_env,$(1)),handoff_port_cones,cones_$(1))
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call handoff_cones,$(level))))

# Timing views of the top against flat timing of the same layouts at the ports: setup at SS and
# hold at FF, each side in a session of its own
HANDOFF_COMPARE_CORNERS := SS FF
handoff_compare_env = $(call flat_env,$(TOP_LEVEL),$(FLAT_DIR)) \
  HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK))
$(HANDOFF_DIR)/liberty_vs_flat.txt: $(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(HANDOFF_DIR)/$(TOP_LEVEL)_$(corner).lib) \
  $(HANDOFF_DIR)/$(TOP_LEVEL).v $(FLAT_VIEWS) $(call layout_sdc,$(TOP_LEVEL)) scripts/flat_design.tcl scripts/handoff_compare.tcl
	@rm -f $@ $(HANDOFF_WORK)/compare_*.txt
	@for corner in $(HANDOFF_COMPARE_CORNERS); do for side in liberty flat; do \
	  echo "$$side timing of $(TOP_LEVEL) at $$corner"; \
	  $(handoff_compare_env) HANDOFF_SIDE=$$side HANDOFF_CORNER=$$corner $(PNR) scripts/handoff_compare.tcl \
	    > $(HANDOFF_WORK)/compare_$${side}_$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/compare_$${side}_$$corner.log; exit 1; }; \
	done; done
	$(handoff_compare_env) HANDOFF_SIDE=table tclsh scripts/handoff_compare.tcl
	@cat $@

# Manifest of every file handed off
HANDOFF_FILES = \
  $(foreach level,$(LAYOUT_LEVELS),$(level).gds $(level).v $(level).spef $(foreach mode,$(HANDOFF_MODES),$(level).$(mode).sdc)) \
  $(TOP_LEVEL).lef $(TOP_LEVEL).hier.v \
  $(foreach level,$(LAYOUT_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib)) \
  liberty_vs_flat.txt
$(HANDOFF_DIR)/MANIFEST.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) \
  $(foreach level,$(LAYOUT_LEVELS),$(HANDOFF_WORK)/$(level).cones.txt) scripts/handoff_manifest.tcl
	@rm -f $@
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) LAYOUT_ROOT=$(LAYOUT_ROOT) BLOCK_DIR=$(block_dir) \
	  HANDOFF_FILES='$(HANDOFF_FILES)' HANDOFF_TOP=$(TOP_LEVEL) HANDOFF_PARTITIONS='$(LAYOUT_PARTITIONS)' \
	  tclsh scripts/handoff_manifest.tcl

handoff: $(HANDOFF_DIR)/MANIFEST.txt
	@ls -l $(HANDOFF_DIR)

.PHONY: handoff
