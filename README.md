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
(runs/15_make_signoff.rst). The top's last layout, run top_18 (five routed
ECO rounds and one routed-database fix stage, runs/top_18_eco_round.rst),
passed every check of its sign-off run top_t18 that reported (slack in
both modes at SS, TT and FF, routing, clocks, electrical, IR, LVS, power
and every netlist, bench, coverage and mutant check), but the machine that
held it was replaced before drc, goals, levels, faults and record reported,
and its databases went with it. The top therefore has no verdict, and run
15 is building it again on the new slice's views (see Open items).

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 983.04 MHz (1.01725 ns) | slice +1.36 ps at sign-off (SS, 5% OCV, 30 ps uncertainty, extracted; run 15); top +1.2 ps at sign-off in func and scan (SS); flat across both levels +1.2 ps (SS) | runs/15_make_signoff.rst, runs/top_18_eco_round.rst |
| Request-grant-advance loop | one cycle, room for two more gate levels | +108.8 ps before and +363.2 ps after restructuring, at placement; +216.6 ps after global route; revision B trial +192.6 ps at placement | runs/loop_restructuring.rst, runs/08_restructured_loop.rst |
| Hold | >= 0 at SS and FF | slice +4.90 ps at sign-off (FF, run 15); top +5.0 ps (FF), +20.7 ps (SS) at sign-off in both modes; flat +1.9 ps (FF), +9.6 ps (SS) | runs/11_grid.rst, runs/top_18_eco_round.rst |
| Power | recorded | slice 68.0 mW (TT, workload, run 15); top 551 mW with the slices at 68.23 mW each (TT, workload, run top_t18) | runs/11_grid.rst, runs/top_18_eco_round.rst |
| Throughput, `bench_max_lag_samples` | <= 16 | 5 (slice and top workload) | `signoff --only bench` on both levels |
| `bench_grant_pct` | recorded | 99.68 | same |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 27 and 19, top 28 and 18 | `signoff --only mutants` on both levels |
| Coverage | 90% of lines and branches | passes at both levels | `signoff --only coverage` on both levels |
| Slice cells | planned 27,000, ceiling 54,000 | 60,055 at E = 6 (over the ceiling) | runs/15_make_signoff.rst (`make check-cells`) |
| Top own cells | planned 17,000, ceiling 34,000 | 26,351 (run 15) | `make check-cells` on the top's synthesis |
| Slice utilization | 52% | 52.7% (placed cells and macros over the core, sign-off's figure, run 15) | runs/15_make_signoff.rst |
| Slice outline | portrait 1:1.2 | die 156.38 x 187.11 um, core 154.22 x 184.95 um (28,523.7 um2) | runs/02_synthesis_six_engines.rst, runs/15_make_signoff.rst |
| Top outline | two rows of four slices, 12 um channels, 45 x 45 um PLL keep-out | die 715.4 x 394.7 um, channels 11.66 um, spine 11.88 um, keep-out clear | runs/top_03_placement.rst |
| Static IR drop | slice 0.4%, top 2.1% | slice 0.33% (worse rail, run 15; run 11: 0.30% VDD, 0.24% VSS); top 1.75% (VDD) and 1.88% (VSS) with the bumps modelled (run top_t18), so 2.18% in all against 2.5% | runs/11_grid.rst, runs/top_18_eco_round.rst |
| SLVT share | <= 28% of cells | 0% after synthesis | `make check-slvt` |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 29 checks passed (run 15, rebuilt by make); top (top_18, run top_t18 with --record): every check that reported passed (slack, routing, clocks, electrical, ir, lvs, power, netlist and bench checks); drc, goals, levels, faults and record never reported, since the machine was replaced, so no verdict | runs/12_register_correspondence.rst, runs/top_18_eco_round.rst |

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
- The top has no verdict. Its sign-off run top_t18 on run top_18
  (runs/top_18_eco_round.rst), started with --record on eleven jobs, had
  passed 30 checks when the previous session ended, among them slack
  (every mode and corner: setup +1.2 ps at SS, hold +5.0 ps at FF),
  routing (no short and no marker; the two M6 shorts of net2072 against
  slice a2_r1 were mended by flow/sse_top/edge_vias.tcl), clocks,
  electrical, ir, lvs and power. Its drc had run 403 of its 576 windows,
  and goals, levels, faults and record had not reported. The machine was
  then replaced and the build folder with it, so top_t18 never ended and
  its row was never written. Run 15 builds the top again on the views of
  run 15's slice: through detailed route it reads -94.3 ps setup and
  -35.7 ps hold with one M6 short against slice a2_r1 (top_16 read
  -77.4 ps and -32.4 ps there, before the routed rounds that closed it).
  Its first routed round was running when this was written
  (runs/15_make_signoff.rst, section 7), and its sign-off run is still
  to come.
- The router still makes the shorts that edge_vias.tcl mends: every routed
  round since top_16 left one or two on M6, where a top net drops from M7
  over a slice onto M6 at the edge of the slice's blockage, each time at a
  new place, also with that stretch closed to the router before global
  routing. The cause in the router is not found.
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
- Flat timing (scripts/flat_timing.tcl, make flat-timing
  FLAT_OUT_TOP=build/signoff/top_t18, on the sign-off outputs of the slice
  and of top_t18) passes at both corners: SS setup +1.2 ps, hold +9.6 ps;
  FF setup +172.9 ps, hold +1.9 ps. Clock skew between top and slice
  registers is 225.9 ps at SS and 159.3 ps at FF. Every loaded net is
  annotated; 2,634 drivers without a load are not counted. The target now
  runs every corner and fails after the last if any failed.
- The scan shift simulation (scripts/check_scan_shift.py) passes on the
  slice's final netlist (4 chains of 2,406 flops) and on top_18 with the
  slice netlists (36 chains, 83,932 flops, 2,470 shift cycles, 46 minutes).
- The slice is 60,055 cells against 27,000 planned (above the ceiling of
  54,000) at the smallest engine count allowed, and the top's own logic is
  26,351 cells against 17,000 (run 15, make check-cells).
- The top bench takes about 52 s for its four runs alone, over the 40 s aim.
- Mutants that change only the grant or normalizer order survive the benches
  of both levels, because those orders show at the ports only as timing. The
  loop unit bench (`python3 tests/run_loop_tb.py`) catches them.
- `make signoff` has not yet run to its end in one piece. In run 15 its
  chain, run target by target into an empty build folder, rebuilt the
  slice to SIGNOFF PASS (stages through the detailed route equal to run
  14's, figure for figure, at six threads); the top's part is the one
  described above. Run 14 (runs/14_clean_rebuild.rst) had rebuilt the
  slice to a sign-off that failed on one clock pin. The chain that make
  runs for the top ends with five routed rounds and edge_vias.tcl
  (TOP_ECO_LAST = 5_9_vias); the rounds, the grid patch (5_5_grid) and
  edge_vias.tcl were written on top_16 to top_18 and have not yet run on
  a top built from scratch in one chain.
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
reference as sign-off reads it. The combiner's sums, which missed by
up to 44.6 ps on register-tree skew, met the period in top_17 once their
capture registers were clocked later by the routed ECO.
