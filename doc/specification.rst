==========================================
Guanaco-SSE specification
==========================================

1. Design
=========

Guanaco-SSE searches for the NR primary synchronization signal (PSS) of
neighbour cells inside SMTC windows, so that a small cell can take its timing
over the air. It listens on four receive antennas and on two frequency rasters
(the sync raster and one configured non-cell-defining offset). The top
``sse_top`` holds eight identical hardened slices ``sse_slice``, one per
antenna and raster, instantiated as ``u_slice_a{a}_r{r}`` with slice index
s = 4r + a.

A slice mixes its antenna's 30.72 Msps samples to baseband, decimates them to
15.36 Msps, stores them in eight SRAM banks and correlates every timing offset
of a window against the three 512-tap PSS references (N_ID2 0 to 2, 2-bit
quantized). The top distributes the samples, keeps time against the 10 ms
frame pulse, schedules the windows of up to 16 sources onto the two rasters,
combines the four antennas' peaks non-coherently and reports the eight best
candidates of each window to the DSP subsystem.

The kit is ASAP7. Sign-off timing is taken at SS (0.63 V, 100 C) for setup and
at SS and FF for hold, with 5% OCV. The SRAM macro ``fakeram_256x64`` has a
typical view only. Its timing carries a 10% derate, and every figure that
rests on it is an estimate.

The datapath is bit-exact to the Python reference model in ``model/``, and the
grant sequence of the loop block is cycle-exact to ``model/loop.py``. The
slice's record beats, their values and the cycle of each, are cycle-exact to
``model/slice_cycles.py``, which runs ``loop.py`` between the latencies of
section 2.7. Where this document gives an arithmetic rule in words, the model
is normative.

The RTL is frozen at commit 37a41d1. A later change to ``rtl/`` needs a reason
from a report, a review row or a failing test, and revision B (section 7) is
made as an ECO on the frozen design.

2. Slice
========

2.1 Data flow
-------------

The slice's units are listed below in data-flow order with their rates at
E engines.

==========================  =====================================================  ==========================================
Unit                        Function                                               Rate
==========================  =====================================================  ==========================================
Input registers             Register every pin of the slice                        one beat per cycle
Front end                   24-bit NCO, complex mixer, 11-tap halfband, 2:1        one input every 32 cycles, one output
                            decimation, 16-bit I/Q                                 every 64
Sample writer               Pairs two decimated samples into a 64-bit word and     one write every 128 cycles
                            announces its bank one cycle ahead
Dispatcher                  Opens windows from the marks, hands ready offsets to   at most one dispatch per cycle
                            engines in turn
Loop block                  E address generators and eight bank arbiters           one access per bank per cycle
Bank read registers         Register each macro's read data with its tag           one beat per bank per cycle
Return path                 Selects for each engine the beat whose tag names it    one beat per engine per cycle
Correlator engines          Accumulate x times conj(ref) for three references      256 words per even offset, 257 per odd
                            and the power of the same samples
Normalizer                  Metric = 4096 E_r / P, saturated to 16 bits            round robin over the engines
Peak tracker                Two window contexts, 16 strongest candidates each      one offset every 64 cycles at E = 8
Peak output                 Peak and summary records in 16-bit beats               at most one beat every two cycles
==========================  =====================================================  ==========================================

Word w holds decimated samples 2w and 2w+1 and is written to bank w mod 8,
row (w div 8) mod 256. The buffer holds the newest 2,048 words, which are
4,096 decimated samples or 266.7 us. Offset t needs words t div 2 to
(t+511) div 2, which is 256 words for even t and 257 for odd t, and it is
ready once its last word has been announced.

2.2 Request-grant-advance loop
------------------------------

In each cycle every busy engine requests the bank of its current word. At each
bank the arbiter grants the first requester in the order ptr[b], ptr[b]+1, ...
(mod E) and then sets ptr[b] to the winner plus one. No read is granted at the
bank that the writer has announced for this cycle. A granted engine advances
to its next word in the same cycle, so that it requests the next bank in the
next cycle, and a refused engine requests the same word again. This loop
closes in one cycle, and only registered signals leave the loop block.

An offset is aborted for overrun in two cases. In a cycle with a write
announce for word W, a busy engine whose current word is W - 2048 or older
stops. At dispatch, an offset whose first word is 2,049 or more words behind
the next write word, or exactly 2,048 behind with a write announced in the
dispatch cycle, is aborted at once and never requests. The second rule was
found by the model check (section 6). Without it an offset dispatched late
reads a word that has already been overwritten and completes with no abort.

2.3 Read pipeline
-----------------

The read latency is the same for every bank. The table below gives the
register that holds a read granted in cycle n at the end of each cycle.

=======  ==========================================================================
Cycle    Register at the end of the cycle
=======  ==========================================================================
n        bank pin registers (ce, we, addr) and tag register, in the loop block
n+1      SRAM clocked, read data at the macro output
n+2      bank read register beside the bank, with the tag
n+3      engine input register (data and tag)
=======  ==========================================================================

A write announced in cycle n uses the same pin registers at the end of n and
reaches the macro at the same edge as reads granted in n, so a bank never sees
a read and a write on one edge. If placement needs a repeater, it is added on
every bank's return path, which gives n+4 and stays within the five cycles
allowed. An engine therefore receives at most one beat per cycle, and the
beats of one offset arrive in word order.

The tag is 16 bits: gen (1), engine (4), word index j (9), first (1) and
last (1). The loop block toggles an engine's gen at every dispatch. An engine
takes a beat only when the tag names it, the gen matches its open offset and
the offset is open, so reads still in flight after an abort are dropped
without a tracking table.

2.4 Engines
-----------

An engine accumulates, per used tap, re_r += a xI + b xQ and
im_r += a xQ - b xI for the three references in 27-bit accumulators, and
P += (xI >>> 8)^2 + (xQ >>> 8)^2. For odd t the low sample of word index 0 and
the high sample of word index 256 are not used. The normalizer computes
E_r = (re_r >>> 11)^2 + (im_r >>> 11)^2 and
metric_r = min(65535, floor(4096 E_r / P)), with metric 0 for P = 0.

An engine may be given its next offset only when a finished offset will have
a place to go. The engine built holds a finished offset in its accumulators
until the normalizer takes it and keeps ``ready`` low from a start until then.

2.5 Windows and records
-----------------------

A start mark before input sample i opens a window whose first offset is
k0 = ceil(i/2), and an end mark before input sample j makes the last offset
k1 = ceil(j/2) - 1. Offsets are taken in increasing t, and at E < 8 an offset
is searched only when (t - k0) mod 8 is set in the window's phase mask. The
tracker keeps two window contexts. A window closes when its last offset has
been issued and every issued offset has completed, aborted or not. Its peak
records (strongest first, at most 16) and then its summary are sent, and
windows are sent in the order in which they opened.

2.6 Engine count and size
-------------------------

The engine count E sets the slice size. It was planned at 8 and may be set
from 6 to 10 after trial synthesis, to the value whose slice comes nearest
the first estimate of 27,000 cells. The first synthesis at E = 8 gave 64,535
cells, with about 4,500 cells per engine, so E is set to 6, the smallest value
allowed. The cell counts of the plan were estimates, and the function is
neither cut nor padded to meet them, so the planned size was corrected to the
synthesis of the frozen RTL at E = 6 in release 1.0 (run 15). Sign-off's size
check, at 1.5 times the locked cell ceilings (81,000 for the slice and 51,000
for the top), stays the bar against a runaway netlist. The table gives the
corrected plan beside the delivered release 1.1: its synthesis (run 22, which
run 24 takes for the top) and its layouts (the slice of run 22, the top of
run 24).

======================  ==============  ===================  ==============  ==============
Level                   First estimate  Planned (corrected)  Synthesized     Placed (final)
======================  ==============  ===================  ==============  ==============
Slice                   27,000          60,055               60,228          64,552
Top's own logic         17,000          26,351               26,312          37,008
Chip (8 slices + top)   233,000         506,791              508,136         553,424
======================  ==============  ===================  ==============  ==============

The slice's cells and flops by unit are listed below, from release 1.1's
synthesized netlist (run 22) before scan insertion. The engines, the loop
block and the synchronizers are kept as modules by synthesis. The rest is
flattened, and its anonymous cells are given the unit of the named logic they
feed, so those rows are an attribution by connectivity.

===================================  ========  ========  ========
Slice unit                           Cells     Flops     Share
===================================  ========  ========  ========
Engines (6, each 4,901 to 4,963)     29,542    3,798     49.1%
Loop block and dispatcher            6,798     1,184     11.3%
Sample writer and front end          8,367     1,504     13.9%
Read path                            6,757     1,251     11.2%
Normalizer                           3,748     292       6.2%
Peak tracker and output queue        4,987     1,595     8.3%
Scan and clock gating, other         29        1         0.0%
Total                                60,228    9,625     100.0%
===================================  ========  ========  ========

Revision B adds six flops to the loop block, and the synthesis of its patched
RTL in release 1.1 (run 22) gives 60,337 cells, 109 more, of which 61 are in
the loop block and the rest come from small differences in the mapping of
other units. The top's own cells and flops by unit, from the same synthesis,
are listed below.

===================================  ========  ========  ========
Top unit                             Cells     Flops     Share
===================================  ========  ========  ========
Scheduler                            5,470     945       20.8%
Combiner                             11,398    3,037     43.3%
Sort                                 1,795     350       6.8%
Candidate queue                      2,303     932       8.8%
APB and configuration                4,362     1,405     16.6%
Time base and sample distribution    788       257       3.0%
Reset, synchronizers, clock gating   196       18        0.7%
Total                                26,312    6,944     100.0%
===================================  ========  ========  ========

At E = 6 a slice searches six of the eight phases of a window at each
occasion. The n-th window that a source has searched since core reset (n from
0) searches phases 6n to 6n + 5, modulo 8, and a deferred occasion does not
move them, so a source's full offset range is covered over four occasions.

2.7 Cycle timing
----------------

The grant order decides which engine finishes when, and so the request
counts, the lag and the time at which every record leaves the slice. The
latencies around the loop block are therefore fixed as listed below. Cycle c
is the cycle whose closing rising edge samples a value, and an input on a pin
in cycle c is registered at the end of c.

====================================================  ==========================================================
Event                                                 Cycle
====================================================  ==========================================================
Q beat of input sample 4w+3 on the pins               c
Write announce of word w (the loop block's input)     c + 20
Written-word count includes word w                    c + 21
Offset t dispatched (the loop block's input)          the cycle after the first cycle in which the count
                                                      includes word (t+511) div 2 and the engine in turn is free
First request of a dispatched offset                  dispatch + 1
Grant of a read                                       n
Beat in the engine input register                     end of n + 3
Beat taken by the engine                              n + 5
Result valid after the last grant                     n + 8
Lag taken, from the written-word count                end of n + 7
Result valid after an abort decided in cycle a        a + 4
====================================================  ==========================================================

The dispatcher examines one offset per cycle. An offset outside the phase
mask is passed over in one cycle once it is ready. A searched offset waits
until it is ready and the engine in turn is free, which means that the engine
has no request left and its last result has been taken. The dispatcher finds
a window done in the cycle after its last offset was issued or passed over,
opens the next queued window in the following cycle once a tracker context is
free, and examines that window's first offset in the cycle after the opening.

An engine's request count is the number of cycles from the cycle after its
dispatch to the cycle of its last grant or of its abort, both included. Its
grant count is the number of its grants. Both count aborted offsets, and an
offset aborted at dispatch has none.

The normalizer serves one result at a time. The table below gives its cycles
and those of the tracker for a result picked in cycle p and taken by the
tracker in cycle t.

====================================================  ==========================================================
Event                                                 Cycle
====================================================  ==========================================================
Result picked                                         p, the first cycle in which the normalizer is idle and an
                                                      engine's result is valid
Metrics offered to the tracker                        p + 27, or p + 2 for an aborted offset
Result taken                                          t, the first cycle from then on with the result register
                                                      empty
Engine free for its next offset, next pick            t + 2
Tracker steps for references 0, 1 and 2 in turn       from t + 1, 1 cycle each, 17 for a candidate (its
                                                      insertion pass), one cycle in all for an aborted offset
Tracker result register empty again                   the cycle after the last step
Window closes after its last result completes in d    d + 2, when the window's last offset has been issued
First beat of the window on the pins                  d + 4 at the earliest
====================================================  ==========================================================

The normalizer picks among the engines with a valid result in the order
q, q+1, ... (mod E), where q is the engine after the one it served last (0
after reset). A reference is a candidate when its metric reaches the window's
pre-threshold and it ranks above the 16th entry of a full queue. A taken beat
is followed by one idle cycle on the pins (interface specification, section
5). A closed window waits while the other context is being sent or holds an
older window.

3. Top
======

The top contains the sample input registers at the west end, the time base,
the SMTC window scheduler, the APB register file with its crossing into the
core domain, the peak combiner with its top-8 sort, and the candidate output
queue at the east end.

The time base counts input samples s from 0 to 307,199 and the frame number
SFN. A frame pulse is a rising edge of ``frame_pulse`` and may come before any
sample. It starts a new frame, so the next sample accepted in a later cycle
has s = 0 and SFN + 1, and a pulse in the cycle of an accepted ``fe_valid``
acts on the sample after it. Several pulses before one sample, or a pulse at
the natural end of a frame, start one frame. A tick is a sample with
s mod 128 = 0. A source's position in its period is
(SFN x 2400 + s div 128) mod (1200 x 2^c) in units of 128 samples, where c is
its period code.

At each tick a source has an occasion when it is enabled and its position in
its period equals its START. Competing occasions on one raster go to the
source searched least recently, with ties to the lower source number, and the
losers are deferred. A raster with an open window, or with two windows not
yet fully reported, refuses every occasion. A window that is open when its
raster is disabled still ends at its tick and is reported. A window counts as
reported once its window-end report has entered the output FIFO. LENGTH
counts ticks, including a tick that a frame pulse brings early. A source's new
settings act from its next occasion, so an open window keeps the length it
started with, and a source keeps its search history when it moves to the
other raster. The scheduler takes a tick's decision in core cycle v + 22,
where v is the cycle of the tick's ``fe_valid`` on the pins, so a window-end
report that entered the FIFO in cycle v + 20 or earlier counts as reported
for that tick.

The combiner groups peaks by raster, window and reference. It takes the
strongest remaining peak as anchor and adds, for every other antenna, the
largest metric of that antenna's remaining peaks of the same reference within
one sample of the anchor. A combined metric below COMBINED_THRESHOLD is
dropped, and the eight best of the window are reported, followed by a
window-end report.

4. Floorplan
============

4.1 Slice
---------

The slice is a portrait rectangle of aspect 1:1.2 at 52% utilization, with
every pin on its spine edge (south in R0). The planned core follows from the
estimated cell area and the eight macros:

    A = (3,800 + 8 x 702) um2 / 0.52 = 18,100 um2,
    w = sqrt(A / 1.2) = 123 um, h = 1.2 w = 148 um.

Synthesis at E = 6 gave 8,348 um2 of cells after the scan swap instead of
3,800. The floorplan sizes the core for the synthesized area grown by 10% for
repair and clock buffers:

    A = (1.1 x 8,348 + 5,616) um2 / 0.52 = 28,460 um2,
    w = 154 um, h = 185 um (core 154.22 x 184.95 um, die 156.38 x 187.11 um).

The core is then held at that size, so that the slice abstract does not move
with each synthesis.

The eight banks stand in two rows of four in the north, mirrored in pairs so
that the pin edges of each pair face a shared vertical bank street that holds
the read registers. The loop block is placed in a fence at the centre, just
south of the bank rows, at lower density so that the revision B change finds
room. The engines fill the band between the loop block and the spine edge,
with the front end and writer at the ``smp_*`` pins, the normalizer and
tracker at the ``peak_*`` pins, and the clock pin at the middle of the edge.
Signals route on M1 to M6, and the M5 and M6 straps are the slice's power
pins.

4.2 Top
-------

Raster 0 forms the upper row (R0) and raster 1 the lower row (MX), each
ordered antenna 0 to 3 from west to east, so every slice faces the spine. The
lower row is split by the 45 x 45 um PLL keep-out on the south edge, which
blocks placement and routing on M1 to M7. Slices are placed on a 0.432 um
raster, so the channels come out below their 12 um limit. The die size
follows from the slice size (w, h) as listed below.

==========================  ==================================  ==================  ==================
Dimension                   Rule                                Plan (123 x 148)    Floorplan (156 x 187)
==========================  ==================================  ==================  ==================
Channel                     at most 12 um                       12 um               11.66 um
Spine                       at most 12 um                       12 um               11.88 um
Lower-row middle gap        45 um + 6 um each side              57 um               57.9 um
Die width                   4w + 2 channels + middle gap        about 577 um        about 716 um
Die height                  2h + spine + edge margins           about 312 um        about 395 um
==========================  ==================================  ==================  ==================

Horizontal routing between the west and east ends is possible only in the
spine, because the top routes only M7 (vertical) over the slices. The spine
carries the four antenna streams eastward (4 x 18 wires), the peak records of
each half toward the centre (4 x 19 wires), and the configuration bus outward
from the centre (19 shared wires and a write strobe per slice), which is at
most about 175 signals at any point. A 12 um spine offers 250 tracks on M4
(48 nm pitch) and 187 on M6 (64 nm pitch), so about 430 in all.

The central block (scheduler, time base, APB register file and crossings,
combiner and sort, reset synchronizers, clock root) fills the lower row's
middle gap above the keep-out. APB, frame pulse, resets and scan come down the
upper row's middle channel.

5. Clocking, resets and modes
=============================

5.1 Clocks
----------

The clocks are listed below. The uncertainty is 30 ps for setup and 8 ps for
hold on every clock in both modes.

==============  ===========================  ==========  ================================
Clock           Frequency                    Period      Source
==============  ===========================  ==========  ================================
``core_clk``    983.04 MHz (8 x 122.88)      1.01725 ns  PLL, south edge east of keep-out
``apb_clk``     100 MHz, asynchronous        10 ns       north edge
scan shift      100 MHz on both clock ports  10 ns       mode ``scan``
==============  ===========================  ==========  ================================

The clock trunk runs north between the keep-out and slice a2_r1 to the central
block, and then along the spine to the eight slice clock pins and the top's
registers, balanced against the slices' own insertion delay. The slice ports
are all on ``core_clk``.

5.2 Timing budget across the slice boundary
-------------------------------------------

Every slice input and output is registered inside the slice, so a path across
the boundary runs from a register on one side to a register on the other. The
cycle is split as follows.

====================================  ===========
Share of the core period              Budget
====================================  ===========
Top side (register, spine wire)       600 ps
Setup uncertainty                     30 ps
Slice side (pin to port register)     387 ps
Total                                 1,017 ps
====================================  ===========

In mode ``scan`` the top side gets 6 ns of the 10 ns shift period.

5.3 Resets
----------

Each reset pin passes the reset synchronizer ``sse_reset_sync``: two catch
flops with asynchronous clear, then two alignment flops with no reset, whose
output is the domain's synchronous reset. Assertion and release are both
aligned to the clock, and ``scan_mode`` = 1 holds the clear and the output
inactive. The two catch flops of each domain are the only flops with an
asynchronous clear, and they are outside the scan chains; the two alignment
flops are scan flops in the chains. Control flops reset synchronously, and
data registers that are loaded before they are used have no reset. The slice
receives ``core_rst_n`` already synchronized by the top. What a reset of one
domain alone does at the ports is given in the interface specification.

5.4 Modes
---------

The design has two modes. In mode ``func`` the test controls are 0. In mode
``scan`` (shift) ``scan_mode`` = 1 and ``scan_en`` = 1 by case analysis. Scan
uses muxed scan flops (SDFH) in 36 top-level chains. Chain 4s+k is chain k of
slice s, and chains 32 to 34 are the top's own on ``core_clk`` and chain 35
on ``apb_clk``. Clock gates are ``ICGx1`` cells behind ``sse_clock_gate``,
with SE tied to ``scan_en``.

6. Model check of the bank protocol
===================================

6.1 Models
----------

The bank protocol was model-checked in Murphi before its RTL was written.
``make model`` runs the models with rumur and fails when a run does not give
the expected result. The table below lists the runs and their sizes. Every
model holds two banks of two rows, a buffer of four words, offsets of two and
three words, and a writer that announces at most every second cycle.

=====================  ==============================================================  ==========  =========
Run                    Scope                                                           States      Result
=====================  ==============================================================  ==========  =========
messages               3 engines, requests, grants, refusals, write priority, tagged   7.2 M       pass
                       returns, aborts, revision A
messages-revb          as above with the revision B priority                           11.0 M      pass
loop                   2 engines, every register of loop, banks and return path        1.8 M       pass
engine                 1 engine with rival refusals and normalizer stalls              63 k        pass
engine-repeater        as above with a repeater stage (n+4)                            126 k       pass
=====================  ==============================================================  ==========  =========

Each model checks ownership (a beat reaches only the engine that its tag
names, with a ghost offset number beside the gen bit), data (every accepted
beat holds the word that was requested, written and not yet overwritten),
order (word indices 0, 1, 2, ... and the last flag on the final word),
completion (exactly one per offset) and bounded waiting. A message that an
engine does not expect in its state is an error.

The pipeline model at three engines ran past five minutes, so it was cut to
two engines. Three-way conflicts and the pointer order are covered by the
messages model, which has no pipeline registers. The engine model replaces
the other engines by refusals at any free bank, so it cannot check the
waiting bound. The models leave out the datapath values, the window
bookkeeping, and word counters beyond twice the buffer depth.

6.2 Findings
------------

The models found the rules below. Each is part of this specification, and
each has a run that fails when the rule is undone.

* An offset is aborted at dispatch when its first word is no longer fresh
  (section 2.2). Run ``fail-dispatch`` shows the stale read.
* An engine may take a start only if a finished offset will have a place to
  go. With one result register this means no start while an offset is still
  receiving beats and the result register is full. Run ``fail-ready`` shows
  a lost completion.
* The return latency must be the same on every bank. With per-bank latency,
  word j+1 can arrive before word j (run ``fail-latency``).
* One gen bit is sufficient only because the return latency is fixed. With
  unbounded latency, a beat from two offsets earlier is accepted. At n+3 and
  n+4 no such case exists.
* An engine with no open offset drops every beat. A beat with the current gen
  after the offset's last beat is an error.
* In revision A an engine is refused at most E - 1 times in a row at a bank
  that is not being written. In revision B an urgent grant moves the pointer
  past an older waiter, and the bound at three engines rises from 2 to 3 (run
  ``fail-revb-patience``). No engine waits forever in either revision.
* Revision B needs two bits of refusal history per engine (refused in n-1 and
  in n-2). The single new flop per engine is enough only because the
  registered request and grant copies of the loop block supply the n-1 bit.

7. Revision B
=============

Revision B changes the arbiter after netlist freeze. An engine that requested
and was refused in both n-2 and n-1 takes priority over the rotating pointer
in cycle n. Among several such engines at one bank the pointer order decides,
and the pointer moves past the winner as usual. The floorplan, macros, pins
and clock tree stay frozen, and at most 2% of the slice cells may be added or
moved. The loop keeps slack for two more gate levels, and the loop fence has
room for about 150 new cells. Both revisions are delivered and signed off.

8. Power
========

The static IR drop limit of 2.5% per rail is shared between the levels
because their drops add. The slice gets 0.4% and the top 2.1%. The top carries
almost all of the drop, because the 64 macros alone draw 192 mW at 3 mW each,
which is 1.07 W/mm2 over the planned 0.180 mm2 die and about 2.2 W/mm2 over the bank
rows, and the logic adds to that. Each slice is fed over all its M6 straps, so
its own drop is expected near 0.2%. The top grid is on M8 (horizontal) and M9
(vertical), fed at flip-chip bumps that are modelled as 16 um pad footprints
on the M9 straps on a 50 um pitch per rail, closed to 35 um over the bank rows
if the drop needs it.

9. Slice testbench
==================

The slice testbench drives the slice through a command list and compares
every record beat that it takes with the expected one, in value and in the
cycle of its transfer. The nine runs cover sustained windows, power bursts,
windows that end at odd offsets, overrun, output stalls, resets, settings,
ties, and offsets dispatched at the overwrite edge. The expected beats come
from the cycle model run on the same command list. The peak records of every
window without an abort are first checked against the functional model, so
the cycle model adds exact request counts, lag, grant counts of aborted
offsets, searched counts and beat times.

The generator writes each run's command list and expected beats twice, with
the grant order of revision A to ``tests/cases/slice`` and of revision B to
``tests/cases/slice_revb``. Revision B's sign-off configuration runs the bench
on the latter. A change of the grant order, of the normalizer's order or of a
latency of section 2.7 therefore fails the bench, and revision A's RTL fails
on revision B's cases and the reverse. The bench also holds every window's
largest lag to 16 samples in the sustained workload, requests to no fewer than
grants, and grants to at least 256 for each offset searched.

The driver changes the inputs on the falling clock edge, half a cycle from the
edge that samples them, so the order in which a simulator runs the bench and
the design at one edge does not move the stimulus.

10. Top testbench
=================

The top's testbench drives only the top's ports. The case generator
(``tests/gen_top_cases.py``) takes each run's stimulus, configuration and
expected reports from the reference model. The testbench compares every
candidate and window-end report with the model, apart from the lag field,
and reads STATUS, the source statistics and GRANT_COUNT at the end. Every
window end must also show a lag of at most 16 samples. The runs are listed
below.

=================  ============================================================  =================================================
Run                Stimulus                                                      Shown
=================  ============================================================  =================================================
workload           Three back-to-back windows per raster, 2,048 offsets per      Throughput figures, co-sited cells, peaks one
                   slice                                                         sample apart on different antennas
scheduler          16 sources on raster 0 over 16 occasions, random              Search order and deferral counts
                   ``cand_ready``
stall              ``cand_ready`` low over the reports of two windows per        Nothing lost, early ``fe_valid`` ignored and
                   raster, three early ``fe_valid``                              counted
resets             APB resets with a commit in flight, a core reset with         Reset behaviour, the cell at 0.8 T, tie order
                   reports waiting, an access in the first cycle after each
                   reset
backlog            ``cand_ready`` low from the start until the writers are 320   FIFO size, refused occasions with two windows
                   words past the last held offset, occasions on both rasters    unreported, no overrun and no late dispatch
                   every seven ticks
window_order       On each raster a 64-offset window, then a window that a       Windows reported in start order, each candidate
                   frame pulse ends one sample after its start                   with its own window's source
disabled_window    CONTROL set to 0 while a window is open and to 1 eleven       The open window ends at its tick and is reported
                   ticks later, with a further occasion                          in full, with offsets within it
status_reset       61 STATUS reads, a core reset falling 0 to 60 core cycles     Every read ends with ``apb_pslverr`` or the
                   after each setup phase                                        snapshot
disabled_deferral  Occasions at one tick on a disabled and an enabled raster     The refused occasion counted as deferred
=================  ============================================================  =================================================

An offset dispatched D words behind the next write word finishes with a lag
of at least 2D - 513 samples. The lag bound therefore holds every searched
offset within 264 words of the writer, and an aborted offset shows in the
overrun bits. No stimulus at the top's ports places a dispatch further
behind. The input takes at most one sample set every 32 cycles, an offset is
dispatched when its last word has been written, the engines keep pace with
the writer, and a window never waits for a context, because the scheduler
refuses a third window on a raster while two are unreported and a slice
frees a window's context before the combiner reports that window. Stale
dispatches are therefore tested by the slice testbench, whose marks are
driven directly, and so are refusals on an engine's last word, which no top
run produces.
