==========================================
Run 14: make signoff from a clean checkout
==========================================

1. Run
======

``make signoff`` was started on a clean clone of the repository (commit
32207fc, build folder inside the clone) with the thread counts pinned::

    taskset -c 8-13 make signoff FLOW_THREADS=6 TOP_CORES=8-13 TOP_THREADS=6

It rebuilds the slice from the frozen RTL, writes its views, signs it off,
then builds and signs off the top on those views, and runs the project's
checks. Six threads were used, not the flow's default of eight, since the
top's runs held eight other cores; a run at another thread count gives
another netlist and placement, so its figures stand for this run only.

2. Slice, synthesis to global route
===================================

The slice went from synthesis to global route in 30 minutes::

    synth: 60063 cells
    scan flops 9624, clock gates 25
    floorplan: cells 8442 um2, macros 5618 um2, core 154.22 x 184.95 um, die 156.38 x 187.11 um
    3_1_global wns -27.2  tns -129.3   hold -17.8  cells 63495  util 50.9
    4_cts      wns   0.3  tns    0.0   hold   4.8  cells 67999  util 52.6
    5_1_grt    wns -18.4  tns  -47.7   hold   4.8  cells 68162  util 52.6

The outline is the signed-off one, since the floorplan holds the core at
its size. Setup at global route is 18.4 ps short, against +0.4 ps for run
11 and -12.4 ps for run 13 (eight threads, same RTL).

3. Stopped
==========

The detailed route was killed twice by the kernel's out-of-memory killer
(about 23 GB resident each time, kernel log), at about 05:32 and at 07:18
UTC, while the top's sign-off runs and ECO shared the machine's 47 GB.
The first time it had been held stopped since 05:21 to free cores for the
top's ECO, and a stopped process keeps its memory. A third attempt (at commit
f2b00a5, same command) started the detailed route again at 08:09 and was
stopped at the end of the session, before CI, so that CI would not share
the memory. The stages up to global route are kept in the clone's build
folder, and a run of make signoff there starts again from the detailed
route; it needs the machine's memory to itself, or at least 23 GB free.

Not run: the slice's detailed route, ECO, GDS, views and sign-off, and
every top stage. This is not yet the first complete run of make signoff.

4. Resumed
==========

The clone was set to the commit of the day (the stage inputs' content was
unchanged, so make kept the stages through global route) and make
signoff-slice ran again at six threads on cores 8 to 13, beside the top's
ECO rounds on cores 0 to 7. The detailed route took 74 minutes (23.7 GB
peak) and left no router violation. The first routed ECO round then ran::

    5_3_eco_before wns  1.7  tns 0.0  hold -2.5  cells 517825  util 52.6
    5_4_eco_before wns  1.2  tns 0.0  hold  0.6  cells 517482  util 52.7

The second round was stopped at 11:37 UTC, so that the top's sign-off run
had the machine. The clone keeps 5_3_eco, and make resumes with the second
round. Not run yet: the slice's second round, finish, GDS, views and
sign-off, and every top stage.

5. Slice complete
=================

The clone was set to commit 05fdf33 (slice stage inputs unchanged, so make
kept 5_3_eco) and ``make signoff-slice FLOW_THREADS=6`` ran on cores 8 to
13 beside the top's fifth ECO round. It finished the second ECO round,
finish, GDS, the views (one session a corner) and the slice's sign-off::

    5_4_eco_before wns  1.2  tns 0.0  hold 0.6  cells 517482  util 52.7
    6_final        wns  1.4  tns 0.0  hold 2.8  cells 517396  util 52.7
    6_final        loop wns 278.3 over 785 loop registers

Sign-off of the rebuilt slice (build/signoff/sse_slice in the clone):
SIGNOFF FAIL, 27 checks passed, one failed:

- clocks: clock slew 61.186 ps at TT (limit 60 ps) at
  g_bank[7].u_bank_read_reg.read_data[24]$_DFFE_PP_/CLK, 1 of 9,624 clock
  pins, in func and scan.

Figures of that run: setup +1.361 ps, hold +2.849 ps, 60,055 cells after
synthesis, die 156.384 x 187.11 um, core 28,523.7 um2, utilization 52.7%,
382,918 um of wire, no router violation, power 68.04 mW, lines 99.8% and
branches 99.8% covered, mutants 93.3% (control 95.0%); drc passed on 61 of
the die's 304 windows. This is the first time that make rebuilt the slice
from a clean checkout to a complete sign-off run; it is one clock pin short
of SIGNOFF PASS, and the slice that stands signed off is still run 11's.

The top's stages then started in the clone (make top-gds at three threads
on cores 12 to 14, from synthesis).
