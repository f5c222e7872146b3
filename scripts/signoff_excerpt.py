#!/usr/bin/env python3
"""Writes the excerpt of a sign-off run that goes with the hand-off views."""

import argparse
import hashlib
import json
import sys
from pathlib import Path

# Checks whose items integration reads in full
DETAILED = ["placement", "macros", "grid", "routing", "antenna", "power", "ir", "drc", "lvs", "corners",
            "parasitics", "slack", "clocks", "electrical", "sdc", "constrained", "exceptions"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", type=Path, required=True, help="sign-off output folder")
    parser.add_argument("--inputs", type=Path, nargs="+", required=True, help="files the run must have judged")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    report_path = args.run / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        print(f"cannot read {report_path}: {error}")
        return 1

    lines = [f"Sign-off run {args.run} (signoff {report.get('version', '?')}), design {report.get('name')}, "
             f"verdict {report.get('verdict')}", ""]

    # The run must be of these very files.
    lines.append("Inputs")
    for path in args.inputs:
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        recorded = report.get("inputs", {}).get(str(path))
        if recorded != digest:
            print(f"{report_path} judged another {path} (recorded {recorded}, now {digest}): run the sign-off again")
            return 1
        lines.append(f"  {path}  sha256 {digest}")
    lines.append("")

    checks = report.get("checks", {})
    lines.append("Checks")
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        lines.append(f"  {check.get('status', '?').upper():5} {name:12} {passed} of {len(items)} items passed")
    lines.append(f"  not run: {', '.join(report.get('not_run', [])) or 'none'}")

    for name in DETAILED:
        check = checks.get(name)
        if check is None:
            continue
        lines += ["", f"{name} ({check.get('status')}, {check.get('seconds', 0):.0f} s)"]
        for item in check.get("items", []):
            lines.append(f"  {item.get('status', '?'):5} {item.get('name')}: {item.get('text', '')}")
        for note in check.get("notes", []):
            lines.append(f"  note: {note}")

    lines += ["", "Figures"]
    for name, value in sorted(report.get("figures", {}).items()):
        lines.append(f"  {name} = {value:.6g}" if isinstance(value, (int, float)) else f"  {name} = {value}")

    args.out.write_text("\n".join(lines) + "\n")
    print(f"{args.out}: verdict {report.get('verdict')}, {len(checks)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
