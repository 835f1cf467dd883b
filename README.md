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

The slice is signed off (SIGNOFF PASS, 29 checks) on the layout of run 11
and the frozen RTL. The top is not signed off yet. Its latest layout, run
top_17 (top_16's database with four routed ECO rounds in all), has GDS and a
complete sign-off run, top_t17. Hold, clocks, electrical, IR, LVS, power
and every netlist check pass. It misses setup by 7.6 ps on one input path
and keeps 2 router shorts against the slice abstract (see below). Its drc
passes.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 983.04 MHz (1.01725 ns) | slice +2.35 ps at sign-off (SS, 5% OCV, 30 ps uncertainty, extracted); top -7.6 ps at sign-off (func, SS, 1 of 14,349 endpoints, cand_ready into the queue), passes in scan | runs/11_grid.rst, runs/top_17_eco_rounds.rst |
| Request-grant-advance loop | one cycle, room for two more gate levels | +108.8 ps before and +363.2 ps after restructuring, at placement; +216.6 ps after global route; revision B trial +192.6 ps at placement | runs/loop_restructuring.rst, runs/08_restructured_loop.rst |
| Hold | >= 0 at SS and FF | slice +3.88 ps at sign-off (FF); top passes at sign-off in both modes at SS, TT and FF | runs/11_grid.rst, runs/top_17_eco_rounds.rst |
| Power | recorded | slice 68.2 mW; top 551.3 mW, 545.9 mW of it in the slices (TT, workload) | runs/11_grid.rst, runs/top_17_eco_rounds.rst |
| Throughput, `bench_max_lag_samples` | <= 16 | 5 (slice and top workload) | `signoff --only bench` on both levels |
| `bench_grant_pct` | recorded | 99.68 | same |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 27 and 19, top 28 and 18 | `signoff --only mutants` on both levels |
| Coverage | 90% of lines and branches | passes at both levels | `signoff --only coverage` on both levels |
| Slice cells | planned 27,000, ceiling 54,000 | 60,081 at E = 6 (over the ceiling) | runs/08_restructured_loop.rst |
| Top own cells | planned 17,000, ceiling 34,000 | 26,053 | `make check-cells` on the top's synthesis |
| Slice utilization | 52% | 52.9% on the routed database (flow's figure) | runs/11_grid.rst |
| Slice outline | portrait 1:1.2 | die 156.38 x 187.11 um, core 154.22 x 184.95 um | runs/02_synthesis_six_engines.rst |
| Top outline | two rows of four slices, 12 um channels, 45 x 45 um PLL keep-out | die 715.4 x 394.7 um, channels 11.66 um, spine 11.88 um, keep-out clear | runs/top_03_placement.rst |
| Static IR drop | slice 0.4%, top 2.1% | slice 0.30% (VDD) and 0.24% (VSS); top 1.73% (VDD) and 1.88% (VSS) with the bumps modelled, so 2.18% in all against 2.5% | runs/11_grid.rst, runs/top_17_eco_rounds.rst |
| SLVT share | <= 28% of cells | 0% after synthesis | `make check-slvt` |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 29 checks passed; top (top_17, run top_t17, complete): SIGNOFF FAIL, 25 checks passed (drc, lvs, ir, clocks, electrical among them), slack and routing open, record without a row for the top, and clocks and electrical failed only on pending rows that the run made obsolete | runs/12_register_correspondence.rst, runs/top_17_eco_rounds.rst |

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

- The slice is signed off on the layout of run 11, which was synthesised
  from the RTL before run 12 removed two kinds of redundant register and
  the protocol assertions were made to wait for a reset. The rtl check
  proves that netlist equal to the current RTL (16 of 29,535 compare points
  on 64 random runs of 20,000 cycles). A rebuild by make synthesises the
  current RTL into a different netlist, and run 13 showed that netlist
  routed at -14.4 ps setup and -9.8 ps hold before its ECO, so the rebuild
  does not yet reproduce a closed slice.
- The top is not signed off. Its sign-off run top_t17 on run top_17
  (runs/top_17_eco_rounds.rst) is complete: hold in both modes, clocks,
  electrical, static IR, LVS, power, the netlist checks (structure,
  equiv, rtl, gatesim, crossings), bench, coverage and mutants pass. It
  misses:
  - setup by 7.6 ps at SS in func on one endpoint, cand_ready into
    u_queue.fill[4] (12 gates from the port), whose register sits on a
    queue leaf about 83 ps before the register that the port budgets count
    from. The ECO took that reference before it added its useful-skew
    stages, which moved it, so the round did not see this path fail;
  - 2 router shorts on M6 against the slice abstract, in the strip that
    the abstract leaves free about 1 um inside the east edges of slices
    a1_r1 and a2_r1. Laid again in two rounds, the second with that strip
    closed on M6, they came back at new places;
  - the record check, since runs/signoff.csv holds no row for the top yet
    (its figures are written by a complete run made with --record).

  Its drc passes (576 of the die's 2,880 windows, as the command draws
  them, 113 minutes at 14 jobs); the 457,730 markers there lie in the 19
  rules that stock blocks break too. The pending rows of clocks and
  electrical, which top_17 passes, were removed after the run, which
  therefore reads SIGNOFF FAIL on those two rows and on record.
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
- Flat timing (scripts/flat_timing.tcl on the sign-off outputs of the slice
  and of top_t17) fails at SS on setup by 3.9 ps, on the same cand_ready
  path into u_queue.fill[4] that sign-off reports; hold at SS is +9.8 ps.
  The FF corner did not run, since the target stops at the first failing
  corner (on top_16 it passed: setup +172.8 ps, hold +4.6 ps). Clock skew
  between top and slice registers is 201.3 ps at SS. Every loaded net is
  annotated; 2,634 drivers without a load are not counted.
- The scan shift simulation (scripts/check_scan_shift.py) passes on the
  slice's final netlist (4 chains of 2,406 flops) and on top_16 with the
  slice netlists (36 chains, 83,932 flops, 2,470 shift cycles).
- The slice is 60,081 cells against 27,000 planned (above the ceiling of
  54,000) at the smallest engine count allowed, and the top's own logic is
  26,053 cells against 17,000.
- The top bench takes about 52 s for its four runs alone (66 s in the sign-off run of top_17), over the 40 s aim.
- Mutants that change only the grant or normalizer order survive the benches
  of both levels, because those orders show at the ports only as timing. The
  loop unit bench (`python3 tests/run_loop_tb.py`) catches them.
- `make signoff` has not yet rebuilt both levels from a clean checkout. Its
  first attempt (runs/14_clean_rebuild.rst) has taken the slice through
  detailed route (74 minutes at six threads, no router violation) and the
  first routed ECO round (+1.7 ps setup, -2.5 ps hold before it; +1.2 ps
  and +0.6 ps after it). The second round was stopped so that the top's
  sign-off had the machine, and the top has not been rebuilt.
- Three mutants of the top's sign-off survived the benches. The scheduler's
  (rank, stuck enable for the winner's own place) is now caught: in the
  scheduler case sources 0 and 13 sit out the last occasion, where source
  15 must lose to source 1. The other two (last_held in the address
  generator, bit 1 of next_write in the loop block) change the slice's
  behaviour only when its dispatch runs hundreds of words behind the
  writer, which the top's sample rate never makes (at most 257 words in
  its four runs); the slice bench's burst and stale runs reach that case.
  This rests on simulation probes and the loop model, not on a proof, and
  the new case has not yet been through a sign-off run of the top.

## RTL freeze

The RTL is frozen at commit 37a41d1 (`rtl/` and `designs/` as they stand
there). The slice's sign-off (run 11 layout, SIGNOFF PASS) and the top's
runs from top_16 on are built from it. Any later RTL change needs a reason
from a report, a review row or a failing test, named in its commit. The
top's cand_ready path into the queue (12 gates) is left as it is: at the
top's global route of top_16 it missed by 66 ps, and in top_17 it is the
one miss left (-7.6 ps), which comes from its register's leaf standing
83 ps before the budgets' reference. The combiner's sums, which missed by
up to 44.6 ps on register-tree skew, met the period in top_17 once their
capture registers were clocked later by the routed ECO.
