#!/usr/bin/env python3
import argparse
import pathlib
import sys
import time
from dataclasses import dataclass
from typing import Callable

import numpy

import bonham_model
import video_source
from video_source import COMPOSITE, NTSC, PAL, SVIDEO, Line

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent

FIRST_EDGE = 1200.37                        # AFE samples, between two samples on purpose
TAIL = 1500                                 # AFE samples after the last sync edge
EDGE_TOLERANCE = 1 / 32                     # decimated samples
BURST_TOLERANCE = {0: 182, 1: 182}          # 1 degree
TABLE_OFFSET = 0                            # the table index is rounded


# CASE SCHEDULES
def schedule(standard, edges, first=FIRST_EDGE, lengths=None):
    if lengths is None:
        lengths = [standard.line] * (edges - 1)
    starts = [first - standard.line]
    for length in [standard.line] + list(lengths):
        starts.append(starts[-1] + length)
    return [Line(number - 1, start) for number, start in enumerate(starts[:edges + 1])]


def vertical(lines, first_half, count, kind):
    for half in range(first_half, first_half + count):
        line = lines[half // 2 + 1]
        if half % 2 == 0:
            line.first_half = kind
        else:
            line.second_half = kind
        line.burst = False
        line.picture = False


def blank(line):
    line.first_half = "none"
    line.burst = False
    line.picture = False


def finish(standard, mode, lines, phase):
    count = int(lines[-1].start) + TAIL
    return video_source.render(standard, mode, lines, count, phase)


# CASES
@dataclass
class Case:
    name: str
    exercises: str
    build: Callable
    expect: Callable


def pal_composite():
    return finish(PAL, COMPOSITE, schedule(PAL, 11), 0.30)


def pal_long():
    return finish(PAL, COMPOSITE, schedule(PAL, 18, first=1500.81), 0.71)


def ntsc_composite():
    return finish(NTSC, COMPOSITE, schedule(NTSC, 18, first=1310.55), 0.12)


def pal_svideo():
    return finish(PAL, SVIDEO, schedule(PAL, 13, first=1250.62), 0.55)


def ntsc_svideo():
    return finish(NTSC, SVIDEO, schedule(NTSC, 13, first=1402.18), 0.83)


def tape_jitter():
    generator = numpy.random.default_rng(1728)
    lengths = PAL.line + generator.uniform(-4.0, 4.0, 17)
    return finish(PAL, COMPOSITE, schedule(PAL, 18, first=1333.33, lengths=lengths), 0.47)


def missing_sync():
    lines = schedule(PAL, 17, first=1190.91)
    for number in (9, 12, 13, 14):
        lines[number + 1].first_half = "none"
    return finish(PAL, COMPOSITE, lines, 0.05)


def vertical_interval():
    lines = schedule(PAL, 17, first=1222.22)
    vertical(lines, 2, 5, "equalizing")
    vertical(lines, 7, 5, "broad")
    vertical(lines, 12, 5, "equalizing")
    vertical(lines, 21, 5, "equalizing")
    vertical(lines, 26, 5, "broad")
    vertical(lines, 31, 3, "equalizing")
    return finish(PAL, COMPOSITE, lines, 0.64)


def head_switch():
    lengths = [PAL.line] * 17
    lengths[8] -= 100
    return finish(PAL, COMPOSITE, schedule(PAL, 18, first=1277.7, lengths=lengths), 0.38)


def no_sync_gap():
    lines = schedule(PAL, 17, first=1205.05)
    for number in (3, 4, 5):
        blank(lines[number + 1])
    return finish(PAL, COMPOSITE, lines, 0.91)


# The gap lets a held reader drain before lock, and the vertical interval
# after it shows whether the backlog flag was left set.
def gap_then_vertical():
    lines = schedule(PAL, 17, first=1212.12)
    for number in (3, 4, 5):
        blank(lines[number + 1])
    vertical(lines, 16, 5, "equalizing")
    vertical(lines, 21, 5, "broad")
    vertical(lines, 26, 5, "equalizing")
    return finish(PAL, COMPOSITE, lines, 0.19)


# Line 4 is 3,054 samples long, short of the length limit, but it starts in
# lane 2 and its last guard sample lands in a 1,025th word. Line 8 is kept
# with 1,019 words. Its trailing edge's first guard sample is in lane 2 of
# word 1,012, so the writer decides on that word with six tail words to come.
def long_lines():
    lengths = [PAL.line] * 13
    lengths[2] = 2 * 3050.0
    lengths[4] = 2 * 3054.0 - 0.03
    lengths[6] = 2 * 3060.0
    lengths[8] = 2 * 3038.0
    return finish(PAL, COMPOSITE, schedule(PAL, 14, first=1209.6, lengths=lengths), 0.27)


# EXPECTED BEHAVIOUR
def kept(result):
    return [line for line in result.lines if not line.dropped]


def reasons(result):
    return [line.dropped for line in result.lines if line.dropped]


def clean(result):
    return reasons(result) == []


def steps_differ(result):
    return len(set(line.step for line in kept(result))) > 8


def bridged_while_locked(result):
    lines = kept(result)
    predicted = [line.edge.predicted for line in lines]
    return predicted.count(True) == 4 and all(line.edge.locked for line in lines[7:])


def both_fields(result):
    lines = kept(result)
    return [(lines[number].edge.field, lines[number].edge.line_number) for number in (4, 14)] == [(1, 1), (0, 1)]


def unlocked_after_eight(result):
    lines = kept(result)
    predicted = [line.edge.predicted for line in lines]
    return predicted.count(True) == 8 and not lines[-1].edge.locked


def gap_dropped(result):
    return reasons(result) == ["length"]


def gap_then_field(result):
    lines = kept(result)
    vertical_lines = [number for number, line in enumerate(lines) if line.edge.vertical]
    return gap_dropped(result) and vertical_lines != [] and vertical_lines[0] >= 4


def both_limits(result):
    return reasons(result) == ["words", "length"] and any(long_tail_words(line) == 1012 for line in kept(result))


# Word of the trailing edge's first guard sample, when that sample is in lane 2
def long_tail_words(line):
    first = ((line.edge.position >> 16) - bonham_model.GUARD_SAMPLES) // 3
    guard = (line.next_edge.position >> 16) - bonham_model.GUARD_SAMPLES
    return guard // 3 - first if guard % 3 == 2 else None


CASES = [
    Case("pal_composite", "PAL composite, acquisition and lock on a clean signal",
         pal_composite, clean),
    Case("pal_long", "PAL composite, longest clean case for the sustained workload",
         pal_long, clean),
    Case("ntsc_composite", "NTSC composite, 1,716 beats per line",
         ntsc_composite, clean),
    Case("pal_svideo", "PAL S-video, burst and colour on the chroma channel",
         pal_svideo, clean),
    Case("ntsc_svideo", "NTSC S-video, burst and colour on the chroma channel",
         ntsc_svideo, clean),
    Case("tape_jitter", "PAL line lengths drawn within 46 ns of nominal, so every line has its own step",
         tape_jitter, steps_differ),
    Case("missing_sync", "four syncs missing while locked, three of them in a row (192 us)",
         missing_sync, bridged_while_locked),
    Case("vertical_interval", "two vertical intervals, field 1 then field 0, line numbers restart",
         vertical_interval, both_fields),
    Case("head_switch", "a 1.16 us timing step while locked, eight predicted lines, then unlock",
         head_switch, unlocked_after_eight),
    Case("no_sync_gap", "192 us without sync before lock, the line across the gap is dropped",
         no_sync_gap, gap_dropped),
    Case("gap_then_vertical", "192 us without sync before lock, then a vertical interval while the PLL locks",
         gap_then_vertical, gap_then_field),
    Case("long_lines", "lines near the slot size, two kept and two dropped (word count, length)",
         long_lines, both_limits),
]


# ACCURACY AGAINST THE SOURCE
@dataclass
class Accuracy:
    edge_error: float = 0.0                 # decimated samples
    edges: int = 0
    burst_error: float = 0.0                # LSB, at the measured edge
    source_error: float = 0.0               # LSB, at the true edge
    bursts: int = 0


def accuracy(result, signal):
    cycles = signal.standard.subcarrier / video_source.SAMPLE_RATE
    truth = numpy.asarray(sorted(signal.truth.edges))
    report = Accuracy()
    wrap = lambda value: abs((value + 32768) % 65536 - 32768)

    for edge in result.edges:
        if edge.predicted:
            continue
        measured = 2 * edge.position / 65536 - bonham_model.HALFBAND_DELAY
        nearest = truth[numpy.argmin(numpy.abs(truth - measured))]
        report.edge_error = max(report.edge_error, abs(measured - nearest) / 2)
        report.edges += 1

    for line in kept(result):
        if line.edge.predicted:
            continue
        measured = 2 * line.edge.position / 65536 - bonham_model.HALFBAND_DELAY
        nearest = min(signal.truth.bursts, key=lambda start: abs(start - measured), default=None)
        if nearest is None or abs(nearest - measured) > 16:
            continue
        phase = signal.truth.bursts[nearest]
        shift = cycles * (measured - nearest)
        report.burst_error = max(report.burst_error, wrap(line.burst_phase - (phase + shift) * 65536 - TABLE_OFFSET))
        report.source_error = max(report.source_error, wrap(line.burst_phase - phase * 65536 - TABLE_OFFSET))
        report.bursts += 1

    return report


# FILE WRITERS
def write_case(folder, case, signal, result, threshold, taps):
    folder.mkdir(parents=True, exist_ok=True)
    lines = kept(result)

    with open(folder / "afe.hex", "w") as output:
        for luma, chroma in zip(signal.luma, signal.chroma):
            output.write(f"{(int(luma) << 10) | int(chroma):05x}\n")

    offset = 0
    with open(folder / "lines.hex", "w") as lines_file, open(folder / "queued.hex", "w") as queued_file:
        for line in lines:
            count = len(line.beats)
            word = offset << 44
            word |= count << 33
            word |= line.edge.field << 32
            word |= int(line.edge.locked) << 31
            word |= int(line.edge.predicted) << 30
            word |= line.mode << 29
            word |= line.standard << 28
            word |= line.edge.line_number << 18
            word |= line.burst_phase
            lines_file.write(f"{word:016x}\n")
            queued_file.write(f"{line.queued:08x}\n")
            offset += count

    with open(folder / "beats.hex", "w") as output:
        for line in lines:
            for luma, chroma in line.beats:
                output.write(f"{(int(luma) << 10) | int(chroma):05x}\n")

    report = accuracy(result, signal)
    first_sync = min(signal.truth.edges)
    values = [
        ("samples", len(signal.luma)),
        ("lines", len(lines)),
        ("beats", offset),
        ("standard", signal.standard.code),
        ("mode", signal.mode),
        ("threshold", threshold),
        ("taps", taps),
        ("first_sync", int(first_sync)),
        ("accepted_edges", len(result.edges)),
        ("dropped_lines", len(result.lines) - len(lines)),
        ("edges_checked", report.edges),
        ("edge_error", f"{report.edge_error:.4f}"),
        ("edge_tolerance", f"{EDGE_TOLERANCE:.5f}"),
        ("bursts_checked", report.bursts),
        ("burst_error", f"{report.burst_error:.0f}"),
        ("burst_tolerance", BURST_TOLERANCE[signal.standard.code]),
        ("burst_source_error", f"{report.source_error:.0f}"),
        ("backlog", f"{result.backlog:.3f}"),
        ("exercises", case.exercises),
    ]
    with open(folder / "case.txt", "w") as output:
        for key, value in values:
            output.write(f"{key} = {value}\n")
    return values


def write_index(folder, rows):
    standards = {0: "PAL", 1: "NTSC"}
    modes = {0: "composite", 1: "S-video"}
    table = [("Case", "AFE samples", "Lines", "Standard", "Mode", "Edge error", "Burst error", "Exercises")]
    for name, values in rows:
        value = dict(values)
        table.append((f"``{name}``", f"{value['samples']:,}", str(value["lines"]),
                      standards[value["standard"]], modes[value["mode"]],
                      value["edge_error"], value["burst_error"], value["exercises"]))
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    rule = " ".join("=" * width for width in widths)
    body = [rule, " ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip(), rule]
    body += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table[1:]]
    body.append(rule)

    text = f"""Test cases
==========

The files in these folders are generated by ``model/make_cases.py`` and are
not edited by hand. Run ``python3 model/make_cases.py`` from the repository
root to write them again. Generation is deterministic.

Each case is a stretch of AFE input and the output that the reference model
expects from it, with the line buffer reader keeping up and the default
slicing level of 160. Every case begins in active picture and its first sync
edge comes after AFE sample 1,100, so ``VIDEO_CONTROL`` written while
``rst_adc_n`` is low is in force before the first edge. Every case ends 1,500
AFE samples after its last sync edge, before the next one.

The edge error (in decimated samples) and the burst error (in 2^-16 of a
subcarrier cycle) compare the model with the source, as described in
``model/README.rst``.

{chr(10).join(body)}

Files
-----

``afe.hex``
   One line per AFE sample n = 0, 1, ..., five hex digits holding
   ``{{afe_luma, afe_chroma}}``. Sample n is the one captured at the n-th
   clk_adc edge after the adc domain leaves reset, and ``afe_*`` is held at 0
   before it.

``lines.hex``
   One line per expected output line, 16 hex digits. Bits 63:44 hold the
   index of the line's first beat in ``beats.hex``, 43:33 the beat count,
   then field (32), locked (31), predicted (30), mode (29), standard (28),
   line number (27:18), zero (17:16) and burst phase (15:0).

``queued.hex``
   One line per line of ``lines.hex``, eight hex digits: the AFE sample
   index after which the line's descriptor has certainly been pushed.

``beats.hex``
   One line per output beat, five hex digits holding ``{{vid_luma, vid_chroma}}``.

``case.txt``
   ``key = value`` lines: sizes, the ``VIDEO_CONTROL`` bits (``standard``,
   ``mode``), the slicing level, the first sync edge as an AFE sample, the
   accuracy of the measured edges and burst phases against the source, and
   the largest backlog the model estimates at nominal clocks, in lines.

Lines after the last line of ``lines.hex`` depend on what is driven after
the last sample and are not specified.
"""
    (folder / "README.rst").write_text(text)


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--case", action="append", default=[])
    parser.add_argument("--threshold", type=int, default=160)
    parser.add_argument("--taps", type=int, default=8)
    arguments = parser.parse_args()

    chosen = [case for case in CASES if not arguments.case or case.name in arguments.case]
    if arguments.case and len(chosen) != len(set(arguments.case)):
        sys.exit(f"unknown case in {arguments.case}")

    failures = []
    rows = []
    started = time.time()
    for case in chosen:
        begin = time.time()
        signal = case.build()
        result = bonham_model.run(signal.luma, signal.chroma, signal.standard.code, signal.mode,
                                  arguments.threshold, arguments.taps)
        report = accuracy(result, signal)

        problems = []
        if len(signal.luma) > 100000:
            problems.append(f"{len(signal.luma)} samples")
        if report.edges == 0:
            problems.append("no measured edge")
        elif report.edge_error > EDGE_TOLERANCE:
            problems.append(f"edge error {report.edge_error:.4f} samples")
        if report.bursts == 0:
            problems.append("no burst to check")
        elif report.burst_error > BURST_TOLERANCE[signal.standard.code]:
            problems.append(f"burst error {report.burst_error:.0f} LSB")
        if result.collisions:
            problems.append(f"broad pulse ends on a predicted edge at {result.collisions}")
        if result.backlog > 1.25:
            problems.append(f"backlog {result.backlog:.2f} lines")
        if not case.expect(result):
            problems.append("case does not show what it is meant to exercise")

        if problems:
            failures.append(case.name)
            print(f"{case.name}: FAIL {', '.join(problems)}")
            continue
        values = write_case(arguments.out / case.name, case, signal, result, arguments.threshold, arguments.taps)
        rows.append((case.name, values))
        value = dict(values)
        print(f"{case.name}: {value['samples']} samples, {value['lines']} lines, "
              f"edge error {value['edge_error']}, burst error {value['burst_error']}, "
              f"{time.time() - begin:.1f} s")

    if not arguments.case and not failures:
        write_index(arguments.out, rows)
    print(f"{len(chosen) - len(failures)} of {len(chosen)} cases written in {time.time() - started:.1f} s")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
