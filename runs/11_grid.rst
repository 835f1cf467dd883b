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

The first ECO round stopped once on a scan-enable pin without an access
point (DRT-1231 on u_nco_mixer.operand_x[15]/SE). Its net's wire was taken
up and the route run again, as the stage now does by itself.
