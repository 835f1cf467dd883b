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

2. Clocks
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

3. Resets
=========

``core_rst_n`` and ``apb_rst_n`` are active low and may be asserted
asynchronously. Each is synchronized inside the top, so assertion and release
reach the logic two to three clock edges later. Either reset may be applied
alone, and the chip's reset sequence does not need to order them. The
configuration must be committed again after every core reset. ``scan_mode`` = 1 holds both
synchronizers inactive.

4. Ports and timing budgets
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

5. Power
========

The block is fed on M8 (horizontal) and M9 (vertical) at flip-chip bumps with
16 um pads on a 50 um pitch per rail, which the bump plan must provide over
the whole die and at 35 um over the bank rows if the IR run asks for it. The
static IR limit is 2.5% per rail, of which 2.1% is the top's and 0.4% the
slice's. Each of the 64 SRAM macros is taken at 3 mW, which gives 192 mW for
the macros alone. The macro model is typical-only, so every power and timing
figure that rests on it is an estimate.

6. Floorplan and abstract
=========================

The block routes signals on M1 to M7 and uses M8 and M9 for power only. The
45 x 45 um keep-out centred on the south edge is reserved for the core-clock
PLL and holds no cells and no routing on M1 to M7. Samples enter from the
west, candidates leave to the east, APB, frame pulse, resets and scan enter
from the north, and the clock enters from the south beside the PLL.

The slice abstract (LEF and Liberty at SS, TT and FF) describes a
156.384 x 187.11 um block with every signal pin on its spine edge and power
pins on its M6 straps. It is meant for the top's floorplan and timing. Its
Liberty views at early stages carry no placement parasitics and are
estimates, and only the views from the routed slice are used for sign-off.

7. Test
=======

Scan has 36 chains. Chain 4s+k is chain k of slice s, chains 32 to 34 are on
``core_clk`` and chain 35 on ``apb_clk``. In mode ``scan`` both ``scan_mode``
and ``scan_en`` are 1 during shift. The four clearing flops of the two reset
synchronizers are the only flops outside the chains.
