# =============================================================================
# flow_top.mk : sse_top implementation stages
# =============================================================================

TOP_BUILD    ?= build/sse_top
TOP_THREADS  ?= 8
TOP_CORES    ?= 0-7
SLICE_VIEWS  ?= build/sse_slice/views
FLOW_HOME    ?= /opt/orfs/flow

TOP_RTL := rtl/sse_pkg.sv rtl/sse_sync.sv rtl/sse_reset_sync.sv rtl/sse_clock_gate.sv \
           $(TOP_BUILD)/sse_slice_ports.sv $(sort $(wildcard rtl/sse_top_*.sv)) rtl/sse_top.sv
TOP_FLOW := flow/lib/asap7.tcl flow/lib/open.tcl flow/sse_top/setup.tcl

TOP_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_BLOCK=sse_top FLOW_BUILD=$(TOP_BUILD) \
          FLOW_THREADS=$(TOP_THREADS) SLICE_VIEWS=$(SLICE_VIEWS)
TOP_OPENROAD = $(TOP_ENV) taskset -c $(TOP_CORES) openroad -no_init -exit

# ------------------------------------------------------------------ synthesis
# The slice is a black box: only its port list is read, taken from its RTL.
$(TOP_BUILD)/sse_slice_ports.sv: rtl/sse_slice.sv
	@mkdir -p $(@D)/reports $(@D)/images
	( sed -n '/^module sse_slice/,/^);/p' $<; echo endmodule ) > $@

$(TOP_BUILD)/1_synth.v: $(TOP_RTL) flow/lib/synth.tcl flow/sse_top/setup.tcl
	$(TOP_ENV) FLOW_RTL="--empty-blackboxes $(TOP_RTL)" \
	    taskset -c $(TOP_CORES) yosys -c flow/lib/synth.tcl > $(TOP_BUILD)/synth.log 2>&1

# ----------------------------------------------------------------- placement
$(TOP_BUILD)/1_scan.odb: $(TOP_BUILD)/1_synth.v flow/sse_top/scan.tcl $(TOP_FLOW)
	$(TOP_OPENROAD) flow/sse_top/scan.tcl > $(TOP_BUILD)/scan.log 2>&1

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/1_scan.odb flow/sse_top/floorplan.tcl constraints/sse_top.func.sdc
	$(TOP_OPENROAD) flow/sse_top/floorplan.tcl > $(TOP_BUILD)/floorplan.log 2>&1

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_1_floorplan.odb flow/sse_top/power.tcl flow/sse_top/grid.tcl
	$(TOP_OPENROAD) flow/sse_top/power.tcl > $(TOP_BUILD)/power.log 2>&1

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_floorplan.odb flow/sse_top/place.tcl flow/sse_top/scan_stitch.tcl flow/sse_top/modules.tcl \
                          flow/sse_top/port_buffers.tcl \
                          constraints/sse_top.func.sdc
	$(TOP_OPENROAD) flow/sse_top/place.tcl > $(TOP_BUILD)/place.log 2>&1
	@grep -E '^(3_1_global|3_place|scan:|place:)' $(TOP_BUILD)/place.log

# Global route of the placement without repair, to judge its congestion
top-route-probe: $(TOP_BUILD)/3_place.odb
	$(TOP_OPENROAD) flow/sse_top/route_probe.tcl > $(TOP_BUILD)/route_probe.log 2>&1
	@grep -E '^(3_place_grt|Total)' $(TOP_BUILD)/route_probe.log

# Cells by area and nets across the spine's cuts: make top-spine-report STAGE=3_place
STAGE ?= 3_place
top-spine-report: $(TOP_BUILD)/$(STAGE).odb
	$(TOP_ENV) REPORT_STAGE=$(STAGE) taskset -c $(TOP_CORES) openroad -no_init -exit flow/sse_top/spine_report.tcl \
	    | grep '^spine:' | tee $(TOP_BUILD)/reports/$(STAGE).spine.rpt

# Timing of a saved stage on other slice views: make top-retime STAGE=3_place SLICE_VIEWS=...
top-retime: $(TOP_BUILD)/$(STAGE).odb
	$(TOP_ENV) RETIME_STAGE=$(STAGE) taskset -c $(TOP_CORES) openroad -no_init -exit flow/sse_top/retime.tcl \
	    | grep -E '^$(STAGE)_views'

# ------------------------------------------------------------ clock and route
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb flow/sse_top/clock.tcl
	$(TOP_OPENROAD) flow/sse_top/clock.tcl > $(TOP_BUILD)/cts.log 2>&1
	@grep -E '^4_cts' $(TOP_BUILD)/cts.log

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_cts.odb flow/sse_top/global_route.tcl flow/sse_top/edge_fix.tcl
	$(TOP_OPENROAD) flow/sse_top/global_route.tcl > $(TOP_BUILD)/grt.log 2>&1
	@grep -E '^(5_1_grt|Total)' $(TOP_BUILD)/grt.log

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_1_grt.odb flow/sse_top/route.tcl flow/sse_top/electrical.tcl flow/sse_top/edge_fix.tcl
	$(TOP_OPENROAD) flow/sse_top/route.tcl > $(TOP_BUILD)/route.log 2>&1
	@grep -E '^5_route' $(TOP_BUILD)/route.log

# Repair on the routed database, in rounds, each on the parasitics of the
# database before it. A round whose detailed route stopped on a pin without
# access is run again with FLOW_ECO_RESUME=1. Each round also lays again the
# nets that the detailed route before it left with a violation.
TOP_ECO_INPUTS = flow/sse_top/eco.tcl flow/sse_top/port_buffers.tcl flow/sse_top/electrical.tcl flow/sse_top/edge_fix.tcl

# A round whose detailed route stops on pins without an access point
# (DRT-1231) writes them to <round>_access.txt and is run again, up to three
# times, from its saved placement with those pins' wires taken up; the
# stopped session's log is kept as <round>_tryN.log.
# $(call top_eco,ROUND,ENVIRONMENT)
define top_eco
rm -f $(TOP_BUILD)/$(1)_access.txt $(TOP_BUILD)/$(1)_try*.log
$(2) $(TOP_OPENROAD) flow/sse_top/eco.tcl > $(TOP_BUILD)/$(1).log 2>&1 || \
for attempt in 1 2 3; do \
    test -s $(TOP_BUILD)/$(1)_access.txt || { tail -5 $(TOP_BUILD)/$(1).log; exit 1; }; \
    mv $(TOP_BUILD)/$(1).log $(TOP_BUILD)/$(1)_try$$attempt.log; \
    echo "$(1): detailed route stopped on pins without access, resumed ($$attempt)"; \
    $(2) FLOW_ECO_RESUME=1 $(TOP_OPENROAD) flow/sse_top/eco.tcl > $(TOP_BUILD)/$(1).log 2>&1 && break; \
    test $$attempt -lt 3 || { tail -5 $(TOP_BUILD)/$(1).log; exit 1; }; \
done
@grep -E '^$(1)|^eco:' $(TOP_BUILD)/$(1).log
endef

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_route.odb $(TOP_ECO_INPUTS)
	$(call top_eco,5_3_eco,FLOW_ECO_IN=5_route FLOW_ECO_OUT=5_3_eco FLOW_ECO_DRC=$(TOP_BUILD)/reports/5_route_drc.rpt)

$(TOP_BUILD)/5_4_eco.odb: $(TOP_BUILD)/5_3_eco.odb $(TOP_ECO_INPUTS)
	$(call top_eco,5_4_eco,FLOW_ECO_IN=5_3_eco FLOW_ECO_OUT=5_4_eco FLOW_ECO_DRC=$(TOP_BUILD)/reports/5_3_eco_drc.rpt)

# A database routed on the grid before grid.tcl's (run top_16) gets the
# current grid by a patch that may change only M8, M9 and the spine's edge
# jumpers: make top-final TOP_ECO_LAST=5_5_grid
$(TOP_BUILD)/5_5_grid.odb: $(TOP_BUILD)/5_4_eco.odb flow/sse_top/grid_patch.tcl flow/sse_top/grid.tcl flow/sse_top/setup.tcl
	FLOW_PATCH_IN=5_4_eco FLOW_PATCH_OUT=5_5_grid $(TOP_OPENROAD) flow/sse_top/grid_patch.tcl > $(TOP_BUILD)/5_5_grid.log 2>&1
	@grep -E '^(grid|power)' $(TOP_BUILD)/5_5_grid.log

# A third round, which also lays again the nets that the second round's
# detailed route left with a violation. A build from scratch has the current
# grid from its power stage, and the patch would find its edge-rail jumpers
# (254, laid before routing) missing from pdngen's grid and stop, so the
# round takes 5_4_eco; a database routed on an older grid takes the patched
# one: make top-final TOP_ROUND3_IN=5_5_grid
TOP_ROUND3_IN ?= 5_4_eco
$(TOP_BUILD)/5_6_eco.odb: $(TOP_BUILD)/$(TOP_ROUND3_IN).odb $(TOP_ECO_INPUTS)
	$(call top_eco,5_6_eco,FLOW_ECO_IN=$(TOP_ROUND3_IN) FLOW_ECO_OUT=5_6_eco FLOW_ECO_SPEF=$(TOP_BUILD)/5_4_eco.spef FLOW_ECO_DRC=$(TOP_BUILD)/reports/5_4_eco_drc.rpt)

# A fourth round with the clock tree frozen (FLOW_ECO_DATA_ONLY=1): setup and
# hold repair on data paths, on the third round's routed parasitics, which
# hold every clock edit of the rounds before. (Run 15: the second round's
# repair timed its own split leaves and skew stages on wire-load estimates,
# saw hold met, and the routed database read -57.5 ps at FF.)
$(TOP_BUILD)/5_7_eco.odb: $(TOP_BUILD)/5_6_eco.odb $(TOP_ECO_INPUTS)
	$(call top_eco,5_7_eco,FLOW_ECO_IN=5_6_eco FLOW_ECO_OUT=5_7_eco FLOW_ECO_DATA_ONLY=1 FLOW_ECO_DRC=$(TOP_BUILD)/reports/5_6_eco_drc.rpt)

# A fifth round, also with the clock tree frozen, takes the skew stages off
# the registers on port paths whose clock stands more than 45 ps after the
# mean arrival (FLOW_ECO_UNSKEW=1), and repairs setup and hold again on the
# fourth round's routed parasitics. (Run 15's sign-off found 20 of the 203
# port registers of core_clk beyond its port skew limit, 5% of the period,
# behind stages that the rounds' useful skew had put there.)
$(TOP_BUILD)/5_8_eco.odb: $(TOP_BUILD)/5_7_eco.odb $(TOP_ECO_INPUTS)
	$(call top_eco,5_8_eco,FLOW_ECO_IN=5_7_eco FLOW_ECO_OUT=5_8_eco FLOW_ECO_DATA_ONLY=1 FLOW_ECO_UNSKEW=1 FLOW_ECO_DRC=$(TOP_BUILD)/reports/5_7_eco_drc.rpt)

# A round that repairs nothing and only lays again the nets that the fifth
# round's detailed route left with a violation, with the slice-edge strips
# at those markers closed before global routing
$(TOP_BUILD)/5_9_eco.odb: $(TOP_BUILD)/5_8_eco.odb $(TOP_ECO_INPUTS)
	$(call top_eco,5_9_eco,FLOW_ECO_IN=5_8_eco FLOW_ECO_OUT=5_9_eco FLOW_ECO_ROUTE_ONLY=1 FLOW_ECO_DRC=$(TOP_BUILD)/reports/5_8_eco_drc.rpt)

# The last router shorts against a slice's blockage, fixed on the routed
# database of the last round by moving their M7 runs off it (edge_vias.tcl):
# make top-final TOP_ECO_LAST=5_9_vias
TOP_VIAS_IN ?= 5_8_eco
$(TOP_BUILD)/5_9_vias.odb: $(TOP_BUILD)/$(TOP_VIAS_IN).odb flow/sse_top/edge_vias.tcl
	for step in move check; do \
	    FLOW_FIX_STEP=$$step FLOW_FIX_IN=$(TOP_VIAS_IN) FLOW_FIX_OUT=5_9_vias FLOW_FIX_DRC=$(TOP_BUILD)/reports/$(TOP_VIAS_IN)_drc.rpt \
	        $(TOP_OPENROAD) flow/sse_top/edge_vias.tcl > $(TOP_BUILD)/5_9_vias_$$step.log 2>&1 || exit 1; \
	done; cat $(TOP_BUILD)/5_9_vias_move.log $(TOP_BUILD)/5_9_vias_check.log > $(TOP_BUILD)/5_9_vias.log
	@grep -E '^5_9_vias|^edge_vias:' $(TOP_BUILD)/5_9_vias.log

TOP_ECO_LAST ?= 5_9_vias
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/$(TOP_ECO_LAST).odb flow/sse_top/finish.tcl flow/sse_top/port_nets.tcl
	FLOW_FINAL_IN=$(TOP_ECO_LAST) $(TOP_OPENROAD) flow/sse_top/finish.tcl > $(TOP_BUILD)/finish.log 2>&1
	@grep -E '^6_final' $(TOP_BUILD)/finish.log

TOP_KIT  = $(FLOW_HOME)/platforms/asap7
TOP_LEFS = $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(SLICE_VIEWS)/sse_slice.lef
TOP_GDS  = $(foreach vt,L R SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) build/sse_slice/6_final.gds

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb build/sse_slice/6_final.gds
	klayout -zz -r flow/lib/gds.py -rd def=$(TOP_BUILD)/6_final.def -rd map=$(TOP_KIT)/KLayout/asap7.lyt -rd out=$@ \
	    -rd top=sse_top -rd lefs="$(TOP_LEFS)" -rd gds_files="$(TOP_GDS)" > $(TOP_BUILD)/gds.log 2>&1

# --------------------------------------------------------------------- checks
top-early: $(TOP_BUILD)/1_synth.v
	signoff run signoff/sse_top.toml -j $(TOP_THREADS) --early $< --out build/flowTop/early

# Layout picture of a stage: make top-image-3_place
top-image-%: $(TOP_BUILD)/%.odb
	echo 'read_db $<; write_def $(TOP_BUILD)/$*.def' > $(TOP_BUILD)/def.tcl
	openroad -no_init -exit $(TOP_BUILD)/def.tcl > $(TOP_BUILD)/def.log 2>&1
	klayout -zz -r flow/lib/picture.py -rd def=$(TOP_BUILD)/$*.def -rd lefs="$(TOP_LEFS)" \
	    -rd png=$(abspath $(TOP_BUILD))/images/$*.png -rd width=1400 -rd height=780

top-synth:     $(TOP_BUILD)/1_synth.v
top-scan:      $(TOP_BUILD)/1_scan.odb
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place:     $(TOP_BUILD)/3_place.odb
top-cts:       $(TOP_BUILD)/4_cts.odb
top-grt:       $(TOP_BUILD)/5_1_grt.odb
top-route:     $(TOP_BUILD)/5_route.odb
top-eco:       $(TOP_BUILD)/$(TOP_ECO_LAST).odb
top-final:     $(TOP_BUILD)/6_final.odb
top-gds:       $(TOP_BUILD)/6_final.gds

.PHONY: top-synth top-scan top-floorplan top-place top-route-probe top-spine-report top-retime top-cts top-grt top-route top-eco top-final top-gds top-early
