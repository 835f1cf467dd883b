======================================================
Run 20: release run, both revisions from a clean clone
======================================================

1. Run
======

Release 1.0 was built by ``make -j3 signoff`` from a clean clone into an
empty build folder. The chain builds both revisions at both levels to GDS,
runs the four sign-off configurations with the release bars
(``--release``) and the project's checks of both revisions, and collects
the hand-off views. Its parts run side by side as memory allows (README,
Build), and each part's time and peak memory are written to
build/chain_times.csv::

    git clone <repository> sse-release && cd sse-release     # commit 54b330f
    taskset -c 0-5 make -j3 signoff

The outer ``taskset`` holds the parts that make does not pin (the slice's
stages, its views and the checks) to cores 0 to 5. The top runs on cores 0
to 7, revision B's slice on 9 to 14, as make pins them; the sign-off runs
name their own cores (mk/signoff.mk).

The run went in these parts, all in the same folder:

=====  ===================  =========  ==========================================================
Part   Time (UTC)           Commit     What happened
=====  ===================  =========  ==========================================================
1      03:19:56 to 08:11    54b330f    Both slices, their first sign-off runs (without the release
                                       bars), the top to its second routed round. Stopped with
                                       SIGTERM to make's process group at the end of a working
                                       session, two minutes into the third round; make deleted
                                       nothing finished and left no 5_6_eco output.
2a     08:35:11 to 08:38    81616fd    The same command again after ``git pull``. Stopped after
                                       three minutes, in the slice's views and the top's third
                                       round, to change the chain (next row).
2b     08:38:58 to 12:11    76615c2    The same command again. 76615c2 runs the two slices'
                                       sign-off side by side on three cores each, since one
                                       after the other they would have held back revision B's
                                       top by a slice sign-off.
2c     10:36:53 to 12:49    76615c2    Revision B's top sign-off again, by make with every
                                       finished part marked old (``-o``), after the kernel had
                                       killed its first run out of memory (section 3).
2d     11:23:37 to 12:10    76615c2    Revision B's checks again, the same way (section 5).
2e     12:13:12 to 12:57    76615c2    Revision A's checks, the same way (section 5).
2f     12:58:03 to 12:58    76615c2    ``make signoff`` with every other part marked old: the
                                       hand-off views and the four verdicts.
=====  ===================  =========  ==========================================================

The commits after 54b330f change no input of a layout stage: they change
benches, models, cases, documents, records, the bench sections of
designs/, the project's check and report scripts, the sign-off flags and
cores of mk/signoff.mk, mk/picture.mk, and flow/sse_top/edge_fix.tcl,
which no stage sources. ``git diff --stat 54b330f 76615c2 -- flow
constraints rtl eco designs mk Makefile scripts`` lists 14 files, none of
them a prerequisite or a sourced script of a layout stage but for
designs/sse_slice_revb.json, a date prerequisite of revision B's
synthesis, whose bench section changed: that synthesis ran again in part 2a
(1.0 minute) and wrote the same netlist byte for byte.

**Release 1.0 is commit 76615c2**, the commit that the chain ended on; the
stages that part 1 built at 54b330f have the same inputs there. The
commits after 76615c2 add this record, the README's release section, the
GDS comparison script, the release tables' script, a fix to timed.py's
logging under ``make -n``, and the two tops' sign-off one after the other
in the chain (section 3); none changes a layout stage or its inputs.

2. Stage outputs against the runs they repeat
=============================================

Every stage output equals the run it repeats, byte for byte by ``cmp``,
47 files in all:

* revision A's slice against run 15: 1_synth.v, the .odb of every stage
  from 1_scan to 6_final, 6_final.v, 6_final.def, the LEF and the three
  Liberty views;
* revision B's slice against revb_01: 1_synth.v, 5_3_eco, 5_4_eco and
  6_final .odb, 6_final.v, 6_final.def, the LEF and the three Liberty
  views;
* the top against runs 15 and 16: 1_synth.v, the .odb of every stage from
  1_scan to 5_route, the five routed rounds 5_3_eco to 5_8_eco, 5_9_vias
  and 6_final, 6_final.v and 6_final.def;
* revision B's top database against revb_01's.

The four GDS streams equal those of runs 15, 16 and revb_01 but for the
dates that KLayout writes into the library and every structure
(scripts/gds_same.py; 117 dated records in the slice, 119 in revision B's
slice).

The flow reported, as in runs 15, 16 and revb_01::

    6_final    wns      1.4  tns        0.0  hold      4.9  cells 517420  util  52.7
    6_final    loop wns    278.3 over 785 loop registers
    6_final    wns      1.4  tns        0.0  hold      5.0  cells 517053  util  52.8   (revision B)
    6_final    loop wns     79.3 over 789 loop registers

    5_route    wns    -94.3  tns   -1465.4  hold   -35.7  cells   47805  util  88.0
    5_3_eco: detailed route stopped on pins without access, resumed (1)
    5_3_eco    wns    -65.9  tns    -896.2  hold   -38.5  cells 1040766  util  88.0
    5_4_eco    wns     -1.1  tns      -1.1  hold   -57.5  cells 1040239  util  88.0
    5_6_eco    wns     -7.8  tns      -8.3  hold   -84.9  cells 1040133  util  88.0
    5_7_eco    wns     -1.1  tns      -1.1  hold     4.9  cells 1040094  util  88.0
    5_8_eco    wns    -13.8  tns     -19.0  hold     5.0  cells 1040227  util  88.0
    5_9_vias   wns      2.6  tns       0.0  hold     5.0  cells 1040227  util  88.0
    6_final    wns      2.6  tns       0.0  hold     5.0  cells 1040227  util  88.0

Only the first routed round stopped on a pin without access (DRT-1231)
and was resumed once by make's rule, as in every build so far.

3. Times and memory
===================

build/chain_times.csv holds one row per part and run of it; the peak is
that of the largest single process of the part. The parts that did work
are listed below (scripts/release_table.py prints the whole file). Rows of
0.0 minutes are parts that found nothing to redo when the command was given
again, and two rows at 08:34:51 to 08:34:53 and one checks_b row at
11:23:37 with exit 2 come from ``make -n`` dry runs, which timed.py logged
at 76615c2 (it logs nothing under ``-n`` since 2e285d6).

=====================  ====  ========  ========  =======  =========  ====
Part                   Run   Start     End       Minutes  Peak (GB)  Exit
=====================  ====  ========  ========  =======  =========  ====
revb_synth             1     03:19:56  03:21:18  1.4      0.4        0
slice_build            1     03:19:56  05:37:01  137.1    24.6       0
slice_views            1     05:37:01  05:40:25  3.4      1.7        0
revb_route             1     05:40:25  06:17:40  37.2     24.1       0
top_to_global_route    1     05:40:25  06:27:26  47.0     3.1        0
revb_slice_to_views    1     06:17:40  06:26:33  8.9      2.4        0
signoff_slice          1     06:17:40  06:41:10  23.5     10.1       0
signoff_slice_revb     1     06:41:10  07:04:54  23.7     10.6       0
top_route_to_gds       1     06:27:26  08:11     103.6    22         TERM
revb_synth             2a    08:35:12  08:36:09  1.0      0.4        0
slice_views            2b    08:38:59  08:42:16  3.3      1.7        0
signoff_slice          2b    08:42:16  09:19:49  37.5     9.1        0
signoff_slice_revb     2b    08:42:17  09:20:30  38.2     10.0       0
top_route_to_gds       2b    08:42:16  09:55:56  73.7     18.6       0
revb_top_gds           2b    09:55:56  09:58:53  2.9      1.5        0
signoff_top_revb       2b    09:58:53  10:18:03  19.2     17.1       -9
signoff_top            2b    09:55:56  12:11:22  135.4    22.2       0
signoff_top_revb       2c    10:36:53  12:49:39  132.8    23.7       0
checks_b               2d    11:23:37  12:10:33  46.9     6.5        0
checks_a               2e    12:13:12  12:57:28  44.3     6.5        0
handoff                2f    12:58:03  12:58:06  0.0      0.0        0
=====================  ====  ========  ========  =======  =========  ====

Part 1's top_route_to_gds has no row, since it was stopped with make; its
line above is taken from the stage outputs' times and the log. In part 1
the top's detailed route took 38 minutes (22 GB), its first
routed round 39 minutes with its resume and the second 24; in part 2 the
third, fourth and fifth rounds took 19, 22 and 24 minutes and the fix
stage, finish and GDS 9.

The critical path runs through the slice (137 minutes), its views (3),
the top up to global route (47), the top from detailed route to GDS (175
in all, over parts 1 and 2), the top's sign-off (135) and revision A's
checks (44): about 9.0 hours without the stops. Run 17's chain, with
revision A only, took about 9.5 hours. Revision B's slice, its routed ECO
and both slices' sign-off lie beside the top's build; revision B's top is
the top's database streamed again (3 minutes), and its sign-off ran beside
revision A's.

Revision B's top sign-off ran out of memory in part 2b. Both tops' sign-off
ran side by side at seven jobs each, beside nothing else; 19 minutes in,
the kernel killed revision B's main process, which held 16.6 GB (its
oom_score_adj had been raised so that no layout stage would be chosen;
exit -9 in the table). It was given again at 10:36 by make with the
finished parts marked old, beside revision A's sign-off, which by then had
left its peak, and passed. From 11:07 a 12 GB swap file stood on the
machine for the rest of the run, when no layout stage ran any more; no
output depends on it. A release run's main process reached 22.2 and 23.7
GB. Since this record's commit the chain therefore runs the two tops'
sign-off one after the other at fourteen jobs (mk/signoff.mk); that arrangement has
not been timed yet.

Since make had stopped taking new parts after revision B's checks were
stopped (below), revision A's checks and the hand-off were given by make
in the same folder, with every finished part marked old (``make -o PART
... TARGET``): the recipes, their cores and their logs are the chain's own.

4. Sign-off
===========

All four configurations gave SIGNOFF PASS with the release bars
(``release: true`` in each report.json). The tool's last lines::

    SIGNOFF PASS sse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sse_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS sse_top_revb: 31 passed; not applicable: antenna, rebuilt, faults

    figures: ... synth_cells=60055 ... cell_area_um2=9300.1 ... power_mw=68.027 period_ns=1.0172
             setup_slack_ns=0.001361 hold_slack_ns=0.004903                      (sse_slice)
    figures: ... synth_cells=60157 ... cell_area_um2=9314.6 ... power_mw=68.042
             setup_slack_ns=0.001386 hold_slack_ns=0.004874 ... eco_changed_pct=0.18627   (sse_slice_revb)
    figures: ... synth_cells=26351 die_area_um2=2.8239e+05 ... power_mw=550.31
             setup_slack_ns=0.002614 hold_slack_ns=0.005009                      (sse_top)
    figures: ... power_mw=550.43 setup_slack_ns=0.002614 hold_slack_ns=0.005009   (sse_top_revb)

Every figure equals that of runs 15, 16 and revb_01, and the record check
passed on all four against runs/signoff.csv, which needs no change. The
tables below are printed by scripts/release_table.py from the four
reports. Cells are sign-off's count without buffers and ties; a top counts
its own cells only.

==============  ============  =======  =============  ======  ================  ==============  =====
Configuration   Verdict       Release  Checks passed  Failed  IR VDD / VSS (%)  Power (mW, TT)  Cells
==============  ============  =======  =============  ======  ================  ==============  =====
sse_slice       SIGNOFF PASS  true     29             -       0.333 / 0.317     68.03           56754
sse_slice_revb  SIGNOFF PASS  true     30             -       0.333 / 0.317     68.04           56831
sse_top         SIGNOFF PASS  true     30             -       1.682 / 1.874     550.3           24368
sse_top_revb    SIGNOFF PASS  true     31             -       1.682 / 1.875     550.4           24368
==============  ============  =======  =============  ======  ================  ==============  =====

Setup and hold slack (ps) per mode and corner, extracted:

====  ======  ===============  ===================  =============  =================
Mode  Corner  sse_slice (ps)   sse_slice_revb (ps)  sse_top (ps)   sse_top_revb (ps)
====  ======  ===============  ===================  =============  =================
func  SS      +1.4 / +10.3     +1.4 / +10.1         +2.6 / +5.3    +2.6 / +5.3
func  TT      +227.8 / +8.6    +227.6 / +8.3        +159.9 / +9.9  +159.9 / +9.9
func  FF      +270.6 / +4.9    +270.5 / +4.9        +247.8 / +5.0  +247.8 / +5.0
scan  SS      +3724.0 / +10.3  +3724.1 / +10.1      +3.5 / +5.3    +3.5 / +5.3
scan  TT      +3810.5 / +8.6   +3810.3 / +8.3       +216.8 / +9.9  +216.8 / +9.9
scan  FF      +3853.4 / +4.9   +3853.3 / +4.9       +332.9 / +5.0  +332.9 / +5.0
====  ======  ===============  ===================  =============  =================

Other figures of the reports: port register skew at the top 44.96 ps of
50.86 (FF, 0 of 203 registers over) in both revisions; the levels check of
each top read its own slice's report (PASS); mutants at the slice 29 of 30
and control 20 of 20, at the top 28 of 30 and 20 of 20, in both revisions;
DRC 0 violations on every configuration. The loop slack is the flow's
figure (section 2): +278.3 ps in revision A and +79.3 ps in revision B.

5. The project's checks
=======================

Both revisions' checks passed (make checks-revb and the signoff-checks
recipe, 46.9 and 44.3 minutes):

* floorplan: slice 52.7% (B 52.8%), 156.38 x 187.11 um, 8 banks, 4 scan
  chains; top 715.39 x 394.74 um, channels 11.664 um at most, spine
  11.880 um, keep-out clear, 36 chains;
* cells: slice 60,055 (B 60,157) and top 26,351 against the corrected plan;
* SLVT: slice 0 (B 3 of 64,423 cells), top 9 of 36,362;
* scan shift of every chain: slice 9,624 flops (B 9,630), top with its
  eight slices 83,932 flops (B 83,980) in 36 chains;
* four-state reset: no unknown control sample at either level;
* flat timing of both levels (ps, setup / hold): revision A SS +2.6 /
  +5.3, FF +161.5 / +5.0; revision B SS +2.6 / +5.3, FF +163.5 / +4.9.

Revision B's checks were first run by the chain at 10:18, beside revision
A's top sign-off, and were stopped at 10:39 (no row, since timed.py was
stopped with them), because their flat timing reads revision B's sign-off
parasitics and the sign-off run given again empties its folder first. They
were given again at 11:23, after that run had written its parasitics
(10:38); the three SPEF files were the same by sha256 when it ended.

6. Hand-off
===========

``make handoff`` collected 40 files (2.10 GB, hard links) into
build/handoff/reva and build/handoff/revb, with MANIFEST.txt naming commit
76615c2 and, for each file, its size, SHA-256, source, the sign-off run
that judged it (all four PASS) and how that run used it. Per revision: the
slice's GDS, final and synthesized netlists, SPEF of SS, TT and FF, SDC of
func and scan, LEF abstract and Liberty of SS, TT and FF; the top's GDS,
netlists, SPEF and SDC. The three SPEF files of a configuration are one
file (one set of RC rules serves every corner in sign-off). handoff.py
checks each file's hash against the sign-off report that read it and
fails on a missing or changed file.

7. What stays open
==================

Nothing fails sign-off and signoff/pending is empty. The open items of the
README stand: thin margins (top setup +2.6 ps, hold near +5 ps, port skew
45.0 of 50.9 ps, revision B's loop slack +79.3 ps), the edge fix shown on
probes only, three surviving mutants, the slice cycle model partly taken
from the RTL, revision B's slew repair by SLVT swaps and its top judged on
revision A's abstract, the fifth routed round that does not repair setup,
and the top bench's 66 s.
