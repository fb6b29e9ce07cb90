import re
import sys
from pathlib import Path

COUNT = re.compile(r"^COUNT offset (\d+) duty (\d+): (\d+) pulses, (\d+) capture pairs, mode changes (\d+) func to shift, "
                   r"(\d+) shift to capture, (\d+) capture to shift, (\d+) shift to func$")
PHASE = re.compile(r"^PHASE (\S+) functional high (\S+) low (\S+) scan high (\S+) low (\S+) legal (\S+) (\S+)$")
RESULT = re.compile(r"^(PASS|FAIL) controller_routed offset (\d+) duty (\d+)")


def main():
    corner, build, runs = sys.argv[1], Path(sys.argv[2]), sys.argv[3:]
    totals = [0] * 6
    passed = 0
    least = {}
    legal = {}
    for run in runs:
        log = build / f"{run}.log"
        if not log.exists():
            print(f"FAIL controller_routed {corner}: no log for {run}")
            continue
        lines = log.read_text().splitlines()
        counts = [COUNT.match(line) for line in lines if line.startswith("COUNT")]
        results = [RESULT.match(line) for line in lines if RESULT.match(line)]
        if len(counts) != 1 or not counts[0] or len(results) != 1:
            print(f"FAIL controller_routed {corner}: {run} has no single COUNT and result line")
            continue
        passed += results[0].group(1) == "PASS"
        for index in range(6):
            totals[index] += int(counts[0].group(index + 3))
        for line in lines:
            if not line.startswith("PHASE"):
                continue
            match = PHASE.match(line)
            if not match:
                print(f"FAIL controller_routed {corner}: unparsed line in {run}: {line}")
                continue
            pin = match.group(1)
            seen = [float(match.group(index)) for index in range(2, 6)]
            least[pin] = [min(old, new) for old, new in zip(least.get(pin, seen), seen)]
            legal[pin] = (float(match.group(6)), float(match.group(7)))

    print(f"{corner}: {passed} of {len(runs)} runs passed, {totals[0]} pulses, {totals[1]} capture pairs, "
          f"mode changes {totals[2]} func to shift, {totals[3]} shift to capture, {totals[4]} capture to shift, "
          f"{totals[5]} shift to func")
    print(f"{'pin':46} {'functional high':>15} {'low':>7} {'legal':>7} {'scan high':>10} {'low':>7} {'legal':>7}")
    for pin in sorted(least):
        high, low, scan_high, scan_low = least[pin]
        print(f"{pin:46} {high:15.3f} {low:7.3f} {legal[pin][0]:7.3f} {scan_high:10.3f} {scan_low:7.3f} {legal[pin][1]:7.3f}")
    if not least:
        print(f"FAIL controller_routed {corner}: no phase figures")
    sys.exit(0 if passed == len(runs) and least else 1)


if __name__ == "__main__":
    main()
