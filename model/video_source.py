import math
from dataclasses import dataclass, field

import numpy

# LEVELS AND TIMING
SAMPLE_RATE = 86.4e6
SYNC_TIP = 64
BLANKING = 256
CHROMA_ZERO = 512
COMPOSITE = 0
SVIDEO = 1

SYNC_US = 4.7
EQUALIZING_US = 2.35
SERRATION_US = 4.7
EDGE_NS = 200.0
BURST_EDGE_NS = 200.0
PICTURE_EDGE_NS = 150.0
FRONT_PORCH_US = 1.5

# The standard burst is 40 IRE peak to peak (about 192 codes here), which
# reaches the default slicing level of 160 exactly. It is set lower so that
# no burst sample ever falls below the slicing level.
BURST_AMPLITUDE = 80.0


@dataclass(frozen=True)
class Standard:
    code: int                               # VIDEO_CONTROL standard bit
    line: float                             # AFE samples
    subcarrier: float                       # Hz
    burst_start_us: float
    burst_cycles: int
    picture_start_us: float
    switch_phase: tuple                     # burst phase per line parity, radians


PAL = Standard(0, 5529.6, 4.43361875e6, 5.6, 10, 10.5,
               (3 * math.pi / 4, -3 * math.pi / 4))
NTSC = Standard(1, 5491.2, 3.579545e6, 5.3, 9, 9.4,
                (math.pi, math.pi))


def samples(microseconds):
    return microseconds * SAMPLE_RATE * 1e-6


# LINE DESCRIPTION
@dataclass
class Line:
    number: int
    start: float                            # AFE sample of the sync leading edge (50%)
    first_half: str = "sync"                # sync, equalizing, broad, none
    second_half: str = "none"               # equalizing, broad, none
    burst: bool = True
    picture: bool = True

    def pulses(self, standard):
        half = standard.line / 2
        widths = {
            "sync": samples(SYNC_US),
            "equalizing": samples(EQUALIZING_US),
            "broad": half - samples(SERRATION_US),
        }
        result = []
        if self.first_half in widths:
            result.append((self.start, widths[self.first_half]))
        if self.second_half in widths:
            result.append((self.start + half, widths[self.second_half]))
        return result


# TRUTH
@dataclass
class Truth:
    edges: list = field(default_factory=list)       # AFE time of every leading edge
    bursts: dict = field(default_factory=dict)      # line start -> phase in cycles


@dataclass
class Signal:
    standard: Standard
    mode: int
    luma: numpy.ndarray
    chroma: numpy.ndarray
    truth: Truth


# SHAPES
def ramp(time, centre, width):
    return numpy.clip((time - centre) / width + 0.5, 0.0, 1.0)


def smooth_window(time, begin, end, edge):
    rise = numpy.clip((time - begin) / edge, 0.0, 1.0)
    fall = numpy.clip((end - time) / edge, 0.0, 1.0)
    return (0.5 - 0.5 * numpy.cos(numpy.pi * rise)) * (0.5 - 0.5 * numpy.cos(numpy.pi * fall))


def span(begin, end, count):
    low = max(int(math.floor(begin)) - 1, 0)
    high = min(int(math.ceil(end)) + 2, count)
    return low, high


# RENDERING
def render(standard, mode, lines, count, phase_offset=0.0):
    time = numpy.arange(count, dtype=numpy.float64)
    luma = numpy.full(count, float(BLANKING))
    chroma = numpy.full(count, float(CHROMA_ZERO))
    truth = Truth()
    cycles_per_sample = standard.subcarrier / SAMPLE_RATE
    edge = samples(EDGE_NS / 1000)

    for line in lines:
        phase = (cycles_per_sample * line.start + phase_offset
                 + standard.switch_phase[line.number % 2] / (2 * math.pi)) % 1.0

        # sync, equalizing and broad pulses
        for begin, width in line.pulses(standard):
            low, high = span(begin - edge, begin + width + edge, count)
            if low >= high:
                continue
            part = time[low:high]
            shape = ramp(part, begin, edge) - ramp(part, begin + width, edge)
            luma[low:high] -= (BLANKING - SYNC_TIP) * shape
            if 0 <= begin < count:
                truth.edges.append(begin)

        # colour burst
        if line.burst:
            begin = line.start + samples(standard.burst_start_us)
            end = begin + standard.burst_cycles / cycles_per_sample
            low, high = span(begin, end, count)
            if low < high:
                part = time[low:high]
                envelope = smooth_window(part, begin, end, samples(BURST_EDGE_NS / 1000))
                wave = BURST_AMPLITUDE * envelope * numpy.cos(
                    2 * math.pi * (cycles_per_sample * (part - line.start) + phase))
                if mode == COMPOSITE:
                    luma[low:high] += wave
                else:
                    chroma[low:high] += wave
                if line.start >= 0:
                    truth.bursts[line.start] = phase

        # picture ramp and colour patch, new for every line
        if line.picture:
            begin = line.start + samples(standard.picture_start_us)
            end = line.start + standard.line - samples(FRONT_PORCH_US)
            low, high = span(begin, end, count)
            if low < high:
                part = time[low:high]
                window = smooth_window(part, begin, end, samples(PICTURE_EDGE_NS / 1000))
                position = (part - begin) / (end - begin)
                bottom = 300 + 40 * (line.number % 7)
                top = 560 + 70 * (line.number % 5)
                luma[low:high] += (bottom - BLANKING + (top - bottom) * position) * window

                patch_begin = begin + 0.4 * (end - begin)
                patch_end = begin + 0.7 * (end - begin)
                patch = smooth_window(part, patch_begin, patch_end, samples(0.3))
                amplitude = 30 + 12 * (line.number % 4)
                hue = (line.number % 8) / 8
                colour = amplitude * patch * numpy.cos(
                    2 * math.pi * (cycles_per_sample * (part - line.start) + phase + hue))
                if mode == COMPOSITE:
                    luma[low:high] += colour
                    wobble = (40 + 5 * (line.number % 9)) * numpy.sin(
                        2 * math.pi * (part - begin) / (standard.line / 3) + line.number)
                    chroma[low:high] += wobble * window
                else:
                    chroma[low:high] += colour

    quantize = lambda values: numpy.clip(numpy.round(values), 0, 1023).astype(numpy.int64)
    return Signal(standard, mode, quantize(luma), quantize(chroma), truth)
