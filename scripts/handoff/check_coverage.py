#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_coverage.py           Pin order and budgets against the documents
# ----------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

failures = []


def fail(message):
    failures.append(message)
    print(f"coverage: {message}")


# ----------------------------------------------------------------------
# Documents
# ----------------------------------------------------------------------
# Rows of a simple table by its title, split at the columns of its rule.
# A line with an empty first column, or with its first column alone
# filled, continues the row above.
def document_table(path, title):
    lines = Path(path).read_text().splitlines()
    try:
        start = next(at for at, line in enumerate(lines) if line.strip() == f".. table:: {title}")
    except StopIteration:
        sys.exit(f"coverage: {path} has no table '{title}'")
    rules = [at for at in range(start, len(lines)) if re.fullmatch(r"\s*=+( +=+)+\s*", lines[at])]
    if len(rules) < 3:
        sys.exit(f"coverage: table '{title}' of {path} is not closed")
    rule = lines[rules[0]]
    spans = [match.span() for match in re.finditer(r"=+", rule)]
    spans = [(begin, spans[column + 1][0] if column + 1 < len(spans) else None)
             for column, (begin, _) in enumerate(spans)]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        cells = [line[begin:end].strip() if end else line[begin:].strip() for begin, end in spans]
        if not any(cells):
            continue
        if rows and (not cells[0] or not any(cells[1:])):
            rows[-1] = [f"{above} {cell}".strip() for above, cell in zip(rows[-1], cells)]
        else:
            rows.append(cells)
    return rows


def names(text):
    return re.findall(r"``([^`]+)``", text)


def delay_ps(text):
    match = re.fullmatch(r"(in|out) (-?[\d.]+) (ps|ns)", text)
    if not match:
        sys.exit(f"coverage: budget '{text}' can't be read")
    value = float(match.group(2)) * (1000 if match.group(3) == "ns" else 1)
    return ("input" if match.group(1) == "in" else "output"), value


# ----------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------
def expected_pins(interface, integration):
    ports = {}
    for name, direction, width, _ in document_table(interface, "Ports of rf_slice"):
        ports[name] = ("input" if direction == "in" else "output", int(width))
    order = []
    for _, pins, count in document_table(integration, "Partition pin order from the lane end"):
        group = names(pins)
        bits = sum(ports[name][1] for name in group)
        if bits != int(count.replace(",", "")):
            fail(f"pin group {group[0]} .. {group[-1]} has {bits} pins, the table counts {count}")
        for name in group:
            direction, width = ports[name]
            bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
            order += [(bit, direction) for bit in bits]
    listed = {re.sub(r"\[\d+\]$", "", pin) for pin, _ in order}
    for name in ports:
        if name not in listed:
            fail(f"port {name} is missing from the pin order of the documents")
    return order


def check_pin_file(path, order):
    rows = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if line.startswith("#") or not fields or fields[0] == "pin":
            continue
        pin, direction, layer, edge, position, index = fields
        rows.append((pin, direction, layer, edge, float(position), int(index)))
    seen = {}
    for row in rows:
        seen.setdefault(row[0], []).append(row)
    wanted = dict(order)
    for pin in wanted:
        if pin not in seen:
            fail(f"{path}: pin {pin} is missing")
        elif len(seen[pin]) > 1:
            fail(f"{path}: pin {pin} is listed {len(seen[pin])} times")
        elif seen[pin][0][1] != wanted[pin]:
            fail(f"{path}: pin {pin} is an {seen[pin][0][1]}, the documents give {wanted[pin]}")
    for pin in seen:
        if pin not in wanted:
            fail(f"{path}: pin {pin} is not a port of the documents")
    edges = {row[3] for row in rows}
    layers = {row[2] for row in rows}
    if edges != {"E"} or layers != {"M4"}:
        fail(f"{path}: pins on edges {sorted(edges)} and layers {sorted(layers)}, all on E and M4 wanted")
    if [row[5] for row in sorted(rows, key=lambda row: row[5])] != list(range(len(rows))):
        fail(f"{path}: indices do not run from 0 to {len(rows) - 1}")
    by_index = sorted(rows, key=lambda row: row[5])
    if any(later[4] <= earlier[4] for earlier, later in zip(by_index, by_index[1:])):
        fail(f"{path}: positions do not rise with the index")

    # The lane end is the north end in R0, so the order runs down the indices
    from_lane_end = [row[0] for row in sorted(rows, key=lambda row: -row[5])]
    compare_order(path, "R0", from_lane_end, [name for name, _ in order])
    print(f"coverage: {path}: {len(rows)} pins, {len(order)} in the documents")


def compare_order(source, context, found, wanted):
    if found == wanted:
        return
    at = next((at for at, (a, b) in enumerate(zip(found, wanted)) if a != b), min(len(found), len(wanted)))
    fail(f"{source}: {context} order from the lane end departs from the documents at place {at}: "
         f"{found[at] if at < len(found) else 'end'} where {wanted[at] if at < len(wanted) else 'end'} is wanted")


def check_placed(path, order, integration):
    sides = {instance: (orientation, edge[0].upper(), lane_end)
             for instance, orientation, edge, lane_end in document_table(integration, "Partition pin sides")}
    copies = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if line.startswith("#") or not fields or fields[0] == "copy":
            continue
        copy, _, orient, edge, position, pin = fields
        copies.setdefault(copy, []).append((orient, edge, float(position), pin))
    wanted = [name for name, _ in order]
    for instance, (orientation, edge, lane_end) in sides.items():
        pins = copies.get(instance)
        if not pins:
            fail(f"{path}: copy {instance} is not placed")
            continue
        orients = {pin[0] for pin in pins}
        edges = {pin[1] for pin in pins}
        if orients != {orientation}:
            fail(f"{path}: {instance} is placed {sorted(orients)}, the documents give {orientation}")
        if edges != {edge}:
            fail(f"{path}: {instance} has pins on {sorted(edges)}, the documents give {edge}")
        found = [pin[3] for pin in sorted(pins, key=lambda pin: pin[2], reverse=lane_end == "north")]
        compare_order(path, f"{instance} ({orientation})", found, wanted)
    for copy in copies:
        if copy not in sides:
            fail(f"{path}: copy {copy} is not in the documents")
    print(f"coverage: {path}: {len(copies)} placed copies, {len(sides)} in the documents")


# ----------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------
def expected_budgets(specification):
    budgets = {}
    for ports, mode, latest, earliest in document_table(specification, "Partition port budgets"):
        direction, max_ps = delay_ps(latest)
        _, min_ps = delay_ps(earliest)
        for mode_name in ("func", "shift") if mode == "both" else (mode,):
            for group in names(ports):
                budgets[(group, mode_name)] = (direction, max_ps, min_ps)
    return budgets


def read_budget_file(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split(None, 7)
        if line.startswith("#") or not fields or fields[0] == "group":
            continue
        group, width, direction, clock, max_ps, min_ps, mode = fields[:7]
        note = fields[7] if len(fields) > 7 else ""
        if (group, mode) in rows:
            fail(f"{path}: {group} is given twice in {mode}")
        rows[(group, mode)] = dict(width=int(width), direction=direction, clock=clock,
                                   max=max_ps, min=min_ps, note=note)
    return rows


def check_budget_file(path, budgets, order, clocks):
    rows = read_budget_file(path)
    widths = {}
    for pin, _ in order:
        group = re.sub(r"\[\d+\]$", "", pin)
        widths[group] = widths.get(group, 0) + 1
    for (group, mode), (direction, max_ps, min_ps) in sorted(budgets.items()):
        row = rows.get((group, mode))
        if row is None:
            fail(f"{path}: no {mode} budget for {group}")
            continue
        found = (row["direction"], row["max"], row["min"])
        if found != (direction, f"{max_ps:g}", f"{min_ps:g}"):
            fail(f"{path}: {group} in {mode} is {' '.join(found)}, the specification gives "
                 f"{direction} {max_ps:g} {min_ps:g}")
        if row["width"] != widths.get(group):
            fail(f"{path}: {group} is {row['width']} wide, the pin order gives {widths.get(group)}")
    for group, mode in sorted(rows):
        if (group, mode) not in budgets and group not in clocks:
            fail(f"{path}: {group} in {mode} has a budget that the specification lacks")
    for group in clocks:
        for mode in ("func", "shift"):
            if not rows.get((group, mode), {}).get("note", "").startswith("clock"):
                fail(f"{path}: {group} is not given as the clock in {mode}")
    print(f"coverage: {path}: {len(rows)} rows, {len(budgets)} budgets in the specification")
    return rows


# Each budget of the file must have been measured in every copy at every
# corner, as the target figures u_sliceN_<group>_<max|min>_<corner>
def check_contexts(rows, logs, copies, clocks):
    for log in logs:
        match = re.search(r"port_budgets_(func|shift)_(ss|ff)\.log$", log)
        if not match:
            sys.exit(f"coverage: {log} is not named port_budgets_<mode>_<corner>.log")
        mode, corner = match.groups()
        figures = {}
        for line in Path(log).read_text().splitlines():
            fields = line.split()
            if len(fields) == 5 and fields[0] == "TARGET":
                figures[fields[1]] = (fields[2], fields[4])
        measured = 0
        for (group, row_mode), row in sorted(rows.items()):
            if row_mode != mode or group in clocks:
                continue
            if row["note"].startswith("held at"):
                print(f"coverage: {group} is held by case analysis in {mode} and has no margin to measure")
                continue
            for copy in copies:
                for side in ("max", "min"):
                    name = f"{copy}_{group}_{side}_{corner}"
                    if name not in figures:
                        fail(f"{log}: {name} was not measured")
                    elif figures[name][1] != "PASS":
                        fail(f"{log}: {name} is {figures[name][0]} ps, the budget does not hold")
                    else:
                        measured += 1
        print(f"coverage: {log}: {measured} budget sides held in {len(copies)} copies")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--interface", required=True)
    parser.add_argument("--integration", required=True)
    parser.add_argument("--specification", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--budgets", required=True)
    parser.add_argument("--budget-logs", nargs="+", required=True)
    args = parser.parse_args()

    order = expected_pins(args.interface, args.integration)
    check_pin_file(args.pins, order)
    check_placed(args.placed, order, args.integration)
    copies = [row[0] for row in document_table(args.integration, "Partition pin sides")]
    clocks = {"clk"}
    rows = check_budget_file(args.budgets, expected_budgets(args.specification), order, clocks)
    check_contexts(rows, args.budget_logs, copies, clocks)

    if failures:
        sys.exit(f"coverage: {len(failures)} failures")
    print("coverage: every pin in the documented order and every budget held in every copy")


if __name__ == "__main__":
    main()
