# Pre-place regions and fixed I/O registers for nextpnr-ecp5, run with --pre-place.
import os
import re

# REGIONS
# name, rectangle (x0, y0, x1, y1) in tile coordinates, cell-name prefixes
REGIONS = [
    # next to the candidate pairs (T24, P25, V26, V24 at x 126, y 83 to 92)
    ("output_side", (100, 70, 125, 94), ("u_output_side.",)),
    # deskew buffers on the right half of block RAM row 70, off the spy's row 46
    ("deskew", (56, 60, 124, 80), ("u_proc_core.u_deskew.",)),
]

for region, (x0, y0, x1, y1), prefixes in REGIONS:
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    placed = 0
    for name, cell in ctx.cells:
        if name.startswith(prefixes):
            ctx.constrainCellToRegion(name, region)
            placed += 1
    if placed == 0:
        raise RuntimeError(f"floorplan region {region} matched no cell")
    print(f"floorplan: {placed} cells in region {region}")

# REGISTERS NEXT TO THE GEARING CELLS
# The first register behind an IDDRX2F output (and the DELAYF flag) and the
# register in front of an ODDRX2F input are bound to the free tiles nearest
# their pin before placement. A small region does not work, because once its
# tiles hold link logic on another reset the final legalisation never places
# the register. The static placer aborts in its refinement when cells are
# bound beforehand, so the binding is made only for HeAP (FLOORPLAN_BIND=1).
INPUT_PORTS = ("RXDATA0", "RXDATA1", "RXDATA2", "RXDATA3", "CFLAG")
OUTPUT_PORTS = ("TXDATA0", "TXDATA1", "TXDATA2", "TXDATA3")
DATA_PORTS = ("DI", "M")
CONTROL_PARAMS = ("GSR", "CEMUX", "CLKMUX", "LSRMUX", "SRMODE")


def net_name(cell, port_name):
    for name, port in cell.ports:
        if name == port_name:
            return port.net.name if port.net is not None else ""
    return ""


def control_set(cell):
    # Every flip-flop of a tile shares the clock and the set/reset net, and the
    # two of a slice share the clock enable, so a tile takes one set only.
    params = tuple(str(cell.params[key]) if key in cell.params else "" for key in CONTROL_PARAMS)
    return (net_name(cell, "CLK"), net_name(cell, "LSR"), net_name(cell, "CE")) + params



def bind_gearing_registers():
    # FABRIC TILES
    tiles = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "TRELLIS_FF":
            location = ctx.getBelLocation(bel)
            tiles.setdefault((location.x, location.y), []).append(str(bel))
    for bels in tiles.values():
        bels.sort()

    reserved = {}   # tile -> control set of the registers bound there
    taken = set()
    bound = 0
    for name, cell in ctx.cells:
        if cell.type != "IOLOGIC":
            continue
        registers, other_loads = [], set()
        for port_name, port in cell.ports:
            net = port.net
            if net is None or net.name.startswith("$PACKER"):
                continue
            if port_name in INPUT_PORTS:
                for user in net.users:
                    if user.cell.type == "TRELLIS_FF" and str(user.port) in DATA_PORTS:
                        registers.append(user.cell)
                    else:
                        other_loads.add(user.cell.name)
            elif port_name in OUTPUT_PORTS and net.driver.cell is not None:
                driver = net.driver.cell
                if driver.type == "TRELLIS_FF":
                    registers.append(driver)
                else:
                    other_loads.add(driver.name)
        if not registers and not other_loads:
            continue

        match = re.match(r"X(\d+)/Y(\d+)/", str(cell.attrs["BEL"]) if "BEL" in cell.attrs else "")
        if match is None:
            raise RuntimeError(f"floorplan: gearing cell {name} has no fixed location")
        x, y = int(match.group(1)), int(match.group(2))

        groups = {}
        for register in registers:
            groups.setdefault(control_set(register), {})[register.name] = register
        places = set()
        for key, members in sorted(groups.items()):
            waiting = [members[member] for member in sorted(members)]
            for tile in sorted(tiles, key=lambda tile: (abs(tile[0] - x) + abs(tile[1] - y), tile)):
                if not waiting:
                    break
                if reserved.get(tile, key) != key:
                    continue
                free = [bel for bel in tiles[tile] if bel not in taken and ctx.checkBelAvail(bel)]
                if tile not in reserved and len(free) < len(tiles[tile]):
                    continue
                for bel in free[:len(waiting)]:
                    ctx.bindBel(bel, waiting.pop(0), STRENGTH_LOCKED)
                    taken.add(bel)
                    bound += 1
                    reserved[tile] = key
                    places.add(tile)
            if waiting:
                raise RuntimeError(f"floorplan: no free tile for the registers of {name}")

        # Logic between a gearing cell and its register keeps that net long, so
        # it is reported here rather than hidden.
        where = ", ".join(f"x {tile[0]} y {tile[1]}" for tile in sorted(places))
        print(f"floorplan: {name}: {len(registers)} registers at {where or 'no tile'}"
              + (f", {len(other_loads)} cells without a register in between" if other_loads else ""))

    if bound == 0:
        raise RuntimeError("floorplan: no register found next to any gearing cell")


if os.environ.get("FLOORPLAN_BIND", "0") == "1":
    bind_gearing_registers()
