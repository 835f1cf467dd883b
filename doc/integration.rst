==========================================
Guanaco-SSE integration notes
==========================================

1. Block
========

The block is delivered as the top ``sse_top`` with eight placed instances of
the hardened slice ``sse_slice``, in two revisions. Revision A is the frozen
design and revision B carries the arbiter change of section 7 of the
specification. Both revisions have the same outline, pins, macros and clock
tree. The port list and the register map are given in the interface
specification.

2. Revisions
============

Revision B changes one rule of the bank arbiter. An engine that its bank
refused in the two cycles before takes priority over the rotating pointer in
the next cycle, and among several such engines at one bank the pointer order
decides. The search results of both revisions are the same for every
stimulus, but the grant sequence, and so the timing of the peak records, is
not. Revision B must wait for the customer's requalification of search timing
against its grant sequence, so both revisions ship, and the chip team selects
one by the GDS and views it takes. The two revisions of release 1.1 differ
as listed below (sign-off run 22 for the slices, run 24 for the tops).

==============================  =====================  =============================
Figure                          Revision A             Revision B
==============================  =====================  =============================
Slice cells after synthesis     60,228                 60,337
Slice cells placed              64,552                 64,667
Cells changed by the ECO        none                   115 added, 3 resized, 0 moved
Loop slack (SS, flow report)    +260.5 ps              +29.6 ps
Slice setup (SS, func)          +10.038 ps             +3.965 ps
Slice hold (FF)                 +4.847 ps              +4.866 ps
Top setup (SS, func / scan)     +1.5 / +15.6 ps        +1.5 / +15.6 ps
Top hold (SS / FF)              +4.1 / +4.4 ps         +4.1 / +4.4 ps
Slice power (TT, workload)      68.11 mW               68.13 mW
Top power (TT, workload)        551.03 mW              551.15 mW
Static IR drop, top             1.877%                 1.877%
==============================  =====================  =============================

Revision B keeps revision A's floorplan, macros, pins and clock tree. Its six
new registers (one per engine) join existing clock leaves and the scan chain
of the nearest scan flop, chain 2 of each slice in release 1.1, so each
slice's chain 2 is six flops longer. The top's layout is revision A's, with
revision B's slice in its GDS.

3. Hand-off views
=================

``make handoff`` collects the views of both revisions from the signed-off
databases into ``build/handoff/reva`` and ``build/handoff/revb``, one folder
per level, with ``MANIFEST.txt`` listing every file with its size, SHA-256,
source, the commit and the sign-off run that judged it. The files are
listed below.

=============================  ==============================================================
File                           Contents
=============================  ==============================================================
``<level>.gds``                final layout; the top's holds its slices' layout
``<level>.v``                  final netlist, with scan chains, clock tree and repair cells
``<level>_synth.v``            netlist after synthesis, before scan insertion
``<level>_<corner>.spef``      parasitics that sign-off extracted, per corner (SS, TT, FF)
``<level>.func.sdc``           constraints of mode ``func``
``<level>.scan.sdc``           constraints of mode ``scan``
``sse_slice.lef``              slice abstract for placement and routing
``sse_slice_<corner>.lib``     slice timing and power model at SS, TT and FF
=============================  ==============================================================

The kit's extraction has one RC corner, so the three SPEF files of a level
are the same. The top's revision B netlist is revision A's, because the top's
layout is not changed. Revision B's slice abstract differs from revision A's
only in the SLVT implant obstructions of its three repair cells
(``eco/revb/same_abstract.py`` holds that in the build), and the top's
revision B was signed off on revision A's abstract with revision B's Liberty
views and GDS.

4. Clocks
=========

The clocks are listed below. Setup uncertainty is 30 ps and hold uncertainty
8 ps on every clock in both modes.

==============  ===========  ============================================================
Clock           Period       Notes
==============  ===========  ============================================================
``core_clk``    1.01725 ns   from the PLL, pin on the south edge just east of the keep-out
``apb_clk``     10 ns        asynchronous to ``core_clk``
scan shift      10 ns        on both clock ports in mode ``scan``
==============  ===========  ============================================================

The two functional clocks are asynchronous. Every crossing passes a two-flop
synchronizer or a register held still by a synchronized handshake, and the
crossings are bounded to 1.0 ns. ``frame_pulse`` must be synchronous to
``core_clk``.

The slice's clock tree is in its abstract. Its insertion delay from the
``core_clk`` pin to the register clock pins, as the Liberty views give it, is
listed below. The top's trunk is balanced against these figures.

========  ====================  ====================
Corner    Revision A (ps)       Revision B (ps)
========  ====================  ====================
SS        205.3 to 268.9        205.7 to 269.1
TT        157.3 to 203.5        157.5 to 203.5
FF        130.2 to 167.6        130.3 to 167.6
========  ====================  ====================

5. Resets
=========

``core_rst_n`` and ``apb_rst_n`` are active low and may be asserted
asynchronously. Each is synchronized inside the top, so the top's logic is
held in reset from the third clock edge after the pin falls and runs again
from the fifth edge after it rises, or one edge later when the pin changes
close to a clock edge. Either reset may be applied alone, and the chip's reset
sequence does not need to order them. The configuration must be committed
again after every core reset.
The captured status value is a data register with no reset (specification
5.3), so a core reset never changes the snapshot that a read returns. Each
slice takes its reset already synchronized.

6. Ports and timing budgets
===========================

The external delays below are the budgets the chip must meet at the block
pins in mode ``func``. Every port is characterized with a ``BUFx2_ASAP7_75t_R``
driver and a 10 fF load.

=====================  ========  ===========  ====================
Interface              Edge      Clock        External delay
=====================  ========  ===========  ====================
Front-end samples      west      core_clk     460 ps input
Candidate reports      east      core_clk     410 ps input, output
Frame pulse            north     core_clk     500 ps input
APB                    north     apb_clk      4.5 ns input, output
Scan (mode ``scan``)   north     both         4.0 ns input, output
=====================  ========  ===========  ====================

The samples of the four antennas arrive together, one set at least every
32 core cycles. The candidate interface is valid/ready and loses nothing while
``cand_ready`` is low. A stall longer than the window rate stops the search
of new windows, whose occasions are deferred, but causes no overrun.

At the slice boundary every port is registered on both sides. The slice was
signed off with 600 ps of each functional cycle given to the top's side of
every slice port (input and output delay 0 to 0.6 ns) and 6 ns of the shift
cycle in mode ``scan``, with the same driver and load as above. The top's
registers at its own ``core_clk`` ports are held within 5% of the period
(50.9 ps) of the mean clock arrival, and release 1.1's sign-off read 41.0 ps
at worst (FF, run 24).

7. Power
========

The block is fed on M8 (horizontal) and M9 (vertical) at flip-chip bumps with
16 um pads on a 50 um pitch per rail, closed to 35 um over the bank rows,
which the bump plan must provide. The static IR limit is 2.5% per rail, of
which 2.1% is the top's and 0.4% the slice's. Release 1.1's sign-off read
0.33% in the slice (run 22) and 1.88% at the top on the worse rail (VSS, run
24), so 2.20% in all. Each of the 64 SRAM macros is taken at 3 mW, which gives
192 mW for the macros alone. The macro model is typical-only, so every power
and timing figure that rests on it is an estimate.

8. Floorplan and abstract
=========================

The block routes signals on M1 to M7 and uses M8 and M9 for power only. The
45 x 45 um keep-out centred on the south edge is reserved for the core-clock
PLL and holds no cells and no routing on M1 to M7. Samples enter from the
west, candidates leave to the east, APB, frame pulse, resets and scan enter
from the north, and the clock enters from the south beside the PLL.

The slice abstract (LEF and Liberty at SS, TT and FF) describes a
156.384 x 187.11 um block with every signal pin on its spine edge and power
pins on its M6 straps. It blocks M1 to M6 over the block but for a 1.08 um
strip at each side edge, and leaves M7 to M9 to the top. The top places the slices on a 0.432 um raster, the upper
row in R0 and the lower row in MX so that every slice's pin edge faces the
spine, and feeds each slice through M7 straps that cross its M6 straps with
vias on every crossing. Only the views from the routed slice are used for
sign-off; views taken at earlier stages carry no placement parasitics.

9. Test
=======

Scan has 36 chains of muxed scan flops. Chain 4s+k is chain k of slice s,
chains 32 to 34 are on ``core_clk`` and chain 35 on ``apb_clk``. In mode
``scan`` both ``scan_mode`` and ``scan_en`` are 1 during shift, and the clock
gates take ``scan_en`` as their test enable. The four clearing flops of the
two reset synchronizers are the only flops outside the chains. In release 1.1
the slice's chains 0 to 2 hold 2,406 flops each and chain 3 holds 2,407 in
revision A, and revision B's chain 2 holds 2,412 (run 22). The top's own
chains 32 to 34 hold 2,071, 2,072 and 2,072 flops and chain 35 holds 725, so
the longest chain holds 2,407 flops in revision A and 2,412 in revision B. The
scan shift simulation of the final netlists shifts every chain of the top with
its slices (83,940 flops in revision A, 83,988 in revision B, run 24).
