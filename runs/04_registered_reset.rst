==========================================
04 Placement with the registered reset
==========================================

1. Run
======

The slice RTL now registers ``core_rst_n`` behind its pin, as every other
input. It was synthesized afresh (59,708 cells, 138 more than run 02) and
taken through the place stage with ``make place``. From this run on the
flow builds from the committed RTL and holds the core at 154.224 x 184.950
um, the size that run 02 derived, so that the abstract keeps its size.
After the place stage the views were written for the top with ``make views
VIEW_STAGE=3_place`` (placement parasitics, ideal clock).

2. Results
==========

The figures of run 03 and of this run are compared below. Slacks are in ps
at SS, hold is the worst of SS and FF.

=========================  ===========  ===========  ===========
Figure                     03 place     04 global    04 place
=========================  ===========  ===========  ===========
worst slack                -18.9        -53.1        -0.1
total negative slack       -230.6       -1,224.4     -0.1
register to register       -0.8         -53.1        -0.1
loop block                 +90.6        +108.4       +108.8
hold                       +5.0         -9.4         +4.8
instances                  62,650       63,207       63,353
utilization                50.2%        50.6%        50.7%
=========================  ===========  ===========  ===========

The reset no longer appears among the failing paths. After repair one
engine path is left at -0.1 ps, from the stage-2 first flag into the
accumulator result register::

    Startpoint: g_engine[2].u_engine/s2_first$_DFF_P_
    Endpoint: g_engine[2].u_engine/result_im[46]$_DFF_P_
                                  -0.1   slack (VIOLATED)

This meets the placement goal of -51 ps with the whole margin left. The loop
block holds 108.8 ps over 609 registers. No cell was given SLVT, because
LVT meets timing.

The placement is shown below.

.. image:: 04_placement.png

3. Not checked
==============

The figures use ideal clocks. The sign-off constraints later made the SRAM's
hold check 10% harder, and this placement was repaired against the earlier
figure, so the clock stage's hold repair covers the difference.
