#!/usr/bin/env python3
# =============================================================================
# gds_same.py : are two GDS streams equal but for their dates?
# =============================================================================
# KLayout writes the time of writing into the BGNLIB record and into every
# BGNSTR record, so two streams of one layout differ in those bytes only.
# This script hashes every record but those dates and compares the hashes.
# Usage: gds_same.py A.gds B.gds   (exit 0 if equal, 1 if not, 2 on a bad file)
#        gds_same.py --test          (self-test on small streams written here)

import hashlib
import sys

DATED = (0x01, 0x05)    # BGNLIB, BGNSTR: modification and access dates
ENDLIB = 0x04


def digest(path, data=None):
    if data is None:
        data = open(path, 'rb').read()
    sha = hashlib.sha256()
    at = records = dated = 0
    while True:
        if at + 4 > len(data):
            raise ValueError(f"{path}: stream ends at byte {at} without ENDLIB")
        length = int.from_bytes(data[at:at + 2], 'big')
        kind = data[at + 2]
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {at}")
        if kind in DATED:
            sha.update(data[at:at + 4])
            dated += 1
        else:
            sha.update(data[at:at + length])
        records += 1
        at += length
        if kind == ENDLIB:
            return sha.hexdigest(), records, dated


def record(kind, datatype, payload=b''):
    return (4 + len(payload)).to_bytes(2, 'big') + bytes([kind, datatype]) + payload


def stream(year, x):
    """A one-cell stream with one boundary, dated in the given year."""
    date = b''.join(v.to_bytes(2, 'big') for v in (year, 12, 25, 8, 0, 0) * 2)
    points = b''.join(v.to_bytes(4, 'big', signed=True) for v in (0, 0, x, 0, x, 10, 0, 10, 0, 0))
    return b''.join([
        record(0x00, 0x02, (600).to_bytes(2, 'big')),     # HEADER
        record(0x01, 0x02, date),                         # BGNLIB
        record(0x02, 0x06, b'LIB\0'),                     # LIBNAME
        record(0x05, 0x02, date),                         # BGNSTR
        record(0x06, 0x06, b'TOP\0'),                     # STRNAME
        record(0x08, 0x00),                               # BOUNDARY
        record(0x0D, 0x02, (1).to_bytes(2, 'big')),       # LAYER
        record(0x0E, 0x02, (0).to_bytes(2, 'big')),       # DATATYPE
        record(0x10, 0x03, points),                       # XY
        record(0x11, 0x00),                               # ENDEL
        record(0x07, 0x00),                               # ENDSTR
        record(0x04, 0x00),                               # ENDLIB
    ])


def self_test():
    """Equal but for dates passes; a moved edge or a cut stream does not."""
    base = digest('base', stream(2026, 10))
    failures = []
    if digest('dated', stream(2027, 10)) != base:
        failures.append('a stream that differs only in its dates was called different')
    if digest('moved', stream(2026, 11)) == base:
        failures.append('a stream with a moved edge was called equal')
    try:
        digest('cut', stream(2026, 10)[:-4])
        failures.append('a stream without ENDLIB was read')
    except ValueError:
        pass
    for failure in failures:
        print(f"gds_same: self-test: {failure}", file=sys.stderr)
    print(f"gds_same: self-test {'FAILED' if failures else 'passed'} (3 cases)")
    return 1 if failures else 0


def main():
    if sys.argv[1:] == ['--test']:
        return self_test()
    if len(sys.argv) != 3:
        print(__doc__ or "usage: gds_same.py A.gds B.gds", file=sys.stderr)
        return 2
    try:
        results = [digest(path) for path in sys.argv[1:]]
    except (OSError, ValueError) as error:
        print(f"gds_same: {error}", file=sys.stderr)
        return 2
    for path, (sha, records, dated) in zip(sys.argv[1:], results):
        print(f"{sha}  {records} records, {dated} dated  {path}")
    same = results[0] == results[1]
    print("gds_same: equal but for dates" if same else "gds_same: DIFFERENT")
    return 0 if same else 1


if __name__ == '__main__':
    sys.exit(main())
