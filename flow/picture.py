import os
import struct
import zlib

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ['INPUT'])
block = design.getBlock()
die = block.getDieArea()

# CANVAS
size = int(os.environ.get('SIZE', '900'))
scale = size / max(die.dx(), die.dy())
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
pixels = bytearray(b'\xff' * (width * height * 3))

WHITE = (255, 255, 255)
CELL = (120, 180, 120)
TAP = (200, 200, 200)
MACRO = (60, 90, 170)
HALO = (190, 205, 235)
PIN = (210, 30, 30)
MACRO_PIN = (250, 170, 40)
EDGE = (40, 40, 40)
CLOCK = (150, 40, 150)
HOLD = (230, 130, 60)


def fill(box, colour):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale))
    y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(y0, y1 + 1):
        row = y * width
        for x in range(x0, x1 + 1):
            pixels[3 * (row + x):3 * (row + x) + 3] = bytes(colour)


def frame(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
    for x in range(x0, x1 + 1):
        for y in (y0, y1):
            pixels[3 * (y * width + x):3 * (y * width + x) + 3] = bytes(colour)
    for y in range(y0, y1 + 1):
        for x in (x0, x1):
            pixels[3 * (y * width + x):3 * (y * width + x) + 3] = bytes(colour)


# DRAWING
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
for blockage in block.getBlockages():
    fill(blockage.getBBox(), HALO)
# Fillers are left out, so that a routed block still shows where its logic sits.
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if inst.getMaster().isBlock() or not inst.isPlaced() or master.startswith(('FILLER', 'DECAP')):
        continue
    if master.startswith('TAPCELL'):
        colour = TAP
    elif inst.getName().startswith('clkbuf'):
        colour = CLOCK
    elif inst.getName().startswith('hold'):
        colour = HOLD
    else:
        colour = CELL
    fill(inst.getBBox(), colour)
for inst in macros:
    fill(inst.getBBox(), MACRO)
    frame(inst.getBBox(), EDGE)


def mark(box, colour):
    centre_x = (box.xMin() + box.xMax()) // 2
    centre_y = (box.yMin() + box.yMax()) // 2
    half = int(1.5 / scale) + 1
    fill(odb.Rect(centre_x - half, centre_y - half, centre_x + half, centre_y + half), colour)


# Macro pins show which edge faces the logic.
for inst in macros:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getSigType() not in ('POWER', 'GROUND'):
            mark(iterm.getBBox(), MACRO_PIN)
for bterm in block.getBTerms():
    if bterm.getSigType() in ('POWER', 'GROUND'):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            mark(box, PIN)
frame(die, EDGE)

# PNG
raw = b''.join(b'\x00' + bytes(pixels[3 * width * y:3 * width * (y + 1)]) for y in range(height))


def chunk(kind, data):
    return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data))


with open(os.environ['OUTPUT'], 'wb') as handle:
    handle.write(b'\x89PNG\r\n\x1a\n')
    handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b'IDAT', zlib.compress(raw, 9)))
    handle.write(chunk(b'IEND', b''))
