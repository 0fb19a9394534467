#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="print the size and SHA-256 of each hand-off file for the release notes")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    missing = [path for path in args.files if not os.path.isfile(path)]
    if missing:
        raise SystemExit(f"error: no such file: {', '.join(missing)}")
    rows = []
    for path in args.files:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        rows.append((os.path.basename(path), f"{os.path.getsize(path):,}", digest.hexdigest()))
    width = max(len(name) for name, size, digest in rows)
    size_width = max(len(size) for name, size, digest in rows)
    print(f"{'file':<{width}}  {'bytes':>{size_width}}  sha256")
    for name, size, digest in rows:
        print(f"{name:<{width}}  {size:>{size_width}}  {digest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
