================================================
Top 12: central block held to the middle gap
================================================

1. Run
======

The top was rebuilt from the committed files (synthesis 26,359 cells,
3,838 um2) and placed first with the settings of run 10 (open spine,
density 0.55, timing-driven), to find the cause of its overflow. Trial
placements followed, each judged by a global route probe with five
congestion iterations. The kept placement was made with the slice views
written after the slice's global route (core_clk insertion 295.4 ps at SS).
The trials before it used the slice's floorplan views, whose abstract is
the same. Placement takes 12 minutes and the probe one minute on six cores.

.. image:: top_12_placement.png

2. Cause
========

flow/sse_top/spine_report.tcl labels every cell with its module (registers
by name, other cells by their neighbours) and counts the nets whose pins lie
on both sides of a cut through a slice column or an edge of the middle gap.
Each of those nets must cross the cut in the spine. On the repeat of run 10
the central logic had spread along the spine, and its own nets crossed the
edges of the gap, not the buses to the slices::

    spine: cut_x               105.0   273.0   328.8   386.6   441.1   609.1
    spine: u_combiner              4      95     210     336     264       9
    spine: u_config               25      26      31     135      85       1
    spine: u_scheduler            38     138     288     154      99       0
    spine: total                 120     311     603     694     492     183

The spine holds 247 horizontal tracks on M4 and 185 on M6, 324 of them
after the layer adjustment, so 694 nets at the gap's east edge overflow
into the gcells over the slices next to it. The combiner (636 um2), the
scheduler (501 um2) and the queue (447 um2) stood in the spine itself. The
probe of this repeat ended with 16,854 overflows (run 10: 16,439).

3. Central region
=================

The apb, config, scheduler, combiner and time base modules (21,471 cells,
4,726 um2) now go into a placement region over the middle gap above the
keep-out and the spine's junction (57.9 x 158.3 um). Three findings set its
form:

- Global placement spreads a region's cells over the region's bounding box
  and counts no slice inside it. A region that also took the upper middle
  channel put 2,164 um2 of the central logic over the two slices beside the
  channel, so the region is one rectangle without slices.
- Timing-driven placement stops with the region on every trial::

      [CRITICAL RSZ-2008] buffering pin wire1940/Y: wire step options empty

  With the 539 nets that leave the region held untouched it runs through,
  but repair then starts 470 ps worse (-758.6 ps against -285.2 ps). The
  region is therefore placed wirelength-driven only.
- The slice views carry no transition limit on their pins, so repair left
  the nets from a slice's scan_out to its port unbuffered (slew 1,011 ps,
  -733.7 ps). The kit's limit of 320 ps is now set on the design in both
  top SDCs.

With the limit set, repair buffered those nets along a straight line over
the slices, and the legalizer moved the buffers into different channels.
The probe then overflowed by 6,775, all on 25 scan nets whose wires now ran
across an upper slice. Every scan port whose sinks lie more than 30 um from
the upper middle channel now gets three repeaters at the top, middle and
foot of that channel, with the nets between them held untouched, so that
repair buffers only the part along the spine. The top's own chains are also
walked in rings around their scan_out pins and end next to them (chain 32
had ended at the west end, -224.5 ps).

4. Results
==========

The kept placement routes globally without overflow, in under a minute::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1419770        173661           12.23%             0 /  0 /  0
    M4             1334803         99559            7.46%             0 /  0 /  0
    M6              833728         32211            3.86%             0 /  0 /  0
    M7             2540049          1594            0.06%             0 /  0 /  0
    Total          9117160        579407            6.36%             0 /  0 /  0

and the gap's edges now carry 219 and 342 nets. Its worst path lies in the
combiner, where the read index of the store fans out to the 16-entry
multiplexer through a chain of seven load buffers::

    u_combiner.remaining[0][13]  ->  u_combiner.read_entry[0][16]   -42.3 (VIOLATED)

The table compares the repeat of run 10 with the kept placement, both timed
on the slice's global route views with ideal clocks. Central cells in the
spine are counted outside the junction.

=====================================  ==================  ==================
Figure                                 Open spine          Central region
=====================================  ==================  ==================
Central cells in the spine             1,245.9 um2         77.6 um2
Nets across the gap's east edge        694                 342
Global route overflow (probe)          16,854              0
M6 demand                              80,991              32,211
Wirelength (probe)                     485,948 um          399,106 um
WNS after placement                    -204.9 ps           -42.3 ps
Worst path                             slice scan_out      combiner
TNS                                    -1,566.9 ps         -618.3 ps
Hold (ideal clocks)                    -6.7 ps             -5.5 ps
Instances                              39,975              39,439
Largest legalizer move                 77.7 um             92.4 um
=====================================  ==================  ==================

On the probe's parasitics the kept placement reads -130.6 ps, on the same
combiner path.

5. Not checked
==============

The open-spine figures are the repeat's placement timed again on the
global route views. Its repair had seen the floorplan views, so its slice
scan nets were left unbuffered. Routability-driven placement and the
partial spine blockage were not tried with the region. The combiner path
and the slice scan outputs are left to the clock stage and the repair after
global routing.
