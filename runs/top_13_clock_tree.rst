======================================================
Top 13: clock trees balanced with the gated subtrees
======================================================

1. Run
======

flow/sse_top/clock.tcl was run on the placement of run 12, on the slice
views written after the slice's global route (insertion 295.4 ps at SS).
Two tree settings were compared first on a placement of run 12 that lacked
only the scan port repeaters, then the kept setting was run on the kept
placement with two ways of tapping the slice clock pins. Each run takes 13
to 15 minutes on six cores, most of it in hold repair.

2. Gated subtrees
=================

core_clk reaches 1,533 registers directly and 106 clock gates, which drive
the scheduler's sources (34 registers each), the queue's entries (54 each)
and the combiner's store rows. Run 09 built the tree with
-no_insertion_delay, which hangs each gate's subtree below a leaf of the
main tree. Without that option the builder builds the gates' subtrees
first, counts them as the gates' insertion delay and then balances the two
trees against each other with delay buffers::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 106 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1533 sinks.
    [INFO CTS-0033] Balancing latency for clock core_clk

That is now the setting (clock_gate_insertion). On the same placement it
brought 80% of the 6,225 registers within 43 ps of each other, against
202 ps with -no_insertion_delay, and hold repair finished in both.

3. Slice taps
=============

The slice pins are taken off core_clk before the tree is built. Each then
gets a buffer at the slice, fed from the trunk buffer whose arrival plus the
feed and the slice's insertion comes nearest the registers' mean latency.
The feed had been reckoned at 0.3 ps/um. The feeds, buffered afterwards by
repair_clock_nets, took 0.64 to 1.07 ps/um, so every slice came 57 to
160 ps late, and the scan outputs of the outer slices failed::

    u_slice_a0_r1  pin  461.2 ps  registers  756.6 ps  offset  114.1 ps
    u_slice_a3_r1  pin  507.7 ps  registers  803.1 ps  offset  160.5 ps
    u_slice_a0_r1 -> scan_out[16]                                  -153.9 (VIOLATED)

The feed is now reckoned at 0.7 ps/um, the latency balancer's delay
buffers count as trunk, and after repair_clock_nets each slice that still
misses the mean by more than 15 ps is moved once to the trunk buffer that
its own measured feed calls for. The outer slices now take the root
buffer, and one slice was moved::

    clock: u_slice_a2_r0 off by 26.4 ps, feed 0.66 ps/um, moved to delaybuf_46_core_clk (estimated error 0.2 ps)

All eight slices then lie 3.0 to 12.3 ps after the mean::

    u_slice_a0_r1  pin  370.3 ps  registers  665.7 ps  offset   12.3 ps
    u_slice_a2_r1  pin  361.0 ps  registers  656.4 ps  offset    3.0 ps

4. Results
==========

The table gives the clock stage of each run. Latencies are the core_clk
registers' at SS on placement parasitics, WNS and hold after the post-tree
repair.

==========================  ============  ============  ============  ============
Figure                      No insertion  Insertion     Insertion     Tap feed
                            (run 12 wo.   (run 12 wo.   (run 12)      corrected
                            repeaters)    repeaters)                  (run 12)
==========================  ============  ============  ============  ============
Register latency min        409.2 ps      404.3 ps      404.3 ps      361.0 ps
p10 to p90                  542 to 744    621 to 663    621 to 663    613 to 693
Register latency max        814.6 ps      799.4 ps      799.4 ps      820.9 ps
Slice offsets               59 to 110     57 to 160     57 to 160     3 to 12
Hold buffers                5,513         5,092         5,091         5,899
WNS                         -154.6 ps     -181.6 ps     -153.9 ps     -42.5 ps
TNS                         -1,693.1 ps   -2,030.2 ps   -1,398.0 ps   -162.9 ps
Hold                        +4.3 ps       +4.8 ps       +4.8 ps       +4.4 ps
Instances                   46,283        45,949        45,962        46,824
==========================  ============  ============  ============  ============

Hold repair ends in every run (run 09 stopped at 8,547 buffers). In the
kept run the worst paths are the scan output of slice a0_r1 and the
candidate ready input into the queue::

    u_slice_a0_r1 -> scan_out[16]                                   -42.5 (VIOLATED)
    cand_ready -> u_queue.fill[4]                                   -37.6 (VIOLATED)

5. Not checked
==============

The latencies are on placement parasitics. The apb_clk tree was built the
same way and not looked at beyond its hold slack. The registers clocked
earliest (361 ps) and latest (821 ps) were not traced.
