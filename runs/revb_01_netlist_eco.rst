=====================================================
Revision B 01: netlist ECO on the routed slice
=====================================================

1. Run
======

Revision B was made from run 15's routed slice (revision A's 6_final.odb
and its SPEF, copied to build/sse_slice_revb/reva.*) by eco/revb/netlist.tcl,
on three threads (cores 12 to 14)::

    make revb-synth                 # patched RTL, flow synthesis
    make revb-eco                   # eco/revb/netlist.tcl into 5_4_eco.odb
    python3 tests/run_loop_tb.py --revision B --rtl build/revb/rtl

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

A detailed route of the whole slice does not fit in 15 GB. The first run
was stopped at 14.6 GB in the router's first iteration. The flow's own
routed ECO on revision A read 23.1 GB at six threads, because the router
holds a quarter of its workers at once and with guides on every net it lays
every net again.

The ECO therefore routes a window around the 217 touched nets (35.1 to
120.0 um by 29.0 to 104.9 um, 22% of the die). The other 64,472 signal nets
are set special with their wires detached, 915,932 obstructions stand in for
their shapes inside the window, and the die is cut to the window for the
global and detailed routes.

- With the die cut, the router read 10.2 to 11.6 GB. Violations went 817,
  384, 376 and then stayed between 130 and 251 up to the 64th iteration,
  counting where new wires meet obstruction edges that are not edges of the
  merged shapes. The router then stopped with signal 11 in
  ``dbITerm::setAccessPoint`` while writing its access points back, and the
  routes were lost (96 minutes).
- With the die restored before the detailed route (the workers still
  covered only the window's cell grid), the router read 14.0 GB at the end
  of the first iteration and was stopped at 14.5 GB in the second.

4. Result and what is left
==========================

No routed revision B database was made, so there is no extracted timing,
loop slack after routing or sign-off timing for revision B. The frozen and
equivalence checks were run on the placed ECO database before routing
(build/sse_slice_revb/5_4_eco_unrouted.odb), which has the full revision B
netlist and placement. Section 5 gives their result.

The detailed route must be made to fit. The choices left are a smaller
window (the six hold buffers and the scan enable nets stretch it to 22% of
the die), obstructions merged per net and layer so that the router meets
only real edges, or a cut die with the access points of cells outside it
kept from the writer.

5. Sign-off checks
==================

The checks were run with files.odb pointed at the unrouted ECO database
(a copy of signoff/sse_slice_revb.toml with that one path changed)::

    signoff run sse_slice_revb_unrouted.toml --only frozen,equiv -j 3 --out build/signoff/revb_frozen

    PASS  equiv        6 of 6 items passed, 66 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  frozen       7 of 7 items passed, 131 s
            note: clock_tree: frozen.except allows 6 changes
    SIGNOFF PARTIAL

The ECO netlist is thus equivalent, register by register, to the synthesis
of the patched RTL, and ports, pins, pin order, outline, placement and the
clock tree are revision A's but for the six new sinks. The figures were
cells_added 120, cells_removed 0, cells_resized 0 and cells_moved 0, which
is 0.19% of revision A's 64,303 placed cells against the limit of 2%.
nets_rerouted read 97 on a database whose 217 touched nets carry no wires,
so it says nothing about a routed result. Timing, routing and DRC were not
run, since there is no routed database.
