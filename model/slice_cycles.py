# =============================================================================
# slice_cycles.py : cycle model of the slice at its ports
# =============================================================================
"""Cycle model of one slice, from its pins to its record beats.

SliceCycles.clock() takes the pins sampled at one rising edge and moves every
register of the control path by one cycle: input registers, the front end's
valid pipeline, the sample writer, the dispatcher, the loop block (LoopBlock
of loop.py, revision A or B), the read pipeline, the engines' beat filter and
counters, the normalizer's schedule, the peak tracker and the record output.
Sample values are not carried. The metrics of a completed offset come from
the bit-exact functional model through the `metrics` callback, which the
caller switches at a reset when the stimulus starts over.

outputs() gives peak_valid, peak_last and peak_data as they stand before the
next edge. The latencies are those of the specification's timing section.
"""
from loop import COUNT_MASK, LoopBlock

COUNT_BITS    = 20
OFFSET_MASK   = (1 << (COUNT_BITS + 1)) - 1
RELATIVE_MASK = (1 << 17) - 1
STAT_MAX      = 0xFFFF
LAG_MAX       = 0xFFFF
QUEUE         = 4
DEPTH         = 16
PHASES        = 8

# Front end and normalizer
MIXER_DELAY    = 11
HALFBAND_DELAY = 5
DIVIDE_STEPS   = 17
OUTPUT_STEP    = 2 * 2 + 4 + DIVIDE_STEPS + 1


def signed20(value):
    value &= COUNT_MASK
    return value - (1 << COUNT_BITS) if value >> (COUNT_BITS - 1) else value


class Pins:
    """Slice inputs as the pins hold them at an edge."""

    __slots__ = ("rst_n", "smp_valid", "smp_ctrl", "smp_data", "cfg_we", "cfg_addr", "cfg_wdata",
                 "peak_ready")

    def __init__(self):
        self.rst_n = 0
        self.smp_valid = 0
        self.smp_ctrl = 0
        self.smp_data = 0
        self.cfg_we = 0
        self.cfg_addr = 0
        self.cfg_wdata = 0
        self.peak_ready = 0


class Engine:
    """Beat filter, finish pipeline, counters and result of one engine."""

    __slots__ = ("working", "receiving", "finished", "gen", "slot", "offset", "relative",
                 "in_valid", "in_gen", "in_last", "abort", "stat_request", "stat_grant",
                 "s1_finish", "s1_aborted", "s2_finish", "s2_aborted",
                 "aborted", "lag", "grants", "requests")

    def __init__(self):
        self.working = False
        self.receiving = False
        self.finished = False
        self.gen = 0
        self.slot = 0
        self.offset = 0
        self.relative = 0
        self.in_valid = False
        self.in_gen = 0
        self.in_last = False
        self.abort = False
        self.stat_request = False
        self.stat_grant = False
        self.s1_finish = False
        self.s1_aborted = False
        self.s2_finish = False
        self.s2_aborted = False
        self.aborted = False
        self.lag = 0
        self.grants = 0
        self.requests = 0


class Context:
    """One window context of the peak tracker."""

    __slots__ = ("busy", "last_seen", "pending", "retire", "window", "threshold", "overrun",
                 "searched", "lag", "grants", "requests", "valid", "key")

    def __init__(self):
        self.busy = False
        self.last_seen = False
        self.pending = 0
        self.retire = False
        self.window = 0
        self.threshold = 0
        self.overrun = False
        self.searched = 0
        self.lag = 0
        self.grants = 0
        self.requests = 0
        self.valid = [False] * DEPTH
        self.key = [0] * DEPTH


def metric_key(metric, relative, reference):
    """Queue key of a candidate: the larger key is the better candidate."""
    return (metric << 19) | ((~relative & RELATIVE_MASK) << 2) | (~reference & 3)


class SliceCycles:
    def __init__(self, engines=6, revision="A", metrics=None):
        self.engines = engines
        self.revision = revision
        self.metrics = metrics

        # Registers without reset
        self.rst_n = 0
        self.beat_valid = 0
        self.beat_ctrl = 0
        self.beat_data = 0
        self.write_strobe = 0
        self.write_addr = 0
        self.write_data = 0
        self.peak_ready_q = 0
        self.reset()

    # -------------------------------------------------------------------------
    # Reset values
    # -------------------------------------------------------------------------
    def reset(self):
        engines = self.engines

        # Configuration and stream decode
        self.raster = 0
        self.enable = 0
        self.threshold = 0
        self.have_i = False
        self.sample_valid = False
        self.input_odd = False
        self.boundary = 0
        self.mark_valid = False
        self.mark_end = False
        self.mark_window = 0
        self.mark_mask = 0

        # Front end and writer
        self.mixer = [False] * MIXER_DELAY
        self.halfband_odd = False
        self.halfband = [False] * (HALFBAND_DELAY + 1)
        self.second = False
        self.write_valid = False
        self.written = 0

        # Dispatcher
        self.queue_id = [0] * QUEUE
        self.queue_mask = [0] * QUEUE
        self.queue_first = [0] * QUEUE
        self.queue_end = [0] * QUEUE
        self.queue_ended = [False] * QUEUE
        self.queue_threshold = [0] * QUEUE
        self.head = 0
        self.tail = 0
        self.count = 0
        self.active = False
        self.slot = 0
        self.offset = 0
        self.relative = 0
        self.pointer = 0
        self.dispatch_valid = False
        self.dispatch_engine = 0
        self.dispatch_position = 0
        self.dispatch_gen = 0
        self.dispatch_slot = 0
        self.dispatch_relative = 0
        self.window_open = False
        self.window_open_slot = 0
        self.window_open_id = 0
        self.window_open_threshold = 0
        self.window_last = False
        self.window_last_slot = 0

        # Loop block and read pipeline: bank pins, read registers, engine
        # input registers, each a list of (engine, gen, last)
        self.loop = LoopBlock(engines, self.revision)
        self.read_stages = [[], [], [], []]

        # Engines
        self.engine = [Engine() for _ in range(engines)]

        # Normalizer
        self.norm_busy = False
        self.norm_release = False
        self.norm_step = 0
        self.norm_pointer = 0
        self.norm_current = 0

        # Peak tracker
        self.result_full = False
        self.result_step = 0
        self.result_slot = 0
        self.result_relative = 0
        self.result_aborted = False
        self.result_metric = (0, 0, 0)
        self.result_lag = 0
        self.result_grants = 0
        self.result_requests = 0
        self.passing = False
        self.pass_count = 0
        self.pass_slot = 0
        self.carry_valid = False
        self.carry_key = 0
        self.send_active = False
        self.send_slot = 0
        self.older = 0
        self.context = [Context(), Context()]

        # Record output
        self.beat_full = False
        self.shown = False
        self.index = 0
        self.peak_last = False
        self.peak_data = 0

    # -------------------------------------------------------------------------
    # Outputs before the next edge
    # -------------------------------------------------------------------------
    def outputs(self):
        taken = self.shown and self.peak_ready_q
        return self.beat_full and not taken, self.peak_last, self.peak_data

    # -------------------------------------------------------------------------
    # One rising edge
    # -------------------------------------------------------------------------
    def clock(self, pins):
        if not self.rst_n:
            self.reset()
        else:
            self.step()

        # Pin registers, the reset register among them
        self.rst_n = pins.rst_n
        self.beat_valid = pins.smp_valid
        self.beat_ctrl = pins.smp_ctrl
        self.beat_data = pins.smp_data
        self.write_strobe = pins.cfg_we
        self.write_addr = pins.cfg_addr
        self.write_data = pins.cfg_wdata
        self.peak_ready_q = pins.peak_ready

    def step(self):
        engines = self.engines
        engine = self.engine
        contexts = self.context
        loop = self.loop

        # ---------------------------------------------------------------------
        # Values before the edge
        # ---------------------------------------------------------------------
        # Stream decode
        sample_beat = self.beat_valid and not self.beat_ctrl
        mark_taken = (self.beat_valid and self.beat_ctrl and (self.enable or (self.beat_data >> 14) & 1)
                      and ((self.beat_data >> 15) & 1) == self.raster)

        # Dispatcher
        newest = (self.tail - 1) % QUEUE
        pending_window = self.count != 0 and not self.queue_ended[newest]
        close_newest = self.mark_valid and pending_window
        push = self.mark_valid and not self.mark_end and self.count != QUEUE
        head = self.head
        past_end = (self.offset - self.queue_end[head]) & OFFSET_MASK
        finished = self.active and self.queue_ended[head] and not (past_end >> COUNT_BITS)
        words_ahead = (self.written - (self.offset >> 1) - 256 - (self.offset & 1)) & COUNT_MASK
        offset_ready = self.active and not finished and not (words_ahead >> (COUNT_BITS - 1))
        slot_free = (not contexts[0].busy, not contexts[1].busy)
        window_open = self.count != 0 and not self.active and (slot_free[0] or slot_free[1])
        skip = False
        if engines < PHASES:
            skip = offset_ready and not ((self.queue_mask[head] >> (self.relative & 7)) & 1)
        engine_free = not engine[self.pointer].working and not loop.busy[self.pointer]
        issue = offset_ready and not skip and engine_free
        pointer_gen = loop.gen[self.pointer]

        # Normalizer
        found = False
        pick = 0
        for k in range(engines):
            index = (self.norm_pointer + k) % engines
            if engine[index].finished:
                found = True
                pick = index
                break
        norm_current = self.norm_current
        current = engine[norm_current]
        release_engine = self.norm_release
        out_valid = self.norm_busy and self.norm_step == OUTPUT_STEP and not release_engine
        result_take = out_valid and not self.result_full

        # Tracker result register and insertion pass
        result_slot = self.result_slot
        result_aborted = self.result_aborted
        step_metric = self.result_metric[min(self.result_step, 2)]
        step_key = metric_key(step_metric, self.result_relative, self.result_step)
        context = contexts[result_slot]
        step_candidate = (not result_aborted and step_metric >= context.threshold
                          and (not context.valid[DEPTH - 1] or step_key > context.key[DEPTH - 1]))
        pass_start = self.result_full and not self.passing and step_candidate
        pass_end = self.passing and self.pass_count == DEPTH - 1
        step_done = pass_end if self.passing else not step_candidate
        result_done = self.result_full and (result_aborted or (self.result_step == 2 and step_done))

        pass_context = contexts[self.pass_slot]
        pass_head_valid = pass_context.valid[0]
        pass_head_key = pass_context.key[0]
        carry_wins = self.carry_valid and (not pass_head_valid or self.carry_key > pass_head_key)
        fill_valid = carry_wins or pass_head_valid
        fill_key = self.carry_key if carry_wins else pass_head_key

        # Sender and record output
        send_context = contexts[self.send_slot]
        send_head_valid = send_context.valid[0]
        summary = not send_head_valid
        taken = self.shown and self.peak_ready_q
        peak_valid = self.beat_full and not taken
        load = self.send_active and (not self.beat_full or taken)
        final_beat = self.index == (6 if summary else 2)
        record_take = load and final_beat
        pop = (record_take and self.send_slot == 0 and send_head_valid,
               record_take and self.send_slot == 1 and send_head_valid)
        release = (record_take and self.send_slot == 0 and not send_head_valid,
                   record_take and self.send_slot == 1 and not send_head_valid)
        closed = [c.busy and c.last_seen and c.pending == 0 for c in contexts]
        sendable = [closed[0] and not (contexts[1].busy and self.older == 1),
                    closed[1] and not (contexts[0].busy and self.older == 0)]

        # ---------------------------------------------------------------------
        # Record output
        # ---------------------------------------------------------------------
        if load:
            self.peak_data = self.record_beat(send_context, summary)
            self.peak_last = final_beat
            self.beat_full = True
            self.index = 0 if final_beat else self.index + 1
        elif taken:
            self.beat_full = False
        self.shown = peak_valid

        # ---------------------------------------------------------------------
        # Peak tracker
        # ---------------------------------------------------------------------
        # Windows leave in start order: a closed window waits while the other
        # context is busy and holds the older window
        if self.window_open:
            other = 1 - self.window_open_slot
            self.older = other if (not slot_free[other] and not release[other]) else self.window_open_slot
        if not self.send_active and (sendable[0] or sendable[1]):
            self.send_active = True
            self.send_slot = 0 if sendable[0] else 1
        elif release[0] or release[1]:
            self.send_active = False

        for c, ctx in enumerate(contexts):
            open_c = self.window_open and self.window_open_slot == c
            issue_c = self.dispatch_valid and self.dispatch_slot == c
            last_c = self.window_last and self.window_last_slot == c
            complete = result_done and result_slot == c
            turn = pop[c] or (self.passing and self.pass_slot == c)

            retire = ctx.retire
            ctx.retire = complete
            if open_c:
                ctx.busy = True
                ctx.last_seen = last_c
                ctx.pending = int(issue_c)
                ctx.window = self.window_open_id
                ctx.threshold = self.window_open_threshold
                ctx.overrun = False
                ctx.searched = 0
                ctx.lag = 0
                ctx.grants = 0
                ctx.requests = 0
            else:
                if release[c]:
                    ctx.busy = False
                if last_c:
                    ctx.last_seen = True
                ctx.pending = (ctx.pending + int(issue_c) - int(retire)) & 0xFF
                if complete:
                    ctx.overrun = ctx.overrun or result_aborted
                    ctx.searched = (ctx.searched + (not result_aborted)) & RELATIVE_MASK
                    if not result_aborted and self.result_lag > ctx.lag:
                        ctx.lag = self.result_lag
                    ctx.grants = (ctx.grants + self.result_grants) & 0xFFFFFFFF
                    ctx.requests = (ctx.requests + self.result_requests) & 0xFFFFFFFF

            if turn:
                ctx.valid = ctx.valid[1:] + [fill_valid and not pop[c]]
                ctx.key = ctx.key[1:] + [fill_key]

        if not self.passing:
            self.pass_slot = result_slot
            self.carry_valid = True
            self.carry_key = step_key
        elif carry_wins:
            self.carry_valid = pass_head_valid
            self.carry_key = pass_head_key
        if pass_end:
            self.pass_count = 0
        elif self.passing:
            self.pass_count += 1
        if pass_start:
            self.passing = True
        elif pass_end:
            self.passing = False

        if result_done:
            self.result_step = 0
        elif self.result_full and step_done:
            self.result_step += 1
        if result_take:
            self.result_full = True
            self.result_slot = current.slot
            self.result_relative = current.relative
            self.result_aborted = current.aborted
            self.result_metric = (0, 0, 0) if current.aborted else tuple(self.metrics(current.offset))
            self.result_lag = current.lag
            self.result_grants = current.grants
            self.result_requests = current.requests
        elif result_done:
            self.result_full = False

        # ---------------------------------------------------------------------
        # Normalizer
        # ---------------------------------------------------------------------
        self.norm_release = result_take
        if not self.norm_busy:
            if found:
                self.norm_busy = True
                self.norm_step = 0
                self.norm_pointer = 0 if pick == engines - 1 else pick + 1
            self.norm_current = pick
        elif release_engine:
            self.norm_busy = False
        elif self.norm_step == 0 and current.aborted:
            self.norm_step = OUTPUT_STEP
        elif self.norm_step != OUTPUT_STEP:
            self.norm_step += 1

        # ---------------------------------------------------------------------
        # Engines
        # ---------------------------------------------------------------------
        arriving = [None] * engines
        for e, gen, last in self.read_stages[3]:
            arriving[e] = (gen, last)
        start_engine = self.dispatch_engine if self.dispatch_valid else None
        written = self.written
        for e, unit in enumerate(engine):
            start = start_engine == e
            result_ready = release_engine and norm_current == e
            accept = unit.in_valid and unit.receiving and unit.in_gen == unit.gen
            abort_event = unit.abort and unit.receiving
            ending = (accept and unit.in_last) or abort_event

            if unit.s2_finish:
                unit.aborted = unit.s2_aborted
                unit.lag = self.lag_of(unit.offset, written)
            if unit.s2_finish:
                unit.finished = True
            elif result_ready:
                unit.finished = False
            unit.s2_finish = unit.s1_finish
            unit.s2_aborted = unit.s1_aborted
            unit.s1_finish = ending
            unit.s1_aborted = abort_event

            if start:
                unit.working = True
                unit.receiving = True
                unit.gen = self.dispatch_gen
                unit.slot = self.dispatch_slot
                unit.offset = self.dispatch_position & COUNT_MASK
                unit.relative = self.dispatch_relative
                unit.grants = 0
                unit.requests = 0
            else:
                if result_ready:
                    unit.working = False
                if ending:
                    unit.receiving = False
                if unit.stat_grant and unit.grants != STAT_MAX:
                    unit.grants += 1
                if unit.stat_request and unit.requests != STAT_MAX:
                    unit.requests += 1

            arrival = arriving[e]
            unit.in_valid = arrival is not None
            if arrival is not None:
                unit.in_gen, unit.in_last = arrival

        # ---------------------------------------------------------------------
        # Loop block and read pipeline
        # ---------------------------------------------------------------------
        dispatch = None
        if self.dispatch_valid:
            dispatch = (self.dispatch_engine, self.dispatch_position >> 1, self.dispatch_position & 1)
        write = self.written if self.write_valid else None
        result = loop.step(dispatch, write)
        aborts = result["aborts"]
        for e, unit in enumerate(engine):
            unit.abort = e in aborts
            unit.stat_request = result["requests"][e]
            unit.stat_grant = result["grants"][e]
        reads = [(a.engine, a.gen, a.last) for a in result["banks"] if a is not None and not a.write]
        self.read_stages = [reads] + self.read_stages[:3]

        # ---------------------------------------------------------------------
        # Dispatcher
        # ---------------------------------------------------------------------
        offset = self.offset
        relative = self.relative
        slot = self.slot
        if window_open:
            self.window_open_slot = 0 if slot_free[0] else 1
            self.window_open_id = self.queue_id[head]
            self.window_open_threshold = self.queue_threshold[head]
            self.active = True
            self.slot = self.window_open_slot
            self.offset = self.queue_first[head]
            self.relative = 0
        elif issue or skip:
            self.offset = (self.offset + 1) & OFFSET_MASK
            self.relative = (self.relative + 1) & RELATIVE_MASK
        if finished:
            self.active = False
            self.window_last_slot = slot
        self.window_open = window_open
        self.window_last = finished

        self.dispatch_valid = issue
        if issue:
            self.dispatch_engine = self.pointer
            self.dispatch_position = offset
            self.dispatch_gen = 1 - pointer_gen
            self.dispatch_slot = slot
            self.dispatch_relative = relative
            self.pointer = 0 if self.pointer == engines - 1 else self.pointer + 1

        tail = self.tail
        if close_newest:
            self.queue_ended[newest] = True
            self.queue_end[newest] = self.boundary
        if push:
            self.queue_ended[tail] = False
            self.queue_id[tail] = self.mark_window
            self.queue_mask[tail] = self.mark_mask
            self.queue_first[tail] = self.boundary
            self.queue_threshold[tail] = self.threshold
            self.tail = (tail + 1) % QUEUE
        if finished:
            self.head = (head + 1) % QUEUE
        self.count += int(push) - int(finished)

        # ---------------------------------------------------------------------
        # Sample writer and front end
        # ---------------------------------------------------------------------
        decimated_valid = self.halfband[-1]
        if self.write_valid:
            self.written = (self.written + 1) & COUNT_MASK
        self.write_valid = decimated_valid and self.second
        if decimated_valid:
            self.second = not self.second

        mixed_valid = self.mixer[-1]
        self.halfband = [mixed_valid and self.halfband_odd] + self.halfband[:-1]
        if mixed_valid:
            self.halfband_odd = not self.halfband_odd
        self.mixer = [self.sample_valid] + self.mixer[:-1]

        # ---------------------------------------------------------------------
        # Input registers
        # ---------------------------------------------------------------------
        # The NCO increment changes sample values only, which are not carried
        if self.write_strobe and self.write_addr == 2:
            self.raster = self.write_data & 1
            self.enable = (self.write_data >> 1) & 1
        elif self.write_strobe and self.write_addr == 3:
            self.threshold = self.write_data
        if self.sample_valid:
            if not self.input_odd:
                self.boundary = (self.boundary + 1) & OFFSET_MASK
            self.input_odd = not self.input_odd
        self.sample_valid = sample_beat and self.have_i
        if sample_beat:
            self.have_i = not self.have_i
        self.mark_valid = mark_taken
        if mark_taken:
            self.mark_end = bool((self.beat_data >> 14) & 1)
            self.mark_window = (self.beat_data >> 10) & 15
            self.mark_mask = self.beat_data & 0xFF

    def idle(self):
        """No window, offset, result or record left anywhere."""
        return (self.count == 0 and not self.active and not self.dispatch_valid and not any(self.loop.busy)
                and not any(unit.working for unit in self.engine) and not self.norm_busy
                and not self.result_full and not any(c.busy for c in self.context)
                and not self.send_active and not self.beat_full)

    def lag_of(self, offset, written):
        difference = signed20(((written << 1) & COUNT_MASK) - ((offset + 512) & COUNT_MASK))
        if difference < 0:
            return 0
        if difference >> 16:
            return LAG_MAX
        return difference

    def record_beat(self, context, summary):
        index = self.index
        if summary:
            searched = context.searched
            fields = [(2 << 14) | (context.window << 10) | (int(context.overrun) << 9) | (searched >> 16),
                      searched & 0xFFFF, context.lag,
                      context.grants >> 16, context.grants & 0xFFFF,
                      context.requests >> 16, context.requests & 0xFFFF]
            return fields[index]
        key = context.key[0]
        relative = ~(key >> 2) & RELATIVE_MASK
        if index == 0:
            return (1 << 14) | (context.window << 10) | ((~key & 3) << 8) | (relative >> 16)
        if index == 1:
            return relative & 0xFFFF
        return key >> 19
