# RTL of the ECO: a copy of rtl/ with every patch in eco/ applied in name order

ECO_ROOT = $(BUILD)/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(shell find rtl -type f | LC_ALL=C sort)

$(ECO_ROOT)/rtl.sha: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES),$(ECO_PATCHES))

# Patch a fresh copy, so that a patch that fails leaves no copy behind
$(ECO_ROOT)/rtl: $(ECO_ROOT)/rtl.sha
	@echo "patching a copy of rtl/ in $@"
	@rm -rf $@ $(ECO_ROOT)/new
	@mkdir -p $(ECO_ROOT)/new
	@cp -r rtl $(ECO_ROOT)/new/rtl
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_ROOT)/new < $$patch \
	    || { echo "$$patch does not apply to rtl/"; exit 1; }; \
	done
	@mv $(ECO_ROOT)/new/rtl $@
	@rmdir $(ECO_ROOT)/new
	@touch $@

eco-rtl: $(ECO_ROOT)/rtl

.PHONY: eco-rtl
