=====================================================
Run 16: the top's port skew closed by a fifth round
=====================================================

1. Run
======

Run 15's top failed one sign-off check, clocks: in mode func, 20 of the
203 port registers of core_clk stood more than 5% of the period (50.9 ps)
from the mean clock arrival at SS, behind skew stages that the routed
rounds' useful skew had put there (runs/15_make_signoff.rst, section 10).
This run keeps run 15's slice and the top's chain up to its fourth routed
round (5_7_eco) and replaces what follows::

    make build/sse_top/5_8_eco.odb      # eight threads, cores 0-7
    make top-gds                        # 5_9_vias, 6_final, GDS
    signoff run signoff/sse_top.toml -j 13 --out build/signoff/sse_top --record

The edits to flow/sse_top/eco.tcl change only what a round does with
FLOW_ECO_UNSKEW=1, so the four rounds before it were kept (their outputs
were touched so that make sees them up to date).

2. The experiment round of run 15, read again
=============================================

Run 15's experiment round (5_8u_eco) took 87 skew stages off the 20
registers, every stage that each had, and its repair then read -45.7 ps
on u_queue.fill[4]. The unskew step read each register's clock arrival
from the timing graph after every stage that it took off, but the graph
is brought up to date only by a timing query, and none came between: each
stage was judged on the arrival before the first, and every stage went.
The step now runs a timing update (sta::worst_slack_cmd) before each
reading. It also skips registers of apb_clk, whose arrivals have no
core_clk entry (the first try of this run stopped there), and a net that
it takes out leaves the list of nets to route again.

So the conclusion of run 15's record, that the cand_ready path needs about
46 ps that no clock move within the limit gives, came from that fault and
does not stand.

3. Round 5 (5_8_eco): data paths only, skew stages off port registers
=====================================================================

With the update in place, the step took 47 stages off the same 20
registers, each until its clock stood within 45 ps of the mean (midpoint
of early and late at SS and FF, as sign-off's sdc.tcl measures it)::

    eco: unskew u_queue.fill[4]$_SDFFE_PN0P_, 2 stage(s) taken off, 31.9 ps after the mean
    eco: unskew u_queue.fill[0]$_SDFFE_PN0P_, 3 stage(s) taken off, 43.0 ps after the mean
    eco: unskew u_queue.fill[2]$_SDFFE_PN0P_, 4 stage(s) taken off, 42.0 ps after the mean
    eco: unskew u_queue.fill[3]$_SDFFE_PN0P_, 4 stage(s) taken off, 42.5 ps after the mean
    eco: unskew u_queue.fill[1]$_SDFFE_PN0P_, 10 stage(s) taken off, 42.2 ps after the mean
    eco: unskew u_queue.read_pointer[3]$_SDFFE_PN0P_, 2 stage(s) taken off, 33.2 ps after the mean
    eco: unskew cand_data[...] (14 registers), 1 to 3 stages each, 32.2 to 40.5 ps after the mean
    eco: unskew took 47 skew buffers off 20 port registers

The round's setup repair stopped again on RSZ-0074 (net _17323_ of the
cand_ready paths, "found route to 1 pins, expected 7"), with its buffering
moves in (first try) and with -skip_buffering (second try): every move on
those nets re-estimates them from the incremental global route. In a round
with FLOW_ECO_UNSKEW=1 setup is therefore not repaired; the round lists
what it leaves for the fix stage, repairs hold and routes::

    eco: setup left to the fix stage at u_queue.fill[4]$_SDFFE_PN0P_/D, -14.2 ps
    eco: setup left to the fix stage at u_queue.fill[1]$_SDFFE_PN0P_/D, -4.5 ps
    eco: setup left to the fix stage at u_scheduler.rank[11][1]$_SDFFCE_PN1P_/D, -1.1 ps
    [INFO RSZ-0032] Inserted 3 hold buffers.
    5_8_eco    wns    -13.8  tns      -19.0  hold      5.0  cells 1040227  util  88.0

The detailed route took 12.7 minutes (peak 19.0 GB) and left no marker.
The whole round took 20 minutes.

4. Fix stage and finish
=======================

The fix stage (flow/sse_top/edge_vias.tcl, SDC read after the SPEF as
sign-off reads it) gives the cells of a short path the next faster
flavour of the same cell (R to L, L to SL; same layout and pins, so no
wire changes). It now finds each endpoint's worst path again after a
pass, up to four passes, and keeps a swap only if the endpoint gains, the
worst hold at FF holds and the total negative slack does not fall. It also
gives each chain output through the slices (scan_out[0] to [34]) 25 ps in
the top's view, since flat timing reads those outputs against the mean
over both levels' registers, about 13 ps later than the top's own (run
15: -8.0 ps at scan_out[16] in the flat run where the top read +5.0)::

    edge_vias: _34234_ to OR2x6_ASAP7_75t_SL, setup at u_queue.fill[4]$_SDFFE_PN0P_/D -13.8 -> -2.0 ps
    edge_vias: _44591_ to XNOR2x2_ASAP7_75t_SL, setup at u_queue.fill[4]$_SDFFE_PN0P_/D -2.0 -> 8.1 ps
    edge_vias: _34232_ to NOR2x2_ASAP7_75t_SL, setup at u_queue.fill[1]$_SDFFE_PN0P_/D -4.3 -> 7.2 ps
    edge_vias: _40940_ to OR4x2_ASAP7_75t_SL, setup at u_scheduler.rank[11][1]$_SDFFCE_PN1P_/D -1.1 -> 2.6 ps
    edge_vias: scan_out_16_repeater1 to BUFx4f_ASAP7_75t_SL, setup at scan_out[16] 2.5 -> 11.5 ps
    edge_vias: scan_out_16_repeater2 to BUFx12f_ASAP7_75t_SL, setup at scan_out[16] 11.5 -> 17.9 ps
    edge_vias: scan_out_16_repeater0 to BUFx6f_ASAP7_75t_SL, setup at scan_out[16] 17.9 -> 25.4 ps
    edge_vias: scan_out_28_repeater2 to BUFx4f_ASAP7_75t_L, setup at scan_out[28] 4.9 -> 24.4 ps
    edge_vias: scan_out_28_repeater1 to BUFx4f_ASAP7_75t_L, setup at scan_out[28] 24.4 -> 42.3 ps
    edge_vias: 13 cells to a faster flavour; setup at SS 2.6 ps, hold at FF 5.0 ps
    6_final    wns      2.6  tns        0.0  hold      5.0  cells 1040227  util  88.0

(Four more swaps on scan_out[0], [12] and [15] are in the log.) The
cand_ready path into u_queue.fill[4] thus took 22 ps from two cells in
SLVT, not from an RTL change. 6_final has 9 SLVT cells of 36,362
(make check-slvt).

The layout picture is runs/16_top_6_final.png.

5. Sign-off
===========

``signoff run signoff/sse_top.toml -j 13 --out build/signoff/sse_top
--record`` (cores 0 to 12, 09:05 to 10:26 UTC, 81 minutes) on this run's
6_final and its GDS, with the port skew row taken out of signoff/pending::

    SIGNOFF PASS sse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The port skew of core_clk in mode func, the one check that failed in run
15, now passes at every corner::

    port_skew/func/SS/core_clk  0.042337 ns (at most 0.050863), u_queue.fill[1] at 0.6528, mean 0.6104; 0 of 203 port registers over
    port_skew/func/TT/core_clk  0.042733 ns (at most 0.050863), cand_data[50] at 0.5029, mean 0.4601; 0 of 203 port registers over
    port_skew/func/FF/core_clk  0.04496 ns  (at most 0.050863), cand_data[50] at 0.4215, mean 0.3766; 0 of 203 port registers over

The worst register stands 44.96 ps from the mean at FF, 5.9 ps inside
the limit: the unskew step's 45 ps, measured at SS and FF in the flow,
held at sign-off to within 0.03 ps.

Slack (sign-off's own extraction, 5% OCV, 30 ps setup and 8 ps hold
uncertainty)::

    figure               func                                   scan
    setup SS             +2.6 ps (remaining[0][6] to rank[11][1])  +3.5 ps
    setup TT             +159.9 ps (cand_ready to fill[1])       +216.9 ps
    setup FF             +247.8 ps (cand_ready to fill[1])       +332.9 ps
    output setup SS      +29.0 ps (scan_out[16])                 +5,085.8 ps
    hold SS              +5.3 ps                                  +5.3 ps
    hold TT              +9.9 ps                                  +9.9 ps
    hold FF              +5.0 ps (shadow_nco[2] to shadow_slice_threshold[3] SI)  +5.0 ps

Other figures of the run::

    clock slew TT        51.8 ps (at most 60), u_queue.write_pointer[1] CLK
    data slew SS         318.5 ps (at most 320)
    IR drop              VDD 1.68 %, VSS 1.87 % (at most 2.1 % each), bumps as power.sources
    power                550.31 mW (TT, workload; each slice at its own 68.03 mW)
    drc                  pass, 576 of 2,880 windows (4,115 s)
    lvs, routing         pass
    coverage             lines 99.5 %, branches 99.0 %
    mutants              28 of 30 caught (1 set aside), control 20 of 20; survivors last_held and next_write bit 1 as in run 15

runs/signoff.csv holds this run's row for sse_top (--record): hold
0.005009 ns, power 550.31 mW, cell area 5,745.25 um2, wire length
367,892 um. Setup 0.002614 ns is run 15's figure again: the SS setup
path into u_scheduler.rank[11][1] is untouched by this run.

6. The project's checks
=======================

On run 16's 6_final and this sign-off run's outputs::

    check_floorplan sse_top: PASS   (make check-floorplan-top CHECK_STAGE=6_final)
    check_slvt build/sse_top/6_final.odb: PASS  SLVT 0.0% of 36362 cells (limit 28%)  LVT 26122  RVT 10231  SLVT 9
    check_scan_shift build/sse_top/6_final.odb: PASS  36 chains, 83932 flops, lengths 725..2406,
        2470 shift cycles, 28867 of 1557647 cells in the shift cone (1399 s)

Flat timing (make flat-timing, on this run's top and run 15's slice
sign-off outputs, core 13)::

    core_clk   top           6217        514.7        767.0
    core_clk   slices       77056        514.3        695.7
    core_clk   across                     skew        252.8
    flat_timing SS: PASS  setup wns 2.6 tns 0.0  hold wns 5.3 tns 0.0 ps
    core_clk   top           6217        316.9        485.6
    core_clk   slices       77056        337.6        455.0
    core_clk   across                     skew        168.8
    flat_timing FF: PASS  setup wns 161.5 tns 0.0  hold wns 5.0 tns 0.0 ps

The skew between the top's and the slices' registers fell from 359.4 ps
(run 15) to 252.8 ps at SS with the stages off; it is the latest top
register against the earliest slice register, and is a figure only.
