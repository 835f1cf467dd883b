=============================================
Top 03: placement on the slice's placed views
=============================================

1. Run
======

Run 01 was repeated unchanged with the slice views that the slice flow wrote
after its own placement and repair. In these the slice registers its reset
pin, so core_rst_n has a setup of 54 ps instead of 2,271 ps, and every pin
carries placement parasitics. The slice clock still has no tree, so its pin
is 3,104 fF and paths into the slice rest on ideal slice clocks. Figures at
the slice pins remain estimates.

.. image:: top_03_placement.png

2. Results
==========

The table compares the two runs at the end of placement.

=================================  ==================  ==================
Figure                             Run 01              Run 03
=================================  ==================  ==================
Slice views                        floorplan           placement
WNS                                -1,749.4 ps         -36.6 ps
TNS                                -22,896 ps          -103.5 ps
Violating endpoints                194                 13
Worst slice pin                    -1,749 (core_rst_n) met
Instances                          40,122              39,945
Top cell area after placement      5,431 um2           5,772 um2
Largest legalizer move             74.8 um             76.2 um
Keep-out                           clear               clear
=================================  ==================  ==================

All remaining misses are inside the top's own logic::

    1   -36.6  u_scheduler.scan_index -> u_scheduler.read_start
    3   -11.8  u_combiner.parse_data -> grant_count
    4    -9.8  u_scheduler.remaining -> searched
    2    -8.4  u_combiner.anchor_reference -> u_combiner.u_sort.ahead
    1    -5.0  request_count -> request_count
    2    -4.7  u_scheduler.best_index -> u_scheduler.rank

These are within reach of post-tree repair. The scheduler's rank path, which
missed by 249 ps in run 01, now misses by 4.7 ps. It had been starved by
repair spending its passes on the slice reset pins.

3. Not checked
==============

The clock tree was not rebuilt on these views, since their slice clock pin
is still unbuffered. Hold is at ideal clocks only.
