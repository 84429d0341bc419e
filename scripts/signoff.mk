# Whole sign-off

SIGNOFF_THREADS ?= $(THREADS)
ROUTED_CHECKS := OWN_CHECK_TOP_DB=build/opa_top/final.odb OWN_CHECK_SLICE_DB=build/opa_slice/6_final.odb \
  RESET_SIM_NETLISTS="build/opa_top/final.v build/opa_slice/final.v"

.PHONY: signoff signoff-slice signoff-top

# Run the command on each level
# The top's run reads the slice's run for its levels check, so the slice's
# run always comes first.
signoff-slice: build/opa_slice/final.gds build/opa_slice/synth.v slice-views
	signoff run signoff/opa_slice.toml -j $(SIGNOFF_THREADS) --out build/signoff/opa_slice

signoff-top: build/opa_top/final.gds
	signoff run signoff/opa_top.toml -j $(SIGNOFF_THREADS) --out build/signoff/opa_top

# Rebuild both levels to GDS, run the command on each, then every own check
# on the routed layouts. Each step runs whatever an earlier one gave, and
# the target fails at the end if any step failed.
SIGNOFF_STEPS := slice-final slice-views signoff-slice top-gds signoff-top \
  check-floorplan check-scan-slice check-scan-slice-faults check-scan-top check-scan-top-faults \
  check-reset-sim check-cell-count check-vt-share check-flat-timing check-ir-slices check-ir-slices-faults

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $(ROUTED_CHECKS) $$step; then \
	    echo "signoff: $$step passed"; \
	  else \
	    echo "signoff: $$step FAILED"; failed="$$failed $$step"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"
