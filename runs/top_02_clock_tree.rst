=================================================
Top 02: clock tree on the slice's floorplan views
=================================================

1. Run
======

The clock trees of the top were built on the placement of run 01 with
flow/sse_top/clock.tcl. The slices are still the views that the slice flow
wrote from its floorplan, in which the slice clock has no tree. Their Liberty
gives the core_clk pin 3,102 fF and a clock tree path of 0 to 1,663 ps, and
gives core_rst_n a setup of 2,271 ps. Every figure here that involves a slice
pin is therefore an estimate, and most of them say more about those views
than about the top.

2. Findings
===========

The first tree balanced the top's registers against the slices' insertion
delay, as intended for views with a built slice tree. Against 1.66 ns it
inserted delay buffers on nearly every branch::

    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 4287 delay buffers

The run was stopped there. Balancing is now a setting
(balance_slice_clocks in flow/sse_top/setup.tcl), off while the views come
from the slice floorplan.

The second tree, without balancing, put slice u_slice_a3_r1's clock pin on a
leaf together with 16 of the top's registers. The 3.1 pF pin slowed that
leaf's edge to a slew of 15 ns, and the registers on it missed hold by 6 ns::

    17 3147.1 2022.1   70.5  498.7 ^ clkbuf_leaf_35_core_clk/Y (BUFx12f_ASAP7_75t_L)
              15471.4 5095.5 5594.2 ^ cand_data[60]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

The slice clock pins are now taken off core_clk while the tree is built. Each
then gets a BUFx24 of its own in the spine, fed from the nearest trunk buffer
of the tree, so no register of the top shares a net with a slice pin.

3. Results
==========

With the dedicated drivers the top's own tree is regular. The table compares
the figures of the second and third attempts.

=============================  ======================  =======================
Figure                         Slice pin on a leaf     Own driver per slice
=============================  ======================  =======================
core_clk register latency      up to 5.6 ns            0.25 to 0.45 ns
apb_clk setup skew             160 ps                  160 ps
Worst setup after repair       -5,544 ps (cand_data)   -1,348 ps (peak_ready)
Worst hold before repair       -6,048 ps               -1,293 ps (slice smp_data)
Hold endpoints before repair   5,642                   4,493
=============================  ======================  =======================

The remaining setup and hold misses are at the slice pins. Against a slice
clock pin of 3.1 pF even a BUFx24 gives a slow edge, and the floorplan views
place the slice's registers up to 1.66 ns behind that pin. Hold repair gave up on them::

    [ERROR RSZ-0060] Max buffer count reached.

so the clock stage ends in an error with these views, and no 4_cts database
was kept from it.

4. Not checked
==============

Routing and the clock figures that sign-off judges (slew, latency and skew at
the port registers) wait for slice views written after the slice's own clock
tree. Balancing against the slices' insertion delay has not yet run on real
figures.
