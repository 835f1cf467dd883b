==========================================
02 Synthesis at six engines
==========================================

1. Run
======

The complete slice RTL of revision A (six engines, normalizer, peak tracker
and record output) was synthesized and taken through global placement with
``make global``. Carry chains are now mapped as Kogge-Stone prefix adders
(``techmap -map +/techmap.v -map +/choices/kogge-stone.v`` ahead of the stock
map), and ABC maps against 800 ps instead of the full period, because its
delay model holds no wire, clock-to-output, setup, uncertainty or derate.
Timing is at SS with 5% OCV, 10% on the SRAM and 30 ps of setup uncertainty,
with the test controls free as in every flow run.

The cell counts of the three syntheses are compared below. The first row is
run 01, whose normalizer, tracker and output were placeholders.

=======================================  =======  =======  =========  ==========
Netlist                                  Cells    Flops    Engine     Loop block
=======================================  =======  =======  =========  ==========
E = 8, placeholders, stock map, 1017 ps  64,535   9,510    4,530      5,278
E = 6, stock map, 1017 ps                57,282   9,445    4,672      4,099
E = 6, Kogge-Stone, 800 ps               59,570   9,445    4,940      4,072
=======================================  =======  =======  =========  ==========

The adder map and the tighter target cost 2,288 cells (4%) and 178 um2 (2.3%
of the standard cells). The slice outside its engines and loop block comes to
25,870 cells, so six engines alone account for half of the slice. At 59,570
the netlist stays above the specification's ceiling of 54,000 cells, and
3,413 of its cells are synthesis buffers, which the floorplan removes.

2. Floorplan and global placement
=================================

The floorplan sized the core from 8,348 um2 of cells after the scan swap, so
the core is 154.22 x 184.95 um and the die 156.38 x 187.11 um. The loop fence
holds 3,662 cells (536 um2) in 106.8 x 13.8 um. Global placement took 9.5
minutes on 8 threads and ended at 50.2% utilization.

The figures at global placement are listed below.

=========================  ===========  ================================
Path class                 Slack (ps)   Where
=========================  ===========  ================================
worst, all paths           -333.4       ``core_rst_n`` to the bank pointers
register to register       -5.0         engine 0 power square
loop block                 +114.4       602 loop registers
``scan_en`` tree           -138.9       SE of an engine flop
``scan_out``               -33.0        chain 1 and chain 3
hold                       -9.2         ``cfg_wdata`` input registers
=========================  ===========  ================================

Only nine register paths fail, none by more than 5 ps::

    g_engine[0].u_engine/s1_square[40]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  959.11  964.09  -4.98 (VIOLATED)

The worst path of the slice is the reset. ``core_rst_n`` drives the
synchronous reset logic of every unit without a register, and global
placement's repair buffered it as a chain of nine buffers::

    600.0  600.0 ^ input external delay
     52.5  652.5 ^ core_rst_n (in)
     ...
     55.1 1191.8 ^ u_loop_block/_4463_/Y (AND5x1_ASAP7_75t_L)
                            -333.4   slack (VIOLATED)

The ``scan_en`` tree is timed against the functional period because the flow
leaves the test controls free. It only switches in shift, whose cycle is
10 ns. Each chain ended at the north end of its strip, so its last flop drove
``scan_out`` across the whole core, which is a functional path as well.

3. Fixes for the next run
=========================

The following fixes go into the next run.

* The reset pin needs a register inside the slice, as every other input has.
  That is an RTL change, requested with the path above.
* In the flow's constraints only, paths from ``scan_en`` are multicycle paths
  of ten periods (hold nine), which is its shift timing.
* Each chain climbs the west half of its strip and returns down the east
  half, so both of its ends lie at the south pins.
* The place stage also repairs hold, so that the input registers' hold is
  met at FF before the tree is built.

4. Not checked
==============

The stock-map netlist was not placed, so the timing gained by the adder map
alone is not known. The engine RTL also changed since run 01, so the move of
the register paths from -459 ps to -5 ps cannot be credited to the map. No
picture was taken of this placement, which the next run replaced.
