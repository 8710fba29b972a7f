# Full sign-off: every level rebuilt from a clean checkout, the command, then our own checks

.PHONY: signoff own_checks

# Both revisions: revision A to GDS, its sign-off and our checks, then revision B's ECO on
# it, its sign-off and our checks, and the hand-off views of both. A sign-off that is not
# SIGNOFF PASS or OPEN stops make.
signoff: final
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/firenze_msu
	$(MAKE) --no-print-directory own_checks
	$(MAKE) --no-print-directory revb_signoff
	$(MAKE) --no-print-directory revb_own_checks
	$(MAKE) --no-print-directory views_a
	$(MAKE) --no-print-directory views_b

own_checks:
	RESULTS=$(RESULTS) IDENTITY_REFERENCE=$(IDENTITY_REFERENCE) bash scripts/own_checks.sh
