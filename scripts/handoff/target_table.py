#!/usr/bin/env python3
# ----------------------------------------------------------------------
# target_table.py             Specification targets against measured figures
# ----------------------------------------------------------------------
import argparse
import json
import re
import sys
from pathlib import Path

FIGURE_LINE = re.compile(r"^TARGET\s+(\S+)\s+(\S+)\s+(\S+)\s+(PASS|FAIL)\s*$")


def read_targets(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = re.split(r"\s{2,}", line.strip(), maxsplit=5)
        if len(fields) != 6:
            sys.exit(f"target_table: {path}: six columns wanted in '{line}'")
        if fields[0] == "target":
            continue
        target, limit, unit, source, file, figures = fields
        rows.append(dict(target=target, limit=limit, unit=unit, source=source,
                         file=file, figures=figures.split()))
    return rows


# TARGET lines of a check log or a hand-off report, each name once
def figure_lines(path):
    found = {}
    for line in path.read_text().splitlines():
        match = FIGURE_LINE.match(line)
        if match:
            name, value = match.group(1), match.group(2)
            if name in found:
                raise LookupError(f"{name} is given twice in {path}")
            found[name] = value
    return found


def measured(row, args):
    if row["source"] in ("check", "report"):
        folder = Path(args.logs if row["source"] == "check" else args.handoff)
        path = folder / row["file"]
        if not path.is_file():
            raise LookupError(f"{path} is missing")
        found = figure_lines(path)
        values = []
        for name in row["figures"]:
            if name not in found:
                raise LookupError(f"{path} has no figure {name}")
            if found[name] == "none":
                raise LookupError(f"{path} gives {name} as not measured")
            values.append((float(found[name]), found[name]))
        return values, str(path)
    if row["source"] == "signoff":
        path = Path(args.signoff) / row["file"] / "report.json"
        if not path.is_file():
            raise LookupError(f"{path} is missing")
        report = json.loads(path.read_text())
        values = []
        for name in row["figures"]:
            if name == "verdict":
                value = report.get("verdict")
            else:
                value = report.get("figures", {}).get(name)
            if value is None:
                raise LookupError(f"{path} has no figure {name}")
            values.append((value, shown(value)))
        return values, str(path)
    raise LookupError(f"unknown source {row['source']}")


def shown(value):
    if isinstance(value, str):
        return value
    if float(value).is_integer():
        return f"{value:.0f}"
    return f"{value:.3f}" if abs(value) < 10 else f"{value:.1f}"


# The worst of several figures, each a pair of value and text, and whether
# it keeps to the limit
def judge(limit, values):
    if limit.startswith("="):
        bad = [value for value in values if value[1] != limit[1:]]
        return (bad + values)[0][1], not bad
    if ".." in limit:
        low, high = (float(bound) for bound in limit.split(".."))
        worst = max(values, key=lambda value: max(low - value[0], value[0] - high))
        return worst[1], low <= worst[0] <= high
    for sign, pick, test in (("<=", max, lambda v, l: v <= l), (">=", min, lambda v, l: v >= l),
                             ("<", max, lambda v, l: v < l), (">", min, lambda v, l: v > l)):
        if limit.startswith(sign):
            bound = float(limit[len(sign):])
            worst = pick(values, key=lambda value: value[0])
            return worst[1], test(worst[0], bound)
    raise LookupError(f"limit {limit} can't be read")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--targets", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if not re.fullmatch(r"R\d+", args.run):
        sys.exit(f"target_table: the run must be named like R15, not '{args.run}'")

    table = []
    missing = []
    for row in read_targets(args.targets):
        try:
            values, path = measured(row, args)
            worst, kept = judge(row["limit"], values)
        except LookupError as error:
            missing.append(f"{row['target']}: {error}")
            continue
        names = " ".join(row["figures"])
        table.append((row["target"], row["limit"], worst, row["unit"],
                      "PASS" if kept else "FAIL", args.run, f"{path} {names}"))

    for line in missing:
        print(f"target_table: {line}")
    if missing:
        sys.exit(f"target_table: {len(missing)} targets without a measured figure")

    header = ("target", "limit", "measured", "unit", "verdict", "run", "source")
    widths = [max(len(row[column]) for row in table + [header]) for column in range(6)]
    with open(args.output, "w") as out:
        out.write(f"# Targets of the Mudlark-RF block specification against the figures of run {args.run}\n")
        out.write(f"# Generated by {sys.argv[0]} from {args.targets}\n")
        out.write("# The measured figure is the worst of those that its source names.\n")
        for row in [header] + table:
            out.write("  ".join(row[column].ljust(widths[column]) for column in range(6)))
            out.write(f"  {row[6]}\n")

    failing = [row[0] for row in table if row[4] == "FAIL"]
    print(f"target_table: {len(table)} targets of run {args.run} written to {args.output}, "
          f"{len(failing)} failing")
    for target in failing:
        print(f"target_table: FAIL {target}")


if __name__ == "__main__":
    main()
