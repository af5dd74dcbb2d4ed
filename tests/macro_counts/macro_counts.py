#!/usr/bin/env python3
"""SRAM macro access counts"""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
sys.path.insert(0, os.path.join(HERE, ".."))

import ccm_model as m  # noqa: E402
import gen_cases as cases  # noqa: E402

BANKS = 8
KINDS = ("pulses", "reads", "writes")

# Power-up edges with an unknown clock or chip enable are allowed until the core reset reaches the bank registers:
# two synchronizer stages, the reset copy and ram_ce itself, so at most four clk edges. The testbench holds both
# resets for twelve cycles, so every later unknown edge is a fault.
UNKNOWN_MAX = 4

# Actions that change no bank access: the stream has no stall, so backpressure and gaps only move its pixels in time
PASSIVE_ACTIONS = (cases.RELEASE, cases.RELEASE_LATER, cases.WAIT_IN, cases.WAIT_OUT, cases.WAIT_CYCLES,
                   cases.RESP_WAIT, cases.SINK_MODE, cases.SOURCE_MODE, cases.CTL_WAIT, cases.QUEUE_FULL,
                   cases.AXI_READY_MODE, cases.MEASURE_BEGIN, cases.MEASURE_END)

# Exit codes: a count outside its bound, and a run that gave no counts to judge
MISS = 1
BROKEN = 2

FIGURE = re.compile(r"^FIGURE macro_(\d+)_(pulses|reads|writes|unknown) (\d+)$")
LANES = re.compile(r"^cycle \d+: LANES (\d+),")


def field(record, low, width):
    return (record >> low) & ((1 << width) - 1)


def read_case(path):
    records = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if not re.fullmatch(r"[0-9a-fA-F]{32}", text):
                raise ValueError("%s line %d: not a 128-bit record: %r" % (path, number, text))
            records.append(int(text, 16))
    return records


def split_case(records):
    """Return the control records and the pixels as (word, tuser, tlast)."""
    kinds = [field(record, 124, 4) for record in records]
    if cases.PIXELS not in kinds:
        raise ValueError("no PIXELS record")
    start = kinds.index(cases.PIXELS)
    pixels = []
    for record in records[start + 1:]:
        kind = field(record, 124, 4)
        if kind == cases.END:
            return records[:start], pixels
        if kind != cases.PIXEL:
            raise ValueError("record kind %d among the pixels" % kind)
        pixels.append((field(record, 72, 36), field(record, 123, 1), field(record, 122, 1)))
    raise ValueError("no END record")


def replay_control(control):
    """Run the register traffic that comes before the first pixel is released, and return the
    registers and the bank of every committed node, in order."""
    registers = m.Registers()
    commits = []
    released = False
    for record in control:
        kind = field(record, 124, 4)
        node = None
        if kind == cases.ACTION:
            code = field(record, 116, 8)
            if code not in PASSIVE_ACTIONS:
                raise ValueError("action %d makes the order of accesses depend on timing" % code)
            released |= code in (cases.RELEASE, cases.RELEASE_LATER)
        elif kind == cases.READ:
            pass
        elif released:
            raise ValueError("register write after the pixels are released: the order of accesses depends on timing")
        elif kind == cases.NODE:
            i, j, k = field(record, 108, 4), field(record, 112, 4), field(record, 116, 4)
            coefficients = [m.to_signed(field(record, 12 * n, 12)) for n in range(9)]
            for address, data in m.node_writes(i, j, k, coefficients):
                _, node = registers.write(address, data)
        elif kind == cases.WRITE:
            _, node = registers.write(field(record, 96, 16), field(record, 0, 32), field(record, 32, 4))
        else:
            raise ValueError("unknown control record kind %d" % kind)
        if node is not None:
            commits.append(m.bank(*node[:3]))
    if not released:
        raise ValueError("no pixel is ever released")
    return registers, commits


def bank_addresses(i, j, k):
    """Address that each bank reads for a cell with base node (i, j, k)."""
    parity = m.bank(i, j, k)
    addresses = [0] * BANKS
    for b in range(BANKS):
        corner = m.corner_of_bank(b, parity)
        addresses[b] = m.address(i + (corner & 1), j + ((corner >> 1) & 1), k + (corner >> 2))
    return addresses


def expected_counts(path, lanes):
    control, pixels = split_case(read_case(path))
    registers, commits = replay_control(control)

    # Write every committed node to its bank
    # The reset clears every bank's mark and a write clears its own bank's, so the first pixel after either
    # reads again.
    counts = {kind: [0] * BANKS for kind in KINDS}
    held = [None] * BANKS
    for b in commits:
        counts["writes"][b] += 1
        held[b] = None

    # Read the banks for every pixel
    # A pixel reads every bank once, one cell corner each, at any lane count: with fewer than nine lanes it
    # takes two cycles, and the read register holds its word for both phases, so the counts do not depend on
    # the lanes. Pixels before the first tuser use the shadow's reset configuration.
    config = m.Config()
    position = m.Position()
    previous_last = False
    frames = 0
    for word, tuser, tlast in pixels:
        if tuser:
            config = registers.config()
            frames += 1
        x, y = position.advance(tuser, previous_last)
        previous_last = tlast
        red, green, blue = m.unpack_pixel(word)
        i, _ = m.cell_fraction(x, config.shifts[0], config.nodes[0])
        j, _ = m.cell_fraction(y, config.shifts[1], config.nodes[1])
        k, _ = m.cell_fraction(m.luma(red, green, blue), config.shifts[2], config.nodes[2])
        for b, address in enumerate(bank_addresses(i, j, k)):
            if held[b] != address:
                counts["reads"][b] += 1
                held[b] = address

    # Clock the macro once for every access
    counts["pulses"] = [r + w for r, w in zip(counts["reads"], counts["writes"])]
    print("macro counts: %s, %d lanes: %d commits, %d frames, %d pixels, %d bank reads of %d with a new address"
          % (path, lanes, len(commits), frames, len(pixels), sum(counts["reads"]), BANKS * len(pixels)))
    return counts


def read_log(path, lanes):
    """Return the counts that the monitor printed, and the problems that stop a judgement."""
    measured = {kind: [None] * BANKS for kind in KINDS + ("unknown",)}
    problems = []
    bench = None
    status_lanes = None
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if text.startswith("FIGURE macro_"):
                match = FIGURE.match(text)
                if not match or int(match.group(1)) >= BANKS:
                    problems.append("line %d not understood: %s" % (number, text))
                    continue
                b, kind, value = int(match.group(1)), match.group(2), int(match.group(3))
                if measured[kind][b] is not None:
                    problems.append("line %d: second count of macro %d %s" % (number, b, kind))
                measured[kind][b] = value
            elif text.startswith("ERROR macro count"):
                problems.append("line %d: %s" % (number, text))
            elif text in ("BENCH PASS", "BENCH FAIL"):
                bench = text
            elif LANES.match(text):
                status_lanes = int(LANES.match(text).group(1))
    for kind, values in measured.items():
        missing = [str(b) for b, value in enumerate(values) if value is None]
        if missing:
            problems.append("no %s count for macro %s" % (kind, ", ".join(missing)))
    if status_lanes != lanes:
        problems.append("the testbench read LANES %s from STATUS, not %d" % (status_lanes, lanes))
    if bench is None:
        problems.append("the testbench did not finish (no BENCH PASS or BENCH FAIL)")
    elif bench != "BENCH PASS":
        problems.append("the testbench failed, so the counts are not of the workload")
    return measured, problems


# Hold every count to the model's exactly
# The macro's gate takes the registered chip enable, which is set in exactly the cycles of an access, and the reads
# follow from the pixels' cells alone, so no count needs slack.
def compare(expected, measured):
    misses = 0
    for kind in KINDS:
        for b in range(BANKS):
            want, got = expected[kind][b], measured[kind][b]
            verdict = "PASS" if got == want else "FAIL"
            misses += got != want
            print("%s macro_%d_%s measured %d expected %d" % (verdict, b, kind, got, want))
        total_want, total_got = sum(expected[kind]), sum(measured[kind])
        print("%s macro_total_%s measured %d expected %d"
              % ("PASS" if total_got == total_want else "FAIL", kind, total_got, total_want))
    for b in range(BANKS):
        got = measured["unknown"][b]
        verdict = "PASS" if got <= UNKNOWN_MAX else "FAIL"
        misses += got > UNKNOWN_MAX
        print("%s macro_%d_unknown measured %d at most %d" % (verdict, b, got, UNKNOWN_MAX))
    return misses


def main(argv=None):
    parser = argparse.ArgumentParser(description="Count the SRAM macro accesses that a case asks for, and judge a "
                                     "run's counts against them.")
    parser.add_argument("--case", default=os.path.join(HERE, "..", "cases", "workload.hex"))
    parser.add_argument("--lanes", type=int, choices=range(5, 10), required=True)
    parser.add_argument("--log", help="simulation log whose counts are judged")
    parser.add_argument("--status", type=int, help="exit status of the simulation")
    parser.add_argument("--name", default="run", help="name of the run in the verdict")
    args = parser.parse_args(argv)

    try:
        expected = expected_counts(args.case, args.lanes)
    except (OSError, ValueError) as error:
        print("FAIL %s: no expected counts: %s" % (args.name, error))
        return BROKEN
    for kind in KINDS:
        for b in range(BANKS):
            print("FIGURE expected_macro_%d_%s %d" % (b, kind, expected[kind][b]))
        print("FIGURE expected_macro_total_%s %d" % (kind, sum(expected[kind])))
    if args.log is None:
        return 0

    # Judge the run
    print("macro counts: judging %s" % args.log)
    try:
        measured, problems = read_log(args.log, args.lanes)
    except OSError as error:
        measured, problems = None, ["cannot read the log: %s" % error]
    if args.status is None:
        problems.append("no exit status of the simulation was given")
    elif args.status != 0:
        problems.append("the simulation ended with status %d%s"
                        % (args.status, " (time-out)" if args.status == 124 else ""))
    if problems:
        for problem in problems:
            print("FAIL %s: %s" % (args.name, problem))
        print("macro counts %s: FAIL, no counts to judge" % args.name)
        return BROKEN
    for kind in KINDS:
        print("FIGURE macro_total_%s %d" % (kind, sum(measured[kind])))
    misses = compare(expected, measured)
    if misses:
        print("macro counts %s: FAIL, %d counts outside their bounds" % (args.name, misses))
        return MISS
    print("macro counts %s: PASS" % args.name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
