#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--text", action="append", default=[], help="settings that belong to the stage")
    args = parser.parse_args()

    # Make compares dates, so the stamp is rewritten only when the content of
    # an input or a setting changes, and a stage reruns only then.
    digest = hashlib.sha256()
    for text in args.text:
        digest.update(text.encode() + b"\0")
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stamp: missing input {path}")
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    line = digest.hexdigest() + "\n"

    if os.path.exists(args.stamp) and open(args.stamp).read() == line:
        return
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(line)


if __name__ == "__main__":
    main()
