=================================================
Run 24: a hub for the late port leaves of the top
=================================================

1. Run
======

Run 24 gives the top's fifth routed round again with the port-leaf hub of
commit 840de73, on run 22's databases up to the fourth round, and signs off
both revisions of the top with the release bars. The build folder
(/var/cache/sse-run24, not kept in the repository) is a clone of 840de73
with a copy of the build folder of run 22's copy (section 6 of
runs/22_mended_rebuild.rst): the slices, both revisions, and the top up to
its fourth round (5_7_eco). The fifth round and the stages after it were
moved aside and given again; the earlier stages were marked old, since the
hub runs in the fifth round only and the code paths of rounds 1 to 4 are
the same at 840de73::

    make -o build/sse_top/5_7_eco.odb -o build/sse_slice/6_final.gds build/sse_top/6_final.gds
    make -o build/sse_slice_revb/6_final.gds -o build/sse_slice_revb/views/sse_slice_SS.lib \
         -o build/sse_top/6_final.odb -o build/sse_top/6_final.def revb-top
    signoff run signoff/sse_top.toml --release -j 7 --out build/signoff/sse_top
    signoff run signoff/sse_top_revb.toml --release -j 6 --out build/signoff/sse_top_revb

The slices were not built again: their layouts and release runs are run
22's (runs/22_mended_rebuild.rst, sections 2, 3 and 5), and no input of
theirs changed since.

2. Why a hub
============

Run 22's first sign-off of the top failed its clock checks on the
cand_data registers: port skew 53.5, 60.7 and 63.0 ps after the mean clock
arrival at SS, TT and FF (limit 50.9 ps) and 63.7 ps of clock slew at TT
at cand_data[44] (limit 60 ps). A probe of the final database of run 22's
copy (SS and FF, the registers' clock arrival against the mean as sign-off
measures it) shows where they come from::

    mean register clock arrival   SS 604.7 ps   FF 365.9 ps
    port_clock_buffer_0_clkbuf_leaf_52 at (295.1, 202.5) um   out SS 471.9
      -> 150 um -> wire2078 at (444.5, 199.0)                 in 511.9, out 548.7
      -> 80 to 170 um -> clkbuf_leaf_52 and its four splits   in 590.2 to 610.8
      -> cand_data[41], [36], [22], [52], [15], [62]          SS 655.7 to 658.2, FF 426.6 to 429.0
    clkbuf_leaf_53 (623.3, 197.4) and clkbuf_leaf_54 (634.6, 196.0), each fed
      over about 320 um from the trunk at x = 385 with repair buffers
    cand_data[44] at x = 620.5 on clkbuf_leaf_52_..._split_split_split_split
      at x = 542.9, whose other sinks stand at x = 504

The feeds are long wires, whose delay shrinks less than cell delay at the
fast corner, so the same registers stand further from the mean at FF than
at SS. The nearest clock buffers ahead of the clock gates are the core_clk
tree's leaves clkbuf_leaf_2 to 5 at x = 533 to 538, which drive the
candidate queue's entry clock gates at 478 ps (SS, mean of early and late).

The hub of commit 840de73 (flow/sse_top/eco.tcl, fifth round) feeds the
late port leaves from there over cells rather than wire: a feed buffer
beside the tap, a wire to the leaves' mean position, delay cells added one
at a time while the port registers stand earlier than the aim (+15 ps at
SS), and a driver. A trial of the procedure, sourced by hand on the final
database of run 22's copy, put the hub's port registers at +18.0 ps (SS)
and +16.3 ps (FF) after the mean on average with three delay cells, and
read -9.9 ps at SS on cand_ready to cand_data[34]; the round below was the
first run of the committed code.

3. Fifth round and fix stage
============================

The round, from the fourth round's routed database (5_7_eco)::

    5_8_eco_before wns -61.7 tns -319.7 hold -6.5
                   clock pins over 50 ps 3, worst clock slew 70.3 ps at cand_data[44]/CLK
    eco: unskew took 23 skew buffers off 10 port registers
    eco: hub: cand_data[44] moved from clkbuf_leaf_52_core_clk_regs_split_split_split_split
              to clkbuf_leaf_53_core_clk_regs, 3.7 um away
    eco: hub: sample_valid late on clkbuf_leaf_1_core_clk_regs_split, 346.7 um from the
              nearest hub leaf: left
    eco: hub: 5 leaves at (603.5, 196.2) um, tapped from clkbuf_leaf_4_core_clk 69.9 um away
    eco: hub: wire2082, wire2083, wire2089, port_clock_buffer_1_clkbuf_leaf_54,
              wire2087, wire2088, port_clock_buffer_1_clkbuf_leaf_53 removed
    hub port registers against the mean (mean, least, most; ps)
                       SS                     FF
      no delay cell    -37.4 -45.6 -32.0      -17.4 -22.6 -12.2
      1 delay cell     -19.0 -27.2 -13.6       -6.3 -11.5  -1.1
      2 delay cells     -0.8  -9.0  +4.6       +4.8  -0.5  +9.9
      3 delay cells    +17.4  +9.2 +22.8      +15.8 +10.6 +21.0
    eco: wire598 split, 32 of 63 loads moved
    eco: 24 cells added, 0 resized, 50 nets to route again
    5_8_eco wns -107.0 tns -500.6 hold 4.1
            0 slew or capacitance violations, clock pins over 50 ps 0,
            worst clock slew 50.0 ps at smp_data[24]/CLK

The fix stage (5_9_vias) and the final database::

    edge_vias: 5 drivers to SLVT for slew, 0 pins over 320 ps after the swaps
    edge_vias: 54 cells to a faster flavour; setup at SS 8.3 ps, hold at FF 4.4 ps
    6_final    wns 8.3  tns 0.0  hold 4.1  cells 1039240  util 88.0

As in run 22, the round's own view of the port paths (cand_data[34] at
-108.8 ps) is not sign-off's, since the port budgets count from the
register nearest the mean clock arrival that the SDC finds when it is
read; the fix stage reads the SDC after the parasitics, as sign-off does.

runs/24_top_final.png is the final layout.

4. Sign-off of revision A's top
================================

Revision A's top was signed off with the release bars at seven jobs on
cores 0 to 6, from 20:10 to 21:57 (drc 6,175 s)::

    SIGNOFF PASS sse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: synth_cells=26312 cell_area_um2=5789.8 wire_length_um=3.7162e+05 power_mw=551.03
             setup_slack_ns=0.001452 hold_slack_ns=0.004081 timed_endpoints=28979 exceptions=23

    setup/func/SS   +1.452 ps  cand_ready to cand_data[34]/D
    hold/func/SS    +4.081 ps  u_combiner.u_sort.shift_key[30] to g_slot[0].value[30]
    hold/func/FF    +4.408 ps  u_queue.entry[90] to u_queue.entry[252]/SI
    setup/scan/SS  +15.627 ps  read_select[1] to core_value[5]
    port_skew/func/SS/core_clk  35.9 ps (at most 50.9), cand_data[53], mean 603.9 ps
    port_skew/func/TT/core_clk  38.3 ps, cand_data[48], mean 449.4 ps
    port_skew/func/FF/core_clk  41.0 ps, cand_data[48], mean 365.3 ps; 0 of 203 port registers over
    slew/func/TT                42.8 ps (at most 60), smp_data[24]/CLK; 0 of 6944 pins over
    ir drop/VSS 1.877% (at most 2.1), VDD 1.684%
    drc 0 markers of 258 rules; lvs, crossings 8 of 8, gatesim 18 of 18,
    mutants 28 of 30 and control 20 of 20, record 17 of 17

The worst port register is now cand_data[48], behind the skew stages
that the unskew step left on it (41.5 ps after the mean in the round's
view, under its 45 ps limit). The record check compares the run's main
figures with the release 1.0 rows of runs/signoff.csv; all lie within 2%
(setup +1.5 ps against +2.6, power 551.03 against 550.31 mW, wire length
371,625 against 367,892 um).

The project's checks on this layout::

    check_floorplan sse_top: PASS  (channels 11.664 um, spine 11.880 um, keep-out 45 x 45 um)
    check_slvt build/sse_top/6_final.odb: PASS  SLVT 0.1% of 37008 cells
    check_scan_shift build/sse_top/6_final.odb: PASS  36 chains, 83940 flops (revision A's slices)
    check_scan_shift build/sse_top/6_final.odb: PASS  36 chains, 83988 flops (revision B's slices)
    check_cells: PASS  sse_slice 60228 cells, sse_top 26312 cells
    flat_timing SS: PASS  setup wns 8.3  hold wns 4.1 ps
    flat_timing FF: PASS  setup wns 186.6  hold wns 4.4 ps

The flat timing reads the top's port paths from its own reference, so its
setup figure at SS differs from sign-off's.

5. Sign-off of revision B's top
================================

Revision B's top is revision A's database streamed with revision B's
slice (``make revb-top``; the two slice abstracts equal but for implant
layers). Its release run was first started beside revision A's at 20:19,
with its out-of-memory score raised and a watchdog that stops it when less
than 1.2 GB of memory is left. With both runs and the top's scan shift
check in memory, 46 of 47 GB were in use at 20:27; the scan shift check
was stopped (and given again from 20:59 on one core), and at 20:35 the
watchdog stopped revision B's run (957 MB left). Revision B's run was
started again at 20:35 at six jobs on cores 7 to 13 and ran to 22:34
beside revision A's (drc 6,771 s)::

    SIGNOFF PASS sse_top_revb: 31 passed; not applicable: antenna, rebuilt, faults
    figures: synth_cells=26312 power_mw=551.15 setup_slack_ns=0.001452 hold_slack_ns=0.004081
    frozen: 16 of 16 items, 0 changes against revision A's top (ports, netlist, pins,
            pin order, outline, placement, clock tree, M1 to M9)
    levels: build/signoff/sse_slice_revb/report.json says PASS
    port skew 35.9 / 38.3 / 41.0 ps (SS / TT / FF), clock slew 42.8 ps at TT
    ir drop 1.877% (VSS), 1.684% (VDD); mutants 28 of 30 and 20 of 20

Flat timing across both levels of revision B::

    flat_timing SS: PASS  setup wns 4.0  hold wns 4.1 ps
    flat_timing FF: PASS  setup wns 188.1  hold wns 4.4 ps

6. What is left
===============

All four configurations now have SIGNOFF PASS with the release bars
(slices in run 22, tops here). The hand-off views were written from these
runs (``make handoff``: 40 files with a manifest, each checked PASS against
the sign-off run that read or wrote it). The chain as a whole has not been
given from a clean clone at the release commit; the stages come from runs
22 and 24 as section 1 and README's status say.
