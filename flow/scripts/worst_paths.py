"""Five worst setup and hold paths of each mode, from a sign-off run's timing reports.

Usage: python3 worst_paths.py LEVEL SIGNOFF_DIR [LEVEL SIGNOFF_DIR ...]

Reads timing/MODE/CORNER/setup.rpt and hold.rpt of each sign-off folder (every path group and
corner that sign-off reported) and prints, for each level and mode, the five paths of least
slack of each check with their corner, group, start and end. A folder without timing reports,
or a report whose path has no slack line, stops the script with an error.
"""
import pathlib
import re
import sys


def paths(report):
    text = report.read_text()
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    found = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if group is None or slack is None:
            sys.exit(f"{report}: a path from {start} has no path group or slack line")
        found.append((float(slack.group(1)), group.group(1), start, end))
    return found


def main(args):
    if len(args) < 2 or len(args) % 2:
        sys.exit(__doc__)
    for level, folder in zip(args[::2], args[1::2]):
        timing = pathlib.Path(folder) / "timing"
        modes = sorted(p for p in timing.glob("*") if p.is_dir())
        if not modes:
            sys.exit(f"{timing}: no timing reports")
        for mode in modes:
            for check in ("setup", "hold"):
                rows = []
                reports = sorted(mode.glob(f"*/{check}.rpt"))
                if not reports:
                    sys.exit(f"{mode}: no {check} report")
                for report in reports:
                    rows += [(slack, report.parent.name, group, start, end)
                             for slack, group, start, end in paths(report)]
                rows.sort(key=lambda row: row[0])
                print(f"{level}, mode {mode.name}, {check}: five worst of {len(rows)} reported paths")
                for slack, corner, group, start, end in rows[:5]:
                    print(f"  {slack:+8.4f} ns  {corner:16s} {group:14s} {start} -> {end}")
                print()


if __name__ == "__main__":
    main(sys.argv[1:])
