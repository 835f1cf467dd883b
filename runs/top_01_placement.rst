==================================
Top 01: first placement of the top
==================================

1. Run
======

The top RTL of revision A was synthesized with the slice as a black box,
scanned, floorplanned, given its power grid and placed with
``make top-place``. The eight slices are placed from the abstract and
Liberty that the slice flow wrote from its floorplan
(build/sse_slice/views), so the slice pins carry the timing of a slice
without clock tree or reset buffering. Every figure that involves a slice pin
is therefore an estimate. Timing is at SS with 5% OCV and 30 ps of setup
uncertainty, with ideal clocks and the test controls free as in every flow
run.

The floorplan follows from the abstract as below.

====================================  ==========================
Item                                  Value
====================================  ==========================
Slice (abstract)                      156.384 x 187.110 um
Lower row                             4 slices, 2 channels, 57.9 um gap
Core                                  706.752 x 386.100 um
Die                                   715.392 x 394.740 um
Channels between slices               11.664 um
Spine                                 11.880 um
PLL keep-out                          45 x 45 um, 6.44 um to each slice
Upper-row end areas                   22.5 um (west), 23.8 um (east)
Free area for the top's cells         36,800 um2
====================================  ==========================

.. image:: top_01_placement.png

2. Findings
===========

Global placement diverged with the default bin grid of 512 x 512. Overflow
fell to 0.32 by iteration 330, then the wire length grew fiftyfold and the
step length ran to infinity::

    380 |   0.3584 |  1.421908e+06 |  +67.06% |  3.76e-06 |
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

This happened at target densities of 0.40, 0.55 and 0.70 alike, so it was not
a density setting. The free area is a net of 12 um channels between large
fixed blocks, and with bins of 1.2 x 0.7 um the density gradient along each
slice edge is a step. A grid of 64 x 64 (bins of 11 x 6 um, about one channel
wide) converged to an overflow of 0.10 at 1.8e5 um of wire, and is now set in
flow/sse_top/setup.tcl.

The placer's own rebuffering then stopped on the synchronized core reset::

    [CRITICAL RSZ-2008] buffering pin u_core_reset_sync/_11_/Y: wire step options empty

Both reset nets are now held untouched through global placement and buffered
by repair_design afterwards. Detailed placement next failed on one long-wire
buffer that repair had put over a slice (DPL-0036). The legalizer may now move
a cell by up to 100 um, enough to reach a channel from the middle of a slice,
and the largest move was 74.8 um.

An earlier attempt used a stand-in abstract whose Liberty and LEF named the
bus pins differently, so every bus pin of the slices was left open. Its
figures were discarded.

3. Results
==========

The table gives the figures of the last run.

=========================  =============================================
Figure                     Value
=========================  =============================================
Top cells (synthesis)      26,053, of them 6,940 scan flops after swap
Placed instances           40,122, of them 11,110 taps and end caps
Top cell area              5,431 um2 at placement (15.7% of the free area)
Chains 32 to 35            2,071, 2,072, 2,072 and 725 flops
WNS, all endpoints         -1749.4 ps (slice core_rst_n pins)
TNS                        -22,896 ps
Worst top register path    -249 ps (scheduler)
Hold (ideal clocks)        -6.8 ps
Keep-out                   no instance inside
=========================  =============================================

The eight worst endpoints are the slices' core_rst_n pins, against a setup of
2,271 ps that the floorplan-stage Liberty gives for an unbuffered reset. Among
the top's own registers the scheduler's rank update misses by 249 ps over 64
endpoints::

    u_scheduler.remaining -> u_scheduler.rank          64 endpoints  -249.0 ps
    u_scheduler.scan_index -> u_scheduler.read_start    9 endpoints   -81.6 ps
    u_core_reset_sync/align_n -> u_combiner.remaining  60 endpoints   -70.2 ps

The bounded crossings meet their 1 ns with 272 ps to spare. The status select
(read_select to core_value) is the longest of them at 704 ps.

4. Not checked
==============

Routing, clock tree, IR drop and the scan chains' shift were not run here.
Slice-pin timing waits for views from the slice's clock tree stage.
