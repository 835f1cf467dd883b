=================================================
Run 18: die-area goals on the signed-off databases
=================================================

1. Run
======

The locked limits of both levels now hold the outline frozen with the RTL as
goals on ``die_area_um2``: at most 29,300 um2 for the slice and 282,500 um2
for the top. The goals need figures of the bench, placement and (for
revision B's ECO share) frozen checks, so each configuration was run with
those checks and its own output folder, on the databases that were signed
off (slice run 15, top run 16, revision B run revb_01)::

    signoff run signoff/sse_slice.toml      --only lock,goals,bench,placement        --out build/signoff/goals_sse_slice
    signoff run signoff/sse_top.toml        --only lock,goals,bench,placement        --out build/signoff/goals_sse_top
    signoff run signoff/sse_slice_revb.toml --only lock,goals,bench,placement,frozen --out build/signoff/goals_sse_slice_revb
    signoff run signoff/sse_top_revb.toml   --only lock,goals,bench,placement        --out build/signoff/goals_sse_top_revb

A first run with ``--only lock,goals`` alone reported every goal as an
error ("this run measured no figure die_area_um2"), since no check that
measures the figures had run.

2. Results
==========

Every goal passed in all four configurations, and the lock check passed on
the new copy of the limits (2 of 2 files equal).

==================  ================  ===============  ==================  ===============
Configuration       die_area_um2      Goal             Other goals         Verdict
==================  ================  ===============  ==================  ===============
sse_slice           29,261            at most 29,300   lag 5 of 16         PARTIAL, 4 pass
sse_top             282,390           at most 282,500  lag 5 of 16         PARTIAL, 4 pass
sse_slice_revb      29,261            at most 29,300   ECO 0.186% of 2%    PARTIAL, 5 pass
sse_top_revb        282,390           at most 282,500  lag 5 of 16         PARTIAL, 4 pass
==================  ================  ===============  ==================  ===============

Lines from the logs::

    PASS  goals        2 of 2 items passed, 0 s
            pass bench_max_lag_samples: 5 (at most 16)
            pass die_area_um2: 29261 (at most 29300)
    PASS  goals        2 of 2 items passed, 0 s
            pass die_area_um2: 2.8239e+05 (at most 2.825e+05)
    PASS  goals        3 of 3 items passed, 0 s
            pass die_area_um2: 29261 (at most 29300)
            pass eco_changed_pct: 0.18627 (at most 2)

The slice's die is 156.38 x 187.11 um and the top's 715.39 x 394.74 um, as
in runs 15 and 16. The verdicts are PARTIAL because ``--only`` left the
other checks out; the full runs are runs 15, 16 and revb_01, and the
release run repeats them with these limits.
