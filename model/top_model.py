# =============================================================================
# top_model.py : time base, window scheduler, combiner and reports
# =============================================================================
"""Functional model of the top, one step per tick of 128 input samples.

The slices are taken from slice_model, so timing is not modelled. The one
timing rule that the scheduler needs, whether a raster still holds two
windows that are not fully reported, is taken as a fixed number of ticks,
and from the size of the report FIFO while cand_ready is held low.
"""
import numpy as np

import slice_model
from frontend import frontend

ANTENNAS      = 4
RASTERS       = 2
SOURCES       = 16
FRAME_SAMPLES = 307200
TICK_SAMPLES  = 128
FRAME_UNITS   = FRAME_SAMPLES // TICK_SAMPLES
SFN_MASK      = 1023
PHASES        = 8
REPORTS_KEPT  = 8
COMBINED_MAX  = (1 << 18) - 1

# A window ending at tick T needs input up to 8 ticks later for its last
# offset, and its reports leave within the ninth tick when nothing holds
# cand_ready low.
REPORT_TICKS = 9

# While cand_ready is low, the FIFO and the output register hold 17 reports.
# A window counts as reported once its window-end report is in the FIFO, so
# the combiner stops on the first window whose end report does not fit, and
# every later window waits for the release.
HELD_REPORTS = 17

DEFAULT_CONFIG = {
    "raster_enable": (0, 0),
    "increment": (0, 0),
    "slice_threshold": 0,
    "combined_threshold": 0,
    "sources": (),
}


def source_config(enable=1, raster=0, period=0, start=0, length=1):
    """One SRC_CONFIG, SRC_START and SRC_LENGTH set as a dict."""
    return {"enable": enable, "raster": raster, "period": period, "start": start, "length": length}


# -----------------------------------------------------------------------------
# Time base
# -----------------------------------------------------------------------------
def time_base(count, frame_pulses=()):
    """Sample counter s and SFN of input samples 0..count-1.

    frame_pulses holds the indices of the samples that a frame pulse
    precedes, so that sample gets s = 0 and a new SFN.
    """
    pulses = set(frame_pulses)
    counter = np.zeros(count, dtype=np.int64)
    frame = np.zeros(count, dtype=np.int64)
    s, sfn = 0, 0
    for i in range(1, count):
        # A pulse that meets the natural wrap advances the SFN once
        if i in pulses or counter[i - 1] + 1 == FRAME_SAMPLES:
            s, sfn = 0, (int(frame[i - 1]) + 1) & SFN_MASK
        else:
            s += 1
        counter[i] = s
        frame[i] = sfn
    return counter, frame


def period_position(code, sfn, unit):
    """Position of a tick within a period of 5 * 2^code ms, in units.

    Codes 6 and 7 have no period and give None.
    """
    if code >= 6:
        return None
    if code == 0:
        return unit % (FRAME_UNITS // 2)
    return (sfn % (1 << (code - 1))) * FRAME_UNITS + unit


# -----------------------------------------------------------------------------
# Scheduler
# -----------------------------------------------------------------------------
def hold_config(first, release, delay=0, words=None):
    """cand_ready low from tick `first` until tick `release`.

    Windows that wait for the release count as reported `delay` ticks after
    it. words gives the reports of a window, keyed by (raster, start), and
    defaults to the most a window can give.
    """
    return {"first": first, "release": release, "delay": delay, "words": dict(words or {})}


def control_changes(changes):
    """CONTROL commits as [(before, raster_enable)] in sample order.

    changes holds (before, {"raster_enable": (r0, r1)}): a commit that takes
    effect ahead of input sample `before`.
    """
    commits = []
    for before, update in changes:
        unknown = set(update) - {"raster_enable"}
        if unknown:
            raise ValueError("only raster_enable can change during a run, not %s" % sorted(unknown))
        commits.append((before, tuple(update["raster_enable"])))
    return sorted(commits, key=lambda item: item[0])


def enable_at(settings, commits, sample):
    enable = tuple(settings["raster_enable"])
    for before, value in commits:
        if before > sample:
            break
        enable = value
    return enable


def schedule(count, config, engines=8, frame_pulses=(), report_ticks=REPORT_TICKS, hold=None, changes=()):
    """Windows and marks of a run of `count` input samples.

    Returns (windows, marks, stats). windows are dicts in start order with
    raster, id, source, start and end (input sample indices; end None while
    open), sfn, mask and reported_tick. stats holds per source the windows
    searched and the occasions deferred. hold comes from hold_config, and
    changes holds CONTROL commits during the run (see control_changes).
    """
    settings = dict(DEFAULT_CONFIG)
    settings.update(config)
    sources = list(settings["sources"]) + [source_config(enable=0)] * (SOURCES - len(settings["sources"]))
    counter, frame = time_base(count, frame_pulses)
    commits = control_changes(changes)

    windows = []
    marks = []
    stats = [{"searched": 0, "deferred": 0} for _ in range(SOURCES)]
    last_searched = [None] * SOURCES
    phase_pointer = [0] * SOURCES
    window_id = [0] * RASTERS
    open_window = [None] * RASTERS
    ticks_left = [0] * RASTERS
    pending = [[] for _ in range(RASTERS)]
    held_words = 0
    stopped = False
    tick = 0

    for i in np.nonzero(counter % TICK_SAMPLES == 0)[0]:
        i = int(i)
        unit = int(counter[i]) // TICK_SAMPLES
        sfn = int(frame[i])
        raster_enable = enable_at(settings, commits, i)

        # Window ends, with the raster enabled or not
        for raster in range(RASTERS):
            window = open_window[raster]
            if window is None:
                continue
            ticks_left[raster] -= 1
            if ticks_left[raster] == 0:
                window["end"] = i
                window["end_tick"] = tick
                marks.append(slice_model.make_mark("end", raster, window["id"], 0, i))
                open_window[raster] = None

                # Report time, with the FIFO filling while cand_ready is low
                nominal = tick + report_ticks
                window["reported_tick"] = nominal
                if hold is not None and hold["first"] <= nominal < hold["release"]:
                    words = hold["words"].get((raster, window["start"]), REPORTS_KEPT + 1)
                    if not stopped and held_words + words <= HELD_REPORTS:
                        held_words += words
                    else:
                        stopped = True
                        window["reported_tick"] = hold["release"] + hold["delay"]

        # Occasions and arbitration
        for raster in range(RASTERS):
            pending[raster] = [w for w in pending[raster]
                               if w["end"] is None or tick < w["reported_tick"]]
            competitors = [n for n, source in enumerate(sources)
                           if source["enable"] and source["raster"] == raster
                           and period_position(source["period"], sfn, unit) == source["start"]]
            if not competitors:
                continue
            refused = not raster_enable[raster]
            if refused or open_window[raster] is not None or len(pending[raster]) >= 2:
                for n in competitors:
                    stats[n]["deferred"] += 1
                continue

            # Never searched comes first, then the oldest search, then the lower number
            winner = min(competitors, key=lambda n: (last_searched[n] is not None, last_searched[n] or 0, n))
            for n in competitors:
                if n != winner:
                    stats[n]["deferred"] += 1
            stats[winner]["searched"] += 1
            last_searched[winner] = tick

            if engines >= PHASES:
                mask = 0xFF
            else:
                mask = 0
                for k in range(engines):
                    mask |= 1 << ((phase_pointer[winner] + k) % PHASES)
                phase_pointer[winner] = (phase_pointer[winner] + engines) % PHASES

            window = {"raster": raster, "id": window_id[raster], "source": winner, "start": i,
                      "end": None, "start_tick": tick, "sfn": sfn, "mask": mask}
            window_id[raster] = (window_id[raster] + 1) % 16
            windows.append(window)
            pending[raster].append(window)
            open_window[raster] = window
            ticks_left[raster] = max(sources[winner]["length"], 1)
            marks.append(slice_model.make_mark("start", raster, window["id"], mask, i))
        tick += 1

    # End marks of one tick go ahead of its start marks, raster 0 first
    marks.sort(key=lambda mark: (mark.before, mark.kind == "start", mark.raster))
    return windows, marks, stats


# -----------------------------------------------------------------------------
# Combiner and sort
# -----------------------------------------------------------------------------
def peak_key(peak):
    metric, offset, antenna, reference = peak
    return (-metric, offset, antenna, reference)


def combine(antenna_peaks, threshold):
    """Combined candidates of one window, best first, at most eight.

    antenna_peaks holds per antenna a list of (relative offset, reference,
    metric). Returns [(offset, reference, combined metric)].
    """
    remaining = [(metric, offset, antenna, reference)
                 for antenna, peaks in enumerate(antenna_peaks)
                 for offset, reference, metric in peaks]
    combined = []
    while remaining:
        anchor = min(remaining, key=peak_key)
        remaining.remove(anchor)
        total = anchor[0]
        for antenna in range(len(antenna_peaks)):
            if antenna == anchor[2]:
                continue
            near = [peak for peak in remaining
                    if peak[2] == antenna and peak[3] == anchor[3] and abs(peak[1] - anchor[1]) <= 1]
            if near:
                best = min(near, key=peak_key)
                remaining.remove(best)
                total += best[0]
        if total >= threshold:
            combined.append((anchor[1], anchor[3], total))
    combined.sort(key=lambda item: (-item[2], item[0], item[1]))
    return combined[:REPORTS_KEPT]


# -----------------------------------------------------------------------------
# Candidate reports
# -----------------------------------------------------------------------------
LAG_SHIFT = 29
LAG_MASK  = 0xFFFF << LAG_SHIFT
FULL_MASK = (1 << 64) - 1


def candidate_report(raster, source, reference, offset, metric, sfn):
    return ((1 << 62) | (raster << 61) | (source << 57) | (reference << 55)
            | ((offset & 0x1FFFF) << 38) | ((metric & COMBINED_MAX) << 20) | ((sfn & SFN_MASK) << 10))


def window_end_report(raster, source, window_id, overrun, reported, lag, sfn):
    """overrun is a 4-bit antenna mask; lag None leaves the field zero."""
    return ((2 << 62) | (raster << 61) | (source << 57) | (window_id << 53) | (overrun << 49)
            | (reported << 45) | (((lag or 0) & 0xFFFF) << LAG_SHIFT) | ((sfn & SFN_MASK) << 19))


def decode_report(value):
    """Fields of a 64-bit report as a dict, for messages in benches."""
    kind = value >> 62
    fields = {"kind": {1: "candidate", 2: "window_end"}.get(kind, "bad"), "raster": (value >> 61) & 1,
              "source": (value >> 57) & 15}
    if kind == 1:
        fields.update(reference=(value >> 55) & 3, offset=(value >> 38) & 0x1FFFF,
                      metric=(value >> 20) & COMBINED_MAX, sfn=(value >> 10) & SFN_MASK)
    else:
        fields.update(window=(value >> 53) & 15, overrun=(value >> 49) & 15, reported=(value >> 45) & 15,
                      lag=(value >> 29) & 0xFFFF, sfn=(value >> 19) & SFN_MASK)
    return fields


# -----------------------------------------------------------------------------
# Top run
# -----------------------------------------------------------------------------
def run(samples, config, engines=8, frame_pulses=(), report_ticks=REPORT_TICKS, hold=None, changes=()):
    """Run the top on `samples`, an int array (count, 4, 2) of antenna I/Q.

    config keys: raster_enable (two bits), increment (two NCO increments),
    slice_threshold, combined_threshold, sources (up to 16 source_config dicts).
    hold (from hold_config) holds cand_ready low for a span of ticks.
    changes holds CONTROL commits during the run, as
    [(before, {"raster_enable": (r0, r1)})], each in force from input sample
    `before` on, for the scheduler and for the slices' marks alike.

    Returns a dict:
      reports  per raster, a list of (value, mask): the 64-bit report and
               the bits that are exact (the lag field of a window end is not)
      windows  scheduled windows, each with its combined candidates once complete
      marks    the marks inserted into every antenna stream
      stats    per source: searched, deferred
      hold     the hold with the report counts that the schedule rests on
    Reports of one raster come in this order. How the two rasters' reports
    interleave on the output is free.
    """
    settings = dict(DEFAULT_CONFIG)
    settings.update(config)
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, ANTENNAS, 2)
    decimated = [[frontend(samples[:, antenna], settings["increment"][raster]) for antenna in range(ANTENNAS)]
                 for raster in range(RASTERS)]

    # While cand_ready is held, the schedule depends on the reports per
    # window, so it is repeated until the counts it assumed are the ones found
    for _ in range(8):
        windows, marks, stats = schedule(len(samples), settings, engines, frame_pulses, report_ticks, hold, changes)
        reports = search(windows, marks, settings, engines, decimated, changes)
        if hold is None:
            break
        words = {(w["raster"], w["start"]): len(w["candidates"]) + 1 for w in windows if "candidates" in w}
        if all(hold["words"].get(key, REPORTS_KEPT + 1) == value for key, value in words.items()):
            break
        hold = dict(hold, words=words)
    else:
        raise ValueError("report counts under the hold do not settle")
    return {"reports": reports, "windows": windows, "marks": marks, "stats": stats, "hold": hold}


def search(windows, marks, settings, engines, decimated, changes=()):
    """Slice records and combined reports of the scheduled windows, per raster."""
    commits = control_changes(changes)
    closed = {}
    for raster in range(RASTERS):
        slice_config = {"increment": settings["increment"][raster], "raster": raster,
                        "enable": settings["raster_enable"][raster],
                        "pre_threshold": settings["slice_threshold"]}
        slice_changes = [(before, {"enable": enable[raster]}) for before, enable in commits]
        for antenna in range(ANTENNAS):
            found = slice_model.run(None, marks, slice_config, engines, slice_changes,
                                    decimated=decimated[raster][antenna])
            for window in found:
                closed.setdefault((raster, window["k0"], window["id"]), [None] * ANTENNAS)[antenna] = window

    # Combining in window order per raster
    reports = [[], []]
    complete = [True, True]
    for window in windows:
        raster = window["raster"]
        # A window with no offset can share its first offset with the next one
        found = closed.get((raster, (window["start"] + 1) // 2, window["id"]))
        if not complete[raster] or found is None or None in found:
            complete[raster] = False
            continue
        candidates = combine([w["peaks"] for w in found], settings["combined_threshold"])
        window["candidates"] = candidates
        window["antennas"] = found
        for offset, reference, metric in candidates:
            value = candidate_report(raster, window["source"], reference, offset, metric, window["sfn"])
            reports[raster].append((value, FULL_MASK))
        overrun = sum(int(w["overrun"]) << a for a, w in enumerate(found))
        value = window_end_report(raster, window["source"], window["id"], overrun, len(candidates), None,
                                  window["sfn"])
        reports[raster].append((value, FULL_MASK & ~LAG_MASK))
    return reports
