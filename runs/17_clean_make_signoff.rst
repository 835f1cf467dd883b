=================================================
Run 17: make -j2 signoff from a clean checkout
=================================================

1. Run
======

This run is the first ``make -j2 signoff`` as one command on a clean clone
of commit de3e20d, with an empty build folder and the thread counts that
make pins (slice six threads, top eight on cores 0 to 7, sign-off six jobs
on cores 8 to 13)::

    git clone <repository> sse-clean && cd sse-clean
    make -j2 signoff

It started at 14:42 UTC. The whole chain (slice about 2.3 hours, top about
4.5 hours, the top's sign-off and the project's checks) is longer than one
working session, so the command was interrupted before the session
ended, and is to be given again, unchanged, in the same folder. Make then
goes on from the stages that have finished, since every stage output is
written only when its stage ends and an interrupted target is deleted.

2. Slice
========

Every stage output of the slice equals run 15's byte for byte (cmp on the
.odb of every stage from 1_scan to 6_final, on 1_synth.v and on the three
Liberty views; the SPEF files differ only in their date line and the GDS
in its header date). So the slice's chain repeats exactly at six threads::

    synth: 60063 cells
    5_1_grt    wns  -18.4  tns  -47.7  hold  4.8  cells  68162  util 52.6
    6_final    wns    1.4  tns    0.0  hold  4.9  cells 517420  util 52.7
    6_final    loop wns 278.3 over 785 loop registers

The slice's sign-off in the chain (``signoff run signoff/sse_slice.toml -j
6``, 28 minutes, beside the top's build) gave SIGNOFF PASS, 28 checks
passed, with the same slack figures as run 15:

============================  ==========  ==========
Slack (ns)                    func        scan
============================  ==========  ==========
setup SS                      +0.001361   +3.724015
setup TT                      +0.227753   +3.810503
setup FF                      +0.270647   +3.853398
hold SS                       +0.010323   +0.010323
hold TT                       +0.008637   +0.008637
hold FF                       +0.004903   +0.004903
============================  ==========  ==========

Its lock check found no lock to compare in the clone's location and was
not applicable. A later ``--only lock`` run in the same clone, with the
lock in reach, passed (2 of 2).

3. Top
======

The top's outputs equal those of runs 15 and 16 byte for byte up to the
detailed route (1_synth.v, 1_scan, 2_floorplan, 3_1_global, 3_place,
4_cts, 5_1_grt, 5_route)::

    3_place    wns  -17.2  tns   -130.6  hold   3.1  cells 39466  util 88.0
    4_cts      wns  -39.4  tns   -497.0  hold   4.4  cells 46700  util 88.0
    5_1_grt    wns  -93.1  tns  -2019.2  hold -12.7  cells 47805  util 88.0
    5_route    wns  -94.3  tns  -1465.4  hold -35.7  cells 47805  util 88.0

The first routed round (5_3_eco) stopped in its detailed
route on a pin without access (DRT-1231), as in run 15, and make's rule
took up that net's wires and ran the round again by itself (one resume).
Its output equals run 15's byte for byte, whose stop was resumed by hand::

    5_3_eco: detailed route stopped on pins without access, resumed (1)
    eco: wires of 1 nets at pins without access taken up
    5_3_eco    wns  -65.9  tns   -896.2  hold -38.5  cells 1040766  util 88.0

The second round (5_4_eco, 26 minutes) also equals run 15's::

    5_4_eco    wns  -1.1  tns   -1.1  hold -57.5  cells 1040239  util 88.0

The top took 16 minutes from the slice's views to its clock tree, 33
minutes of global route, 60 minutes of detailed route, 29 minutes for the
first round with its resume and 26 for the second.

4. Stop
=======

The command was interrupted at 19:54 UTC, 5 hours 12 minutes in, as the
third round (5_6_eco) began. Make stopped that round's session and wrote
no 5_6_eco.odb; every stage before it stands complete. Still to run in
this chain: the third, fourth and fifth rounds, the fix stage, finish and
GDS of the top, the top's sign-off, and the project's checks (floorplan,
cells, SLVT, scan shift, four-state reset, flat timing). The slice's
sign-off target is phony, so it runs again when the command is given
again.

Since every output so far equals that of runs 15 and 16 at the same stage,
the chain is expected to reach run 16's top; that is a prediction, not a
result, until the rest has run.
