=================================================
Run 22: the mended RTL with the flow's fixes
=================================================

1. Run
======

Run 22 builds both revisions at both levels from commit bf3d960, which
adds to run 21's commit the peak tracker's one-register send order
(4932355), revision B's setup swaps (1525526), the routed rounds' net
split (f7b7d8c) and the top's edge fix (bf3d960)::

    git clone <repository> sse-run22 && cd sse-run22
    taskset -c 8-13 make -j3 signoff SIGNOFF_FLAGS=--record

The slice was started from f7b7d8c, and the clone took bf3d960 and the
record commits by ``git pull`` before the top's first stage; the slice's
layout inputs are the same at both commits. ``--record`` writes the
figures to runs/signoff.csv, since the layout moved (README, Build).
Build folder /var/cache/sse-run22, not kept in the repository. The run
was still going at the end of the working session (section 5).

=====================  ========  ========  =======  =========  ====
Part                   Start     End       Minutes  Peak (GB)  Exit
=====================  ========  ========  =======  =========  ====
revb_synth             09:05:39  09:06:31  0.9      0.4        0
slice_build            09:05:39  10:52:17  106.6    24.0       0
slice_views            10:52:18  10:55:03  2.8      1.7        0
revb_route             10:55:03  11:22:08  27.1     24.4       0
top_to_global_route    10:55:03  11:26:15  31.2     3.1        0
revb_slice_to_views    11:22:09  11:29:55  7.8      2.4        0
signoff_slice          11:22:09  12:01:35  39.4     10.0       0
=====================  ========  ========  =======  =========  ====

2. Slice, revision A
====================

The flow's figures (ps)::

    3_place     wns  -1.3  hold   4.8
    4_cts       wns  -9.0  hold   4.8
    5_1_grt     wns -14.9  hold   2.8
    5_3_eco_before (routed)  wns   9.9  hold -10.5
    5_4_eco_before           wns  10.4  hold -12.0
    6_final     wns  10.0  hold   4.8  cells 516784  loop 260.5

The first routed round split one net, as in run 21 but in another engine::

    eco: g_engine\[3\].u_engine/place7572 (BUFx3_ASAP7_75t_R) split, 31 of 62 loads moved, worst slew 368.9 ps

The second round found no net over 304 ps. The sign-off gave::

    SIGNOFF PASS sse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record. The figures
against release 1.0 (run 20, RTL before the mends):

=================================  ==============  ==============
Figure                             Run 20          Run 22
=================================  ==============  ==============
Setup func SS / TT / FF            +1.4 / +227.8   +10.0 / +247.2
                                   / +270.6 ps     / +285.4 ps
Hold func SS / TT / FF             +10.3 / +8.6    +12.8 / +9.0
                                   / +4.9 ps       / +4.8 ps
Setup scan SS                      +3724.0 ps      +3756.8 ps
Power (TT)                         68.03 mW        68.11 mW
Static IR drop                     0.333%          0.327%
Synthesized cells (sign-off)       60,055          60,228
Placed cells without fill          64,303          64,552
Cell area                          9,300.1 um2     9,321.7 um2
Mutants caught                     29/30, 20/20    29/30, 20/20
Coverage, lines / branches         99.81 / 99.84%  99.81 / 99.84%
rtl check                          pass            pass (7 of 7)
=================================  ==============  ==============

runs/22_slice_final.png shows the final layout (flow/lib/picture.py on
6_final.def).

3. Slice, revision B
====================

The netlist ECO added 115 cells. The route left -38.1 ps at SS into
engine 5's urgent register, which the flavour stage left, since it was
beyond the stage's 20 ps guard::

    flavor: setup miss at u_loop_block/g_engine[5].u_address_gen.urgent$_SDFF_PN0_/D of -38.1 ps, beyond the swap limit: left
    6_final    wns  -38.1  tns  -38.1  hold  4.9  loop 28.1

The chain's sign-off of revision B failed slack on that endpoint
(-0.03812 ns). Commit 4d2dc8b raises the guard to 60 ps. A run of the
stage on a copy of this run's 5_3_eco swapped an OA211 and two OR5 gates
to SLVT::

    flavor: 3 cells to a faster flavour for setup; setup at SS 4.0 ps, hold at FF 4.9 ps

Revision B's flavour stage, finish and views were given again in the same
folder from 4d2dc8b after the chain's sign-off ended (make revb-finish
revb-views, 12:10 to 12:18). Its sign-off with ``--record`` was stopped by
the end of the working session and given again in the next (12:43 to
13:21, three jobs on cores 11 to 13)::

    5_4_eco    wns      4.0  tns        0.0  hold      4.9  cells 516428  util  52.8
    6_final    wns      9.9  tns        0.0  hold      4.9  cells 516428  util  52.8
    6_final    loop wns     29.6 over 789 loop registers
    SIGNOFF PASS sse_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures against release 1.0 (blank where this record does not hold run 20's):

=================================  ==============  ==============
Figure                             Run 20          Run 22
=================================  ==============  ==============
Setup func SS                      +1.4 ps         +4.0 ps
Hold func FF                       +4.9 ps         +4.9 ps
Setup scan SS                                      +3754.2 ps
Loop slack (SS, flow report)       +79.3 ps        +29.6 ps
Power (TT)                         68.04 mW        68.13 mW
Static IR drop                                     0.327%
Synthesized cells (sign-off)       60,157          60,337
Cells added by the ECO             120             115, 3 resized
Changed share (limit 2%)           0.186%          0.178%
Mutants caught                     29/30, 20/20    29/30, 20/20
Coverage, lines / branches                         99.81 / 99.84%
=================================  ==============  ==============

The endpoint that failed in the chain's run is now the worst setup
endpoint, at +4.0 ps. The loop's slack fell from +79.3 to +29.6 ps, about
one gate level at SS; the cause was not studied.

4. Top
======

On run 22's slice views and with the edge fix, the top read::

    4_cts      wns  -70.8  tns  -1647.9  hold    4.3
    5_1_grt    wns  -86.4  tns  -2708.8  hold    4.6
    5_route    wns  -79.1  tns  -2320.5  hold  -26.6

against -39.4, -93.1 and -94.3 ps in run 15, and -100.7, -166.9 and -115.1
ps in run 21's probe. The detailed route (11:26 to 12:01, after revision
B's route) ended with no violation, where run 15's left one short at a
slice's edge.

The routed rounds, continued in the next working session (flow
figures in ps, the fix stage and finish on commit 942ff6c)::

    5_3_eco    wns  -72.1  tns -1494.6  hold -34.6   round 1, detailed route resumed twice (DRT-1231)
    5_4_eco    wns  -83.3  tns -3104.0  hold -78.4   round 2, resumed once
    5_6_eco    wns  -72.5  tns  -535.8  hold -34.2   round 3
    5_7_eco    wns  -61.7  tns  -345.4  hold   1.6   round 4, clock tree frozen
    5_8_eco    wns -130.8  tns  -590.4  hold   2.9   round 5, 23 skew stages off 10 port registers
    5_9_vias   wns   -77.7 tns   -77.7  hold   2.9   fix stage, one sweep (33 swaps)
    5_9_vias   wns    1.1  tns     0.0  hold   2.9   fix stage, three sweeps (44 swaps)
    6_final    wns    1.1  tns     0.0  hold   2.9   cells 1039259  util 88.0

Three groups of paths stood below zero after the third round:

- u_combiner.u_sort.g_slot[2].value to u_combiner.u_sort.ahead[2]
  (-72.5 ps, 27 gates). The slot register is clocked through its clock
  gate and two buffers at 660 ps, the ahead register from the register
  tree at 557 ps (SS, early derate). The two trees part at the port, so
  no pessimism is removed. Useful skew could not delay ahead[2]: its
  hold at FF was 8.0 ps on D and 5.4 ps on SI, against a margin of 8 ps.
- u_queue.read_pointer to cand_data (up to -48.1 ps, 24 endpoints). The
  rounds had put up to five skew stages on cand_data registers.
- u_queue.fill[4] to u_combiner.remaining and report_data (up to -19.4
  ps). fill[4] was clocked at 728 ps behind a split leaf, two repair
  buffers on the split's feed and three skew stages.

The fourth round stopped in setup repair before its first move::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_combiner.u_sort.g_slot\[2\].value\[0\]$_DFF_P_/QN' and net '_04007_' ...: found route to 1 pins, expected 2

Commit 7d139c8 repairs setup again without buffering moves after that
error, and the round then took 34 endpoints to one in its own view. The
fifth round takes skew stages off port registers that stand more than 45
ps after the mean arrival. It took 23 stages off ten cand_data registers,
and cand_data[48] fell from -58.2 to -135.0 ps (-130.8 ps routed). The fix
stage passed it over as beyond its limit. The other 33 swaps brought it
to -77.7 ps, the only endpoint below zero. Commit 942ff6c sweeps the
endpoints again while a sweep swaps anything. The fix stage was given
again on 5_8_eco and swapped 44 cells (24 from LVT to SLVT and 20 from
RVT to LVT, 13 of them hold buffers), which took every endpoint to +1.1
ps or more in the flow's view.
The rounds were marked old for it (``make -o``), since eco.tcl's content
was that with which rounds 4 and 5 were made, and rounds 1 to 3 had not
reached the new branch.

runs/22_top_final.png shows the final layout (flow/lib/picture.py on
6_final.def).

A trial of useful skew that leaves every register on a port path on its
leaf (commit 715ef4c, reverted by 663e4d3, so that this run's layout
stays what the committed flow builds) was started on a copy of 5_route
and stopped in its first round to free memory for the two tops'
sign-off. It has no result.

5. Sign-off of the slices with the release bars
===============================================

With their figures in runs/signoff.csv (commit 83083ae), both slices were
signed off again with ``--release`` in the same folder, at three jobs on
cores 8 to 10 and 11 to 13, beside the top's second round::

    SIGNOFF PASS sse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sse_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Revision B's run was killed out of memory 17 minutes in (40 GB in use,
with the top's round at 16 GB), and was given again alone at six jobs.
Their figures equal those of the ``--record`` runs: setup +10.0 and +4.0
ps at SS, hold +4.8 and +4.9 ps at FF, 68.11 and 68.13 mW.

The project's own checks on both slices passed (floorplan, cells, SLVT
share, scan shift of the four chains, reset), and on the top: floorplan,
cells (26,312 synthesized), SLVT share (24 of 36,993 cells) and the scan
shift of 36 chains through revision A's and revision B's slices. Flat
timing waits for the tops' sign-off.

6. Sign-off of the top
======================

Revision A's top was signed off with ``--record`` at seven jobs on cores 0
to 6, from 15:46. Two checks failed before the layout checks had
reported::

    FAIL  electrical   7 of 13 items passed
    FAIL  slack        32 of 33 items passed

The sign-off's own timing read::

    SS   worst setup -2.763 ps  cand_data[33]$_DFFE_PP_/D from cand_ready
         (and -1.0 ps at cand_data[35]); worst hold +5.2 ps
    TT   worst setup +120.8 ps, hold +4.9 ps
    FF   worst setup +182.0 ps, hold +2.9 ps

    max slew (limit 0.32 ns)  clone8725/A  0.330 SS  0.339 TT  0.359 FF
                              3, 5 and 9 pins over at SS, TT and FF, the
                              worst five on net598 (63 loads of the BUFx24
                              wire598)

The fix stage had read +1.1 ps at cand_data[33]. Its port budgets count
from the register nearest the mean clock arrival, which differs from
sign-off's (u_combiner.g_row[2].g_entry[2].value[30] at 604.7 ps at SS).
The crossings (8 of 8), gatesim, coverage, equivalence, rtl, mutants, IR
drop and LVS checks passed.

Commit bba6be2 gives slow nets' drivers their SLVT twin in the fix stage
and aims its setup swaps at +8 ps. On a copy of the build folder
(/var/cache/sse-run23) it took setup to +8.2 ps in the flow's view, but
net598's driver twin only moved its worst load from 0.359 to 0.356 ns, so
7 pins stayed over 0.32 ns. Commit feb3310 splits such nets in the fifth
round, as the slice's rounds do, and the fifth round was given again on
that copy from the fourth round's database (rounds 1 to 4 marked old,
since the split runs in the fifth round only)::

    eco: wire598 (BUFx24_ASAP7_75t_R) split, 32 of 63 loads moved, worst slew 359.2 ps
    eco: load_slew454 (BUFx24_ASAP7_75t_L) split, 23 of 46 loads moved, worst slew 318.6 ps

The split of load_slew454, which stood below the limit, left its copy's
input at 326.5 ps, and 324.2 ps after the fix stage's driver swap. Commit
5ffa290 splits only nets over the 320 ps limit itself. The fifth round was
given once more on the copy (16:47 to 17:21, with the fix stage, finish
and GDS)::

    eco: wire598 (BUFx24_ASAP7_75t_R) split, 32 of 63 loads moved, worst slew 359.2 ps
    5_8_eco    wns -130.8  tns -589.6  hold  2.5   electrical: 0 slew or capacitance violations
    edge_vias: 5 drivers to SLVT for slew, 0 pins over 320 ps after the swaps
    edge_vias: 53 cells to a faster flavour; setup at SS 8.2 ps, hold at FF 2.5 ps
    6_final    wns    8.2  tns    0.0  hold  2.5   cells 1039245  util 88.0

A sign-off run of that layout with ``--only slack,electrical`` (17:24 to
17:36, seven jobs) agreed::

    PASS  electrical   13 of 13 items passed
    PASS  slack        33 of 33 items passed
    figures: period_ns=1.0172 setup_slack_ns=0.008213 hold_slack_ns=0.002528
    SIGNOFF PARTIAL sse_top (not signed off): 2 passed; not run: ...

The first sign-off run of revision A's top, on the layout before these
changes, ended at 17:30 (104 minutes, drc 6,269 s at seven jobs)::

    SIGNOFF FAIL sse_top (not signed off): 26 passed; failed: slack, clocks, electrical;
        not applicable: frozen, antenna, rebuilt, faults, record
    fail port_skew/func/SS/core_clk: 0.053543 ns (at most 0.050863), cand_data[36] at 0.6582, mean 0.6047; 8 of 203 port registers over
    fail port_skew/func/TT/core_clk: 0.060662 ns, cand_data[36] at 0.5107, mean 0.4501; 32 of 203 over
    fail port_skew/func/FF/core_clk: 0.063037 ns, cand_data[36] at 0.429, mean 0.3659; 36 of 203 over
    fail slew/func/TT: 63.66 ps (at most 60), cand_data[44]$_DFFE_PP_/CLK; 1 of 6944 pins over

Its drc, lvs, IR drop (1.877%), power (551.2 mW), crossings, gatesim,
rtl and mutants checks passed. The port skew and the clock slew come from
the clock tree, which the copy shares with it (the fifth round and the fix
stage change no clock leaf), so a full sign-off run of the new layout,
started at 17:36, was stopped. The cand_data registers stand on leaves
that the port-leaf taps of clock.tcl aim within 25 ps of the mean before
routing. In the rounds their leaves took repair buffers on their feeds
(clkbuf_leaf_52 and clkbuf_leaf_54 behind wire2078 and wire2082), and
the round 5 view already had cand_data[22], [41] and [15] 64 to 65 ps after
the mean behind no skew stage. The split that the rounds gave
clkbuf_leaf_52 three times left cand_data[44] at 70.2 ps of clock slew at
SS in the flow's view.

A probe of the copy's 6_final (late arrivals at SS against the mean of
648.3 ps over the top's 6,223 core_clk register pins) shows how the
cand_data leaves are fed::

    clkbuf_leaf_52 <- wire2078 (-65.0) <- port_clock_buffer_0_clkbuf_leaf_52 (-146.3)
        sinks +47.7 to +53.3 ps
    clkbuf_leaf_54 <- wire2082 (-43.6) <- wire2083 (-126.6) <- wire2089 (-163.0)
        <- port_clock_buffer_1_clkbuf_leaf_54 (-236.7)          sinks +38.9 to +43 ps
    clkbuf_leaf_53 <- wire2087 (-60.4) <- wire2088 (-145.6)
        <- port_clock_buffer_1_clkbuf_leaf_53 (-233.8)          sinks +19.6 to +21.3 ps

The feeds from the taps to these leaves are long wires with repair
buffers on them. Wire delay does not shrink at the fast corner as cell
delay does, which is why the same registers stand further from the mean
at TT and FF (60.7 and 63.0 ps at sign-off) than at SS (53.5 ps). Flavour
swaps on the feed buffers would not mend that; a nearer tap would.

7. Not finished
===============

The top is not signed off in either revision. Its clock tree must bring
the cand_data port registers within the port skew limit and cand_data[44]
within the clock slew limit, which takes a round that edits the clock
leaves or a new tree; then both tops' sign-off, the flat timing across
both levels, the hand-off and a release run of the tops are still to
run. The copy's build folder (/var/cache/sse-run23) holds
the new top layout, and run 22's folder the slices and revision B.
