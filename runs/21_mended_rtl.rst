=============================================
Run 21: first layout of the mended RTL
=============================================

1. Run
======

Run 21 laid out commit 7cc46f9, whose RTL changes four rules at the top's
ports in both revisions (specification 2.5 and 3, interface specification
5 and 6), on a machine whose build folder had been emptied. The chain ran
from a clean clone with ``make -j3 signoff`` on cores 0 to 5, the slice's
stages at six threads as pinned. The clone took the model, case and
testbench commits up to aa0379e by ``git pull`` while the slice was being
built; none of them is an input of a layout stage.

The chain was given ``SIGNOFF_FLAGS="--release --record"``, which the
sign-off command refuses (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``), so the two slices'
sign-off runs were given by hand with ``--record`` on the same cores and
jobs as the chain's (8 to 10 and 11 to 13, three jobs each). Build folder
/var/cache/sse-run21, not kept in the repository.

=====================  ========  ========  =======  =========  ====
Part                   Start     End       Minutes  Peak (GB)  Exit
=====================  ========  ========  =======  =========  ====
revb_synth             05:15:48  05:17:17  1.5      0.4        0
slice_build            05:15:48  07:09:35  113.8    24.5       0
slice_views            07:09:35  07:12:20  2.8      1.7        0
top_to_global_route    07:12:20  07:33:35  21.2     3.1        0
revb_route             07:12:20  07:40:07  27.8     23.7       0
revb_slice_to_views    07:40:07  07:47:02  6.9      2.4        0
signoff_slice_record   07:49:45  08:24:47  35.0     10.1       1
signoff_slice_revb     07:51:15  08:27:54  36.7     10.2       1
=====================  ========  ========  =======  =========  ====

The slice build started at 05:06 and was stopped at 05:15 in its clock
tree stage to start the whole chain. Synthesis to placement were kept and
not redone, so slice_build holds the stages from the clock tree on.

2. Slice, revision A
====================

The flow's figures (ps), against run 15 on the RTL before the mends::

    stage      run 21 wns / hold        run 15 wns / hold
    3_place     3.5 /  4.6              -3.3 /  5.1
    4_cts       0.5 /  5.0               0.3 /  4.8
    5_1_grt     0.2 /  3.6             -18.4 /  4.8
    5_route     5.9 / -7.0               1.7 / -2.5
    5_3_eco     5.6 / -11.2              1.2 / -5.9
    6_final     5.7 /  4.5               1.4 /  4.9
    loop      282.0                    278.3

Synthesis gave 60,355 cells (run 15: 60,055). The detailed route left no
violation.

Sign-off (``--record``, not the release bars) gave SIGNOFF FAIL with 25
checks passed. Setup and hold were met in every mode and corner (func SS
+5.7 / +14.0 ps, FF +283.9 / +4.5 ps), the power at TT was 68.20 mW and
the IR drop 0.382%. Two checks failed::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/FF: 45 pins over; worst g_engine[2].u_engine/_6304_/A2 0.4006 ns (at most 0.32)
    FAIL  rtl          5 of 6 items passed
        fail registers: 852 of 9419 registers' next states differ from the RTL
        note: 283 registers of the RTL have no partner: u_halfband.edge_sum[1][0], ...
        note: 293 registers of the final netlist have no partner: _45170_, _45171_, beat_tag[10], ...

3. Slice, revision B
====================

The netlist ECO added 125 cells and routed the slice again. Its route
left -6.8 ps at SS into engine 3's urgent register (the ECO's OR5x1 and
NOR3/AND3 gates in front of it); the flavour stage found no slew to mend.
Sign-off gave SIGNOFF FAIL with 26 checks passed: rtl failed as in
revision A, and slack with one endpoint::

    fail setup/func/SS: -0.006824 ns (at least 0), u_dispatcher.written_words[2]$_SDFFE_PN0P_/QN
         to u_loop_block/g_engine[3].u_address_gen.urgent$_SDFF_PN0_/D; 1 of 19881 endpoints miss

The flow's loop slack fell to +20.1 ps (run revb_01: +79.3 ps).

4. Causes and fixes
===================

RTL check. The check passed on the RTL before the mends synthesised on
this machine, and on the mended RTL with the old peak tracker, and failed
with the mended tracker (``--only rtl`` on the scan stage of each, about
2 minutes a run):

================================================  =====================
RTL                                               rtl check
================================================  =====================
b1ef635 (before the mends)                        pass, 7 of 7
7cc46f9 with b1ef635's peak tracker               pass, 7 of 7
7cc46f9 with b1ef635's input registers            fail, 852 differ
7cc46f9, 'behind' flags replaced by one register  pass, 7 of 7
================================================  =====================

The mended tracker kept a 'behind' flag per context. Both flags set is a
state that reset never reaches, but from it neither context is ever sent.
The check starts both designs from random matching states, and with that
state the sender, and with it the handshakes back to the engines and the
dispatcher, can stop for good, which left the register correspondence
unproved. Commit 4932355 keeps the order in one register that names the
context with the older window, which has no such state; the send order
from reset is the same, and the slice cases regenerate byte for byte.

Slew. The routed rounds repair setup and hold only. One 85-load net in
engine 2 (placement buffer place7184, BUFx6f) was laid longer than placement
estimated. A probe that stepped its driver up to BUFx24 left its loads over
the limit on the routed parasitics, since the wire itself holds them back.
Commit f7b7d8c splits such a net in the routed rounds as a clock leaf is
split: the half of the loads with the worst one moves to a copy of the
driver. On run 21's second round input the split moved 42 of the 85 loads.

Revision B's setup. Commit 1525526 lets revision B's flavour stage take
the cells of a path within 2 ps of a miss to the next faster flavour. On
run 21's revision B it swapped two OR5x1 gates to SLVT and gave +5.3 ps at
SS, with hold +5.0 ps at FF (flow figures on the routed parasitics).

The three fixes are in run 22, which builds both revisions again from
commit f7b7d8c.

5. Top
======

The top was built on run 21's slice views up to its routed rounds, as a
probe of the changed top RTL (synthesis 26,320 cells, release 1.0: 26,351)::

    3_place    wns   -9.8  tns     -61.0  hold   3.3
    4_cts      wns -100.7  tns   -2414.4  hold   4.3
    5_1_grt    wns -166.9  tns  -13692.2  hold  -7.0
    5_route    wns -115.1  tns   -8281.0  hold -26.7
    5_3_eco    wns -109.5  tns   -2662.1  hold -30.7
    5_4_eco    wns  -95.8  tns   -2694.2  hold -34.0

At global route the worst path was on the top's ports: cand_ready into
u_queue.fill, whose clock arrived about 220 ps before the mean arrival
that the port's input delay is taken from. After the second round it is
between registers of the combiner, u_combiner.anchor_reference[1] to
u_combiner.u_sort.ahead[2] (28 cells, 957 ps of data), whose capture
clock arrives 141 ps before its launch clock (leaf 40 against leaf 14).
Run 15 read -65.9 and -1.1 ps after the same two rounds. The probe was
stopped in its third round at 10:57, when run 22's revision B route
needed the memory; its slice views are run 21's, which run 22 replaces.


6. Not checked
==============

- The slew split was run up to the split itself on run 21's second round
  input, not through its route and extraction; run 22 is its first full
  run.
- The four RTL mends were not run through the rtl check of the top, whose
  sign-off has not run on this RTL.
- The slice's final layout is in runs/21_slice_final.png (flow/lib/picture.py
  on 6_final.def); no picture of the top probe was made.
