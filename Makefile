# =============================================================================
# Makefile : Guanaco-SSE build, test and sign-off entry points
# =============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

include $(sort $(wildcard mk/*.mk))

help:
	@echo "targets: test model synth place route signoff views (see mk/*.mk)"

.PHONY: help
