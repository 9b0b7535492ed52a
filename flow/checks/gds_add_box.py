import struct
import sys

# A copy of a GDS stream with one box added to one structure. The records are copied
# as they are, so the box is the only change and the time stamps stay.
source, target, structure = sys.argv[1:4]
layer, datatype, left, bottom, right, top = (int(value) for value in sys.argv[4:10])  # box in database units

STRNAME = 0x06
ENDSTR = 0x07
box = b"".join((
    struct.pack(">HBB", 4, 0x08, 0x00),
    struct.pack(">HBBh", 6, 0x0D, 0x02, layer),
    struct.pack(">HBBh", 6, 0x0E, 0x02, datatype),
    struct.pack(">HBB10i", 44, 0x10, 0x03, left, bottom, right, bottom, right, top, left, top, left, bottom),
    struct.pack(">HBB", 4, 0x11, 0x00),
))

data = open(source, "rb").read()
pieces = []
position = 0
current = None
added = 0
while position < len(data):
    length, record = struct.unpack_from(">HB", data, position)
    if length < 4:
        break
    if record == STRNAME:
        current = data[position + 4:position + length].rstrip(b"\0").decode("ascii")
    elif record == ENDSTR and current == structure:
        pieces.append(box)
        added += 1
    pieces.append(data[position:position + length])
    position += length
pieces.append(data[position:])

if added != 1:
    sys.exit(f"gds_add_box: {added} structures named {structure} in {source}, one was expected")
with open(target, "wb") as handle:
    handle.write(b"".join(pieces))
print(f"gds_add_box: {right - left} x {top - bottom} box on {layer}/{datatype} in {structure} of {target}")
