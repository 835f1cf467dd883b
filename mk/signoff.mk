# =============================================================================
# signoff.mk : both revisions from a clean checkout to sign-off
# =============================================================================

SIGNOFF_OUT := build/signoff
CHAIN_TIMES := build/chain_times.csv
timed        = python3 scripts/timed.py $(CHAIN_TIMES)

# Layout thread counts are pinned, since another count gives another netlist
# and placement: slice six threads, top TOP_THREADS on TOP_CORES (flow_top.mk),
# revision B's slice REVB_THREADS on REVB_CORES (eco_revb.mk). Sign-off jobs
# only change the run time.
SLICE_SIGNOFF_JOBS  ?= 3
SLICE_SIGNOFF_CORES ?= 8-10
SLICEB_SIGNOFF_CORES ?= 11-13
TOP_SIGNOFF_JOBS    ?= 14
TOP_SIGNOFF_CORES   ?= 0-13
TOPB_SIGNOFF_CORES  ?= 0-13

# The release bars: every check runs and nothing may be open
SIGNOFF_FLAGS       ?= --release

# The chain, for make -j3 signoff:
#   slice build and views, with revision B's synthesis beside it
#   top up to global route, beside revision B's routed ECO (the two detailed
#     routes, 22 and 25 GB, never run together)
#   top from detailed route to GDS, beside the rest of revision B's slice
#     and the two slices' sign-off runs, which run side by side on three
#     cores each (a release run of a slice holds its mutants, and one after
#     the other they would hold back revision B's top)
#   the two tops' sign-off one after the other on 14 cores, since each
#     holds up to 22 GB in one process, and side by side the kernel killed
#     one out of memory (run 20); each revision's checks beside the other's
#     top sign-off; then handoff
signoff signoff-checks signoff-slice signoff-top slice-build slice-views top-prep top-build: FLOW_THREADS = 6

slice-build:
	$(timed) slice_build $(MAKE) finish

slice-views: slice-build
	$(timed) slice_views $(MAKE) views VIEW_STAGE=6_final

top-prep: slice-views
	$(timed) top_to_global_route $(MAKE) top-grt

top-build: top-prep revb-route
	$(timed) top_route_to_gds $(MAKE) top-gds

signoff-slice: slice-views revb-route
	-$(timed) signoff_slice taskset -c $(SLICE_SIGNOFF_CORES) signoff run signoff/sse_slice.toml $(SIGNOFF_FLAGS) -j $(SLICE_SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/sse_slice

signoff-top: top-build signoff-slice
	-$(timed) signoff_top taskset -c $(TOP_SIGNOFF_CORES) signoff run signoff/sse_top.toml $(SIGNOFF_FLAGS) -j $(TOP_SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/sse_top

# The project's own checks on the final databases and the sign-off views
signoff-checks: signoff-slice signoff-top
	$(timed) checks_a $(MAKE) -k check-floorplan-slice check-floorplan-top check-cells check-slvt check-scan-shift \
	    check-reset flat-timing CHECK_STAGE=6_final

# A configuration that fails sign-off does not stop the others; the verdicts
# of all four decide the exit status
SIGNOFF_CONFIGS := sse_slice sse_top sse_slice_revb sse_top_revb

signoff: signoff-checks signoff-checks-revb
	$(timed) handoff $(MAKE) handoff
	@for config in $(SIGNOFF_CONFIGS); do \
	    python3 -c 'import json, sys; print(sys.argv[2] + ": " + json.load(open(sys.argv[1]))["verdict"])' \
	        $(SIGNOFF_OUT)/$$config/report.json $$config; \
	done
	@python3 -c 'import json, sys; sys.exit(any(json.load(open(p))["verdict"] != "PASS" for p in sys.argv[1:]))' \
	    $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_OUT)/$(config)/report.json)

.PHONY: signoff signoff-slice signoff-top signoff-checks slice-build slice-views top-prep top-build

# Bump sites of the top for static IR, from the built grid
signoff/sse_top_bumps.toml: build/sse_top/2_floorplan.odb
	{ sed -n 1,6p $@; echo; echo "[power]"; cat build/sse_top/power_sources.toml; } > $@.new
	mv $@.new $@

top-bumps: signoff/sse_top_bumps.toml

.PHONY: top-bumps
