# Release 1.3: drive mask in metal alone

# Each revision's change, and the folders it reads and writes
RELEASE_CHANGE_base := LEVEL=opa_top CHANGE=eco/drive_mask_base.json
RELEASE_CHANGE_rev2 := LEVEL=opa_top_rev2 CHANGE=eco/drive_mask_rev2.json
RELEASE_TOP_base := build/opa_top
RELEASE_TOP_rev2 := build/opa_top_rev2
RELEASE_OUT_base := build/opa_top_change
RELEASE_OUT_rev2 := build/opa_top_rev2_change
RELEASE_CHECKS_OUT_base := build/own_checks/change_base
RELEASE_CHECKS_OUT_rev2 := build/own_checks/change_rev2
RELEASE_REVISIONS := base rev2

# Own checks on a changed top: $(call release_checks,REVISION)
# The change's level and description go along, so that the change's stamp
# is read as it was written and make never starts the change again.
release_checks = $(RELEASE_CHANGE_$(1)) OWN_CHECK_TOP_DB=$(RELEASE_OUT_$(1))/final.odb OWN_CHECK_OUT=$(RELEASE_CHECKS_OUT_$(1)) \
  FLAT_TIMING_TOP_NETLIST=build/signoff/$(notdir $(RELEASE_OUT_$(1)))/layout/final.v \
  FLAT_TIMING_TOP_SPEF=build/signoff/$(notdir $(RELEASE_OUT_$(1)))/parasitics/{signoff_corner}.spef \
  IR_SLICES_DB=$(RELEASE_OUT_$(1))/final.odb IR_SLICES_OUT=$(RELEASE_CHECKS_OUT_$(1))/ir_slices \
  CLOCK_CHECK_DB=$(RELEASE_OUT_$(1))/final.odb CLOCK_CHECK_SPEF=$(RELEASE_OUT_$(1))/final.spef \
  CLOCK_CHECK_OUT=$(RELEASE_CHECKS_OUT_$(1))/clock_distribution NORTH_LEGS_OUT=$(RELEASE_CHECKS_OUT_$(1))/north_legs \
  TOP_SCAN_BUILD=$(RELEASE_OUT_$(1)) TOP_SCAN_OUT=$(RELEASE_CHECKS_OUT_$(1))/scan_shift_top \
  RESET_SIM_NETLISTS="$(RELEASE_OUT_$(1))/final.v build/opa_slice/final.v"
RELEASE_STEPS := check-reset-sim check-scan-top check-cell-count check-vt-share check-flat-timing check-ir-slices \
  check-clock-distribution check-north-legs

define release_revision
.PHONY: change-chain-$(1) change-signoff-$(1) $(addsuffix -change-$(1),$(RELEASE_STEPS)) check-gds-layers-$(1)

# Build the revision's release 1.2 layout, then its change
# The change keeps the scan chains, so their report comes along for the
# scan shift simulation.
change-chain-$(1):
	$(MAKE) --no-print-directory $(RELEASE_TOP_$(1))/final.gds
	$(MAKE) --no-print-directory $(RELEASE_CHANGE_$(1)) change-gds change-synth
	@mkdir -p $(RELEASE_OUT_$(1))/reports
	cp $(RELEASE_TOP_$(1))/reports/scan_chains.txt $(RELEASE_OUT_$(1))/reports/scan_chains.txt

change-signoff-$(1):
	$(MAKE) --no-print-directory $(RELEASE_CHANGE_$(1)) CHANGE_SIGNOFF_RECORD=--record change-signoff

$(addsuffix -change-$(1),$(RELEASE_STEPS)): %-change-$(1):
	$(MAKE) --no-print-directory $(call release_checks,$(1)) $$*

# Compare the revision's GDS of release 1.2 and 1.3 layer by layer
check-gds-layers-$(1):
	$(PYTHON_EXE) scripts/gds_layers.py --old $(RELEASE_TOP_$(1))/final.gds --new $(RELEASE_OUT_$(1))/final.gds \
	  --out $(RELEASE_CHECKS_OUT_$(1))/gds_layers
endef
$(foreach revision,$(RELEASE_REVISIONS),$(eval $(call release_revision,$(revision))))

# Changed base against the changed second revision
.PHONY: check-rev2-change
check-rev2-change:
	$(REV2_CHECK) --base-db $(RELEASE_OUT_base)/final.odb --rev2-db $(RELEASE_OUT_rev2)/final.odb \
	  --base-gds $(RELEASE_OUT_base)/final.gds --rev2-gds $(RELEASE_OUT_rev2)/final.gds --slice-gds build/opa_slice/final.gds \
	  --out build/own_checks/change_rev2/check_rev2

# Plant a base-layer shape and a moved cell, and expect the comparison to fail
.PHONY: check-gds-layers-faults
check-gds-layers-faults:
	GDS_LAYERS_OLD=$(RELEASE_TOP_base)/final.gds GDS_LAYERS_NEW=$(RELEASE_OUT_base)/final.gds \
	  GDS_LAYERS_OUT=$(RELEASE_CHECKS_OUT_base)/gds_layers_faults \
	  bash tests/cases/gds_layers/run_faults.sh

# Hand-off sets of release 1.3, from the changed tops
$(eval $(call handoff_revision,base_1.3,$(RELEASE_OUT_base),1))
$(eval $(call handoff_revision,rev2_1.3,$(RELEASE_OUT_rev2),2))

.PHONY: handoff-1.3
handoff-1.3:
	$(MAKE) --no-print-directory $(RELEASE_CHANGE_base) handoff-base_1.3
	$(MAKE) --no-print-directory $(RELEASE_CHANGE_rev2) handoff-rev2_1.3

# Release 1.2's sets of this run against release 1.2's manifests
.PHONY: check-handoff-1.2 check-handoff-1.2-faults
check-handoff-1.2: handoff
	python3 scripts/compare_manifests.py --manifest $(HANDOFF_DIR)/base/manifest.txt --release runs/handoff_manifest_1.2_base.txt
	python3 scripts/compare_manifests.py --manifest $(HANDOFF_DIR)/rev2/manifest.txt --release runs/handoff_manifest_1.2_rev2.txt

check-handoff-1.2-faults:
	bash tests/cases/manifests/run_faults.sh build/own_checks/manifest_faults
