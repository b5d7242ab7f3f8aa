#!/usr/bin/env python3
"""Figures of two sign-off runs of one level, side by side, as a reStructuredText table.

Usage: runs/compare.py BEFORE/report.json AFTER/report.json [LABEL_BEFORE LABEL_AFTER]

Reads the report.json that `signoff run` writes into its output folder and prints
the verdict, the checks that did not pass, and the main figures of each run. It
only copies what the command measured; it judges nothing. A figure or check that
a report lacks stops the script with an error, so a short report is never shown
as a zero. The run records' before-and-after tables are made with it.
"""
import json
import re
import sys

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")


def load(path):
    with open(path) as handle:
        report = json.load(handle)
    for key in ("verdict", "figures", "checks"):
        if key not in report:
            sys.exit(f"{path}: no '{key}' in the report")
    return report


def figure(report, key, scale=1.0, digits=3):
    figures = report["figures"]
    if key not in figures:
        sys.exit(f"{report['_path']}: no figure {key}")
    return f"{figures[key] * scale:,.{digits}f}"


def item_text(report, check, pattern):
    """Text of the first item of a check whose name matches pattern"""
    if check not in report["checks"]:
        sys.exit(f"{report['_path']}: no check {check}")
    for item in report["checks"][check].get("items", []):
        if re.fullmatch(pattern, item["name"]):
            return item["text"]
    sys.exit(f"{report['_path']}: no item {pattern} in check {check}")


def worst(report, check, pattern, unit):
    """Worst value and pin count of an electrical or clock item, as sign-off wrote it"""
    text = item_text(report, check, pattern)
    over = re.match(r"(\d+) pins over", text)
    value = re.search(r"worst \S+ ([0-9.]+) " + unit, text) or re.match(r"([0-9.]+) " + unit, text)
    if not value:
        sys.exit(f"{report['_path']}: cannot read {check} {pattern}: {text}")
    return f"{value.group(1)} {unit}" + (f", {over.group(1)} over" if over else "")


def not_passed(report):
    names = [f"{name} ({check['status']})" for name, check in report["checks"].items()
             if check["status"] not in ("pass", "n/a")]
    return ", ".join(names) if names else "none"


def rows(report):
    result = [
        ("verdict", report["verdict"]),
        ("checks not passed", not_passed(report)),
    ]
    for mode in ("func",):
        for corner in CORNERS:
            result.append((f"setup slack {mode} {corner} (ns)", figure(report, f"setup_slack_{mode}_{corner}_ns")))
        for corner in CORNERS:
            result.append((f"hold slack {mode} {corner} (ns)", figure(report, f"hold_slack_{mode}_{corner}_ns")))
    result += [
        ("worst transition func ss", worst(report, "electrical", r"slew/func/ss_100C_1v60", "ns")),
        ("worst capacitance func ss", worst(report, "electrical", r"capacitance/func/ss_100C_1v60", "fF")),
        ("register clock slew func tt", worst(report, "clocks", r"slew/func/tt_025C_1v80", "ps")),
        ("port skew clk_smp func ss", worst(report, "clocks", r"port_skew/func/ss_100C_1v60/clk_smp", "ns")),
        ("antenna", item_text(report, "antenna", r"nets")),
        ("DRC markers", figure(report, "drc_violations", digits=0)),
        ("router violations", figure(report, "router_violations", digits=0)),
        ("static IR drop (%)", figure(report, "ir_drop_pct")),
        ("die area (um2)", figure(report, "die_area_um2", digits=0)),
        ("standard-cell area (um2)", figure(report, "cell_area_um2", digits=0)),
        ("cells and macros over the core (%)", figure(report, "utilisation_pct", digits=1)),
        ("placed cells", figure(report, "placed_cells", digits=0)),
        ("power (mW)", figure(report, "power_mw", digits=1)),
    ]
    return result


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__)
    before, after = (load(path) for path in sys.argv[1:3])
    before["_path"], after["_path"] = sys.argv[1:3]
    labels = sys.argv[3:5] if len(sys.argv) == 5 else ["before", "after"]
    pairs = list(zip(rows(before), rows(after)))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - figure")
    for label in labels:
        print(f"     - {label}")
    for (name, old), (_, new) in pairs:
        print(f"   * - {name}")
        print(f"     - {old}")
        print(f"     - {new}")


if __name__ == "__main__":
    main()
