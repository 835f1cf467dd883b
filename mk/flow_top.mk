# =============================================================================
# flow_top.mk : sse_top implementation stages
# =============================================================================

TOP_BUILD    ?= build/sse_top
TOP_THREADS  ?= 6
TOP_CORES    ?= 0-5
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

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_1_floorplan.odb flow/sse_top/power.tcl
	$(TOP_OPENROAD) flow/sse_top/power.tcl > $(TOP_BUILD)/power.log 2>&1

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_floorplan.odb flow/sse_top/place.tcl flow/sse_top/scan_stitch.tcl constraints/sse_top.func.sdc
	$(TOP_OPENROAD) flow/sse_top/place.tcl > $(TOP_BUILD)/place.log 2>&1
	@grep -E '^(3_1_global|3_place|scan:|place:)' $(TOP_BUILD)/place.log

# --------------------------------------------------------------------- checks
top-early: $(TOP_BUILD)/1_synth.v
	signoff run signoff/sse_top.toml -j $(TOP_THREADS) --early $< --out build/flowTop/early

top-image-%: $(TOP_BUILD)/%.odb
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=$* IMAGE_LAYERS="M1 M2 M5 M6 M7 M8 M9" \
	    $(TOP_ENV) openroad -no_init -gui flow/sse_top/image.tcl > $(TOP_BUILD)/image_$*.log 2>&1

top-synth:     $(TOP_BUILD)/1_synth.v
top-scan:      $(TOP_BUILD)/1_scan.odb
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place:     $(TOP_BUILD)/3_place.odb

.PHONY: top-synth top-scan top-floorplan top-place top-early
