==========================================
09 Detailed route and first routed ECO
==========================================

1. Run
======

The global route of run 08 was routed in detail on M2 to M6 with the fixes
of run 07 (bank rows two halos apart, fillers in every Vt, routed database
saved before fill). The machine that held the databases was replaced after
the run, so only the figures below remain. Run 10 rebuilt the same flow from
the committed files.

2. Route
========

The router converged in eight iterations and took 85 minutes on 8 threads::

    Number of violations = 15654, 1890, 1017, 43, 2, 1, 1, 0

448,501 fillers were placed and the final database and GDS were written.

3. Parasitics
=============

The finish report read +74.2 ps of setup and -24.0 ps of hold. Sign-off
timed the same database at +1.2 ps and -4.5 ps. extract_parasitics only
fills the database, so the report had timed without wire parasitics, and
the kit's RC script sets no via resistance. flow/lib/extract.tcl now sets
the cut resistances from the kit's RC script, extracts, writes the SPEF and
reads it back for each corner. The flow's figures then equal sign-off's.

4. Sign-off timing before ECO
=============================

``signoff run signoff/sse_slice.toml --only timing`` on the routed database
gave the following:

======================  ==================================================
Item                    Result
======================  ==================================================
Setup                   +1.2 ps
Hold                    -4.5 ps, 15 of 19,865 endpoints (SRAM address,
                        write and chip enables, scan inputs)
Clock pin slew (TT)     65.7 ps against 60 ps, 8 pins behind 7 clock leaves
Port buffers            missing on peak_valid and scan_out[3:0]
======================  ==================================================

5. ECO
======

The routed-database ECO stage (flow/lib/eco.tcl) reads the SPEF of each
corner, adds port buffers, splits clock leaves whose slow-corner sink slew
exceeds 50 ps, repairs setup and hold, legalizes only new and resized cells
and routes the touched nets again.

* With a hold margin of 12 ps it added 1,773 buffers, and the router
  stopped in its second iteration on a pin without an access point
  (DRT-1231) after 45 minutes.
* With placement padding around new cells the legalizer crashed in its
  padding check.
* With the flow's margin of 5 ps it added 171 hold buffers and routed the
  394 touched nets clean (502, 198, 190, 0 violations). This database was
  lost with the machine.

6. Not checked
==============

No full sign-off run was made on run 09, and the ECO result was not timed.
