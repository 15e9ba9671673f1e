# Shapes of a routed net's wire, as the metal-only change reads them
import odb

# Opcode of a patch rectangle in a wire's stream (dbWireCodec)
RECT_OPCODE = 0x0E
OPCODE_MASK = 0x1F


def wire_shapes(wire):
    """Each via as ("via", via, x, y), each segment as ("segment", layer, x0, y0, x1, y1)
    and each patch rectangle as ("segment", layer, x0, y0, x1, y1)."""
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                point = path_shape.point
                yield "via", shape.getTechVia() or shape.getVia(), point.x(), point.y()
            else:
                yield "segment", shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
    yield from wire_patches(wire)


def wire_patches(wire):
    """Patch rectangles (DEF RECT), which the path iterator leaves out.

    The decoder gives each patch's layer and reference point, and the
    wire's data its four offsets."""
    indices = [index for index in range(wire.length()) if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    found = 0
    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            break
        if opcode == decoder.POINT:
            point = decoder.getPoint()
        elif opcode == decoder.POINT_EXT:
            point = decoder.getPoint_ext()
        elif opcode == decoder.RECT:
            if found >= len(indices) or point is None:
                raise RuntimeError(f"{wire.getNet().getName()}: patch stream out of step")
            offsets = [wire.getData(index) for index in range(indices[found], indices[found] + 4)]
            found += 1
            x, y = point[0], point[1]
            yield ("segment", decoder.getLayer(), x + min(offsets[0], offsets[2]), y + min(offsets[1], offsets[3]),
                   x + max(offsets[0], offsets[2]), y + max(offsets[1], offsets[3]))
    if found != len(indices):
        raise RuntimeError(f"{wire.getNet().getName()}: {len(indices)} patches, {found} decoded")
