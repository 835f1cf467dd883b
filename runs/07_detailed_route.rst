==========================================
07 Detailed route, lost at fill
==========================================

1. Run
======

The repaired global route of run 06 was routed in detail on M2 to M6 with
``make route`` (8 threads, at most 64 router iterations), and filler cells
were then to be placed before the database was saved.

2. Findings
===========

The router brought the markers down quickly and then stalled at four::

    [INFO DRT-0199]   Number of violations = 15534.
    [INFO DRT-0199]   Number of violations = 1856.
    [INFO DRT-0199]   Number of violations = 1129.
    [INFO DRT-0199]   Number of violations = 42.
    [INFO DRT-0199]   Number of violations = 4.

The four are one M4 spacing marker at each lower-row bank, between the wire
on its ``rd_out[0]`` pin and the bank directly above it::

    violation type: Metal Spacing
        srcs: inst:g_bank\[1\].u_sram_bank.u_ram net:g_bank\[5\].bank_rd\[0\]
        bbox = (31.8060, 143.9760) - (31.8300, 144.0240) on Layer M4

The two bank rows abut, and ``rd_out[0]`` is the pin nearest the shared edge,
so no access to it clears the upper bank's obstruction. The router spent its
remaining 60 iterations on these markers. The detailed route took 91 minutes
(10.4 CPU hours, 23.6 GB at peak), with 373,931 um of wire and 642,479 vias.

Filler placement then stopped the stage, and the routed database was lost
with it::

    [ERROR DPL-0050] No fillers found for LVTN.

The filler list held only RVT cells, and the filler must match the implant
of the cells beside it, which are LVT here.

3. Fixes for the next run
=========================

The following fixes go into the next run.

* The bank rows stand two macro halos (2 um) apart, so that the lower banks'
  northmost pins can be reached clear of the row above.
* The filler list holds the LVT, RVT and SLVT fillers.
* The route stage saves ``5_2_droute.odb`` before fill, so that a failure in
  fill no longer costs the detailed route.

The next run also takes the current RTL, with the restructured loop block
and address generators, from synthesis on.

4. Not checked
==============

No routed database exists from this run, so nothing after routing (extracted
timing, GDS, views) was measured.
