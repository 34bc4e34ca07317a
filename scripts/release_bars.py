#!/usr/bin/env python3
"""Prints --release when no open row names the configuration, and nothing when one does.

A row is NAME:CHECK[:ITEM] and its reason. Its NAME is the configuration's sign-off name, with * for any
text, or the name of the configuration's file, which stands for all its variants. Rows without a check are
the project's own, and early/ rows serve only early runs, so neither decides the bars.
"""
import argparse
import re
import sys
from pathlib import Path


def matches(pattern, name):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config", help="the configuration's sign-off file")
    parser.add_argument("name", help="the configuration's sign-off name, such as ocarina_frc-fast-eco")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--with", dest="partner", metavar="NAME",
                        help="a configuration of the same file that must be free of open rows too")
    args = parser.parse_args()

    if not Path(args.config).is_file():
        print(f"RELEASE BARS FAIL: no configuration file {args.config}", file=sys.stderr)
        return 1
    stem = Path(args.config).stem
    text = Path(args.pending).read_text() if Path(args.pending).is_file() else ""
    open_rows = []
    for line in text.splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key = line.split()[0]
        if ":" not in key or key.startswith("early/"):
            continue
        name = key.split(":", 1)[0]
        if matches(name, args.name) or name == stem or (args.partner and matches(name, args.partner)):
            open_rows.append(key)
    for key in open_rows:
        print(f"open: {key}", file=sys.stderr)
    if not open_rows:
        print("--release")
    return 0


if __name__ == "__main__":
    sys.exit(main())
