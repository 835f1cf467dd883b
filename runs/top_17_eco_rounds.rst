=============================================
Top 17: two more routed ECO rounds on top_16
=============================================

1. Run
======

Run 17 is the patched database of top_16 (5_5_grid, section 9 of its
record) taken through two more rounds of flow/sse_top/eco.tcl and the
finish stage, in build/flowTopC on eight cores:

=============  ==============================================  ==========
Stage          Input                                           Time
=============  ==============================================  ==========
5_6_eco        5_5_grid, parasitics of 5_4_eco, its router     53 min
               report
5_7_eco        5_6_eco and its own parasitics and router       45 min
               report
6_final        make top-final TOP_ECO_LAST=5_7_eco             4 min
6_final.gds    make top-gds                                    4 min
=============  ==============================================  ==========

Three changes to the ECO came from the sign-off of top_16. Both rounds ran
with them, except that in 5_6_eco the useful-skew step found only one
register: the database keeps a bus bit's brackets escaped, and the step
looked the others up by their unescaped names. 5_7_eco ran with the lookup
fixed.

2. Useful skew at capture registers
===================================

The worst setup paths of top_16 were captured by registers whose leaf
arrived earlier than the launching one (request_count[31] captured at
597 ps from a launch at 679 ps), while the paths that those registers
launch had hundreds of picoseconds to spare. The ECO now puts such a
register's clock pin behind a short chain of BUFx4f_ASAP7_75t_L stages
placed beside it. It adds one stage at a time while the worst setup path
into the register is under 5 ps, and takes a stage back if the paths
that the register launches would keep less than 20 ps at SS or its hold
less than 8 ps at FF. Registers that meet a port, directly or through a
port buffer, are left on their leaves, since sign-off limits their skew.

In 5_7_eco the step moved 35 registers behind 44 stages (about 14 ps a
stage at SS). The largest moves, as the step printed them before repair
and routing::

    request_count[31]         4 stages  setup  13.3 ps  launched 612.1 ps  hold 13.8 ps
    grant_count[31]           2 stages  setup   8.9 ps  launched 624.0 ps  hold 39.5 ps
    grant_count[28]           2 stages  setup  17.2 ps  launched 633.5 ps  hold 51.2 ps
    anchor_below[16]          2 stages  setup  18.5 ps  launched 312.4 ps  hold 46.1 ps
    read_entry[1][12]         2 stages  setup  16.9 ps  launched 406.0 ps  hold 10.3 ps

Setup repair then found no violation, and hold repair added 14 buffers.

3. Repeaters on port-buffer nets
================================

The read data's drivers stand in the central block, about 186 um below
their port buffers on the north edge. Repair estimates those nets from the
placement and left them alone, while the routed wire gave 454.8 ps of slew
at port_buffer_apb_prdata_0/A. A port buffer whose input sees more than
270 ps on the routed parasitics now gets a repeater halfway along its net.
5_6_eco added seven (apb_prdata 0, 12, 13, 24 and 30, scan_out 34 and 35).
From 5_6_eco on, the flow reads no slew or capacitance miss.

4. Shorts at the slices' side edges
===================================

Both rounds laid again the two nets that the router had left shorted to
the slice abstract on M6. Each came back shorted at a new place about 1 um
inside the east edge of slice a1_r1 (x = 327.67 um) and a2_r1
(x = 541.94 um). The slice abstract leaves a strip along its side edges
free, and the router uses it. In 5_7_eco the strip beside each short was
closed on M6 for 15 um above and below it during the round; the router
still ended with three markers there, one against the temporary
obstruction itself. The shorts stay open.

5. Results
==========

The flow's own figures (one corner a session on the extracted parasitics)
through the rounds:

=====================  ==============  ==============  ==============
Figure                 5_5_grid        5_6_eco         5_7_eco
=====================  ==============  ==============  ==============
WNS (SS)               -42.4 ps        -44.6 ps        +1.3 ps
TNS                    -125.9 ps       -107.2 ps       0
Hold (FF)              +4.9 ps         -0.3 ps         +3.8 ps
Slew or cap. misses    2               0               0
Clock pins > 50 ps     7               0               0
Router violations      2               2               3
=====================  ==============  ==============  ==============

The finish stage reads the SDC again, and its port budgets count from the
register nearest the mean clock arrival. With the skew stages in, that
reference moved to a register at 642.7 ps, and 6_final reads::

    6_final    wns -10.2  tns -10.6  hold 3.8  cells 1041517  util 88.0
    cand_ready (input, 410 ps) -> u_queue.fill[4]     -10.2 ps
    cand_ready (input, 410 ps) -> cand_data[14]        -0.4 ps

u_queue.fill[4] is clocked at 560 ps on a split leaf of the queue, 83 ps
before the reference. The ECO session took its reference once, before it
added the stages, and so did not see this path fail.

The picture shows the final database.

.. image:: top_17_final.png

6. Sign-off
===========

The sign-off run top_t17 (signoff run on a copy of signoff/sse_top.toml
pointing at build/flowTopC, -j 14, 113 minutes, nothing else running) is
the top's first complete run. Its drc checked 576 of the die's 2,880
windows of 10 um, as the command draws them. Its first window finished
33 minutes into the run and its last 113 minutes in. The table lists its checks against top_16 (runs top_t16 and
top_t16b):

=============  ========================================  ==========================================
Check          top_16                                    top_17
=============  ========================================  ==========================================
slack          setup -44.6 ps (func, SS, 15 endpoints),  setup -7.6 ps (func, SS, 1 of 14,349
               -5.9 ps in scan                           endpoints), scan +1.3 ps
hold           passes                                    passes (FF +3.8 ps, SS +9.8 ps)
clocks         slew 109.2 ps at TT, port skew 58.3 ps    passes: slew 41.6 ps at TT (limit 60),
                                                         port skew 37.2 ps at SS (limit 50.9)
electrical     3 pins over 320 ps                        passes (worst 313.2 ps)
ir             VDD 1.76%, VSS 1.88%                      VDD 1.73%, VSS 1.88% (limit 2.1%)
power          551.2 mW at TT                            551.3 mW at TT
routing        2 shorts on M6                            2 shorts on M6
lvs            passes                                    passes
drc            not finished                              passes; 457,730 markers in the 19 rules
                                                         that stock blocks break too
record         not run                                   no row for the top in runs/signoff.csv
=============  ========================================  ==========================================

The netlist and bench checks (structure, equiv, rtl, gatesim, crossings,
bench, coverage, mutants) and placement, parasitics, corners, sdc,
constrained, exceptions, grid, macros, levels and goals pass. The verdict
is SIGNOFF FAIL: besides the open rows of slack and routing, the pending
rows of clocks and electrical named misses that this run no longer has
(they were taken out after the run), and the record check found no row of
figures for the top. The worst setup path::

    setup/func/SS  -0.007604 ns  cand_ready to u_queue.fill[4]$_SDFFE_PN0P_/D;
                   1 of 14349 endpoints miss

7. Open after the run
=====================

- cand_ready into u_queue.fill[4] (-7.6 ps). The next round's useful-skew
  step will see it, since its session takes the reference with the stages
  in place. The step's target of 5 ps is less than the reference can move.
- The two M6 shorts against the slice abstract.
- runs/signoff.csv needs the top's figures, from a complete run made with
  --record.
