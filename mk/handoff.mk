# =============================================================================
# handoff.mk : hand-off views of both revisions
# =============================================================================

# GDS, netlists, sign-off SPEF per corner, SDC per mode, and the slice's
# abstract and Liberty, from the signed-off databases, with a manifest
handoff:
	python3 scripts/handoff.py --out build/handoff

.PHONY: handoff
