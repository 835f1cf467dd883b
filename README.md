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

The floorplan below is drawn by `make picture` from the top's final
database (run 16), with the SRAM banks taken from the slice's (run 15).
doc/images/sse_slice.png shows the slice with its cells coloured by unit.

![Floorplan of the top (run 16)](doc/images/sse_top.png)

## Status

**Both revisions are signed off at both levels at release 1.1.** Four
rules at the top's ports changed after release 1.0, in both revisions
(commits 7cc46f9 and 4932355; specification 2.5 and 3, interface
specification 5 and 6), so both revisions were laid out again at both
levels. Run 22 built the slices and the top's stages up to its fourth
routed round (runs/22_mended_rebuild.rst). Run 24 gave the top's fifth
round again with a hub for the late port leaves (commit 840de73), its fix
stage and finish, and signed off both revisions of the top
(runs/24_port_leaf_hub.rst). All four configurations have SIGNOFF PASS
with the release bars (`--release`: every check runs, nothing may be open,
and the main figures lie within 2% of runs/signoff.csv).

| Configuration | Verdict of release 1.1 (`--release`) | Checks | Run |
|---|---|---|---|
| `sse_slice`, revision A | SIGNOFF PASS | 29 passed, 5 not applicable | 22 |
| `sse_top`, revision A | SIGNOFF PASS | 30 passed, 4 not applicable | 24 |
| `sse_slice_revb` | SIGNOFF PASS | 30 passed, 4 not applicable | 22 |
| `sse_top_revb` | SIGNOFF PASS | 31 passed, 3 not applicable | 24 |

Release 1.1 is commit d8f24fc. Its layouts were not built in one
chain from a clean clone. The slices and the top up to its fourth routed
round come from run 22, whose clone took the flow commits by `git pull`
as they were made, and the top's fifth round, fix stage and finish from
run 24 at 840de73. Each stage ran on the code that the release commit has
for it (runs 22 and 24 name the commits). The record rows of the tops in
runs/signoff.csv are release 1.0's: run 24's figures lie within 2% of
them, as the release runs' record check found.

The project's own checks pass on the release layouts: floorplan, cells,
SLVT share, four-state reset and scan shift of every chain on both slices
(run 22) and on the top through either revision's slices (run 24), and
flat timing across both levels in both revisions (run 24). The figures in
this README are release 1.1's where a run 22 or 24 is named, and release
1.0's elsewhere.

Release 1.0 is commit 76615c2, for both revisions. Its release run
(run 20) built both revisions at both levels from a clean clone into an
empty build folder with `make -j3 signoff` and signed off all four
configurations with the release bars (runs/20_release.rst).

Revision A is the frozen design, and revision B carries the one functional
ECO of the bank arbiter.

## Targets and results

The table gives each target of the specification against the measured
figure and the run that made it. Figures without a revision are revision A's;
revision B's are in the next section.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice | 983.04 MHz (1.01725 ns), SS, extracted | setup +10.0 ps (func), +3,757 ps (scan) | 22 |
| Core clock, top | same | setup +1.5 ps (func), +15.6 ps (scan) | 24 |
| Flat timing, both levels | setup and hold >= 0 | SS +8.3 / +4.1 ps, FF +186.6 / +4.4 ps | 24 with 22 |
| Hold | >= 0 at SS and FF | slice +4.8 ps (FF); top +4.1 ps (SS), +4.4 ps (FF) | 22, 24 |
| Request-grant-advance loop | one cycle, room for two more gate levels | +260.5 ps at SS (flow report) | 22 |
| Port register skew | within 50.9 ps of the mean arrival | top 41.0 ps (FF), 38.3 ps (TT), 35.9 ps (SS), 0 of 203 registers over; slice 11.8 ps | 24, 22 |
| Clock slew at register pins | at most 60 ps at TT | top 42.8 ps, slice 58.7 ps | 24, 22 |
| Static IR drop | slice 0.4%, top 2.1%, 2.5% in all | slice 0.33%, top 1.88% (VSS), 2.20% in all | 22, 24 |
| Power (TT, workload) | recorded | slice 68.11 mW, top 551.03 mW | 22, 24 |
| Throughput, `bench_max_lag_samples` | at most 16 | 5 at both levels | 22, 24 |
| `bench_grant_pct` | recorded | 99.68 | 22, 24 |
| Mutants caught | 26 of 30, control 14 of 20 | slice 29 of 30 and 20 of 20, top 28 of 30 and 20 of 20, in both revisions | 22, 24 |
| Coverage | 90% of lines and branches | slice 99.81% / 99.84%, top 99.62% / 99.19% | 22, 24 |
| Slice size | corrected plan 60,055 cells (first estimate 27,000) | 60,228 synthesized, 64,552 placed | 22 |
| Top's own size | corrected plan 26,351 cells (first estimate 17,000) | 26,312 synthesized, 37,008 placed | 24 |
| Slice outline | die area at most 29,300 um2, utilization 52% | 156.38 x 187.11 um (29,261 um2), 52.8% | 22 |
| Top outline | die area at most 282,500 um2, channels and spine at most 12 um, 45 x 45 um PLL keep-out | 715.39 x 394.74 um (282,394 um2), channels 11.66 um, spine 11.88 um, keep-out clear | 24 |
| SLVT share | at most 28% of cells | slice 0, top 37 of 37,008 | 22, 24 |

The planned size was corrected to the synthesis of the frozen RTL in release
1.0 (run 15), since the
cell counts of the plan were estimates and E = 6 is the smallest engine
count allowed. Sign-off's size check (1.5 times the locked ceilings, 81,000
and 51,000 cells) stays the bar against a runaway netlist. Cells and flops by
unit are given in section 2.6 of the specification (runs/unit_cells.rst).
The main ones, from release 1.1's synthesis (run 22), are listed below.

| Level | Unit | Cells | Flops |
|---|---|---|---|
| Slice | six engines, each | 4,901 to 4,963 | 633 |
| Slice | loop block and dispatcher | 6,798 | 1,184 |
| Slice | sample writer and front end | 8,367 | 1,504 |
| Slice | read path | 6,757 | 1,251 |
| Slice | normalizer | 3,748 | 292 |
| Slice | peak tracker and output queue | 4,987 | 1,595 |
| Top | combiner | 11,398 | 3,037 |
| Top | scheduler | 5,470 | 945 |
| Top | APB and configuration | 4,362 | 1,405 |
| Top | candidate queue | 2,303 | 932 |
| Top | sort | 1,795 | 350 |
| Top | time base and sample distribution | 788 | 257 |

## Revision B

Revision B changes one rule of the bank arbiter: an engine that its bank
refused in the two cycles before takes priority over the rotating pointer.
It waits for the customer's requalification of search timing against its
grant sequence, so both revisions ship. The frozen RTL stays as it is.
eco/revb/rtl.patch is applied to a copy for synthesis, the benches and
equivalence, and eco/revb/netlist.tcl puts the change into revision A's
routed slice: one urgent register per engine, stitched into the scan chain of
the nearest scan flop (chain 2 in run 22) on existing clock leaves, and the eligible-request gates of each bank. The
whole slice is routed again, and eco/revb/flavor.tcl gives cells their
SLVT twins where slew or setup calls for it (run 22: an OA211 and two OR5
gates of the late path into engine 5's urgent register, for setup). The top keeps revision A's layout with revision B's
slice in its GDS. Its figures are listed below (slices run 22, tops run
24).

| Figure | Revision A | Revision B |
|---|---|---|
| Cells added or changed by the ECO | | 115 added, 3 resized (0.178% of 2%) |
| Slice setup SS / hold FF | +10.0 / +4.8 ps | +4.0 / +4.9 ps |
| Loop slack (SS, flow report) | +260.5 ps | +29.6 ps |
| Top setup SS / hold FF | +1.5 / +4.4 ps | +1.5 / +4.4 ps |
| Flat timing SS, FF (setup / hold) | +8.3 / +4.1, +186.6 / +4.4 ps | +4.0 / +4.1, +188.1 / +4.4 ps |
| Top power (TT) | 551.03 mW | 551.15 mW |
| Top IR drop | 1.877% | 1.877% |
| Frozen floorplan, pins, macros, clock tree | | slice 7 of 7, top 16 of 16 |

doc/integration.rst gives the differences, the hand-off views, the clocks,
budgets, power and test of both revisions for chip integration.

## Build

The project needs the machine's `signoff` command, which is its sign-off,
and Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and Python 3.11 with NumPy, with the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian package
`rumur`. The make targets are listed below.

| Command | What it gives |
|---|---|
| `make ci` | The landing checks (the test command of `.ci/run`): model self-tests, loop traces, benches and mutants of both levels and of revision B, reset simulation, the slice through global placement with its floorplan targets, early sign-off of both levels |
| `make -j3 signoff` | Both revisions at both levels from the RTL to GDS, their four sign-off runs, the project's checks and the hand-off views (below) |
| `make handoff` | GDS, netlists, sign-off SPEF per corner, SDC per mode and the slice's abstract and Liberty of both revisions in build/handoff, with a manifest |
| `make place`, `make finish`, `make views` | Slice stages, from synthesis to GDS, and its abstract and Liberty per corner |
| `make top-place`, `make top-gds` | Top stages on the slice views |
| `make revb`, `make checks-revb` | Revision B of the slice and the top, and the project's checks on them |
| `make checks` | The project's own checks on revision A's databases |
| `make picture` | The floorplan pictures in doc/images from the final databases |
| `make model` | Murphi model check of the bank protocol |

`make -j3 signoff` runs its parts side by side where memory allows, and
writes the time and peak memory of each part to build/chain_times.csv.
Layout thread counts are pinned, so every stage output repeats byte for
byte. In the release run (run 20) the critical path took about 9.0 hours
without its stops: the slice 137 minutes (24.6 GB in its detailed route),
the top to global route 47, the top from detailed route to GDS 175 (22 GB),
the top's sign-off 135 (22.2 GB in one process, about two hours of it in
DRC at seven jobs) and the project's checks 44. Revision B's routed ECO (37
minutes, 24.1 GB), the rest of its slice (9) and the two slices' sign-off
(38 minutes each, side by side) lie beside the top's build, and the two
large routes never run together. Run 17's chain, with revision A only, took
about 9.5 hours. In run 20 the two tops' sign-off ran side by side and the
kernel killed one out of memory, so the chain now runs them one after the
other at fourteen jobs; that arrangement has not been timed yet. The
chain's sign-off runs use the release bars (`--release`), which compare
each run's figures with runs/signoff.csv. The command refuses to write that
file in a release run, so after a layout change the chain is first given
with `SIGNOFF_FLAGS=--record` and the file committed.

## Open items

signoff/pending is empty, and all four configurations pass sign-off with
the release bars. What stays open is listed below. The history
of the items closed before the release is kept in runs/open_items_history.rst.

- The top's clock tree reaches the port skew limit only through the fifth
  round's hub (run 24): the tree builder and the first four rounds leave
  the cand_data registers 45 to 65 ps after the mean on long feeds with
  repair buffers. cand_data[45], [48] and [50] stay behind skew stages
  that the unskew step left (up to 41.0 ps after the mean at FF, the
  worst port register of the release), and sample_valid, 32.6 ps late on
  a shared leaf, has no hub leaf within reach.
- The top's setup margin at SS is +1.5 ps on cand_ready to cand_data[34]
  (run 24), which the hub moved 40 ps earlier; the fix stage, which aims at
  +8 ps, read +8.3 ps, since its port budgets count from another
  reference register than sign-off's.
- The rounds put useful skew on registers of port paths (cand_data), which
  the fifth round takes off again (run 22: 23 stages off ten registers,
  and cand_data[48] fell from -58.2 to -135.0 ps). A flow that leaves
  those registers on their leaves was written (commit 715ef4c) and taken
  back out (663e4d3) until a run judges it.
- Two rounds' setup repair stopped on RSZ-0074 (the fifth round of run 15
  and the fourth of run 22). Setup is then repaired without buffering
  moves, and the fifth round does not repair setup.
- A full chain takes longer than a working session (run 20: about 9 hours
  on its critical path). It rests on stage databases that a build folder
  under /var/cache keeps between sessions; on a replaced machine it starts
  again from synthesis.
- A commit that disables a raster, taken in the first free cycle after a
  tick's decision, reaches the slices' enable about one core cycle after
  the start mark of raster 1 is accepted (a count from the RTL, not a
  simulation). A further register on the slice's side would have the start
  mark refused and leave the scheduler waiting for a report that never
  comes.
- The captured status value has no reset and is held from the read's
  acknowledge until the APB side drops its request. The top's crossing
  check passed on the changed RTL (8 of 8 items in both revisions, run
  24).
- The top testbench checks that a sample in the first core cycle after
  core_rst_n rises is dropped, but not that the fourth is dropped and the
  fifth taken, nor that a core-domain access whose setup phase falls in
  the third APB cycle after the rise always ends OKAY (both seen in a
  scratch simulation of the top).
- The two tops' sign-off one after the other, as the chain now runs them,
  has not been timed. In run 24 they ran side by side (seven and six jobs)
  beside a scan shift check; memory ran out at 46 GB and revision B's run
  was stopped by a watchdog and started again, and the two then passed
  side by side. In run 22 a revision B slice release run beside the top's
  round and revision A's slice sign-off was killed out of memory (40 GB in
  use) and given again alone.
- Margins are thin: top setup +1.5 ps at SS (above), the APB crossing
  bound +15.6 ps (read_select to core_value, run 24), hold near +4 to +5 ps
  everywhere (the repair margin), port skew 41.0 of 50.9 ps, and revision
  B's loop slack +29.6 ps, about one gate level (run 22;
  runs/worst_paths.rst has release 1.0's paths).
- The router's M6 shorts at a slice's edge have a found cause (top_19),
  and flow/sse_top/edge_fix.tcl closes those columns to the global
  router. With it, run 22's detailed route and its five routed rounds left
  no violation, and the via move of edge_vias.tcl found no short. That
  move stays in the fix stage, whose flavour swaps the layout needs.
  Release 1.0 was built without the edge fix (commit 76615c2).
- flow/sse_top/grid_patch.tcl (stage 5_5_grid) brings a database routed
  on the grid before commit fa73d19 to the current grid. A build from the
  floorplan lays the current grid, so the chain does not run it. It ran at
  fa73d19 on top_16's routed database (runs top_16 and top_17).
- Three mutants survive. In the slice, an inverted clock at a tracker clock
  gate only moves an update half a cycle, which no output shows in a
  zero-delay simulation. At the top, `last_held` and bit 1 of `next_write`
  matter only when a dispatch falls hundreds of words behind the writer or
  an engine is refused on its last word, which the top's ports never bring
  about (probes of 29 runs and an argument, not a proof); the slice bench
  reaches both (run 19).
- The slice's cycle model follows the RTL's registers for the normalizer's
  schedule, the tracker and the output handshake. Specification 2.7 states
  those latencies, but for those parts the model is not an independent
  derivation. The grant order comes from the loop model.
- The top bench's five runs take 66 s of simulation (run 19), over the
  40 s that CI aimed at for four runs; CI stays within its time.
- Revision B's slew repair is three SLVT swaps instead of a routed repair
  round, which ran out of memory, and the top's revision B is judged on
  revision A's abstract, which differs only in SLVT implant obstructions.
- The fifth routed round of the top does not repair setup (RSZ-0074), and
  the useful-skew test has not been taken from the timing graph, which
  would save that round.
- Cells by unit outside the kept modules are an attribution by
  connectivity (runs/unit_cells.rst).

The RTL in rtl/ was frozen at commit 37a41d1 and changed at commits 7cc46f9
and 4932355. In designs/ the revision B descriptions were added and the
bench sections changed.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review, integration notes, floorplan pictures |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model, cycle model and case generators |
| `tb/`, `tests/` | Testbenches, loop unit bench, generated cases in `tests/cases/` |
| `murphi/` | Bank protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and per-block setup, floorplan, clock and ECO files |
| `eco/` | Revision B: RTL patch, netlist ECO and slew repair |
| `scripts/` | Own checks, hand-off, CI and the floorplan pictures |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `runs/` | Run table and run records |
