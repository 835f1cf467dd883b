===========================================
Top 16: rebuild on the final slice views
===========================================

1. Run
======

The top was built again from synthesis on the slice views of run 11
(build/sse_slice/views, each corner written in a session of its own), so
that its database carries the final slice abstract. The make targets were
run with TOP_BUILD=build/flowTopA on eight cores. Synthesis, scan and the
floorplan are unchanged and gave the same die (715.392 x 394.740 um).

The first sign-off run on run 15 (section 6 of its record) set the fixes
of this run. The table lists them.

=================================  ==============================================
Finding of the sign-off run        Change
=================================  ==============================================
slice master differs (macros)      database rebuilt on the final abstract, whose
                                   pins are clear, so the route stage reads it
                                   without the clipped copy
clock buffer named like its net    slice clock buffers are slice_clock_buffer_*,
                                   their nets slice_clock_*
five ports without a buffer        ports that repair leaves meeting logic get a
                                   buffer after placement and again in the ECO
reset into the scheduler, -34.2    both reset synchronizers join the central
                                   region
port-register skew 116.5 ps,       leaves of port registers and of the core
hold -16.9 ps at the ports         reset synchronizer are fed from earlier in
                                   the trunk
slew on apb_prdata (905 ps)        design-rule repair in the routed ECO
=================================  ==============================================

2. Placement
============

The reset synchronizers were placed by their pins on the north edge, about
100 um from the spine. There, the core synchronizer's leaf came 96 ps late
at sign-off, and the APB one's clock pins saw 127.6 ps of slew at TT on a
leaf that ran down from the spine. modules.tcl now takes the module of a
kept hierarchy (u_core_reset_sync/...) from its cell names, and the central
modules include both synchronizers.

After setup repair, every port whose net still meets logic gets a
BUFx4f_ASAP7_75t_L beside its pin (flow/sse_top/port_buffers.tcl). 234
ports took one, most of them the sample inputs and candidate outputs, which
sit next to their registers. The buffers are not held: hold repair stopped
with RSZ-3009 on a port net whose only load was a held buffer.

The table compares the placement of run 12 on the slice's global-route
views with this one on the final views.

==============  ================  ================
Figure          Run 12 (gD)       Run 16
==============  ================  ================
WNS             -42.3 ps          -17.2 ps
Hold            -5.5 ps           +3.1 ps
Cells           39,439            39,464
Utilization     87.7%             87.7%
==============  ================  ================

The worst path is now the APB read select into the core's status value,
under its 1 ns crossing bound.

3. Clock tree
=============

At sign-off, the registers that meet the ports at the die's ends were
clocked late against the mean of 577.5 ps (SS, run 15)::

    cand_data[*]            676 to 682 ps   (east end, 54 registers)
    u_input.spacing[*]      632 to 694 ps   (west end)
    u_queue.read_pointer[*] 667 ps
    u_core_reset_sync/*     632 to 673 ps

The port budgets count from the mean, so these registers failed the
port-register skew (116.5 ps against 50.9 ps) and lost hold on their input
paths at FF (fe_data to sample_data, cand_ready to cand_data). The clock
stage of run 13, timed with placement parasitics, already showed them 100
to 147 ps after its mean, so the flow can correct them before routing.

The clock stage now finds the port registers (endpoints of paths from the
functional inputs and start points of paths to the outputs, 203 registers)
and the core reset synchronizer's four flops, 207 in all. Every leaf that
clocks any of them and misses the mean by more than 25 ps is fed from the
trunk buffer whose arrival, plus the feed, comes nearest the leaf's
required arrival. The feed is reckoned at 0.5 ps/um at first and then at
the rate measured from the leaf's tap, for up to four rounds.

Two traps were met. A leaf's feed hung straight on a trunk net slowed the
latency balancer's delay chains, whose nets carry 2 to 5 fF, and so every
leaf below them. In the first trial (cA) the combiner's counters were then
clocked 104 ps late at launch and 97 ps early at capture, and the stage
ended at -73.3 ps. Each new feed is therefore driven by a BUFx12f placed at
its tap. The feed rate, 0.7 ps/um for the slice taps, was 0.2 to 0.7 ps/um
for these leaves, since repair_clock_nets buffers the long feeds. The first
rounds overshot, one leaf swung between two taps (-72 and +84 ps) and four
rounds left it early.

The table compares the clock stage of run 13 with this one.

==================================  ==============  ==============
Figure                              Run 13 (cE)     Run 16 (c2)
==================================  ==============  ==============
WNS                                 -42.5 ps        -40.7 ps
Hold                                +4.4 ps         +4.2 ps
Hold buffers                        5,899           3,844
Register latency p10 to p90         613 to 693 ps   654 to 698 ps
Port and reset registers            up to +147 ps   -73 to +26 ps
Cells                               46,824          46,514
==================================  ==============  ==============

The last line is against the mean of each stage's estimate (682.1 ps in
run 16). The slice pins lie 29.5 ps before to 15.0 ps after it.

4. Global route
===============

On the routed parasitics the clock stage read -136.2 ps and hold -20.7 ps
(run 14 from run 13: -120.4 and -11.4). The first attempt (cA's clock
stage) stopped in setup repair on GRT-0228, an edge usage of 65,535 in the
incremental route, the underflow pattern of OpenROAD issue 10254. On c2's
clock stage, setup repair ran 58 minutes over 1,763 moves and ended at
-93.4 ps on 92 endpoints, and hold repair then stopped::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [INFO DPL-0034] Detailed placement failed on the following 236 instances:
    [ERROR DPL-0036] Detailed placement failed.

Hold repair legalizes its own buffers within 27 um, and could not take the
setup repair's buffers off the slices. With those legalized first, it
stopped again on 111 of its own buffers, which were meant for registers
deep inside the full central region. The region has done its work once
global placement is over, so the stage now removes it before repair, and
setup repair is capped at 200 iterations.

Hold repair inside the incremental route routes the dirty nets again after
every buffer it inserts (updateDirtyRoutes, then getOverflow3D over the
whole grid), which made it the longest step of the stage.

The fourth attempt routed without overflow and ended as the table shows,
next to run 14. The picture shows its database, with the central block in
the middle gap above the PLL keep-out and the repair buffers along the
spine and channels.

.. image:: top_16_global_route.png

==================  ==============  ==============
Figure              Run 14 (rE)     Run 16
==================  ==============  ==============
Overflow            0               0
WNS                 -42.9 ps        -98.3 ps
TNS                 -213.2 ps       -2,559.2 ps
Hold                +4.7 ps         +4.3 ps
Hold buffers        1,247           749
Cells               48,412          47,850
Run time            22 min          41 min
==================  ==============  ==============

The reset paths into the scheduler no longer appear among the worst. The
combiner's counters and the candidate ready input now bind::

    request_count[1] -> request_count[31]                      -98.3 (VIOLATED)
    u_combiner.parse_data[1] -> grant_count[31]                -75.8 (VIOLATED)
    cand_ready -> u_queue.fill[4]                              -66.3 (VIOLATED)

Timed again with placement parasitics, the counter paths launch from a
leaf at 668 ps on one branch of the register tree and capture on a leaf
at 577 ps on the other, 91 ps of skew that no repair move removes. The
fill register is a port register. Its leaf, 59 ps after the mean at first,
was moved to the mean, which takes that much time from cand_ready, and the
input now also passes its port buffer ahead of the twelve gates of the
fill logic.

5. Netlist
==========

The netlist of the clock stage was written and read by Yosys
(read_verilog), which is where the sign-off checks of run 15 stopped. It
reads without error, while the final netlist of run 15 still stops on the
same line as at sign-off::

    ERROR: Cannot add cell `\slice_clock_u_slice_a0_r0' because a signal with the same name was already created

The finish stage now also gives every port net its port's name
(flow/sse_top/port_nets.tcl), which the netlist checks on the renamed
database of run 15 needed (runs/top_15b_netlist_checks.rst).

Pin access was run alone on the clock stage's database with the final
slice abstract (pin_access, M2 to M7). It completed over 361 unique
instance patterns with no DRT-0073, so the route stage reads the abstract
as it is and the clipped copy (slice_access.py) was removed.

6. Routed ECO and sign-off stages
=================================

The route stage now ends at 5_route with its SPEF and an electrical summary
(slew and capacitance violations at SS, clock pins over 50 ps). A routed
ECO stage, flow/sse_top/eco.tcl, follows it in make (top-eco, rounds
5_3_eco and 5_4_eco) and does, in this order:

- a split of every clock leaf whose far sinks see more than 50 ps at SS;
- design-rule repair (the 905 ps on apb_prdata at sign-off of run 15 came
  from an INVx2 driving 52 fF of route to the north edge);
- setup repair, capped at 600 iterations;
- hold repair at FF with its margin;
- port buffers for any port that repair left meeting logic;
- legalization of the new and resized cells only, and an incremental
  detailed route of the nets they touch.

A detailed route that stops on DRT-1231 writes the pins without access to
a file and stops. Run again with FLOW_ECO_RESUME=1, it loads the saved
placement, takes up those pins' wires and routes in a fresh session. The
finish stage (make top-final) names the port nets, writes 6_final with
its netlist and SPEF and reports it, and make top-gds streams it.

The ECO stage was run up to its repair on the routed database of run 15,
as a check of its first steps. Its electrical summary found the same 135
slew violations at SS as the sign-off run, and the leaf split took the APB
reset synchronizer's leaf, whose sinks saw the worst clock slew::

    ecotest_before electrical: 135 slew or capacitance violations, clock pins over 50 ps 4, worst clock slew 131.1 ps at u_apb_reset_sync/catch_n[0]$_DFF_PN0_/CLK
    eco: clkbuf_2_2__f_apb_clk_regs split, 5 of 9 sinks moved, worst slew 131.1 ps

7. Detailed route
=================

make top-route (eight cores) ran 69 minutes and left one router violation.
On the extracted parasitics, one corner a session::

    5_route    wns -77.4  tns -1655.1  hold -32.4  cells 47850  util 88.0  reg2reg -33.0
    5_route    electrical: 126 slew or capacitance violations, clock pins over 50 ps 51,
               worst clock slew 108.5 ps at u_queue.write_pointer[1]

8. Routed ECO
=============

Two rounds of make top-eco (eight cores, 54 and 48 minutes, most of each in
the incremental detailed route):

=====================  ==============  ==============  ==============
Figure                 5_route         5_3_eco         5_4_eco
=====================  ==============  ==============  ==============
WNS (SS)               -77.4 ps        -42.3 ps        -42.4 ps
TNS                    -1,655.1 ps     -264.0 ps       -125.9 ps
Hold (FF)              -32.4 ps        -9.6 ps         +4.9 ps
Slew or cap. misses    126             10              2
Clock pins > 50 ps     51              13              7
Cells added, resized   --              412, 45         86, 11
Router violations      1               2               2
=====================  ==============  ==============  ==============

The first round split five clock leaves whose far sinks saw more than
50 ps. The leaf of u_queue.write_pointer was split in both rounds and its
worst sink still sees 114.9 ps, so the slew there comes from its feed, not
from the leaf's own load. The two router violations are shorts on M6
between a top net and a slice's obstruction at the east edges of slices
a1_r1 (x 327.5 um) and a2_r1 (x 541.7 um).

The worst setup path left is the combiner's 32-bit request counter::

    request_count[1] -> request_count[31]       -42.4
    u_combiner.remaining[1][12] -> read_entry   -14.9
    grant_count[0] -> grant_count[31]           -14.6

The counter's carry is a chain of 25 gates, 901 ps from clock pin to D at
SS, and its bits sit on 20 leaves whose arrivals spread from 597 to 682 ps
(two groups, 597 to 624 and 655 to 682 ps). Bit 1 launches at 679 ps and
bit 31 captures at 597 ps. With both on one leaf the path would meet the
period with about 40 ps to spare; the ECO's repair cannot move clock
arrivals, so the miss stays until the register tree is balanced for these
registers or the counter's carry is made shorter.

9. Grid patch
=============

The static drop of run 15 (11.85% on VDD in the spine row, 3.45% on VSS
at the slices' supply pins) had two causes:

- The spine's two outer VDD rails (y = 191.97 and 202.77 um) had no via
  to the M5 straps: pdngen ends a strap at its last via, and a rail on the
  edge of the grid's area, beside the slice halo, gets none. Those rails
  were fed from the channels, over 100 um and more of 18 nm rail.
- The slices draw 68 mW each through the top's M7, M8 and M9, and M8 ran
  at a 20 um pitch with 1.6 um straps.

An own PSM model (analyze_power_grid on the routed database, each slice at
68.24 mW and the top's 5 mW spread by cell area, the layer resistances of
the kit's extraction rules, the bump sites as sources) read the same
3.45% on VSS, at the same slice pin, as the sign-off run of top_15b. It
does not model the top's activity, so it does not show the spine rail.
Trial grids on a copy of 5_route (own model, worst slice pin):

==========================================================  =======  =======
Grid                                                        VDD      VSS
==========================================================  =======  =======
as built (M8 20 um, M9 10 um, 1.6 um straps, 50 um bumps)   3.43%    3.45%
M8 at 10 um                                                 2.44%    2.58%
M8 and M9 at 10 um, 2 um straps                             2.20%    2.38%
the same, bumps closed to 35 um over the bank rows          1.90%    2.35%
M8 and M9 pairs at 6.2 um, 2 um straps, bumps closed        --       1.97%
==========================================================  =======  =======

2 um is the widest strap M8 and M9 allow, and beside a long run of that
width the spacing table asks for 1 um, so a VDD and VSS pair takes 6.2 um;
a 5 um pair pitch broke that rule. The bump rows were also made to
alternate between the rails all the way up the die: with each rail's rows
placed band by band, VSS had a gap of 81 um between the south bank rows
and the middle rows.

flow/sse_top/grid.tcl now holds the grid, used by the power stage of a new
run and by grid_patch.tcl on a routed database. The patch builds the grid
again, proves that every shape on M1 to M6 and every via up to V6 came back
as it was (153,993 shapes), cuts back the four M7 straps that the new M8
raster would have lengthened towards the PLL keep-out, and joins each
spine strap's end to the edge rail one pitch further out by a jumper (an
M2-M3 via on that rail and an M3 bar to the strap's end via) where no
signal wire on M2 or M3 comes within 0.04 um. On 5_4_eco it laid 178
jumpers and left 76 out where signal wires pass. The same patch on a copy
of 5_route (190 jumpers) read 1.69% on VDD and 1.88% on VSS in the own
model.

10. Finish and sign-off
=======================

make top-final TOP_ECO_LAST=5_5_grid (port nets named after their ports,
parasitics extracted one corner a session)::

    6_final    wns -44.6  tns -140.3  hold 4.9  cells 1041723  util 88.0  reg2reg -5.9
    6_final    electrical: 3 slew or capacitance violations, clock pins over 50 ps 7,
               worst clock slew 115.5 ps at u_queue.write_pointer[1]

The GDS was streamed with the command of make top-gds (klayout, 4 min,
250 MB). The picture shows the final database; the M8 and M9 grid covers
the die.

.. image:: top_16_final.png

The sign-off run on this database (signoff run on a copy of
signoff/sse_top.toml pointing at build/flowTopA, -j 8, run top_t16) was
stopped in drc once its lvs check showed the mirrored slices out of place
in the GDS::

    FAIL  lvs   fail gds/cells: 8 cells differ between the GDS and the database:
                u_slice_a0_r1 (sse_slice) is not at its place in the GDS, ...
                only the GDS has a sse_slice at 4.320 4.320 um and 3 more

KLayout takes a relative LEF path from the DEF's folder. The slice
abstract's path (build/sse_slice/views/sse_slice.lef) therefore missed,
the slice became an empty dummy macro, and a mirrored (MX) instance of a
cell of no height was placed with its origin at its lower edge, so the four
slices of the lower row lay from y = -182.8 to 4.4 um. flow/lib/gds.py now
makes every LEF path absolute and stops on a cell that the DEF places but
no LEF describes (seen to stop on the same DEF with the slice LEF left
out). The GDS streamed again puts the lower row at y = 4.32 to 191.53 um.
The sign-off run was then made again on that GDS (run top_t16b).

The checks of both runs on the database itself agree. Figures of top_t16b
(every check but drc, levels, goals, faults and record):

====================  ==========================================================
Check                 Result
====================  ==========================================================
slack                 setup -44.6 ps at SS (func) on 15 endpoints, TNS -141.7 ps;
                      -5.9 ps in scan (read_select to core_value, 1 ns bound);
                      hold passes in both modes at SS, TT and FF
clocks                clock slew 109.2 ps at TT (limit 60) on 5 of 6,944 pins;
                      port-register skew 55.8 ps (TT) and 58.3 ps (FF) against
                      50.9 ps on 3 and 4 of 203 registers; SS passes
electrical            3 pins over 320 ps at SS (port_buffer_apb_prdata_0/A
                      454.8 ps)
ir                    passes: 1.76% on VDD, 1.88% on VSS (limit 2.1%)
lvs                   passes on the GDS streamed again (fails in top_t16)
routing               2 shorts on M6 against the slice abstract
power                 passes; 551.2 mW at TT, 545.8 mW of it in the slices
macros                passes (the database carries the final slice abstract)
netlist checks        structure, equiv, rtl, gatesim 8 of 8, crossings 8 of 8
bench, coverage,      pass; the bench runs took 76 s against the 40 s aim
mutants
====================  ==========================================================

On the streamed-again GDS, lvs passes (7 of 7 items: the slices are at
their places and the connections trace). Every check but drc and the four
that follow it (levels, goals, faults, record) ended, each miss under its
pending row (OPEN): electrical, slack, clocks and routing.
drc, which runs the deck in 576 windows of the die, had finished 113
windows in 43 minutes at eight cores when the session had to land, so it
would have needed about 3.6 hours in all; the run has no verdict and the
top's GDS has not been checked against the deck. A top sign-off needs the
whole machine for drc, or a run of drc alone.

The worst IR pin on VDD is still on the spine's lower edge rail (wire2063
at 438.2, 191.97 um), in a stretch where signal wires left no room for a
jumper; on VSS it is the supply of slice a3_r0.

11. Own checks on the final database
====================================

Flat timing (scripts/flat_timing.tcl on the sign-off outputs of the slice
and of top_t16, one corner a session):

======  ===============  ===============  ============================
Corner  Setup            Hold             Clock skew, top and slices
======  ===============  ===============  ============================
SS      -44.6 ps (FAIL)  +6.4 ps          201.4 ps
FF      +172.8 ps        +4.6 ps          147.5 ps
======  ===============  ===============  ============================

The script now counts an unannotated driver only where its net has a load:
0 with a load, 0 partly annotated (the port nets are named after their
ports since the finish stage runs port_nets.tcl) and 2,634 without a load,
the clock load cells and unread APB inputs. Its test feeds the top SPEF
with one loaded net's parasitics removed and sees the check fail.

The scan shift simulation (scripts/check_scan_shift.py on a copy of
6_final with the slice's final database) passes: 36 chains, 83,932 flops,
lengths 725 to 2,406, 2,470 shift cycles (3,179 s).

The floorplan check (scripts/check_floorplan.py sse_top on the copy of
6_final) passes::

    outline   PASS  715.39 x 394.74 um
    channels  PASS  max 11.664 um   middle 57.888 um, spine 11.880 um, keep-out margins 6.44 6.44 um
    keep-out  PASS  45 x 45 um      at 335.20 .. 380.20 um on the south edge
    layers    PASS  signal M7, supply M9
    scan      PASS  36 chains, 6940 flops

scripts/check_slvt.py on it: SLVT 0.0% of 35,705 cells (LVT 25,839, RVT
9,866).

12. Changed after the run
=========================

- The ECO's clock-leaf split orders the sinks by their distance from the
  leaf buffer. Along the sinks' longer side, as in this run, the leaf of
  the queue's pointers (buffer at x = 597 um, sinks at 546 to 560 um and
  one at 486 um) kept its farthest sink in all three rounds.
- A third ECO round (5_6_eco) on the patched grid laid again the two nets
  of the M6 shorts. Its detailed route went from 709 violations to 4 and 5
  by its 33rd iteration, where the kernel's out-of-memory killer ended it
  (18.8 GB resident, while the first sign-off run held about 16 GB). It is
  not used, and whether it would have cleared the shorts is not known.
