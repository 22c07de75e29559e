# Registers of the short clock crossings moved beside each other before routing, run with --pre-route.
import re

# SOURCES
# Each source register is moved beside the nearest of its registers on
# another clock, and its other registers there are moved beside it. The
# placement is made for wire length, which leaves these nets several tiles
# long, while their budgets in the crossing list allow one to a few tiles of
# routing. The synchronizers stay near their loads, so the source moves.
SOURCES = []
for side in ("0", "1"):
    prefix = f"u_clock_gen.g_side[{side}]."
    SOURCES += [prefix + "crossing_toggle", prefix + "hold", prefix + "align_stop"]
SOURCES += [
    "u_clock_gen.hold_proc",
    "u_clock_gen.hold_count",
    "u_output_side.loss_held",
    "u_output_side.unconfirmed_held",
]
REACH = 20          # tiles searched around an anchor


# The port and cell maps of the Python API iterate only in plain loops.
def ports(cell):
    found = {}
    for entry in cell.ports:
        found[entry.first] = entry.second
    return found


def location(cell):
    return ctx.getBelLocation(cell.bel)


# FLIP-FLOPS AND THEIR LUTS
# A flip-flop fed on DI takes its data from the LUT of its own slice half, so
# that LUT moves with it. Such a LUT must feed nothing else.
registers = {}
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF":
        registers[name] = cell


def partner(cell):
    data = ports(cell).get("DI")
    if data is None or data.net is None or data.net.driver.cell is None:
        return None
    driver = data.net.driver.cell
    if driver.type != "TRELLIS_COMB":
        return None
    loads = []
    for user in data.net.users:
        loads.append(user.cell.name)
    if loads != [cell.name]:
        return False
    return driver


slices = {}           # (x, y, slice letter) -> {"K0": bel, "FF0": bel, ...}
for bel in ctx.getBels():
    match = re.match(r"X(\d+)/Y(\d+)/SLICE([A-D])\.(K[01]|FF[01])$", str(bel))
    if match:
        key = (int(match.group(1)), int(match.group(2)), match.group(3))
        slices.setdefault(key, {})[match.group(4)] = bel


def try_bind(pairs):
    # pairs of (bel, cell); all or none are bound
    bound = []
    for bel, cell in pairs:
        if not ctx.checkBelAvail(bel):
            break
        ctx.bindBel(bel, cell, STRENGTH_STRONG)
        bound.append(bel)
    if len(bound) == len(pairs) and all(ctx.isBelLocationValid(bel, False) for bel in bound):
        return True
    for bel in bound:
        ctx.unbindBel(bel)
    return False


def move(cell, anchor):
    lut = partner(cell)
    if lut is False:
        here = location(cell)
        print(f"crossing_place: {cell.name} stays at x {here.x} y {here.y}, its LUT feeds other cells")
        return
    old = [(cell.bel, cell)] + ([(lut.bel, lut)] if lut is not None else [])
    start = location(cell)
    for bel, _ in old:
        ctx.unbindBel(bel)
    near = sorted(slices, key=lambda key: (abs(key[0] - anchor.x) + abs(key[1] - anchor.y), key))
    for key in near:
        if abs(key[0] - anchor.x) + abs(key[1] - anchor.y) > REACH:
            break
        for half in ("0", "1"):
            bels = slices[key]
            if "FF" + half not in bels or (lut is not None and "K" + half not in bels):
                continue
            pairs = [(bels["FF" + half], cell)] + ([(bels["K" + half], lut)] if lut is not None else [])
            if try_bind(pairs):
                end = location(cell)
                print(f"crossing_place: {cell.name} from x {start.x} y {start.y} to x {end.x} y {end.y}")
                return
    if not try_bind(old):
        raise RuntimeError(f"crossing_place: {cell.name} lost its place")
    print(f"crossing_place: {cell.name} stays at x {start.x} y {start.y}, no free place within {REACH} tiles")


def crossing_sinks(source):
    output = ports(source)["Q"].net
    clock = ports(source)["CLK"].net
    sinks = []
    for user in output.users:
        cell = user.cell
        if cell.type == "TRELLIS_FF" and ports(cell)["CLK"].net is not None \
                and clock is not None and ports(cell)["CLK"].net.name != clock.name:
            sinks.append(cell)
    return sorted(sinks, key=lambda cell: cell.name)


def distance(cell, place):
    here = location(cell)
    return abs(here.x - place.x) + abs(here.y - place.y)


for register in SOURCES:
    source = registers.get(register + "_TRELLIS_FF_Q")
    if source is None:
        raise RuntimeError(f"crossing_place: no register {register}")
    sinks = crossing_sinks(source)
    if not sinks:
        raise RuntimeError(f"crossing_place: {register} feeds no register on another clock")
    start = location(source)
    nearest = min(sinks, key=lambda cell: (distance(cell, start), cell.name))
    anchor = location(nearest)
    for cell in [source] + sinks:
        if cell is not nearest and distance(cell, anchor) > 1:
            move(cell, anchor)
