# =============================================================================
# signoff.mk : every level from a clean checkout to sign-off
# =============================================================================

SIGNOFF_OUT := build/signoff

# The slice's views come first, since the top is built on them. The slice's
# sign-off run and the top's build then need nothing of each other, so that
# make -j2 signoff runs them side by side. Jobs and cores are pinned, since a
# run at another thread count gives another netlist and placement.
SIGNOFF_JOBS  ?= 6
SIGNOFF_CORES ?= 8-13

# The slice is built at six threads here (the run that make signoff records),
# the top at TOP_THREADS on TOP_CORES (flow_top.mk)
signoff signoff-checks signoff-slice signoff-top slice-views: FLOW_THREADS = 6

slice-views: finish
	$(MAKE) views VIEW_STAGE=6_final

signoff-slice: slice-views
	-taskset -c $(SIGNOFF_CORES) signoff run signoff/sse_slice.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/sse_slice

signoff-top: slice-views
	$(MAKE) top-gds
	-taskset -c $(SIGNOFF_CORES) signoff run signoff/sse_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/sse_top

# The project's own checks on the final databases and the sign-off views
signoff-checks: signoff-slice signoff-top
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

.PHONY: signoff signoff-slice signoff-top signoff-checks slice-views

# Bump sites of the top for static IR, from the built grid
signoff/sse_top_bumps.toml: build/sse_top/2_floorplan.odb
	{ sed -n 1,6p $@; echo; echo "[power]"; cat build/sse_top/power_sources.toml; } > $@.new
	mv $@.new $@

top-bumps: signoff/sse_top_bumps.toml

.PHONY: top-bumps
