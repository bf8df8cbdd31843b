#!/usr/bin/env python3
"""usage: drift_classes.py STAGE_PATHS FINAL_PATHS STAGE

The paths are those stage_drift.tcl writes with DRIFT_PATHS. Synthesis and placement are timed with ideal
clocks, later stages with the built tree.
"""
import json
import math
import re
import sys

ADDED = re.compile(r"^(place|rebuffer|split|clone|load_slew|wire|input|output)\d+$")
HOLD = re.compile(r"^hold\d+$")
CLASSES = [
    ("clock", "built tree against ideal clocks (launch less capture, net of CRPR)"),
    ("setup", "setup time of the capturing cell"),
    ("launch", "clock to output of the launching cell"),
    ("wire", "wire delay"),
    ("buffers", "repair buffers added after the stage"),
    ("hold", "hold buffers"),
    ("cells", "other cells (sizing, load and slew)"),
]


def read_checks(path):
    text = open(path).read()
    start = text.find('{"checks"')
    if start < 0:
        sys.exit(f"{path}: no path report")
    checks = [check for check in json.loads(text[start:])["checks"] if check.get("type") == "check"]
    if not checks:
        sys.exit(f"{path}: no path")
    return checks


def is_gate(point):
    return point.get("cell", "").startswith("ICG")


def split_path(check, ideal):
    source = check["source_path"]
    clock_path = check.get("source_clock_path", [])
    first = source[0]["arrival"]
    if not source[0].get("instance"):
        launch_latency, launch = first, 0.0
    else:
        launch_latency = 0.0 if ideal or not clock_path else clock_path[-1]["arrival"]
        launch = first - launch_latency
    parts = dict(wire=0.0, buffers=0.0, hold=0.0, cells=0.0)
    for before, after in zip(source, source[1:]):
        delay = after["arrival"] - before["arrival"]
        instance = after.get("instance")
        if instance and instance == before.get("instance"):
            if HOLD.match(instance):
                parts["hold"] += delay
            elif ADDED.match(instance):
                parts["buffers"] += delay
            else:
                parts["cells"] += delay
        else:
            parts["wire"] += delay
    gate_delay = 0.0
    for before, after in zip(clock_path, clock_path[1:]):
        if is_gate(before) and after.get("instance") == before.get("instance"):
            gate_delay += after["arrival"] - before["arrival"]
    row = {key: value * 1e12 for key, value in parts.items()}
    row.update(
        slack=check["slack"] * 1e12,
        capture=(check["required_time"] + check["margin"]) * 1e12,
        setup=check["margin"] * 1e12,
        latency=launch_latency * 1e12,
        launch=launch * 1e12,
        gate_delay=gate_delay * 1e12,
        gated_launch=any(is_gate(point) for point in clock_path),
        gated_capture=any(is_gate(point) for point in check.get("target_clock_path", [])),
        gate_endpoint=check["endpoint"].endswith("/ENA"),
        hold_count=sum(1 for point in source if HOLD.match(point.get("instance", "")) and point["pin"].endswith("/Y")),
        start=check["startpoint"].rsplit("/", 1)[0],
    )
    return row


def worst_tenth(values):
    ordered = sorted(values)
    return ordered[math.ceil(0.9 * len(ordered)) - 1]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    stage_name = sys.argv[3]
    ideal = stage_name in ("synth", "place")
    stage = {check["endpoint"]: split_path(check, ideal) for check in read_checks(sys.argv[1])}
    final = {check["endpoint"]: split_path(check, False) for check in read_checks(sys.argv[2])}
    rows = []
    for endpoint, routed in final.items():
        early = stage.get(endpoint)
        if early is None:
            continue
        row = dict(
            endpoint=endpoint,
            drift=early["slack"] - routed["slack"],
            clock=early["capture"] - routed["capture"] + routed["latency"] - early["latency"],
            setup=routed["setup"] - early["setup"],
            launch=routed["launch"] - early["launch"],
            same_start=early["start"] == routed["start"],
        )
        for key in ("wire", "buffers", "hold", "cells"):
            row[key] = routed[key] - early[key]
        for key in ("gated_launch", "gated_capture", "gate_endpoint", "hold_count", "gate_delay"):
            row[key] = routed[key]
        residue = row["drift"] - sum(row[key] for key, _ in CLASSES)
        if abs(residue) > 2.0:
            sys.exit(f"{endpoint}: the classes leave {residue:.1f} ps of the drift")
        rows.append(row)
    if not rows:
        sys.exit("no endpoint is timed at both stages")

    limit = worst_tenth([row["drift"] for row in rows])
    worst = [row for row in rows if row["drift"] >= limit]
    print(f"{stage_name}: {len(rows)} endpoints, worst tenth from {limit:+.1f} ps ({len(worst)} endpoints)")
    print(f"{'class':<8} {'mean, all':>10} {'mean, worst tenth':>18}  description")
    for key, description in CLASSES:
        every = sum(row[key] for row in rows) / len(rows)
        tenth = sum(row[key] for row in worst) / len(worst)
        print(f"{key:<8} {every:>10.1f} {tenth:>18.1f}  {description}")
    print(f"{'drift':<8} {sum(row['drift'] for row in rows) / len(rows):>10.1f} "
          f"{sum(row['drift'] for row in worst) / len(worst):>18.1f}")
    for label, selected in (("all", rows), ("worst tenth", worst)):
        count = len(selected)
        print(f"{stage_name} {label}: same start point {sum(row['same_start'] for row in selected)} of {count}, "
              f"gated launch {sum(row['gated_launch'] for row in selected)}, "
              f"gate enable endpoints {sum(row['gate_endpoint'] for row in selected)}, "
              f"hold buffers on the path {sum(row['hold_count'] > 0 for row in selected)}, "
              f"gate delay on gated launch {sum(row['gate_delay'] for row in selected if row['gated_launch']) / max(1, sum(row['gated_launch'] for row in selected)):.1f} ps")

    if not ideal:
        return

    # the margin if the stage saw the gate delay on gated registers and hold repair kept off setup paths
    gate_delays = [row["gate_delay"] for row in rows if row["gated_launch"]]
    gate_delay = sum(gate_delays) / len(gate_delays) if gate_delays else 0.0
    seen_gates = [row["drift"] - gate_delay * (row["gated_launch"] - row["gated_capture"]) for row in rows]
    seen_both = [value - row["hold"] for value, row in zip(seen_gates, rows)]
    print(f"{stage_name}: margin {math.ceil(limit)} ps as measured, {math.ceil(worst_tenth(seen_gates))} ps with "
          f"{gate_delay:.1f} ps of gate delay on gated registers, {math.ceil(worst_tenth(seen_both))} ps also without "
          f"hold buffers on setup paths")


if __name__ == "__main__":
    main()
