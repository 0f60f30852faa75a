# ----------------------------------------------------------------------------
# signoff.mk : rebuild both levels to GDS and sign them off
# ----------------------------------------------------------------------------

SIGNOFF_LOG ?= $(BUILD)/signoff/make_signoff.txt
OWN_CHECKS  ?= lane-scan-shift lane-reset-xcheck top-scan-shift top-reset-xcheck flat-timing

.PHONY: signoff signoff-build

signoff-build: lane-final lane-views top-final

# The lane's run must come first and stay in its default folder, because the
# top's levels check reads its verdict there. Every step runs even after a
# failure, so that one run lists every miss. The target fails at the end
# unless both levels give SIGNOFF PASS and every own check passes.
signoff: signoff-build
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@: > $(SIGNOFF_LOG)
	@status=0; \
	for level in sts_lane sts_top; do \
	  signoff run signoff/$$level.toml -j $(THREADS) > $(BUILD)/signoff/$$level.log 2>&1; \
	  code=$$?; \
	  echo "$$level: $$(tail -1 $(BUILD)/signoff/$$level.log) (exit $$code)" | tee -a $(SIGNOFF_LOG); \
	  tail -1 $(BUILD)/signoff/$$level.log | grep -q "SIGNOFF PASS" || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(BUILD)/signoff/$$check.log 2>&1; \
	  code=$$?; \
	  echo "$$check: $$([ $$code -eq 0 ] && echo PASS || echo FAIL) (exit $$code)" | tee -a $(SIGNOFF_LOG); \
	  [ $$code -eq 0 ] || status=1; \
	done; \
	exit $$status
