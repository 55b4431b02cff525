#!/usr/bin/env python3
"""Write a stage's input hash, touching the stamp only when the content changed."""

import hashlib
import os
import sys


def main():
    stamp = sys.argv[1]
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        digest.update(item.encode() + b"\0")
        if os.path.isfile(item):
            with open(item, "rb") as source:
                for block in iter(lambda: source.read(1 << 20), b""):
                    digest.update(block)
    text = digest.hexdigest() + "\n"
    if os.path.exists(stamp) and open(stamp).read() == text:
        return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
