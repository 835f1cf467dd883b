================================
Top 14: global route with repair
================================

1. Run
======

flow/sse_top/global_route.tcl was run on the clock tree of run 13 (tap feed
corrected), on the slice views written after the slice's global route. It
routes with M8 as the router's top layer without capacity, repairs design
rules, setup and hold on the routed parasitics in one incremental route,
and saves 5_1_grt. The run took 22 minutes on six cores, 2 of them in the
first route and 18 in repair.

2. Congestion
=============

A first route on the clock tree of run 13 (gate insertion counted, taps not
yet corrected) with the layer adjustment of 0.25 ran its 50 iterations,
then took the double spacing off one of the queue's gated clock nets and
started 50 more::

    [INFO GRT-0102] Start extra iteration 49/50
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_queue.g_entry\[1\].entry_clk
    [INFO GRT-0102] Start extra iteration 1/50

It was stopped after 30 minutes. Probes with five iterations on both trees
left 9 and 4 overflows, every one in the spine at x = 537 um, where the
east channels of the two rows, 24 um apart, both meet the spine beside the
queue's cells. The tree's non-default rules are now taken off before the
route, and the layer adjustment is 0.2. The route then ended without
overflow after two extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1514382        180634           11.93%             0 /  0 /  0
    M4             1350017        110303            8.17%             0 /  0 /  0
    M6              944696         34584            3.66%             0 /  0 /  0
    M7             2653654          2640            0.10%             0 /  0 /  0
    Total          9501301        622341            6.55%             0 /  0 /  0

and the incremental route after repair reported no congestion.

3. Repair
=========

On the routed parasitics the tree read -120.4 ps and hold -11.4 ps. Repair
inserted 335 buffers, resized 296 cells, cloned 18 and swapped pins on 205
for setup, and inserted 1,247 hold buffers. Two input paths remain::

    fe_valid -> u_input.u_sample_gate.u_icg (clock gating check)      -42.9 (VIOLATED)
    cand_ready -> u_queue.fill[4]                                     -37.0 (VIOLATED)

The input delays count from the registers' mean clock arrival (707.8 ps),
while the sample gate is clocked from a gate subtree's root 340 ps earlier,
so its enable has 340 ps less than a register would have. The ready path
runs through twelve gates of the queue's fill logic. Both need an RTL or
budget decision and were not chased here. The top's own register paths
end at -11.5 ps (request_count) and -11.0 ps (combiner read index).

4. Results
==========

The table compares the clock stage with the end of the global route stage.

===============================  ==============  ==============
Figure                           Clock tree      Global route
===============================  ==============  ==============
Parasitics                       placement       global route
WNS                              -42.5 ps        -42.9 ps
TNS                              -162.9 ps       -213.2 ps
Worst register path              above -18.2 ps  -11.5 ps
Hold                             +4.4 ps         +4.7 ps
Overflow                         -               0
Wirelength                       -               432,091 um
Instances                        46,824          48,412
Utilization                      87.9%           88.0%
===============================  ==============  ==============

5. Not checked
==============

The congestion of the incremental route is known only from its log, which
gives no table. The path delay group (read_select to core_value,
max_delay 1000 ps) ends at -3.6 ps.
