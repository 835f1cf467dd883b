# =============================================================================
# eco_revb.mk : slice revision B as an ECO on revision A
# =============================================================================

REVB_START   := build/sse_slice
REVB_BUILD   := build/sse_slice_revb
REVB_RTL     := build/revb/rtl
REVB_DESIGN  := designs/sse_slice_revb.json
REVB_THREADS := 6
REVB_CORES   ?= 9-14

# The ECO reruns the router over the whole slice, so threads are pinned for
# the same reason as in the flow: another count gives another layout.
revb_env      = FLOW_BLOCK=sse_slice FLOW_BUILD=$(REVB_BUILD) FLOW_THREADS=$(REVB_THREADS)
revb_openroad = $(revb_env) taskset -c $(REVB_CORES) openroad -no_init -threads $(REVB_THREADS) -exit
revb_rtl      = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REVB_DESIGN))
revb_common   = flow/lib/asap7.tcl flow/lib/open.tcl flow/lib/extract.tcl flow/sse_slice/setup.tcl \
                $(wildcard constraints/sse_slice.*.sdc)

# --------------------------------------------------------------- patched RTL
# apply.sh writes its copy to the rtl folder under the folder it is given
$(REVB_RTL).stamp: eco/revb/apply.sh eco/revb/rtl.patch $(wildcard rtl/*.sv)
	@mkdir -p $(dir $(REVB_RTL))
	eco/revb/apply.sh $(dir $(REVB_RTL)) > $(REVB_RTL).log 2>&1 || (cat $(REVB_RTL).log; false)
	@touch $@

# ------------------------------------------------------------------ synthesis
# The flow's own synthesis on the patched copy: sign-off's equivalence takes
# this netlist, whose register names the ECO gives its new flops.
$(REVB_BUILD)/1_synth.v: $(REVB_RTL).stamp flow/lib/synth.tcl flow/lib/asap7.tcl flow/sse_slice/setup.tcl $(REVB_DESIGN)
	@mkdir -p $(@D)/logs $(@D)/reports
	$(revb_env) FLOW_RTL="$(revb_rtl)" taskset -c $(REVB_CORES) yosys -c flow/lib/synth.tcl \
	    > $(@D)/logs/synth.log 2>&1 || (tail -20 $(@D)/logs/synth.log; false)
	@grep -c 'urgent\$$_SDFF' $@ | sed 's/^/revb synth: urgent registers /'

# ------------------------------------------------------------- revision A
# Revision A's final database is copied, never written. The copy is renewed
# only when its content changes, since make must not rebuild revision A here.
$(REVB_BUILD)/reva.%: FORCE
	@mkdir -p $(@D)/logs $(@D)/reports
	@cmp -s $(REVB_START)/6_final.$* $@ || cp $(REVB_START)/6_final.$* $@

# ----------------------------------------------------------------- ECO
# The netlist ECO and its route give 5_3_eco. Drivers of nets near the slew
# limit on that route's extracted parasitics then take their SLVT twins,
# which gives 5_4_eco, the stage that finish.tcl takes.
$(REVB_BUILD)/5_3_eco.odb: $(REVB_BUILD)/reva.odb $(REVB_BUILD)/reva.spef eco/revb/netlist.tcl $(revb_common)
	FLOW_ECO_IN=reva FLOW_ECO_OUT=5_3_eco $(revb_openroad) eco/revb/netlist.tcl \
	    > $(@D)/logs/5_3_eco.log 2>&1 || (tail -20 $(@D)/logs/5_3_eco.log; false)
	@grep -E '^revb:|^5_3_eco|Number of violations' $(@D)/logs/5_3_eco.log | tail -12

$(REVB_BUILD)/5_3_eco.spef: $(REVB_BUILD)/5_3_eco.odb flow/lib/spef.tcl flow/lib/extract.tcl
	FLOW_SPEF_STAGE=5_3_eco $(revb_openroad) flow/lib/spef.tcl > $(@D)/logs/spef_5_3_eco.log 2>&1 || (tail -20 $(@D)/logs/spef_5_3_eco.log; false)

$(REVB_BUILD)/5_4_eco.odb: $(REVB_BUILD)/5_3_eco.odb $(REVB_BUILD)/5_3_eco.spef eco/revb/flavor.tcl $(revb_common)
	FLOW_ECO_IN=5_3_eco FLOW_ECO_OUT=5_4_eco $(revb_openroad) eco/revb/flavor.tcl \
	    > $(@D)/logs/5_4_eco.log 2>&1 || (tail -20 $(@D)/logs/5_4_eco.log; false)
	@grep -E '^flavor:|^5_4_eco' $(@D)/logs/5_4_eco.log | tail -12

$(REVB_BUILD)/6_final.odb: $(REVB_BUILD)/5_4_eco.odb flow/lib/finish.tcl $(revb_common)
	$(revb_openroad) flow/lib/finish.tcl > $(@D)/logs/finish.log 2>&1 || (tail -20 $(@D)/logs/finish.log; false)
	@grep -E '^6_final' $(@D)/logs/finish.log

$(REVB_BUILD)/6_final.gds: $(REVB_BUILD)/6_final.odb flow/lib/gds.py
	taskset -c $(REVB_CORES) klayout -zz -r flow/lib/gds.py -rd def=$(@D)/6_final.def -rd map=$(KIT)/KLayout/asap7.lyt -rd out=$@ -rd top=sse_slice \
	    -rd lefs="$(flow_lefs)" -rd gds_files="$(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    > $(@D)/logs/gds.log 2>&1 || (tail -20 $(@D)/logs/gds.log; false)

# ---------------------------------------------------------------------- views
# Abstract and Liberty of revision B, each corner in a session of its own,
# as for revision A. The top's revision B is signed off on these views.
REVB_VIEWS := $(REVB_BUILD)/views
$(REVB_VIEWS)/sse_slice_SS.lib: $(REVB_BUILD)/6_final.odb flow/lib/abstract.tcl flow/lib/abstract_clip.py $(revb_common)
	@mkdir -p $(@D)
	for corner in SS TT FF; do \
	    FLOW_CORNER=$$corner FLOW_VIEW_STAGE=6_final $(revb_openroad) flow/lib/abstract.tcl \
	        > $(REVB_BUILD)/logs/views_$$corner.log 2>&1 || { tail -20 $(REVB_BUILD)/logs/views_$$corner.log; exit 1; }; \
	    grep '^views:' $(REVB_BUILD)/logs/views_$$corner.log; \
	done

# ------------------------------------------------------------------- top
# Revision B's top is revision A's database, copied, streamed again with
# revision B's slice GDS. The two slice abstracts must agree but for the
# SLVT implant that revision B's cells bring.
REVB_TOP := build/sse_top_revb
$(REVB_TOP)/6_final.odb: build/sse_top/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(REVB_TOP)/6_final.gds: $(REVB_TOP)/6_final.odb $(REVB_BUILD)/6_final.gds $(REVB_VIEWS)/sse_slice_SS.lib build/sse_top/6_final.def \
                         flow/lib/gds.py eco/revb/same_abstract.py
	python3 eco/revb/same_abstract.py build/sse_slice/views/sse_slice.lef $(REVB_VIEWS)/sse_slice.lef
	klayout -zz -r flow/lib/gds.py -rd def=build/sse_top/6_final.def -rd map=$(KIT)/KLayout/asap7.lyt -rd out=$@ -rd top=sse_top \
	    -rd lefs="$(filter-out %/sse_slice.lef,$(TOP_LEFS)) $(REVB_VIEWS)/sse_slice.lef" \
	    -rd gds_files="$(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(REVB_BUILD)/6_final.gds" \
	    > $(REVB_TOP)/gds.log 2>&1 || (tail -20 $(REVB_TOP)/gds.log; false)

# ------------------------------------------------------------------ sign-off
# In make signoff, revision B's synthesis runs beside revision A's slice, and
# its routed ECO beside the top's stages up to global route. The rest of its
# slice and both of its sign-off runs follow beside the top's build. Its top
# is revision A's layout, streamed with revision B's slice.
revb-netlist:
	$(timed) revb_synth $(MAKE) revb-synth

revb-route: slice-views
	$(timed) revb_route $(MAKE) $(REVB_BUILD)/5_3_eco.odb

revb-slice: revb-route revb-netlist
	$(timed) revb_slice_to_views $(MAKE) revb-finish revb-views

signoff-slice-revb: revb-slice
	-$(timed) signoff_slice_revb taskset -c $(SLICEB_SIGNOFF_CORES) signoff run signoff/sse_slice_revb.toml $(SIGNOFF_FLAGS) -j $(SLICE_SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/sse_slice_revb

revb-top-build: top-build revb-slice
	$(timed) revb_top_gds $(MAKE) revb-top

signoff-top-revb: revb-top-build signoff-slice-revb signoff-top
	-$(timed) signoff_top_revb taskset -c $(TOPB_SIGNOFF_CORES) signoff run signoff/sse_top_revb.toml $(SIGNOFF_FLAGS) -j $(TOP_SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/sse_top_revb

signoff-checks-revb: signoff-slice-revb signoff-top-revb
	$(timed) checks_b $(MAKE) -k checks-revb

# The project's own checks on revision B
checks-revb:
	$(MAKE) -k check-floorplan-slice check-slvt check-scan-shift CHECK_SLICE=$(REVB_BUILD) CHECK_STAGE=6_final
	python3 scripts/check_cells.py $(REVB_BUILD)/1_synth.v
	python3 scripts/check_reset.py sse_slice --design designs/sse_slice_revb.json
	python3 scripts/check_reset.py sse_top --design designs/sse_top_revb.json
	$(MAKE) flat-timing FLAT_OUT_SLICE=$(SIGNOFF_OUT)/sse_slice_revb FLAT_OUT_TOP=$(SIGNOFF_OUT)/sse_top_revb

# ------------------------------------------------------------------- targets
revb-rtl:    $(REVB_RTL).stamp
revb-synth:  $(REVB_BUILD)/1_synth.v
revb-eco:    $(REVB_BUILD)/5_4_eco.odb
revb-finish: $(REVB_BUILD)/6_final.odb $(REVB_BUILD)/6_final.gds
revb-views:  $(REVB_VIEWS)/sse_slice_SS.lib
revb-top:    $(REVB_TOP)/6_final.odb $(REVB_TOP)/6_final.gds
revb:        revb-synth revb-finish revb-views revb-top

.PHONY: revb revb-rtl revb-synth revb-eco revb-finish revb-views revb-top revb-netlist revb-route revb-slice \
        signoff-slice-revb revb-top-build signoff-top-revb signoff-checks-revb checks-revb
