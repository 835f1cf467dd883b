===================================================
top_15b Netlist checks on the routed top_15 database
===================================================

1. Run
======

The first sign-off of top_15 stopped every netlist check, because a clock
buffer at each slice clock pin had the name of its net. To see what those
checks find while the top was being rebuilt, a copy of the routed database
of top_15 was renamed and no cell or wire was changed:

- The eight slice clock buffers slice_clock_u_slice_* became
  slice_clock_buffer_u_slice_* (the name that flow/sse_top/clock.tcl now
  gives them).
- 42 port nets took their port's name back (flow/sse_top/port_nets.tcl).

``signoff run --only`` was run twice, with the final slice views. The copy
with the clock buffers renamed was checked by rtl, structure, crossings,
equiv, gatesim, power, ir, parasitics, electrical, slack, clocks and
levels. The copy with the port nets renamed too was checked by structure,
equiv, gatesim, power, ir and rtl, and then by crossings and gatesim again
after the changes of section 3. drc, lvs and the layout checks were not
run, since no cell or wire changed. parasitics now found every net, and
levels passed on the slice's sign-off of run 12.

2. Port nets
============

The placement stage moves a far scan port behind three repeaters in the
upper middle channel. For an output it moved the port to the last
repeater's net and left the port's old net, still named scan_out[N], on
the driver's side. The Verilog that sign-off writes from the database then
joins that net to the port::

    BUFx6f_ASAP7_75t_L wire1295 (.A(scan_out[0]), .Y(net1295));
    ...
    assign scan_out[0] = scan_out_0_repeated2;

This closed a loop through the repeaters of 30 scan outputs and gave each
port two drivers. structure, equiv and rtl reported the loops, gatesim and
power could not build the netlist, and the rtl check paired 217 registers
wrongly. After the renaming every one of these checks read the netlist.

3. Results
==========

====================  =============================  ===================================
Check                 Before renaming                After renaming
====================  =============================  ===================================
structure             30 loops, 30 double drivers    unread APB bits only (1)
equiv                 164 loops                      6,944 registers proved
rtl                   217 registers differ           7,032 registers proved, 99 outputs
crossings             923 unlisted                   8 of 8 (2)
gatesim (final)       does not build                 fails from seed1 (3), then passes
power                 does not build                 550.9 mW (545.9 mW in the slices)
ir (VDD / VSS)        not run                        11.85% / 3.45% (limit 2.1%)
====================  =============================  ===================================

(1) Listed since, with the reason that the registers are word aligned and
at most 24 bits wide. (2) With the handshake crossings listed in
signoff/sse_top.toml. (3) An assertion of slice a2_r0's return path fired
at 2 ns, before the reset had reached the slice from a random start state.
The protocol assertions now wait for a reset, and gatesim then passed 8
of 8.

Timing and clocks were as in the first sign-off of top_15: setup -34.2 ps
at SS (87 endpoints, core reset synchronizer to the scheduler's rank),
hold -16.9 ps at FF (106 endpoints, cand_ready to cand_data), 135 pins over
the slew limit, five ports without a buffer and 116.5 ps of port-register
skew against 50.9 ps.

4. Static IR drop
=================

With the bumps of signoff/sse_top_bumps.toml the top drops far beyond its
2.1%. The 1,633 supply pins below the limit are nearly all in the spine
row at y = 192 um, between x = 160 and 560 um, and the worst is 82.9 mV
(11.85%) at a repair buffer there. The slices' own supply pins read up to
3.4% below the supply, before their own 0.30%::

    fail drop/VDD 11.846 % (at most 2.1), 82.9 mV at wire2257 (264.87, 191.97)
    fail drop/VSS 3.4549 % (at most 2.1), 24.2 mV at u_slice_a1_r1 (250.56, 98.037)

The top's grid therefore needs more than its M8 and M9 straps over the
spine, and more feed into the slices, before the split of the IR budget
can be met. This was not changed in this run.
