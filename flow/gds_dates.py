#!/usr/bin/env python3
# ==============================================================================
# gds_dates.py : GDS copy with its date fields cleared
# ==============================================================================

# The stream writer stamps the library and every structure with the time of
# writing, so two builds of one commit differ. The copy clears those fields
# to zero, as a writer with time stamps turned off does, and changes no
# other byte.
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04

if len(sys.argv) != 3:
    sys.exit("usage: gds_dates.py SOURCE_GDS TARGET_GDS")
source, target = sys.argv[1:]
data = bytearray(open(source, "rb").read())

# Record walk
offset  = 0
records = 0
cleared = 0
ended   = False
while offset + 4 <= len(data):
    length, kind = struct.unpack_from(">HB", data, offset)
    if length < 4 or offset + length > len(data):
        sys.exit(f"gds_dates: bad record of {length} bytes at offset {offset} in {source}")
    if kind in (BGNLIB, BGNSTR):
        if length != 28:
            sys.exit(f"gds_dates: date record of {length} bytes at offset {offset} in {source}")
        data[offset + 4:offset + 28] = bytes(24)
        cleared += 1
    records += 1
    offset += length
    if kind == ENDLIB:
        ended = True
        break

# The stream may be padded with zeros after ENDLIB.
if not ended or any(data[offset:]):
    sys.exit(f"gds_dates: {source} does not end with ENDLIB")
open(target, "wb").write(data)
print(f"gds_dates: {records} records, {cleared} date records cleared, {target}")
