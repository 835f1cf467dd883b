==========================================
11 Denser M5 straps for the slice's drop
==========================================

1. Run
======

Run 10 dropped 0.54% (VDD) and 0.58% (VSS) against the slice's limit of
0.4%. The drop was local to rail stubs beside the banks, so the M5 straps of
the core grid were moved from a 5.4 um to a 2.7 um pitch and the slice was
rebuilt from the power grid on, with the fixes of run 10 (port buffers on
the port's own net, two ECO rounds, empty fakeram cell in the GDS).

2. Global and detailed route
============================

Placement and the clock tree equalled run 08, since the placer does not see
M5. The straps took 4.7% of M3's and 5.7% of M5's global-route capacity,
and the route stayed free of overflow:

=============  ===================  ===================
Figure         Run 10 (5.4 um)      Run 11 (2.7 um)
=============  ===================  ===================
M3 capacity    813,691              775,611
M5 capacity    655,793              618,191
Overflow       0                    0
WNS (grt)      +0.1 ps              +0.4 ps
Hold (grt)     +4.9 ps              +4.6 ps
Cells          68,419               68,792
=============  ===================  ===================

The detailed route ended with 0 violations in 70 minutes (16,727, 2,452
and then 1,709, 52, 1, 1, 0), with 380,685 um of wire.

3. ECO
======

The first ECO round added 22 port buffers, split 7 clock leaves and
inserted 139 hold buffers on 122 endpoints. Its route stopped twice on a pin
without an access point (DRT-1231, on u_nco_mixer.operand_x[15]/SE and then
on u_normalizer.square[19]/D). The stage took up each net's wire and ran the
router again in the same session, and the second retry ended with 172
spacing markers that it never cleared, nearly all between the clock root
nets (which carry the tree's double-spacing rule) and the M1 and M2 rails::

    Number of violations = 423, 178, 595, 350, 333, 172, 172, ... (64 iterations)

The first round's database read -6.7 ps of hold. The second round, in a
session of its own, split two leaves again, inserted 89 hold buffers on 93
endpoints, and its router cleared both its own nets and the 172 markers::

    Number of violations = 161, 91, 90, 11, 11, 0

    5_4_eco_before wns  1.7  tns  0.0  hold -6.7  cells 516074  util 52.9
    6_final        wns  2.3  tns  0.0  hold  3.9  cells 515931  util 52.9

A retry in the same session is therefore not to be trusted. The stage
should save the database and let the router run again in a fresh session.
The whole flow took 210 minutes to GDS on 8 threads, 70 of them in the
first ECO round.

.. image:: 11_final.png

4. Sign-off
===========

``signoff run signoff/sse_slice.toml -j 8 --record`` took 26 minutes. Every
check but rtl passed. The other failures of that run were only the rows
that run 10 had left in signoff/pending, which were then removed. A second
whole run on the same database then ended with SIGNOFF OPEN (28 checks
passed, rtl open, record within its bounds). The table compares runs 10
and 11.

==========================  ======================  ======================
Figure                      Run 10                  Run 11
==========================  ======================  ======================
Setup, SS                   +0.43 ps                +2.35 ps
Hold, FF                    -0.86 ps (2 endpoints)  +3.88 ps
Static IR, VDD / VSS        0.54% / 0.58%           0.30% / 0.24%
DRC (sampled windows)       14 M4.S.2               none judged
structure, equiv            fail (port short)       pass
rtl outputs                 18 of 18 differ         18 of 18 proved equal
rtl registers               1,759 differ            1,506 differ
Power                       68.1 mW                 68.2 mW
Cell area                   9,330 um2               9,362 um2
==========================  ======================  ======================

The rtl check still reports 1,506 of 9,088 registers whose next state
differs from the RTL, the first being the loop block's bank_request
registers, although all outputs, clocks, resets and macro inputs are proved
equal and 658 RTL registers have no partner in the netlist. This was not
diagnosed in this run.

5. Not checked
==============

DRC ran on 61 of the die's 304 windows. The retry of a stopped route in a
fresh session is not yet written.
