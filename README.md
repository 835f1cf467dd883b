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

The design is not signed off. The slice is routed with 0 violations, has
its GDS and has had one full sign-off run (run 10), whose failures are
listed in signoff/pending with their fixes. The top is placed, has its
clock trees and is routed in detail with 0 router violations, but misses
setup and hold and has no GDS or sign-off run yet (see below).

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 983.04 MHz (1.01725 ns) | slice +0.43 ps at sign-off (SS, 5% OCV, 30 ps uncertainty, extracted); top -71.5 ps after detailed route on the slice's global-route views | runs/10_routed_signoff.rst, runs/top_15_detailed_route.rst |
| Request-grant-advance loop | one cycle, room for two more gate levels | +108.8 ps before and +363.2 ps after restructuring, at placement; +216.6 ps after global route; revision B trial +192.6 ps at placement | runs/loop_restructuring.rst, runs/08_restructured_loop.rst |
| Hold | >= 0 at SS and FF | slice -0.86 ps at sign-off on 2 endpoints (FF); top -9.9 ps after detailed route | runs/10_routed_signoff.rst, runs/top_15_detailed_route.rst |
| Throughput, `bench_max_lag_samples` | <= 16 | 5 (slice and top workload) | `signoff --only bench` on both levels |
| `bench_grant_pct` | recorded | 99.68 | same |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 27 and 19, top 28 and 18 | `signoff --only mutants` on both levels |
| Coverage | 90% of lines and branches | passes at both levels | `signoff --only coverage` on both levels |
| Slice cells | planned 27,000, ceiling 54,000 | 60,081 at E = 6 (over the ceiling) | runs/08_restructured_loop.rst |
| Top own cells | planned 17,000, ceiling 34,000 | 26,053 | `make check-cells` on the top's synthesis |
| Slice utilization | 52% | 52.8% on the routed database | runs/10_routed_signoff.rst |
| Slice outline | portrait 1:1.2 | die 156.38 x 187.11 um, core 154.22 x 184.95 um | runs/02_synthesis_six_engines.rst |
| Top outline | two rows of four slices, 12 um channels, 45 x 45 um PLL keep-out | die 715.4 x 394.7 um, channels 11.66 um, spine 11.88 um, keep-out clear | runs/top_03_placement.rst |
| Static IR drop | slice 0.4%, top 2.1% | slice 0.54% (VDD) and 0.58% (VSS), over the limit; top not yet run | runs/10_routed_signoff.rst |
| SLVT share | <= 28% of cells | 0% after synthesis | `make check-slvt` |
| Sign-off | SIGNOFF PASS at both levels | slice SIGNOFF FAIL, 22 checks passed (structure, equiv, rtl, slack, ir, drc and record failed); top not yet run | runs/10_routed_signoff.rst |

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

- The slice's full sign-off (run 10) failed on a port-buffer short written
  by the routed ECO (structure, equiv and rtl), on 0.86 ps of hold at two
  endpoints, on static IR (0.54% and 0.58% against 0.4%), and on 14 DRC
  markers from the fakeram abstract. The flow now keeps each port on its
  own net, repairs hold in a second ECO round and writes the fakeram cell
  empty (the same database then passes drc and lvs). Run 11 halves the M5
  strap pitch for the drop and routes with 0 violations; its sign-off run
  is not yet made.
- The top is routed in detail (run top_15) on the slice's global-route
  views, at -71.5 ps setup and -9.9 ps hold. It needs a routed ECO, the
  final slice views, its GDS and its sign-off run. The slice abstract now
  keeps its pins clear; the top's route stage still swaps in a clipped
  copy, which is then a no-op.
- The slice is 60,081 cells against 27,000 planned (above the ceiling of
  54,000) at the smallest engine count allowed, and the top's own logic is
  26,053 cells against 17,000.
- Flat timing, the scan shift simulation of the final netlists and the top's
  static IR wait for the top's final database.
- The top bench takes about 52 s for its four runs, over the 40 s aim.
- Mutants that change only the grant or normalizer order survive the benches
  of both levels, because those orders show at the ports only as timing. The
  loop unit bench (`python3 tests/run_loop_tb.py`) catches them.

The RTL is not frozen yet.
