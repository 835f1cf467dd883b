==========================================
08 Restructured loop block to global route
==========================================

1. Run
======

The slice was built afresh from the committed RTL, which now holds the
restructured loop block (one-hot requests, thermometer priority masks, word
and index advanced a cycle late through held copies) and address generators
whose incrementers start at a flop. The fixes of run 07 (bank rows 2 um
apart, fillers in every Vt, routed database saved before fill) are in. The
run went through ``make route``, and its figures up to global route are
recorded here.

2. Results
==========

Synthesis gave 60,081 cells and 9,624 flops, and the loop fence now holds
4,257 cells (632 um2) in 106.8 x 16.2 um. The global route has no overflow,
with M3 the busiest layer at 36.1%.

The figures of each stage are listed below, with run 06 for comparison.
Slacks are in ps at SS, hold is the worst of SS and FF.

=====================  ========  ========  ========  ========  ========
Figure                 06 grt    08 global 08 place  08 tree   08 grt
=====================  ========  ========  ========  ========  ========
worst slack            -0.0      -42.6     -0.7      +1.0      +0.1
total negative slack   -0.0      -697.8    -0.7      0.0       0.0
register to register   -0.0      -42.6     -0.7      +1.0      +0.1
loop block             +73.0     +304.1    +304.9    +259.8    +216.6
hold                   +5.0      -16.4     +4.9      +4.9      +4.9
instances              67,575    63,751    64,013    68,258    68,419
utilization            52.3%     51.0%     51.1%     52.7%     52.8%
=====================  ========  ========  ========  ========  ========

The loop block gained 144 ps at global route over run 06. Its worst path now
runs from the write pointer into a bank's request register, so the
request-grant-advance paths are no longer the limit::

    Startpoint: u_loop_block/next_write[2]$_SDFFE_PN0P_
    Endpoint: u_loop_block/g_bank[2].bank_request[0]$_SDFF_PN0_
                                 216.6   slack (MET)

The limit of the slice is now the engines' sample squares, which meet at
+0.1 ps after repair on global-route parasitics. The tree again took 3,237
hold buffers, and global-route repair 137 more. The views for the top were
written from this global route, with the clock propagated.

.. image:: 08_placement.png

3. Not checked
==============

The detailed route, the final database, the GDS and the final views were
still being built when this record was written, so no extracted timing, DRC
count or sign-off result belongs to this run yet.
