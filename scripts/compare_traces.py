#!/usr/bin/env python3

import argparse
import os
import sys

HEADER = "# time_ps clock "
END = "# end "
CLOCK_ORDER = {"clk": 0, "cfg_clk": 1}


class TraceError(Exception):
    pass


class Trace:
    """The samples of one trace file, read one at a time."""

    def __init__(self, path, label):
        self.path = path
        self.label = label
        self.ports = []
        self.end_ps = None
        self.count = 0
        try:
            self.file = open(path)
            header = self.file.readline()
        except (OSError, UnicodeDecodeError) as error:
            raise TraceError(f"{label} trace {path} can't be read: {error}")
        if not header:
            raise TraceError(f"{label} trace {path} is empty")
        if not header.startswith(HEADER) or not header.endswith("\n"):
            raise TraceError(f"{label} trace {path} has no header line")
        self.ports = header[len(HEADER):].split()
        self.line_number = 1

    def lines(self):
        try:
            for line in self.file:
                self.line_number += 1
                yield line
        except (OSError, UnicodeDecodeError) as error:
            raise TraceError(f"{self.label} trace {self.path} can't be read at line {self.line_number}: {error}")

    def parse(self, line):
        fields = line.split()
        if not line.endswith("\n") or len(fields) != len(self.ports) + 2 or fields[1] not in CLOCK_ORDER:
            raise TraceError(f"{self.label} trace {self.path} ends early: line {self.line_number} is cut or malformed")
        try:
            time_ps = int(fields[0])
        except ValueError:
            raise TraceError(f"{self.label} trace {self.path} line {self.line_number} has no time")
        return time_ps, fields[1], fields[2:]

    # Both clocks can rise in one time step, and the simulator may write their two samples in
    # either order, so the samples of one time step are given in clock order.
    def samples(self):
        group = []
        for line in self.lines():
            if self.end_ps is not None:
                raise TraceError(f"{self.label} trace {self.path} goes on after its end line")
            if line.startswith(END):
                try:
                    self.end_ps = int(line[len(END):])
                except ValueError:
                    raise TraceError(f"{self.label} trace {self.path} has a malformed end line")
                continue
            sample = self.parse(line)
            if group and sample[0] < group[0][0]:
                raise TraceError(f"{self.label} trace {self.path} goes back in time at line {self.line_number}")
            if group and sample[0] != group[0][0]:
                yield from self.release(group)
                group = []
            group.append(sample)
        if self.end_ps is None:
            raise TraceError(f"{self.label} trace {self.path} ends early: no end line after {self.count + len(group)} samples")
        yield from self.release(group)

    def release(self, group):
        for sample in sorted(group, key=lambda sample: CLOCK_ORDER[sample[1]]):
            self.count += 1
            yield sample


def compare(reference, candidate):
    """Returns None when the traces are equal, or else the first difference."""
    if reference.ports != candidate.ports:
        return f"the port lists differ ({len(reference.ports)} and {len(candidate.ports)} ports)"

    reference_samples = reference.samples()
    candidate_samples = candidate.samples()
    while True:
        first = next(reference_samples, None)
        second = next(candidate_samples, None)
        if first is None and second is None:
            break
        if first is None or second is None:
            short, long, sample = (reference, candidate, second) if first is None else (candidate, reference, first)
            return (f"{short.label} ends after {short.count} samples, {long.label} goes on at {sample[0]} ps "
                    f"on {sample[1]}")
        if first[:2] != second[:2]:
            return (f"sample {reference.count} is at {first[0]} ps on {first[1]} in {reference.label} "
                    f"and at {second[0]} ps on {second[1]} in {candidate.label}")
        differing = [index for index, (a, b) in enumerate(zip(first[2], second[2])) if a != b]
        if differing:
            port = reference.ports[differing[0]]
            others = [reference.ports[index] for index in differing[1:]]
            also = f", also {' '.join(others)}" if others else ""
            return (f"{port}: {reference.label} {first[2][differing[0]]}, {candidate.label} {second[2][differing[0]]} "
                    f"at {first[0]} ps on {first[1]} (sample {reference.count}){also}")

    if reference.count == 0:
        return "no samples"
    if reference.end_ps != candidate.end_ps:
        return (f"the runs end at {reference.end_ps} ps in {reference.label} "
                f"and at {candidate.end_ps} ps in {candidate.label}")
    return None


def main():
    parser = argparse.ArgumentParser(description="Compare two port traces sample by sample")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--run", help="name of the run, by default the reference file's name")
    parser.add_argument("--labels", nargs=2, metavar=("REFERENCE", "CANDIDATE"),
                        help="names of the two sides, by default their folders' names")
    arguments = parser.parse_args()

    run = arguments.run or os.path.basename(arguments.reference).removesuffix(".trace")
    labels = arguments.labels or [os.path.basename(os.path.dirname(os.path.abspath(path)))
                                  for path in (arguments.reference, arguments.candidate)]
    if labels[0] == labels[1]:
        labels = ["reference", "candidate"]

    try:
        reference = Trace(arguments.reference, labels[0])
        candidate = Trace(arguments.candidate, labels[1])
        difference = compare(reference, candidate)
    except TraceError as error:
        difference = str(error)

    if difference:
        print(f"FAIL {run}: {difference}")
        return 1
    print(f"PASS {run}: {reference.count} samples equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
