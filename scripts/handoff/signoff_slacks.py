#!/usr/bin/env python3
# ----------------------------------------------------------------------
# signoff_slacks.py           Worst slacks of one mode and corner
# ----------------------------------------------------------------------
"""Print the sign-off report's worst setup and hold slacks in ps."""
import json
import sys

ITEMS = ("setup", "output_setup", "hold", "output_hold")


def main():
    report, mode, corner = sys.argv[1:4]
    with open(report) as stream:
        items = json.load(stream)["checks"]["slack"]["items"]
    found = {}
    for item in items:
        kind, item_mode, item_corner = item["name"].split("/")
        if kind in ITEMS and item_mode == mode and item_corner == corner:
            found[kind] = float(item["text"].split()[0]) * 1000.0
    missing = [kind for kind in ITEMS if kind not in found]
    if missing:
        sys.exit(f"signoff_slacks: {report} has no {', '.join(missing)} for {mode}/{corner}")
    for kind in ITEMS:
        print(f"{kind:13s} {found[kind]:12.4f}")


if __name__ == "__main__":
    main()
