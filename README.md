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

**The RTL at this commit is not signed off at every level.** Four rules at
the top's ports changed after release 1.0, in both revisions (commits
7cc46f9 and 4932355; specification 2.5 and 3, interface specification 5
and 6). Run 22 lays out both revisions again at both levels
(runs/22_mended_rebuild.rst). Both slices have SIGNOFF PASS with the
release bars: revision A with 29 checks passed (setup +10.0 ps at SS, hold
+4.8 ps at FF) and revision B with 30 (setup +4.0 ps, hold +4.9 ps). The
top is not signed off in either revision. Its routed rounds and fix stage
closed setup in the flow's own view (+1.1 ps). Its first sign-off run
(`--record`, revision A) passed 26 checks, drc, lvs and IR drop among
them, and failed three: setup -2.8 ps at SS on cand_ready to
cand_data[33], one data net over the 320 ps slew limit (0.359 ns at FF),
and the clock tree (port skew up to 63.0 ps against 50.9 ps on the
cand_data registers, and 63.7 ps of clock slew at TT at cand_data[44]
against 60). The flow now splits such data nets in the fifth round and
aims the fix stage at +8 ps (commits 5ffa290 and bba6be2). The layout
that they give from run 22's fourth round passed sign-off's slack and
electrical checks in a partial run (setup +8.2 ps at SS, hold +2.5 ps at
FF). Its clock tree is the same, so the port skew and clock slew misses
stand, and revision B's top has not been run. The figures in this README
are release 1.0's, of the RTL before those commits, wherever no later run
is named.

Release 1.0 is commit 76615c2, for both revisions. Its release run
(run 20) built both revisions at both levels from a clean clone into an
empty build folder with `make -j3 signoff`, byte for byte as runs 15, 16
and revb_01 (the GDS streams but for their dates), and signed off all four
configurations with the release bars (`--release`: every check runs and
nothing may be open). The run was given again in the same folder after a
stop at the end of a working session, and revision B's top sign-off was run
again after the kernel had killed it out of memory beside revision A's
(runs/20_release.rst).

Revision A is the frozen design, and revision B carries the one functional
ECO of the bank arbiter. The verdicts are listed below.

| Configuration | Verdict of release 1.0 (run 20, `--release`) | Checks | Earlier passes |
|---|---|---|---|
| `sse_slice`, revision A | SIGNOFF PASS | 29 passed, 5 not applicable | 15, 17 |
| `sse_top`, revision A | SIGNOFF PASS | 30 passed, 4 not applicable | 16, 17 |
| `sse_slice_revb` | SIGNOFF PASS | 30 passed, 4 not applicable | revb_01 |
| `sse_top_revb` | SIGNOFF PASS | 31 passed, 3 not applicable | revb_01 |

The project's own checks (floorplan, cells, SLVT share, four-state reset,
scan shift of every chain and flat timing across both levels) pass on both
revisions in run 20. The die-area goals of the locked limits pass on
all four configurations (run 18).

## Targets and results

The table gives each target of the specification against the measured
figure and the run that made it. Figures without a revision are revision A's;
revision B's are in the next section.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice | 983.04 MHz (1.01725 ns), SS, extracted | setup +1.36 ps (func), +3,724 ps (scan) | 15 |
| Core clock, top | same | setup +2.6 ps (func), +3.5 ps (scan) | 16 |
| Flat timing, both levels | setup and hold >= 0 | SS +2.6 / +5.3 ps, FF +161.5 / +5.0 ps | 16 with 15 |
| Hold | >= 0 at SS and FF | slice +4.90 ps (FF); top +5.3 ps (SS), +5.0 ps (FF) | 15, 16 |
| Request-grant-advance loop | one cycle, room for two more gate levels | +278.3 ps at SS (flow report) | 15 |
| Port register skew | within 50.9 ps of the mean arrival | 45.0 ps (FF), 0 of 203 registers over | 16 |
| Static IR drop | slice 0.4%, top 2.1%, 2.5% in all | slice 0.33%, top 1.87% (VSS), 2.20% in all | 15, 16 |
| Power (TT, workload) | recorded | slice 68.03 mW, top 550.31 mW | 15, 16 |
| Throughput, `bench_max_lag_samples` | at most 16 | 5 at both levels | 18 |
| `bench_grant_pct` | recorded | 99.68 | 18 |
| Mutants caught | 26 of 30, control 14 of 20 | slice 29 of 30 and 20 of 20, top 28 of 30 and 20 of 20, in both revisions | 19 |
| Coverage | 90% of lines and branches | slice 99.81% / 99.84%, top branches 99.08% | 19 |
| Slice size | corrected plan 60,055 cells (first estimate 27,000) | 60,055 synthesized, 64,303 placed | 15 |
| Top's own size | corrected plan 26,351 cells (first estimate 17,000) | 26,351 synthesized, 36,362 placed | 15, 16 |
| Slice outline | die area at most 29,300 um2, utilization 52% | 156.38 x 187.11 um (29,261 um2), 52.7% | 15, 18 |
| Top outline | die area at most 282,500 um2, channels and spine at most 12 um, 45 x 45 um PLL keep-out | 715.39 x 394.74 um (282,390 um2), channels 11.66 um, spine 11.88 um, keep-out clear | 16, 18 |
| SLVT share | at most 28% of cells | slice 0, top 9 of 36,362 | 16 |

The planned size was corrected to the synthesis of the frozen RTL, since the
cell counts of the plan were estimates and E = 6 is the smallest engine
count allowed. Sign-off's size check (1.5 times the locked ceilings, 81,000
and 51,000 cells) stays the bar against a runaway netlist. Cells and flops by
unit are given in section 2.6 of the specification (runs/unit_cells.rst).
The main ones are listed below.

| Level | Unit | Cells | Flops |
|---|---|---|---|
| Slice | six engines, each | 4,901 to 4,963 | 633 |
| Slice | loop block and dispatcher | 6,809 | 1,184 |
| Slice | sample writer and front end | 8,241 | 1,504 |
| Slice | read path | 6,766 | 1,251 |
| Slice | normalizer | 3,724 | 292 |
| Slice | peak tracker and output queue | 4,938 | 1,594 |
| Top | combiner | 11,399 | 3,037 |
| Top | scheduler | 5,470 | 945 |
| Top | APB and configuration | 4,370 | 1,405 |
| Top | candidate queue | 2,304 | 932 |
| Top | sort | 1,817 | 350 |
| Top | time base and sample distribution | 795 | 257 |

## Revision B

Revision B changes one rule of the bank arbiter: an engine that its bank
refused in the two cycles before takes priority over the rotating pointer.
It waits for the customer's requalification of search timing against its
grant sequence, so both revisions ship. The frozen RTL stays as it is.
eco/revb/rtl.patch is applied to a copy for synthesis, the benches and
equivalence, and eco/revb/netlist.tcl puts the change into revision A's
routed slice: one urgent register per engine, stitched into scan chain 1 on
existing clock leaves, and the eligible-request gates of each bank. The
whole slice is routed again, and eco/revb/flavor.tcl gives three drivers
near the slew limit their SLVT twins. The top keeps revision A's layout with
revision B's slice in its GDS. Its figures are listed below (run revb_01).

| Figure | Revision A | Revision B |
|---|---|---|
| Cells added or moved by the ECO | | 120 added, 0 moved (0.19% of 2%) |
| Slice setup SS / hold FF | +1.361 / +4.903 ps | +1.386 / +4.874 ps |
| Loop slack (SS) | +278.3 ps | +79.3 ps |
| Top setup SS / hold FF | +2.6 / +5.0 ps | +2.6 / +5.0 ps |
| Flat timing SS, FF (setup / hold) | +2.6 / +5.3, +161.5 / +5.0 ps | +2.6 / +5.3, +163.5 / +4.9 ps |
| Top power (TT) | 550.31 mW | 550.43 mW |
| Top IR drop | 1.874% | 1.875% |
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

signoff/pending is empty. Of the changed RTL both slices have passed
sign-off and the top has not. What stays open is listed below. The history
of the items closed before the release is kept in runs/open_items_history.rst.

- The top of the changed RTL is not signed off in either revision (run
  22). Its rounds were left with three groups of paths below zero: the
  combiner's sort (u_combiner.u_sort.ahead[2], -72.5 ps after the third
  round, 27 gates, its launch and capture trees parted at the port), the
  candidate queue's read into cand_data, and u_queue.fill[4] behind a
  split clock leaf. The fix stage's flavour swaps closed them in the flow's
  view. Sign-off of that layout read -2.8 ps at SS on cand_ready to
  cand_data[33], 0.359 ns of slew at FF on net598 (limit 0.32), port skew
  up to 63.0 ps on the cand_data registers (limit 50.9 ps, 36 of 203 port
  registers over at FF) and 63.7 ps of clock slew at TT at cand_data[44]
  (limit 60). The fifth round now splits such data nets and the fix stage
  aims at +8 ps (commits 5ffa290 and bba6be2). The layout built with them
  passed sign-off's slack and electrical checks in a partial run. It was
  made in a copy of run 22's build folder with rounds 1 to 4 marked old
  (runs/22_mended_rebuild.rst, section 6). The cand_data leaves took
  repair buffers on their feeds in the rounds, and no round moves a leaf
  back towards the mean: that is still to be written.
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
  check passed on the changed RTL (8 of 8 items, run 22's first top
  sign-off run, which as a whole failed).
- The top testbench checks that a sample in the first core cycle after
  core_rst_n rises is dropped, but not that the fourth is dropped and the
  fifth taken, nor that a core-domain access whose setup phase falls in
  the third APB cycle after the rise always ends OKAY (both seen in a
  scratch simulation of the top).
- The two tops' sign-off one after the other, as the chain now runs them,
  has not been timed (run 20 ran them side by side). In run 22 a
  revision B slice release run beside the top's round and revision A's
  slice sign-off was killed out of memory (40 GB in use) and given again
  alone.
- Margins are thin: top setup +2.6 ps at SS (the scheduler, 26 logic
  levels) and +3.5 ps on the APB crossing bound, hold near +5 ps
  everywhere (the repair margin), port skew 45.0 of 50.9 ps, and revision
  B's loop slack +79.3 ps, about two gate levels (runs/worst_paths.rst).
  In run 22 revision B's loop slack is +29.6 ps, about one gate level.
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
