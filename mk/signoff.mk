# =============================================================================
# signoff.mk : every level from a clean checkout to sign-off
# =============================================================================

SIGNOFF_OUT := build/signoff

# Slice first, since the top takes its views and its sign-off verdict
signoff-slice: finish
	$(MAKE) views VIEW_STAGE=6_final
	signoff run signoff/sse_slice.toml --out $(SIGNOFF_OUT)/sse_slice

signoff-top: signoff-slice
	$(MAKE) top-gds
	signoff run signoff/sse_top.toml --out $(SIGNOFF_OUT)/sse_top

# The project's own checks on the final databases and the sign-off views
signoff-checks: signoff-top
	$(MAKE) -k check-floorplan-slice check-floorplan-top CHECK_STAGE=6_final
	$(MAKE) -k check-cells check-slvt check-scan-shift check-reset flat-timing

signoff: signoff-checks

.PHONY: signoff signoff-slice signoff-top signoff-checks
