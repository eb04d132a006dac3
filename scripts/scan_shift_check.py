#!/usr/bin/env python3
import argparse
import sys

BALANCE_LIMIT = 1.02
WINDOW = 64


def read_map(path):
    lengths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or line.startswith("chain\t") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[3] not in ("scan", "lockup") or not fields[0].isdigit():
                sys.exit(f"scan check: {path}:{number}: unparsed line: {line.rstrip()}")
            chain = int(fields[0])
            lengths.setdefault(chain, 0)
            if fields[3] == "scan":
                lengths[chain] += 1
    return lengths


def read_dump(path):
    inputs, outputs, config = [], [], None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("# scan_config"):
                config = int(line.split()[2])
                continue
            fields = line.split()
            try:
                scan_in, scan_out = int(fields[0], 16), int(fields[1], 16)
            except (IndexError, ValueError):
                sys.exit(f"scan check: {path}:{number}: unparsed line: {line.rstrip()}")
            inputs.append(scan_in)
            outputs.append(scan_out)
    if not inputs:
        sys.exit(f"scan check: {path} holds no shift cycles")
    return inputs, outputs, config


def measure(sent, seen):
    # The bit sent in cycle t shows at scan_out after the edge of cycle
    # t + length - 1, inverted or not.
    cycles = len(sent)
    for delay in range(cycles - WINDOW):
        for inverted in (0, 1):
            if all(seen[t] == sent[t - delay] ^ inverted for t in range(delay, cycles)):
                return delay + 1, inverted
    return None, None


parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=("dsu_partition", "dsu_top"), required=True)
parser.add_argument("--config", choices=("parallel", "concatenated"), required=True)
parser.add_argument("--partition-map", required=True)
parser.add_argument("--top-map")
parser.add_argument("--dump", required=True)
arguments = parser.parse_args()

partition = read_map(arguments.partition_map)
if sorted(partition) != list(range(12)):
    sys.exit(f"scan check: {arguments.partition_map} has chains {sorted(partition)}, not 0 to 11")

# EXPECTED CHAINS
# Port, name and map length
expected = []
if arguments.level == "dsu_partition":
    for chain in range(12):
        expected.append((chain, f"partition chain {chain}", partition[chain]))
else:
    top = read_map(arguments.top_map)
    if sorted(top) != list(range(8)):
        sys.exit(f"scan check: {arguments.top_map} has chains {sorted(top)}, not 0 to 7")
    if arguments.config == "parallel":
        for part in range(8):
            for chain in range(12):
                expected.append((12 * part + chain, f"u_part{part} chain {chain}", partition[chain]))
        for chain in range(8):
            expected.append((96 + chain, f"top chain {chain}", top[chain]))
    else:
        for chain in range(8):
            expected.append((chain, f"top chain {chain} + u_part{chain} chains 0-11",
                             top[chain] + sum(partition.values())))

inputs, outputs, config = read_dump(arguments.dump)
if arguments.level == "dsu_top":
    wanted = 1 if arguments.config == "concatenated" else 0
    if config != wanted:
        print(f"scan {arguments.level} {arguments.config}: SCAN_CONFIG reads back {config}, not {wanted}: FAIL")
        sys.exit(1)

cycles = len(inputs)
if max(length for _, _, length in expected) + WINDOW > cycles:
    sys.exit(f"scan check: {cycles} shift cycles are too few for the longest chain")

# CHAINS
failed = False
measured = {}
for port, name, length in expected:
    sent = [(value >> port) & 1 for value in inputs]
    seen = [(value >> port) & 1 for value in outputs]
    found, inverted = measure(sent, seen)
    if found is None:
        print(f"  port {port:3d} {name}: no bit arrives within {cycles} cycles (map {length}): FAIL")
        failed = True
        continue
    measured[port] = found
    verdict = "ok"
    if found != length or inverted != length % 2:
        verdict = "FAIL"
        failed = True
    polarity = "inverted" if inverted else "true"
    print(f"  port {port:3d} {name}: {found} flops, arrives {polarity} (map {length}, "
          f"{'inverted' if length % 2 else 'true'}): {verdict}")

if arguments.level == "dsu_top" and arguments.config == "concatenated":
    stray = any(value >> 8 for value in outputs)
    print(f"scan {arguments.level} {arguments.config}: scan_out[103:8] held at 0: {'FAIL' if stray else 'PASS'}")
    failed |= stray

# SUMMARY
def balance(label, lengths):
    if not lengths:
        return True
    ratio = max(lengths) / min(lengths)
    ok = ratio <= BALANCE_LIMIT
    print(f"scan {label}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"balance {ratio:.4f} (limit {BALANCE_LIMIT}): {'PASS' if ok else 'FAIL'}")
    return ok


arrived = sum(1 for port, _, _ in expected if port in measured)
print(f"scan {arguments.level} {arguments.config}: {arrived} of {len(expected)} chains shift with the "
      f"map's length and polarity: {'FAIL' if failed else 'PASS'}")
if arguments.level == "dsu_partition":
    failed |= not balance("dsu_partition chains", list(measured.values()))
elif arguments.config == "parallel":
    for part in range(8):
        failed |= not balance(f"dsu_top u_part{part} chains",
                              [measured[port] for port in range(12 * part, 12 * part + 12) if port in measured])
    failed |= not balance("dsu_top top chains", [measured[port] for port in range(96, 104) if port in measured])
else:
    failed |= not balance("dsu_top concatenated chains", list(measured.values()))

sys.exit(1 if failed else 0)
