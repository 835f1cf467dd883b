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
working session, so the command was interrupted at 19:54 UTC, as the top's
third routed round began, and given again, unchanged, in the same folder
at 20:25 UTC. Make went on from the stages that had finished, since every
stage output is written only when its stage ends and an interrupted target
is deleted. The second part ended at about 00:45 UTC, so the chain took
about 9.5 hours of running time in all.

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

4. Second part
==============

Given again, make wrote the slice's views again (their content is
unchanged, and the top's stages depend on their own inputs only), ran the
slice's sign-off again beside the top's third round, and went on with the
top. The slice's second sign-off gave SIGNOFF PASS, 29 checks (the lock
check now passed, since the lock was in reach).

The top's remaining stages equal run 16's byte for byte (cmp on 5_6_eco,
5_7_eco, 5_8_eco, 5_9_vias and 6_final .odb, on 6_final.v and 6_final.def;
the GDS differs only in its header date). No round stopped on a pin
without access::

    5_6_eco    wns     -7.8  tns       -8.3  hold    -84.9  cells 1040133  util  88.0
    5_7_eco    wns     -1.1  tns       -1.1  hold      4.9  cells 1040094  util  88.0
    5_8_eco    wns    -13.8  tns      -19.0  hold      5.0  cells 1040227  util  88.0
    5_9_vias   wns      2.6  tns        0.0  hold      5.0  cells 1040227  util  88.0
    6_final    wns      2.6  tns        0.0  hold      5.0  cells 1040227  util  88.0

The rounds took 26, 21 and 24 minutes, the fix stage, finish and GDS 8
minutes. The top's sign-off (six jobs on cores 8 to 13) took 2 hours 29
minutes, 2 hours of it in DRC over 576 windows.

5. Sign-off
===========

Both levels passed::

    SIGNOFF PASS sse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's figures equal run 16's in every one of its 94 figures but the
bench's simulation time (42.3 s against 39.8 s), and its record check
against runs/signoff.csv passed (17 of 17). The table gives the slack of
each level in each mode.

============================  ==========  ==========  ==========  ==========
Slack (ps)                    slice func  slice scan  top func    top scan
============================  ==========  ==========  ==========  ==========
setup SS                      +1.4        +3724.0     +2.6        +3.5
setup TT                      +227.8      +3810.5     +104.1      +216.8
setup FF                      +270.6      +3853.4     +153.3      +332.9
hold SS                       +10.3       +10.3       +5.3        +5.3
hold TT                       +8.6        +8.6        +9.9        +9.9
hold FF                       +4.9        +4.9        +5.0        +5.0
============================  ==========  ==========  ==========  ==========

Static IR drop was 0.33% in the slice and 1.87% at the top (worse rail),
port skew 45.0 ps at the top against 50.9, power 68.0 mW for the slice and
550.3 mW for the top.

6. Project checks
=================

The checks that make runs after both sign-off runs all passed:

- check_floorplan: slice 52.7% utilization, 156.38 x 187.11 um, 4 chains
  of 2,406 flops; top 715.39 x 394.74 um, channels 11.664 um at most,
  spine 11.880 um, keep-out clear, 36 chains.
- check_cells: slice 60,055 cells, top 26,351 (both over their plan, as
  listed in signoff/pending).
- check_slvt: slice 0 SLVT cells of 64,303, top 9 of 36,362.
- check_reset: no unknown control output after reset at either level.
- check_scan_shift: slice 4 chains, 2,470 shift cycles (147 s); top
  36 chains, 83,932 flops, 2,470 shift cycles (25 minutes).
- flat timing: SS setup +2.6 ps, hold +5.3 ps; FF setup +161.5 ps, hold
  +5.0 ps; the core clock's registers span 252.8 ps across the levels at
  SS and 168.8 ps at FF.

7. Result
=========

``make -j2 signoff`` rebuilt both levels from a clean checkout to GDS, ran
sign-off on both (SIGNOFF PASS at each) and ran the project's checks, which
passed. Its last lines were::

    sse_slice: PASS
    sse_top: PASS
    rc=0

Every stage output equals that of the runs recorded before (slice
run 15, top run 16), so those records' figures stand as make's. The chain
is repeatable only at the pinned thread counts, and it does not fit in
one working session on this machine.
