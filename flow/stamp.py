#!/usr/bin/env python3
"""Write the hash of some files' contents to a stamp, touching it only when it changes.

make compares dates, so a stage that depends on its stamp is redone only when the
content of one of its inputs changed, not when a file was merely rewritten.
"""
import hashlib
import pathlib
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT...")
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sys.argv[2:]:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: {name} is missing")
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
