import argparse
import hashlib
import struct
import sys

# RECORDS
# BGNLIB and BGNSTR carry the times at which the stream was written, so their dates are hashed as
# zeros. Every other byte counts.
STAMPED = {0x0102, 0x0502}
ENDLIB = 0x0400


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in STAMPED:
            if length != 28:
                raise ValueError(f"time stamp record of {length} bytes at byte {offset}")
            record = record[:4] + bytes(24)
        digest.update(record)
        offset += length
        if kind == ENDLIB:
            return digest.hexdigest()
    raise ValueError("no ENDLIB record")


def check(listing):
    failed = 0
    with open(listing) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip()]
    if not lines:
        print(f"gds_checksum: {listing} lists no file")
        return 1
    for line in lines:
        fields = line.split("  ", 1)
        if len(fields) != 2 or len(fields[0]) != 64:
            print(f"gds_checksum: unparsed line '{line}' in {listing}")
            failed += 1
            continue
        expected, path = fields
        try:
            verdict = "OK" if checksum(path) == expected else "FAILED"
        except (OSError, ValueError) as error:
            verdict = f"FAILED ({error})"
        print(f"{path}: {verdict}")
        failed += verdict != "OK"
    return 1 if failed else 0


parser = argparse.ArgumentParser(description="SHA-256 of GDSII streams with their time stamps zeroed")
parser.add_argument("--check", metavar="LIST", help="compare the files of LIST with its sums")
parser.add_argument("files", nargs="*")
arguments = parser.parse_args()

if arguments.check:
    sys.exit(check(arguments.check))
for name in arguments.files:
    try:
        print(f"{checksum(name)}  {name}")
    except (OSError, ValueError) as error:
        print(f"gds_checksum: {name}: {error}", file=sys.stderr)
        sys.exit(1)
