=====================================
Top 15: detailed route of the top
=====================================

1. Run
======

flow/sse_top/route.tcl was run on the global route of run 14, on the slice
views written after the slice's global route. It routes the repaired
placement globally again, routes it in detail on M2 to M7, places filler
and writes the final views. Its extraction now writes the via resistances
into the database first, writes the SPEF and reads it back for each corner
(flow/lib/extract.tcl), so that the final report times the extracted
wiring. The run uses six cores.

2. Pin access
=============

The first two attempts stopped before routing. detailed_route no longer
takes -bottom_routing_layer and -top_routing_layer (DRT-0509), and the
layers were already set. The second attempt then found no access point on
the slices::

    [ERROR DRT-0073] No access point for u_slice_a0_r0/cfg_addr[0] (sse_slice).
    [ERROR DRT-0073] No access point for u_slice_a0_r1/cfg_addr[0] (sse_slice).

The router reports the first pin of each of the two slice orientations.
With cfg_addr[0] taken off its net the same error moved to cfg_addr[1], so
no slice pin could be reached. The slice abstract blocks M1 to M6 over its
whole core and 0.096 um past its spine edge, which covers its own pins
(M5, 0 to 0.084 um from the edge)::

    PIN cfg_addr[0]  LAYER M5  RECT 41.808 0 41.832 0.084
    OBS              LAYER M5  RECT 1.08 -0.096 155.304 186.053

Reading a corrected abstract before the database changes nothing, because
the database keeps the master it was built with. The route stage therefore
reads a copy written by flow/sse_top/slice_access.py, with every blockage
clipped at the slice edge and M5 clear up to 0.2 um, and swaps the slices
to it under the same cell name, so that timing keeps the slice views. Pin
access then completed in 5.6 minutes over 48,412 instances.

3. Detailed route
=================

The first of up to 64 iterations took 20 minutes and ended with 12,874
violations, most of them end-of-line keep-out and shorts on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0    697      0    207      0     66      0      1      0      0      0      0
    Metal Spacing       41    324      0    703      0    155      0      1      0      9      0      0
    Short                0   1144     59    643     18    141      6     21      2     22      2      0
    eolKeepOut           0   3906      0    664      0    415      0      3      0      0      0      0

The table gives the violations after each iteration.

=========  ===========  ===========
Iteration  Violations   Time
=========  ===========  ===========
0          12,874       20 min
1          2,079        23 min
2          1,683        10 min
3          87           5 min
4 to 6     15, 14, 14   under 1 min each
later      1, 1, 0      stubborn tiles
=========  ===========  ===========

The route ended without violations after 64 minutes, with 364,249 um of
wire, 1,343 um of it on M7. Filler took 993,820 instances.

4. Results
==========

The final report times the extracted SPEF at SS and FF::

    6_final    wns    -71.5  tns    -1091.1  hold     -9.9  cells 1042232  util  88.0

The table compares the end of the global route stage with the routed top.

===============================  ==============  ==============
Figure                           Global route    Detailed route
===============================  ==============  ==============
Parasitics                       global route    extracted SPEF
WNS                              -42.9 ps        -71.5 ps
TNS                              -213.2 ps       -1,091.1 ps
Hold                             +4.7 ps         -9.9 ps
Router violations                -               0
Utilization                      88.0%           88.0%
===============================  ==============  ==============

The worst setup paths are a slice scan output, the candidate ready input,
the core reset into the scheduler and a slice's peak output::

    u_slice_a3_r0 -> scan_out[14]                                   -71.5 (VIOLATED)
    cand_ready -> u_queue.fill[4]                                   -43.1 (VIOLATED)
    u_core_reset_sync/align_n[1] -> u_scheduler.rank[4][2]          -34.2 (VIOLATED)
    u_slice_a3_r1 -> peak_ready[1]                                  -31.5 (VIOLATED)

The hold misses at FF are shift paths into the configuration registers::

    smp_data[10] -> source_period[30]                                -9.9 (VIOLATED)

5. Not checked
==============

No ECO on the routed database was run, so the setup and hold misses above
stand. No GDS, DRC, LVS or sign-off run was made on this database, and no
picture of it was taken. The clipped abstract is a workaround in the top's
route stage only. The slice's own abstract still blocks its pins, and
sign-off DRC of the flat layout must confirm that no top wire reaches a
slice shape within 0.2 um of its edge.

6. First sign-off run
=====================

The database of this run was streamed to GDS with the final slice GDS of
run 11 (4 minutes), and ``signoff run`` was made on it with the final slice
views (SS, TT and FF, each written in a session of its own) and a copy of
signoff/sse_top.toml that points at this run's files. The table lists what
it found before drc ended.

===========  ================================================================
Check        Result
===========  ================================================================
passed       lock, size, design, placement, bench (72 s), coverage, grid,
             corners, constrained, exceptions, sdc, mutants, lvs, routing
rtl, ...     rtl, structure, crossings, equiv, gatesim (final), power and ir
             stopped: a clock buffer and a net share the name
             slice_clock_u_slice_a0_r0 (one for each slice), which Yosys
             refuses
macros       the database's slice abstract (the clipped copy) differs from
             the final one in its obstructions on 11 layers
parasitics   the eight slice clock nets lack parasitics
electrical   135 pins over the 320 ps slew limit (apb_prdata[26] 905 ps at
             SS); five ports meet logic without a buffer
slack        setup -34.2 ps (core reset synchronizer to scheduler rank, 87
             endpoints), output -5.9 ps (scan_out[14]), hold -16.9 ps at FF
             (cand_ready to cand_data, 106 endpoints)
clocks       port-register skew 116.5 ps against 50.9 ps (67 of 203),
             clock slew 127.6 ps at TT on the APB reset synchronizer
===========  ================================================================

Sign-off timed the slices by their final Liberty views, so its worst setup
path differs from the flow's figure above, which used the global-route
views. The clock buffer of each slice tap must be renamed in the clock
stage before the netlist checks can run.
