#!/usr/bin/env python3
"""Cycle model of the Sydney-CNR level scheduler, windows and memories."""

import argparse
import collections
import sys

LUMA_WORDS = 512
LUMA_PIXELS_PER_WORD = 25
CHROMA_PAIRS_PER_WORD = 12
COARSE_ROW_WORDS = 256
IDLE_FLUSH_CYCLES = 64
# Filter and upsampler latencies of cnr_pkg, the filter's as a constant plus
# the slot
FILTER_LATENCY_BASE = 20
UPSAMPLER_LATENCY = 20
# A level-0 job goes only while fewer contexts than the limit wait for their
# R0 jobs. As in cnr_coarse_store, there are contexts for a job every slot
# over the filter latency and this many cycles more.
CONTEXT_CYCLES = 5
# Cycles from a job's slot to the filter, in which the scheduler registers
# its decision
JOB_TO_FILTER = 1
INFINITE = 1 << 60


def ceil_div(a, b):
    return -(-a // b)


class Frame:
    def __init__(self, index, width, height, parity, base):
        self.index = index
        self.width = width
        self.height = height
        self.parity = parity
        self.base = base
        self.columns = [width // 2, width // 4, width // 8]
        self.rows = [height // 2, height // 4, height // 8]
        self.words_per_pair = ceil_div(2 * width, LUMA_PIXELS_PER_WORD)
        self.chroma_words_per_row = ceil_div(width // 2, CHROMA_PAIRS_PER_WORD)

    def pixel(self, y, x):
        return self.base + y * self.width + x

    def luma_capacity(self):
        # Luma delay capacity in pixels of this width, one word short for staging
        return (LUMA_WORDS - 1) * 2 * self.width // self.words_per_pair


class Pass:
    """One row pass of a window: insert a row into the column words and
    issue the jobs of the centre row two rows above."""

    def __init__(self, level, insert, job, frames):
        self.level = level
        self.insert = insert
        self.job = job
        self.insert_width = frames[insert[0]].columns[level] if insert else 0
        self.job_width = frames[job[0]].columns[level] if job else 0
        self.steps = max(self.insert_width, self.job_width)
        self.step = 0

    def job_at(self, step):
        # Centre column c is issued two steps after column c is read
        if self.job is None:
            return None
        centre = step - 2
        if 0 <= centre < self.job_width and step < self.steps:
            return (self.level, self.job[0], self.job[1], centre)
        return None

    def tail_jobs(self):
        if self.job is None:
            return []
        first = max(0, self.steps - 2)
        return [(self.level, self.job[0], self.job[1], c) for c in range(first, self.job_width)]


class Stream:
    """A window stream: a queue of passes, stepped one column at a time."""

    def __init__(self, name):
        self.name = name
        self.queue = collections.deque()
        self.pending_tails = []
        self.records = {}
        self.tokens = 0


class Model:
    def __init__(self, frames_spec, lanes, filter_latency, upsampler_latency,
                 coarse_word_bits, context_limit=None):
        self.slot = ceil_div(25, lanes)
        self.context_limit = context_limit or ceil_div(filter_latency + CONTEXT_CYCLES, self.slot)
        self.lanes = lanes
        self.filter_latency = filter_latency
        self.upsampler_latency = upsampler_latency
        self.coarse_word_bits = coarse_word_bits
        self.frames = []
        base = 0
        for index, (width, height) in enumerate(frames_spec):
            self.frames.append(Frame(index, width, height, index & 1, base))
            base += width * height
        self.total_pixels = base
        self.build_layouts()
        self.reset_state()

    # Layouts of the luma delay and the chroma buffer

    def build_layouts(self):
        self.luma_pair_base = []
        word = 0
        for frame in self.frames:
            bases = []
            for _ in range(frame.height // 2):
                bases.append(word)
                word += frame.words_per_pair
            self.luma_pair_base.append(bases)
        self.luma_word_count = word

    def luma_word(self, f, y, x):
        frame = self.frames[f]
        offset = (y & 1) * frame.width + x
        return self.luma_pair_base[f][y >> 1] + offset // LUMA_PIXELS_PER_WORD

    def raw_word(self, f, a, c):
        return self.raw_slot[(f, a)] + c // CHROMA_PAIRS_PER_WORD

    def r0_word(self, f, r, c):
        return self.r0_slot[(f, r)] + c // CHROMA_PAIRS_PER_WORD

    def reset_state(self):
        self.cycle = 0
        self.input_frame = 0
        self.input_y = 0
        self.input_x = 0
        self.input_count = 0
        self.last_accept = 0
        self.hold_history = collections.deque([False] * 3, maxlen=3)

        # Pixels taken at the port, three cycles on their way to cnr_delay's
        # frame-end register (port, counted and pixel registers)
        self.port_pipeline = collections.deque([None] * 4, maxlen=4)
        self.frames_started = 0
        self.frame_end_near = False
        self.stall_cycles = collections.Counter()
        self.errors = collections.Counter()
        self.late = collections.Counter()

        self.luma_written = [None] * self.luma_word_count
        self.luma_opened = 0
        self.luma_freed = 0
        self.luma_peak = 0
        self.luma_peak_lag = 0

        # Chroma buffer: one FIFO of row slots, raw U,V first and R0 in place
        self.raw_slot = {}
        self.r0_slot = {}
        self.raw_written = {}
        self.r0_written = {}
        self.chroma_head = 0
        self.chroma_opened = 0
        self.chroma_free = 0
        self.chroma_peak = 0
        self.chroma_skips = collections.deque()

        self.coarse_port_busy = set()
        self.area_busy = [None] * 64
        self.l1_quad_time = {}
        self.l2_quad_time = {}

        self.coarse = Stream("coarse")
        self.level0 = Stream("level0")

        self.next_slot = 0
        self.filter_jobs = 0
        self.filter_results = collections.deque()
        self.upsampler_results = collections.deque()
        self.r0_pending = collections.deque()
        self.contexts = 0

        self.f1_done = {}
        self.f2_done = {}
        self.f2_done_time = {}
        self.r1_done = {}
        self.r1_time = {}
        self.r1_frame = 0
        self.r1_row = 0
        self.r1_col = 0
        self.r1_next = 0

        self.l1_live = {}
        self.l2_live = {}
        self.coarse_rows_peak_l1 = 0
        self.coarse_rows_peak_l2 = 0

        self.output_frame = 0
        self.output_y = 0
        self.output_x = 0
        self.output_count = 0
        self.output_done_cycle = None
        self.input_done_cycle = None
        self.first_input = None
        self.last_input = None

    # Input side

    def source_pixel(self):
        if self.input_frame >= len(self.frames):
            return None
        return (self.input_frame, self.input_y, self.input_x)

    def advance_input(self):
        frame = self.frames[self.input_frame]
        self.input_x += 1
        if self.input_x == frame.width:
            self.input_x = 0
            self.input_y += 1
            if self.input_y == frame.height:
                self.input_y = 0
                self.input_frame += 1

    def accept_pixel(self, f, y, x):
        t = self.cycle
        frame = self.frames[f]
        self.input_count += 1
        self.last_accept = t
        if self.first_input is None:
            self.first_input = t
        self.last_input = t

        # Table copy of the frame two before
        if y == 0 and x == 0 and f >= 2 and self.output_frame <= f - 2:
            self.errors["frame started on a table copy in use"] += 1

        # Luma delay staging, pair aligned
        offset = (y & 1) * frame.width + x
        word = self.luma_word(f, y, x)
        if offset % LUMA_PIXELS_PER_WORD == 0:
            self.luma_opened = word + 1
        if offset % LUMA_PIXELS_PER_WORD == LUMA_PIXELS_PER_WORD - 1 or offset == 2 * frame.width - 1:
            self.luma_written[word] = t + 1

        if (y & 1) or (x & 1):
            return
        a = y >> 1
        c = x >> 1

        # Level-0 pass and raw row slot
        if c == 0:
            self.create_level0_pass(f, a)
        word = self.raw_word(f, a, c)
        if c % CHROMA_PAIRS_PER_WORD == 0:
            self.chroma_opened = word + 1
        if c % CHROMA_PAIRS_PER_WORD == CHROMA_PAIRS_PER_WORD - 1 or c == frame.columns[0] - 1:
            self.raw_written[word] = t + 1

        # Decimator
        if (a & 1) == 0:
            if (c & 3) == 3:
                q = c >> 2
                if self.area_busy[q] is not None:
                    self.errors["pair sum overwrote a waiting quad"] += 1
                self.coarse_port_busy.add(t + 1)
        else:
            m = a >> 1
            if c == 0:
                self.create_coarse_passes(f, m)
            if (c & 3) == 3:
                self.coarse_port_busy.add(t + 1)
                j = c >> 1
                last = j == frame.columns[1] - 1
                if (j & 3) == 3 or last:
                    q = j >> 2
                    self.l1_quad_time[(f, m, q)] = t + 4
                    self.area_busy[q] = ("l1", f, m)
                    self.coarse_port_busy.add(t + 3)

    def create_level0_pass(self, f, a):
        stream = self.level0
        frame = self.frames[f]
        job = (f, a - 2) if a >= 2 else None
        if a < 2 and a in stream.records:
            job = stream.records.pop(a)
        self.raw_slot[(f, a)] = self.chroma_head
        if job is not None:
            self.r0_slot[job] = self.chroma_head
        words = frame.chroma_words_per_row
        if a < 2 and f > 0:
            # The first two rows also hold the previous frame's bottom R0 rows
            words = max(words, self.frames[f - 1].chroma_words_per_row)
        self.chroma_head += words
        stream.queue.append(Pass(0, (f, a), job, self.frames))
        if a == frame.rows[0] - 1:
            stream.records[0] = (f, frame.rows[0] - 2)
            stream.records[1] = (f, frame.rows[0] - 1)

    def create_coarse_passes(self, f, m):
        stream = self.coarse
        frame = self.frames[f]
        job = (f, m - 2) if m >= 2 else None
        if m < 2 and ("l1", m) in stream.records:
            job = stream.records.pop(("l1", m))
        stream.queue.append(Pass(1, (f, m), job, self.frames))
        if m & 1:
            k = m >> 1
            job = (f, k - 2) if k >= 2 else None
            if k < 2 and ("l2", k) in stream.records:
                job = stream.records.pop(("l2", k))
            stream.queue.append(Pass(2, (f, k), job, self.frames))
        if m == frame.rows[1] - 1:
            stream.records[("l1", 0)] = (f, frame.rows[1] - 2)
            stream.records[("l1", 1)] = (f, frame.rows[1] - 1)
            stream.records[("l2", 0)] = (f, frame.rows[2] - 2)
            stream.records[("l2", 1)] = (f, frame.rows[2] - 1)

    def dispatch_records(self, stream):
        # Idle input: the bottom rows of the last frame go alone
        for key in sorted(stream.records, key=str):
            f, row = stream.records[key]
            level = 0 if stream is self.level0 else (1 if key[0] == "l1" else 2)
            if level == 0:
                self.r0_slot[(f, row)] = self.chroma_head
                self.chroma_head += self.frames[f].chroma_words_per_row
            stream.queue.append(Pass(level, None, (f, row), self.frames))
        stream.records.clear()

    # Stream steps
    #
    # Every step shifts one column into the stream's window registers. The
    # last two jobs of a pass (its tail) shift a dummy column each, without
    # a memory access.

    def stream_step(self, stream):
        p = stream.queue[0] if stream.queue else None
        if stream.pending_tails:
            job = stream.pending_tails[0]
            return (job, None, 0, self.job_ready(job), self.step_deadline(stream, None, job))
        if p is None:
            return None
        job = p.job_at(p.step)
        accesses, ready = self.column_step(stream, p)
        if job is not None:
            ready = ready and self.job_ready(job)
        return (job, p, accesses, ready, self.step_deadline(stream, p, job))

    def column_step(self, stream, p):
        t = self.cycle
        s = p.step
        ready = True
        accesses = 2
        if p.insert and s < p.insert_width:
            f, row = p.insert
            if p.level == 0:
                when = self.raw_written.get(self.raw_word(f, row, s))
                if when is None or when + 4 > t:
                    ready = False
                when = self.luma_written[self.luma_word(f, 2 * row, 2 * s)]
                if when is None or when + 4 > t:
                    ready = False
            else:
                if p.level == 1:
                    when = self.l1_quad_time.get((f, row, s >> 2))
                else:
                    when = self.l2_quad_time.get((f, row, s >> 2))
                if when is None or when > t:
                    ready = False
                if (s & 3) == 0:
                    accesses += 1
                if p.level == 1 and (row & 1) and ((s & 7) == 7 or s == p.insert_width - 1):
                    accesses += 1
        return accesses, ready and stream.tokens >= accesses

    def insert_deadline(self, p):
        f, row = p.insert
        frame = self.frames[f]
        q = min(p.step, p.insert_width - 1) >> 2
        if p.level == 1:
            return frame.pixel(4 * row + 4, 8 * q + 6) - 96
        return frame.pixel(8 * row + 8, 8 * q + 6) - 96

    def step_deadline(self, stream, p, job):
        if stream is self.level0:
            if job is None:
                return INFINITE
            f, row, c = job[1:]
            frame = self.frames[f]
            return frame.pixel(2 * row, 2 * c) + frame.luma_capacity() - 160
        for q in stream.queue:
            if q.insert:
                return self.insert_deadline(q)
        return INFINITE

    def job_ready(self, job):
        level, f, r, c = job
        if level == 2:
            # A level-2 job waits for the luma word of its anchor
            when = self.luma_written[self.luma_word(f, 8 * r + 6, 8 * c)]
            return when is not None and when + 1 <= self.cycle
        if level != 0:
            return True
        # A level-0 job keeps its context from its slot to its R0 job
        if self.contexts >= self.context_limit:
            return False
        frame = self.frames[f]
        m = r >> 1
        j = min((c + 1) >> 1, frame.columns[1] - 1)
        if self.r1_done.get((f, m), -1) < j:
            return False
        if self.r1_time.get((f, m, j), INFINITE) + 2 > self.cycle:
            return False
        return True

    def fire(self, stream, step):
        job, p, accesses, _, _ = step
        stream.tokens -= accesses
        if stream.pending_tails:
            stream.pending_tails.pop(0)
        if job is not None:
            self.issue_filter(job)
        if p is None:
            return
        t = self.cycle
        s = p.step
        if p.insert and s < p.insert_width:
            f, row = p.insert
            frame = self.frames[f]
            if p.level == 0:
                word = self.luma_word(f, 2 * row, 2 * s)
                if word < self.luma_freed:
                    self.errors["level-0 guide luma missing"] += 1
            else:
                q = s >> 2
                tag = ("l1" if p.level == 1 else "l2", f, row)
                if (s & 3) == 0 and self.area_busy[q] == tag:
                    self.area_busy[q] = None
                if p.level == 1 and (row & 1) and ((s & 7) == 7 or s == p.insert_width - 1):
                    q2 = s >> 3
                    self.l2_quad_time[(f, row >> 1, q2)] = t + 3
                    self.area_busy[q2] = ("l2", f, row >> 1)
        p.step += 1
        if p.step == p.steps:
            stream.queue.popleft()
            stream.pending_tails = p.tail_jobs()
            if p.level == 0 and p.insert and p.job is None:
                # A row that carries no R0 is skipped once all before it is read
                f, a = p.insert
                base = self.raw_slot[p.insert]
                words = self.frames[f].chroma_words_per_row
                if a < 2 and f > 0:
                    words = max(words, self.frames[f - 1].chroma_words_per_row)
                self.chroma_skips.append((base, base + words))

    def issue_filter(self, job):
        t = self.cycle
        level, f, row, c = job
        frame = self.frames[f]
        self.next_slot = t + self.slot
        self.filter_jobs += 1
        if level == 0:
            self.contexts += 1
            if self.frames[f].pixel(2 * row, 2 * c) + frame.luma_capacity() < self.input_count:
                self.late["level 0"] += 1
        if level == 2:
            word = self.luma_word(f, 8 * row + 6, 8 * c)
            if word < self.luma_freed:
                self.errors["level-2 anchor missing"] += 1
        self.filter_results.append((t + JOB_TO_FILTER + self.filter_latency, level, job))

    # Results, upsampler and coarse rows

    def filter_result(self, level, job):
        t = self.cycle
        _, f, row, c = job
        if level == 1:
            self.f1_done[(f, row)] = c
            self.l1_live.setdefault((f, row), t)
        elif level == 2:
            self.f2_done[(f, row)] = c
            self.f2_done_time[(f, row, c)] = t + 1
            self.l2_live.setdefault((f, row), t)
        else:
            self.r0_pending.append((t + 3, (f, row, c)))

    def upsampler_step(self):
        t = self.cycle
        if self.r0_pending and self.r0_pending[0][0] <= t:
            _, job = self.r0_pending.popleft()
            self.contexts -= 1
            self.upsampler_results.append((t + self.upsampler_latency, 0, job))
            f, r, c = job
            frame = self.frames[f]
            if c == frame.columns[0] - 1:
                # A level-1 row is last read by level-0 row 2m+3
                if (r & 1) and r >= 3:
                    self.l1_live.pop((f, (r - 3) >> 1), None)
                if r == frame.rows[0] - 1:
                    for m in range(frame.rows[1]):
                        self.l1_live.pop((f, m), None)
            return
        if t < self.r1_next or self.r1_frame >= len(self.frames):
            return
        f, m, j = self.r1_frame, self.r1_row, self.r1_col
        frame = self.frames[f]
        if self.f1_done.get((f, m), -1) < j:
            return
        k = m >> 1
        i = min((j + 1) >> 1, frame.columns[2] - 1)
        if self.f2_done.get((f, k), -1) < i or self.f2_done_time.get((f, k, i), INFINITE) > t:
            return
        word = self.luma_word(f, 4 * m + 2, 4 * j)
        if self.luma_written[word] is None or self.luma_written[word] > t:
            return
        if word < self.luma_freed:
            self.errors["level-1 anchor missing"] += 1
        self.r1_next = t + 2
        self.upsampler_results.append((t + self.upsampler_latency, 1, (f, m, j)))
        self.r1_col += 1
        if self.r1_col == frame.columns[1]:
            self.r1_col = 0
            # A level-2 row is last read by level-1 row 2k+3
            if (m & 1) and m >= 3:
                self.l2_live.pop((f, (m - 3) >> 1), None)
            self.r1_row += 1
            if self.r1_row == frame.rows[1]:
                for k2 in range(frame.rows[2]):
                    self.l2_live.pop((f, k2), None)
                self.r1_row = 0
                self.r1_frame += 1

    def upsampler_result(self, level, job):
        t = self.cycle
        f, row, c = job
        frame = self.frames[f]
        if level == 1:
            self.r1_done[(f, row)] = c
            self.r1_time[(f, row, c)] = t + 1
        else:
            word = self.r0_word(f, row, c)
            if word - self.chroma_free >= 256:
                self.errors["R0 written over unread chroma"] += 1
            self.chroma_peak = max(self.chroma_peak, word + 1 - self.chroma_free)
            if c % CHROMA_PAIRS_PER_WORD == CHROMA_PAIRS_PER_WORD - 1 or c == frame.columns[0] - 1:
                self.r0_written[word] = t + 1

    def coarse_rows_occupancy(self):
        # F1 and R1 share a level-1 word (20 bits a sample), F2 keeps its anchor (30 bits)
        per_l1 = self.coarse_word_bits // 20
        per_l2 = self.coarse_word_bits // 30
        l1_words = 0
        for (f, _) in self.l1_live:
            l1_words += ceil_div(self.frames[f].columns[1], per_l1)
        l2_words = 0
        for (f, _) in self.l2_live:
            l2_words += ceil_div(self.frames[f].columns[2], per_l2)
        return l1_words, l2_words

    # Output

    def output_step(self):
        t = self.cycle
        if self.output_frame >= len(self.frames):
            return
        f, y, x = self.output_frame, self.output_y, self.output_x
        frame = self.frames[f]
        word = self.luma_word(f, y, x)
        when = self.luma_written[word]
        if when is None or when + 3 > t:
            return
        chroma = not (y & 1) and not (x & 1)
        if chroma:
            if (f, y >> 1) not in self.r0_slot:
                return
            cw = self.r0_word(f, y >> 1, x >> 1)
            when = self.r0_written.get(cw)
            if when is None or when + 3 > t:
                return

        self.output_count += 1
        offset = (y & 1) * frame.width + x
        if offset % LUMA_PIXELS_PER_WORD == LUMA_PIXELS_PER_WORD - 1 or offset == 2 * frame.width - 1:
            self.luma_freed = word + 1
        if chroma:
            c = x >> 1
            if c % CHROMA_PAIRS_PER_WORD == CHROMA_PAIRS_PER_WORD - 1 or c == frame.columns[0] - 1:
                self.chroma_free = cw + 1
        self.output_x += 1
        if self.output_x == frame.width:
            self.output_x = 0
            self.output_y += 1
            if self.output_y == frame.height:
                self.output_y = 0
                self.output_frame += 1
                if self.output_frame == len(self.frames):
                    self.output_done_cycle = t

    # Input hold

    def hold_causes(self):
        causes = []
        if self.luma_opened - self.luma_freed >= LUMA_WORDS - 1:
            causes.append("luma delay full")
        # Table copy, from cnr_delay's frame-end register as the RTL raises
        # it. A hold raised at the next frame's first pixel takes effect after
        # that pixel has been taken, so it never stops a frame start.
        if self.frame_end_near and self.frames_started - self.output_frame >= 2:
            causes.append("table copy in use")
        pixel = self.source_pixel()
        next_word = self.chroma_opened
        if pixel and pixel[1] % 2 == 0 and pixel[2] < 6:
            next_word = max(next_word, self.chroma_head)
        if next_word - self.chroma_free >= 256 - 1:
            causes.append("chroma buffer full")
        if pixel:
            f, y, x = pixel
            frame = self.frames[f]
            if (y & 3) == 0:
                for ahead in range(0, 10):
                    xx = x + ahead
                    if xx >= frame.width:
                        break
                    if (xx & 7) == 6:
                        q = xx >> 3
                        if self.area_busy[q] is not None:
                            causes.append("coarse waiting row")
                        break
        return causes

    # Main loop

    def run(self, limit):
        while self.cycle < limit:
            t = self.cycle

            # Input
            pixel = self.source_pixel()
            taken = None
            if pixel is not None:
                if not self.hold_history[0]:
                    self.accept_pixel(*pixel)
                    self.advance_input()
                    taken = pixel
                    if self.source_pixel() is None:
                        self.input_done_cycle = t
                else:
                    self.stall_cycles["total"] += 1

            # Frame end register of cnr_delay
            self.port_pipeline.append(taken)
            counted = self.port_pipeline[0]
            if counted is not None:
                f, y, x = counted
                frame = self.frames[f]
                if y == 0 and x == 0:
                    self.frames_started += 1
                self.frame_end_near = y == frame.height - 1 and x >= frame.width - 8

            # Idle input sends the bottom rows alone
            if t - self.last_accept >= IDLE_FLUSH_CYCLES:
                if self.coarse.records:
                    self.dispatch_records(self.coarse)
                if self.level0.records:
                    self.dispatch_records(self.level0)

            # Port tokens
            if t not in self.coarse_port_busy:
                self.coarse.tokens = min(self.coarse.tokens + 1, 3)
            else:
                self.coarse_port_busy.discard(t)
            self.level0.tokens = min(self.level0.tokens + 1, 2)

            # Scheduler, earliest deadline first between the two streams
            coarse = self.stream_step(self.coarse)
            level0 = self.stream_step(self.level0)
            fired = set()
            if t >= self.next_slot:
                candidates = []
                if coarse and coarse[0] is not None and coarse[3]:
                    candidates.append((coarse[4], 0, self.coarse, coarse))
                if level0 and level0[0] is not None and level0[3]:
                    candidates.append((level0[4], 1, self.level0, level0))
                if candidates:
                    candidates.sort(key=lambda item: (item[0], item[1]))
                    _, _, stream, step = candidates[0]
                    self.fire(stream, step)
                    fired.add(stream.name)
            for stream, step in ((self.coarse, coarse), (self.level0, level0)):
                if stream.name not in fired and step and step[0] is None and step[3]:
                    self.fire(stream, step)

            # Filter and upsampler results
            while self.filter_results and self.filter_results[0][0] <= t:
                _, level, job = self.filter_results.popleft()
                self.filter_result(level, job)
            self.upsampler_step()
            while self.upsampler_results and self.upsampler_results[0][0] <= t:
                _, level, job = self.upsampler_results.popleft()
                self.upsampler_result(level, job)

            # Output, sink always ready
            self.output_step()

            # Occupancy
            while self.chroma_skips and self.chroma_skips[0][0] <= self.chroma_free:
                self.chroma_free = max(self.chroma_free, self.chroma_skips.popleft()[1])
            self.luma_peak = max(self.luma_peak, self.luma_opened - self.luma_freed)
            self.chroma_peak = max(self.chroma_peak, self.chroma_opened - self.chroma_free)
            if (t & 15) == 0:
                l1_words, l2_words = self.coarse_rows_occupancy()
                self.coarse_rows_peak_l1 = max(self.coarse_rows_peak_l1, l1_words)
                self.coarse_rows_peak_l2 = max(self.coarse_rows_peak_l2, l2_words)
            lag = self.input_count - self.output_count
            if lag > self.luma_peak_lag:
                self.luma_peak_lag = lag

            # Hold for the cycle three ahead
            causes = self.hold_causes()
            hold = bool(causes)
            if hold and self.source_pixel() is not None:
                for cause in causes:
                    self.stall_cycles[cause] += 1
            self.hold_history.append(hold)

            self.cycle += 1
            if self.output_done_cycle is not None:
                break
        return self


SCENARIOS = {
    "512x32": [(512, 32)] * 6,
    "512x512": [(512, 512)] * 3,
    "64x32": [(64, 32)] * 12,
    "mixed": [(512, 32), (512, 512), (64, 32), (64, 32), (512, 32)],
}

# Streams of one size must run without stall; a change of width may stall
REQUIRED = ("512x32", "512x512", "64x32")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, nargs="+", default=[9, 13])
    parser.add_argument("--scenarios", nargs="+", default=list(SCENARIOS))
    parser.add_argument("--filter-latency", type=int, default=None)
    parser.add_argument("--upsampler-latency", type=int, default=UPSAMPLER_LATENCY)
    parser.add_argument("--coarse-word-bits", type=int, default=128)
    parser.add_argument("--context-limit", type=int, default=None)
    args = parser.parse_args()

    header = ("lanes", "frames", "px/kcycle", "stall", "late", "lag px", "luma",
              "chroma", "L1 rows", "L2 rows", "filter %", "drain", "anchors")
    print(" ".join(f"{h:>9}" for h in header))
    failed = False
    for lanes in args.lanes:
        latency = args.filter_latency or FILTER_LATENCY_BASE + ceil_div(25, lanes)
        for name in args.scenarios:
            spec = SCENARIOS[name]
            model = Model(spec, lanes, latency, args.upsampler_latency, args.coarse_word_bits,
                          args.context_limit)
            model.run(4 * model.total_pixels + 200000)
            span = model.last_input - model.first_input + 1
            rate = 1000 * model.input_count // span
            stall = model.stall_cycles["total"]
            late = sum(model.late.values())
            drained = model.output_done_cycle is not None
            drain = model.output_done_cycle - model.input_done_cycle if drained else "none"
            anchors = sum(model.errors.values())
            busy = 100.0 * model.filter_jobs * model.slot / model.cycle
            if name in REQUIRED and (stall or late or anchors or not drained):
                failed = True
            l1_limit = COARSE_ROW_WORDS * 3 // 4
            l2_limit = COARSE_ROW_WORDS // 4
            if anchors or not drained or model.luma_peak > LUMA_WORDS or model.chroma_peak > 256:
                failed = True
            if model.coarse_rows_peak_l1 > l1_limit or model.coarse_rows_peak_l2 > l2_limit:
                failed = True
            row = (lanes, name, rate, stall, late, model.luma_peak_lag,
                   f"{model.luma_peak}/{LUMA_WORDS}", f"{model.chroma_peak}/256",
                   f"{model.coarse_rows_peak_l1}/{l1_limit}", f"{model.coarse_rows_peak_l2}/{l2_limit}",
                   f"{busy:.1f}", drain, "ok" if not anchors else anchors)
            print(" ".join(f"{str(v):>9}" for v in row))
            for cause, count in sorted(model.stall_cycles.items()):
                if cause != "total":
                    print(f"{'':>9} stall: {cause}, {count} cycles")
            for cause, count in sorted(model.errors.items()):
                print(f"{'':>9} error: {cause}, {count}")
            sys.stdout.flush()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
