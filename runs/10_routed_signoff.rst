===============================================
10 Routed slice, ECO and first full sign-off
===============================================

1. Run
======

Run 09's flow was rebuilt from the committed files on a new machine with
``make finish`` (8 threads). Every figure up to global route equalled run 08,
and the detailed route equalled run 09 (0 violations after eight
iterations, 50 minutes here). The ECO stage repaired the routed database
once, and ``signoff run signoff/sse_slice.toml -j 4`` then ran every check.
The whole flow took 119 minutes and sign-off 43.

.. image:: 10_final.png

2. ECO
======

The ECO added 22 port buffers (peak_data, peak_last, peak_valid and
scan_out), split 7 clock leaves (worst slow-corner sink slew 52 to 76 ps),
swapped the Vt of one cell for setup and inserted 171 hold buffers on 157
endpoints. The 394 touched nets routed clean in four iterations (502, 198,
190, 0 violations), and 447,942 fillers were placed::

    5_3_eco_before wns  1.2  tns  0.0  hold -4.5  cells 516920  util 52.8
    6_final        wns  0.4  tns  0.0  hold -0.9  cells 516561  util 52.8

3. Sign-off
===========

The verdict was SIGNOFF FAIL, with 22 checks passed. The table lists each
failed check with its cause.

===========  ==============================================  ===================================
Check        Figure                                          Cause and fix
===========  ==============================================  ===================================
structure    18 loops and 18 fighting drivers on the peak    The port buffer moved the port to a
             outputs; scan_mode unread                       new net and left the old one named
                                                             as the port's bit, which the netlist
                                                             wrote as a short across the buffer.
                                                             The buffer now drives the port's own
                                                             net. scan_mode is listed as unread
                                                             with its reason.
equiv, rtl   18 of 18 outputs and their registers differ     Same short
slack        hold -0.86 ps at FF in both modes, 2 of 19,865  The first round's new wires and
             endpoints (SRAM we_in, one scan input)          split leaves moved the clock. A
                                                             second ECO round now repairs hold
                                                             on the first round's parasitics.
ir           VDD 0.54%, VSS 0.58% (limit 0.4%), at a split   A rail stub beside a bank is fed
             clock leaf beside bank 4                        over 3.5 um of M1 and M2. The M5
                                                             straps move from 5.4 to 2.7 um.
drc          14 M4.S.2 markers in the 61 sampled windows,    The kit's fakeram abstract put its
             at the pins of bank 5                           M4 obstruction 24 nm from each pin.
                                                             The fakeram cell is now written
                                                             empty, as the platform's flow does.
record       no row in runs/signoff.csv                      The landing run is recorded.
===========  ==============================================  ===================================

The other checks passed, among them bench, coverage, mutants (four
survivors noted), gatesim (18 of 18), lvs (traced), placement, grid,
macros, routing, electrical, clocks, sdc, constrained and exceptions.
Setup was +0.43 ps at SS and power 68.1 mW.

4. Static IR
============

The drop is local. The median cell sees 0.17 mV and the 99th percentile
0.8 mV, but the worst cells lie at the east end of a short row beside bank 4
(x = 18.9 um), where the nearest M5 strap is 3.5 um away::

    clkbuf_leaf_83_core_clk_regs   19.494  101.25   3.87 mV (pre-ECO database)

The rails are 18 nm wide, so a clock leaf buffer at such a stub end drops
about 4 mV. Halving the M5 pitch halves the longest stub.

5. Not checked
==============

Sign-off's DRC ran on 61 of 304 windows. The fixes above were judged on
run 11, not on this database.
