#!/usr/bin/env python3
"""Writes a copy of lal_top's RTL in which every module and package that the
design description declares carries a prefix, so that two releases of the
design can be elaborated side by side. The files come from the design
description of the given commit, or of the work tree without --commit. The
SRAM macro models and the kit's cells are not declared there and keep their
names. Prints the path of every written file. Exits 1 when a listed file
can't be read or declares nothing, or when a declared name is left in the
copy."""

import argparse
import json
import os
import re
import subprocess
import sys

DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(\w+)", re.MULTILINE)


def read(commit, path):
    if commit is None:
        with open(path) as source:
            return source.read()
    return subprocess.run(["git", "show", f"{commit}:{path}"], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit")
    parser.add_argument("--design", default="designs/lal_top.json")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        files = json.loads(read(args.commit, args.design))["files"]
        texts = {path: read(args.commit, path) for path in files}
    except (OSError, subprocess.CalledProcessError, KeyError, ValueError) as error:
        print(f"lockstep_copy: {error}", file=sys.stderr)
        return 1

    names = set()
    for path, text in texts.items():
        declared = DECLARATION.findall(text)
        if not declared:
            print(f"lockstep_copy: {path} declares no module or package", file=sys.stderr)
            return 1
        names.update(declared)

    # one pass over whole words, so that no name is rewritten twice
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    for path, text in texts.items():
        copy = pattern.sub(lambda match: args.prefix + match.group(1), text)
        left = {name for name in re.findall(r"\b\w+\b", copy) if name in names}
        if left:
            print(f"lockstep_copy: {path} still names {' '.join(sorted(left))}", file=sys.stderr)
            return 1
        target = os.path.join(args.out, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as output:
            output.write(copy)
        print(os.path.abspath(target))
    return 0


if __name__ == "__main__":
    sys.exit(main())
