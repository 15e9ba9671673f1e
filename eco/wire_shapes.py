# Shapes of a routed net's wire, as the metal-only change reads them
import odb


def wire_shapes(wire):
    """Each via as ("via", via, x, y) and each segment as ("segment", layer, x0, y0, x1, y1)."""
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
