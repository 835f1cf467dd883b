# =============================================================================
# checks.mk : the project's own checks on RTL, netlists and databases
# =============================================================================

CHECK_SLICE ?= build/sse_slice
CHECK_TOP   ?= build/sse_top
CHECK_STAGE ?= 3_1_global
CHECK_FINAL ?= 6_final
ODB_PYTHON  := openroad -python -exit -no_init

# ---------------------------------------------------------- floorplan and scan
# CI holds the slice placed through global placement to its targets
check-floorplan: check-floorplan-slice

check-floorplan-slice:
	$(ODB_PYTHON) scripts/check_floorplan.py sse_slice $(CHECK_SLICE)/$(CHECK_STAGE).odb

check-floorplan-top:
	$(ODB_PYTHON) scripts/check_floorplan.py sse_top $(CHECK_TOP)/$(CHECK_STAGE).odb

# ----------------------------------------------------------- cells and Vt mix
check-cells:
	python3 scripts/check_cells.py $(CHECK_SLICE)/1_synth.v
	python3 scripts/check_cells.py $(CHECK_TOP)/1_synth.v

check-slvt:
	python3 scripts/check_slvt.py $(CHECK_SLICE)/$(CHECK_FINAL).odb
	python3 scripts/check_slvt.py $(CHECK_TOP)/$(CHECK_FINAL).odb

# ------------------------------------------------------------ simulations
check-scan-shift:
	python3 scripts/check_scan_shift.py $(CHECK_SLICE)/$(CHECK_FINAL).odb
	python3 scripts/check_scan_shift.py $(CHECK_TOP)/$(CHECK_FINAL).odb --block $(CHECK_SLICE)/$(CHECK_FINAL).odb

check-reset:
	python3 scripts/check_reset.py sse_slice
	python3 scripts/check_reset.py sse_top

# ------------------------------------------------------------- flat timing
# One corner per session, on the sign-off run's extracted views
FLAT_OUT_SLICE ?= build/signoff/sse_slice
FLAT_OUT_TOP   ?= build/signoff/sse_top

# Every corner runs; the target fails after the last if any corner failed.
flat-timing:
	failed=""; for corner in SS FF; do \
	    FLAT_CORNER=$$corner FLAT_SLICE=$(FLAT_OUT_SLICE) FLAT_TOP=$(FLAT_OUT_TOP) \
	        sta -no_init -no_splash -exit scripts/flat_timing.tcl || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing failed at:$$failed"; exit 1; fi

# ----------------------------------------------------------------- groups
checks: check-floorplan-slice check-floorplan-top check-cells check-slvt check-scan-shift check-reset flat-timing

# Each check run on damaged copies and missing inputs, which it must fail
checks-test: check-floorplan-test check-cells-test check-slvt-test check-scan-shift-test check-reset-test \
             flat-timing-test

check-floorplan-test:
	$(ODB_PYTHON) scripts/check_floorplan.py sse_slice $(CHECK_SLICE)/$(CHECK_STAGE).odb --test
	$(ODB_PYTHON) scripts/check_floorplan.py sse_top $(CHECK_TOP)/$(CHECK_STAGE).odb --test

check-cells-test:
	python3 scripts/check_cells.py $(CHECK_SLICE)/1_synth.v --test

check-slvt-test:
	python3 scripts/check_slvt.py $(CHECK_SLICE)/1_synth.v --test

check-scan-shift-test:
	python3 scripts/check_scan_shift.py $(CHECK_SLICE)/$(CHECK_STAGE).odb --test

check-reset-test:
	python3 scripts/check_reset.py sse_top --test
	python3 scripts/check_reset.py sse_slice --test

flat-timing-test:
	! FLAT_CORNER=SS FLAT_SLICE=build/checks/absent FLAT_TOP=$(FLAT_OUT_TOP) \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl
	mkdir -p build/checks/flat_bad/parasitics
	ln -sfn $(abspath $(FLAT_OUT_TOP))/layout build/checks/flat_bad/layout
	python3 scripts/spef_drop_net.py $(FLAT_OUT_TOP)/parasitics/SS.spef build/checks/flat_bad/parasitics/SS.spef
	FLAT_CORNER=SS FLAT_SLICE=$(FLAT_OUT_SLICE) FLAT_TOP=build/checks/flat_bad \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > build/checks/flat_bad/SS.log 2>&1; \
	    test $$? -ne 0 && grep -E 'unannotated drivers [1-9][0-9]* with loads' build/checks/flat_bad/SS.log

.PHONY: check-floorplan check-floorplan-slice check-floorplan-top check-cells check-slvt check-scan-shift \
        check-reset flat-timing checks checks-test check-floorplan-test check-cells-test check-slvt-test \
        check-scan-shift-test check-reset-test flat-timing-test
