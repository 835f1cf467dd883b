===========================================================
Run 19: benches that see the grant order, and the survivors
===========================================================

1. Slice
========

The slice bench held request counts and lag to bounds, and took the record
beats without their timing. Mutants that changed only the grant order or
the normalizer's service order therefore survived it, although the grant
sequence of the reference model is normative and cycle-exact. The bench now
compares every record beat, its value, ``peak_last`` and the cycle of its
transfer, with a cycle model of the slice (model/slice_cycles.py), which
takes its grant order from the loop model of the revision under test and
its metrics from the functional model. Request counts, lag, grant counts of
aborted offsets and searched counts are exact. The generator writes
revision A's cases to tests/cases/slice and revision B's to
tests/cases/slice_revb, which sse_slice_revb.json names. The driver moves
the inputs on the falling edge, so the stimulus does not depend on how a
simulator orders the bench and the design at one edge. Specification
section 2.7 states the latencies that the cycle model follows, and section
9 the bench.

Each revision's RTL was run on the other revision's cases, which must fail.
Four of the nine runs tell the revisions apart (the other five give the
same beats in both)::

    revision B on A cases, burst:   ERROR cycle 30137: beat 0 not taken in cycle 30137
    revision B on A cases, ties:    ERROR cycle 18477: beat 109: 1023, expected 1024
    revision A on B cases, config:  beat 19 taken in cycle 29844, expected in cycle 29875
    revision A on B cases, stale:   beat 75: 3064, expected 3067

The stale run's write spacings were changed to 10, 9, 13, 15 and 15 cycles,
which make two engines hand results to an idle normalizer in one cycle,
the only case in which the last step of its pick loop matters. About 1,500
random stimuli in the model had not reached it.

The sign-off checks were run on both revisions (``signoff run ... --only
bench,coverage,mutants,gatesim -j 3``), gatesim on the signed-off netlists:

=========================  ==============  ==============  ==============
Figure                     Before (15)     Revision A      Revision B
=========================  ==============  ==============  ==============
Mutants caught             28 of 30        29 of 30        29 of 30
Control mutants caught     19 of 20        20 of 20        20 of 20
Lines, branches covered    99.81%, 99.84%  99.81%, 99.84%  99.81%, 99.84%
Gatesim                    18 of 18        18 of 18        18 of 18
RTL simulation             3.2 s           2.7 s           2.4 s
=========================  ==============  ==============  ==============

Mutants 26 (revision B: 28) and 96 are now caught by the stale run. One
survives in both revisions::

    17,all,survived,,rtl/sse_clock_gate.sv:12: g_engine[0].u_engine.u_accumulator_gate.clk
        inverted at pin CLK of u_peak_tracker.g_context[0].u_summary_gate.u_icg

With the clock inverted, context 0's summary registers load on the falling
edge before the rising edge they should, with the same data. Nothing reads
them until the window's records are sent, at least two cycles after their
last update, so no output changes in a zero-delay simulation for any
stimulus.

The cycle model was written from the RTL's registers for the normalizer's
schedule, the tracker's insertion pass and the output handshake, and
section 2.7 now states those latencies. For those parts it is not an
independent derivation from the specification. The grant order comes from
the loop model, which is.

2. Top
======

The top bench gets a fifth run, ``+test=backlog``, and every run now fails
if a window-end lag exceeds 16 samples, which holds every searched offset
within 264 words of the writer. In the backlog run ``cand_ready`` is low
from the start, the first three windows' reports fill the candidate FIFO and
output register exactly (17 reports), occasions on both rasters are refused
with two windows unreported, and the writers run 320 words past the last
held offset before the release. Every candidate and window-end field but
the lag is compared with the model, as are the report order, STATUS, the
source statistics and GRANT_COUNT. A copy of the RTL that dispatches 16
words late failed on the lag bound (lag 37), and a corrupted overrun bit in
the expected reports failed the run.

The two top survivors stay, in both revisions::

    0,all,survived,,"rtl/sse_address_gen.sv:66: u_slice_a0_r1.u_loop_block.g_engine[0].
        u_address_gen.last_held stuck at 0 in 'end else if (advanced) begin'"
    9,all,survived,,"rtl/sse_loop_block.sv:48: bit 1 of 'write_word + 1'b1' stuck at 0,
        in the logic of u_slice_a0_r0.u_loop_block.next_write"

The case that tells them apart is not reachable from the top's ports. The
scheduler refuses a third window on a raster while two are unreported, a
slice frees a window's context when the combiner takes its summary (before
the window is reported), and the input takes at most one sample set every
32 cycles, so offsets are dispatched as their data arrives. In every top run
of either revision the dispatch stayed within 257 words of the writer, and
no engine was refused on its last word, also in 24 variants of the workload
run with the sample spacing fixed between 33 and 64 cycles or stretched at
random. Mutant 9 matters only at 2,046 to 2,047 words behind, and mutant 0
only on a refusal of an engine's last word. This rests on those probes and
on the argument above, not on a proof. The slice bench, whose marks are
driven directly, reaches both cases.

======================  ==============  ==============
Figure                  Revision A      Revision B
======================  ==============  ==============
Mutants caught          28 of 30        28 of 30
Control mutants caught  20 of 20        20 of 20
Branch coverage         99.08%          99.08%
RTL simulation          66.2 s          63.2 s
======================  ==============  ==============

Mutant 1 (a bank arbiter's reset stuck inactive) was set aside by the tool
and is not counted as a survivor. The five
runs take 66 s of simulation (workload 15.0, scheduler 24.7, stall 4.9,
resets 5.7 and backlog 18.0 s), against 40 s for four runs in run 16. That
the FIFO refuses an 18th report was checked only on scratch cases that are
not committed.
