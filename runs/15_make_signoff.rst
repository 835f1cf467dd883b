=========================================
Run 15: make signoff from an empty build
=========================================

1. Run
======

The machine was replaced between sessions, and with it every build folder:
top_18's databases and the outputs of its sign-off run top_t18, whose drc,
goals, levels, faults and record had not reported, are gone, so top_t18
has no verdict. This run builds both levels again from the repository
(commit 98b17d0 onwards) into an empty build folder, stage by stage along
the chain that ``make -j2 signoff`` runs::

    taskset -c 0-5 make route FLOW_THREADS=6
    taskset -c 0-5 make slice-views              # six threads, signoff.mk
    make top-gds                                  # eight threads, cores 0-7
    signoff run signoff/sse_slice.toml -j 6 ...   # beside the top's build

The slice is built at six threads, as in run 14, and the top at eight.

2. Slice, synthesis to detailed route
=====================================

Every figure up to the detailed route equals run 14's (same RTL, same flow
inputs, six threads), so the chain repeats exactly::

    synth: 60063 cells
    scan flops 9624, clock gates 25
    floorplan: cells 8442 um2, macros 5618 um2, core 154.22 x 184.95 um, die 156.38 x 187.11 um
    3_1_global wns -27.2  tns -129.3   hold -17.8  cells 63495  util 50.9
    3_place    wns  -3.3  tns   -5.2   hold   5.1  cells 63789  util 51.0
    4_cts      wns   0.3  tns    0.0   hold   4.8  cells 67999  util 52.6
    5_1_grt    wns -18.4  tns  -47.7   hold   4.8  cells 68162  util 52.6

The detailed route took 50 minutes on six cores (peak 23.4 GB) and left no
violation. Synthesis to global route took 20 minutes.

3. Slice clock slew
===================

Run 14's only miss at sign-off was the clock slew at
g_bank[7].u_bank_read_reg.read_data[24]$_DFFE_PP_/CLK (61.2 ps at TT,
limit 60). A probe on this run's 5_route (one corner loaded at a time,
extracted parasitics) read that pin at 76.1 ps at SS and 64.9 ps at TT. Its
leaf, clkbuf_leaf_146_core_clk_regs (BUFx12f, 21 sinks), also drives the
clock pin of bank 3's SRAM, joined there as the nearest register's leaf;
the buffer's own output slew was 53.5 ps at SS. The ECO's leaf split
orders the sinks along the leaf's longer side and moved the upper half,
while the worst sinks (the bank's clock pin and the far read registers)
lay in the lower half and stayed on the first buffer.

flow/lib/eco.tcl now moves the half that holds the worst sink. After the
first round (5_3_eco) the same probe at TT reads:

    worst register clock pin   54.3 ps  (g_engine[3] input_clk branch, not a leaf)
    leaf 146                   under 43 ps

The round split eight leaves (worst slews 50.2 to 76.1 ps at SS) and
added 196 cells; its detailed route ended with no violation.

4. Slice, second round, finish and sign-off
===========================================

::

    5_3_eco_before wns 1.7  tns 0.0  hold -2.5  (5_route, as in run 14)
    5_4_eco_before wns 1.2  tns 0.0  hold -5.9  (5_3_eco)
    6_final        wns 1.4  tns 0.0  hold  4.9  cells 517420  util 52.7
    6_final        loop wns 278.3 over 785 loop registers

The second round split leaf 146's new half once more (52.7 ps at SS, 5 of
10 sinks) and added 31 cells. The rounds took 30 and 25 minutes, finish,
GDS and the three views (one session a corner) 15.

Sign-off (signoff run signoff/sse_slice.toml -j 6, cores 8 to 13, 20
minutes): SIGNOFF PASS, 29 checks passed; not applicable: frozen,
antenna, rebuilt, levels, faults::

    setup  func SS +1.361 ps   TT +227.8 ps   FF +270.6 ps
    hold   func SS +10.3 ps    TT +8.6 ps     FF +4.903 ps
    setup  scan SS +3724.0 ps (10 ns clock)
    clock slew at TT 54.25 ps (limit 60), skew 44.5 ps, port skew 13.0 ps
    clock latency at SS 289.8 ps
    IR drop 0.333% (2.33 mV), power 68.03 mW (TT, workload)
    60,055 cells after synthesis, 64,303 placed, die 156.384 x 187.11 um,
    core 28,523.7 um2, utilization 52.7%, 382,868 um of wire, no router
    violation
    lines 99.8%, branches 99.8%, mutants 93.3% (control 95.0%)
    drc on 61 of the die's 304 windows

The rtl check again rests 16 of 29,517 compare points on random
simulation (the bank read registers' pending and read tags, bit 14), as
in run 11. This is the first slice built by make from the frozen RTL that
passes sign-off, and it replaces run 11 as the signed-off slice. The same
sign-off ran again with --record (build/signoff/sse_slice_rec), which
wrote the slice's rows in runs/signoff.csv.

The top's scan, floorplan and grid stages had first run on views written
from the slice's 4_cts; the routed abstract's blockages differ from those
(186.854 against 186.053 um tall), so those stages were deleted and run
again on the final views before placement.

.. image:: 15_final.png

The slice's final layout (flow/lib/picture.py on 6_final.def): the eight
SRAM banks stand in two rows of four across the north part, and the loop
block's region (hatched) lies below them.

5. Slice, the project's checks
==============================

On run 15's slice (make check-floorplan-slice CHECK_STAGE=6_final,
scripts/check_scan_shift.py, make check-cells check-slvt)::

    utilization  PASS  52.7 %       band 47 .. 57 %
    outline      PASS  156.38 x 187.11 um, height/width 1.1965
    pins         PASS  69 pins, core_clk +0.01 um from the middle
    macros       PASS  8 banks, streets 14.01 um
    layers       PASS  signal M6, supply M6
    scan         PASS  4 chains, 9624 flops, lengths 2406
    scan shift   PASS  4 chains, 9624 flops, 2470 shift cycles (135 s)
    cells        sse_slice 60055 (plan 27000), sse_top 26351 (plan 17000)
    SLVT         0.0% of 64303 cells (limit 28%)

check-slvt fails on the top, whose 6_final does not exist yet.

6. Top chain: the grid patch on a fresh grid
============================================

The top's chain ran the grid patch (flow/sse_top/grid_patch.tcl, stage
5_5_grid) between the second and third routed rounds, since top_16 had
been routed on an older grid. A probe on this run's 5_1_grt
(FLOW_PATCH_IN=5_1_grt, output discarded) stopped with "the rebuilt grid
differs below M7 in 508 shapes": the power stage of a fresh build lays
254 edge-rail jumpers (an M3 wire and a V2 via each) before routing, the
patch takes every special wire up and lets pdngen build the grid again,
and compares before laying the jumpers anew. The third round now takes
5_4_eco unless TOP_ROUND3_IN=5_5_grid is given, which only a database
routed on an older grid needs.

7. Top, synthesis to detailed route
===================================

make top-gds (eight threads, cores 0 to 7) on run 15's slice views, from
00:06 UTC::

    place: 21497 cells of the central modules in the central region, 541 nets leave it
    scan: 4 chains stitched over 6940 of 6940 flops, 186 scan port repeaters
    3_place    wns  -17.2  tns  -130.6  hold   3.1  cells 39466  util 87.7
    4_cts      wns  -39.4  tns  -497.0  hold   4.4  cells 46700  util 88.0
    5_1_grt    wns  -93.1  tns -2019.2  hold -12.7  cells 47805  util 88.0
    5_route    wns  -94.3  tns -1465.4  hold -35.7  cells 47805  util 88.0
    5_route    electrical: 96 slew or capacitance violations, 53 clock pins
               over 50 ps, worst clock slew 119.0 ps at
               u_queue.write_pointer[1]$_SDFFE_PN0P_/CLK

These follow top_16's figures on run 11's slice (placement -17.2 ps,
global route -98.3 ps, detailed route -77.4 ps and hold -32.4 ps); the
routed ECO rounds are what closed top_16 to top_18. The detailed route
took 35.6 minutes (peak 22.0 GB) and left one violation::

    Short  net724 against u_slice_a2_r1  M6  (541.749, 182.016) - (541.980, 182.048)

This is the same kind of short as every round of top_16 to top_18 left,
and at the same place as net2072's in top_18 (an M7 run at x = 541.776 um
dropping onto M6 at slice a2_r1's blockage edge). That suggests a fixed
cause at that M7 track rather than chance, but the via and the blockage
there have not been examined in this run. The chain's rounds
lay the net again and close the strip around the marker;
edge_vias.tcl mends what the last round leaves.

.. image:: 15_top_5_route.png

The routed top (make top-image-5_route): two rows of four slices, the
spine between them, the central block and, below it, the PLL keep-out
(hatched).

The first routed round (5_3_eco) started at 01:41 UTC. The session had
to land before it ended, so this run stops at 5_route plus a round in
progress; make top-gds resumes from the last saved stage.
