# Whole sign-off

SIGNOFF_THREADS ?= 6
SIGNOFF_SLICE_THREADS ?= 3
ROUTED_CHECKS := OWN_CHECK_TOP_DB=build/opa_top/final.odb OWN_CHECK_SLICE_DB=build/opa_slice/6_final.odb \
  RESET_SIM_NETLISTS="build/opa_top/final.v build/opa_slice/final.v"

.PHONY: signoff signoff-slice signoff-top signoff-top-rev2

# Run the command on each level
# The tops' runs read the slice's run for their levels check, so the slice's
# run always comes first.
signoff-slice: build/opa_slice/final.gds build/opa_slice/synth.v slice-views
	signoff run signoff/opa_slice.toml -j $(SIGNOFF_SLICE_THREADS) --record --out build/signoff/opa_slice

signoff-top: build/opa_top/final.gds
	signoff run signoff/opa_top.toml -j $(SIGNOFF_THREADS) --record --out build/signoff/opa_top

signoff-top-rev2: build/opa_top_rev2/final.gds build/opa_top/final.odb
	signoff run signoff/opa_top_rev2.toml -j $(SIGNOFF_THREADS) --record --out build/signoff/opa_top_rev2

# Own checks of the second revision
REV2_CHECKS := OWN_CHECK_TOP_DB=build/opa_top_rev2/final.odb OWN_CHECK_OUT=build/own_checks/rev2 \
  FLAT_TIMING_TOP_NETLIST=build/signoff/opa_top_rev2/layout/final.v \
  FLAT_TIMING_TOP_SPEF=build/signoff/opa_top_rev2/parasitics/{signoff_corner}.spef \
  IR_SLICES_DB=build/opa_top_rev2/final.odb IR_SLICES_OUT=build/own_checks/rev2/ir_slices \
  CLOCK_CHECK_DB=build/opa_top_rev2/final.odb CLOCK_CHECK_SPEF=build/opa_top_rev2/final.spef \
  CLOCK_CHECK_OUT=build/own_checks/rev2/clock_distribution NORTH_LEGS_OUT=build/own_checks/rev2/north_legs \
  TOP_SCAN_BUILD=build/opa_top_rev2 TOP_SCAN_OUT=build/own_checks/rev2/scan_shift_top \
  RESET_SIM_NETLISTS="build/opa_top_rev2/final.v build/opa_slice/final.v"
REV2_STEPS := check-reset-sim check-scan-top check-cell-count check-vt-share check-flat-timing check-ir-slices check-clock-distribution \
  check-north-legs

.PHONY: $(addsuffix -rev2,$(REV2_STEPS))
$(addsuffix -rev2,$(REV2_STEPS)): %-rev2:
	$(MAKE) --no-print-directory $(REV2_CHECKS) $*

# Rebuild every level to GDS, run the command on each, then every own check
# on the routed layouts. A step of several targets joined by + runs them side
# by side in makes of their own, so every stage that two of them share is
# built in an earlier step. Each step runs whatever an earlier one gave, and
# the target fails at the end if any step failed. Once a step has failed,
# the targets of later steps run one after another: a stage that the failed
# step left unbuilt would otherwise be rebuilt by two makes at once, as in
# the whole run of commit 404a51e.
SIGNOFF_STEPS := slice-final slice-views top-place signoff-slice+top-gds+top-rev2-gds signoff-top+signoff-top-rev2 \
  check-floorplan+check-rev2+check-rev2-faults+check-reset-sim+check-reset-sim-rev2 \
  check-scan-slice+check-scan-slice-faults+check-scan-top+check-scan-top-faults+check-scan-top-rev2 \
  check-cell-count+check-cell-count-rev2+check-vt-share+check-vt-share-rev2+check-flat-timing+check-flat-timing-rev2 \
  check-ir-slices+check-ir-slices-rev2 check-ir-slices-faults \
  check-clock-distribution+check-clock-distribution-rev2+check-north-legs+check-north-legs-rev2 \
  check-clock-distribution-faults+check-north-legs-faults handoff
SIGNOFF_LOG ?= build/signoff_steps

signoff:
	@mkdir -p $(SIGNOFF_LOG); failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$SECONDS; pids=""; \
	  for target in $${step//+/ }; do \
	    echo "signoff: $$target started at $$(date -u +%H:%M:%S)"; \
	    rm -f $(SIGNOFF_LOG)/$$target.status; \
	    if [ -n "$$failed" ]; then \
	      status=0; \
	      $(MAKE) --no-print-directory $(ROUTED_CHECKS) $$target > $(SIGNOFF_LOG)/$$target.log 2>&1 || status=$$?; \
	      echo $$status > $(SIGNOFF_LOG)/$$target.status; \
	      pids="$$pids 0:$$target"; \
	    else \
	      { $(MAKE) --no-print-directory $(ROUTED_CHECKS) $$target > $(SIGNOFF_LOG)/$$target.log 2>&1; \
	        echo $$? > $(SIGNOFF_LOG)/$$target.status; } & \
	      pids="$$pids $$!:$$target"; \
	    fi; \
	  done; \
	  for entry in $$pids; do \
	    target=$${entry#*:}; \
	    if [ "$${entry%%:*}" != 0 ]; then wait $${entry%%:*} || true; fi; \
	    if [ "$$(cat $(SIGNOFF_LOG)/$$target.status 2>/dev/null)" = 0 ]; then \
	      echo "signoff: $$target passed ($$((SECONDS - start)) s in its step)"; \
	    else \
	      echo "signoff: $$target FAILED ($$((SECONDS - start)) s in its step, log $(SIGNOFF_LOG)/$$target.log)"; \
	      tail -5 $(SIGNOFF_LOG)/$$target.log; failed="$$failed $$target"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"
