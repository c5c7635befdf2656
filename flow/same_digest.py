#!/usr/bin/env python3
"""Compare the SHA-256 digests of two files; fail unless they are equal."""
import hashlib
import sys


def digest(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


def main():
    if len(sys.argv) != 3:
        print("usage: same_digest.py FIRST SECOND")
        return 2
    first, second = (digest(path) for path in sys.argv[1:])
    for path, value in zip(sys.argv[1:], (first, second)):
        print("%s  %s" % (value, path))
    if first != second:
        print("digests differ")
        return 1
    print("digests equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
