# Hand-off views

HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
HANDOFF_SLICE := $(HANDOFF_DIR)/opa_slice
HANDOFF_SLICE_OUT := build/opa_slice
HANDOFF_SLICE_VIEWS := $(HANDOFF_SLICE_OUT)/views

# Refuse views of a placed slice, which CI writes with VIEW_STAGE=3_place
ifneq ($(filter handoff%,$(MAKECMDGOALS)),)
ifneq ($(VIEW_STAGE),6_final)
$(error handoff: the slice's views must come from its routed database, so run it with VIEW_STAGE=6_final, not $(VIEW_STAGE))
endif
endif

# Files of one level's set: $(call handoff_files,FOLDER,LEVEL)
handoff_files = $(addprefix $(1)/$(2),.gds .v .lef .spef .pins.csv .pins.def .spares.txt .func.sdc .shift.sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).lib)

# Copy one file, refusing an empty source
define handoff_copy
	@test -s $(1) || { echo "handoff: $(1) is missing or empty"; exit 1; }
	@mkdir -p $(@D)
	@cp $(1) $@.new
	@mv $@.new $@
	@echo "handoff: $@ from $(1)"
endef

# Keep the header and the PINS section of a DEF
define handoff_pins_def
	@mkdir -p $(@D)
	@awk '/^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) / { print } \
	  /^PINS / { inside = 1 } inside { print } \
	  /^END PINS/ { print "END DESIGN"; found = 1; exit } \
	  END { if (!found) { print "handoff: no PINS section in $(1)" > "/dev/stderr"; exit 1 } }' $(1) > $@.new \
	  || { rm -f $@.new; exit 1; }
	@mv $@.new $@
	@echo "handoff: $@ from $(1)"
endef

# Table of every pin shape of a database
define handoff_pins_csv
	@mkdir -p $(@D) $(HANDOFF_DIR)/logs
	@log=$(HANDOFF_DIR)/logs/$(2)_pins.log; \
	HANDOFF_DB=$(1) HANDOFF_PINS=$@ $(HANDOFF_OPENROAD) scripts/handoff_pins.tcl > $$log 2>&1 \
	  || { tail -20 $$log; exit 1; }; \
	grep '^handoff_pins: ' $$log
endef

# Spare cells of a database
define handoff_spares
	@mkdir -p $(@D) $(HANDOFF_DIR)/logs
	@log=$(HANDOFF_DIR)/logs/$(2)_spares.log; \
	HANDOFF_DB=$(1) HANDOFF_SPARES=$@ $(HANDOFF_OPENROAD) scripts/spare_list.tcl > $$log 2>&1 \
	  || { tail -5 $$log; exit 1; }; \
	grep '^spare_list: ' $$log
endef

# Slice set
# Both revisions place the same slice layout, so this one set is written
# once and hard-linked into each revision's folder.
$(HANDOFF_SLICE)/opa_slice.gds: $(HANDOFF_SLICE_OUT)/final.gds
	$(call handoff_copy,$<)

$(HANDOFF_SLICE)/opa_slice.v $(HANDOFF_SLICE)/opa_slice.spef: $(HANDOFF_SLICE)/opa_slice.%: $(HANDOFF_SLICE_OUT)/6_final.odb
	$(call handoff_copy,$(HANDOFF_SLICE_OUT)/final.$*)

$(HANDOFF_SLICE)/opa_slice.lef: $(HANDOFF_SLICE_VIEWS)/opa_slice.lef
	$(call handoff_copy,$<)

$(HANDOFF_SLICE)/opa_slice_%.lib: $(HANDOFF_SLICE_VIEWS)/opa_slice_%.lib
	$(call handoff_copy,$<)

$(HANDOFF_SLICE)/opa_slice.pins.def: $(HANDOFF_SLICE_OUT)/6_final.odb
	$(call handoff_pins_def,$(HANDOFF_SLICE_OUT)/final.def)

$(HANDOFF_SLICE)/opa_slice.pins.csv: $(HANDOFF_SLICE_OUT)/6_final.odb scripts/handoff_pins.tcl
	$(call handoff_pins_csv,$<,opa_slice)

$(HANDOFF_SLICE)/opa_slice.spares.txt: $(HANDOFF_SLICE_OUT)/6_final.odb scripts/spare_list.tcl
	$(call handoff_spares,$(HANDOFF_SLICE_OUT)/final.odb,opa_slice)

$(HANDOFF_SLICE)/opa_slice.%.sdc: flow/opa_slice.%.sdc
	$(call handoff_copy,$<)

# Files of the checkout that make signoff writes itself
# signoff run --record rewrites runs/signoff.csv at each level. No other step
# of the run writes a tracked file, and the layout pictures in doc/ are drawn
# only by their own targets.
HANDOFF_RUN_WRITES := runs/signoff.csv

# Note the checkout's state as make signoff starts
# The manifest compares the checkout at the end with this note, so that a
# file rewritten by the run is told apart from one edited before it. The
# note reaches the steps' own makes through the environment.
ifeq ($(MAKELEVEL) $(MAKECMDGOALS),0 signoff)
export HANDOFF_START := $(HANDOFF_DIR)/checkout_start.txt
ifneq ($(shell mkdir -p $(HANDOFF_DIR) && { git rev-parse HEAD && git --no-optional-locks diff --no-renames --name-only HEAD --; } \
  > $(HANDOFF_START).new && mv $(HANDOFF_START).new $(HANDOFF_START) && echo noted),noted)
$(error handoff: cannot note the state of the checkout in $(HANDOFF_START))
endif
endif

# One revision's set: $(call handoff_revision,NAME,TOP_OUT,REVISION)
define handoff_revision
$(1)_HANDOFF_FILES := $$(call handoff_files,$(HANDOFF_DIR)/$(1)/opa_top,opa_top) \
  $$(call handoff_files,$(HANDOFF_DIR)/$(1)/opa_slice,opa_slice)

# Layout, netlist, parasitics and constraints of the top
$(HANDOFF_DIR)/$(1)/opa_top/opa_top.gds: $(2)/final.gds
	$$(call handoff_copy,$$<)

$(HANDOFF_DIR)/$(1)/opa_top/opa_top.v: $(2)/final.v
	$$(call handoff_copy,$$<)

$(HANDOFF_DIR)/$(1)/opa_top/opa_top.spef: $(2)/final.odb
	$$(call handoff_copy,$(2)/final.spef)

$(HANDOFF_DIR)/$(1)/opa_top/opa_top.%.sdc: flow/opa_top.%.sdc
	$$(call handoff_copy,$$<)

# Pins of the top
$(HANDOFF_DIR)/$(1)/opa_top/opa_top.pins.def: $(2)/final.def
	$$(call handoff_pins_def,$$<)

$(HANDOFF_DIR)/$(1)/opa_top/opa_top.pins.csv: $(2)/final.odb scripts/handoff_pins.tcl
	$$(call handoff_pins_csv,$$<,$(1)_opa_top)

# Spare cells of the top
$(HANDOFF_DIR)/$(1)/opa_top/opa_top.spares.txt: $(2)/final.odb scripts/spare_list.tcl
	$$(call handoff_spares,$$<,$(1)_opa_top)

# Timing view of the top at one corner, each in its own session
$(HANDOFF_DIR)/$(1)/opa_top/opa_top_%.lib: $(2)/final.odb $(HANDOFF_SLICE_VIEWS)/opa_slice_%.lib \
  scripts/handoff_views.tcl flow/opa_top.func.sdc flow/opa_top.cfg.tcl flow/scripts/platform.tcl
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	@echo "handoff: $(1) opa_top $$* view"
	@start=$$$$SECONDS; \
	env FLOW_CONFIG=flow/opa_top.cfg.tcl OPA_REVISION=$(3) OPA_SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) \
	  HANDOFF_CORNER=$$* HANDOFF_OUT=$$(@D) HANDOFF_DB=$(2)/final.odb HANDOFF_SPEF=$(2)/final.spef \
	  $(HANDOFF_OPENROAD) scripts/handoff_views.tcl > $(HANDOFF_DIR)/logs/$(1)_view_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/$(1)_view_$$*.log; exit 1; }; \
	grep -E '^handoff_views: |^\[(WARNING|ERROR)' $(HANDOFF_DIR)/logs/$(1)_view_$$*.log; \
	echo "handoff: $(1) opa_top $$* view took $$$$((SECONDS - start)) s" | tee -a $(HANDOFF_DIR)/logs/$(1)_view_$$*.log
	@test -s $$@

$(HANDOFF_DIR)/$(1)/opa_top/opa_top.lef: $(HANDOFF_DIR)/$(1)/opa_top/opa_top_slow.lib
	@test -s $$@ || { echo "handoff: the slow session wrote no $$@"; exit 1; }

# Slice set, linked
$(HANDOFF_DIR)/$(1)/opa_slice/%: $(HANDOFF_SLICE)/%
	@mkdir -p $$(@D)
	@ln -f $$< $$@
	@echo "handoff: $$@ linked to $$<"

# Manifest, which fails on a missing or empty file
$(HANDOFF_DIR)/$(1)/manifest.txt: $$($(1)_HANDOFF_FILES) $(2)/final.odb $(HANDOFF_SLICE_OUT)/final.odb scripts/handoff_manifest.py $(HANDOFF_START)
	@python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR)/$(1) --revision $(1) \
	  $(if $(HANDOFF_START),--start $(HANDOFF_START)) $(addprefix --run-writes ,$(HANDOFF_RUN_WRITES)) \
	  --source "opa_top from $(2)/final.odb (revision $(3))" \
	  --source "opa_slice from $(HANDOFF_SLICE_OUT)/6_final.odb and $(HANDOFF_SLICE_VIEWS), the same files in every revision" \
	  --database opa_slice=$(HANDOFF_SLICE_OUT)/final.odb --database $(if $(filter 2,$(3)),opa_top_rev2,opa_top)=$(2)/final.odb \
	  $$(patsubst $(HANDOFF_DIR)/$(1)/%,%,$$($(1)_HANDOFF_FILES))

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_DIR)/$(1)/manifest.txt
	@echo "handoff: $(1) complete in $(HANDOFF_DIR)/$(1)"
endef

$(eval $(call handoff_revision,base,build/opa_top,1))
$(eval $(call handoff_revision,rev2,build/opa_top_rev2,2))

.PHONY: handoff
handoff: handoff-base handoff-rev2
