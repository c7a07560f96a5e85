#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

SRAM = "fakeregfile_128x64"
SRAM_COUNT = 16
SRAM_MW = 2.0
SLICES = 4


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def strings(value):
    if isinstance(value, dict):
        for item in value.values():
            yield from strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)
    elif isinstance(value, str):
        yield value


def main():
    parser = argparse.ArgumentParser(description="Power that the top's sign-off run counts at each SRAM and each partition.")
    parser.add_argument("instances", help="the top's power/instances.tsv")
    parser.add_argument("--top-report", required=True, help="the top's report.json")
    parser.add_argument("--slice-report", required=True, help="the partition's report.json")
    arguments = parser.parse_args()

    for path in (arguments.instances, arguments.top_report, arguments.slice_report):
        if not Path(path).is_file():
            fail(f"sram power: {path} is missing")
    rows = [line.split("\t") for line in Path(arguments.instances).read_text().splitlines()]
    if not rows or rows[0][:2] != ["instance", "cell"] or "total_w" not in rows[0]:
        fail(f"sram power: {arguments.instances} has no instance, cell and total_w columns")
    column = rows[0].index("total_w")
    power = {row[0]: (row[1], float(row[column]) * 1e3) for row in rows[1:] if len(row) > column}

    faults = 0
    srams = sorted((name, milliwatts) for name, (cell, milliwatts) in power.items() if cell == SRAM)
    low = [(name, milliwatts) for name, milliwatts in srams if milliwatts < SRAM_MW]
    if len(srams) != SRAM_COUNT:
        print(f"FAIL {len(srams)} {SRAM} instances counted, wanted {SRAM_COUNT}")
        faults += 1
    for name, milliwatts in low:
        print(f"  {name}: {milliwatts:.3f} mW")
    if srams:
        least = min(milliwatts for _, milliwatts in srams)
        verdict = "FAIL" if low else "PASS"
        faults += bool(low)
        print(f"{verdict} sram power: least {least:.3f} mW over {len(srams)} instances, {len(low)} below {SRAM_MW} mW")

    # the tables hold the abstract's own power, and the run adds the partition's signed-off power to each copy
    signed = json.loads(Path(arguments.slice_report).read_text()).get("figures", {}).get("power_mw")
    if signed is None:
        fail(f"partition load: {arguments.slice_report} has no power_mw figure")
    added = 0.0
    rounding = 0.0
    for text in strings(json.loads(Path(arguments.top_report).read_text())):
        found = re.search(r"each lagos_slice counts with the ([0-9.eE+-]+) mW of its own run", text)
        if found:
            added = float(found[1])
            # the top's report prints the figure rounded, so allow half its last digit
            digits = found[1].split(".")[1] if "." in found[1] else ""
            rounding = 0.5 * 10 ** -len(digits)
    print(f"partition signed-off power {signed:.3f} mW, added to each copy by the top's run {added:.3f} mW")
    for index in range(SLICES):
        name = f"u_slice{index}"
        if name not in power:
            print(f"FAIL partition load: {name} is not in {arguments.instances}")
            faults += 1
            continue
        load = power[name][1] + added
        verdict = "PASS" if load >= signed - rounding else "FAIL"
        faults += verdict == "FAIL"
        print(f"{verdict} partition load {name}: {load:.3f} mW ({power[name][1]:.3f} from the tables), at least {signed:.3f} mW wanted")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
