#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys


# The release record lists the hand-off's base files as 'LEVEL/base/NAME  SHA256'.
def released_digests(record):
    digests = {}
    with open(record) as handle:
        for line in handle:
            match = re.match(r"^\s+(\S+/base/\S+)\s+([0-9a-f]{64})\s*$", line)
            if match:
                digests[match.group(1)] = match.group(2)
    return digests


def main():
    parser = argparse.ArgumentParser(description="Compares rebuilt files with a release's base digests.")
    parser.add_argument("--record", required=True, help="release record holding the base digests")
    parser.add_argument("pairs", nargs="+", help="NAME=FILE, NAME as the record gives it")
    arguments = parser.parse_args()

    try:
        digests = released_digests(arguments.record)
    except OSError as error:
        print(f"base check: CAN'T RUN, {error}")
        return 2
    status = 0
    for pair in arguments.pairs:
        name, _, path = pair.partition("=")
        if name not in digests:
            print(f"base check: CAN'T RUN, {name} is not in {arguments.record}")
            return 2
        try:
            with open(path, "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()
        except OSError as error:
            print(f"base check: CAN'T RUN, {error}")
            return 2
        verdict = "equal" if digest == digests[name] else "DIFFERENT"
        if digest != digests[name]:
            status = 1
        print(f"{verdict:9s} {name}  built {digest}  released {digests[name]}")
    print("base check: " + ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
