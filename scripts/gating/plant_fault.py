#!/usr/bin/env python3

import argparse
import sys

ORIGINAL = "container_load = container_load | next_select[k];"
FAULT = "container_load = container_load | select[k];"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="rmu_crossbar.sv")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.source).read()
    count = text.count(ORIGINAL)
    if count != 1:
        sys.exit(f"fault: '{ORIGINAL}' found {count} times in {args.source}, expected once")

    # the container enables follow the registered one-hot selects, a cycle late
    # after each select change
    with open(args.output, "w") as out:
        out.write(text.replace(ORIGINAL, FAULT))
    print(f"fault: {args.output} takes container_load from select instead of next_select")


if __name__ == "__main__":
    main()
