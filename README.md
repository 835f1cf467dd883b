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

![Top after placement (run top_12)](runs/top_12_placement.png)

The slice is signed off (SIGNOFF PASS, 29 checks, run 15) on a layout that
make rebuilt from the frozen RTL into an empty build folder
(runs/15_make_signoff.rst). In the same run make rebuilt the top on that
slice's views to GDS (four routed ECO rounds and the routed-database fix
stage), and its complete sign-off run (--record) ended SIGNOFF FAIL with
28 checks passed and one failed: clocks, where 20 of the 203 port
registers of core_clk stand more than 5% of the period from the mean
clock arrival in mode func (u_queue.fill[1] 208.9 ps after it at SS),
moved there by the routed ECO's useful skew. Slack, drc, lvs, routing,
IR, power and every netlist, bench, coverage and mutant check passed.
The miss is listed in signoff/pending (see Open items).

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 983.04 MHz (1.01725 ns) | slice +1.36 ps at sign-off (SS, 5% OCV, 30 ps uncertainty, extracted; run 15); top +2.6 ps in func and +3.5 ps in scan at sign-off (SS, run 15); flat across both levels -8.0 ps (SS, scan_out[16] in func against the flat mean arrival; run 15) | runs/15_make_signoff.rst |
| Request-grant-advance loop | one cycle, room for two more gate levels | +108.8 ps before and +363.2 ps after restructuring, at placement; +216.6 ps after global route; revision B trial +192.6 ps at placement | runs/loop_restructuring.rst, runs/08_restructured_loop.rst |
| Hold | >= 0 at SS and FF | slice +4.90 ps at sign-off (FF, run 15); top +1.5 ps (FF), +5.3 ps (SS) at sign-off in both modes (run 15); flat +4.9 ps (FF), +5.3 ps (SS) | runs/15_make_signoff.rst |
| Power | recorded | slice 68.0 mW (TT, workload, run 15); top 550.4 mW with the slices at 68.03 mW each (TT, workload, run 15) | runs/15_make_signoff.rst |
| Throughput, `bench_max_lag_samples` | <= 16 | 5 (slice and top workload) | `signoff --only bench` on both levels |
| `bench_grant_pct` | recorded | 99.68 | same |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 27 and 19, top 28 and 18 | `signoff --only mutants` on both levels |
| Coverage | 90% of lines and branches | passes at both levels | `signoff --only coverage` on both levels |
| Slice cells | planned 27,000, ceiling 54,000 | 60,055 at E = 6 (over the ceiling) | runs/15_make_signoff.rst (`make check-cells`) |
| Top own cells | planned 17,000, ceiling 34,000 | 26,351 (run 15) | `make check-cells` on the top's synthesis |
| Slice utilization | 52% | 52.7% (placed cells and macros over the core, sign-off's figure, run 15) | runs/15_make_signoff.rst |
| Slice outline | portrait 1:1.2 | die 156.38 x 187.11 um, core 154.22 x 184.95 um (28,523.7 um2) | runs/02_synthesis_six_engines.rst, runs/15_make_signoff.rst |
| Top outline | two rows of four slices, 12 um channels, 45 x 45 um PLL keep-out | die 715.4 x 394.7 um, channels 11.66 um, spine 11.88 um, keep-out clear (make check-floorplan-top on run 15's 6_final) | runs/top_03_placement.rst, runs/15_make_signoff.rst |
| Static IR drop | slice 0.4%, top 2.1% | slice 0.33% (worse rail, run 15; run 11: 0.30% VDD, 0.24% VSS); top 1.68% (VDD) and 1.87% (VSS) with the bumps modelled (run 15), so 2.20% in all against 2.5% | runs/11_grid.rst, runs/15_make_signoff.rst |
| SLVT share | <= 28% of cells | 0% after synthesis; top 6_final 1 SLVT cell of 36,406 (0.0%, run 15) | `make check-slvt` |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 29 checks passed (run 15, rebuilt by make); top: SIGNOFF FAIL, 28 checks passed, clocks failed on port skew in mode func (run 15, complete, with --record) | runs/15_make_signoff.rst |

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
| `make -j2 signoff` | Both levels from the RTL to GDS, their sign-off runs and the project's checks (the slice's sign-off beside the top's build) |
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

The design is not signed off. What is open stands in `signoff/pending` with
its figure:

- The slice that stands signed off is run 15's, which make rebuilt from the
  frozen RTL into an empty build folder. Run 11's layout, signed off
  before, came from the RTL before run 12, and a rebuild by make did not
  reproduce it; run 14's rebuild failed sign-off on one clock pin (61.2 ps
  at TT against 60), which flow/lib/eco.tcl's leaf split now mends.
- The top is not signed off. Its sign-off run of run 15 (complete, with
  --record, 80 minutes on thirteen jobs) failed one check, clocks: in
  mode func, 20 of the 203 port registers of core_clk stand more than 5%
  of the period (50.9 ps) from the mean clock arrival at SS, 12 at TT and
  8 at FF; the worst is u_queue.fill[1], 208.9 ps after the mean at SS.
  The routed ECO's useful skew put clock buffers before them (the
  cand_ready paths into u_queue.fill and others), since its own test of a
  port register sees only a port or a port buffer on the register's own
  nets, while sign-off counts every register on a port path. The next
  step is to take that test from the timing graph (registers reached from
  an input port or reaching an output port) and to give the cand_ready
  paths their setup by other means than clock delay: with the stages off
  those 20 registers (an experiment round, FLOW_ECO_UNSKEW=1) the path
  into u_queue.fill[4] reads -45.7 ps, and that round's setup repair
  stopped on RSZ-0074 (runs/15_make_signoff.rst, section 11). Every other check
  passed, among them slack (setup +2.6 ps at SS, hold +1.5 ps at FF),
  drc, lvs, routing, IR and power.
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
  it again, and no later round left a marker.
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
  outputs of both levels of run 15) fails at SS: setup -8.0 ps on a
  slice's scan_out through the top to scan_out[16] (and -6.6 ps to
  scan_out[28]) in mode func, where the flat mean clock arrival over the
  top's and the slices' registers lies later than the top's own; hold +5.3
  ps. FF passes (setup +153.6 ps, hold +4.9 ps). Clock skew between top
  and slice registers is 359.4 ps at SS. Every loaded net is annotated;
  2,810 drivers without a load are not counted.
- The scan shift simulation (scripts/check_scan_shift.py) passes on the
  slice's final netlist (4 chains of 2,406 flops) and on run 15's top with
  the slice netlists (36 chains, 83,932 flops, 2,470 shift cycles, 25
  minutes). Its first run on that top failed chain 33, which shifted as
  2,071 of its 2,072 flops, since the kit's models have no delay; the
  simulated flops' outputs now change 10 ps after the edge.
- The slice is 60,055 cells against 27,000 planned (above the ceiling of
  54,000) at the smallest engine count allowed, and the top's own logic is
  26,351 cells against 17,000 (run 15, make check-cells).
- The top bench takes about 52 s for its four runs alone, over the 40 s aim.
- Mutants that change only the grant or normalizer order survive the benches
  of both levels, because those orders show at the ports only as timing. The
  loop unit bench (`python3 tests/run_loop_tb.py`) catches them.
- `make signoff`'s chain has now run from an empty build folder to both
  sign-off runs (run 15), target by target over two sessions: the slice to
  SIGNOFF PASS, the top to GDS and a complete sign-off run. The top's part
  needed changes on the way, each in the make rules or flow files that a
  new build runs: a routed round resumes by itself when its detailed route
  stops on a pin without access (DRT-1231); the fourth round freezes the
  clock tree; the fix stage reads the SDC after the parasitics and may give
  a path's cells a faster flavour. Stages already built were kept where a
  change leaves what they do unchanged (commits 05596a2 to d2b04d1, listed
  in runs/15_make_signoff.rst).
- Three mutants of the top's sign-off survived the benches. The scheduler's
  (rank, stuck enable for the winner's own place) is now caught: in the
  scheduler case sources 0 and 13 sit out the last occasion, where source
  15 must lose to source 1. The other two (last_held in the address
  generator, bit 1 of next_write in the loop block) change the slice's
  behaviour only when its dispatch runs hundreds of words behind the
  writer, which the top's sample rate never makes (at most 257 words in
  its four runs); the slice bench's burst and stale runs reach that case.
  This rests on simulation probes and the loop model, not on a proof, and
  the new case passed bench, coverage and mutants in the sign-off run of top_18.
  Run 15's top sign-off drew the same two survivors (28 of 30 caught, one
  reset mutant set aside by the tool; control 20 of 20).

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
skew, so this path is the first candidate for an RTL change, with that
report as its reason; it was not changed in this run. The combiner's sums, which missed by
up to 44.6 ps on register-tree skew, met the period in top_17 once their
capture registers were clocked later by the routed ECO.
