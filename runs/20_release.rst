======================================================
Run 20: release run, both revisions from a clean clone
======================================================

1. Run
======

Release 1.0 is built by one ``make -j3 signoff`` from a clean clone into an
empty build folder. The chain builds both revisions at both levels to GDS,
runs the four sign-off configurations and the project's checks of both
revisions, and collects the hand-off views. Its parts run side by side as
memory allows (README, Build), and each part's time and peak memory are
written to build/chain_times.csv::

    git clone <repository> sse-release && cd sse-release     # commit 54b330f
    taskset -c 0-5 make -j3 signoff

The outer ``taskset`` holds the parts that make does not pin (the slice's
stages, its views and the checks) to cores 0 to 5. The top runs on cores 0
to 7, revision B's slice on 9 to 14 and the slice's sign-off on 8 to 13,
as make pins them. The first part started at 03:19:56 UTC.

2. Slice, both revisions
========================

Every output of revision A's slice equals run 15's byte for byte (cmp on
1_synth.v, the .odb of every stage from 1_scan to 6_final, 6_final.v,
6_final.def, the LEF and the three Liberty views). Revision B's synthesis,
routed ECO, slew repair, final database, netlist, DEF and views equal
revb_01's byte for byte. The flow reported::

    6_final    wns      1.4  tns        0.0  hold      4.9  cells 517420  util  52.7
    6_final    loop wns    278.3 over 785 loop registers
    6_final    wns      1.4  tns        0.0  hold      5.0  cells 517053  util  52.8   (revision B)
    6_final    loop wns     79.3 over 789 loop registers

3. Times
========

The parts finished so far took the times below (build/chain_times.csv).
The peak is that of the largest single process of the part.

======================  =========  =========  ==========  =========
Part                    Start      Minutes    Peak (GB)   Exit
======================  =========  =========  ==========  =========
revb_synth              03:19:56   1.4        0.4         0
slice_build             03:19:56   137.1      24.6        0
slice_views             05:37:01   3.4        1.7         0
revb_route              05:40:25   37.2       24.1        0
top_to_global_route     05:40:25   47.0       3.1         0
revb_slice_to_views     06:17:40   8.9        2.4         0
======================  =========  =========  ==========  =========

The critical path runs through the slice (137 minutes), the top up to
global route (47 minutes) and the top's detailed route and rounds, as in
run 17; revision B's slice and the slice's sign-off lie beside the top.

4. Top
======

The top's stages equal runs 15 and 16 byte for byte as far as they have
run (1_synth.v, 1_scan, 2_floorplan, 3_place, 4_cts, 5_1_grt, 5_route,
5_3_eco and 5_4_eco .odb). Its detailed route took 38 minutes. The first routed round
stopped on a pin without access (DRT-1231) and was resumed once by make's
rule, as in every build so far::

    5_route    wns    -94.3  tns   -1465.4  hold   -35.7  cells   47805  util  88.0
    5_3_eco: detailed route stopped on pins without access, resumed (1)
    5_3_eco    wns    -65.9  tns    -896.2  hold   -38.5  cells 1040766  util  88.0
    5_4_eco    wns     -1.1  tns      -1.1  hold   -57.5  cells 1040239  util  88.0

The first routed round took 39 minutes with its resume, the second 24. The
first part was stopped at 08:12 UTC with SIGTERM to make's process group,
two minutes into the third round, at the end of the working session. Make
deleted nothing finished and left no 5_6_eco output. The second part gives
the same command again in the same folder, as run 17 did, after moving the
clone to the release commit. The commits after 54b330f change no input of
a layout rule (benches, models, cases, documents, records, the bench
sections of designs/, check scripts and the sign-off flags of
mk/signoff.mk), which the second part's record shows with git diff.

5. Sign-off in the first part
=============================

The slice's two sign-off runs of the chain ran beside the top's detailed
route, on the commit that the clone was made from, so with the benches
before run 19. Both gave SIGNOFF PASS: revision A in 23.5 minutes with a
peak of 10.1 GB (setup +1.361 ps, hold +4.903 ps, IR 0.33%, 68.03 mW),
revision B in 23.7 minutes with 10.6 GB (setup +1.386 ps, hold +4.874 ps,
ECO share 0.186%). Since the chain's sign-off steps always run, the second
part runs both again with the benches of run 19 and the release bars.

A release run of the slice (``signoff run signoff/sse_slice.toml --release``)
was made beside the chain on run 15's database, which the chain rebuilt byte
for byte, with the benches of run 19, on one core for most of its 90
minutes. It gave SIGNOFF PASS, 29 checks passed, with the release bars
(``release: true`` in its report, mutants 96.7% and control mutants
100%)::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 5375 s
    SIGNOFF PASS sse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A release run takes every check and refuses ``--only``, so the chain now
gives ``--release`` to all four of its sign-off runs (SIGNOFF_FLAGS in
mk/signoff.mk), which saves a second pass of four full runs.
