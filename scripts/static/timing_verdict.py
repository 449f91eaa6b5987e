#!/usr/bin/env python3
# Flat timing verdict

import sys
from pathlib import Path


def read_figures(path):
    figures = {"crossing": []}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "crossing":
            figures["crossing"].append(words[1:])
        elif len(words) == 2:
            figures[words[0]] = words[1]
        else:
            raise ValueError(f"{path}: unread line '{line}'")
    for key in ("parasitics", "clocks", "warnings", "spef_warnings", "worst", "total"):
        if key not in figures:
            raise ValueError(f"{path}: no {key} figure")
    return figures


def main():
    report_dir = Path(sys.argv[1])
    failures = 0
    notes = []

    # Read the four sessions
    sessions = {}
    for view in ("flat", "abstract"):
        for corner in ("slow", "fast"):
            path = report_dir / f"{view}_{corner}.txt"
            try:
                sessions[view, corner] = read_figures(path)
            except (OSError, ValueError) as error:
                print(f"FAIL flat_timing: cannot read the {view} session at the {corner} corner ({error})")
                return 1

    # Compare the flat figures with the top's own on the block's views
    print("Whole design, flat against the block's Liberty views (ps)")
    print(f"  {'figure':28} {'flat':>10} {'views':>10}")
    rows = (("setup WNS, slow", "slow", "worst"), ("setup TNS, slow", "slow", "total"),
            ("hold worst, fast", "fast", "worst"), ("hold TNS, fast", "fast", "total"),
            ("constraint warnings, slow", "slow", "warnings"), ("parasitic warnings, slow", "slow", "spef_warnings"))
    for label, corner, key in rows:
        print(f"  {label:28} {sessions['flat', corner][key]:>10} {sessions['abstract', corner][key]:>10}")

    # List the worst block pins, with the slack that the views give them
    for corner, check in (("slow", "setup"), ("fast", "hold")):
        print(f"\nWorst {check} paths across a block boundary, {corner} corner (ps)")
        print(f"  {'block pin':32} {'flat':>8} {'views':>8}  startpoint -> endpoint")
        view_slack = {row[0]: row[1] for row in sessions["abstract", corner]["crossing"]}
        for pin, slack, start, end in sessions["flat", corner]["crossing"][:10]:
            print(f"  {pin:32} {slack:>8} {view_slack.get(pin, 'none'):>8}  {start} -> {end}")

    # Judge the flat figures
    print()
    for corner, check in (("slow", "setup"), ("fast", "hold")):
        figures = sessions["flat", corner]
        worst = float(figures["worst"])
        total = float(figures["total"])
        verdict = "PASS" if worst >= 0 else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} flat_{check}: worst slack {worst:+.1f} ps, TNS {total:.1f} ps at the {corner} corner"
              f" (limit: slack >= 0)")
        if figures["parasitics"] == "0":
            notes.append(f"the {corner} session read no parasitics")
        if figures["clocks"] != "propagated":
            notes.append(f"the {corner} session kept ideal clocks")
    warnings = int(sessions["flat", "slow"]["warnings"])
    verdict = "PASS" if warnings == 0 else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} flat_constraints: {warnings} warnings while the constraints were read on the flat netlist"
          f" (limit: 0)")
    unread = sum(int(sessions["flat", corner]["spef_warnings"]) for corner in ("slow", "fast"))
    verdict = "PASS" if unread == 0 else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} flat_parasitics: {unread} warnings while the parasitics were read (limit: 0)")
    for note in notes:
        print(f"note: {note}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
