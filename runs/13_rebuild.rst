==========================================
13 Slice rebuilt from the RTL of run 12
==========================================

1. Run
======

The slice was rebuilt with make from synthesis on, with the RTL of run 12
and every other input of run 11, on 8 threads. The change of run 12 keeps
the same registers, but ABC maps the whole slice differently after any
change to its input, and the netlist has 60,231 cells against 60,073.

2. Result
=========

The new netlist closed less well at every stage than run 11's:

==================  ====================  ====================
Stage               Run 11                Run 13
==================  ====================  ====================
Placement (WNS)     -0.7 ps (run 08)      -5.6 ps
Clock tree (WNS)    +1.0 ps               +1.0 ps
Global route (WNS)  +0.4 ps               -12.4 ps
Routed (WNS/hold)   +1.7 / -6.7 ps (1)    -14.4 / -9.8 ps
==================  ====================  ====================

(1) Run 11 after its first ECO round; run 13 before its first ECO round.

The detailed route ended with 0 violations in 73 minutes. The run was
stopped in its first ECO round, since its cores were needed for the
sign-off runs and its layout could not replace run 11's in this session.
A rebuild by make therefore does not yet reproduce a closed slice. The loop
and placement settings of run 11 leave about 15 ps too little for this
netlist, and the next rebuild needs that margin back.
