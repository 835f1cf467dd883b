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
