# =============================================================================
# eco_revb.mk : slice revision B as an ECO on revision A
# =============================================================================

REVB_START   := build/sse_slice
REVB_BUILD   := build/sse_slice_revb
REVB_RTL     := build/revb/rtl
REVB_DESIGN  := designs/sse_slice_revb.json
REVB_THREADS := 3
REVB_CORES   := 12-14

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
# finish.tcl takes the stage 5_4_eco, so the ECO's database goes by that name
$(REVB_BUILD)/5_4_eco.odb: $(REVB_BUILD)/reva.odb $(REVB_BUILD)/reva.spef eco/revb/netlist.tcl $(revb_common)
	FLOW_ECO_IN=reva FLOW_ECO_OUT=5_4_eco $(revb_openroad) eco/revb/netlist.tcl \
	    > $(@D)/logs/5_4_eco.log 2>&1 || (tail -20 $(@D)/logs/5_4_eco.log; false)
	@grep -E '^revb:|^5_4_eco|Number of violations' $(@D)/logs/5_4_eco.log | tail -12

$(REVB_BUILD)/6_final.odb: $(REVB_BUILD)/5_4_eco.odb flow/lib/finish.tcl $(revb_common)
	$(revb_openroad) flow/lib/finish.tcl > $(@D)/logs/finish.log 2>&1 || (tail -20 $(@D)/logs/finish.log; false)
	@grep -E '^6_final' $(@D)/logs/finish.log

$(REVB_BUILD)/6_final.gds: $(REVB_BUILD)/6_final.odb flow/lib/gds.py
	taskset -c $(REVB_CORES) klayout -zz -r flow/lib/gds.py -rd def=$(@D)/6_final.def -rd map=$(KIT)/KLayout/asap7.lyt -rd out=$@ -rd top=sse_slice \
	    -rd lefs="$(flow_lefs)" -rd gds_files="$(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    > $(@D)/logs/gds.log 2>&1 || (tail -20 $(@D)/logs/gds.log; false)

# ------------------------------------------------------------------ sign-off
# make signoff builds revision A first and then signs off revision B beside it
signoff-revb: finish
	$(MAKE) revb
	-taskset -c $(REVB_CORES) signoff run signoff/sse_slice_revb.toml -j $(REVB_THREADS) --out $(SIGNOFF_OUT)/sse_slice_revb
	@python3 -c 'import json, sys; print("sse_slice_revb: " + json.load(open(sys.argv[1]))["verdict"])' \
	    $(SIGNOFF_OUT)/sse_slice_revb/report.json

signoff: signoff-revb

# ------------------------------------------------------------------- targets
revb-rtl:    $(REVB_RTL).stamp
revb-synth:  $(REVB_BUILD)/1_synth.v
revb-eco:    $(REVB_BUILD)/5_4_eco.odb
revb-finish: $(REVB_BUILD)/6_final.odb $(REVB_BUILD)/6_final.gds
revb:        revb-synth revb-finish

.PHONY: revb revb-rtl revb-synth revb-eco revb-finish signoff-revb
