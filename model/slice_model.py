# =============================================================================
# slice_model.py : functional model of one search slice
# =============================================================================
"""Functional slice model: window records from samples, marks and settings.

Timing is not modelled here. Every offset that can be searched is searched
without an abort, so the summary holds overrun = False, and the lag and
request count are left open (None). The grant count of a window is exact in
that case, because every word of a searched offset is read exactly once.
slice_cycles.py gives the timing: it runs the loop block's grant order of
either revision cycle by cycle and yields the exact lag, request and grant
counts, the offsets that an overrun aborts and the cycle of every record
beat, taking the metrics of completed offsets from this model.
"""
from collections import namedtuple

import numpy as np

from engine import metrics_of, words_of
from frontend import frontend

QUEUE_DEPTH = 16
PHASES      = 8

Mark = namedtuple("Mark", "kind raster window mask before")
Mark.__doc__ = """Window mark ahead of input sample `before`.

kind is "start" or "end", raster 0 or 1, window the 4-bit identifier and
mask the 8-bit phase mask (0 in end marks).
"""

DEFAULT_CONFIG = {"increment": 0, "raster": 0, "enable": 0, "pre_threshold": 0}


# -----------------------------------------------------------------------------
# Mark and stream encoding
# -----------------------------------------------------------------------------
def make_mark(kind, raster, window, mask=0, before=0):
    if kind in (0, 1):
        kind = ("start", "end")[kind]
    if kind == "end":
        mask = 0
    return Mark(kind, raster & 1, window & 15, mask & 0xFF, before)


def encode_mark(mark):
    kind = 1 if mark.kind == "end" else 0
    return (mark.raster << 15) | (kind << 14) | (mark.window << 10) | mark.mask


def decode_mark(data, before=0):
    kind = "end" if (data >> 14) & 1 else "start"
    return Mark(kind, (data >> 15) & 1, (data >> 10) & 15, data & 0xFF, before)


def stream_beats(samples_iq, marks):
    """smp_* beats as (ctrl, data16) with marks ahead of their sample.

    Marks with one `before` index keep their list order. Marks past the last
    sample are placed at the end.
    """
    pending = sorted(enumerate(marks), key=lambda item: (item[1].before, item[0]))
    beats = []
    position = 0
    for n, (x_i, x_q) in enumerate(samples_iq):
        while position < len(pending) and pending[position][1].before <= n:
            beats.append((1, encode_mark(pending[position][1])))
            position += 1
        beats.append((0, int(x_i) & 0xFFFF))
        beats.append((0, int(x_q) & 0xFFFF))
    for _, mark in pending[position:]:
        beats.append((1, encode_mark(mark)))
    return beats


# -----------------------------------------------------------------------------
# Window bookkeeping
# -----------------------------------------------------------------------------
def ceil_half(i):
    return (i + 1) // 2


def settings_at(config, changes, before):
    """Settings in force for a mark ahead of input sample `before`."""
    settings = dict(DEFAULT_CONFIG)
    settings.update(config)
    for index, update in sorted(changes, key=lambda item: item[0]):
        if index > before:
            break
        settings.update(update)
    return settings


def increments(config, changes, count):
    """Per-sample NCO increment (the value in force after each input sample)."""
    settings = dict(DEFAULT_CONFIG)
    settings.update(config)
    if not any("increment" in update for _, update in changes):
        return settings["increment"]
    steps = np.full(count, settings["increment"], dtype=np.int64)
    for index, update in sorted(changes, key=lambda item: item[0]):
        if "increment" in update:
            steps[index:] = update["increment"]
    return steps


def open_windows(marks, config, changes=()):
    """Accepted windows in opening order, as dicts with id, k0, k1, mask, pre_threshold.

    A disabled slice refuses start marks and takes end marks. k1 is None
    while a window has no end.
    """
    windows = []
    current = None
    for mark in sorted(marks, key=lambda m: m.before):
        settings = settings_at(config, changes, mark.before)
        if mark.raster != settings["raster"]:
            continue

        # A disabled slice still takes end marks, so an open window ends on time
        if mark.kind == "start" and not settings["enable"]:
            continue
        point = ceil_half(mark.before)
        if current is not None:
            current["k1"] = point - 1
            current = None
        if mark.kind == "start":
            current = {"id": mark.window, "raster": mark.raster, "k0": point, "k1": None,
                       "mask": mark.mask, "pre_threshold": settings["pre_threshold"]}
            windows.append(current)
    return windows


def searched_offsets(window, engines):
    """Absolute offsets of a closed window that the slice searches."""
    offsets = np.arange(window["k0"], window["k1"] + 1, dtype=np.int64)
    if engines >= PHASES:
        return offsets
    phase = (offsets - window["k0"]) % PHASES
    return offsets[((window["mask"] >> phase) & 1).astype(bool)]


# -----------------------------------------------------------------------------
# Slice run
# -----------------------------------------------------------------------------
def rank_candidates(relative, metrics, pre_threshold):
    """Queue of one window: (relative offset, reference, metric), best first."""
    rows, refs = np.nonzero(metrics >= pre_threshold)
    values = metrics[rows, refs]
    offsets = relative[rows]

    # lexsort takes its last key first
    order = np.lexsort((refs, offsets, -values))[:QUEUE_DEPTH]
    return [(int(offsets[n]), int(refs[n]), int(values[n])) for n in order]


def run(samples_iq, marks, config, engines=8, changes=(), decimated=None):
    """Run one slice and return its closed windows in reporting order.

    samples_iq  input samples (I, Q) from reset
    marks       Mark tuples (see make_mark)
    config      dict: increment, raster, enable, pre_threshold
    engines     E, the number of engines (the phase mask applies below 8)
    changes     optional [(before, {field: value})] settings written ahead of
                input sample `before`; at one index a change applies before a mark
    decimated   optional precomputed front-end output

    The pre-threshold of a window is the one in force at its start mark.
    A window is returned once its end mark is seen and every searched offset
    has its last word in the buffer. Each window is a dict: id, raster, k0,
    k1, mask, searched, overrun, grants, lag (None), requests (None), peaks
    [(relative offset, reference, metric)] best first, at most 16.
    """
    if decimated is None:
        decimated = frontend(samples_iq, increments(config, changes, len(samples_iq)))
    words_written = len(decimated) // 2

    closed = []
    for window in open_windows(marks, config, changes):
        if window["k1"] is None:
            continue
        offsets = searched_offsets(window, engines)
        if len(offsets) and words_of(int(offsets[-1]))[1] >= words_written:
            continue

        metrics = metrics_of(decimated, offsets)
        relative = offsets - window["k0"]
        grants = int(sum(words_of(int(t))[1] - words_of(int(t))[0] + 1 for t in offsets))
        window.update({
            "searched": len(offsets),
            "overrun": False,
            "grants": grants,
            "lag": None,
            "requests": None,
            "peaks": rank_candidates(relative, metrics, window["pre_threshold"]),
        })
        closed.append(window)
    return closed


def last_sample_needed(window):
    """Number of input samples after which every offset of the window is ready."""
    last_word = words_of(window["k1"])[1]
    return 4 * last_word + 4


# -----------------------------------------------------------------------------
# Record beats
# -----------------------------------------------------------------------------
def peak_beats(window_id, relative, reference, metric):
    head = (1 << 14) | (window_id << 10) | (reference << 8) | ((relative >> 16) & 1)
    return [head, relative & 0xFFFF, metric & 0xFFFF]


def summary_beats(window, exact_grants=False):
    """Summary beats. None stands for a field that depends on timing."""
    searched = window["searched"]
    head = (2 << 14) | (window["id"] << 10) | (int(window["overrun"]) << 9) | ((searched >> 16) & 1)
    beats = [head, searched & 0xFFFF, window["lag"]]
    grants = window["grants"] if exact_grants else None
    requests = window["requests"]
    for value in (grants, requests):
        if value is None:
            beats += [None, None]
        else:
            beats += [(value >> 16) & 0xFFFF, value & 0xFFFF]
    return beats


def window_beats(window, exact_grants=False):
    """Beats of a closed window as (data or None, last): peaks, then summary."""
    records = [peak_beats(window["id"], *peak) for peak in window["peaks"]]
    records.append(summary_beats(window, exact_grants))
    beats = []
    for record in records:
        beats += [(value, n == len(record) - 1) for n, value in enumerate(record)]
    return beats


def format_beat(value):
    return "xxxx" if value is None else "%04x" % value
