# Sign-off from a clean checkout: the frozen flow to GDS, then both databases' sign-off runs, the kit
# update ECO, the hand-off views and the own checks side by side. Each step's wall time goes to
# SIGNOFF_TIMES, the flow stages' own times to their metrics files.

SIGNOFF_THREADS ?= 6
SIGNOFF_TIMES := build/signoff_times.txt
SIGNOFF_FULL := build/signoff/full
SIGNOFF_ECO_CONFIG := signoff/malvern_dvc_eco.toml
SIGNOFF_ECO := build/signoff/eco

.PHONY: signoff signoff-flow signoff-after-flow signoff-frozen signoff-frozen-release signoff-own \
	signoff-kit-eco signoff-eco signoff-eco-release signoff-eco-own signoff-views stage-times

# Arguments: step name, command. The step's exit status is kept.
timed = (start=$$(date +%s); $(2); status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" >> $(SIGNOFF_TIMES); exit $$status)

signoff:
	@mkdir -p build && rm -f $(SIGNOFF_TIMES)
	$(MAKE) signoff-flow
	$(call timed,after-flow,$(MAKE) -k -j 8 signoff-after-flow $(SIGNOFF_EXTRA))
	$(MAKE) -s stage-times

FLOW_STAGES := synth floorplan scan pdn place stitch cts grt antenna drt eco eco2 finish gds

signoff-flow:
	@for stage in $(FLOW_STAGES); do \
		$(call timed,$$stage,$(MAKE) $$stage) || exit 1; \
	done
	$(MAKE) $(BUILD_DIR)/final.png

# Two chains after the flow: the frozen database's record and release runs, and the ECO followed by
# its own record and release runs. A release compares its figures with the record, so it follows it.
signoff-after-flow: signoff-frozen-release signoff-eco-release signoff-own signoff-eco-own signoff-views

signoff-frozen:
	$(call timed,signoff-frozen,signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_FULL) -j $(SIGNOFF_THREADS) \
		> $(LOGS)/signoff_full.log 2>&1; tail -1 $(LOGS)/signoff_full.log)

signoff-frozen-release: signoff-frozen
	$(call timed,signoff-frozen-release,signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_FULL)_release \
		-j $(SIGNOFF_THREADS) > $(LOGS)/signoff_full_release.log 2>&1; tail -1 $(LOGS)/signoff_full_release.log)

signoff-kit-eco:
	$(call timed,kit-eco,$(MAKE) kit-eco $(KIT_ECO_DIR)/final.png)

signoff-eco: signoff-kit-eco
	$(call timed,signoff-eco,signoff run $(SIGNOFF_ECO_CONFIG) --record --out $(SIGNOFF_ECO) -j $(SIGNOFF_THREADS) \
		> $(LOGS)/signoff_eco.log 2>&1; tail -1 $(LOGS)/signoff_eco.log)

signoff-eco-release: signoff-eco
	$(call timed,signoff-eco-release,signoff run $(SIGNOFF_ECO_CONFIG) --release --out $(SIGNOFF_ECO)_release \
		-j $(SIGNOFF_THREADS) > $(LOGS)/signoff_eco_release.log 2>&1; tail -1 $(LOGS)/signoff_eco_release.log)

# Own checks on the frozen database, each with its planted bad input
OWN_CHECKS := check-targets test-check-targets scan-sim scan-sim-routed sim4 test-sim4 test-kit-update \
	check-floorplan test-check-floorplan check-sdc

signoff-own:
	$(call timed,own-checks,$(MAKE) -k THREADS=2 $(OWN_CHECKS))

# Own checks on the ECO's database
signoff-eco-own: signoff-kit-eco
	$(call timed,eco-own-checks,$(MAKE) -k THREADS=2 check-kit-eco test-check-kit-eco scan-sim-eco)

# Views of both databases and their checks
signoff-views: signoff-kit-eco
	$(call timed,views,$(MAKE) -k THREADS=2 views check-views test-check-views)

# Wall time of every flow stage and sign-off step, from the metrics files and SIGNOFF_TIMES
stage-times:
	@for file in $(BUILD_DIR)/metrics/*.json; do \
		grep -E '"(synth|floorplan|scan|pdn|place|stitch|cts|grt|antenna|drt|eco|eco2|final)_s"' $$file; \
	done | tr -d ' ",' | sed 's/:/ /'
	@cat $(SIGNOFF_TIMES)
