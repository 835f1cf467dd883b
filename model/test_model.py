# =============================================================================
# test_model.py : self-tests of the reference model
# =============================================================================
"""Run with `python3 -m pytest -q model` or `python3 model/test_model.py`."""
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import engine
import frontend
import loop
import slice_cycles
import slice_model
import top_model
import waveform

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# -----------------------------------------------------------------------------
# Front end
# -----------------------------------------------------------------------------
def test_halfband_dc_gain():
    assert sum(frontend.HALFBAND) == 512
    level = np.tile([[12345, -23456]], (64, 1))
    assert (frontend.halfband(level)[8:] == [12345, -23456]).all()


def test_frontend_array_matches_scalar():
    rng = np.random.default_rng(7)
    samples = rng.integers(-32768, 32768, (801, 2))
    for increment in (0, 1, 0x123456, 0x800000, 0xFFFFFF):
        fast = frontend.frontend(samples, increment)
        slow = frontend.frontend_reference([tuple(s) for s in samples], increment)
        assert (fast == np.array(slow)).all()


def test_mixer_saturates():
    y = frontend.mix([(-32768, -32768)] * 2, 0x200000)
    assert y[1].tolist() == [-32768, 0]
    assert frontend.mix([(32767, 32767)], 0)[0].tolist() == [32766, 32766]


def test_nco_table_quadrants():
    c, s = frontend.cos_sin(np.arange(256))
    angle = 2 * np.pi * np.arange(256) / 256
    assert np.abs(c - 32767 * np.cos(angle)).max() <= 1
    assert np.abs(s - 32767 * np.sin(angle)).max() <= 1


# -----------------------------------------------------------------------------
# Engine and normalizer
# -----------------------------------------------------------------------------
def test_perfect_match_saturates():
    d = np.zeros((1200, 2), dtype=np.int64)
    d[300:812, 0] = 16384 * engine.REF_A[1]
    d[300:812, 1] = 16384 * engine.REF_B[1]
    assert engine.normalize(*engine.correlate(d, 300))[1] == 65535


def test_noise_gives_low_metric():
    rng = np.random.default_rng(3)
    d = np.round(rng.normal(0, 3000, (3000, 2))).astype(np.int64)
    metrics = engine.metrics_of(d, np.arange(2400))
    assert metrics.max() < 2000
    assert 60 < metrics.mean() < 250


def test_zero_power_gives_zero_metric():
    d = np.full((600, 2), 100, dtype=np.int64)
    re, im, power = engine.correlate(d, 10)
    assert power == 0 and engine.normalize(re, im, power) == [0, 0, 0]


def test_engine_walk_matches_array():
    rng = np.random.default_rng(5)
    d = rng.integers(-32768, 32768, (1100, 2))
    for t in (0, 1, 2, 77, 500, 587):
        assert engine.correlate(d, t) == tuple(engine.correlate_reference(d, t))


# -----------------------------------------------------------------------------
# Slice model
# -----------------------------------------------------------------------------
def slice_case(engines=8, mask=0xFF):
    increment = 0x02468A
    samples = waveform.compose(4600, [(0, 300, 8000), (2, 801, 6000)], 1500, increment)
    marks = [
        slice_model.make_mark("start", 0, 5, mask, 200),
        slice_model.make_mark("start", 1, 9, 0xFF, 200),
        slice_model.make_mark("end", 0, 5, 0, 1203),
        slice_model.make_mark("start", 0, 6, mask, 1203),
        slice_model.make_mark("end", 0, 6, 0, 3400),
    ]
    config = {"increment": increment, "raster": 0, "enable": 1, "pre_threshold": 800}
    return slice_model.run(samples, marks, config, engines)


def test_slice_windows_and_peaks():
    first, second = slice_case()
    assert (first["id"], first["k0"], first["k1"], first["searched"]) == (5, 100, 601, 502)
    assert (second["id"], second["k0"], second["k1"]) == (6, 602, 1699)
    assert first["peaks"][0][:2] == (200, 0)
    assert second["peaks"][0][:2] == (801 - 602, 2)
    assert first["grants"] == 251 * 256 + 251 * 257
    assert len(first["peaks"]) == 16
    keys = [(-metric, offset, reference) for offset, reference, metric in first["peaks"]]
    assert keys == sorted(keys)


def test_slice_phase_mask():
    first, _ = slice_case(engines=6, mask=0x3F)
    assert first["searched"] == 62 * 6 + 6
    assert all(offset % 8 < 6 for offset, _, _ in first["peaks"])


def test_slice_open_window_not_reported():
    samples = waveform.compose(1500, noise=1000)
    marks = [slice_model.make_mark("start", 0, 1, 0xFF, 0), slice_model.make_mark("end", 0, 1, 0, 600)]
    config = {"raster": 0, "enable": 1}
    assert slice_model.run(samples, marks, config) == []
    longer = np.concatenate([samples, np.zeros((124, 2), dtype=np.int64)])
    assert slice_model.last_sample_needed({"k1": 299}) == len(longer)
    assert len(slice_model.run(longer, marks, config)) == 1
    assert slice_model.run(longer[:-1], marks, config) == []


def test_slice_disabled_ignores_marks():
    samples = waveform.compose(1800, noise=1000)
    marks = [slice_model.make_mark("start", 0, 1, 0xFF, 0), slice_model.make_mark("end", 0, 1, 0, 64)]
    assert slice_model.run(samples, marks, {"raster": 0, "enable": 0}) == []
    assert slice_model.run(samples, marks, {"raster": 1, "enable": 1}) == []
    assert len(slice_model.run(samples, marks, {"raster": 0, "enable": 1})) == 1


def test_slice_disabled_takes_end_marks():
    samples = waveform.compose(1800, noise=1000)
    marks = [slice_model.make_mark("start", 0, 1, 0xFF, 0), slice_model.make_mark("end", 0, 1, 0, 64),
             slice_model.make_mark("start", 0, 2, 0xFF, 100), slice_model.make_mark("end", 0, 2, 0, 120)]
    closed = slice_model.run(samples, marks, {"raster": 0, "enable": 1}, changes=[(30, {"enable": 0})])
    assert [(w["id"], w["k0"], w["k1"], w["searched"]) for w in closed] == [(1, 0, 31, 32)]


def test_record_beats():
    first, _ = slice_case()
    beats = slice_model.window_beats(first)
    assert len(beats) == 3 * len(first["peaks"]) + 7
    assert beats[0][0] == (1 << 14) | (5 << 10) and beats[1][0] == 200
    assert [last for _, last in beats[:3]] == [False, False, True]
    summary = [value for value, _ in beats[-7:]]
    assert summary[:2] == [(2 << 14) | (5 << 10), 502] and summary[2:] == [None] * 5
    exact = slice_model.window_beats(first, exact_grants=True)[-7:]
    assert (exact[3][0] << 16) | exact[4][0] == first["grants"]


def test_stream_beats_marks_ahead_of_pair():
    mark = slice_model.make_mark("start", 1, 3, 0x0F, 1)
    beats = slice_model.stream_beats([(1, -1), (2, -2)], [mark])
    assert beats == [(0, 1), (0, 0xFFFF), (1, 0x8000 | (3 << 10) | 0x0F), (0, 2), (0, 0xFFFE)]
    assert slice_model.decode_mark(beats[2][1], 1) == mark


# -----------------------------------------------------------------------------
# Loop block
# -----------------------------------------------------------------------------
def run_loop(steps, revision="A"):
    block = loop.LoopBlock(8, revision)
    return block, [block.step(dispatch, write) for dispatch, write in steps]


def test_loop_rotating_priority():
    steps = [((1, 8, 0), None), ((2, 8, 0), 16), (None, None), (None, None)]
    _, results = run_loop(steps)
    assert loop.trace_line(results[1]["banks"]) == "WR -- -- -- -- -- -- --"
    assert loop.trace_line(results[2]["banks"]) == "E1.0 -- -- -- -- -- -- --"
    assert loop.trace_line(results[3]["banks"]) == "E2.0 E1.1 -- -- -- -- -- --"


def test_loop_revision_b_promotes_refused_engine():
    steps = [((5, 8, 0), None), ((3, 8, 0), 16), (None, 24), (None, None)]
    block, results = run_loop(steps, "A")
    assert results[3]["banks"][0].engine == 3
    block, results = run_loop(steps, "B")
    assert results[3]["banks"][0].engine == 5 and block.pointer[0] == 6 and block.promoted == 1


def test_loop_overrun_aborts():
    steps = [((4, 0, 1), None), (None, 2048), (None, None)]
    block, results = run_loop(steps)
    assert results[1]["aborts"] == [4] and results[1]["banks"][0].write
    assert not block.busy[4] and not any(results[2]["requests"])


def test_loop_stale_dispatch_never_requests():
    block = loop.LoopBlock(8, "A", written=3000)
    fresh = block.step((1, 3000 - 2048, 0), None)
    stale = block.step((2, 3000 - 2048, 0), 3000)
    older = block.step((3, 3001 - 2049, 1), None)
    assert fresh["aborts"] == [] and stale["aborts"] == [1, 2] and older["aborts"] == [3]
    assert block.busy[1:4] == [False, False, False] and block.gen[2] == 1
    assert block.written == 3001


def test_loop_last_word_and_wrap():
    first = (1 << 20) - 100
    steps = [((0, first, 1), None)] + [(None, None)] * 258
    block, results = run_loop(steps)
    reads = [r["banks"][(first + n) % 8] for n, r in enumerate(results[1:258])]
    assert [access.index for access in reads] == list(range(257))
    assert reads[0].first and reads[-1].last and not reads[-2].last
    assert reads[-1].word == (first + 256) & loop.COUNT_MASK
    assert not block.busy[0] and results[257]["done"] == [0]


def test_loop_rules_on_random_cases():
    stimulus = loop.random_stimulus(1500, 8, 3, write_gap=(1, 4), dispatch_chance=1.0, stale_chance=0.2)
    for revision in ("A", "B"):
        trace = loop.replay(stimulus, 8, revision)
        assert loop.check_trace(stimulus, trace, 8, revision) == []
    assert loop.statistics(stimulus, 8, "B")["promoted"] > 0
    assert loop.replay(stimulus, 8, "A") != loop.replay(stimulus, 8, "B")


def test_loop_corrupted_trace_rejected():
    stimulus = loop.random_stimulus(600, 8, 4, write_gap=(2, 6), dispatch_chance=1.0)
    trace = loop.replay(stimulus)
    n = next(n for n, line in enumerate(trace) if "WR" in line and line.count("E") >= 2)
    fields = trace[n].split()
    reader = next(b for b, field in enumerate(fields) if field.startswith("E"))
    writer = fields.index("WR")

    swapped = list(fields)
    swapped[reader], swapped[writer] = fields[writer], fields[reader]
    errors = loop.check_trace(stimulus, trace[:n] + [" ".join(swapped)] + trace[n + 1:])
    assert any("read while written" in error for error in errors)

    doubled = list(fields)
    doubled[writer] = fields[reader]
    doubled[reader] = "--"
    other = next(b for b, field in enumerate(fields) if field.startswith("E") and b != reader)
    doubled[other] = fields[reader]
    errors = loop.check_trace(stimulus, trace[:n] + [" ".join(doubled)] + trace[n + 1:])
    assert any("two banks" in error for error in errors)

    shifted = trace[:n] + trace[n + 1:] + ["-- -- -- -- -- -- -- --"]
    assert loop.check_trace(stimulus, shifted)


def test_loop_cases_on_disk_match_model():
    folder = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases", "loop")
    assert os.path.isdir(folder), "no loop cases in " + folder
    for name in sorted(os.listdir(folder)):
        if not name.endswith("_stim.txt"):
            continue
        stimulus = loop.data_lines(os.path.join(folder, name))
        engines = int(open(os.path.join(folder, name)).read().split("engines ")[1].split(",")[0])
        for revision, suffix in (("A", ""), ("B", "_revb")):
            trace = loop.data_lines(os.path.join(folder, name.replace("_stim", "_trace" + suffix)))
            assert loop.check_trace(stimulus, trace, engines, revision) == [], name


# -----------------------------------------------------------------------------
# Slice cycle model
# -----------------------------------------------------------------------------
def one_offset_run():
    """One window of one offset, offset 0, on one engine with zero samples.

    Returns the slice model and the cycle of each event, where a value in
    cycle p is the one that the rising edge p samples.
    """
    dut = slice_cycles.SliceCycles(6, "A", metrics=lambda offset: (0, 0, 0))
    pins = slice_cycles.Pins()
    start = (1 << 10) | 0x01
    end = (1 << 14) | (1 << 10)

    # Pins per cycle: reset, enable raster 0, marks around sample 0 and 1
    schedule = [dict(rst_n=0)] * 3 + [dict(rst_n=1)] * 3
    schedule += [dict(rst_n=1, cfg_we=1, cfg_addr=2, cfg_wdata=2), dict(rst_n=1)]
    schedule += [dict(rst_n=1, smp_valid=1, smp_ctrl=1, smp_data=start)]
    q_beats = []
    for sample in range(1040):
        if sample == 2:
            schedule += [dict(rst_n=1, smp_valid=1, smp_ctrl=1, smp_data=end)]
        schedule += [dict(rst_n=1, smp_valid=1), dict(rst_n=1, smp_valid=1)]
        q_beats.append(len(schedule) - 1)
        schedule += [dict(rst_n=1)] * 6
    schedule += [dict(rst_n=1)] * 600

    events = {"announce": {}, "grants": []}
    for cycle, values in enumerate(schedule):
        unit = dut.engine[0]
        if dut.write_valid:
            events["announce"][dut.written] = cycle
        if unit.stat_grant:
            events["grants"].append(cycle - 1)

        # First cycle of each event
        seen = {
            "dispatch": dut.dispatch_valid,
            "result": unit.finished,
            "normalizing": dut.norm_busy,
            "offer": dut.norm_busy and dut.norm_step == slice_cycles.OUTPUT_STEP and not dut.norm_release,
            "released": dut.norm_release,
            "ready": "released" in events and not unit.working,
            "beat": dut.outputs()[0],
        }
        for name, happened in seen.items():
            if happened:
                events.setdefault(name, cycle)

        for name in ("rst_n", "smp_valid", "smp_ctrl", "smp_data", "cfg_we", "cfg_addr", "cfg_wdata"):
            setattr(pins, name, values.get(name, 0))
        pins.peak_ready = 1
        dut.clock(pins)
    return dut, q_beats, events


def test_cycles_latencies_of_one_offset():
    dut, q_beats, events = one_offset_run()
    announce = events["announce"]
    last_grant = events["grants"][-1]

    # Writer, dispatch and read pipeline
    assert all(announce[w] == q_beats[4 * w + 3] + 20 for w in range(256))
    assert events["dispatch"] == announce[255] + 2
    assert events["grants"][0] == events["dispatch"] + 1 and len(events["grants"]) == 256
    assert events["result"] == last_grant + 8

    # Normalizer, tracker and record output: three candidates of 17 cycles
    pick = events["normalizing"] - 1
    assert pick == events["result"]
    assert events["offer"] == pick + 27
    take = events["released"] - 1
    assert take == events["offer"]
    assert events["ready"] == take + 2
    assert events["beat"] == take + 3 * 17 + 4

    # Summary: requests from the cycle after dispatch to the last grant, lag
    # from the words announced up to cycle n+6
    context = dut.context[0]
    written = sum(1 for cycle in announce.values() if cycle <= last_grant + 6)
    assert (context.searched, context.grants) == (1, 256)
    assert context.requests == last_grant - events["dispatch"]
    assert context.lag == 2 * written - 512


def marked_run(marks, count, writes=()):
    """Record beats of a cycle model run with zero metrics, one pair every 8 cycles.

    marks holds (before, kind, window, mask) on raster 0, and writes holds
    (before, CONTROL) ahead of an input sample. Returns the beats as
    (data, last).
    """
    dut = slice_cycles.SliceCycles(6, "A", metrics=lambda offset: (0, 0, 0))
    pins = slice_cycles.Pins()
    schedule = [dict(rst_n=0)] * 3 + [dict(rst_n=1)] * 3
    schedule += [dict(rst_n=1, cfg_we=1, cfg_addr=2, cfg_wdata=2), dict(rst_n=1)]
    for sample in range(count):
        for before, control in writes:
            if before == sample:
                schedule += [dict(rst_n=1, cfg_we=1, cfg_addr=2, cfg_wdata=control), dict(rst_n=1)]
        for before, kind, window, mask in marks:
            if before == sample:
                data = ((kind == "end") << 14) | (window << 10) | mask
                schedule += [dict(rst_n=1, smp_valid=1, smp_ctrl=1, smp_data=data)]
        schedule += [dict(rst_n=1, smp_valid=1), dict(rst_n=1, smp_valid=1)] + [dict(rst_n=1)] * 6
    schedule += [dict(rst_n=1)] * 3000

    beats = []
    for values in schedule:
        valid, last, data = dut.outputs()
        if valid:
            beats.append((data, last))
        for name in ("rst_n", "smp_valid", "smp_ctrl", "smp_data", "cfg_we", "cfg_addr", "cfg_wdata"):
            setattr(pins, name, values.get(name, 0))
        pins.peak_ready = 1
        dut.clock(pins)
    assert dut.idle()
    return beats


def summaries(beats):
    """(window, searched) of every summary record, in the order they left."""
    found = []
    starts = [0] + [n + 1 for n, (_, last) in enumerate(beats) if last]
    for start in starts[:-1]:
        head = beats[start][0]
        if head >> 14 == 2:
            found.append(((head >> 10) & 15, ((head & 1) << 16) | beats[start + 1][0]))
    return found


def test_cycles_windows_leave_in_start_order():
    # Window 4 starts at an odd sample and ends one sample later, so it holds
    # no offset and closes while window 3 still has offsets in the engines
    marks = [(1, "start", 3, 0xFF), (65, "end", 3, 0), (65, "start", 4, 0xFF), (66, "end", 4, 0)]
    assert summaries(marked_run(marks, 1100)) == [(3, 32), (4, 0)]


def test_cycles_disabled_slice_takes_end_marks():
    # Disabled while window 3 is open: its end mark is taken, the start mark
    # of window 5 is refused, and window 6 follows once the slice is enabled
    marks = [(1, "start", 3, 0xFF), (65, "end", 3, 0), (80, "start", 5, 0xFF), (90, "end", 5, 0),
             (101, "start", 6, 0xFF), (111, "end", 6, 0)]
    beats = marked_run(marks, 1200, writes=[(20, 0), (95, 2)])
    assert summaries(beats) == [(3, 32), (6, 5)]


def test_slice_cases_on_disk_match_model():
    sys.path.insert(0, os.path.join(ROOT, "tests"))
    import gen_slice_cases

    case = gen_slice_cases.burst()
    expected = {}
    for revision, folder in gen_slice_cases.FOLDERS.items():
        stimulus, expect, _ = case.build(revision)
        expected[revision] = expect
        assert open(os.path.join(folder, "burst.stim.hex")).read().splitlines() == stimulus, revision
        assert open(os.path.join(folder, "burst.expect.hex")).read().splitlines() == expect, revision
    assert expected["A"][1:] != expected["B"][1:]


# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
def test_time_base_and_periods():
    counter, frame = top_model.time_base(1000, frame_pulses=[300])
    assert counter[299] == 299 and counter[300] == 0 and frame[300] == 1 and frame[299] == 0
    assert top_model.period_position(0, 5, 1300) == 100
    assert top_model.period_position(3, 6, 17) == 2 * 2400 + 17
    assert top_model.period_position(6, 0, 0) is None
    counter, frame = top_model.time_base(307202, frame_pulses=[307200, 307201])
    assert counter[307199] == 307199 and counter[307200] == 0 and counter[307201] == 0
    assert frame[307200] == 1 and frame[307201] == 2


def test_scheduler_least_recently_searched():
    sources = [top_model.source_config(1, 0, 0, 0, 1) for _ in range(16)]
    config = {"raster_enable": (1, 0), "sources": sources}
    count = 1200 * 128 * 17 + 1
    windows, marks, stats = top_model.schedule(count, config)
    assert [w["source"] for w in windows] == list(range(16)) + [0, 1]
    assert [s["searched"] for s in stats] == [2, 2] + [1] * 14
    assert stats[0]["deferred"] == 16 and stats[15]["deferred"] == 17
    assert [w["id"] for w in windows] == list(range(16)) + [0, 1]
    assert marks[0] == slice_model.make_mark("start", 0, 0, 0xFF, 0)


def test_scheduler_defers_on_open_and_unreported_windows():
    sources = [top_model.source_config(1, 0, 0, 0, 4), top_model.source_config(1, 0, 0, 2, 2),
               top_model.source_config(1, 0, 0, 4, 1), top_model.source_config(1, 0, 0, 5, 1),
               top_model.source_config(1, 0, 0, 6, 1)]
    windows, marks, stats = top_model.schedule(128 * 20, {"raster_enable": (1, 1), "sources": sources})
    assert [(w["source"], w["start_tick"], w["end_tick"]) for w in windows] == [(0, 0, 4), (2, 4, 5)]
    assert [s["deferred"] for s in stats[:5]] == [0, 1, 0, 1, 1]
    ends = [m for m in marks if m.before == 4 * 128]
    assert [m.kind for m in ends] == ["end", "start"]


def test_scheduler_disabled_raster_defers():
    sources = [top_model.source_config(1, 1, 0, 0, 0), top_model.source_config(1, 0, 0, 0, 0)]
    windows, _, stats = top_model.schedule(128 * 1202, {"raster_enable": (1, 0), "sources": sources})
    assert [(w["source"], w["end_tick"] - w["start_tick"]) for w in windows] == [(1, 1), (1, 1)]
    assert stats[0] == {"searched": 0, "deferred": 2}


def test_scheduler_control_commits():
    # Raster 0 is disabled at sample 200 while source 0's window is open, and
    # enabled again at sample 600
    sources = [top_model.source_config(1, 0, 0, 1, 2), top_model.source_config(1, 0, 0, 2, 1),
               top_model.source_config(1, 0, 0, 4, 1), top_model.source_config(1, 0, 0, 5, 1)]
    changes = [(200, {"raster_enable": (0, 0)}), (600, {"raster_enable": (1, 0)})]
    windows, marks, stats = top_model.schedule(128 * 8, {"raster_enable": (1, 0), "sources": sources},
                                               changes=changes)
    assert [(w["source"], w["start"], w["end"]) for w in windows] == [(0, 128, 384), (3, 640, 768)]
    assert [(s["searched"], s["deferred"]) for s in stats[:4]] == [(1, 0), (0, 1), (0, 1), (1, 0)]
    assert [(m.kind, m.window, m.before) for m in marks][:2] == [("start", 0, 128), ("end", 0, 384)]


def test_scheduler_phase_masks():
    sources = [top_model.source_config(1, 1, 0, 0, 1)]
    windows, _, _ = top_model.schedule(1200 * 128 * 4 + 1, {"raster_enable": (0, 1), "sources": sources}, engines=6)
    assert [w["mask"] for w in windows] == [0x3F, 0xCF, 0xF3, 0xFC, 0x3F]


def test_scheduler_held_reports():
    sources = [top_model.source_config(1, 0, 1, 1, 1)]
    config = {"raster_enable": (1, 0), "sources": sources}
    pulses = [4 * 128 * k for k in range(1, 10)]
    count = 36 * 128 + 1
    windows, _, stats = top_model.schedule(count, config, 8, pulses, hold=top_model.hold_config(0, 30))
    assert [(w["start_tick"], w["reported_tick"]) for w in windows] == [(1, 11), (5, 30), (13, 30), (33, 43)]
    assert stats[0] == {"searched": 4, "deferred": 5}
    fits = top_model.hold_config(0, 30, words={(0, 5 * 128): 8})
    windows, _, _ = top_model.schedule(count, config, 8, pulses, hold=fits)
    assert [w["reported_tick"] for w in windows[:2]] == [11, 15]

def test_combiner_keeps_references_apart():
    peaks = [[(40, r, 9000) for r in range(3)] for _ in range(4)]
    assert top_model.combine(peaks, 0) == [(40, 0, 36000), (40, 1, 36000), (40, 2, 36000)]


def test_combiner_anchor_and_ties():
    peaks = [[(100, 0, 50)], [(101, 0, 50)], [(102, 0, 40)], []]
    assert top_model.combine(peaks, 0) == [(100, 0, 100), (102, 0, 40)]
    assert top_model.combine(peaks, 41) == [(100, 0, 100)]
    spread = [[(10, 1, 500)], [(11, 1, 300)], [(9, 1, 200)], [(12, 1, 900)]]
    assert top_model.combine(spread, 0) == [(12, 1, 1200), (10, 1, 700)]


def test_report_encoding():
    value = top_model.candidate_report(1, 9, 2, 0x1ABCD, 0x3FFFF, 0x2A5)
    assert top_model.decode_report(value) == {"kind": "candidate", "raster": 1, "source": 9, "reference": 2,
                                              "offset": 0x1ABCD, "metric": 0x3FFFF, "sfn": 0x2A5}
    value = top_model.window_end_report(0, 3, 15, 0b1010, 8, 0xFFFF, 0x3FF)
    fields = top_model.decode_report(value)
    assert (fields["window"], fields["overrun"], fields["reported"], fields["lag"]) == (15, 10, 8, 0xFFFF)
    assert value & ((1 << 19) - 1) == 0


def test_top_finds_cells_on_four_antennas():
    count = 128 * 24
    cells = [(0, 400, 4000), (1, 400, 4000), (2, 400, 4000)]
    samples = np.stack([waveform.compose(count, cells, 1500, 0x020000, seed=a) for a in range(4)], axis=1)
    config = {"raster_enable": (1, 0), "increment": (0x020000, 0), "slice_threshold": 2000,
              "combined_threshold": 52000, "sources": [top_model.source_config(1, 0, 0, 1, 8)]}
    result = top_model.run(samples, config)
    fields = [top_model.decode_report(value) for value, _ in result["reports"][0]]
    found = sorted((f["reference"], f["offset"]) for f in fields if f["kind"] == "candidate")
    assert found == [(0, 336), (1, 336), (2, 336)]
    assert fields[-1]["kind"] == "window_end" and fields[-1]["reported"] == 3
    assert result["reports"][0][-1][1] == top_model.FULL_MASK & ~top_model.LAG_MASK

    config["combined_threshold"] = 200000
    fields = [top_model.decode_report(value) for value, _ in top_model.run(samples, config)["reports"][0]]
    assert [f["kind"] for f in fields] == ["window_end"]


def test_top_window_open_when_disabled_is_reported():
    count = 128 * 24
    cells = [(1, 64 + 20, 5000), (1, 6 * 64 + 20, 5000)]
    samples = np.stack([waveform.compose(count, cells, 1500, 0, seed=a) for a in range(4)], axis=1)
    sources = [top_model.source_config(1, 0, 0, 1, 1), top_model.source_config(1, 0, 0, 6, 1),
               top_model.source_config(1, 0, 0, 12, 1)]
    config = {"raster_enable": (1, 0), "slice_threshold": 2000, "combined_threshold": 0, "sources": sources}
    changes = [(6 * 128 + 40, {"raster_enable": (0, 0)}), (11 * 128, {"raster_enable": (1, 0)})]
    result = top_model.run(samples, config, 6, changes=changes)
    first, second, third = result["windows"]
    assert [(a["k0"], a["k1"]) for a in second["antennas"]] == [(384, 447)] * 4
    assert sorted(c[:2] for c in second["candidates"]) == sorted(c[:2] for c in first["candidates"])
    assert second["candidates"][0][:2] == (20, 1)
    fields = [top_model.decode_report(value) for value, _ in result["reports"][0]]
    ends = [f for f in fields if f["kind"] == "window_end"]
    assert [(f["source"], f["window"]) for f in ends] == [(0, 0), (1, 1), (2, 2)]


def test_top_window_without_offset_reported_in_order():
    # Raster 0 is enabled at sample 400. Source 0's window starts at the odd
    # sample 429 and a frame pulse ends it at 430, so it holds no offset, and
    # source 1's window starts at 430 with the same first offset.
    count = 430 + 128 * 10
    samples = np.zeros((count, 4, 2), dtype=np.int64)
    sources = [top_model.source_config(1, 0, 1, 1, 1), top_model.source_config(1, 0, 1, 0, 1)]
    config = {"raster_enable": (0, 0), "slice_threshold": 0, "combined_threshold": 0, "sources": sources}
    result = top_model.run(samples, config, 6, frame_pulses=[301, 430],
                           changes=[(400, {"raster_enable": (1, 0)})])
    assert [(w["source"], w["start"], w["end"]) for w in result["windows"]] == [(0, 429, 430), (1, 430, 558)]
    fields = [top_model.decode_report(value) for value, _ in result["reports"][0]]
    order = [(f["kind"], f["source"], f.get("window"), f.get("reported")) for f in fields]
    assert order == [("window_end", 0, 0, 0)] + [("candidate", 1, None, None)] * 8 + [("window_end", 1, 1, 8)]


# -----------------------------------------------------------------------------
# Runner
# -----------------------------------------------------------------------------
def main():
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL %s: %r" % (name, error))
    print("%d tests, %d failed" % (len(tests), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
