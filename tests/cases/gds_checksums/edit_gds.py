import struct
import sys

# EDITS
# dates: every BGNLIB and BGNSTR date set to 1 January 2000, as a stream written at another time
# coordinate: the first XY record's first x moved by one database unit
mode, source, target = sys.argv[1:4]
with open(source, "rb") as stream:
    data = bytearray(stream.read())

offset = 0
edited = 0
while offset < len(data):
    length, kind = struct.unpack(">HH", data[offset:offset + 4])
    if mode == "dates" and kind in (0x0102, 0x0502):
        data[offset + 4:offset + 28] = struct.pack(">12H", *([100, 1, 1, 0, 0, 0] * 2))
        edited += 1
    elif mode == "coordinate" and kind == 0x1003:
        x = struct.unpack(">i", data[offset + 4:offset + 8])[0]
        data[offset + 4:offset + 8] = struct.pack(">i", x + 1)
        edited += 1
        break
    offset += length

if edited == 0:
    sys.exit(f"edit_gds: no record to edit for {mode} in {source}")
with open(target, "wb") as stream:
    stream.write(data)
print(f"edit_gds: {mode}: {edited} records edited")
