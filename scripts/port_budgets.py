#!/usr/bin/env python3
"""Slice port budgets from flat timing"""

import argparse
import csv
import fnmatch
import sys
import tomllib
from pathlib import Path

COLUMNS = ["mode", "corner", "period_ps", "slice", "latency_ps", "direction", "group", "pin",
           "arrival_max", "required_max", "slack_max", "arrival_min", "required_min", "slack_min"]

# one representative port per group, for matching the configuration's names
REPRESENTATIVE = {
    "ing": "ing_data[0]", "egr_credit": "egr_credit", "ftc_ing": "ftc_ing_data[0]",
    "fto_ing_credit": "fto_ing_credit", "fto_egr": "fto_egr_data[0]", "ftc_egr_credit": "ftc_egr_credit",
    "core_rst_n": "core_rst_n", "cfg": "cfg_compress_en", "scan_en": "scan_en", "scan": "scan_in[0]",
    "egr": "egr_data[0]", "ing_credit": "ing_credit", "fto_ing": "fto_ing_data[0]",
    "ftc_ing_credit": "ftc_ing_credit", "ftc_egr": "ftc_egr_data[0]", "fto_egr_credit": "fto_egr_credit",
    "scan_out": "scan_out[0]",
}

# buses that join two slices: driver group and pin prefix, receiver group and
# pin prefix, and whether the outer slice drives
JOINS = [
    ("egr", "egr_", "fto_egr", "fto_egr_", True),
    ("ing_credit", "ing_credit", "fto_ing_credit", "fto_ing_credit", True),
    ("fto_ing", "fto_ing_", "ing", "ing_", False),
    ("fto_egr_credit", "fto_egr_credit", "egr_credit", "egr_credit", False),
]
OUTER_INNER = [("u_slice0", "u_slice1"), ("u_slice3", "u_slice2")]

# held by case analysis in both of the slice's modes, so shown but not judged
CONSTANT = {"scan_en"}


def fail(message):
    print(f"port budgets: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def read_toml(path):
    try:
        with open(path, "rb") as file:
            return tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def old_budget(entries, port, mode, key):
    """The configured [min, max] delay in ns: the last named entry that sets it, else '*'."""
    found = None
    for entry in entries:
        if key not in entry or ("modes" in entry and mode not in entry["modes"]):
            continue
        if entry["name"] == "*":
            found = found or entry[key]
        elif fnmatch.fnmatchcase(port, entry["name"]):
            found = entry[key]
    return found


def uncertainty(limits, mode):
    for clock in limits.get("timing", {}).get("clock", []):
        if clock["name"] in ("core_clk", "*") and mode in clock.get("modes", [mode]):
            hold, setup = clock["uncertainty_ns"]
            return hold * 1000.0, setup * 1000.0
    fail(f"no core_clk uncertainty for mode {mode} in the limits")


def read_table(path):
    rows = []
    try:
        with open(path, newline="") as file:
            reader = csv.DictReader(file, delimiter="\t")
            if reader.fieldnames != COLUMNS:
                fail(f"{path}: unexpected columns {reader.fieldnames}")
            for number, row in enumerate(reader, start=2):
                if None in row.values() or None in row:
                    fail(f"{path} line {number}: wrong field count")
                rows.append(row)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no pins")
    return rows


def number(text):
    return None if text == "-" else float(text)


def outside_delays(rows, hold_ps, setup_ps):
    """Worst outside delay per group and slice, as (max, min) in ps."""
    worst = {}
    for row in rows:
        period = float(row["period_ps"])
        latency = float(row["latency_ps"])
        key = (row["group"], row["direction"], row["slice"])
        if row["direction"] == "in":
            late = number(row["arrival_max"])
            early = number(row["arrival_min"])
            late = None if late is None else late - latency
            early = None if early is None else early - latency
        else:
            required_late = number(row["required_max"])
            required_early = number(row["required_min"])
            late = None if required_late is None else period + latency - setup_ps - required_late
            early = None if required_early is None else latency + hold_ps - required_early
        previous_late, previous_early = worst.get(key, (None, None))
        if late is not None and (previous_late is None or late > previous_late):
            previous_late = late
        if early is not None and (previous_early is None or early < previous_early):
            previous_early = early
        worst[key] = (previous_late, previous_early)
    return worst


def format_ns(value):
    return "-" if value is None else f"{value / 1000.0:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Rebuild the slice port budgets from flat timing reports.")
    parser.add_argument("--config", default="signoff/anser_slice.toml")
    parser.add_argument("--setup", required=True, help="slice_pins.tsv of the slow corner")
    parser.add_argument("--hold", help="slice_pins.tsv of the fast corner")
    parser.add_argument("--mode", default="func")
    arguments = parser.parse_args()

    config = read_toml(arguments.config)
    entries = config.get("timing", {}).get("port", [])
    if not entries:
        fail(f"{arguments.config} has no [[timing.port]] entries")
    limits = read_toml(Path(config["include"])) if "include" in config else config
    hold_ps, setup_ps = uncertainty(limits, arguments.mode)

    # take late delays from the slow corner and early ones from the fast corner
    print(f"reading {arguments.setup}" + (f" and {arguments.hold}" if arguments.hold else ""))
    late_rows = [row for row in read_table(arguments.setup) if row["mode"] == arguments.mode]
    if not late_rows:
        fail(f"{arguments.setup} holds no rows of mode {arguments.mode}")
    late = outside_delays(late_rows, hold_ps, setup_ps)
    early_rows = [row for row in read_table(arguments.hold) if row["mode"] == arguments.mode] if arguments.hold else []
    early = outside_delays(early_rows, hold_ps, setup_ps)
    slices = sorted({key[2] for key in late})

    header = ["group", "dir", "old max", "new max", "worst at", *slices, "old min", "new min"]
    lines = []
    exceeded = []
    for group, port in REPRESENTATIVE.items():
        direction = "in" if any(key[:2] == (group, "in") for key in late) else "out"
        budget = old_budget(entries, port, arguments.mode, "input_ns" if direction == "in" else "output_ns")
        if budget is None:
            fail(f"no {direction}put budget for {port} in {arguments.config}")
        per_slice = [late.get((group, direction, name), (None, None))[0] for name in slices]
        timed = [(value, name) for value, name in zip(per_slice, slices) if value is not None]
        new_max, worst_at = max(timed) if timed else (None, "-")
        early_values = [early.get((group, direction, name), (None, None))[1] for name in slices]
        early_values = [value for value in early_values if value is not None]
        new_min = min(early_values) if early_values else None
        # compare in whole picoseconds, as the table prints them
        if group not in CONSTANT:
            if new_max is not None and round(new_max) > round(budget[1] * 1000.0):
                exceeded.append(f"{group} late {format_ns(new_max)} ns over {budget[1]:.3f} ns")
            if new_min is not None and round(new_min) < round(budget[0] * 1000.0):
                exceeded.append(f"{group} early {format_ns(new_min)} ns under {budget[0]:.3f} ns")
        lines.append([group, direction, f"{budget[1]:.3f}", format_ns(new_max), worst_at,
                      *[format_ns(value) for value in per_slice], f"{budget[0]:.3f}", format_ns(new_min)])

    widths = [max(len(str(line[column])) for line in [header, *lines]) for column in range(len(header))]
    print(f"slice port budgets in ns, mode {arguments.mode}: outside delay from the mean clock arrival at each slice's flops")
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    for line in lines:
        print("  ".join(str(text).ljust(width) for text, width in zip(line, widths)))
    print("scan_en and test_mode are constant in the slice's modes, so their figures are not judged")
    if exceeded:
        print("port budgets: ERROR: flat timing uses more than the budget: " + "; ".join(exceeded),
              file=sys.stderr)
    else:
        print("every timed group stays within its budget")

    # The driver's output delay and the receiver's input delay on a joined
    # bus must leave room for both slices' inside times and the channel
    if arguments.mode != "func":
        print("joined buses are checked in func, since shift times the same paths at a longer period")
        sys.exit(1 if exceeded else 0)
    arrivals = {row["pin"]: number(row["arrival_max"]) for row in late_rows}
    period = float(late_rows[0]["period_ps"])
    short = []
    for driver_group, driver_prefix, receiver_group, receiver_prefix, outer_drives in JOINS:
        channel = None
        for outer, inner in OUTER_INNER:
            driver, receiver = (outer, inner) if outer_drives else (inner, outer)
            for row in late_rows:
                if row["slice"] != driver or row["group"] != driver_group:
                    continue
                name = row["pin"].split("/", 1)[1]
                receiver_pin = f"{receiver}/{receiver_prefix}{name[len(driver_prefix):]}"
                start, end = number(row["arrival_max"]), arrivals.get(receiver_pin)
                if start is None or end is None:
                    continue
                if channel is None or end - start > channel:
                    channel = end - start
        if channel is None:
            fail(f"no timed pin pair from {driver_group} to {receiver_group}")
        output = old_budget(entries, REPRESENTATIVE[driver_group], arguments.mode, "output_ns")[1] * 1000.0
        input_ = old_budget(entries, REPRESENTATIVE[receiver_group], arguments.mode, "input_ns")[1] * 1000.0
        need = period - setup_ps + channel
        print(f"joined {driver_group} to {receiver_group}: {output:.0f} + {input_:.0f} ps of budget, "
              f"{need:.1f} ps needed ({channel:.1f} ps of channel)")
        if output + input_ < need:
            short.append(f"{driver_group} to {receiver_group} short by {need - output - input_:.1f} ps")
    if short:
        print("port budgets: ERROR: joined budgets overlap: " + "; ".join(short), file=sys.stderr)
    else:
        print("every joined bus leaves room for both slices")
    if exceeded or short:
        sys.exit(1)


if __name__ == "__main__":
    main()
