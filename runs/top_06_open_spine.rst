=======================================
Top 06: placement with a row-free spine
=======================================

1. Run
======

The top was synthesized flat again (26,359 cells) and placed with the
floorplan of run 05 without the fence. The spine has no rows between the
ends of the upper row, so the placer treats it as blocked and the top's
cells gather in the channels, the ends and the middle gap. The slice views
are those written after the slice's clock tree (core_clk 24.3 fF, clock tree
path 222 to 298 ps at SS).

2. Findings
===========

Global placement kept the spine empty. Repair then inserted 2,920 buffers,
most of them on the long sample, configuration and peak nets that run in
the spine, and timing repair ended at::

    final |  44 | 1035 | 190 | 13 | 235 | +0.0% | -186.064 | -56220.6 | -34243.1 | 520 | deferred\[190\]$_SDFFE_PN0N_/D

The table compares the end of repair with run 03, whose spine had rows.

=================================  ==================  ==================
Figure                             Run 03              Run 06
=================================  ==================  ==================
Slice views                        placement           clock tree
Spine                              rows, cells in it   no rows
WNS after repair                   -36.6 ps            -186.1 ps
Violating endpoints                13                  520
Worst endpoint                     u_scheduler         deferred (scheduler)
=================================  ==================  ==================

Detailed placement had not ended after 15 minutes, so no legalized
placement, picture or global route of this run exists. The likely cause,
not yet confirmed on the database, is that the buffers which repair places
along the spine nets land where there are no rows, and the legalizer must
move each of them to a channel mouth up to 84 um away.

3. Next
=======

The spine must stay free of logic but still hold repeaters for its long
nets. Two remedies are open: a short row segment at each channel mouth and
at the slice clock pins, reserved for buffers by a partial blockage, or
buffering the spine nets after legalization with buffers placed only at the
channel mouths. The scheduler's counters (searched, deferred) lost timing
because the central logic is now spread between the upper middle channel
and the top of the middle gap, and those paths need the central block to be
held together.

4. Not checked
==============

Clock tree, global route and overflow were not run on this placement.
