# =============================================================================
# loop.py : cycle-exact bank arbiter and address generators
# =============================================================================
"""Cycle-exact model of the slice loop block.

LoopBlock.step() takes the inputs presented in one cycle (a dispatch and the
write announce) and returns the bank accesses decided in that cycle, which
are loaded into the bank pin registers at the end of it. Words and the write
word are 20-bit counters and wrap. The block keeps the word after the last
one announced (0 from reset) to judge whether a dispatched offset is stale.
"""
import random

BANKS        = 8
ROWS         = 256
BUFFER_WORDS = BANKS * ROWS
COUNT_BITS   = 20
COUNT_MASK   = (1 << COUNT_BITS) - 1
WORDS_EVEN   = 256


def signed_count(value):
    value &= COUNT_MASK
    return value - (1 << COUNT_BITS) if value >> (COUNT_BITS - 1) else value


class Access:
    """One bank access: a write (engine None) or a tagged read."""

    __slots__ = ("bank", "row", "engine", "index", "first", "last", "gen", "word")

    def __init__(self, bank, row, word, engine=None, index=0, first=False, last=False, gen=0):
        self.bank = bank
        self.row = row
        self.word = word
        self.engine = engine
        self.index = index
        self.first = first
        self.last = last
        self.gen = gen

    @property
    def write(self):
        return self.engine is None

    def text(self):
        return "WR" if self.write else "E%d.%d" % (self.engine, self.index)


class LoopBlock:
    """Request, grant and advance for E engines over eight banks.

    revision "A" is the frozen arbiter. Revision "B" gives an engine refused
    in the two previous cycles priority over the rotating pointer, and among
    several such engines at one bank the pointer order decides.
    """

    def __init__(self, engines=8, revision="A", written=0):
        if revision not in ("A", "B"):
            raise ValueError("revision must be A or B")
        self.engines = engines
        self.revision = revision
        self.busy = [False] * engines
        self.word = [0] * engines
        self.first_word = [0] * engines
        self.last_word = [0] * engines
        self.gen = [0] * engines
        self.pointer = [0] * BANKS
        self.refused = [False] * engines
        self.refused_before = [False] * engines
        self.promoted = 0
        self.written = written & COUNT_MASK
        self.cycle = 0

    def bank_of(self, engine):
        return self.word[engine] % BANKS

    def urgent(self, engine):
        return self.revision == "B" and self.refused[engine] and self.refused_before[engine]

    def step(self, dispatch=None, write=None):
        """Advance one cycle.

        dispatch  None or (engine, first word, odd): the offset starts in the next cycle
        write     None or the 20-bit word announced for writing in this cycle

        Returns a dict: banks (eight entries, Access or None), requests and
        grants (per engine booleans), aborts (engines stopped in this cycle by
        an overrun or a stale dispatch) and done (engines whose last word was
        granted).
        """
        engines = range(self.engines)
        requests = list(self.busy)
        banks = [None] * BANKS

        # Write announce
        blocked = None
        if write is not None:
            write &= COUNT_MASK
            blocked = write % BANKS
            banks[blocked] = Access(blocked, (write // BANKS) % ROWS, write)

        # Arbitration per bank
        grants = [False] * self.engines
        for bank in range(BANKS):
            if bank == blocked:
                continue
            order = [(self.pointer[bank] + k) % self.engines for k in engines]
            candidates = [e for e in order if requests[e] and self.bank_of(e) == bank]
            if not candidates:
                continue
            urgent = [e for e in candidates if self.urgent(e)]
            winner = (urgent or candidates)[0]
            self.promoted += winner != candidates[0]
            grants[winner] = True
            self.pointer[bank] = (winner + 1) % self.engines
            word = self.word[winner]
            index = (word - self.first_word[winner]) & COUNT_MASK
            banks[bank] = Access(bank, (word // BANKS) % ROWS, word, winner, index,
                                 index == 0, word == self.last_word[winner], self.gen[winner])

        # Overrun against the word being written
        aborts = []
        if write is not None:
            for e in engines:
                if self.busy[e] and signed_count(write - self.word[e]) >= BUFFER_WORDS:
                    aborts.append(e)

        # Advance
        done = []
        for e in engines:
            if grants[e]:
                if self.word[e] == self.last_word[e]:
                    self.busy[e] = False
                    done.append(e)
                self.word[e] = (self.word[e] + 1) & COUNT_MASK
        for e in aborts:
            self.busy[e] = False

        # Refusal history for revision B
        refused = [requests[e] and not grants[e] for e in engines]
        self.refused_before = self.refused
        self.refused = refused

        # Dispatch wins over a completion or an abort of the same engine. An
        # offset whose first word is gone, or goes at this edge, is aborted at
        # once and never requests.
        if dispatch is not None:
            engine, first, odd = dispatch
            first &= COUNT_MASK
            stale = signed_count(self.written - first - BUFFER_WORDS - (write is None)) >= 0
            if stale:
                aborts.append(engine)
            self.busy[engine] = not stale
            self.word[engine] = first
            self.first_word[engine] = first
            self.last_word[engine] = (first + WORDS_EVEN - 1 + (1 if odd else 0)) & COUNT_MASK
            self.gen[engine] ^= 1

        if write is not None:
            self.written = (write + 1) & COUNT_MASK
        self.cycle += 1
        return {"banks": banks, "requests": requests, "grants": grants, "aborts": aborts, "done": done}


# -----------------------------------------------------------------------------
# Stimulus and trace text
# -----------------------------------------------------------------------------
def stimulus_line(dispatch, write):
    head = "-" if dispatch is None else "D %d %d %d" % (dispatch[0], dispatch[1] & COUNT_MASK, int(dispatch[2]))
    tail = "-" if write is None else "W %d" % (write & COUNT_MASK)
    return head + " " + tail


def parse_stimulus_line(line):
    fields = line.split()
    dispatch = None
    if fields[0] == "D":
        dispatch = (int(fields[1]), int(fields[2]), int(fields[3]))
        fields = fields[4:]
    elif fields[0] == "-":
        fields = fields[1:]
    else:
        raise ValueError("bad stimulus line: %r" % line)
    if fields == ["-"]:
        return dispatch, None
    if len(fields) == 2 and fields[0] == "W":
        return dispatch, int(fields[1])
    raise ValueError("bad stimulus line: %r" % line)


def trace_line(banks):
    return " ".join("--" if access is None else access.text() for access in banks)


def data_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def replay(stimulus, engines=8, revision="A"):
    """Trace lines of a list of stimulus lines."""
    block = LoopBlock(engines, revision)
    lines = []
    for line in stimulus:
        dispatch, write = parse_stimulus_line(line)
        lines.append(trace_line(block.step(dispatch, write)["banks"]))
    return lines


def check_trace(stimulus, trace, engines=8, revision="A"):
    """Compare a trace with the model's and with the bank rules.

    Returns a list of error strings, empty when the trace is right.
    """
    errors = []
    if len(trace) != len(stimulus):
        errors.append("trace has %d lines, stimulus %d" % (len(trace), len(stimulus)))
    expected = replay(stimulus, engines, revision)
    for n, (want, got) in enumerate(zip(expected, trace)):
        if want != got:
            errors.append("cycle %d: expected %s, got %s" % (n, want, got))
            break
    for n, (line, text) in enumerate(zip(stimulus, trace)):
        fields = text.split()
        if len(fields) != BANKS:
            errors.append("cycle %d: %d fields" % (n, len(fields)))
            continue
        readers = [field.split(".")[0] for field in fields if field.startswith("E")]
        if len(readers) != len(set(readers)):
            errors.append("cycle %d: one engine granted two banks" % n)
        _, write = parse_stimulus_line(line)
        if write is not None and fields[write % BANKS] != "WR":
            errors.append("cycle %d: bank %d read while written" % (n, write % BANKS))
        if fields.count("WR") != (write is not None):
            errors.append("cycle %d: write where none was announced" % n)
    return errors


# -----------------------------------------------------------------------------
# Random stimulus
# -----------------------------------------------------------------------------
def random_stimulus(cycles, engines=8, seed=1, write_gap=(32, 32), dispatch_chance=0.5,
                    backlog_chance=0.5, stale_chance=0.0, base_word=4096, in_turn=False, spread=None):
    """Stimulus lines for a loop case, from a simple writer and dispatcher.

    write_gap       (low, high) cycles between write announces
    dispatch_chance chance per cycle that a free engine gets an offset
    backlog_chance  chance that the offset is an older ready one, not the next
    stale_chance    chance that the offset starts at or behind the overwrite edge
    base_word       first word announced, in the first cycle; the buffer is
                    taken as full behind it
    in_turn         hand offsets to engines in turn, as the slice dispatcher does
    spread          older offsets are taken within this many offsets of the next
                    one (None: anywhere in the buffer), to crowd engines onto banks
    """
    rng = random.Random(seed)

    # An engine is handed an offset only when it is free in both revisions, so
    # that one stimulus serves both arbiters
    blocks = [LoopBlock(engines, "A"), LoopBlock(engines, "B")]
    written = base_word - 1
    next_write = base_word
    wait = 1
    next_offset = 2 * (base_word - BUFFER_WORDS) + 2 * 64
    turn = 0
    lines = []
    for cycle in range(cycles):
        write = None
        wait -= 1
        if wait <= 0:
            write = next_write
            next_write += 1
            wait = rng.randint(*write_gap)

        dispatch = None
        free = [e for e in range(engines) if not any(block.busy[e] for block in blocks)]
        if in_turn:
            free = [turn] if turn in free else []
        if cycle and free and rng.random() < dispatch_chance:
            engine = rng.choice(free)
            oldest = 2 * (written - BUFFER_WORDS + 1)
            newest = 2 * (written - WORDS_EVEN) + 1
            if rng.random() < stale_chance:
                offset = 2 * (written - BUFFER_WORDS + 1 - rng.randint(0, 2)) + rng.randint(0, 1)
            elif rng.random() < backlog_chance:
                low, high = oldest + 2 * 16, newest
                if spread is not None:
                    low = max(low, next_offset - spread)
                    high = min(high, next_offset + spread)
                offset = rng.randint(low, high) if low <= high else None
            else:
                offset = max(next_offset, oldest)
                if offset > newest:
                    offset = None
                else:
                    next_offset = offset + 1
            if offset is not None:
                dispatch = (engine, offset // 2, offset % 2)
                turn = (turn + 1) % engines

        for block in blocks:
            block.step(dispatch, write)
        if write is not None:
            written = write
        lines.append(stimulus_line(dispatch, write))
    return lines


def statistics(stimulus, engines=8, revision="A"):
    """Counts of a case: grants, refusals, write-blocked requests, aborts,
    dispatches and grants that went to a promoted engine (revision B)."""
    block = LoopBlock(engines, revision)
    counts = {"grants": 0, "refusals": 0, "blocked": 0, "aborts": 0, "dispatches": 0, "promoted": 0}
    for line in stimulus:
        dispatch, write = parse_stimulus_line(line)
        bank_words = [block.word[e] % BANKS if block.busy[e] else None for e in range(engines)]
        result = block.step(dispatch, write)
        counts["grants"] += sum(result["grants"])
        counts["refusals"] += sum(r and not g for r, g in zip(result["requests"], result["grants"]))
        if write is not None:
            counts["blocked"] += bank_words.count(write % BANKS)
        counts["aborts"] += len(result["aborts"])
        counts["dispatches"] += dispatch is not None
    counts["promoted"] = block.promoted
    return counts
