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

7. Not run
==========

The detailed route of this run was started at the end of the session
(make top-route, 01:47 UTC) and had not ended when this record was
written, at 80% of its first iteration with 7,657 violations after ten
minutes. Its extracted timing, the routed ECO, the finish stage, the GDS
and the sign-off run on this database were not run, so every sign-off
figure of run 15 still stands. The repair and routing steps of the ECO
stage, the port-buffer step after repair and the finish stage have not
run on any database.

The port-register skew is not yet shown to pass. The clock stage left one
leaf of 20 port registers 73 ps before the mean (placement estimate), and
the four rounds did not settle it, because no trunk buffer feeds it within
25 ps. Setup at global route is worse than in run 14 (-98.3 against
-42.9 ps), from register-tree skew in the combiner and the cand_ready
input, and is left to the ECO. The static IR of the top (11.85% on VDD in
the spine row, runs/top_15b_netlist_checks.rst) was not addressed.
