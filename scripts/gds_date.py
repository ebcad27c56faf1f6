#!/usr/bin/env python3
"""Copies a GDSII stream with one fixed date in its BGNLIB and every BGNSTR record, every other byte unchanged."""
import argparse
import datetime
import os
import struct
import sys
import tempfile
from pathlib import Path

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
ENDSTR = 0x07
TWO_BYTE_INTEGER = 0x02

# modification and access date, six two-byte integers each
DATE_LENGTH = 4 + 24


class StreamError(Exception):
    pass


def date_fields(epoch):
    moment = datetime.datetime.fromtimestamp(epoch, datetime.timezone.utc)
    return (moment.year, moment.month, moment.day, moment.hour, moment.minute, moment.second)


def date_text(fields):
    return "{:04d}-{:02d}-{:02d} {:02d}:{:02d}:{:02d} UTC".format(*fields)


def redate(stream, fields):
    date = struct.pack(">12h", *fields, *fields)
    size = len(stream)
    position = 0
    number = 0
    structures = 0
    open_structure = False
    while position < size:
        if position + 4 > size:
            raise StreamError(f"byte {position}: record header cut short, the file is truncated")
        length, kind, datatype = struct.unpack_from(">HBB", stream, position)
        if length < 4 or length % 2:
            raise StreamError(f"byte {position}: record length {length} is not an even number of at least 4")
        if position + length > size:
            raise StreamError(f"byte {position}: record of {length} bytes runs past the end, the file is truncated")
        if number == 0 and kind != HEADER:
            raise StreamError(f"byte 0: first record is type 0x{kind:02x}, not HEADER")
        if number == 1 and kind != BGNLIB:
            raise StreamError(f"byte {position}: second record is type 0x{kind:02x}, not BGNLIB")

        if kind in (BGNLIB, BGNSTR):
            if length != DATE_LENGTH or datatype != TWO_BYTE_INTEGER:
                raise StreamError(f"byte {position}: date record of {length} bytes, data type 0x{datatype:02x}")
            if kind == BGNLIB and number != 1:
                raise StreamError(f"byte {position}: BGNLIB after the start of the library")
            if kind == BGNSTR:
                if open_structure:
                    raise StreamError(f"byte {position}: BGNSTR inside a structure")
                open_structure = True
                structures += 1
            stream[position + 4:position + DATE_LENGTH] = date
        elif kind == ENDSTR:
            if not open_structure:
                raise StreamError(f"byte {position}: ENDSTR outside a structure")
            open_structure = False
        elif kind == ENDLIB:
            if open_structure:
                raise StreamError(f"byte {position}: ENDLIB inside a structure")
            # tape-era writers pad the stream with zeros to a whole block
            if any(stream[position + length:]):
                raise StreamError(f"byte {position + length}: data after ENDLIB")
            return structures
        position += length
        number += 1
    raise StreamError("no ENDLIB, the file is truncated")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--epoch", type=int, required=True, help="the date to write, in seconds since 1970 UTC")
    options = parser.parse_args()
    try:
        fields = date_fields(options.epoch)
        stream = bytearray(options.source.read_bytes())
        structures = redate(stream, fields)

        # written beside the target and renamed, so a failed run leaves no part of a stream behind
        handle, scratch = tempfile.mkstemp(dir=options.target.parent, prefix=f".{options.target.name}.")
        try:
            with os.fdopen(handle, "wb") as target:
                target.write(stream)
            os.chmod(scratch, 0o644)
            os.replace(scratch, options.target)
        except BaseException:
            os.unlink(scratch)
            raise
    except StreamError as error:
        print(f"gds_date: {options.source}: {error}", file=sys.stderr)
        return 1
    except (OSError, OverflowError, ValueError) as error:
        print(f"gds_date: {error}", file=sys.stderr)
        return 1
    print(f"{options.target}: library and {structures} structures dated {date_text(fields)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
