#!/usr/bin/env python3
# usage: stamp.py STAMP [--text WORD]... FILE...   rewrites STAMP only when the contents change
import argparse
import hashlib
import pathlib
import sys


def digest(files, words):
    summary = hashlib.sha256()
    for word in words:
        summary.update(b"text\0" + word.encode() + b"\0")
    for name in files:
        path = pathlib.Path(name)
        summary.update(b"file\0" + name.encode() + b"\0")
        summary.update(hashlib.sha256(path.read_bytes()).digest())
    return summary.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Content stamp for make rules")
    parser.add_argument("stamp")
    parser.add_argument("--text", action="append", default=[])
    parser.add_argument("files", nargs="*")
    arguments = parser.parse_intermixed_args()

    missing = [name for name in arguments.files if not pathlib.Path(name).is_file()]
    if missing:
        sys.exit(f"stamp.py: missing input {' '.join(missing)}")

    stamp = pathlib.Path(arguments.stamp)
    line = digest(sorted(set(arguments.files)), arguments.text) + "\n"
    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)


if __name__ == "__main__":
    main()
