==========================================
05 Clock tree
==========================================

1. Run
======

The clock tree was built on the placement of run 04 with ``make cts``. The
tree starts at ``core_clk`` in the middle of the south edge and uses
BUFx16f, BUFx12f, BUFx8 and BUFx4f in LVT, clusters of 20 sinks within
40 um, and clock wires estimated on M5. The eight SRAM clock pins are taken
off the net for the build and hung afterwards on the leaf of the nearest
register. The SDC is then read again with the tree in place, so that port
delays count from the registers' mean clock arrival, and setup and hold are
repaired.

2. Findings
===========

In the first attempt the nearest register of bank 4 was an input register
of engine 0, which sits behind that engine's clock gate, so the bank's clock
pin was joined to a gated leaf::

    31.8 1243.9 ^ g_engine[0].u_engine/u_input_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    ...
    69.9 1396.1 ^ g_bank[4].u_sram_bank.u_ram/clk (fakeram_256x64)

That bank would then be clocked only while engine 0 takes input. The timing
did not show it. The rejoin now chooses only among registers that shared the
bank's clock net before the tree was built, so no gated leaf can be picked.
Every bank now sits on a leaf of the ungated register tree within 3.2 um of
its clock pin (``reports/4_cts.macro_clocks.rpt``).

The 25 clock gates are clustered apart from the 6,169 ungated registers, so
their branches arrive differently. The widest setup skew is 212 ps, between
an engine's stage-2 register (375 ps) and its accumulator gate (192 ps).
Hold repair found 2,430 endpoints, mostly scan links at FF, and inserted
3,009 buffers (1.5% of the area) to reach its 5 ps margin.

3. Results
==========

The figures before and after the tree are compared below. Slacks are in ps
at SS, hold is the worst of SS and FF.

=========================  ===========  ===========  ===========
Figure                     04 place     05 gated     05 tree
=========================  ===========  ===========  ===========
worst slack                -0.1         -4.1         +0.5
total negative slack       -0.1         -4.1         0.0
register to register       -0.1         -4.1         +1.9
loop block                 +108.8       +97.5        +97.5
hold                       +4.8         +4.5         +4.9
instances                  63,353       68,033       67,388
utilization                50.7%        52.4%        52.3%
=========================  ===========  ===========  ===========

Before repair the tree cost 63 ps of setup at 241 endpoints. After repair the
worst path is a clock-gate enable in the peak tracker at +0.5 ps. The
latency at SS reaches 393 ps at the bank 4 clock pin.

.. image:: 05_clock_tree.png

4. Not checked
==============

Clock slew at TT and the skew of the port registers, both judged by
sign-off, were not checked at this stage. The gated branches were not
balanced against the register tree by hand.
