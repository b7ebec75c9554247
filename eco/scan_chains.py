"""Insert the change's flops into a chain of the released scan chain list.

usage: scan_chains.py RELEASED_CHAINS INSERT OUTPUT

INSERT names the register that the new flops go ahead of on its first line
and the new flops, in shift order, on the lines after it.
"""
import sys


def fail(message):
    print(f"FAIL scan_chains: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: scan_chains.py RELEASED_CHAINS INSERT OUTPUT")
    released, insert, output = sys.argv[1:]
    names = [line.strip() for line in open(insert) if line.strip()]
    if len(names) < 2:
        fail(f"{insert} names no flop to insert")
    before, added = names[0], names[1:]
    chains = []
    for line in open(released):
        if line.startswith("chain "):
            fields = line.split()
            if len(fields) != 3:
                fail(f"cannot parse line: {line.strip()}")
            chains.append([fields[1], int(fields[2]), []])
        elif line.strip():
            if not chains:
                fail(f"flop before any chain: {line.strip()}")
            chains[-1][2].append(line.strip())
    found = 0
    for chain in chains:
        if len(chain[2]) != chain[1]:
            fail(f"chain {chain[0]} lists {len(chain[2])} flops, its header {chain[1]}")
        if before in chain[2]:
            index = chain[2].index(before)
            chain[2][index:index] = added
            chain[1] += len(added)
            found += 1
    if found != 1:
        fail(f"{before} is on {found} chains")
    with open(output, "w") as handle:
        for name, count, flops in chains:
            handle.write(f"chain {name} {count}\n")
            for flop in flops:
                handle.write(f"  {flop}\n")


if __name__ == "__main__":
    main()
