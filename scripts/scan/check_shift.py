#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_shift.py              Scan streams against the traced chains
# ----------------------------------------------------------------------
import argparse
import re
import sys

# Clean bits behind the measured length for a shift to count as found
MIN_OVERLAP = 64

INVERT = str.maketrans("01", "10")


class InputError(Exception):
    pass


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"can't read {path}: {error}")


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
def read_chains(path):
    chains = {}
    gates = None
    for line in read_lines(path):
        words = line.split()
        if len(words) == 4 and words[0] == "clock_gates" and words[2] == "scan_en":
            gates = (int(words[1]), int(words[3]))
            continue
        if len(words) >= 3 and words[0] == "chain" and words[2] == "broken":
            chains[int(words[1])] = {"broken": " ".join(words[3:])}
            continue
        if len(words) != 12 or words[0] != "chain":
            raise InputError(f"{path}: unparsed line '{line}'")
        fields = dict(zip(words[0::2], words[1::2]))
        partitions = []
        if fields["partitions"] != "-":
            for item in fields["partitions"].split(","):
                master, instance, index = item.split(":")
                partitions.append((master, instance, int(index)))
        chains[int(fields["chain"])] = {
            "flops": int(fields["flops"]),
            "inverters": int(fields["inverters"]),
            "clock": fields["clock"],
            "end": int(fields["end"]),
            "partitions": partitions,
        }
    if not chains:
        raise InputError(f"{path}: no chains")
    if gates is None:
        raise InputError(f"{path}: no clock gate count")
    return chains, gates


def read_stitch_log(path):
    counts = {}
    for line in read_lines(path):
        match = re.match(r"scan_stitch: chain (\d+)(?: on \S+)?, (\d+) flops$", line)
        if match:
            counts[int(match.group(1))] = int(match.group(2))
    if not counts:
        raise InputError(f"{path}: no chain lines")
    return counts


def read_streams(path, chains):
    streams = {"in": {}, "out": {}}
    for line in read_lines(path):
        words = line.split()
        if len(words) != 3 or words[0] not in streams or not re.fullmatch(r"[01x]+", words[2]):
            raise InputError(f"{path}: unparsed line '{line[:80]}'")
        streams[words[0]][int(words[1])] = words[2]
    for side in streams:
        if sorted(streams[side]) != sorted(chains):
            raise InputError(f"{path}: {side} streams of chains {sorted(streams[side])}, "
                             f"database has {sorted(chains)}")
    for number in chains:
        if len(streams["in"][number]) != len(streams["out"][number]):
            raise InputError(f"{path}: streams of chain {number} differ in length")
    return streams


# ----------------------------------------------------------------------
# Expected chains
# ----------------------------------------------------------------------
# A level's chain with the segments of its partitions added in. Returns
# the flops in the database, the flops that the stitch reported, whether
# the chain inverts, and its problems.
def expected(number, chain, stitched, partitions):
    if "broken" in chain:
        return None, None, None, [f"database trace broken, {chain['broken']}"]

    problems = []
    if "," in chain["clock"]:
        problems.append(f"flops on {chain['clock'].replace(',', ' and ')}")
    elif chain["clock"] == "none":
        problems.append("no clock port found behind its flops")
    if chain["end"] != number:
        problems.append(f"ends at scan_out[{chain['end']}]")
    flops = chain["flops"]
    inversions = chain["flops"] + chain["inverters"]
    if number in stitched:
        reported = stitched[number]
    elif chain["flops"] == 0:
        reported = 0
    else:
        reported = None
        problems.append("not in the stitch log")

    for master, instance, index in chain["partitions"]:
        if master not in partitions:
            problems.append(f"no trace of {master} ({instance})")
            continue
        segments, segment_stitched = partitions[master]
        segment = segments.get(index)
        if segment is None or "broken" in segment:
            problems.append(f"{instance} chain {index} is not traced")
            continue
        if segment["end"] != index:
            problems.append(f"{instance} chain {index} ends at scan_out[{segment['end']}]")
        flops += segment["flops"]
        inversions += segment["flops"] + segment["inverters"]
        if reported is not None and index in segment_stitched:
            reported += segment_stitched[index]
        else:
            reported = None

    if reported is not None and reported != flops:
        problems.append(f"stitch reported {reported}, database has {flops}")
    return flops, reported, inversions % 2, problems


# ----------------------------------------------------------------------
# Measured chains
# ----------------------------------------------------------------------
# Smallest delay, with its polarity, at which the sink repeats the source
def measure(source, sink):
    length = len(source)
    inverted = source.translate(INVERT)
    for delay in range(length - MIN_OVERLAP + 1):
        tail = sink[delay:]
        if tail == source[:length - delay]:
            return delay, 0
        if tail == inverted[:length - delay]:
            return delay, 1
    return None


def judge(number, streams, flops, polarity, problems):
    found = measure(streams["in"][number], streams["out"][number])
    if found is None:
        problems.append(f"scan_out[{number}] repeats no shift of scan_in[{number}]")
        for other in sorted(streams["in"]):
            if other == number or len(streams["in"][other]) != len(streams["out"][number]):
                continue
            crossed = measure(streams["in"][other], streams["out"][number])
            if crossed:
                problems.append(f"it follows scan_in[{other}] after {crossed[0]}")
                break
        return "-", "-"

    simulated, measured = found
    if flops is not None and simulated != flops:
        problems.append(f"length {simulated}, database {flops}")
    if polarity is not None and measured != polarity:
        problems.append("inverted" if measured else "not inverted")
    return simulated, "yes" if measured else "no"


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan streams against the traced chains")
    parser.add_argument("--level", required=True)
    parser.add_argument("--streams", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--partition", action="append", default=[],
                        metavar="MASTER=CHAINS:STITCH_LOG")
    args = parser.parse_args()

    # An input that can't be read gives status 2, so that it is never
    # taken for a failing chain
    try:
        chains, gates = read_chains(args.chains)
        stitched = read_stitch_log(args.stitch_log)
        partitions = {}
        for item in args.partition:
            master, _, paths = item.partition("=")
            chain_path, _, log_path = paths.partition(":")
            partitions[master] = (read_chains(chain_path)[0], read_stitch_log(log_path))
        streams = read_streams(args.streams, chains)
    except InputError as error:
        print(f"check_shift: {error}")
        return 2

    print(f"{'Chain':>5}  {'Clock':<8} {'Stitched':>8} {'Database':>8} {'Simulated':>9}  "
          f"{'Inverted':<8} Result")
    failed = 0
    for number in sorted(chains):
        flops, reported, polarity, problems = expected(number, chains[number], stitched, partitions)
        simulated, inverted = judge(number, streams, flops, polarity, problems)
        failed += bool(problems)
        print(f"{number:>5}  {chains[number].get('clock', '-'):<8} "
              f"{'-' if reported is None else reported:>8} {'-' if flops is None else flops:>8} "
              f"{simulated:>9}  {inverted:<8} {'FAIL ' + '; '.join(problems) if problems else 'PASS'}")

    # A gate that clocks no chain flop is judged from the database alone
    count, on_enable = gates
    result = "PASS" if count == on_enable else f"FAIL {count - on_enable} without it"
    failed += count != on_enable
    print(f"\nClock gates with SE from scan_en: {on_enable} of {count}  {result}")

    print(f"{args.level}: {len(chains) + 1 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
