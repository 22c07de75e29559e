#!/usr/bin/env python3
# Routed delay of every clock-domain crossing net against the crossing list.
import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_hold import Sdf, SdfError, split_pin  # noqa: E402

LOGIC_CELL = re.compile(r"LUT4|CCU2C|DPR16X4|_COMB")
RESET_PORT = re.compile(r"^(LSR|RST)")
COLUMNS = ("name", "match", "from_clock", "to_clock", "budget_ns", "method")
OPTIONAL_COLUMNS = ("hold_window_ns", "insertion_ns")
# A row with insertion_ns is judged on the SDF: its budget bounds the routed
# interconnect of the net alone, and insertion_ns bounds the routing of the
# launching clock from its PLL output to the source register, because the
# report's net delay counts both with the clock-to-output time.
PLL_CELL = "EHXPLLL"

# A row whose method starts with one of these names its kind. Reset rows may
# be driven by an OR of reset registers, and a RAM row has no routed net.
RESET_METHOD = "reset synchronizer"
RAM_METHOD = "ram "


def clock_of(event):
    # ports and asynchronous pins carry no clock
    if not event or event == "<async>":
        return ""
    parts = event.split(None, 1)
    if len(parts) != 2 or parts[0] not in ("posedge", "negedge"):
        raise ValueError(f"unparsed clock event '{event}'")
    return parts[1]


def load_crossings(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        fields = tuple(reader.fieldnames or ())
        if fields[:len(COLUMNS)] != COLUMNS or any(field not in OPTIONAL_COLUMNS for field in fields[len(COLUMNS):]):
            sys.exit(f"{path}: columns must be {','.join(COLUMNS)}, then optionally {','.join(OPTIONAL_COLUMNS)}")
        for line, row in enumerate(reader, start=2):
            method = (row["method"] or "").strip().lower()
            kind = "reset" if method.startswith(RESET_METHOD) else "ram" if method.startswith(RAM_METHOD) else "net"
            try:
                budget = row["budget_ns"].strip()
                rows.append({
                    "name": row["name"],
                    "kind": kind,
                    "match": re.compile(row["match"]),
                    "from": re.compile(row["from_clock"]),
                    "to": re.compile(row["to_clock"]),
                    "budget": None if kind == "ram" and not budget else float(budget),
                    "method": row["method"],
                    "insertion": float(row["insertion_ns"]) if (row.get("insertion_ns") or "").strip() else None,
                    "arcs": [],
                })
            except (re.error, ValueError, TypeError, AttributeError) as error:
                sys.exit(f"{path}:{line}: {error}")
    if not rows:
        sys.exit(f"{path}: no crossings listed")
    return rows


def crossing_arcs(report):
    nets = report.get("detailed_net_timings")
    if nets is None:
        sys.exit("report has no detailed_net_timings section (run nextpnr with --detailed-timing-report)")
    for net in nets:
        launch = clock_of(net.get("event", ""))
        for endpoint in net.get("endpoints", []):
            capture = clock_of(endpoint.get("event", ""))
            if not launch or not capture or launch == capture:
                continue
            delay = endpoint.get("delay")
            if not isinstance(delay, list) or len(delay) != 2:
                raise ValueError(f"net {net['net']}: unparsed delay {delay!r}")
            yield {
                "net": net["net"],
                "driver": net["driver"],
                "from": launch,
                "to": capture,
                "cell": endpoint["cell"],
                "port": endpoint["port"],
                "delay": max(delay),
            }


def sdf_net_delay(sdf, arc):
    # routed interconnect from the driver's output to the endpoint, in ns
    sink = f"{arc['cell']}/{arc['port']}"
    entry = sdf.driver.get(sink)
    if entry is None:
        raise SdfError(f"no INTERCONNECT into {sink}")
    source, (_, high) = entry
    if split_pin(source)[0] != arc["driver"]:
        raise SdfError(f"{sink} is driven by {source} in the SDF, by {arc['driver']} in the report")
    return high / 1000.0, source


def sdf_clock_insertion(sdf, instance):
    # interconnect and buffer delays from a PLL output to the clock pin of
    # instance, in ns, with the PLL output pin
    clock_pins = [pin for pin in sdf.driver if split_pin(pin)[0] == instance and split_pin(pin)[1] == "CLK"]
    if len(clock_pins) != 1:
        raise SdfError(f"{instance}: {len(clock_pins)} clock pins in the SDF")
    total, cursor, seen = 0.0, clock_pins[0], set()
    while True:
        if cursor in seen or cursor not in sdf.driver:
            raise SdfError(f"{instance}: clock traced to {cursor}, which is not a {PLL_CELL} output")
        seen.add(cursor)
        source, (_, high) = sdf.driver[cursor]
        total += high
        owner, port = split_pin(source)
        if sdf.cell_type.get(owner) == PLL_CELL:
            return total / 1000.0, source
        inputs = [arc for arc in sdf.arcs.get(owner, ()) if arc[2] == port and arc[1] is None]
        if len(inputs) != 1:
            raise SdfError(f"{instance}: clock traced to {source}, which is not a {PLL_CELL} output")
        total += inputs[0][3][1]
        cursor = f"{owner}/{inputs[0][0]}"


def judge_on_sdf(rows, sdf_path, errors):
    # rows with insertion_ns take their net delays from the SDF
    wanted = [row for row in rows if row["insertion"] is not None and row["arcs"]]
    if not wanted:
        return
    if sdf_path is None:
        for row in wanted:
            errors.append(f"{row['name']}: the row bounds routed delay and clock insertion, which need --sdf")
        return
    try:
        with open(sdf_path) as handle:
            sdf = Sdf(handle.read())
    except OSError as error:
        sys.exit(f"{sdf_path}: {error.strerror}")
    except SdfError as error:
        sys.exit(f"{sdf_path}: {error}")
    for row in wanted:
        insertion = {}
        for arc in row["arcs"]:
            try:
                arc["report_delay"] = arc["delay"]
                arc["delay"], _ = sdf_net_delay(sdf, arc)
                if arc["driver"] not in insertion:
                    insertion[arc["driver"]] = sdf_clock_insertion(sdf, arc["driver"])
            except SdfError as error:
                errors.append(f"{row['name']}: {error}")
        for driver, (delay, root) in sorted(insertion.items()):
            print(f"{row['name']}: clock {root} to {driver}/CLK {delay:.3f} ns, budget {row['insertion']:.2f} ns")
            if delay > row["insertion"]:
                errors.append(f"{row['name']}: clock {root} to {driver}/CLK is {delay:.3f} ns, "
                              f"budget {row['insertion']:.2f} ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("crossings")
    parser.add_argument("report")
    parser.add_argument("--list", action="store_true", help="print every crossing net")
    parser.add_argument("--sdf", help="SDF of the same routed design, for rows with insertion_ns")
    args = parser.parse_args()

    rows = load_crossings(args.crossings)
    with open(args.report) as handle:
        report = json.load(handle)

    errors = []
    try:
        arcs = list(crossing_arcs(report))
    except ValueError as error:
        sys.exit(f"{args.report}: {error}")

    for arc in arcs:
        for row in rows:
            # A row matches on the net, its driver or the capturing cell, since
            # synthesis may name a crossing net after any register behind it.
            named = any(row["match"].search(arc[key]) for key in ("net", "driver", "cell"))
            if named and row["from"].search(arc["from"]) and row["to"].search(arc["to"]):
                row["arcs"].append(arc)
                break
        else:
            row = None
            errors.append(f"unlisted crossing net {arc['net']} ({arc['from']} -> {arc['to']}, {arc['delay']:.3f} ns)")

        # A crossing must leave a register, so a glitch never reaches the other
        # clock. The one exception is an OR of resets into a reset synchronizer.
        reset_join = row is not None and row["kind"] == "reset" and RESET_PORT.match(arc["port"])
        if LOGIC_CELL.search(arc["driver"]) and not reset_join:
            errors.append(f"crossing net {arc['net']} ({arc['from']} -> {arc['to']}) is driven by logic cell {arc['driver']}")
        if row is not None and row["kind"] == "ram":
            errors.append(f"{row['name']}: RAM row matches routed net {arc['net']}")

    judge_on_sdf(rows, args.sdf, errors)

    print(f"{'crossing':28s} {'nets':>5s} {'worst ns':>9s} {'budget':>7s}  method")
    for row in rows:
        worst = max((arc["delay"] for arc in row["arcs"]), default=None)
        shown = f"{worst:9.3f}" if worst is not None else "     none"
        budget = f"{row['budget']:7.2f}" if row["budget"] is not None else "      -"
        print(f"{row['name']:28s} {len(row['arcs']):5d} {shown} {budget}  {row['method']}")
        if row["kind"] == "ram":
            continue
        if worst is None:
            errors.append(f"listed crossing {row['name']} matched no routed net")
        elif worst > row["budget"]:
            over = [arc for arc in row["arcs"] if arc["delay"] > row["budget"]]
            for arc in sorted(over, key=lambda a: -a["delay"])[:10]:
                errors.append(f"{row['name']}: net {arc['net']} to {arc['cell']}.{arc['port']} is {arc['delay']:.3f} ns, budget {row['budget']:.2f} ns")
        if args.list:
            for arc in row["arcs"]:
                print(f"    {arc['net']} -> {arc['cell']}.{arc['port']} {arc['delay']:.3f}")

    for error in errors:
        print("ERROR:", error)
    if errors:
        sys.exit(1)
    print(f"{len(arcs)} crossing nets, all listed and within budget")


if __name__ == "__main__":
    main()
