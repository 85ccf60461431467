#!/usr/bin/env python3
"""Power by part from sign-off's per-instance power table.

Reads power/instances.tsv of a `signoff run` folder (columns instance, cell, internal_w, switching_w, leakage_w,
total_w) and prints the dynamic power of the clock network, the registers, the SRAMs and the other logic, the
leakage of all of them, and the total, in mW. The integration notes' power table is written from its output.

Parts, by instance name and cell:
  SRAMs          the RM_IHPSG13_* macros
  clock network  the tree's buffers, dummy loads and delay buffers (clkbuf*, clkload*, delaybuf*), the flow's own
                 clock buffers (clock_*), and the clock gates (*gcp*)
  registers      scan flops (sg13g2_sdf*) and lockup latches (sg13g2_dllrq*)
  other logic    every other instance, fill included (it draws nothing)

A missing file or column, a line that does not parse, a figure that is not finite, a negative leakage, or a total that differs from the
parts' sum by more than 0.01% fails with exit status 1.

Usage: power_parts.py SIGNOFF_FOLDER [SIGNOFF_FOLDER ...]
"""
import csv
import math
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("clock network", "registers", "SRAMs", "other logic")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|delaybuf|clock_)")


def fail(message):
    print(f"power_parts: {message}", file=sys.stderr)
    sys.exit(1)


def part_of(instance, cell):
    if cell.startswith("RM_IHPSG13_"):
        return "SRAMs"
    if CLOCK_NAME.match(instance) or "gcp" in cell:
        return "clock network"
    if cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_dllrq"):
        return "registers"
    return "other logic"


def read(folder):
    path = f"{folder}/power/instances.tsv"
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    dynamic = dict.fromkeys(PARTS, 0.0)
    counts = dict.fromkeys(PARTS, 0)
    leakage = 0.0
    total = 0.0
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or tuple(header) != COLUMNS:
            fail(f"{path}: header {header} is not {' '.join(COLUMNS)}")
        lines = 0
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{path}:{number}: {len(row)} fields, expected {len(COLUMNS)}")
            try:
                internal, switching, leak, whole = (float(value) for value in row[2:])
            except ValueError:
                fail(f"{path}:{number}: a power figure does not parse: {row}")
            # An antenna diode's internal power reads a few pW below zero
            if leak < 0 or not all(math.isfinite(value) for value in (internal, switching, leak, whole)):
                fail(f"{path}:{number}: a leakage figure is negative or a figure is not finite: {row}")
            part = part_of(row[0], row[1])
            dynamic[part] += whole - leak
            counts[part] += 1
            leakage += leak
            total += whole
            lines += 1
    if lines == 0:
        fail(f"{path}: no instances")
    if counts["SRAMs"] == 0 or counts["registers"] == 0 or counts["clock network"] == 0:
        fail(f"{path}: a part has no instance: {counts}")
    if abs(sum(dynamic.values()) + leakage - total) > 1e-4 * total:
        fail(f"{path}: the parts do not add up to the total")
    return dynamic, counts, leakage, total


def main():
    if len(sys.argv) < 2:
        fail("usage: power_parts.py SIGNOFF_FOLDER [SIGNOFF_FOLDER ...]")
    results = [read(folder) for folder in sys.argv[1:]]
    print("part\t" + "\t".join(sys.argv[1:]))
    for part in PARTS:
        print(part + "\t" + "\t".join(
            f"{dynamic[part] * 1e3:.1f} mW ({counts[part]} instances)" for dynamic, counts, _, _ in results))
    print("leakage\t" + "\t".join(f"{leakage * 1e3:.2f} mW" for _, _, leakage, _ in results))
    print("total\t" + "\t".join(f"{total * 1e3:.1f} mW" for _, _, _, total in results))


if __name__ == "__main__":
    main()
