========================================
Top 04: global routing of the placed top
========================================

1. Run
======

Two global routes were run. The first started from a clock tree built on the
placement of run 01 without hold repair (run 02 shows why hold repair cannot
finish on the floorplan views). It went through 50 extra iterations twice,
after dropping the clock nets' non-default rules, without clearing overflow,
and was stopped after 25 minutes. The second was a short probe on the
placement of run 03, with five congestion iterations and congestion allowed,
so that the report shows where the demand lies. Both used M2 to M7 with the
flow's layer adjustment of 0.25.

2. Findings
===========

The probe ends with 21,241 overflows. M7, the only layer the top may use over
the slices, is almost idle, and the overflow is on the lower layers::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2       1419899   182528     12.85%       6 /  1 / 12205
    M3       1723768   211982     12.30%       1 / 11 /  4079
    M4       1334803   172689     12.94%       5 /  1 /  3297
    M7        806295     4447      0.55%       1 /  4 /    20

The table sorts the overflow of the congestion report by where it lies.

=====================================  =========  ========
Where                                  Markers    Overflow
=====================================  =========  ========
Over a slice, gcell capacity 0 (H)     8,204      11,080
Over a slice, gcell capacity 0 (V)     3,688      4,339
Outside the slices (H)                 1,796      4,256
Outside the slices (V)                 81         120
=====================================  =========  ========

The overflow outside the slices is concentrated where the spine meets the
middle gap (x 280 to 440 um, y 180 to 220 um). There the sample, configuration
and peak buses of all eight slices meet the central logic, whose cells had
gathered along the spine and left the lower part of the middle gap empty
(see run 03's picture). Horizontal wires that found no track there were
pushed across the slices, where M2, M4 and M6 are blocked, which gives the
zero-capacity overflow. The cause is one hotspot, not a general lack of
tracks (total use is 9.6%).

The fix tried next was a placement region for the central block (scheduler,
combiner and sort, configuration, APB and time base) over the middle gap from
the keep-out margin to the spine, 56.8 x 139.9 um. Only 3,828 cells carry
those module names after flattening (1,381 um2, 17% of the gap); the gates
are named by Yosys and stay free. The timing-driven placer then stopped on a
repair buffer of its own::

    [CRITICAL RSZ-2008] buffering pin wire2130/Y: wire step options empty

so RSZ-2008 is not limited to the reset nets, and the region was not kept.

3. Not checked
==============

No detailed route, fill, final netlist or GDS of the top exists yet. The
central-block region, a placement that leaves the spine's centre to the
buses, and a way round RSZ-2008 in timing-driven placement remain open.
