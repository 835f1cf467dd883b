===================================================
Top 18: fifth routed ECO round and routed-database fixes
===================================================

1. Run
======

Run 18 is top_17's database (5_7_eco, runs/top_17_eco_rounds.rst) taken
through one more round of flow/sse_top/eco.tcl, the new fix stage
flow/sse_top/edge_vias.tcl and the finish stage, in build/flowTopC on
eight cores:

=============  ==============================================  ==========
Stage          Input                                           Time
=============  ==============================================  ==========
5_8_eco        5_7_eco, its parasitics and router report        51 min
5_9_vias       5_8_eco, its parasitics and router report        6 min
6_final        make top-final TOP_ECO_LAST=5_9_vias             3 min
6_final.gds    flow/lib/gds.py, as make top-gds runs it        4 min
=============  ==============================================  ==========

A first attempt at 5_8_eco, with the ECO as it stood at commit 05fdf33
and the strip blockages of section 4, was discarded (section 2). Its
outputs are kept aside in build/flowTopC/try58a.

2. The discarded round: the port budgets' reference moved
=========================================================

The port budgets count from the register clock pin nearest the mean
arrival of the tree, chosen each time the SDC is read (at_mean_arrival).
The round read the SDC once, at its start, and the useful-skew step then
put two stages (41 ps at SS) before grant_count[30], which was that pin.
Every input and output budget of the session moved with it: the flow
reported -6.3 ps on cand_ready into u_queue.fill[4] and on fe_valid into
the sample clock gate, and repair worked against budgets 41 ps off those
that sign-off reads. The step also moved the sample clock gate
(u_input.u_sample_gate.u_icg) behind two stages, which delayed every
register behind it, the front-end port registers sample_data among them;
the step weighs only the paths of the register that it moves, and a gate
has none.

The database was read again with the SDC read afresh (reference
u_combiner.pair_entry[0][23]): setup +1.2 ps, but hold at FF -1.4 ps on
fe_data[118] into sample_data[118] and three more sample registers, whose
clock now came 94 ps after the reference at FF. The round was dropped.

The ECO now (commit afb17c2):

- leaves clock gates out of useful skew;
- leaves out the register whose clock pin the budgets count from;
- reads the SDC again after the skew stages and before repair, as
  sign-off reads it, so that repair sees sign-off's reference.

3. The round kept
=================

::

    5_8_eco_before wns -10.2  tns -10.6  hold 3.8  cells 1041517  util 88.0  reg2reg 1.3
    5_8_eco        wns   1.2  tns   0.0  hold -0.7 cells 1041438  util 88.0  reg2reg 1.2

Useful skew moved 21 registers behind 25 stages (among them
u_queue.fill[1] to fill[4], the captures of the cand_ready paths). After
the SDC was read again the budgets counted from u_scheduler.unit[4]. 29
cells were added, 47 nets laid again. The detailed route took 41 minutes,
most of it in 49 search-and-repair iterations that could not clear its
last markers: 2 shorts on M6 of net2072 (a clock wire between two
repeaters) against slice a2_r1, just below the stretch that the round had
closed to the router (section 4). Hold at FF was -0.7 ps on core_value[31]
into core_value[0]'s scan input, a direct wire, after core_value[0] had
been moved behind three skew stages in the rounds before.

4. Shorts against the slice blockage
====================================

Every round since top_16 has left one or two router shorts on M6 against
a slice's blockage, each time at a new place. In each, a top net runs on
M7 over the slice and drops onto M6 at a via whose M6 landing lies in the
slice's blockage, at its edge next to the 1.04 um strip that the abstract
leaves free along the east side (top_17: net9352 at 327.688, 170.832 um;
net2072 at 541.961, 185.808 um; here net2072 at 541.749 to 541.980 um,
y 152.27 and 165.00 um). Closing that strip on M6 after global routing
(top_17) left the guides through it, and the router laid the net into the
closed stretch again. Closing it on M6 and M7 before global routing (this
round) moved net2072 15 um down, where the same pattern came back.

edge_vias.tcl mends such a short on the routed database: it finds the
net's M6-M7 via in the marker, moves the M7 run through it, with its vias
and the ends of the M6 wires on them, by whole M7 pitches to the first
track whose via landing clears the blockage by the M6 spacing, and writes
the wire again through odb's wire encoder, reading it back to compare.
The router's checker (drt::check_drc) must report the short around the
run before the move, in the same session; after the move it runs in a
fresh session, since it keeps the design that it read first, and any
marker there stops the stage. Here::

    edge_vias: net2072 on u_slice_a2_r1: M7 run at x 541.776, y 152.272 to 165.008 um, to x 542.096 (blockage edge 541.980)
    edge_vias: check around net2072 before the move: 2 shorts
    edge_vias: net2072: 6 points moved
    edge_vias: check around move 0: 0 markers

5. Hold by threshold flavour
============================

The same stage mends a hold miss without cells or wires: the launching
register takes its regular-threshold twin, whose layout and pins are those
of the low-threshold cell, and the swap stands only if that endpoint's
hold then passes and the paths that the register launches keep 5 ps of
setup::

    edge_vias: core_value[31]$_SDFFE_PN0P_ to SDFHx1_ASAP7_75t_R, hold at core_value[0]$_SDFFE_PN0P_/SI -0.7 -> 9.5 ps, setup from it 774.6 ps
    5_9_vias   wns 1.2  tns 0.0  hold 1.9  cells 1041438  util 88.0  reg2reg 1.2
    5_9_vias   electrical: 0 slew or capacitance violations, clock pins over 50 ps 0, worst clock slew 48.9 ps

6. Final and sign-off
=====================

::

    6_final    wns 1.2  tns 0.0  hold 1.9  cells 1041438  util 88.0  reg2reg 1.2
    6_final    electrical: 0 slew or capacitance violations, clock pins over 50 ps 0, worst clock slew 48.9 ps

The GDS was streamed by flow/lib/gds.py with the command that make
top-gds runs. make top-gds itself, without -o on 6_final.odb, began to
rebuild build/flowTopC from synthesis (its earlier stages predate later
changes to flow/sse_top/setup.tcl) and was stopped in placement; the
synthesis that it wrote again is the same file (md5 equal to a clean
clone's synthesis of the same commit, 26,351 cells, the count of top_t17).

The rows for the top's slack, routing and record were taken out of
signoff/pending, and sign-off ran with --record on eleven jobs
(run top_t18, build/top_final_c/sse_top.toml: signoff/sse_top.toml with
build/flowTopC paths). A first start with the rows still in was stopped
after 40 minutes, when slack had passed and so failed on its row.

Checks of top_t18 as they reported, to 20:45 UTC::

    PASS  design structure equiv bench crossings coverage placement gatesim
    PASS  power        4 of 4     each sse_slice at 68.23 mW of its own run
    PASS  mutants      2 of 2     survivors: last_held, next_write bit 1 (as before)
    PASS  grid         7 of 7
    PASS  electrical   13 of 13
    PASS  parasitics   3 of 3
    PASS  corners      11 of 11
    PASS  slack        33 of 33   func and scan: SS setup +1.2 ps, hold +20.7 ps;
                                  FF setup +311.6 ps, hold +5.0 ps; TT setup +203.9 ps, hold +11.3 ps
    PASS  lvs          7 of 7
    PASS  macros exceptions constrained clocks sdc rtl
    PASS  ir           2 of 2     VDD 1.75 %, VSS 1.88 %
    PASS  routing      6 of 6     no short, no marker

drc had run 403 of its 576 windows at 20:43 UTC; goals, levels, faults and
record had not reported. The verdict is not in this record.

Flat timing on the sign-off outputs (make flat-timing
FLAT_OUT_TOP=build/signoff/top_t18, 25 minutes)::

    flat_timing SS: PASS  setup wns 1.2 tns 0.0  hold wns 9.6 tns 0.0 ps
    flat_timing FF: PASS  setup wns 172.9 tns 0.0  hold wns 1.9 tns 0.0 ps
    core_clk across top and slices: skew 225.9 ps (SS), 159.3 ps (FF)

Scan shift (scripts/check_scan_shift.py on 6_final with the slice's
6_final): PASS, 36 chains, 83,932 flops, lengths 725 to 2,406, 2,470 shift
cycles, 46 minutes.
