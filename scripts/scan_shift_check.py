#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

LISTING_LINE = re.compile(r"^(\d+) (\S+) (\S+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
SCAN_FLOP = re.compile(r"^SDF([HL])x\w+_ASAP7_75t_\w+$")

STREAM_LINE = re.compile(r"^scan_(in|out) (\d+) ([01xz]+)$")
DONE_LINE = re.compile(r"^scan_shift done (\d+) chains (\d+) cycles$")
FINISH_LINE = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\d+[munpf]?s\)$")

# Times in quarter cycles: scan_in is launched at 1, the rising edges come
# at multiples of 4 and the falling edges two quarters later.
LAUNCH = 1
EDGE_PHASE = {"H": 0, "L": 2}


class CheckError(Exception):
    pass


def scan_flops(netlist):
    masters = {}
    for line in netlist.read_text().splitlines():
        match = INSTANCE.match(line)
        if not match:
            continue
        master, name = match.groups()
        edge = SCAN_FLOP.match(master)
        if edge:
            masters[name.lstrip("\\")] = edge.group(1)
    if not masters:
        raise CheckError(f"{netlist}: no scan flops")
    return masters


def read_listing(listing):
    chains = {}
    seen = set()
    previous = None
    for number, line in enumerate(listing.read_text().splitlines(), 1):
        match = LISTING_LINE.match(line)
        if not match:
            raise CheckError(f"{listing}:{number}: unparsed line: {line!r}")
        index, clock, name = int(match.group(1)), match.group(2), match.group(3)
        # OpenDB escapes the bus brackets of flattened names
        name = re.sub(r"\\(.)", r"\1", name)
        if name in seen:
            raise CheckError(f"{listing}:{number}: {name} is listed twice")
        seen.add(name)
        if index != previous and index in chains:
            raise CheckError(f"{listing}:{number}: chain {index} is split")
        previous = index
        chains.setdefault(index, {"clock": clock, "flops": []})
        if chains[index]["clock"] != clock:
            raise CheckError(f"{listing}:{number}: chain {index} changes clock to {clock}")
        chains[index]["flops"].append(name)
    if not chains:
        raise CheckError(f"{listing}: no chains")
    first = min(chains)
    if sorted(chains) != list(range(first, first + len(chains))):
        raise CheckError(f"{listing}: chain numbers {sorted(chains)} are not consecutive")
    return chains


def expected_shift(edges):
    time = LAUNCH
    for edge in edges:
        phase = EDGE_PHASE[edge]
        time += (phase - time) % 4 or 4
    return math.ceil(time / 4), len(edges) % 2


def expectations(groups):
    chains = {}
    for group in groups:
        try:
            listing, netlist, offset = group.split(":")
            offset = int(offset)
        except ValueError:
            raise CheckError(f"--chains {group}: expected LISTING:NETLIST:PORT_OFFSET")
        masters = scan_flops(pathlib.Path(netlist))
        listed = read_listing(pathlib.Path(listing))
        count = sum(len(chain["flops"]) for chain in listed.values())
        if count != len(masters):
            raise CheckError(f"{listing} lists {count} flops, {netlist} has {len(masters)} scan flops")
        for index, chain in listed.items():
            missing = [name for name in chain["flops"] if name not in masters]
            if missing:
                raise CheckError(f"{listing}: chain {index}: {missing[0]} is no scan flop of {netlist}")
            edges = [masters[name] for name in chain["flops"]]
            port = offset + index
            if port in chains:
                raise CheckError(f"scan port {port} is listed twice")
            latency, inversion = expected_shift(edges)
            # A falling-edge flop behind a rising-edge one takes the bit
            # in the same shift cycle, so falling-edge flops must lead.
            order = "".join(edges)
            problem = ""
            if "HL" in order:
                problem = f"falling-edge flop {chain['flops'][order.index('HL') + 1]} follows a rising-edge flop"
            chains[port] = {
                "source": f"{pathlib.Path(listing).parent.name} {index}",
                "clock": chain["clock"],
                "flops": len(edges),
                "falling": edges.count("L"),
                "latency": latency,
                "inversion": inversion,
                "problem": problem,
            }
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"scan ports {sorted(chains)} are not 0 to {len(chains) - 1}")
    return chains


def read_log(log):
    streams = {"in": {}, "out": {}}
    done = None
    for number, line in enumerate(log.read_text().splitlines(), 1):
        match = STREAM_LINE.match(line)
        if match:
            direction, port, bits = match.group(1), int(match.group(2)), match.group(3)
            if port in streams[direction]:
                raise CheckError(f"{log}:{number}: scan_{direction} {port} appears twice")
            streams[direction][port] = bits
            continue
        match = DONE_LINE.match(line)
        if match and done is None:
            done = (int(match.group(1)), int(match.group(2)))
            continue
        if FINISH_LINE.match(line) and done is not None:
            continue
        raise CheckError(f"{log}:{number}: unparsed line: {line[:120]!r}")
    if done is None:
        raise CheckError(f"{log}: the simulation did not finish")
    chains, cycles = done
    for direction in streams:
        if sorted(streams[direction]) != list(range(chains)):
            raise CheckError(f"{log}: scan_{direction} streams {sorted(streams[direction])} for {chains} chains")
        if any(len(bits) != cycles for bits in streams[direction].values()):
            raise CheckError(f"{log}: a stream is not {cycles} cycles long")
    return streams, chains, cycles


# The stream ends with the inverted or plain zeros that follow the walking
# bit, so its last bit gives the inversion and the last bit that differs is
# the walking bit.
def measure(sent, seen):
    if "1" not in sent:
        return None, None, "no walking bit in the input stream"
    walk = sent.rindex("1")
    tail = seen[-1]
    if tail not in "01":
        return None, None, f"output ends in {tail}"
    last = len(seen.rstrip(tail)) - 1
    if last < 0 or seen[last] != ("1" if tail == "0" else "0"):
        return None, None, "walking bit not seen"
    latency = last - walk
    if latency < 1:
        return None, None, "walking bit seen before it was sent"
    inversion = int(tail)
    errors = 0
    first_error = None
    for cycle in range(latency, len(seen)):
        want = str(int(sent[cycle - latency]) ^ inversion)
        if seen[cycle] != want:
            errors += 1
            first_error = cycle if first_error is None else first_error
    if errors:
        return latency, inversion, f"{errors} bits differ from cycle {first_error}"
    return latency, inversion, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", action="append", required=True,
                        help="LISTING:NETLIST:PORT_OFFSET, once for each listing; a chain's scan port is its number plus the offset")
    parser.add_argument("--cycles", action="store_true",
                        help="print the shift cycles that the simulation needs and stop")
    parser.add_argument("--log")
    args = parser.parse_args()

    try:
        expected = expectations(args.chains)
        if args.cycles:
            print(max(chain["latency"] for chain in expected.values()) + len(expected) + 128)
            return 0
        if not args.log:
            raise CheckError("--log is required")
        streams, chains, cycles = read_log(pathlib.Path(args.log))
        if chains != len(expected):
            raise CheckError(f"the simulation shifted {chains} chains, the listings give {len(expected)}")
    except (CheckError, OSError) as error:
        print(f"scan shift: FAIL: {error}")
        return 1

    failed = 0
    print(f"{'port':>4} {'listing':<18} {'clock':<10} {'flops':>5} {'falling':>7}"
          f" {'expected':>9} {'measured':>9}  result")
    for port in sorted(expected):
        chain = expected[port]
        latency, inversion, problem = measure(streams["in"][port], streams["out"][port])
        problem = chain["problem"] or problem
        if not problem and (latency, inversion) != (chain["latency"], chain["inversion"]):
            problem = "length or inversion differs from the listing"
        failed += bool(problem)
        measured = "-" if latency is None else f"{latency}/{'inv' if inversion else 'pos'}"
        print(f"{port:>4} {chain['source']:<18} {chain['clock']:<10} {chain['flops']:>5} {chain['falling']:>7}"
              f" {chain['latency']:>5}/{'inv' if chain['inversion'] else 'pos'} {measured:>9}  {problem or 'pass'}")
    flops = sum(chain["flops"] for chain in expected.values())
    if failed:
        print(f"scan shift: FAIL: {failed} of {len(expected)} chains")
        return 1
    print(f"scan shift: PASS: {len(expected)} chains, {flops} flops, {cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
