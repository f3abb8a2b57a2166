"""List the routed signal nets whose wire is much longer than their pins' distance.

Run under OpenROAD's Python: openroad -python -exit scripts/route_detours.py DB OUT [SPAN] [RATIO]

Writes one line per net, "name routed_um span_um", for every signal net whose pins span
SPAN um or more (default 50) in half-perimeter and whose routed wire is over RATIO times
that (default 2). A database without routed wires is an error.
"""
import sys

import odb


def wire_length(net):
    """Routed length of a net's wire in DBU, vias aside."""
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    length = 0
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return length
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if last is not None:
                length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = (point[0], point[1])


def main(argv):
    if len(argv) not in (3, 4, 5):
        sys.exit(__doc__)
    span_limit = float(argv[3]) if len(argv) > 3 else 50.0
    ratio_limit = float(argv[4]) if len(argv) > 4 else 2.0
    db = odb.dbDatabase.create()
    odb.read_db(db, argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    routed = 0
    found = []
    for net in block.getNets():
        if net.getSigType() != "SIGNAL" or net.getWire() is None:
            continue
        routed += 1
        points = []
        for iterm in net.getITerms():
            ok, x, y = iterm.getAvgXY()
            if ok:
                points.append((x, y))
        for bterm in net.getBTerms():
            ok, x, y = bterm.getFirstPinLocation()
            if ok:
                points.append((x, y))
        if len(points) < 2:
            continue
        span = (max(p[0] for p in points) - min(p[0] for p in points)
                + max(p[1] for p in points) - min(p[1] for p in points)) / dbu
        if span < span_limit:
            continue
        length = wire_length(net) / dbu
        if length > ratio_limit * span:
            found.append((net.getName(), length, span))
    if routed == 0:
        sys.exit(f"{argv[1]}: no routed signal net")
    with open(argv[2], "w") as handle:
        for name, length, span in found:
            handle.write(f"{name} {length:.1f} {span:.1f}\n")
    print(f"{len(found)} of {routed} routed nets over {ratio_limit} times their pins' span")


if __name__ == "__main__":
    main(sys.argv)
