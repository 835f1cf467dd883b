==========================================
01 First placement of the slice
==========================================

1. Run
======

The slice RTL of revision A was synthesized, scanned, floorplanned, given its
power grid and placed globally with ``make global``. The normalizer, peak
tracker and peak output were not yet written, so the run used small
placeholder modules that register the engines' results. Everything else,
including the loop block, the engines and the front end, is the real RTL.
Timing is at SS with 5% OCV, 10% on the SRAM and 30 ps of setup uncertainty,
with the test controls free as in every flow run.

The table below gives the figures of each stage.

=====================  ===============================================
Stage                  Result
=====================  ===============================================
synthesis              64,535 cells, 9,510 flops, 24 clock gates
scan                   9,510 flops swapped, none left out
floorplan              core 155.95 x 187.11 um, 8,654 um2 of cells
loop fence             108.5 x 17.0 um, 4,736 cells, 669 um2
global placement       53.0% utilization, overflow 0.10
scan chains            4 chains of 2,377 and 2,378 flops
=====================  ===============================================

2. Findings
===========

The slice is far larger than planned. The plan sized the core for 3,800 um2
of cells and 27,000 cells, while synthesis gives 8,654 um2 after the scan swap
and 64,535 cells, above the ceiling of 54,000. Each engine takes about 4,530
cells, so the eight engines alone exceed the planned slice. The 52% core
therefore grows from 123 x 148 um to 156 x 187 um, which the top floorplan
must absorb.

The request-grant-advance loop meets timing at global placement with 77.6 ps
to spare over its 700 registers::

    Startpoint: u_loop_block/g_engine[1].u_address_gen.busy$_SDFFE_PN0P_
    Endpoint: u_loop_block/g_engine[4].u_address_gen.bank[1]$_DFFE_PP_
                                  77.6   slack (MET)

The worst path of the slice starts at ``scan_en``, which drives every SE pin
unbuffered before repair. It is timed only because the flow leaves the test
controls free, and sign-off holds it at 0 in functional mode::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: g_bank[3].u_bank_read_reg.read_data[16]$_DFFE_PP_
                                -2234.1   slack (VIOLATED)

The worst register path is in the engine accumulators. The path runs from the
reference ROM register through the sign select into a ripple carry of twelve
AO21 stages, 33 cells and 1,418 ps in all::

    g_engine[4].u_engine/s1_im[35]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  958.3 1417.6 -459.3 (VIOLATED)

Inputs miss by up to 320 ps at the bank arbiter pointers, through the reset
net, which is still unbuffered at this point. ``scan_out[2]`` misses by 49 ps
because its last flop lies far from the pin.

3. Fixes for the next run
=========================

The following fixes go into the next run.

* Carry chains are mapped as Kogge-Stone adders in synthesis, to cut the
  accumulator path by about half of its 33 levels.
* The cell count goes back to the engine and slice RTL, and E is chosen again
  from this synthesis as the plan allows.
* The place stage (repair, detailed placement) follows, and buffers the reset,
  scan enable and scan output nets.

4. Not checked
==============

The place, clock, route and finish stages were not run on this netlist. No
sign-off check was run. The loop slack rests on the typical-only SRAM view
and on placement estimates, so it is an estimate.
