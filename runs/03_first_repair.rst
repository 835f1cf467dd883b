==========================================
03 Placement with repair
==========================================

1. Run
======

The netlist of run 02 was placed again with the fixes listed there and taken
through the place stage (``make place``): ``repair_design``, setup repair,
hold repair at both corners and detailed placement. The reset pin was still
unregistered in this RTL. In the flow's constraints, paths from ``scan_en``
are timed as ten-period multicycle paths, and each scan chain now starts and
ends at the south pins.

2. Results
==========

The figures before and after the fixes are compared below. Slacks are in ps
at SS, hold is the worst of SS and FF.

=========================  ===========  ===========  ===========
Figure                     02 global    03 global    03 place
=========================  ===========  ===========  ===========
worst slack                -333.4       -327.6       -18.9
total negative slack       -441,159     -40,888      -231
register to register       -5.0         -40.2        -0.8
loop block                 +114.4       +88.6        +90.6
``scan_out``               -33.0        n/a          +191.0
hold                       -9.2         -9.4         +5.0
instances                  62,852       62,510       62,650
utilization                50.2%        50.1%        50.2%
=========================  ===========  ===========  ===========

The multicycle on ``scan_en`` removed 400 ns of the total negative slack,
and the new chain order took the chain ends from -33 ps to +191 ps. Setup
repair resized the reset chain to BUFx16f and BUFx12f and brought the reset
from -328 ps to -19 ps. Nineteen reset endpoints in the bank arbiters remain::

    663.6 ^ core_rst_n (in)
    705.2 ^ load_slew1959/Y (BUFx16f_ASAP7_75t_L)
    ...
    977.8 ^ u_loop_block/g_bank[6].u_bank_arbiter.pointer[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                             -18.9   slack (VIOLATED)

Only two register paths fail, by 0.8 ps at most (a normalizer divider and one
engine). The loop block keeps 90.6 ps over its 610 registers. The tightest
hold is 5.0 ps at FF on the SRAM address and write-data pins, which need
53 ps of hold. The place stage itself took three minutes, and the same
figures hold with the sign-off constraints (test controls held at 0).

The placement after repair is shown below.

.. image:: 03_placement.png

3. Fixes for the next run
=========================

The RTL now registers the reset behind its pin, which removes the last
failing path class. The core is held at 154.224 x 184.950 um from here on,
so that the abstract does not move with each synthesis.

4. Not checked
==============

No clock tree was built on this placement, so all figures use ideal clocks.
Setup at FF and hold at SS after the tree were not looked at.
