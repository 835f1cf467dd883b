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

![Slice after placement (run 08)](runs/08_placement.png)

The design is not signed off. The slice is placed, has its clock tree and is
routed globally at the target clock, and the top is placed on the slice's
views. Detailed routing, GDS and the full sign-off runs are open (see below).

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run that made it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 983.04 MHz (1.01725 ns) | slice WNS +0.1 ps after global route with repair, SS, 5% OCV, 30 ps uncertainty; top -36.6 ps at placement | runs/08_restructured_loop.rst, runs/top_03_placement.rst |
| Request-grant-advance loop | one cycle, room for two more gate levels | +108.8 ps before and +363.2 ps after restructuring, at placement; +216.6 ps after global route; revision B trial +192.6 ps at placement | runs/loop_restructuring.rst, runs/08_restructured_loop.rst |
| Hold (slice) | >= 0 at SS and FF | +4.9 ps after global route | runs/08_restructured_loop.rst |
| Throughput, `bench_max_lag_samples` | <= 16 | 5 (slice and top workload) | `signoff --only bench` on both levels |
| `bench_grant_pct` | recorded | 99.68 | same |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 27 and 19, top 28 and 18 | `signoff --only mutants` on both levels |
| Coverage | 90% of lines and branches | passes at both levels | `signoff --only coverage` on both levels |
| Slice cells | planned 27,000, ceiling 54,000 | 60,081 at E = 6 (over the ceiling) | runs/08_restructured_loop.rst |
| Top own cells | planned 17,000, ceiling 34,000 | 26,053 | `make check-cells` on the top's synthesis |
| Slice utilization | 52% | 52.8% after global route | runs/08_restructured_loop.rst |
| Slice outline | portrait 1:1.2 | die 156.38 x 187.11 um, core 154.22 x 184.95 um | runs/02_synthesis_six_engines.rst |
| Top outline | two rows of four slices, 12 um channels, 45 x 45 um PLL keep-out | die 715.4 x 394.7 um, channels 11.66 um, spine 11.88 um, keep-out clear | runs/top_03_placement.rst |
| Static IR drop | slice 0.4%, top 2.1% | not yet run | |
| SLVT share | <= 28% of cells | 0% after synthesis | `make check-slvt` |
| Sign-off | SIGNOFF PASS at both levels | not yet run in full | |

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

The design is not signed off, and no full `signoff run` has been made at
either level yet, because neither level has a routed database. What is open
stands in `signoff/pending` with its figure:

- The slice's detailed route (run 07) stalled at 4 M4 spacing markers where
  the bank rows abut and then stopped at filler placement, so the slice has no
  final database or GDS yet. The next run has the fixes of run 07.
- The top is placed, but its clock tree and routing are not done.
- The slice is 60,081 cells against 27,000 planned (above the ceiling of
  54,000) at the smallest engine count allowed, and the top's own logic is
  26,053 cells against 17,000.
- Static IR, DRC, LVS, gate-level simulation of the final netlists, flat
  timing and the scan shift simulation of the final netlists wait for the
  routed databases.
- The top bench takes about 52 s for its four runs, over the 40 s aim.
- Mutants that change only the grant or normalizer order survive the benches
  of both levels, because those orders show at the ports only as timing. The
  loop unit bench (`python3 tests/run_loop_tb.py`) catches them.

The RTL is not frozen yet.
