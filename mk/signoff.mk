# ---------------------------------------------------------------------------
# signoff.mk : full sign-off from a clean checkout
# ---------------------------------------------------------------------------
.PHONY: signoff

# Hours long, so outside CI. Every step runs, and the summary lists the ones
# that failed.
signoff:
	scripts/signoff_steps.sh
