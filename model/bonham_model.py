import math
from dataclasses import dataclass, field

import numpy

import coefficients

# STANDARDS AND CONSTANTS
PAL = 0
NTSC = 1
COMPOSITE = 0
SVIDEO = 1

NOMINAL_LENGTH = {PAL: 0x0ACCCCCD, NTSC: 0x0AB9999A}
NCO_INCREMENT = {PAL: 440792767, NTSC: 355880339}
BEATS = {PAL: 1728, NTSC: 1716}

HALFBAND = (21, 0, -150, 0, 496, 0, -1348, 0, 5077, 8192,
            5077, 0, -1348, 0, 496, 0, -150, 0, 21)
HALFBAND_DELAY = 9                          # AFE samples, centre tap

ONE = 1 << 16                               # 1.0 sample in 16.16
CONFIRM_SAMPLES = 16
BROAD_SAMPLES = 400
SEARCH_GAP = 2048 * ONE
LOCK_TOLERANCE = 8 * ONE
LOCK_HITS = 8
UNLOCK_MISSES = 8
FIELD_MEMORY = 8
WINDOW_EARLY = 8
WINDOW_LATE = 7
PREDICT_DELAY = 23

BASELINE_OFFSET = 216
BASELINE_SAMPLES = 16
MIX_OFFSET = 248
MIX_SAMPLES = 78
CORDIC_STEPS = 16

DELAY_SAMPLES = 32
GUARD_SAMPLES = 8
SLOT_WORDS = 1024
COUNT_MODULUS = 4096
LONGEST_LINE = 3054 * ONE
PUSH_LATENCY = 16                           # AFE samples, estimate


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


COSINE = [round_half_away(511 * math.cos(2 * math.pi * i / 64)) for i in range(64)]
SINE = [round_half_away(511 * math.sin(2 * math.pi * i / 64)) for i in range(64)]
ARCTANGENT = [round_half_away(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(CORDIC_STEPS)]


# HALF-BAND DECIMATOR
def decimate(samples):
    x = numpy.asarray(samples, dtype=numpy.int64)
    full = numpy.convolve(x, numpy.asarray(HALFBAND, dtype=numpy.int64))
    count = (len(x) + 1) // 2
    sums = full[0:2 * count:2]
    return numpy.clip((sums + 8192) >> 14, 0, 1023)


# SYNC SEPARATOR
@dataclass
class SeparatorEvent:
    index: int
    kind: str                               # "edge" or "broad"
    position: int                           # 16.16 leading edge


def separate(luma, threshold):
    events = []
    previous = 0
    start = None
    position = 0
    confirmed = False

    for index, value in enumerate(int(v) for v in luma):
        if start is None:
            if previous >= threshold and value < threshold:
                start = index
                fraction = ((previous - threshold) << 16) // (previous - value)
                position = ((index - 1) << 16) | fraction
                confirmed = False
        elif value >= threshold:
            if confirmed and index - start >= BROAD_SAMPLES:
                events.append(SeparatorEvent(index, "broad", position))
            start = None

        if start is not None and not confirmed and index == start + CONFIRM_SAMPLES - 1:
            confirmed = True
            events.append(SeparatorEvent(index, "edge", position))

        previous = value

    return events


# HORIZONTAL PLL
@dataclass
class EdgeEvent:
    index: int                              # stream index at acceptance
    position: int                           # 16.16, unbounded integer part
    predicted: bool
    locked: bool
    field: int
    line_number: int
    vertical: bool


class HorizontalPll:

    def __init__(self, standard):
        self.length = NOMINAL_LENGTH[standard]
        self.locked = False
        self.hits = 0
        self.misses = 0
        self.previous = None
        self.previous_measured = False
        self.field = 0
        self.line_number = 0
        self.since_broad = None
        self.new_field = None
        self.vertical = False
        self.edges = []
        self.collisions = []

    def predicted_index(self):
        return ((self.previous + self.length) >> 16) + PREDICT_DELAY

    def broad(self, event):
        first = self.since_broad is None or self.since_broad >= FIELD_MEMORY
        if first:
            distance = ((event.position - self.previous) & 0xFFFFFFFF) >> 16
            low = self.length >> 18
            high = (3 * self.length) >> 18
            self.new_field = 1 if low <= distance < high else 0
        self.since_broad = 0
        self.vertical = True

    def candidate(self, event):
        if self.locked:
            predicted = (self.previous + self.length) >> 16
            edge = event.position >> 16
            if predicted - WINDOW_EARLY <= edge <= predicted + WINDOW_LATE:
                self.misses = 0
                self.accept(event.index, event.position, True)
                return True
            return False

        if self.previous is not None and event.position - self.previous < SEARCH_GAP:
            return False
        if self.previous is not None and abs(event.position - self.previous - self.length) <= LOCK_TOLERANCE:
            self.hits = min(self.hits + 1, LOCK_HITS)
        else:
            self.hits = 1
        if self.hits == LOCK_HITS:
            self.locked = True
            self.misses = 0
        self.accept(event.index, event.position, True)
        return True

    def timeout(self, index):
        self.misses += 1
        if self.misses == UNLOCK_MISSES:
            self.locked = False
            self.hits = 0
            self.misses = 0
        self.accept(index, self.previous + self.length, False)

    def accept(self, index, position, measured):
        if measured and self.previous_measured:
            deviation = position - self.previous - self.length
            if abs(deviation) <= LOCK_TOLERANCE:
                self.length += deviation >> 4
        self.previous = position
        self.previous_measured = measured

        if self.new_field is not None:
            self.field = self.new_field
            self.line_number = 1
            self.new_field = None
        else:
            self.line_number = (self.line_number + 1) % 1024
        if self.since_broad is not None:
            self.since_broad = min(self.since_broad + 1, FIELD_MEMORY)

        self.edges.append(EdgeEvent(index, position, not measured, self.locked,
                                    self.field, self.line_number, self.vertical))
        self.vertical = False

    def run(self, events, count):
        by_index = {}
        for event in events:
            by_index.setdefault(event.index, []).append(event)

        # A prediction due on the sample where a broad pulse ends is taken
        # before the broad pulse. Such a sample is recorded, so that cases
        # can avoid depending on the order inside one sample.
        for index in range(count):
            arrived = by_index.get(index, [])
            accepted = False
            for event in arrived:
                if event.kind == "edge":
                    accepted = self.candidate(event) or accepted
            if self.locked and not accepted and index == self.predicted_index():
                if any(event.kind == "broad" for event in arrived):
                    self.collisions.append(index)
                self.timeout(index)
            for event in arrived:
                if event.kind == "broad":
                    self.broad(event)
        return self.edges


# BURST TRACKER
def vector_angle(x, y):
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 32768
    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y, angle = x + (y >> step), y - (x >> step), angle + ARCTANGENT[step]
        else:
            x, y, angle = x - (y >> step), y + (x >> step), angle - ARCTANGENT[step]
    return angle & 0xFFFF


def burst_phase(source, position, standard, mode):
    edge = position >> 16
    fraction = position & 0xFFFF
    increment = NCO_INCREMENT[standard]
    if mode == COMPOSITE:
        base = int(sum(int(v) for v in source[edge + BASELINE_OFFSET:edge + BASELINE_OFFSET + BASELINE_SAMPLES])) >> 4
    else:
        base = 512
    offset = (fraction * increment) >> 16

    in_phase = 0
    quadrature = 0
    for k in range(MIX_SAMPLES):
        value = int(source[edge + MIX_OFFSET + k]) - base
        phase = ((MIX_OFFSET + k) * increment - offset) & 0xFFFFFFFF
        entry = ((phase + (1 << 25)) & 0xFFFFFFFF) >> 26
        in_phase += value * COSINE[entry]
        quadrature += value * SINE[entry]

    return vector_angle(in_phase >> 6, (-quadrature) >> 6)


# LINE WRITER DECISIONS
@dataclass
class Line:
    edge: EdgeEvent
    next_edge: EdgeEvent
    length: int                             # 16.16
    first_word: int                         # global word of e - 8
    words: int
    dropped: str                            # "" or the reason
    slot: int = 0
    start_count: int = 0
    edge_word: int = 0
    edge_lane: int = 0
    step: int = 0
    standard: int = PAL
    mode: int = COMPOSITE
    burst_phase: int = 0
    queued: int = 0                         # AFE sample index
    beats: numpy.ndarray = field(default=None, repr=False)


def plan_lines(edges, standard, mode, luma, chroma):
    source = luma if mode == COMPOSITE else chroma
    lines = []
    slot = 0
    start_count = 0
    last_phase = 0

    for current, following in zip(edges, edges[1:]):
        edge = current.position >> 16
        next_edge = following.position >> 16
        length = following.position - current.position
        first_word = (edge - GUARD_SAMPLES) // 3
        last_word = (next_edge + GUARD_SAMPLES) // 3
        words = last_word - first_word + 1

        dropped = ""
        if length > LONGEST_LINE:
            dropped = "length"
        elif words > SLOT_WORDS:
            dropped = "words"

        # A new edge before the window ends abandons the measurement, and
        # the line keeps the last phase that was completed.
        if following.index > edge + MIX_OFFSET + MIX_SAMPLES - 1:
            last_phase = burst_phase(source, current.position, standard, mode)
        lane = (edge - GUARD_SAMPLES) % 3

        line = Line(current, following, length, first_word, words, dropped)
        line.slot = slot
        line.start_count = start_count
        line.edge_word = (lane + GUARD_SAMPLES) // 3
        line.edge_lane = (lane + GUARD_SAMPLES) % 3
        line.step = (length << 6) // BEATS[standard]
        line.standard = standard
        line.mode = mode
        line.burst_phase = last_phase
        line.queued = 2 * (next_edge + GUARD_SAMPLES + DELAY_SAMPLES) + 64
        lines.append(line)

        if not dropped:
            slot ^= 1
            start_count = (start_count + words) % COUNT_MODULUS

    return lines


# READER AND INTERPOLATOR
def first_phase(line):
    return ((line.edge_word * 3 + line.edge_lane) << 20) | ((line.edge.position & 0xFFFF) << 4)


def line_beats(line, luma, chroma, table):
    taps = len(table[0])
    count = BEATS[line.standard]
    accumulator = first_phase(line) + numpy.arange(count, dtype=numpy.int64) * (line.step >> 2)
    integer = accumulator >> 20
    phase = (accumulator >> 14) & 63

    offsets = numpy.arange(taps, dtype=numpy.int64) - taps // 2 + 1
    positions = 3 * line.first_word + integer[:, None] + offsets[None, :]
    weights = numpy.asarray(table, dtype=numpy.int64)[phase]

    channels = []
    for samples in (luma, chroma):
        window = numpy.asarray(samples, dtype=numpy.int64)[positions]
        total = (weights * window).sum(axis=1)
        channels.append(numpy.clip((total + 1024) >> 11, 0, 1023))
    return numpy.stack(channels, axis=1)


def window_span(line, taps):
    last = first_phase(line) + (BEATS[line.standard] - 1) * (line.step >> 2)
    lowest = 3 * line.first_word + (first_phase(line) >> 20) - taps // 2 + 1
    highest = 3 * line.first_word + (last >> 20) + taps // 2
    return lowest, highest


# READER TIMING ESTIMATE
def backlog_estimate(lines, adc_period=1 / 86.4e6, pix_period=1 / 54e6):
    kept = [line for line in lines if not line.dropped]
    pushes = [(2 * ((line.next_edge.position >> 16) + GUARD_SAMPLES + DELAY_SAMPLES) + PUSH_LATENCY) * adc_period
              for line in kept]
    reader_end = 0.0
    spans = []
    for line, push in zip(kept, pushes):
        begin = max(push + 4 * pix_period, reader_end)
        reader_end = begin + 2 * BEATS[line.standard] * pix_period
        spans.append((begin, reader_end))

    ratios = []
    for index, (line, push) in enumerate(zip(kept, pushes)):
        released = 0
        for other, (begin, end) in zip(kept[:index + 1], spans[:index + 1]):
            if push >= end:
                released += other.words
            elif push > begin:
                released += int(other.words * (push - begin) / (end - begin))
        written = sum(other.words for other in kept[:index + 1])
        ratios.append((written - released) / line.words)
    return max(ratios, default=0.0)


# WHOLE DATAPATH
@dataclass
class Result:
    luma: numpy.ndarray
    chroma: numpy.ndarray
    separator: list
    edges: list
    lines: list
    collisions: list
    backlog: float


def run(afe_luma, afe_chroma, standard, mode, threshold=160, taps=8):
    luma = decimate(afe_luma)
    chroma = decimate(afe_chroma)
    if len(luma) >= 1 << 16:
        raise ValueError("case longer than the 16-bit sample index")

    events = separate(luma, threshold)
    pll = HorizontalPll(standard)
    edges = pll.run(events, len(luma))
    lines = plan_lines(edges, standard, mode, luma, chroma)
    lines = [line for line in lines if line.queued < len(afe_luma)]

    table = coefficients.table(taps)
    for line in lines:
        if line.dropped:
            continue
        lowest, highest = window_span(line, taps)
        edge = line.edge.position >> 16
        next_edge = line.next_edge.position >> 16
        if lowest < edge - GUARD_SAMPLES or highest > next_edge + GUARD_SAMPLES:
            raise ValueError(f"window leaves the stored line at edge {edge}")
        line.beats = line_beats(line, luma, chroma, table)

    return Result(luma, chroma, events, edges, lines, pll.collisions, backlog_estimate(lines))
