#!/usr/bin/env python3
# ============================================================================
# verdict_table.py : one table of own checks and sign-off verdicts
# ============================================================================

import argparse
import json
import sys
from pathlib import Path


# Log of each own check target, as checks.mk names it
LOG_NAMES = [
    ("check-vt-", "vt_mix_"),
    ("check-plan-", "floorplan_"),
    ("check-scan-", "scan_shift_"),
    ("check-flat-", "flat_timing_"),
    ("check-latency", "latency"),
    ("check-fourstate", "fourstate"),
]


def first_failure(log_folder, check):
    for prefix, log_prefix in LOG_NAMES:
        if check.startswith(prefix):
            log = log_folder / f"{log_prefix}{check[len(prefix):]}.log"
            break
    else:
        return ""
    if not log.is_file():
        return f"no log {log}"
    lines = log.read_text(errors="replace").splitlines()
    failures = [line for line in lines if line.startswith("FAIL ")]
    if failures:
        return failures[0][5:] + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else "")
    return lines[-1] if lines else "empty log"


def own_rows(status_path, expected):
    seen = {}
    if status_path.is_file():
        for line in status_path.read_text().splitlines():
            parts = line.split()
            if len(parts) == 2 and parts[0] in ("PASS", "FAIL"):
                seen[parts[1]] = parts[0]
    rows = []
    for check in expected:
        verdict = seen.get(check, "FAIL")
        if check not in seen:
            note = "not run"
        elif verdict == "FAIL":
            note = first_failure(status_path.parent, check)
        else:
            note = ""
        rows.append((check, verdict, note))
    return rows


def level_rows(name, folder):
    report_path = folder / "report.json"
    if not report_path.is_file():
        return [(f"signoff {name}", "FAIL", f"no report in {folder}")]
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        return [(f"signoff {name}", "FAIL", f"report unreadable: {error}")]

    verdict = report.get("verdict", "missing")
    misses = []
    for check, result in report.get("checks", {}).items():
        if result.get("status") in ("pass", "n/a"):
            continue
        items = [item["name"] for item in result.get("items", []) if item.get("status") not in ("pass", "n/a")]
        shown = ", ".join(items[:3]) + (f" and {len(items) - 3} more" if len(items) > 3 else "")
        misses.append(f"{check} ({shown})" if shown else check)
    not_run = report.get("not_run", [])

    # Only a whole run that passes signs a level off
    ok = verdict == "PASS" and not report.get("early", False)
    note = "; ".join(misses) if misses else ""
    if not_run:
        note = (note + "; " if note else "") + f"not run: {', '.join(map(str, not_run))}"
    return [(f"signoff {name}", "PASS" if ok else "FAIL", f"SIGNOFF {verdict}" + (f": {note}" if note else ""))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--own", type=Path, required=True)
    parser.add_argument("--checks", nargs="+", required=True)
    parser.add_argument("--level", action="append", default=[])
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rows = own_rows(args.own, args.checks)
    for entry in args.level:
        name, folder = entry.split("=", 1)
        rows.extend(level_rows(name, Path(folder)))

    width = max(len(row[0]) for row in rows)
    lines = [f"| {'Check'.ljust(width)} | Verdict | Note |", f"|{'-' * (width + 2)}|---------|------|"]
    for check, verdict, note in rows:
        lines.append(f"| {check.ljust(width)} | {verdict.ljust(7)} | {note} |")
    failed = sum(1 for row in rows if row[1] != "PASS")
    lines.append("")
    lines.append(f"{len(rows) - failed} of {len(rows)} passed" + ("" if failed else ", signed off"))

    text = "\n".join(lines) + "\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
