=======================================================
Top 05: combiner and scheduler fenced in the middle gap
=======================================================

1. Run
======

Two placements were started from a new floorplan on the slice views
written after the slice's clock tree (4_cts). Both removed the rows of the
spine between the ends of the upper row, so that no top cell takes the
spine's tracks. The combiner and the scheduler kept their hierarchy in
synthesis (27,804 cells against 26,359 flat) and were fenced into the lower
row's middle gap with an exclusive region. Everything else, including the
configuration, APB and time base logic, which has no hierarchy of its own,
was placed freely.

.. image:: top_05_central_fence.png

2. Findings
===========

With the fence over the whole gap (56.8 x 145.8 um, 18,041 cells, 2,874 um2)
timing-driven placement ran without the RSZ-2008 stop of run 04. Repair then
ended far from closure::

    final |  48 | 1217 |  88 |  4 |  84 | +0.0% | -928.004 | -169205.3 | -333300.7 | 1267 | core_value\[5\]$_SDFFE_PN0P_/D

The committed configuration and the APB shadow registers, which feed the
scheduler and the status capture, had been pushed out of the gap into the
channels along the whole die. The table gives where the placer put them.

==================  =======  ===============  ===================
Registers           Count    Mean x, y (um)   Spread in x (um)
==================  =======  ===============  ===================
source_start        256      305, 224         50 to 696
shadow_start        256      307, 238         187 to 670
core_value          32       373, 223         218 to 643
==================  =======  ===============  ===================

Legalization of this placement had not ended after 25 minutes and was
stopped. A fence sized for its own cells (56.8 x 105.6 um, leaving the top
of the gap to the configuration logic) was tried next. The placer counts
1,836 um2 of fixed area against the region whatever its size, so it raised
the fence's target density from 0.55 to 0.92, and that run was stopped too.

3. Outcome
==========

The fence is not kept. A fence that holds the whole central block needs the
configuration and APB modules under their own hierarchy, which renames the
crossing registers that the functional constraints select. That is left
open. The spine without rows is kept, and the next placement lets the
central logic gather around the junction of the spine and the gap.

4. Not checked
==============

No clock tree or routing was run on these placements.
