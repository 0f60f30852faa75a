# ----------------------------------------------------------------------------
# signoff.mk : rebuild both levels to GDS and sign them off
# ----------------------------------------------------------------------------

SIGNOFF_DIR ?= $(BUILD)/signoff
SIGNOFF_LOG ?= $(SIGNOFF_DIR)/make_signoff.txt
OWN_CHECKS  ?= lane-scan-shift lane-reset-xcheck top-scan-shift top-reset-xcheck flat-timing \
               lane-rc-correlation top-rc-correlation lane-stage-margins top-stage-margins

.PHONY: signoff signoff-build signoff-lane signoff-top signoff-own

signoff-build: lane-final lane-views top-final

# Each level's run stays in its default folder, and the lane's comes first,
# because the top's levels check reads the lane's verdict there. The lane's
# run needs only the lane, so under make -j2 it runs while the top is built.
# A failed run does not stop the target: its last line is kept in a verdict
# file, and the target fails at the end unless both levels give SIGNOFF PASS
# and every own check passes.
signoff-lane: lane-final
	@mkdir -p $(SIGNOFF_DIR)
	-signoff run signoff/sts_lane.toml -j $(THREADS) > $(SIGNOFF_DIR)/sts_lane.log 2>&1
	@tail -1 $(SIGNOFF_DIR)/sts_lane.log > $(SIGNOFF_DIR)/sts_lane.verdict

signoff-top: signoff-lane lane-views top-final
	@mkdir -p $(SIGNOFF_DIR)
	-signoff run signoff/sts_top.toml -j $(THREADS) > $(SIGNOFF_DIR)/sts_top.log 2>&1
	@tail -1 $(SIGNOFF_DIR)/sts_top.log > $(SIGNOFF_DIR)/sts_top.verdict

# The own checks read only the flow's files, never the sign-off's folder, so
# under make -j2 they run while the top is signed off. Each check's result
# is written to its own file, and a check without a result counts as failed.
# A check that exits 0 with an OPEN verdict (a miss listed in signoff/pending)
# is OPEN: like SIGNOFF OPEN, it does not fail the target, and it is printed.
signoff-own: lane-final lane-views top-final
	@mkdir -p $(SIGNOFF_DIR)
	@for check in $(OWN_CHECKS); do \
	  rm -f $(SIGNOFF_DIR)/$$check.result; \
	  $(MAKE) --no-print-directory $$check > $(SIGNOFF_DIR)/$$check.log 2>&1; \
	  code=$$?; \
	  verdict=$$([ $$code -eq 0 ] && echo PASS || echo FAIL); \
	  if [ $$code -eq 0 ] && grep -q "^[A-Z ]* OPEN (" $(SIGNOFF_DIR)/$$check.log; then verdict=OPEN; fi; \
	  echo "$$check: $$verdict (exit $$code)" > $(SIGNOFF_DIR)/$$check.result; \
	done

signoff: signoff-top signoff-own
	@: > $(SIGNOFF_LOG)
	@status=0; \
	for level in sts_lane sts_top; do \
	  echo "$$level: $$(cat $(SIGNOFF_DIR)/$$level.verdict)" | tee -a $(SIGNOFF_LOG); \
	  grep -q "SIGNOFF PASS" $(SIGNOFF_DIR)/$$level.verdict || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  if [ -f $(SIGNOFF_DIR)/$$check.result ]; then \
	    line=$$(cat $(SIGNOFF_DIR)/$$check.result); \
	  else \
	    line="$$check: FAIL (no result)"; \
	  fi; \
	  echo "$$line" | tee -a $(SIGNOFF_LOG); \
	  case "$$line" in "$$check: PASS (exit 0)"|"$$check: OPEN (exit 0)") ;; *) status=1 ;; esac; \
	done; \
	exit $$status
