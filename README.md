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
and the current RTL. The top is not signed off yet. It was routed in
detail with 0 router violations (run top_15), and on that database its
netlist checks pass (top_15b), but it misses setup, hold, slew, port skew
and its IR share (see below).

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 983.04 MHz (1.01725 ns) | slice +2.35 ps at sign-off (SS, 5% OCV, 30 ps uncertainty, extracted); top -34.2 ps at sign-off on the final slice views | runs/11_grid.rst, runs/top_15_detailed_route.rst |
| Request-grant-advance loop | one cycle, room for two more gate levels | +108.8 ps before and +363.2 ps after restructuring, at placement; +216.6 ps after global route; revision B trial +192.6 ps at placement | runs/loop_restructuring.rst, runs/08_restructured_loop.rst |
| Hold | >= 0 at SS and FF | slice +3.88 ps at sign-off (FF); top -16.9 ps at sign-off on 106 endpoints | runs/11_grid.rst, runs/top_15b_netlist_checks.rst |
| Power | recorded | slice 68.2 mW; top 550.9 mW, 545.9 mW of it in the slices (TT, workload) | runs/11_grid.rst, runs/top_15b_netlist_checks.rst |
| Throughput, `bench_max_lag_samples` | <= 16 | 5 (slice and top workload) | `signoff --only bench` on both levels |
| `bench_grant_pct` | recorded | 99.68 | same |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 27 and 19, top 28 and 18 | `signoff --only mutants` on both levels |
| Coverage | 90% of lines and branches | passes at both levels | `signoff --only coverage` on both levels |
| Slice cells | planned 27,000, ceiling 54,000 | 60,081 at E = 6 (over the ceiling) | runs/08_restructured_loop.rst |
| Top own cells | planned 17,000, ceiling 34,000 | 26,053 | `make check-cells` on the top's synthesis |
| Slice utilization | 52% | 52.9% on the routed database (flow's figure) | runs/11_grid.rst |
| Slice outline | portrait 1:1.2 | die 156.38 x 187.11 um, core 154.22 x 184.95 um | runs/02_synthesis_six_engines.rst |
| Top outline | two rows of four slices, 12 um channels, 45 x 45 um PLL keep-out | die 715.4 x 394.7 um, channels 11.66 um, spine 11.88 um, keep-out clear | runs/top_03_placement.rst |
| Static IR drop | slice 0.4%, top 2.1% | slice 0.30% (VDD) and 0.24% (VSS); top 11.85% (VDD, in the spine row) and 3.45% (VSS) with the bumps modelled | runs/11_grid.rst, runs/top_15b_netlist_checks.rst |
| SLVT share | <= 28% of cells | 0% after synthesis | `make check-slvt` |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 29 checks passed; top: netlist checks pass on top_15b, timing, clocks, slew and IR fail (see open items) | runs/12_register_correspondence.rst, runs/top_15b_netlist_checks.rst |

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
- The top is not signed off. On the routed database of top_15 with its
  names corrected (top_15b), the netlist checks pass, but setup misses by
  34.2 ps (reset synchronizer to the scheduler's rank), hold by 16.9 ps on
  106 endpoints (cand_ready to cand_data), 135 pins are over the slew limit
  (apb_prdata, up to 905 ps), five ports lack a buffer, port-register skew
  is 116.5 ps against 50.9 ps and the database holds an older slice
  abstract. The top is being rebuilt on the final slice views with these
  fixes (runs from top_16 on).
- The placement stage leaves each repeated scan output's old net named
  like its port, which joins the two in the written Verilog. The top's
  finish stage now renames them (flow/sse_top/port_nets.tcl), but no top
  database has yet been finished with it.
- The top's static drop is 11.85% on VDD and 3.45% on VSS with the bumps
  modelled, against its 2.1%. The worst pins lie in the spine row, and the
  slices' own supply pins see up to 3.4%. The top's grid needs more over
  the spine and into the slices.
- Flat timing (scripts/flat_timing.tcl on the sign-off outputs of the slice
  and of top_15b) reads -34.2 ps setup and +11.1 ps hold at SS and -17.7 ps
  hold at FF, with 292.5 ps (SS) and 203.5 ps (FF) of clock skew between
  top and slice registers. The script also fails both corners on 2,705
  unannotated drivers, 2,586 of them the outputs of clock load cells, which
  drive nothing. It should count only drivers with a load.
- The scan shift simulation (scripts/check_scan_shift.py) passes on the
  slice's final netlist (4 chains of 2,406 flops) and on top_15b with the
  slice netlists (36 chains, 83,932 flops, 2,470 shift cycles).
- The slice is 60,081 cells against 27,000 planned (above the ceiling of
  54,000) at the smallest engine count allowed, and the top's own logic is
  26,053 cells against 17,000.
- The top bench takes about 52 s for its four runs, over the 40 s aim.
- Mutants that change only the grant or normalizer order survive the benches
  of both levels, because those orders show at the ports only as timing. The
  loop unit bench (`python3 tests/run_loop_tb.py`) catches them.
- `make signoff` has not yet rebuilt both levels from a clean checkout.

## RTL freeze

The RTL is frozen at commit 37a41d1 (`rtl/` and `designs/` as they stand
there). The slice's sign-off (run 11 layout, SIGNOFF PASS) and the top's
runs from top_16 on are built from it. Any later RTL change needs a reason
from a report, a review row or a failing test, named in its commit. The
top's cand_ready path into the queue (12 gates) is left as it is: at the
top's global route of top_16 it missed by 66 ps, less than the combiner's
counters, whose miss comes from clock skew between two branches of the
register tree and not from logic depth.
