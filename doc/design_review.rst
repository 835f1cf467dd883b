==========================================
Guanaco-SSE design review
==========================================

1. Findings on the plan
=======================

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. The table below gives each finding with
its failing case, its severity, the fix or the reason for none, and the test
or run that covers it.

====  ========  ===============================================  =============================================  ==========================================
ID    Severity  Failing case                                     Fix                                            Covered by
====  ========  ===============================================  =============================================  ==========================================
R1    high      Three co-sited cells with N_ID2 0, 1, 2 at one   Group by raster, window and reference,         top bench ``+test=workload``
                offset fold into one candidate, and the          anchored on the strongest peak, one sample
                one-sample rule depends on arrival order         either side
R2    medium    A cell at 0.8 T on four antennas is never        Pre-threshold in the slice, 16 strongest       top bench ``+test=resets``
                reported, and a lower T floods the sort          peaks kept, combined threshold before the
                                                                 sort
R3    medium    Offset 64j+20 spans nine 64-sample blocks, so    Each engine accumulates the power of its own   slice bench ``+test=burst``
                block sums cannot give its input power           samples, precision defined by the model
R4    high      Unregistered grant to the far banks, read and    Grant, row and tag registered in the loop      Murphi runs ``loop``, ``engine``,
                write on one SRAM edge, unequal return           block, write announced a cycle ahead, one      ``engine-repeater``, loop unit bench
                latency gives an engine two beats                latency (n+3, or n+4 on every path)            against the model trace, RTL assertions
R5    medium    50.0% of grants passed at 64.125 cycles per      Largest lag over 2,048 offsets of back-to-     top and slice bench ``+test=workload``
                offset, and in real time the figure reads        back windows, at most 16, with no overrun
                near 99% whatever the rate                       and ``grant_pct`` as a diagnostic
R6    high      ASAP7 scan flops have no clear, so flops with    Synchronous resets, with only the reset        scan shift simulation of every chain,
                an asynchronous reset leave the chains           synchronizers asynchronous and outside the     scan check listing the flops outside
                                                                 chains                                         the chains
R7    medium    A commit 5 ns after ``core_rst_n`` falls gets    Four-phase commit, ``apb_pslverr`` on a core   top bench ``+test=resets``
                OKAY and is lost, and an APB reset commits       reset, core ignores a request while the APB
                reset values                                     domain is in reset
R8    medium    Window A ends at 1001 and B starts at 1002,      Window identifier in every result, two         slice bench ``+test=odd``
                and 1002 finishes first, so A loses 1001         contexts, close when the last offset has
                                                                 arrived
R9    high      Point feeds at 50 um give about 2.7% against a   16 um pad footprints on M9, 35 um pitch over   slice IR run 15 (0.33%), top IR run 16
                top share of 1.9%                                the bank rows if needed, split 0.4% and 2.1%   (1.87% on the worse rail), 2.20% in all
                                                                                                                against 2.5%
R10   medium    Sign-off allows 1.5 times the locked cells,      None. The ceiling guards against a runaway     trial synthesis per E in ``runs/``; at
                so 81,000 cells pass                             netlist, and E is set from trial synthesis     E = 6 the slice is 60,055 cells (run 15),
                                                                                                                below the 81,000 bar, and the planned size
                                                                                                                is corrected to it
====  ========  ===============================================  =============================================  ==========================================

2. Second review
================

A second review of the fixed plan worked four more cases through it. The table
below gives them in the same form.

====  ========  ===============================================  =============================================  ==========================================
ID    Severity  Failing case                                     Fix                                            Covered by
====  ========  ===============================================  =============================================  ==========================================
S1    medium    Window close rule: closing a window on the       Close when the last offset has been issued     slice bench ``+test=odd`` and
                first result of the next one misfiles an         and every issued offset has completed,         ``+test=overrun``
                offset still in flight                           aborted or not
S2    medium    Reset assertion alignment: a synchronizer        Two plain flops after the clearing flops, so   top bench ``+test=resets``, four-state
                that aligns only the release lets assertion      assertion and release are both aligned         reset simulation
                reach flops in different cycles
S3    medium    Starving source: a source whose occasions        Least recently searched wins, never searched   top bench ``+test=scheduler``
                always meet a stronger competitor is never       counts as least recent, ties to the lower
                searched                                         source number
S4    low       Tie order: equal metrics give a result that      Total order: metric, then smaller offset,      top bench ``+test=resets`` (case before
                depends on arrival                               then lower antenna and reference               the core reset), slice bench ``+test=ties``
====  ========  ===============================================  =============================================  ==========================================

3. Faults found during design
=============================

The model check of the bank protocol and the first synthesis found the faults
below. They were reviewed in the same way and fixed in the specification.

====  ========  ===============================================  =============================================  ==========================================
ID    Severity  Failing case                                     Fix                                            Covered by
====  ========  ===============================================  =============================================  ==========================================
D1    high      An offset dispatched with its first word 2,049   Abort at dispatch when the first word is not   Murphi ``loop`` and ``fail-dispatch``,
                behind the writer reads a lost word and moves    fresh, also at 2,048 with a write announce     loop unit case ``wrap``, slice bench
                past the overrun test, so its result is wrong    in the same cycle                              ``+test=overrun`` and ``+test=stale``
D2    high      An engine given a start during the last beats    No start while an offset still receives        Murphi ``engine`` and ``fail-ready``
                of an offset while its result waits loses a      beats and its result cannot be handed over
                completion
D3    medium    Per-bank return latency lets word j+1 arrive     One latency on every bank                      Murphi ``messages`` and ``fail-latency``
                before word j
D4    medium    The late change's one flop per engine cannot     Reuse the registered request and grant         Murphi ``messages-revb``, loop unit
                hold two consecutive refusals                    copies as the n-1 bit, or add two flops        bench with the revision B traces
D5    low       In revision B an urgent grant moves the          None. The bound rises from 2 to 3 at three     Murphi ``messages-revb`` and
                pointer past an older waiter                     engines and no engine waits forever            ``fail-revb-patience``
D6    high      The slice synthesizes to 64,535 cells at         E set to 6 and the core sized from synthesis   trial synthesis in ``runs/``; the planned
                E = 8 against 27,000 planned and the 54,000      (156 x 187 um), the top grows with it          size is corrected to 60,055 slice and
                ceiling                                                                                         26,351 top cells (run 15, specification
                                                                                                                2.6), since E = 6 is the smallest allowed
====  ========  ===============================================  =============================================  ==========================================
