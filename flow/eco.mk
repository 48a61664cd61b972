# ECO of the top on its released routed database

ECO_LEVEL = dso_scheduler_eco
ECO_RTL = $(BUILD)/eco/rtl
ECO_SYNTH = $(BUILD)/$(ECO_LEVEL)/synth
ECO_DIR = $(call layout_dir,$(ECO_LEVEL))
ECO_START = $(TOP_DIR)/11_final.odb
LAYOUT_NETLIST_$(ECO_LEVEL) = $(ECO_SYNTH)/synth.v
LAYOUT_SDC_$(ECO_LEVEL) = constraints/$(TOP_LEVEL).func.sdc

# Resynthesis of the patched RTL with the released top's file lists, partition views and constraints
ECO_SYNTH_SOURCES = $(patsubst rtl/%,$(ECO_RTL)/%,$($(TOP_LEVEL)_SOURCES))
ECO_SYNTH_INPUTS = $(ECO_SYNTH_SOURCES) $($(TOP_LEVEL)_VIEWS) constraints/$(TOP_LEVEL).func.sdc \
  constraints/partition_budgets.sdc tools/synth.tcl tools/tools.mk

$(ECO_SYNTH)/inputs.sha: $(ECO_RTL) FORCE
	$(call stamp,$(ECO_SYNTH_INPUTS),'$(SYNTH_VERSION)' $(SLVT_LIMIT_PCT) $($(TOP_LEVEL)_BOXES))

$(ECO_SYNTH)/done: $(ECO_SYNTH)/inputs.sha
	@echo "synthesis of the patched top"
	@rm -rf $(@D)/stages $(@D)/new
	@mkdir -p $(@D)/new
	@printf '%s\n' $(ECO_SYNTH_SOURCES) > $(@D)/files.f
	$(call synthesize,$(ECO_LEVEL),$(TOP_LEVEL),$(@D)/files.f,constraints/$(TOP_LEVEL).func.sdc,$(@D)/new,$(SLVT_LIMIT_PCT),$($(TOP_LEVEL)_BOXES) $($(TOP_LEVEL)_VIEWS))
	@mv $(@D)/new/stages $(@D)/stages
	@if cmp -s $(@D)/new/synth.v $(@D)/synth.v; then rm $(@D)/new/synth.v; echo "$(ECO_LEVEL): netlist unchanged"; fi
	@mv $(@D)/new/* $(@D)/ && rmdir $(@D)/new
	@grep -h '^cells\|^slvt_pct\|^wns_ps' $(@D)/summary.txt | paste -sd' ' | sed 's/^/$(ECO_LEVEL): /'
	@touch $@

$(ECO_SYNTH)/synth.v $(ECO_SYNTH)/registers.tsv: $(ECO_SYNTH)/done ;

# Cones of the registers that the patch adds or changes, from the two synthesized netlists
ECO_LEFS = $(TOP_LEFS)
$(ECO_DIR)/cones.tcl: $(ECO_SYNTH)/synth.v $(BUILD)/$(TOP_LEVEL)/synth/synth.v flow/eco_cones.py
	@mkdir -p $(ECO_DIR)/reports
	python3 flow/eco_cones.py --old $(BUILD)/$(TOP_LEVEL)/synth/synth.v \
	  --old-registers $(BUILD)/$(TOP_LEVEL)/synth/registers.tsv \
	  --new $(ECO_SYNTH)/synth.v --new-registers $(ECO_SYNTH)/registers.tsv \
	  --lef $(ECO_LEFS) --liberty $(EQUIVALENCE_LIBS) --out $@ --report $(ECO_DIR)/reports/cones.txt

# The ECO step on the released top's final database, on the content of its inputs
ECO_INPUTS = $(ECO_START) $(TOP_DIR)/scan_stitch.log $(ECO_DIR)/cones.tcl flow/eco.tcl flow/$(TOP_LEVEL).cfg $(partition_views)
$(ECO_DIR)/11_final.inputs: $(ECO_INPUTS) layout-force
	$(call layout_stamp,$(ECO_INPUTS) $(call layout_common_inputs,$(ECO_LEVEL)),'$(LAYOUT_VERSION)')
$(ECO_DIR)/11_final.odb: $(ECO_DIR)/11_final.inputs
	$(call layout_session,$(ECO_LEVEL),eco,ECO_START=$(abspath $(ECO_START)) ECO_CONES=$(abspath $(ECO_DIR)/cones.tcl))
$(ECO_DIR)/11_final.def $(ECO_DIR)/11_final.v $(ECO_DIR)/scan_stitch.log: $(ECO_DIR)/11_final.odb ;
$(if $(filter $(ECO_DIR),$(TOP_FINAL_DIR)),,$(ECO_DIR)/11_final.spef: $(ECO_DIR)/11_final.odb ;)

# Stream the ECO'd top with the partitions' released GDS merged, as for the top
$(eval $(call top_stream,$(ECO_DIR)))

# Picture of the ECO'd region with the new cells drawn apart, cut to 16 colours
doc/images/$(ECO_LEVEL).png: $(ECO_DIR)/11_final.def $(ECO_DIR)/reports/cells.txt $(TOP_LEFS) flow/eco_image.py flow/def_picture.py
	@mkdir -p $(dir $@)
	$(LAYOUT_PICTURE) -r flow/eco_image.py -rd routed_def=$(ECO_DIR)/11_final.def -rd lefs="$(TOP_LEFS)" \
	  -rd cells=$(ECO_DIR)/reports/cells.txt -rd out=$@ \
	  > $(ECO_DIR)/eco_image.log 2>&1 || { tail -20 $(ECO_DIR)/eco_image.log; rm -f $@; exit 1; }
	pngquant 16 --speed 1 --force --output $@ $@
$(ECO_DIR)/reports/cells.txt: $(ECO_DIR)/11_final.odb ;

synth-$(ECO_LEVEL): $(ECO_SYNTH)/synth.v
final-$(ECO_LEVEL): $(ECO_DIR)/11_final.odb $(ECO_DIR)/11_final.gds
eco: final-$(ECO_LEVEL)
eco-image: doc/images/$(ECO_LEVEL).png

.PHONY: synth-$(ECO_LEVEL) final-$(ECO_LEVEL) eco eco-image
