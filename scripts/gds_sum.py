#!/usr/bin/env python3
# ==============================================================================
# gds_sum.py  --  md5 sum of a GDS stream without its time stamps
# ==============================================================================

import hashlib
import sys

# Record types whose data are the creation and access dates
DATED_RECORDS = {0x01, 0x05}


def stream_sum(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: stream ends inside a record header at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {position} does not fit")
        record = data[position:position + length]
        if record[2] in DATED_RECORDS:
            if length != 28:
                raise ValueError(f"{path}: dated record of {length} bytes at byte {position}")
            record = record[:4] + bytes(24)
        digest.update(record)
        records += 1
        position += length
        # The stream ends with ENDLIB; what follows is padding
        if record[2] == 0x04:
            break
    if records == 0 or data[position - length + 2] != 0x04:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def main():
    if len(sys.argv) < 2:
        print("usage: gds_sum.py GDS...", file=sys.stderr)
        return 2
    status = 0
    for path in sys.argv[1:]:
        try:
            print(f"{stream_sum(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"gds_sum: {error}", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
