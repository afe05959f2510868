#!/usr/bin/env python3
"""Stage-by-stage comparison of clean builds: stage_table.py CHECKOUT [CHECKOUT ...] > TABLE.rst

Each stage's database is hashed with its checkout's path replaced by a fixed name, since synthesis keeps the
source paths, and the stage's figures are read from its report."""

import hashlib
import re
import sys
from pathlib import Path

STAGES = [
    ("synthesis", "flow/synth/tansy_ecc.v", None),
    ("floorplan", "flow/2_floorplan.odb", None),
    ("power grid", "flow/3_pdn.odb", None),
    ("placement", "flow/4_place.odb", ("flow/reports/4_place.txt", [
        ("cells", r"^placed cells: (\d+)"), ("area um2", r"^cell area ([\d.]+)")])),
    ("tree", "flow/5_cts.odb", ("flow/reports/5_cts.txt", [
        ("setup", r"^setup WNS (\S+) ps"), ("hold FF", r"^hold WNS (\S+) ps at FF"),
        ("hold buffers", r"after (\d+) hold buffers")])),
    ("route, global route", None, ("flow/reports/6_route.txt", [
        ("setup", r"^after global route: setup WNS (\S+) ps"), ("hold FF", r"^after global route: .*hold WNS (\S+) ps at FF")])),
    ("route, repair", None, ("flow/reports/6_route.txt", [
        ("setup", r"^after repair: setup WNS (\S+) ps"), ("hold FF", r"^after repair: .*hold WNS (\S+) ps at FF")])),
    ("route", "flow/6_route.odb", ("flow/reports/6_route.txt", [("markers", r"^detailed route markers: (\d+)")])),
    ("closure, extracted before", None, ("flow/reports/6_closure.txt", [
        ("setup", r"^before: setup WNS (\S+) ps"), ("hold FF", r"^before: .*hold WNS (\S+) ps at FF")])),
    ("closure", "flow/6_closure.odb", ("flow/reports/6_closure.txt", [
        ("setup", r"^after: setup WNS (\S+) ps"), ("hold FF", r"^after: .*hold WNS (\S+) ps at FF"),
        ("hold buffers", r"\((\d+) hold buffers\)"), ("route", r"^detailed route tries: (.*)$")])),
    ("final (DEF)", "flow/final/tansy_ecc.def", ("flow/reports/6_final.txt", [
        ("cells", r"^cells (\d+)"), ("setup", r"^setup WNS (\S+) ps"), ("hold FF", r"^hold WNS (\S+) ps")])),
    ("change order (DEF)", "eco/final/tansy_ecc_eco.def", ("eco/reports/eco_final.txt", [
        ("changed cells", r"^added, removed and moved (\d+)"), ("setup", r"^setup WNS (\S+) ps"),
        ("hold FF", r"^hold WNS (\S+) ps at FF")])),
]


def digest(path, checkout):
    data = path.read_bytes().replace(str(checkout).encode() + b"/", b"CHECKOUT/")
    return hashlib.sha256(data).hexdigest()[:12]


def figures(report, patterns):
    if not report.exists():
        return "no report"
    text = report.read_text()
    found = []
    for label, pattern in patterns:
        match = re.search(pattern, text, re.M)
        found.append(f"{label} {match.group(1) if match else '?'}")
    return ", ".join(found)


def main():
    checkouts = [Path(name).resolve() for name in sys.argv[1:]]
    if len(checkouts) < 2:
        sys.exit("usage: stage_table.py CHECKOUT CHECKOUT [...]")
    header = ["stage"] + [f"build {index + 1} hash" for index in range(len(checkouts))] + ["same"] \
        + [f"build {index + 1} figures" for index in range(len(checkouts))]
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - " + "\n     - ".join(header))
    for name, output, report in STAGES:
        hashes = []
        for checkout in checkouts:
            path = checkout / "build" / output if output else None
            hashes.append(digest(path, checkout) if path and path.exists() else ("missing" if path else ""))
        same = "" if not output else ("yes" if len(set(hashes)) == 1 and "missing" not in hashes else "no")
        values = [figures(checkout / "build" / report[0], report[1]) if report else "" for checkout in checkouts]
        print("   * - " + "\n     - ".join([name] + hashes + [same] + values))


if __name__ == "__main__":
    main()
