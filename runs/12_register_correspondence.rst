=============================================
12 Register correspondence of the slice
=============================================

1. Failure
==========

The sign-off of run 11 passed every check but rtl. Its outputs, clocks,
resets and macro inputs were proved equal to the RTL, but the register
correspondence failed::

    registers  1506 of 9088 registers' next states differ from the RTL:
               u_loop_block.g_bank[0].bank_request, ...
    note       658 registers of the RTL have no partner: u_halfband.edge_sum[1][0], ...
    note       636 registers of the final netlist have no partner: _44946_, ...

points.txt listed 9 registers as different (the request bits of the eight
bank arbiters and engine_abort), 1,497 whose next state reads a register
without a partner, and 102 left undecided.

2. Cause
========

Synthesis had removed two kinds of RTL register that the check could not
pair with anything in the netlist, and each left its readers compared
against a free value.

- Bit 0 of each bank arbiter's priority mask is never set, since no engine
  ranks below engine 0. Yosys replaced the register by a constant. In the
  RTL it stayed a register, and with it free the arbiter's grant, and so
  every engine's request, read differently.
- The dispatcher held the issued offset three times (dispatch_word as
  offset[20:1], dispatch_odd as offset[0] and dispatch_offset as
  offset[19:0]), and window_issue and window_issue_slot repeated
  dispatch_valid and dispatch_slot. Yosys merged each copy into one flop.

Synthesis was repeated outside the flow with run 11's inputs, and gave a
byte-identical netlist. In it the mask registers are five bits wide
(``g_bank[0].u_bank_arbiter.mask[1]`` to ``[5]``), and each duplicated
dispatcher bit has a single flop.

3. Fix
======

The RTL now stores neither. The arbiter keeps mask bits 5 to 1 and ties bit
0 low, and the dispatcher keeps one 21-bit dispatch_position from which the
word, its parity and the tracker's offset are cut, with window_issue and
window_issue_slot taken from dispatch_valid and dispatch_slot. No cycle
changes. The rtl check was run with only that group, on the routed
database of run 11, after each step:

====================================  ==============  ===============
RTL                                   Registers       Verdict
====================================  ==============  ===============
Run 11 as built                       1,506 differ    fail
Mask bit 0 not stored                 1,448 differ    fail
Mask and dispatcher copies removed    9,655 proved    pass
====================================  ==============  ===============

The last run proved 9,655 of 9,671 next states. The other 16 (the bit 14
of pending_tag and read_tag in each bank read register) rest on 64 random
runs of 20,000 cycles, with no difference, as the check allows::

    pass registers  9655 of 9671 registers' next states proved equal to the RTL
    pass random     0 differences from the RTL in 64 random runs of 20000 cycles

The benches, coverage and mutants of both levels were run again on the
changed RTL (section 4).

4. Consequence
==============

The netlist of run 11 was synthesised from the RTL before this change.
Synthesis of the changed RTL is not identical (ABC maps the whole slice
differently after any change), so a rebuild by make gives a new layout.
Run 11 stays the signed-off layout, with the rtl check as the proof that its
netlist is the changed RTL. The next full build of the slice replaces it.

5. Sign-off
===========

A whole ``signoff run signoff/sse_slice.toml -j 6`` on run 11's layout and
the changed RTL took 49 minutes and signed the slice off::

    PASS  rtl          7 of 7 items passed, 2931 s
    figures: ... setup_slack_ns=0.002345 hold_slack_ns=0.003875 power_mw=68.231 ...
    SIGNOFF PASS sse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equalled run 11's, and the record check passed against
runs/signoff.csv without a new record.

The protocol assertions of the bank arbiter and the return path were then
made to wait for a reset (section 3 of top_15b_netlist_checks.rst). The
flag that they read drives no logic that synthesis keeps, and the sign-off
was run again on the final RTL and passed in the same way::

    PASS  rtl          7 of 7 items passed, 2648 s
    SIGNOFF PASS sse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
