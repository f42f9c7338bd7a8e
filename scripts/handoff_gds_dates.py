#!/usr/bin/env python3
# GDS copy with fixed dates

import argparse
import struct
import sys
import time

# Library and structure headers each carry a modification and an access time
DATED_RECORDS = {0x0102: "library", 0x0502: "structure"}
END_LIBRARY = 0x0400


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--epoch", type=int, required=True, help="the date to write, in seconds since 1970")
    arguments = parser.parse_args()

    stamp = time.gmtime(arguments.epoch)
    fields = (stamp.tm_year, stamp.tm_mon, stamp.tm_mday, stamp.tm_hour, stamp.tm_min, stamp.tm_sec) * 2
    date = struct.pack(">12h", *fields)
    data = bytearray(open(arguments.source, "rb").read())

    # Walk the records and overwrite each header's dates
    counts = {name: 0 for name in DATED_RECORDS.values()}
    position = 0
    ended = False
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4:
            print(f"GDS DATES ERROR: record of length {length} at byte {position} of {arguments.source}")
            return 1
        if kind in DATED_RECORDS:
            if length != 28:
                print(f"GDS DATES ERROR: {DATED_RECORDS[kind]} header of length {length} at byte {position}")
                return 1
            data[position + 4:position + 28] = date
            counts[DATED_RECORDS[kind]] += 1
        position += length
        if kind == END_LIBRARY:
            ended = True
            break
    if not ended or counts["library"] != 1:
        print(f"GDS DATES ERROR: {arguments.source} is not one whole library")
        return 1

    open(arguments.target, "wb").write(data)
    print(f"Wrote {arguments.target} with {time.strftime('%Y-%m-%d %H:%M:%S', stamp)} UTC in "
          f"{counts['library']} library and {counts['structure']} structure headers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
