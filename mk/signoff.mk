# Full sign-off: every level rebuilt from a clean checkout, the command, then our own checks

.PHONY: signoff own_checks

signoff: final
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/firenze_msu
	$(MAKE) --no-print-directory own_checks

own_checks:
	RESULTS=$(RESULTS) IDENTITY_REFERENCE=$(IDENTITY_REFERENCE) bash scripts/own_checks.sh
