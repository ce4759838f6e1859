#!/usr/bin/env python3
"""SHA-256 of a GDSII stream with its time stamps left out.

The stream writer puts the time of writing into every BGNLIB and BGNSTR
record, so two writes of the same layout differ in those bytes alone. We walk
the records and hash the file with those dates set to zero, which gives the
same digest for the same library, cells and shapes.
"""
import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
STAMPED = (BGNLIB, BGNSTR)
STAMP_BYTES = 24


class StreamError(Exception):
    pass


def stamp_free_digest(path):
    data = bytearray(open(path, 'rb').read())
    position = 0
    stamps = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise StreamError(f'record header cut short at byte {position}')
        length, kind = struct.unpack_from('>HB', data, position)
        if length < 4 or position + length > len(data):
            raise StreamError(f'record of length {length} at byte {position} does not fit the file')
        if kind in STAMPED:
            if length != 4 + STAMP_BYTES:
                raise StreamError(f'date record of length {length} at byte {position}')
            data[position + 4:position + 4 + STAMP_BYTES] = bytes(STAMP_BYTES)
            stamps += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise StreamError('no ENDLIB record')
    if stamps == 0 or data[2] != 0x00:
        raise StreamError('not a GDSII stream')
    # Anything after ENDLIB is padding and is hashed as it stands
    return hashlib.sha256(data).hexdigest(), stamps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('streams', nargs='+', metavar='GDS')
    args = parser.parse_args()
    status = 0
    for path in args.streams:
        try:
            digest, stamps = stamp_free_digest(path)
        except (OSError, StreamError) as error:
            print(f'{path}: {error}', file=sys.stderr)
            status = 1
            continue
        print(f'{digest}  {path}  ({stamps} dates left out)')
    return status


if __name__ == '__main__':
    sys.exit(main())
