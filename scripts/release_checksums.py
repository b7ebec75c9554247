#!/usr/bin/env python3
"""Compare built layouts with the checksums of the release records.

usage: release_checksums.py RECORD ROW FILE [RECORD ROW FILE ...]

ROW is the first cell of the record's checksum table, such as
'slice ``final.def``'; the cell below it holds the sha256. Every row must be
found once, and every file must have the recorded checksum.
"""
import hashlib
import re
import sys


def recorded(record, row):
    with open(record) as source:
        lines = source.read().splitlines()
    found = []
    for index, line in enumerate(lines[:-1]):
        if line.strip() == f"* - {row}":
            match = re.fullmatch(r"\s*- ``([0-9a-f]{64})``\s*", lines[index + 1])
            if not match:
                raise ValueError(f"{record}: the row '{row}' has no sha256 below it")
            found.append(match.group(1))
    if len(found) != 1:
        raise ValueError(f"{record}: the row '{row}' is there {len(found)} times, not once")
    return found[0]


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


def main():
    arguments = sys.argv[1:]
    if not arguments or len(arguments) % 3:
        sys.exit("usage: release_checksums.py RECORD ROW FILE [RECORD ROW FILE ...]")
    failed = 0
    for record, row, path in zip(arguments[0::3], arguments[1::3], arguments[2::3]):
        try:
            expected = recorded(record, row)
            actual = digest(path)
        except (OSError, ValueError) as error:
            print(f"FAIL release checksum: {error}")
            failed += 1
            continue
        verdict = "pass" if actual == expected else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {path}: {actual}, {record} {row}: {expected}")
    if failed:
        sys.exit(1)
    print(f"PASS release checksums: {len(arguments) // 3} files equal their records")


if __name__ == "__main__":
    main()
