==========================================
06 Global route
==========================================

1. Run
======

The clock tree of run 05 was routed globally on M2 to M6 with ``make grt``,
with clock nets on M4 to M6 and 25% of every layer's capacity held back.
Setup and hold were then repaired on global-route parasitics inside an
incremental route, so that every moved cell was routed again before the
figures were taken.

2. Results
==========

The route has no overflow on any layer. The busiest layer is M3 at 36.5% of
its capacity, and the upper layers stay near 10%::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              592196        182189           30.76%             0 /  0 /  0
    M3              813437        297252           36.54%             0 /  0 /  0
    M6              473312         53507           11.30%             0 /  0 /  0
    Total          3159248        643847           20.38%             0 /  0 /  0

The figures before and after repair are compared below. Slacks are in ps at
SS, hold is the worst of SS and FF.

=========================  ===========  ===========  ===========
Figure                     05 tree      06 routed    06 repaired
=========================  ===========  ===========  ===========
worst slack                +0.5         -42.5        -0.0
total negative slack       0.0          -3,324.4     -0.0
register to register       +1.9         -37.7        -0.0
loop block                 +97.5        n/a          +73.0
hold                       +4.9         -3.1         +5.0
instances                  67,388       67,388       67,575
utilization                52.3%        52.3%        52.3%
=========================  ===========  ===========  ===========

Routed wires cost 43 ps of setup at 235 endpoints, which resizing (112
cells) recovered, and 146 hold buffers restored the hold margin. The loop
block lost 24.5 ps to the routed estimate and keeps 73.0 ps. Its worst path
has nine logic levels and three buffers between two address generators::

    Startpoint: u_loop_block/g_engine[1].u_address_gen.busy$_SDFFE_PN0P_
    Endpoint: u_loop_block/g_engine[2].u_address_gen.at_first$_SDFFE_PP1P_
                                  73.0   slack (MET)

That is enough for the two gate levels that the arbiter ECO will add.

.. image:: 06_global_route.png

3. Not checked
==============

Figures rest on global-route estimates and the typical-only SRAM view.
Detailed routing followed on this database (run 07).
