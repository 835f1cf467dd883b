# =============================================================================
# flow.mk : slice implementation flow
# =============================================================================

FLOW_BLOCK   ?= sse_slice
FLOW_BUILD   ?= build/$(FLOW_BLOCK)
FLOW_DESIGN  ?= designs/$(FLOW_BLOCK).json
FLOW_THREADS ?= 8
export FLOW_BLOCK FLOW_BUILD FLOW_THREADS

B        := $(FLOW_BUILD)
OPENROAD  = openroad -no_init -threads $(FLOW_THREADS) -exit
KIT      := $(FLOW_HOME)/platforms/asap7

flow_rtl    = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN))
flow_common = flow/lib/asap7.tcl flow/lib/open.tcl flow/$(FLOW_BLOCK)/setup.tcl
flow_sdc    = $(wildcard constraints/$(FLOW_BLOCK).*.sdc)
flow_lefs   = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(KIT)/lef/fakeram_256x64.lef

# ------------------------------------------------------------- stage inputs
# A stage reruns when the content of its own inputs changes or when the stage
# before it has been redone. The .sha files are rewritten only on a change.
inputs_synth     = flow/lib/synth.tcl flow/lib/asap7.tcl flow/$(FLOW_BLOCK)/setup.tcl $(FLOW_DESIGN) $(flow_rtl)
inputs_scan      = flow/lib/scan.tcl $(flow_common)
inputs_floorplan = flow/lib/floorplan.tcl flow/$(FLOW_BLOCK)/floorplan.tcl $(flow_common) $(flow_sdc)
inputs_pdn       = flow/lib/pdn.tcl flow/$(FLOW_BLOCK)/pdn.tcl $(flow_common)
inputs_global    = flow/lib/global.tcl flow/lib/scan_stitch.tcl $(flow_common) $(flow_sdc)
inputs_place     = flow/lib/place.tcl $(flow_common) $(flow_sdc)
inputs_cts       = flow/lib/cts.tcl flow/$(FLOW_BLOCK)/clock.tcl $(flow_common) $(flow_sdc)
inputs_grt       = flow/lib/global_route.tcl $(flow_common) $(flow_sdc)
inputs_route     = flow/lib/route.tcl $(flow_common)
inputs_eco       = flow/lib/eco.tcl flow/lib/extract.tcl $(flow_common) $(flow_sdc)
inputs_finish    = flow/lib/finish.tcl flow/lib/extract.tcl flow/lib/gds.py $(flow_common) $(flow_sdc)

$(B)/%.sha: FORCE
	@mkdir -p $(@D)/reports $(@D)/logs
	@sha256sum $(inputs_$*) | cmp -s - $@ || sha256sum $(inputs_$*) > $@

# OpenSTA only warns when an SDC name matches nothing, so the log is searched
define check_log
	@! grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*not found' $(B)/logs/$(1).log
endef

# -------------------------------------------------------------------- stages
$(B)/1_synth.v: $(B)/synth.sha
	FLOW_RTL="$(flow_rtl)" yosys -c flow/lib/synth.tcl > $(B)/logs/synth.log 2>&1 || (tail -20 $(B)/logs/synth.log; false)
	@awk '/design hierarchy/ {on = 1} on && $$NF == "$(FLOW_BLOCK)" {print "synth: " $$1 " cells"; exit}' $(B)/reports/synth_stat.txt

$(B)/1_scan.odb: $(B)/1_synth.v $(B)/scan.sha
	$(OPENROAD) flow/lib/scan.tcl > $(B)/logs/scan.log 2>&1 || (tail -20 $(B)/logs/scan.log; false)
	@cat $(B)/reports/scan_swap.rpt | head -4

$(B)/2_1_floorplan.odb: $(B)/1_scan.odb $(B)/floorplan.sha
	$(OPENROAD) flow/lib/floorplan.tcl > $(B)/logs/floorplan.log 2>&1 || (tail -20 $(B)/logs/floorplan.log; false)
	$(call check_log,floorplan)
	@grep '^floorplan:' $(B)/logs/floorplan.log

$(B)/2_floorplan.odb: $(B)/2_1_floorplan.odb $(B)/pdn.sha
	$(OPENROAD) flow/lib/pdn.tcl > $(B)/logs/pdn.log 2>&1 || (tail -20 $(B)/logs/pdn.log; false)

$(B)/3_1_global.odb: $(B)/2_floorplan.odb $(B)/global.sha
	$(OPENROAD) flow/lib/global.tcl > $(B)/logs/global.log 2>&1 || (tail -20 $(B)/logs/global.log; false)
	$(call check_log,global)
	@grep -E '^3_1_global' $(B)/logs/global.log

$(B)/3_place.odb: $(B)/3_1_global.odb $(B)/place.sha
	$(OPENROAD) flow/lib/place.tcl > $(B)/logs/place.log 2>&1 || (tail -20 $(B)/logs/place.log; false)
	$(call check_log,place)
	@grep -E '^3_place' $(B)/logs/place.log

$(B)/4_cts.odb: $(B)/3_place.odb $(B)/cts.sha
	$(OPENROAD) flow/lib/cts.tcl > $(B)/logs/cts.log 2>&1 || (tail -20 $(B)/logs/cts.log; false)
	$(call check_log,cts)
	@grep -E '^4_cts' $(B)/logs/cts.log

$(B)/5_1_grt.odb: $(B)/4_cts.odb $(B)/grt.sha
	$(OPENROAD) flow/lib/global_route.tcl > $(B)/logs/grt.log 2>&1 || (tail -20 $(B)/logs/grt.log; false)
	$(call check_log,grt)
	@grep -E '^5_1|^Total ' $(B)/logs/grt.log

$(B)/5_route.odb: $(B)/5_1_grt.odb $(B)/route.sha
	$(OPENROAD) flow/lib/route.tcl > $(B)/logs/route.log 2>&1 || (tail -20 $(B)/logs/route.log; false)
	@grep -E 'Number of violations' $(B)/logs/route.log | tail -1

# Hold on the extracted layout is repaired by ECO on the routed database, in
# two rounds, each on the parasitics of the database before it
$(B)/%.spef: $(B)/%.odb flow/lib/spef.tcl flow/lib/extract.tcl
	FLOW_SPEF_STAGE=$* $(OPENROAD) flow/lib/spef.tcl > $(B)/logs/spef_$*.log 2>&1 || (tail -20 $(B)/logs/spef_$*.log; false)

.PRECIOUS: $(B)/%.spef

$(B)/5_3_eco.odb: $(B)/5_route.odb $(B)/5_route.spef $(B)/eco.sha
	FLOW_ECO_IN=5_route FLOW_ECO_OUT=5_3_eco $(OPENROAD) flow/lib/eco.tcl > $(B)/logs/5_3_eco.log 2>&1 || (tail -20 $(B)/logs/5_3_eco.log; false)
	$(call check_log,5_3_eco)
	@grep -E '^5_3_eco|^eco:|Number of violations' $(B)/logs/5_3_eco.log | tail -4

$(B)/5_4_eco.odb: $(B)/5_3_eco.odb $(B)/5_3_eco.spef $(B)/eco.sha
	FLOW_ECO_IN=5_3_eco FLOW_ECO_OUT=5_4_eco $(OPENROAD) flow/lib/eco.tcl > $(B)/logs/5_4_eco.log 2>&1 || (tail -20 $(B)/logs/5_4_eco.log; false)
	$(call check_log,5_4_eco)
	@grep -E '^5_4_eco|^eco:|Number of violations' $(B)/logs/5_4_eco.log | tail -4

$(B)/6_final.odb: $(B)/5_4_eco.odb $(B)/finish.sha
	$(OPENROAD) flow/lib/finish.tcl > $(B)/logs/finish.log 2>&1 || (tail -20 $(B)/logs/finish.log; false)
	$(call check_log,finish)
	@grep -E '^6_final' $(B)/logs/finish.log

# The kit has no GDS for fakeram, so its cell stays an empty abstract
$(B)/6_final.gds: $(B)/6_final.odb
	klayout -zz -r flow/lib/gds.py -rd def=$(B)/6_final.def -rd map=$(KIT)/KLayout/asap7.lyt -rd out=$@ -rd top=$(FLOW_BLOCK) \
	    -rd lefs="$(flow_lefs)" -rd gds_files="$(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    > $(B)/logs/gds.log 2>&1 || (tail -20 $(B)/logs/gds.log; false)

# ---------------------------------------------------------------------- views
# Abstract and Liberty of each corner, each corner in a session of its own.
# VIEW_STAGE=2_floorplan gives the early abstract before placement.
VIEW_STAGE ?= 6_final
views: $(B)/$(VIEW_STAGE).odb
	for corner in SS TT FF; do \
	    FLOW_CORNER=$$corner FLOW_VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) flow/lib/abstract.tcl \
	        > $(B)/logs/views_$$corner.log 2>&1 || { tail -20 $(B)/logs/views_$$corner.log; exit 1; }; \
	    grep '^views:' $(B)/logs/views_$$corner.log; \
	done

# ------------------------------------------------------------------- targets
synth:     $(B)/1_synth.v
scan:      $(B)/1_scan.odb
floorplan: $(B)/2_1_floorplan.odb
pdn:       $(B)/2_floorplan.odb
global:    $(B)/3_1_global.odb
place:     $(B)/3_place.odb
cts:       $(B)/4_cts.odb
grt:       $(B)/5_1_grt.odb
route:     $(B)/5_route.odb
route-eco: $(B)/5_4_eco.odb
finish:    $(B)/6_final.odb $(B)/6_final.gds

# CI runs the slice through global placement
flow-ci: global

# Layout picture of a stage: make stage-picture STAGE=3_place
STAGE ?= 3_place
stage-picture: $(B)/$(STAGE).odb
	echo 'read_db $(B)/$(STAGE).odb; write_def $(B)/$(STAGE).def' > $(B)/def.tcl
	$(OPENROAD) $(B)/def.tcl > $(B)/logs/def.log 2>&1
	klayout -zz -r flow/lib/picture.py -rd def=$(B)/$(STAGE).def -rd png=$(abspath $(B))/images/$(STAGE).png -rd lefs="$(flow_lefs)"

FORCE:

.PHONY: synth scan floorplan pdn global place cts grt route route-eco finish views flow-ci stage-picture FORCE
