# =============================================================================
# signoff.mk : every level from a clean checkout to sign-off
# =============================================================================

SIGNOFF_OUT := build/signoff

# Slice first, since the top takes its views and its sign-off verdict
signoff-slice: finish
	$(MAKE) views VIEW_STAGE=6_final
	-signoff run signoff/sse_slice.toml --out $(SIGNOFF_OUT)/sse_slice

signoff-top: signoff-slice
	$(MAKE) top-gds
	-signoff run signoff/sse_top.toml --out $(SIGNOFF_OUT)/sse_top

# The project's own checks on the final databases and the sign-off views
signoff-checks: signoff-top
	$(MAKE) -k check-floorplan-slice check-floorplan-top CHECK_STAGE=6_final
	$(MAKE) -k check-cells check-slvt check-scan-shift check-reset flat-timing

# A level that fails sign-off does not stop the others; the verdicts decide the exit status
signoff: signoff-checks
	@for level in sse_slice sse_top; do \
	    python3 -c 'import json, sys; print(sys.argv[2] + ": " + json.load(open(sys.argv[1]))["verdict"])' \
	        $(SIGNOFF_OUT)/$$level/report.json $$level; \
	done
	@python3 -c 'import json, sys; sys.exit(any(json.load(open(p))["verdict"] != "PASS" for p in sys.argv[1:]))' \
	    $(SIGNOFF_OUT)/sse_slice/report.json $(SIGNOFF_OUT)/sse_top/report.json

.PHONY: signoff signoff-slice signoff-top signoff-checks

# Bump sites of the top for static IR, from the built grid
signoff/sse_top_bumps.toml: build/sse_top/2_floorplan.odb
	{ sed -n 1,6p $@; echo; echo "[power]"; cat build/sse_top/power_sources.toml; } > $@.new
	mv $@.new $@

top-bumps: signoff/sse_top_bumps.toml

.PHONY: top-bumps
