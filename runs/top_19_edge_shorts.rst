=====================================================
Top 19: the router's M6 shorts at the slices' edges
=====================================================

1. Run
======

Every routed round of the top from top_16 on left one or two M6 shorts
between a top net and a slice's blockage, each time at a new place, and
edge_vias.tcl has mended the last one on the routed database since top_18.
This run finds their cause. It rebuilds nothing. It reads the signed-off
databases and reports of run 15 (the top that run 16 and run 17 carried
on), runs the top's global route again on a copy of its input, and routes
small probes cut out of the top in OpenROAD with two threads on cores 12
and 13. The probes and global routes stayed under 2.5 GB. Its files are in
build/probe.

=============================  ===============================================  ========
Step                           Input                                            Time
=============================  ===============================================  ========
Wires at the markers           5_route.odb, 5_4_eco.odb                         1 min
Global route as route.tcl      5_1_grt.odb, guides written out                  1.5 min
Probe, one net                 net724 and its 16 sinks, guides of that route    9 min
Probe, 670 nets, before        every net with a guide across the two edges      12 min
Global route with keep-outs    5_1_grt.odb, flow/sse_top/edge_fix.tcl           2 min
Probe, 670 nets, after         the same nets, guides with the keep-outs         3 min
Detailed route with keep-outs  the whole top, stopped at 11.8 GB (section 8)    27 min
=============================  ===============================================  ========

2. The markers against the abstract and the track grid
======================================================

The slice abstract (flow/lib/abstract.tcl, clipped by abstract_clip.py)
blocks M1 to M6 from x = 1.080 to 155.340 um of the 156.384 um slice, M5
from 0.2 um above the pin edge. It leaves a strip of 1.080 um free along
the west side and 1.044 um along the east side. The top routes M7, which
the abstract does not block, over the whole slice. The lower row is placed
MX, so the blockage keeps its x span. The markers, with the M7 run that
drops onto M6 at each::

    5_route  (run 15)  Short  net724   u_slice_a2_r1  M6  (541.749, 182.016) - (541.980, 182.048)
    5_4_eco  (run 15)  Short  net8770  u_slice_a1_r1  M6  (327.541, 179.520) - (327.708, 179.552)

The table gives each marker's via and the blockage edge beside it. The
gcell column is the global router's (GCELLGRID X 0 DO 1255 STEP 570).

==================  =======  ======  ==========  ===========  ================
Round               Net      Slice   VIA67 x     Edge x       Gcell column
==================  =======  ======  ==========  ===========  ================
5_route (run 15)    net724   a2_r1   541.776     541.980      541.50 to 542.07
5_4_eco (run 15)    net8770  a1_r1   327.568     327.708      327.18 to 327.75
5_7_eco (top_17)    net2072  a2_r1   (541.961)   541.980      541.50 to 542.07
5_7_eco (top_17)    net9352  a1_r1   (327.688)   327.708      327.18 to 327.75
5_8_eco (top_18)    net2072  a2_r1   541.776     541.980      541.50 to 542.07
==================  =======  ======  ==========  ===========  ================

The top_17 rows give the marker's x from that record, whose database was
not kept. In the run 15 databases both nets take the same shape: M6 along
the spine, a VIA67 to M7 over the slice, M7 down 10 to 12 um, a VIA67 back
to M6 inside the blockage, a short M6 jog east into the strip, and M5 down
the strip at 542.076 um (327.804 um) to the channel's cells. The vias lie
on the M7 tracks (x offset 0.016 um, pitch 0.064 um, from the kit's
make_tracks) and the M6 tracks (y offset 0.016 um, pitch 0.064 um). Each
marker is the VIA67's M6 landing and the jog, from the landing's west end
to the blockage's edge.

The rules that the router applies at the edge, from the tech LEF:

- VIA67 lands 0.027 um of M6 on either side of the M7 track (0.011 um end
  enclosure of the 0.032 um cut, LEF58_ENCLOSURE of V6). VIA56 lands
  0.023 um.
- M6 needs 0.032 um to a wire of its own width and 0.072 um to one wider
  than 0.033 um (SPACINGTABLE). The tech LEF sets USEMINSPACING OBS OFF,
  so a blockage counts at its own width and takes 0.072 um.
- A legal VIA67 beside the blockage therefore stands at least 0.099 um
  outside its edge. M5 has the same 0.072 um (width above 0.025 um).

The deck checks the flat layout (M6.S.2, 40 nm end to end), where the
slice's own M6 straps end at 155.304 um. The abstract is the stricter of
the two, and the router works to it.

3. The router's lines
=====================

The detailed route of run 15 (route.log, eight threads) brought the M6
shorts from 45 to 2 in its first iteration and then never moved them::

    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 2.
    Viol/Layer          M6
    Short                2
    ...
    [INFO DRT-0195] Start 62nd stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 1.
    Viol/Layer          M6
    Short                1

Every reported iteration from the 6th to the 59th gave 2, and the 60th to
the 62nd gave 1, the single marker of 5_route_drc.rpt. No router message
names the net or the blockage.

4. The guides
=============

The route stage's global route was run again on 5_1_grt.odb with
route.tcl's settings and constraints. Its report matched route.log line
for line (35,144 nets, 438,288 um, 330,726 vias), and its guides were
written out. Those of net724 near the edge::

    M6  518.130 191.520  542.070 192.090    along the spine
    M7  541.500 175.560  542.070 192.090    down the gcell column 541.50 to 542.07
    M6  541.500 175.560  549.480 176.130    east to the channel

The global router put both layer changes of the net in the column that
holds the blockage's edge at 541.980 um. Of the column's nine M7 tracks,
eight lie over the blockage and the ninth (542.032 um) lands its M6
0.025 um from it, so the column offers no legal VIA67. The router laid its
via on the track at 541.776 um, 0.204 um inside. The first legal track,
542.096 um, is one track beyond the column. edge_vias.tcl moves the run to
that track, where the router's checker finds no marker.

The same count was made for every slice edge. The table lists the columns
whose part outside the blockage has no M7 track with a legal VIA67
(0.099 um from the edge). The other twelve edges have one within the
column (clearances of 0.093 to 0.457 um).

=============  ==========  ================  ========================
Slice, edge    Edge x      Gcell column      M7 tracks outside, best
=============  ==========  ================  ========================
a1_r1 east     327.708     327.18 to 327.75  none
a2_r1 east     541.980     541.50 to 542.07  one, 0.025 um
a3_r1 west     555.768     555.75 to 556.32  none
a3_r0 east     686.268     685.71 to 686.28  none
=============  ==========  ================  ========================

In the guides of run 15, five nets have M7 in one of the sixteen edge
columns: two at a2_r1 east (net724, net1016), two at a1_r1 east (net1104,
the clock net net2044) and one at a3_r0 west. net1016 and net1104 change
layer in their columns too, but in the gcell row at 190.38 to 190.95 um,
within 1.1 um of the slice's top edge. The detailed router moved their vias one
track out of the column (542.096 and 327.824 um, 0.089 um from the edge)
and reached them by M6 jogs just above the blockage, with 0.8 um of M7
off the guide. net724 changes layer 15.3 um below the top edge, where no
such jog is at hand, and it is the net that shorted.

5. The probe
============

tests/cases/edge_shorts holds the smallest reproduction.
make_probe.py cuts a probe out of the top: the top's die and tracks, the
slices the nets pass over at their places, the nets' own cells (renamed)
and the M7 supply straps near them. route_probe.tcl routes it from the
given guides with detailed_route as route.tcl runs it and lists every
VIA67 near a slice's blockage. Each case folder holds a probe.def and
probe.guide written by make_probe.py from 5_1_grt.odb and the guides of
section 4, and sse_slice.lef is a copy of the abstract.

With net724 alone on the empty die and its own guides, the router laid
the same short at the same place and kept it to the end::

    [INFO DRT-0176] GCELLGRID X 0 DO 1255 STEP 570 ;
    ...
    probe: net724 VIA67 at 541.776 182.032, M6 landing -0.231 um from u_slice_a2_r1's blockage
    probe: 1 markers in .../probe_drc.rpt

    violation type: Short
        srcs: inst:u_slice_a2_r1 net:net724
        bbox = (541.7490, 182.0160) - (541.9800, 182.0480) on Layer M6

Neither congestion nor a neighbouring net is needed: the guide alone leads
the router there. A wider probe holds the 670 nets that have a guide on
any layer across the east edges of a1_r1 and a2_r1 (from 1 um inside to
2 um outside, over the slices' height, before or after the fix), with
their 1,962 cells. On run 15's guides it gave the same single marker
(307, 45, 32 and then 2 violations, 1 at the end), with net1016 and
net1104 landing at 0.089 um outside the edge as in 5_route.

6. Cause
========

The shorts come from the top's routing setup meeting the router's
guides. The top grants M7 over the slices, and the global router, whose
0.57 um gcells do not follow the abstract's blockage edges, sees full M7
capacity in a column that lies mostly over the blockage. It can then put a
net's change between M7 and M6 in that column. At four of the sixteen
edges that column holds no legal via. The detailed router stays near its
guide: beside the slice's top edge it moved such a via out of the column
by a short jog, but along the edge it laid the via inside the blockage
rather than on the legal track beyond the column, and did not clear it in
later iterations. Which nets meet such a column depends on the round's
placement, so the short came back at a new place after each round, always
in the columns of a1_r1 east and a2_r1 east. Closing the strip near a marker (top_17 and top_18) left the rest of
the column open, and the next net took it 15 um lower.

The abstract is not at fault. Its blockage and strips are what
abstract_clip.py is meant to write, and any blockage edge that splits a
gcell would give the same, so a different clip would only move the edge.
The tracks are the kit's, and the vias sit on them. No supply shape lies
in the strip near the markers on M5 to M7 (the nearest is the M7 VDD
strap at 540.048 to 540.592 um). The router's part, a guide with no legal
via and a detailed router that takes a short rather than a via one track
off the guide, is reproduced by the probe above.

7. Fix
======

flow/sse_top/edge_fix.tcl (new, sourced by nothing in this release) closes
each gcell column that a slice's M6 blockage edge splits, on M5 and M7 and
over the blockage's height, with an obstruction for the global router
only: add_edge_keepouts lays 32 obstructions before global routing and
remove_edge_keepouts takes them out before the detailed router reads the
database, after checking that the router used the grid that they were cut
for. A region adjustment was tried first. With 1.0 it left the global
route unchanged, because the router keeps the first column of a region at
full capacity.

The global route with the keep-outs, on 5_1_grt.odb as route.tcl runs it,
against the one without:

======================  ==============  ==============
Figure                  Without         With
======================  ==============  ==============
Nets with M7 in an      5               0
edge column
Overflow                0               0
Wire length             438,288 um      438,250 um
Vias                    330,726         330,861
M7 resources            2,646,023       2,625,063
======================  ==============  ==============

The 670-net probe routed from these guides ended clean in its fourth
iteration (343, 68, 47, 0 violations; no VIA67 within 2 um of a blockage
edge), where the guides before the fix left the short to the end.

The table gives the probes' markers with both sets of guides.

=================  ====================  =============================
Probe              Run 15's guides       With the keep-outs
=================  ====================  =============================
net724 alone       1 short, 64 iter.     not run, its guide no longer
                                         comes near the edge
670 nets           1 short, 64 iter.     0 markers, 4 iterations
=================  ====================  =============================

runs/top_19_edge_fix.patch wires the file in for the next layout change.
It sources edge_fix.tcl in flow/sse_top/global_route.tcl (keep-outs from
the first global_route to the end of the incremental repair, out before
5_1_grt is saved), flow/sse_top/route.tcl (around its global_route) and
flow/sse_top/eco.tcl (around the round's global route up to
global_route -end_incremental, and around the resumed session's
global_route), and adds the file to the prerequisites of 5_1_grt, 5_route
and every ECO round in mk/flow_top.mk, so that make rebuilds from the
global route. It applies to this release with git apply --check and has
not been applied: the signed-off layout stays as it is, and
edge_vias.tcl stays in the chain as the mend for any short left.

8. Not checked
==============

- A full detailed route of the top with the keep-outs was started (route.tcl
  with the patch's wiring, two threads) and stopped by its memory guard at
  11.8 GB, 4 minutes into the first iteration, above this run's limit of
  12 GB a process. Its global route and pin access had completed. Run 15's
  route peaked at 22.0 GB on eight threads, and memory grew from 4.4 to
  11.8 GB within the first 10% of the iteration here, so two threads do
  not bring it under the limit. Whether the whole top then routes without
  an edge short is therefore shown only on the probes.
- The wiring in global_route.tcl and eco.tcl was not run. route.tcl's
  wiring was run as written, in the global route of section 7.
- Why the detailed router prefers the short to the legal via one track
  beyond the column was not traced in its source. It did leave the guide
  elsewhere on the same net (M5 down the strip at 542.076 um, outside the
  column), and the probe shows the choice held for 64 iterations.
- The two a3 columns without a legal via carried no guide in run 15 and
  have never shorted. The keep-outs close them as well.
- The run 15 record says that no routed round of that run left a marker.
  Its second round did (5_4_eco_drc.rpt, net8770 above), and the third
  round closed the strip there and routed the net clean.

To run the reproduction (about 9 minutes on two threads; the other cases
are listed in the folder's README)::

    PROBE_CASE=tests/cases/edge_shorts/net724 PROBE_OUT=build/edge_probe \
        openroad -exit -no_init tests/cases/edge_shorts/route_probe.tcl
