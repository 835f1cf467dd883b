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

The first routed round (5_3_eco) started at 01:41 UTC and was still
running when that session ended; make top-gds took it up again in the next
session (sections 8 and 9).

8. Top, routed rounds
=====================

Each round reads the routed database and its extracted parasitics, repairs,
and routes again the nets that it touched. Figures are the flow's (SS and
FF loaded together, setup at SS, hold at FF), as each round reported them::

    5_3_eco  wns  -65.9  tns  -896.2  hold  -38.5   (round 1)
    5_4_eco  wns   -1.1  tns    -1.1  hold  -57.5   (round 2)
    5_6_eco  wns   -7.8  tns    -8.3  hold  -84.9   (round 3)
    5_7_eco  wns   -1.1  tns    -1.1  hold   +4.9   (round 4, clock tree frozen)

Round 1 split 5 clock leaves, put 228 skew buffers before 128 registers,
added 21 port repeaters, and in all added 941 cells, resized 25 and laid
1,686 nets again. Its detailed route stopped after ten minutes on a pin
without access point that the round had not touched::

    [ERROR DRT-1231] Pin u_combiner.end_word\[41\]$_SDFFE_PP0P_/D does not have access point

It was run again from its saved placement with that net's wire taken up
(FLOW_ECO_RESUME=1), and routed clean (0 violations, 15 minutes). The
make rules now do this by themselves, up to three times, and keep the
stopped session's log (commit 05596a2). The router's short of 5_route
(net724 against slice a2_r1) was laid again in this round and did not
come back: no round of this run left a marker.

Round 2 (129 skew buffers before 57 registers, two leaves split again, 95
hold buffers) met setup in the flow's view but read hold -57.5 ps at FF
after its route, and round 3 -84.9 ps. The worst path in round 2
(a probe on 5_4_eco with full clock paths)::

    launch  u_combiner.u_sort.valid[5] clock at 343.0 ps (FF)
    capture u_combiner.u_sort.ahead[5] clock at 476.2 ps (FF), after
            clkbuf_leaf_43_core_clk_regs_split_split (input slew 209.2 ps,
            wire 69.5 ps from its parent) and five skew buffers
    hold    -57.5 ps; setup at SS into the same register +114.1 ps

The round's skew step had seen +45.7 ps of hold there and its hold
repair saw every endpoint met (+5.0 ps): the split leaves and skew stages
are new nets that the routed parasitics do not hold, and repair in the
same round timed them on wire-load estimates (EST-0027), without the
long wire from the parent to the split leaf. So each round that edits
the clock left hold misses that only the next round's parasitics show.

The fourth round now leaves the clock tree as it stands and repairs data
paths only (FLOW_ECO_DATA_ONLY=1, commit 7de7706), on the third round's
routed parasitics, which hold every clock edit before it. It found 6 hold
endpoints (worst u_queue.fill[1]/SI, -84.9 ps), inserted 24 hold buffers
and resized 3 cells for setup, laid 50 nets again, and its route left no
marker: hold +4.9 ps at FF, setup -1.1 ps on u_scheduler.rank[11][1].

Part of round 3's last step (after its database, parasitics and reports
were saved) failed, since eco.tcl was edited while the round ran; the
saved outputs are complete and round 4 was run on them. The edit does
not change what a round without FLOW_ECO_DATA_ONLY does.

9. Top, the port budgets' reference, fix stage and final
========================================================

The port budgets count from the register clock pin nearest the mean clock
arrival (at_mean_arrival), found when the SDC is read. Read before the
routed parasitics, as the fix stage and the final report did, it found
u_scheduler.rank[6][1] (behind two skew stages) and gave -82.9 ps on
port paths (fe_valid into the sample clock gate, cand_ready into
u_queue.fill[4]); read after them, as sign-off reads it, it finds
smp_valid and the same database reads -1.1 ps. A probe on 6_final with
the SDC read after the SPEF::

    reference pins: apb_clk shadow_length[21], core_clk smp_valid
    setup  u_scheduler.rank[11][1]/D  -1.14 ps (the only miss)
    hold   u_combiner.u_sort.ahead[5]/D  +4.88 ps (FF)

The fix stage (flow/sse_top/edge_vias.tcl) and the final report now read
the SDC after the parasitics (commit 7e96c14). The fix stage also mends a
setup miss of a few ps by giving the slowest cells of its worst path the
next faster flavour of the same cell (R to L, L to SL: same layout and
pins, no new wire), kept only where the endpoint gains and hold at FF
stays met (commit d2b04d1)::

    edge_vias: 0 slice shorts among 0 markers in build/sse_top/reports/5_7_eco_drc.rpt
    edge_vias: _40940_ to OR4x2_ASAP7_75t_SL, setup at u_scheduler.rank[11][1]$_SDFFCE_PN1P_/D -1.1 -> 2.6 ps, hold at FF 4.9 ps
    5_9_vias   wns  2.6  tns  0.0  hold  4.9  cells 1040094  util 88.0
    6_final    wns  2.6  tns  0.0  hold  4.9  cells 1040094  util 88.0
    6_final    electrical: 0 slew or capacitance violations, clock pins over
               50 ps 1, worst clock slew 59.6 ps at u_queue.write_pointer[1]/CLK

Its first two starts stopped: a path object read after a later timing
query (a crash in getProperty), and a swap to an SL cell whose Liberty the
flow had not read (the flow reads L and R only). Both fix and finish
stages now read the SL views.

Times at eight threads: round 1, 24 minutes to its stop and 17 more
resumed; rounds 2 and 3 about 25 and 28 minutes; round 4, 20 minutes; the
fix stage, finish and GDS about 10 minutes once they ran through.

.. image:: 15_top_6_final.png

The final top (make top-image-6_final).

The project's checks on 6_final::

    check_floorplan sse_top: PASS  outline 715.39 x 394.74 um, 8 slices (R0 x4, MX x4),
        channels max 11.664 um, spine 11.880 um, keep-out 45 x 45 um clear,
        signal M7, supply M9, scan 36 chains over 6,940 top flops
    check_slvt build/sse_top/6_final.odb: PASS  SLVT 0.0% of 36406 cells (LVT 26173, RVT 10232, SLVT 1)

10. Top, scan shift simulation
==============================

scripts/check_scan_shift.py on 6_final with the slice's 6_final (core 14,
24 minutes) first failed on one chain::

    chain 33 (2072 flops): 200 of 398 bits wrong
    check_scan_shift build/sse_top/6_final.odb: FAIL  36 chains, 83932 flops, lengths 725..2406, 2470 shift cycles

Compared again with other lengths, chain 33's output matches the shifted
pattern exactly as a chain of 2,071 flops with no inversion (0 of 399
bits wrong), one place short. The kit's models have no delay, so a flop's
output changes in the time step of its clock edge; a register whose clock
comes through more buffers than its predecessor's can then take the
predecessor's new value, which puts one bit in two places in one shift.
The routed rounds put skew buffers on register clocks, which top_18 had
fewer of. The flop pair was not traced. Sign-off's hold in mode scan
passes at every corner (+5.0 ps at FF), so this is the simulation's race
and not the layout's.

The script now gives the simulated flops' outputs a delay of 10 ps
(latches and clock gates keep zero delay), commit a7f2490. Run again::

    check_scan_shift build/sse_top/6_final.odb: PASS  36 chains, 83932 flops, lengths 725..2406, 2470 shift cycles (1499 s)

Its test mode (make check-scan-shift-test, on the slice's 3_1_global)
still fails the copy whose first chain flop has its scan enable tied low,
and the missing netlist, and passes the clean netlist.

11. Top, sign-off
=================

signoff run signoff/sse_top.toml -j 13 --record (cores 0 to 12, 05:03 to
06:23 UTC, drc 4,657 s of it), on 6_final of section 9::

    PASS  size design structure equiv bench crossings coverage gatesim grid
          placement macros parasitics electrical constrained exceptions sdc
          rtl levels goals                     (every item)
    PASS  slack        33 of 33
    PASS  corners      11 of 11
    PASS  power        4 of 4    550.4 mW (TT, workload), each sse_slice at 68.03 mW
    PASS  mutants      2 of 2    28 of 30 caught (1 set aside), control 20 of 20
    FAIL  clocks       13 of 16
          fail port_skew/func/SS/core_clk: 0.20894 ns (at most 0.050863), u_queue.fill[1]$_SDFFE_PN0P_/CLK at 0.8195, mean 0.6106; 20 of 203 port registers over
          fail port_skew/func/TT/core_clk: 0.16316 ns (at most 0.050863), u_queue.fill[1]$_SDFFE_PN0P_/CLK at 0.6234, mean 0.4602; 12 of 203 port registers over
          fail port_skew/func/FF/core_clk: 0.13538 ns (at most 0.050863), u_queue.fill[1]$_SDFFE_PN0P_/CLK at 0.512, mean 0.3767; 8 of 203 port registers over
    PASS  lvs          7 of 7    (metal and vias traced to the cells' pins; no device deck)
    PASS  ir           2 of 2    VDD 1.6819 %, VSS 1.8743 % (at most 2.1)
    PASS  routing      6 of 6    0 opens, 0 shorts, 0 violations
    PASS  drc          3 of 3    576 of the die's 2,880 windows
    SIGNOFF FAIL sse_top (not signed off): 28 passed; failed: clocks

Slack items (ns)::

    setup/func/SS   0.002614  u_scheduler.remaining[0][6] to u_scheduler.rank[11][1]
    setup/scan/SS   0.003524  read_select[3] to core_value[0]
    setup/func/TT   0.17048   fe_valid to u_input.u_sample_gate.u_icg/ENA
    setup/func/FF   0.25466   fe_valid to u_input.u_sample_gate.u_icg/ENA
    hold/*/FF       0.001468  cand_ready to cand_data[11]
    hold/*/SS       0.005315  u_combiner.end_word[52] to u_combiner.u_sort.g_slot[6].value[14]/SI
    hold/*/TT       0.009869

Clock slew at TT 51.8 ps (at most 60) on u_queue.write_pointer[1]. The
port skew of apb_clk and of mode scan (10 ns test clock, at most 0.5 ns)
passes.

The clocks miss comes from the routed ECO's useful skew. Its test for a
port register (flow/sse_top/eco.tcl, is_port_register) sees only a port
or a port buffer on the register's own nets, and sign-off counts every
register on a port path: the cand_ready paths end on u_queue.fill[1] to
fill[4] through twelve gates, and those registers were put behind skew
stages in rounds 1 to 3. The miss is listed in signoff/pending with its
figures. Taking the test from the timing graph (registers that a path
from an input port reaches, or that start a path to an output port) and
giving the cand_ready paths their setup in another way is the next step;
it was not run in this session.

A probe on 6_final after the sign-off run (SS, SDC read after the SPEF;
it takes each register's late clock arrival, so its offsets run above
sign-off's, which takes the midpoint of early and late, and its set of
984 registers that start or end a port path is wider than sign-off's 203)
gives the setup slack into the registers that stand behind skew stages::

    register              clock after mean  stages  setup into it
    u_queue.fill[4]            +108.3 ps        4       +16.5 ps
    u_queue.fill[0]            +136.9 ps        5       +85.8 ps
    u_queue.fill[2]            +153.2 ps        6       +93.2 ps
    u_queue.fill[3]            +153.9 ps        6       +95.7 ps
    u_queue.fill[1]            +263.2 ps       12      +150.9 ps
    cand_data[*] (32 of them)   +56 to +136 ps  1 to 5  +52.7 to +150.2 ps

Most of those stages could go within the limit. u_queue.fill[4] could
not: its clock brought back within 50.9 ps of the mean would leave the
cand_ready path into it (twelve gates) tens of ps short, so that path is
the one to change.

An experiment round tried it (not in make's chain; eco.tcl with
FLOW_ECO_DATA_ONLY=1 FLOW_ECO_UNSKEW=1, FLOW_ECO_IN=5_7_eco,
FLOW_ECO_OUT=5_8u_eco, eight threads). The new unskew step takes skew
stages off each register on a port path, the one nearest the register
first, until its clock stands within 45 ps of the mean at every corner as
sign-off's sdc.tcl measures it::

    eco: unskew took 87 skew buffers off 20 port registers
         (u_queue.fill[0] to fill[4], u_queue.read_pointer[3], 14 cand_data registers)
    [INFO RSZ-0094] Found 6 endpoints with setup violations.
       0* | ... | WNS -45.707 | ... | EnTNS -107.3 | 6 | u_queue.fill\[4\]$_SDFFE_PN0P_/D
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_34234_/Y' and net '_17323_'

The 20 registers are as many as sign-off counts over the limit. With their
stages off, the repair's view reads -45.7 ps on u_queue.fill[4] (six
endpoints, -107.3 ps in all), and setup repair stopped in its first move
with RSZ-0074 (a rebuffer on the cand_ready net could not build its tree
from the incremental global route), so the round did not finish and
nothing of it is kept. The layout that was signed off is 6_final of
section 9. The cand_ready path needs about 46 ps, which no clock move
within the port skew limit gives.

(Run 16 found this experiment at fault: its unskew step read each
register's arrival without a timing update between the stages that it
took off, so every stage went. With the update, 47 stages came off, the
cand_ready path into u_queue.fill[4] was 13.8 ps short, and two cells in
SLVT mended it; the top then passed sign-off. See
runs/16_port_skew_round.rst.)

Flat timing (make flat-timing FLAT_OUT_TOP=build/signoff/sse_top
FLAT_OUT_SLICE=build/signoff/sse_slice, core 13)::

    flat_timing SS: unannotated drivers 0 with loads, 0 partially, 2810 without loads (not counted)
    core_clk   top           6217        514.7        873.7
    core_clk   slices       77056        514.3        696.0
    core_clk   across                     skew        359.4
    flat_timing SS: FAIL setup  setup wns -8.0 tns -14.5  hold wns 5.3 tns 0.0 ps
    flat_timing FF: PASS  setup wns 153.6 tns 0.0  hold wns 4.9 tns 0.0 ps

The SS misses are output budgets in mode func: a slice's scan_out through
the top's repeaters to scan_out[16] (-8.0 ps) and scan_out[28] (-6.6 ps),
timed against the flat mean clock arrival over the top's and the slices'
registers (the slice register u_slice_a2_r1/beat_tag[79] as reference),
which lies later than the top's own (+5.0 ps on the same output in the
top's sign-off). Listed in signoff/pending as top_flat_timing.

The row of runs/signoff.csv for sse_top is this run's (--record).
