=================================================
Open items and RTL freeze: history to release 1.0
=================================================

1. Open items before release 1.0
=================================

Until release 1.0 the README kept the history of each open item. It is
kept here as it stood at run 18, before the release run.

Both levels pass sign-off (slice run 15, top run 16). What is open below
is not a sign-off failure; the targets that the specification sets and
sign-off does not judge, and are missed, stand in ``signoff/pending`` with
their figures:

- The slice that stands signed off is run 15's, which make rebuilt from the
  frozen RTL into an empty build folder. Run 11's layout, signed off
  before, came from the RTL before run 12, and a rebuild by make did not
  reproduce it; run 14's rebuild failed sign-off on one clock pin (61.2 ps
  at TT against 60), which flow/lib/eco.tcl's leaf split now mends.
- The top's port skew is met by taking skew stages off again: the first
  three routed rounds' useful skew still puts stages before registers on
  port paths, since its own test of a port register sees only a port or a
  port buffer on the register's own nets, and the fifth round
  (FLOW_ECO_UNSKEW=1) takes them off until each register's clock is
  within 45 ps of the mean (run 16: 47 stages off 20 registers; sign-off
  then read 45.0 ps at worst against 50.9). Taking the useful-skew test
  from the timing graph would save the round; it changes the first rounds
  and has not been run.
- In the fifth round setup is not repaired: setup repair stopped on
  RSZ-0074 (a cand_ready net whose tree the incremental global route could
  not give), with and without its buffering moves. The round's three setup
  misses (u_queue.fill[4] -14.2 ps at worst) were mended in the fix stage
  by four cells in their SLVT flavour (two on the fill[4] path); a larger
  miss there would stay, since the fix stage stops at 20 ps.
- Run 16 kept run 15's first four routed rounds. The edits to eco.tcl
  since change only what a round does with FLOW_ECO_UNSKEW=1, so the four
  rounds' outputs were touched, not rebuilt; a build from empty runs them
  with the current file.
- The routed rounds that edit the clock (leaf splits and skew stages)
  time those edits on wire-load estimates within the round, so each left
  hold misses that only the next round's parasitics showed (run 15: -57.5
  ps and -84.9 ps at FF after rounds 2 and 3). The fourth round now
  freezes the clock tree and repairs data paths only, which closed hold
  to +4.9 ps; the skew stages themselves are still judged on estimates.
- The router's shorts against a slice's blockage have no found cause: every
  routed round of top_16 to top_18 left one or two on M6, where a top net
  drops from M7 over a slice onto M6 at the blockage's edge, and
  edge_vias.tcl mended the last. Run 15's detailed route left one (net724
  against slice a2_r1, at net2072's place in top_18); its first round laid
  it again, and no later round of run 15 or run 16 left a marker.
- The top's grid was rebuilt on the routed database of top_16
  (flow/sse_top/grid_patch.tcl: M8 and M9 at 2 um on a 6.2 um pair pitch,
  bumps closed to 35 um over the bank rows, jumpers for the spine's edge
  rails), which took the static drop from 11.85% and 3.45% (top_15b) to
  1.76% on VDD and 1.88% on VSS; a new run builds the same grid at its
  power stage.
- Its first GDS placed the four mirrored slices 182.8 um below their place
  (KLayout read the slice abstract's relative path from the DEF's folder
  and made the slice an empty dummy). flow/lib/gds.py now takes absolute
  LEF paths and stops on such a dummy; the sign-off run was made on the
  GDS streamed again.
- Flat timing (scripts/flat_timing.tcl, make flat-timing on the sign-off
  outputs of run 16's top and run 15's slice) passes: setup +2.6 ps and
  hold +5.3 ps at SS, setup +161.5 ps and hold +5.0 ps at FF. Run 15's top
  had failed it at SS (-8.0 ps at scan_out[16] in mode func), since the
  flat mean arrival over both levels' registers lies about 13 ps later
  than the top's own; the fix stage now gives each chain output through
  the slices 25 ps in the top's view (scan_out[16] +29.0 ps at sign-off).
  The registers of the two levels span 252.8 ps at SS. Every loaded net
  is annotated; 2,810 drivers without a load are not counted.
- The scan shift simulation (scripts/check_scan_shift.py) passes on the
  slice's final netlist (4 chains of 2,406 flops) and on run 16's top with
  the slice netlists (36 chains, 83,932 flops, 2,470 shift cycles, 23
  minutes). Its first run on run 15's top failed chain 33, which shifted as
  2,071 of its 2,072 flops, since the kit's models have no delay; the
  simulated flops' outputs now change 10 ps after the edge.
- The slice is 60,055 cells against 27,000 planned (above the ceiling of
  54,000) at the smallest engine count allowed, and the top's own logic is
  26,351 cells against 17,000 (run 15, make check-cells).
- The top bench takes about 52 s for its four runs alone, over the 40 s aim.
- Mutants that change only the grant or normalizer order survive the benches
  of both levels, because those orders show at the ports only as timing. The
  loop unit bench (``python3 tests/run_loop_tb.py``) catches them.
- ``make -j2 signoff`` has run as one command on a clean clone (run 17,
  given twice in the same folder, since the chain takes about 9.5 hours
  and is longer than one working session here). Every stage output equals
  that of the runs recorded before (slice run 15, top run 16) byte for
  byte, both levels gave SIGNOFF PASS and the project's checks passed. The
  top's first routed round stops on a pin without access (DRT-1231) and is
  resumed by make's rule, once, in every build so far.
- Revision B's stages were made by the make targets of eco_revb.mk in a
  work folder, not yet by one ``make signoff`` from a clean checkout; the
  top's revision B GDS was streamed by hand with that recipe's commands.
  Its slew repair swaps three drivers to SLVT instead of a second routed
  round with repair_design, which ran out of memory beside another run.
  The top's revision B is judged on revision A's abstract, which differs
  from revision B's only in SLVT implant obstructions.
- Three mutants of the top's sign-off survived the benches. The scheduler's
  (rank, stuck enable for the winner's own place) is now caught: in the
  scheduler case sources 0 and 13 sit out the last occasion, where source
  15 must lose to source 1. The other two (last_held in the address
  generator, bit 1 of next_write in the loop block) change the slice's
  behaviour only when its dispatch runs hundreds of words behind the
  writer, which the top's sample rate never makes (at most 257 words in
  its four runs); the slice bench's burst and stale runs reach that case.
  This rests on simulation probes and the loop model, not on a proof, and
  the new case passed bench, coverage and mutants in the sign-off run of top_18.
  Run 15's top sign-off drew the same two survivors (28 of 30 caught, one
  reset mutant set aside by the tool; control 20 of 20), and so did run
  16's.

2. RTL freeze
=============

The RTL is frozen at commit 37a41d1 (``rtl/`` and ``designs/`` as they stand
there). The slice's sign-off (run 15, SIGNOFF PASS) is built from it by
make, as are the top's runs from top_16 on; run 11's layout, signed off
before, came from the RTL before run 12 and was compared with the frozen RTL
by the sign-off's rtl check (16 of 29,535 compare points by random
simulation only). Any later RTL change needs a reason
from a report, a review row or a failing test, named in its commit. The
top's cand_ready path into the queue (12 gates) is left as it is: at the
top's global route of top_16 it missed by 66 ps, in top_17 by 7.6 ps at
sign-off, and in top_18 it meets the period, once its capture registers
were clocked later by the routed ECO and the ECO read the port budgets'
reference as sign-off reads it. In run 15 those later clocks (up to
208.9 ps after the mean arrival on u_queue.fill[1]) broke sign-off's port
skew. Run 16 took those stages off to within the limit and met the
path's setup with two of its cells in SLVT (+8.1 ps into u_queue.fill[4]
in the fix stage), so the RTL stays frozen at 37a41d1 and both levels'
sign-off runs are built from it. The combiner's sums, which missed by
up to 44.6 ps on register-tree skew, met the period in top_17 once their
capture registers were clocked later by the routed ECO.
