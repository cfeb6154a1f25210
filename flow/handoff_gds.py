import struct
import sys

source, name, target = sys.argv[1:4]

ENDLIB = 0x0400
STRNAME = 0x0606
SNAME = 0x1206

with open(source, "rb") as stream:
    data = stream.read()

# structure names, and every name that a reference places
structures = []
referenced = set()
offset = 0
while offset < len(data):
    length, record = struct.unpack_from(">HH", data, offset)
    if length < 4:
        sys.exit(f"{source}: record of {length} bytes at {offset}")
    if record in (STRNAME, SNAME):
        value = data[offset + 4:offset + length].rstrip(b"\0")
        if record == STRNAME:
            structures.append((offset, length, value))
        else:
            referenced.add(value)
    offset += length
    if record == ENDLIB:
        break

tops = [structure for structure in structures if structure[2] not in referenced]
if len(tops) != 1:
    sys.exit(f"{source}: {len(tops)} top cells, {' '.join(top[2].decode() for top in tops[:5])}")
offset, length, old = tops[0]
if name.encode() != old and name.encode() in referenced:
    sys.exit(f"{source}: a cell below the top is already named {name}")

# The name record is padded to an even length. Every other byte is kept, so
# the layout and its dates stay those of the flow's GDS.
value = name.encode()
value += b"\0" * (len(value) % 2)
renamed = struct.pack(">HH", 4 + len(value), STRNAME) + value
with open(target, "wb") as stream:
    stream.write(data[:offset])
    stream.write(renamed)
    stream.write(data[offset + length:])
print(f"{target}: top cell {old.decode()} written as {name}, {len(structures)} cells")
