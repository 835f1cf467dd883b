# Guanaco-SSE

Guanaco-SSE is the dual-raster SSB search engine of a small-cell
synchronization chip. It searches for the NR primary synchronization signal of
neighbour cells inside SMTC windows, on four receive antennas and on two
frequency rasters, so that the small cell can take its timing over the air.
The top `sse_top` holds eight hardened slices `sse_slice` (one per antenna and
raster, each with eight 256 x 64 SRAM banks and six correlator engines), the
SMTC window scheduler for 16 sources, the four-antenna peak combiner with its
top-8 sort and the APB register file. The kit is ASAP7 and the core clock is
983.04 MHz.

![Top after its final stage (run 16)](runs/16_top_6_final.png)

Both levels are signed off. The slice passed sign-off (SIGNOFF PASS, 29
checks, run 15) on a layout that make rebuilt from the frozen RTL into an
empty build folder (runs/15_make_signoff.rst). The top, built by make on
that slice's views, passed sign-off (SIGNOFF PASS, 29 checks, run 16,
complete, with --record) after a fifth routed round that takes the skew
stages off the registers on port paths (runs/16_port_skew_round.rst). Run
15's top had failed one check, port skew in mode func, on those stages.
Flat timing across both levels, the scan shift simulation and the
floorplan and SLVT checks pass on run 16's top. `make -j2 signoff` on a
clean clone rebuilt both levels byte for byte, passed sign-off at both and
ran the project's checks, which passed (run 17,
runs/17_clean_make_signoff.rst). Revision B, the arbiter ECO, passes
sign-off at the slice and at the top, and the project's checks pass on it
(runs/revb_01_netlist_eco.rst). What stays open is listed under Open
items and in signoff/pending.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 983.04 MHz (1.01725 ns) | slice +1.36 ps at sign-off (SS, 5% OCV, 30 ps uncertainty, extracted; run 15); top +2.6 ps in func and +3.5 ps in scan at sign-off (SS, run 16); flat across both levels +2.6 ps at SS and +161.5 ps at FF (run 16 top with run 15 slice) | runs/15_make_signoff.rst, runs/16_port_skew_round.rst |
| Request-grant-advance loop | one cycle, room for two more gate levels | +108.8 ps before and +363.2 ps after restructuring, at placement; +216.6 ps after global route; revision B trial +192.6 ps at placement | runs/loop_restructuring.rst, runs/08_restructured_loop.rst |
| Hold | >= 0 at SS and FF | slice +4.90 ps at sign-off (FF, run 15); top +5.0 ps (FF), +5.3 ps (SS) at sign-off in both modes (run 16); flat +5.0 ps (FF), +5.3 ps (SS) (run 16) | runs/15_make_signoff.rst, runs/16_port_skew_round.rst |
| Port register skew | within 5% of the period (50.9 ps) of the mean arrival | top 42.3 ps (SS), 42.7 ps (TT), 45.0 ps (FF), 0 of 203 port registers over in mode func (run 16; run 15: 208.9 ps) | runs/16_port_skew_round.rst |
| Clock across levels | top's trunk balanced against the slices' insertion delay | SS: top registers 514.7 to 767.0 ps, slice registers 514.3 to 695.7 ps, 252.8 ps between the extremes; FF: 168.8 ps (run 16, make flat-timing) | runs/16_port_skew_round.rst |
| Power | recorded | slice 68.0 mW (TT, workload, run 15); top 550.3 mW with the slices at 68.03 mW each (TT, workload, run 16) | runs/15_make_signoff.rst, runs/16_port_skew_round.rst |
| Throughput, `bench_max_lag_samples` | <= 16 | 5 (slice and top workload) | `signoff --only bench` on both levels |
| `bench_grant_pct` | recorded | 99.68 | same |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 27 and 19, top 28 and 18 | `signoff --only mutants` on both levels |
| Coverage | 90% of lines and branches | passes at both levels | `signoff --only coverage` on both levels |
| Slice cells | planned 27,000, ceiling 54,000 | 60,055 at E = 6 (over the ceiling) | runs/15_make_signoff.rst (`make check-cells`) |
| Top own cells | planned 17,000, ceiling 34,000 | 26,351 (run 15) | `make check-cells` on the top's synthesis |
| Slice utilization | 52% | 52.7% (placed cells and macros over the core, sign-off's figure, run 15) | runs/15_make_signoff.rst |
| Slice outline | portrait 1:1.2 | die 156.38 x 187.11 um, core 154.22 x 184.95 um (28,523.7 um2) | runs/02_synthesis_six_engines.rst, runs/15_make_signoff.rst |
| Top outline | two rows of four slices, 12 um channels, 45 x 45 um PLL keep-out | die 715.4 x 394.7 um, channels 11.66 um, spine 11.88 um, keep-out clear (make check-floorplan-top on run 15's and run 16's 6_final) | runs/top_03_placement.rst, runs/15_make_signoff.rst |
| Static IR drop | slice 0.4%, top 2.1% | slice 0.33% (worse rail, run 15; run 11: 0.30% VDD, 0.24% VSS); top 1.68% (VDD) and 1.87% (VSS) with the bumps modelled (run 16; the same in run 15), so 2.20% in all against 2.5% | runs/11_grid.rst, runs/16_port_skew_round.rst |
| SLVT share | <= 28% of cells | 0% after synthesis; top 6_final 9 SLVT cells of 36,362 (0.0%, run 16) | `make check-slvt` |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 29 checks passed (run 15); top: SIGNOFF PASS, 29 checks passed (run 16 with --record; run 15 failed port skew in mode func); `make -j2 signoff` on a clean clone repeated both byte for byte, SIGNOFF PASS at both levels (slice 29, top 30 checks with the record check against run 16) and every project check passing (run 17) | runs/15_make_signoff.rst, runs/16_port_skew_round.rst, runs/17_clean_make_signoff.rst |
| Revision B ECO | at most 2% of slice cells added or moved; floorplan, pins and clock tree frozen; both revisions signed off at slice and top | 120 cells added, 0 moved (0.19%); slice revision B SIGNOFF PASS (setup +1.39 ps SS, hold +4.87 ps FF, frozen 7 of 7); top revision B SIGNOFF PASS, 30 checks (revision A's layout with revision B's slice; setup +2.6 ps SS, hold +5.0 ps FF, IR 1.875%, frozen 16 of 16); flat timing SS +2.6/+5.3 ps, FF +163.5/+4.9 ps | runs/revb_01_netlist_eco.rst |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and Python 3.11 with NumPy, with the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian package
`rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command): model self-tests, loop traces, benches and mutants of both levels, reset simulation, the slice through global placement with its floorplan and scan targets, and early sign-off of both levels |
| `make model` | Murphi model check of the bank protocol (outside CI) |
| `make place` | Slice through synthesis, scan, floorplan, power grid and placement |
| `make top-place` | Top through the same stages on the slice views |
| `make checks` | The project's own checks on the built databases |
| `make -j2 signoff` | Both levels from the RTL to GDS, their sign-off runs and the project's checks (the slice's sign-off beside the top's build), then revision B and its sign-off runs and checks |
| `make revb`, `make checks-revb` | Revision B of the slice and the top, and the project's checks on them |
| `signoff run signoff/sse_slice.toml` | Sign-off of the slice (and `sse_top.toml` for the top) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model and case generators |
| `tb/`, `tests/` | Testbenches, loop unit bench, generated cases in `tests/cases/` |
| `murphi/` | Bank protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and per-block setup, floorplan, clock and ECO files |
| `scripts/` | Own checks and CI |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `runs/` | Run table and run records |

## Open items

Both levels pass sign-off (slice run 15, top run 16). What is open below
is not a sign-off failure; the targets that the specification sets and
sign-off does not judge, and are missed, stand in `signoff/pending` with
their figures:

- The slice that stands signed off is run 15's, which make rebuilt from the
  frozen RTL into an empty build folder. Run 11's layout, signed off
  before, came from the RTL before run 12, and a rebuild by make did not
  reproduce it; run 14's rebuild failed sign-off on one clock pin (61.2 ps
  at TT against 60), which flow/lib/eco.tcl's leaf split now mends.
- The top's port skew is met by taking skew stages off again: the first
  three routed rounds' useful skew still puts stages before registers on
  port paths, since its own test of a port register sees only a port or a
  port buffer on the register's own nets, and the fifth round
  (FLOW_ECO_UNSKEW=1) takes them off until each register's clock is
  within 45 ps of the mean (run 16: 47 stages off 20 registers; sign-off
  then read 45.0 ps at worst against 50.9). Taking the useful-skew test
  from the timing graph would save the round; it changes the first rounds
  and has not been run.
- In the fifth round setup is not repaired: setup repair stopped on
  RSZ-0074 (a cand_ready net whose tree the incremental global route could
  not give), with and without its buffering moves. The round's three setup
  misses (u_queue.fill[4] -14.2 ps at worst) were mended in the fix stage
  by four cells in their SLVT flavour (two on the fill[4] path); a larger
  miss there would stay, since the fix stage stops at 20 ps.
- Run 16 kept run 15's first four routed rounds. The edits to eco.tcl
  since change only what a round does with FLOW_ECO_UNSKEW=1, so the four
  rounds' outputs were touched, not rebuilt; a build from empty runs them
  with the current file.
- The routed rounds that edit the clock (leaf splits and skew stages)
  time those edits on wire-load estimates within the round, so each left
  hold misses that only the next round's parasitics showed (run 15: -57.5
  ps and -84.9 ps at FF after rounds 2 and 3). The fourth round now
  freezes the clock tree and repairs data paths only, which closed hold
  to +4.9 ps; the skew stages themselves are still judged on estimates.
- The router's shorts against a slice's blockage have no found cause: every
  routed round of top_16 to top_18 left one or two on M6, where a top net
  drops from M7 over a slice onto M6 at the blockage's edge, and
  edge_vias.tcl mended the last. Run 15's detailed route left one (net724
  against slice a2_r1, at net2072's place in top_18); its first round laid
  it again, and no later round of run 15 or run 16 left a marker.
- The top's grid was rebuilt on the routed database of top_16
  (flow/sse_top/grid_patch.tcl: M8 and M9 at 2 um on a 6.2 um pair pitch,
  bumps closed to 35 um over the bank rows, jumpers for the spine's edge
  rails), which took the static drop from 11.85% and 3.45% (top_15b) to
  1.76% on VDD and 1.88% on VSS; a new run builds the same grid at its
  power stage.
- Its first GDS placed the four mirrored slices 182.8 um below their place
  (KLayout read the slice abstract's relative path from the DEF's folder
  and made the slice an empty dummy). flow/lib/gds.py now takes absolute
  LEF paths and stops on such a dummy; the sign-off run was made on the
  GDS streamed again.
- Flat timing (scripts/flat_timing.tcl, make flat-timing on the sign-off
  outputs of run 16's top and run 15's slice) passes: setup +2.6 ps and
  hold +5.3 ps at SS, setup +161.5 ps and hold +5.0 ps at FF. Run 15's top
  had failed it at SS (-8.0 ps at scan_out[16] in mode func), since the
  flat mean arrival over both levels' registers lies about 13 ps later
  than the top's own; the fix stage now gives each chain output through
  the slices 25 ps in the top's view (scan_out[16] +29.0 ps at sign-off).
  The registers of the two levels span 252.8 ps at SS. Every loaded net
  is annotated; 2,810 drivers without a load are not counted.
- The scan shift simulation (scripts/check_scan_shift.py) passes on the
  slice's final netlist (4 chains of 2,406 flops) and on run 16's top with
  the slice netlists (36 chains, 83,932 flops, 2,470 shift cycles, 23
  minutes). Its first run on run 15's top failed chain 33, which shifted as
  2,071 of its 2,072 flops, since the kit's models have no delay; the
  simulated flops' outputs now change 10 ps after the edge.
- The slice is 60,055 cells against 27,000 planned (above the ceiling of
  54,000) at the smallest engine count allowed, and the top's own logic is
  26,351 cells against 17,000 (run 15, make check-cells).
- The top bench's five runs took 66 s in all (the backlog run 18 s) in
  CI's top step, run on three cores beside other jobs, over the 40 s aim.
  That step, with coverage and mutants, took 19.4 minutes there, and the
  four runs before the backlog run took 39.8 s in run 16's sign-off.
- Mutants that change only the grant or normalizer order survive the benches
  of both levels, because those orders show at the ports only as timing. The
  loop unit bench (`python3 tests/run_loop_tb.py`) catches them.
- `make -j2 signoff` has run as one command on a clean clone (run 17,
  given twice in the same folder, since the chain takes about 9.5 hours
  and is longer than one working session here). Every stage output equals
  that of the runs recorded before (slice run 15, top run 16) byte for
  byte, both levels gave SIGNOFF PASS and the project's checks passed. The
  top's first routed round stops on a pin without access (DRT-1231) and is
  resumed by make's rule, once, in every build so far.
- Revision B's stages were made by the make targets of eco_revb.mk in a
  work folder, not yet by one `make signoff` from a clean checkout; the
  top's revision B GDS was streamed by hand with that recipe's commands.
  Its slew repair swaps three drivers to SLVT instead of a second routed
  round with repair_design, which ran out of memory beside another run.
  The top's revision B is judged on revision A's abstract, which differs
  from revision B's only in SLVT implant obstructions.
- Three mutants of the top's sign-off survived the benches. The scheduler's
  (rank, stuck enable for the winner's own place) is now caught: in the
  scheduler case sources 0 and 13 sit out the last occasion, where source
  15 must lose to source 1. The other two survive in both revisions and
  cannot be reached from the top's ports. Bit 1 of next_write in the loop
  block changes only a dispatch about 2,046 words behind the writer, and
  last_held in the address generator only an engine refused on its last
  word. A window never waits for a context at the top, because the
  scheduler refuses a third window on a raster while two are unreported
  and a slice frees a window's context before the combiner reports that
  window. Every top run now fails on a window-end lag above 16 samples,
  which holds every searched offset within 264 words of the writer, and
  the backlog run holds `cand_ready` low from the start until the writers
  are 320 words past the last held offset, with the FIFO full and
  occasions refused on both rasters. Probes in a build outside the repository saw every dispatch of
  the five runs at most 257 words behind the writer and no refusal on an
  engine's last word, in both revisions, and the same in 24 variants of
  revision A's workload run with the sample spacing fixed between 33 and
  64 cycles or stretched at random. The absence of last-word refusals rests
  on these probes, not on a proof. The slice bench's burst and stale runs
  reach both cases.

## Revision B

Revision B is the one functional ECO of the bank arbiter: an engine that
its bank refused in the two cycles before takes priority over the rotating
pointer. The frozen RTL stays as it is. eco/revb/rtl.patch is applied to a
copy (build/revb/rtl) for synthesis, the benches and equivalence, and
eco/revb/netlist.tcl puts the change into revision A's routed slice: one
urgent register for each engine, the eligible-request gates of each bank,
and the new registers stitched into scan chain 1 on existing clock leaves.
The whole slice is then routed again, and eco/revb/flavor.tcl gives the
three drivers that broke the slew limit their SLVT twins. The top keeps
revision A's layout; its GDS takes revision B's slice. `make revb` builds
both, `make checks-revb` runs the project's checks on them, and `make
signoff` signs off revision B after revision A (signoff/sse_slice_revb.toml
and signoff/sse_top_revb.toml, each with a frozen table against revision
A). Figures are in runs/revb_01_netlist_eco.rst.

## RTL freeze

The RTL is frozen at commit 37a41d1 (`rtl/` and `designs/` as they stand
there). The slice's sign-off (run 15, SIGNOFF PASS) is built from it by
make, as are the top's runs from top_16 on; run 11's layout, signed off
before, came from the RTL before run 12 and was compared with the frozen RTL
by the sign-off's rtl check (16 of 29,535 compare points by random
simulation only). Any later RTL change needs a reason
from a report, a review row or a failing test, named in its commit. The
top's cand_ready path into the queue (12 gates) is left as it is: at the
top's global route of top_16 it missed by 66 ps, in top_17 by 7.6 ps at
sign-off, and in top_18 it meets the period, once its capture registers
were clocked later by the routed ECO and the ECO read the port budgets'
reference as sign-off reads it. In run 15 those later clocks (up to
208.9 ps after the mean arrival on u_queue.fill[1]) broke sign-off's port
skew. Run 16 took those stages off to within the limit and met the
path's setup with two of its cells in SLVT (+8.1 ps into u_queue.fill[4]
in the fix stage), so the RTL stays frozen at 37a41d1 and both levels'
sign-off runs are built from it. The combiner's sums, which missed by
up to 44.6 ps on register-tree skew, met the period in top_17 once their
capture registers were clocked later by the routed ECO.
