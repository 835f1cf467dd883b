=====================================================
Revision B 01: arbiter ECO, route and sign-off
=====================================================

1. Run
======

Revision B was made from run 15's routed slice (revision A's 6_final.odb
and its SPEF, copied to build/sse_slice_revb/reva.*) at six threads::

    make revb-synth                 # patched RTL, flow synthesis
    make revb-eco                   # eco/revb/netlist.tcl, route, eco/revb/flavor.tcl
    make revb-finish revb-views     # 6_final, GDS, abstract and Liberty per corner
    python3 tests/run_loop_tb.py --revision B --rtl build/revb/rtl

The top's revision B is revision A's top database (run 16, which run 17
repeats) with revision B's slice GDS streamed into it (make revb-top).

The revision B synthesis has 60,165 cells against 60,063 for revision A,
with six registers named ``g_engine[e].u_address_gen.urgent$_SDFF_PN0_``.
The loop bench passes all six cases on the patched RTL.

2. Netlist edits
================

Every load of a bank_request register's QN net was followed to the
registers it reaches. Most loads belong to the bank's arbiter (grant, mask
update, bank_ce) and take the eligible request. Two kinds do not. The scan
link to the next flop keeps the register output. Each register also feeds
its own next-request term (``request & ~grants``) in the address generator.
For engines 1 to 5 that term is an OAI22 with the raw request on A1 and the
grant net on A2, so it stays on the raw request and sees the eligible grant.
For engine 0 one inverter serves both the grant and an OA21 term whose other
inputs hold only the other engines' prefix. The inverter takes the eligible
request and the term gets ``request & !eligible`` ORed in, which is exact
because ``request & !grant = (eligible & !grant) | (request & !eligible)``.
The ECO reported::

    revb: 8 banks, 6 engines
    revb: 114 cells added, 183 request loads moved to eligible, 8 next-request terms held
    revb: chain 1 holds 2412 flops
    revb: 120 cells added, 0 resized, 217 nets to route again

The new gates are named ``u_<signal>`` beside the nets they drive, since
a Verilog netlist cannot hold a cell and a net of one name (the first
netlist written from the ECO failed to read in sign-off for that reason).
The 114 cells are 6 SDFHx1 flops, 6 NOR3 and 6 AND3 for the urgent flags,
24 OA22, 8 NAND3 and 48 AO21 for the eligible requests and 8 NOR2 and 8
OR2 for the held terms. All six flops joined chain 1 next to a bank_request
flop (0.3 to 1.4 um away) on that flop's clock leaf. Hold repair added 6
buffers on scan links whose nets had lost their extracted parasitics.

The flow's stage report gave, with pin loads only on the new nets:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Loop WNS (ps)
     - Cells
   * - revision A, extracted
     - +1.4
     - +4.9
     - +278.3
     - 517,420 (fill included)
   * - edited, before repair
     - +1.4
     - -0.8
     - +198.1
     - 68,503 (no fill)
   * - after hold repair
     - no setup miss
     - +5.0
     - not reported
     - 6 buffers added

3. Detailed route
=================

The whole slice is routed again. The router keeps the untouched wires
where they are legal and lays the 217 nets whose wires the ECO took up.
With six threads it read 24.8 GB at its peak and ended at 0 violations
after 27 minutes (911 after the first iteration)::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:25:58, elapsed time = 00:27:26, memory = 23207.63 (MB), peak = 24820.05 (MB)

A route of a window around the touched nets had been tried first, to stay
within 15 GB. With the die cut to the window the router's writer stopped
with signal 11 after 64 iterations (130 to 250 violations left where new
wires met the edges of obstructions that stood in for the held wires), and
with the die restored it read 14.5 GB in its second iteration. That script
was replaced by the whole-slice route. This route, the first stage of the
ECO, is named 5_3_eco. It was run under the name 5_4_eco and renamed when
the slew stage below was added; make now writes it as 5_3_eco.

4. Slew repair
==============

Sign-off of the first route (all checks but two passed; the record check
needed a first run with --record) failed electrical at the slow corner::

    fail slew/func/SS: 24 pins over; worst u_loop_block/g_bank[1].u_eligible_n[0]/A1 0.3344 ns (at most 0.32)

The 24 pins are the 16 gate inputs and the scan link of engine 0's urgent
register (an SDFHx1 that reaches all eight banks) and the seven loads of
dispatch_offset[7], whose wire the route had laid again, behind an INVx1.
The ECO's repair had seen pin loads only on the new nets.

A second routed round with repair_design on the extracted parasitics was
tried first. It added 6 cells and resized 1, but its detailed route was
stopped by the kernel's out-of-memory killer at 24 GB, while the top's
sign-off of run 17 ran beside it. eco/revb/flavor.tcl instead swaps the
driver of every net with a pin within 5% of the limit (304 ps) to its SLVT
twin, which has the same footprint and pins, so that no wire moves::

    flavor: u_loop_block/g_engine\[0\].u_address_gen.urgent$_SDFF_PN0_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
    flavor: _24582_ INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
    flavor: u_loop_block/g_engine\[3\].u_address_gen.urgent$_SDFF_PN0_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
    flavor: 3 drivers to SLVT
    flavor: 0 pins over 320 ps after the swaps

No pin was left over 304 ps. The slice now has 3 SLVT cells of 64,423
(make check-slvt on revision B).

The table gives the flow's stage report for each stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Loop WNS (ps)
     - Cells (fill included)
   * - revision A, 6_final
     - +1.4
     - +4.9
     - +278.3
     - 517,420
   * - 5_3_eco, routed
     - +1.4
     - +4.9
     - +72.6
     - 517,053
   * - 6_final, after the swaps
     - +1.4
     - +5.0
     - +79.3
     - 517,053

The loop slack falls from +278.3 to +79.3 ps because the eligible request
now stands between each bank_request register and its arbiter. It stays
inside one cycle at the slow corner.

5. Sign-off
===========

Slice. ``signoff run signoff/sse_slice_revb.toml -j 6 --record`` on the
final database gave SIGNOFF PASS, 29 checks passed (record not applicable
in this first recorded run). Frozen passed 7 of 7 (the six urgent
registers are the only clock tree changes that the table allows) and the
goal eco_changed_pct read 0.186% against at most 2%: 120 cells added, 0
moved, 0 removed and 1 resized (the INVx1 of dispatch_offset[7]; the two
swapped urgent registers are new cells). Equivalence to the patched RTL's
synthesis passed 6 of 6, and the bench, coverage, mutants, gatesim and rtl
checks ran on the patched RTL. The table compares it with revision A's
sign-off (run 17).

============================  ==============  ==============
Figure                        revision A      revision B
============================  ==============  ==============
setup SS (func)               +1.361 ps       +1.386 ps
setup SS (scan)               +3724.0 ps      +3724.1 ps
hold FF (both modes)          +4.903 ps       +4.874 ps
hold SS                       +10.3 ps        +10.1 ps
synthesized cells             60,055          60,157
placed cells                  64,303          64,423
utilization                   52.72%          52.77%
power (TT, workload)          68.03 mW        68.04 mW
static IR drop                0.333%          0.333%
DRC violations                0               0
============================  ==============  ==============

Top. Revision B's top was judged with signoff/sse_top_revb.toml, whose
database is revision A's and whose slice instances take revision B's
GDS, timing views and sign-off run. Its first run named revision B's
abstract and failed one item of macros, since the top's database holds
revision A's abstract::

    fail lef/sse_slice: 2 differences from the LEF that the layout was made with: the obstructions on SLVTN, the obstructions on SLVTP

The configuration now names revision A's abstract, which
eco/revb/same_abstract.py holds equal to revision B's but for those
implant layers. The second run passed 29 checks and failed levels (``no
run of its own has judged this GDS``), because the slice's run was looked
for under the slice's own name; the macro entry now names the revision B
run. The third run (``signoff run signoff/sse_top_revb.toml -j 14
--record``, 84 minutes) passed::

    SIGNOFF PASS sse_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

Frozen passed 16 of 16 (ports, netlist, pins, pin order, outline,
placement, clock tree and M1 to M9 against revision A's final DEF) and
levels passed on the slice's revision B run. The top's slack, port skew
and hold figures equal revision A's (setup +2.6 ps func and +3.5 ps scan
at SS, hold +5.3 ps at SS and +5.0 ps at FF, port skew 45.0 ps), since the
slice views' port arcs barely move. The small changes are power (550.43
mW against 550.31), static IR drop on the worse rail (1.875% against
1.874%) and setup at TT and FF (+103.9 and +153.1 ps against +104.1 and
+153.3).

6. Project checks
=================

The project's checks were run on revision B by hand with the commands
that ``make checks-revb`` gives:

- check_floorplan (slice, 6_final): PASS, 52.8% utilization, outline and
  pins unchanged, chains of 2,406, 2,412, 2,406 and 2,406 flops.
- check_slvt: 3 SLVT cells of 64,423 in the slice.
- check_cells: 60,157 cells in the slice's revision B synthesis.
- check_reset: PASS at both levels on the patched RTL (no unknown control
  output after reset).
- check_scan_shift: slice PASS (4 chains, 9,630 flops, 2,476 shift
  cycles); top with the revision B slices PASS (36 chains, 83,980 flops,
  2,476 shift cycles, 27 minutes).
- flat timing on the two revision B sign-off runs: PASS, SS setup +2.6 ps
  and hold +5.3 ps, FF setup +163.5 ps and hold +4.9 ps (revision A: FF
  setup +161.5 ps, hold +5.0 ps). The core clock's 77,104 slice registers
  span 514.6 to 695.9 ps at SS.

7. What is left
===============

Both revisions pass sign-off at the slice and the top. make signoff now
runs revision B after revision A's checks (make signoff-revb), but that
whole chain has not been run from a clean checkout with revision B in it: the stages above were made by the same
make targets in a work folder, except the top's GDS, which was streamed by
hand with the commands of make revb-top, since make would have rebuilt
the top there from newer RTL time stamps. Revision B's second routed
round (repair_design on extracted parasitics) was not finished for want of
memory; the SLVT swaps stand in for it.
