#!/usr/bin/env python3
"""Write a content stamp of a stage's inputs, touching it only when the content changes."""

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--value", action="append", default=[], help="NAME=VALUE that the stage depends on")
    args = parser.parse_args()

    lines = []
    for value in args.value:
        lines.append(f"value {value}")
    for name in args.inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{digest}  {name}")
    text = "\n".join(lines) + "\n"

    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
