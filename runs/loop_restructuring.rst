==========================================
Loop restructuring
==========================================

1. Design
=========

The request-grant-advance loop sits in ``sse_loop_block``, with one
``sse_address_gen`` per engine and one ``sse_bank_arbiter`` per bank. In every
cycle each busy engine requests the bank of its current word, each bank grants
one requester in rotating order unless the writer has announced it, and a
granted engine requests the following bank in the next cycle. The loop must
close in one cycle, and its grant sequence must equal the reference model's.

As first built, each engine held a busy flag, its word and a one-hot copy of
its bank. Each arbiter held a pointer (re-encoded one-hot by synthesis),
compared it with the engine numbers and picked the first requester at or
above it. The grant advanced the engine's word, index and flags in the same
cycle, and the pin registers loaded row and tag under an enable.

2. Runs
=======

Both runs place the slice at E = 6 with the flow at commit ``dccafd8``
(``make place``: synthesis, scan, floorplan, power grid, global placement,
repair and detailed placement). The only difference between them is the loop
block RTL. Timing is at SS with 5% OCV, 10% on the SRAM, 30 ps of setup
uncertainty, scan flops and clock gates in the netlist and an ideal clock.
Run 04 is the slice's own placement at that commit. It was rebuilt from the
same inputs for this comparison and gave the same figures.

The two runs are listed below. Each was measured on its ``3_place.odb``.

======  ==============================  ==============  ==================
Run     Loop block                      RTL commit      Flow commit
======  ==============================  ==============  ==================
04      as first built                  ``dccafd8``     ``dccafd8``
L1      restructured                    ``c9d26e3``     ``dccafd8``
======  ==============================  ==============  ==================

Loop paths are the register paths that start at the arbitration state (busy,
bank and pointer in run 04, request and mask in L1) and end anywhere in the
block. The flow's own figure ("loop wns") covers every register path inside
the fence. The wire share is the part of the arrival that disappears when the
same path is timed with pin loads only.

3. Before
=========

The worst loop path of run 04 runs from the busy flag of engine 0 to a flag of
engine 3, through the grant of one bank::

    132.4 ^ u_loop_block/g_engine[0].u_address_gen.busy$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
    229.7 ^ u_loop_block/place7451/Y (BUFx2_ASAP7_75t_R)
    262.4 v u_loop_block/_4214_/Y (NOR3x1_ASAP7_75t_L)
    302.7 ^ u_loop_block/_4215_/Y (AOI221x1_ASAP7_75t_L)
    339.2 ^ u_loop_block/_4225_/Y (AO31x2_ASAP7_75t_L)
    380.7 ^ u_loop_block/_4228_/Y (AO221x1_ASAP7_75t_L)
    436.6 ^ u_loop_block/_4537_/Y (OR5x1_ASAP7_75t_L)
    515.0 ^ u_loop_block/_4672_/Y (AND5x1_ASAP7_75t_L)
    595.3 ^ u_loop_block/_4713_/Y (AND3x1_ASAP7_75t_L)
    654.8 ^ u_loop_block/place5992/Y (BUFx6f_ASAP7_75t_R)
    734.7 v u_loop_block/_4743_/Y (NOR2x1_ASAP7_75t_L)
    819.9 v u_loop_block/place5966/Y (BUFx2_ASAP7_75t_R)
    842.0 ^ u_loop_block/_6142_/Y (AOI21x1_ASAP7_75t_L)
    842.0 ^ u_loop_block/g_engine[3].u_address_gen.at_first$_SDFFE_PP1P_/D (SDFHx1_ASAP7_75t_L)
                             108.8   slack (MET)

The path splits into three parts of about equal length. The busy flag drives
the request of all eight arbiters, so the flop and its buffer take 230 ps
before any logic. The pointer compare, the choice between the requesters
above the pointer and all requesters, and the priority chain take the next
365 ps (seven cells). The grant of the engine, an OR over the eight banks,
then selects the next value of every word, index, bank and flag register of
that engine, about 40 flops, and the buffer tree and select take 247 ps.
Without wires the same path arrives at 584 ps, so wires give 31% of it.

4. Changes
==========

The restructured block keeps the ports, the registers at its outputs and the
grant trace. The changes are listed below with what each removes from the
path.

========================================  ==============================================
Change                                    Effect on the loop
========================================  ==============================================
Request register per engine, one-hot      Busy no longer fans out to eight arbiters, and
with busy folded in                       each request bit goes to one arbiter only
Priority held as a thermometer mask       No pointer compare. The mask is loaded from the
per bank                                  same prefixes that form the grant
Request advanced by the bank's own        A grant clears its request bit and sets the next
grant                                     one, so the request needs no OR over the banks
Word, index and flags held beside their   The wide registers move on in the cycle after a
next values, selected by the registered   grant, so on the engine side the grant reaches
grant                                     only the request bits and three single flops
Overrun tested on the held word           No select ahead of the 20-bit subtraction
Row and tag pin registers without         One select less between grant and pin register
enable
========================================  ==============================================

An empty mask stands for pointer 0, which is also the state that a grant to
the last engine leaves, so the mask needs no wrap logic. The write-block term
was left as it is, decoded from the registered announce in the first level,
because it is never on the critical path. The loop block was not moved, and
its fence grows with its area as before.

The first version still let the registered grant select the word ahead of its
incrementer, which put a 12-level path at +140.6 ps on the block. In the
committed version the word pair moves on only after a grant, and each
incrementer starts at a flop.

5. After
========

The worst loop path of L1 runs from a request bit of bank 2 to the busy flag
of engine 5::

     95.1 ^ u_loop_block/g_bank[2].bank_request[1]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    146.3 ^ u_loop_block/_4851_/Y (AND3x1_ASAP7_75t_L)
    182.3 ^ u_loop_block/_4861_/Y (AND3x1_ASAP7_75t_L)
    197.0 v u_loop_block/_4862_/Y (NAND2x1_ASAP7_75t_L)
    238.2 v u_loop_block/_4863_/Y (AND2x2_ASAP7_75t_L)
    338.4 v u_loop_block/_4864_/Y (OA211x2_ASAP7_75t_L)
    402.0 v u_loop_block/_6255_/Y (OR4x1_ASAP7_75t_L)
    509.1 v u_loop_block/_6256_/Y (OR5x1_ASAP7_75t_L)
    537.5 ^ u_loop_block/_6257_/Y (AOI21x1_ASAP7_75t_L)
    570.8 ^ u_loop_block/_6258_/Y (OA211x2_ASAP7_75t_L)
    595.6 ^ u_loop_block/_6259_/Y (OA21x2_ASAP7_75t_L)
    595.7 ^ u_loop_block/g_engine[5].u_address_gen.busy$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                             363.2   slack (MET)

The grant is ready at 238 ps instead of about 595 ps. The rest of this path
is the OR over the banks, which is now needed only for busy and the
registered grant, and busy feeds nothing in the loop. The worst path into a
request bit has +388.3 ps, into a pin register +391.3 ps and into a mask
+435.4 ps. The block's worst paths are now the overrun and dispatch tests
into the request bits, which start at registers and do not pass the grant
(+318.4 ps, 9 and 13 levels).

The figures of both runs are compared below. Slacks are in ps at SS.

==============================  =================  =================
Figure                          04 before          L1 after
==============================  =================  =================
loop slack                      +108.8             +363.2
loop arrival                    842.0              595.7
loop levels after the flop      12                 10
wire share of the loop path     31%                21%
block slack (flow figure)       +108.8             +318.4
block registers                 609                788
block cells, placed             3,940              4,535
block area                      562 um2            659 um2
fence                           106.8 x 13.8 um    107.2 x 16.2 um
slice cells, synthesis          59,708             60,081
slice worst slack               -0.1               -1.1
hold                            +4.8               +4.9
==============================  =================  =================

The slice's worst path in both runs lies in an engine, outside the loop
block. The block costs 179 registers and 595 cells more, mostly the second
copy of each word and index. At this flow commit the core still followed the
cell area, so L1's core is 0.4 um wider and 0.5 um taller than run 04's.

6. Clock tree and global route
==============================

The restructured block was also taken through the clock tree and global
route (``make grt``) with the flow at commit ``57babc7`` (run L2), which holds
the core at 154.224 x 184.950 um. Runs 04 to 06 took the first design through
the same stages. The table below gives the block figure of the flow at each
stage, and the loop slack where it was measured. Slacks are in ps at SS.

==============================  =================  =================
Stage                           first design       restructured
==============================  =================  =================
placement, block                +108.8             +272.1
placement, loop                 +108.8             +375.0
clock tree, block               +97.5              +241.9
global route, block             +73.0              +197.9
global route, loop              +73.0              +282.0
==============================  =================  =================

With the clock tree and routed estimates the block's worst path is the
overrun test into a request bit. It starts at the registered grant of engine
5, which selects about 35 word and index bits and drives 22 loads::

    535.4 v u_loop_block/g_engine[5].u_address_gen.advanced$_SDFF_PN0_/QN (SDFHx2_ASAP7_75t_R)
    681.9 ^ u_loop_block/_4379_/Y (INVx1_ASAP7_75t_L)
    761.8 ^ u_loop_block/_5771_/Y (AND5x1_ASAP7_75t_L)
    ...
   1105.3 ^ u_loop_block/_6264_/Y (OA21x2_ASAP7_75t_L)
                             197.9   slack (MET)

This path does not pass the grant, so revision B leaves it as it is. The
slice meets setup at global route (-0.0 ps) with hold at +5.0 ps and no
overflow.

7. Room for revision B
======================

Revision B puts an engine refused in the two previous cycles ahead of the
rotating pointer. On this structure it needs one flop per engine (set from
busy, the grant and the two registered status copies) and a second set of
prefixes per bank over the urgent requesters, with the mask then taken from
whichever set won. The priority grows from two classes to four, which adds
about two levels to the grant, or 70 to 80 ps at the 35 to 40 ps per level
seen on the L1 path.

That form was also built on ``c9d26e3`` as a trial outside the repository and
placed with the same flow. It reproduces all six revision B traces and random
revision B stimulus at E = 6, 8 and 10. Its figures are given below.

==============================  ==============  ==============
Figure                          L1 rev A        rev B trial
==============================  ==============  ==============
loop slack                      +363.2          +192.6
loop levels after the flop      10              13
block cells, placed             4,535           4,899
==============================  ==============  ==============

The trial loses 171 ps, more than the two levels predicted. Its worst path
starts at the new urgent flop of engine 2, which feeds all eight arbiters::

    128.1 ^ u_loop_block/g_engine[2].u_address_gen.urgent$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    236.9 ^ u_loop_block/place7970/Y (BUFx2_ASAP7_75t_R)
    ...
    535.2 ^ u_loop_block/_4839_/Y (NOR2x1_ASAP7_75t_L)
    659.6 ^ u_loop_block/place6504/Y (BUFx2_ASAP7_75t_R)
    ...
    766.1 ^ u_loop_block/_6794_/Y (OA21x2_ASAP7_75t_L)
                             192.6   slack (MET)

The flop and its buffer take 237 ps where a request bit takes 95 ps, so about
140 ps of the loss is the fanout of one flop per engine across the block. The
ECO on the frozen database should upsize that flop and its first buffer. In L2
the restructured loop lost 93 ps from placement to global route, so the trial
would keep about 100 ps there. The trial block has 364 placed cells more than
L1, against the room for about 150 new cells that the specification gives in
section 7. A resynthesis spreads the change over the whole block, while the
ECO adds only its own gates and flops.

8. Verification
===============

Every version was checked against the model before it was placed. The loop
bench (``python3 tests/run_loop_tb.py``) passes all six cases, and its
``--corrupt`` run fails as it must. Random model stimulus at E = 6, 8 and 10
(four seeds of 4,000 cycles each, with stale dispatches and overruns) gives
the model's trace at every cycle. The slice bench (``signoff run
signoff/sse_slice.toml --only design,bench``) passes with a largest lag of 5
samples and 99.68% of request cycles granted. It also passes on L1's
synthesized netlist in all eight runs, from three random starts and from all
ones. The mutation check passes, and its one survivor in the block (the mask
select inverted at bank 0) changes only the grant order, which the loop bench
detects and the slice bench does not observe.

The overrun test on the held word differs from the first version in one
case only, an engine exactly 2^19 + 2048 words behind the writer. The 20-bit
counters are defined only for distances below 2^19, and in that case the new
test agrees with the model where the old one did not.

9. Not checked
==============

Runs 04 and L1 stop after detailed placement, with ideal clocks and
placement parasitics, and L2 stops at global route, so every figure is an
estimate. Detailed routing of the new block was not run. The SRAM has a
typical view only. No final netlist exists yet, so its simulation and the equivalence check
were not run. The revision B figure comes from a trial netlist, not from the
ECO on the frozen database, where the new cells must fit the existing
placement.
