#!/usr/bin/env python3
# usage: gds_dates.py GDS... (prints each file's time stamps and its SHA-256 without them)
import argparse
import hashlib
import mmap
import struct
import sys
import time

import klayout.db as db

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATE_RECORD = 28


def date_records(data):
    """Offsets of the BGNLIB and BGNSTR records, found by walking every record."""
    position = 0
    size = len(data)
    while position + 4 <= size:
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4:
            raise ValueError(f"record of length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != DATE_RECORD:
                raise ValueError(f"time stamp record of length {length} at byte {position}")
            yield position
        if kind == ENDLIB:
            return
        position += length
    raise ValueError("no ENDLIB record")


def set_dates(path, epoch):
    """Writes one UTC time, as modification and access time, into every time stamp of the file."""
    stamp = time.gmtime(epoch)
    fields = (stamp.tm_year, stamp.tm_mon, stamp.tm_mday, stamp.tm_hour, stamp.tm_min, stamp.tm_sec)
    packed = struct.pack(">12h", *fields, *fields)
    count = 0
    with open(path, "r+b") as stream, mmap.mmap(stream.fileno(), 0) as data:
        for position in date_records(data):
            data[position + 4:position + DATE_RECORD] = packed
            count += 1
        data.flush()
    return count


def write(layout, path, epoch):
    """Streams the layout with every time stamp set to the epoch (seconds, UTC)."""
    # KLayout writes either the current time or zeros, so it writes zeros
    # and the time is set in the file afterwards.
    options = db.SaveLayoutOptions()
    options.set_format_from_filename(path)
    options.gds2_write_timestamps = False
    layout.write(path, options)
    return set_dates(path, epoch)


def show(path):
    dates = {}
    digest = hashlib.sha256()
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        start = 0
        for position in date_records(data):
            fields = struct.unpack_from(">12h", data, position + 4)
            dates[fields] = dates.get(fields, 0) + 1
            digest.update(data[start:position + 4])
            digest.update(bytes(DATE_RECORD - 4))
            start = position + DATE_RECORD
        digest.update(data[start:])
    print(f"{path}: {sum(dates.values())} time stamps, SHA-256 without them {digest.hexdigest()}")
    for fields, count in sorted(dates.items()):
        modified = "{:04d}-{:02d}-{:02d} {:02d}:{:02d}:{:02d}".format(*fields[:6])
        accessed = "{:04d}-{:02d}-{:02d} {:02d}:{:02d}:{:02d}".format(*fields[6:])
        print(f"  {count:6d} x modified {modified}, accessed {accessed}")


def main():
    parser = argparse.ArgumentParser(description="Time stamps of GDS files")
    parser.add_argument("gds", nargs="+")
    arguments = parser.parse_args()
    for path in arguments.gds:
        try:
            show(path)
        except (OSError, ValueError) as error:
            sys.exit(f"gds_dates.py: {path}: {error}")


if __name__ == "__main__":
    main()
