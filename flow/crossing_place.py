# Registers of the short clock crossings moved beside each other before routing, run with --pre-route.
import re

# SOURCES AND GROUPS
# The placement is made for wire length, which leaves these nets several
# tiles long, while their budgets in the crossing list allow one to a few
# tiles of routing. Each source register is moved beside the nearest of its
# registers on another clock, and its other registers there, so the
# synchronizers stay near their loads. The crossing reference toggle of
# each side stays where the placer put it, next to its PLL, because CLKOS2
# reaches it on fabric routing and its insertion delay adds to the delay
# that decides the divider phase. Its two samples and the registers behind
# them are brought within one tile of it, because the nearest free places of
# three clock settings are often many tiles apart.
SOURCES = []
GROUPS = []
for side in ("0", "1"):
    prefix = f"u_clock_gen.g_side[{side}]."
    SOURCES += [prefix + "hold", prefix + "align_stop"]
    GROUPS.append([prefix + name for name in ("crossing_toggle", "sample_rise", "sample_fall", "fall_held", "rise_last")])
SOURCES += [
    "u_clock_gen.hold_proc",
    "u_clock_gen.hold_count",
    "u_output_side.loss_held",
    "u_output_side.unconfirmed_held",
]
# Crossings whose registers are many: each register of the first pattern,
# when its data comes straight from a register of another clock, is moved
# beside that register; for the second pattern the source register is moved
# beside it. The input hold registers are captured into processing registers
# that go to the link side, the output hold registers come to the output side,
# and the processing state goes to the first registers of its synchronizers.
# A source whose LUT also feeds other cells cannot move, and its register is
# moved to it instead. Registers within SPAN_LIMIT tiles stay.
PULL_TO_SOURCE = re.compile(r"u_handoff_[lr]\.capture_[ab]_TRELLIS_FF|u_output_side\.(pipe_sync|running_sync)")
PUSH_TO_SINK = re.compile(r"u_output_side\.(high|low)_[ab]_TRELLIS_FF")
SPAN_LIMIT = 2
REACH = 20          # tiles searched around an anchor


# The port and cell maps of the Python API iterate only in plain loops.
def ports(cell):
    found = {}
    for entry in cell.ports:
        found[entry.first] = entry.second
    return found


def location(cell):
    return ctx.getBelLocation(cell.bel)


def span(place, other):
    return abs(place.x - other[0]) + abs(place.y - other[1])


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


halves = {}           # (x, y) -> [(FF bel, LUT bel)] of every slice half
for bel in ctx.getBels():
    match = re.match(r"X(\d+)/Y(\d+)/SLICE([A-D])\.FF([01])$", str(bel))
    if match:
        halves.setdefault((int(match.group(1)), int(match.group(2))), [])
lut_of = {}
for bel in ctx.getBels():
    match = re.match(r"X(\d+)/Y(\d+)/SLICE([A-D])\.(K|FF)([01])$", str(bel))
    if match:
        key = (int(match.group(1)), int(match.group(2)), match.group(3), match.group(5))
        lut_of.setdefault(key, {})[match.group(4)] = bel
for (x, y, letter, half), bels in sorted(lut_of.items()):
    if "K" in bels and "FF" in bels:
        halves[(x, y)].append((bels["FF"], bels["K"]))


def bind_all(pairs):
    # all or none of the (bel, cell) pairs are bound, and every one is legal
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


def unit_pairs(unit, ff_bel, lut_bel):
    register, lut = unit
    pairs = []
    if register is not None:
        pairs.append((ff_bel, register))
    if lut is not None:
        pairs.append((lut_bel, lut))
    return pairs


def bind_unit(unit, tile):
    for ff_bel, lut_bel in halves[tile]:
        if bind_all(unit_pairs(unit, ff_bel, lut_bel)):
            return True
    return False


def unbind_unit(unit):
    for cell in unit:
        if cell is not None:
            ctx.unbindBel(cell.bel)


def unit_bels(unit):
    return [(cell.bel, cell) for cell in unit if cell is not None]


def tiles_near(place, reach):
    ordered = sorted(halves, key=lambda tile: (span(place, tile), tile))
    return [tile for tile in ordered if span(place, tile) <= reach]


# SINGLE MOVES
def move(cell, anchor):
    lut = partner(cell)
    start = location(cell)
    if lut is False:
        print(f"crossing_place: {cell.name} stays at x {start.x} y {start.y}, its LUT feeds other cells")
        return False
    unit = (cell, lut)
    old = unit_bels(unit)
    # only places nearer to the anchor than the cell is now
    reach = min(REACH, span(anchor, (start.x, start.y)) - 1)
    unbind_unit(unit)
    for tile in tiles_near(anchor, reach):
        if bind_unit(unit, tile):
            end = location(cell)
            print(f"crossing_place: {cell.name} from x {start.x} y {start.y} to x {end.x} y {end.y}")
            return True
    if not bind_all(old):
        raise RuntimeError(f"crossing_place: {cell.name} lost its place")
    print(f"crossing_place: {cell.name} stays at x {start.x} y {start.y}, nothing free nearer")
    return False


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


# GROUPS
# A tile takes the flip-flops of one clock setting only, so the registers of
# a group go to the tiles next to its first one. A tile there that is taken
# by plain logic of other clocks is emptied, and its cells go to the free
# places nearest to it.
def plain(cell):
    if cell.type not in ("TRELLIS_COMB", "TRELLIS_FF"):
        return False
    if cell.belStrength in (STRENGTH_FIXED, STRENGTH_LOCKED, STRENGTH_USER):
        return False
    for entry in cell.params:
        if entry.first == "MODE" and str(entry.second) not in ("LOGIC", ""):
            return False
    for name, port in ports(cell).items():
        if name in ("FCI", "FCO", "WCK", "WRE", "F1", "OFX0", "OFX1") and port.net is not None:
            return False
    return True


def units(cells):
    # flip-flops with their DI LUT, and LUTs without one
    result, taken = [], set()
    for cell in cells:
        if cell.type == "TRELLIS_FF":
            lut = partner(cell)
            if lut is False:
                return None
            if lut is not None:
                taken.add(lut.name)
            result.append((cell, lut))
    for cell in cells:
        if cell.type == "TRELLIS_COMB" and cell.name not in taken:
            result.append((None, cell))
    return result


def evict_into(unit, tile, protected):
    # empty the tile of other plain cells, bind the unit, re-home the rest
    held = []
    for ff_bel, lut_bel in halves[tile]:
        for bel in (ff_bel, lut_bel):
            cell = ctx.getBoundBelCell(bel)
            if cell is not None:
                if cell.name in protected or not plain(cell):
                    return False
                held.append(cell)
    held_units = units(held)
    if held_units is None:
        return False
    held_old = []
    for held_unit in held_units:
        held_old += unit_bels(held_unit)
        unbind_unit(held_unit)
    done = []
    placed = bind_unit(unit, tile)
    if placed:
        done.append(unit)
        others = [other for other in tiles_near(ctx.getBelLocation(halves[tile][0][0]), REACH) if other != tile]
        for held_unit in held_units:
            if not any(bind_unit(held_unit, other) for other in others):
                placed = False
                break
            done.append(held_unit)
    if placed:
        return True
    for done_unit in done:
        unbind_unit(done_unit)
    if not bind_all(held_old):
        raise RuntimeError(f"crossing_place: cells of tile x {tile[0]} y {tile[1]} lost their places")
    return False


def gather(group):
    # group[0] stays, and every other register comes within one tile of it,
    # or two or three when the tiles nearer hold logic that cannot move
    protected = set()
    for cell in group:
        protected.add(cell.name)
        lut = partner(cell)
        if lut:
            protected.add(lut.name)
    anchor = location(group[0])
    for cell in group[1:]:
        start = location(cell)
        if span(anchor, (start.x, start.y)) <= 1:
            continue
        lut = partner(cell)
        if lut is False:
            print(f"crossing_place: {cell.name} stays at x {start.x} y {start.y}, its LUT feeds other cells")
            continue
        unit = (cell, lut)
        old = unit_bels(unit)
        unbind_unit(unit)
        placed = False
        for reach in (1, 2, 3):
            if reach >= span(anchor, (start.x, start.y)):
                break
            near = tiles_near(anchor, reach)
            placed = any(bind_unit(unit, tile) for tile in near) or any(evict_into(unit, tile, protected) for tile in near)
            if placed:
                break
        if not placed:
            if not bind_all(old):
                raise RuntimeError(f"crossing_place: {cell.name} lost its place")
            move(cell, anchor)
            continue
        end = location(cell)
        print(f"crossing_place: {cell.name} from x {start.x} y {start.y} to x {end.x} y {end.y}, beside {group[0].name}")


# MOVES
for names in GROUPS:
    group = []
    for name in names:
        cell = registers.get(name + "_TRELLIS_FF_Q")
        if cell is None:
            raise RuntimeError(f"crossing_place: no register {name}")
        group.append(cell)
    gather(group)

for register in SOURCES:
    source = registers.get(register + "_TRELLIS_FF_Q")
    if source is None:
        raise RuntimeError(f"crossing_place: no register {register}")
    sinks = crossing_sinks(source)
    if not sinks:
        raise RuntimeError(f"crossing_place: {register} feeds no register on another clock")
    start = (location(source).x, location(source).y)
    nearest = min(sinks, key=lambda cell: (span(location(cell), start), cell.name))
    anchor = location(nearest)
    for cell in [source] + sinks:
        if cell is not nearest and span(anchor, (location(cell).x, location(cell).y)) > 1:
            move(cell, anchor)


# MANY-REGISTER CROSSINGS
def clock_name(cell):
    port = ports(cell).get("CLK")
    return None if port is None or port.net is None else port.net.name


def data_source(cell):
    # the register on another clock that drives the M input, if any
    port = ports(cell).get("M")
    if port is None or port.net is None or port.net.driver.cell is None:
        return None
    driver = port.net.driver.cell
    if driver.type != "TRELLIS_FF" or clock_name(driver) is None or clock_name(driver) == clock_name(cell):
        return None
    return driver


pulled, pushed, kept = 0, 0, 0
for name in sorted(registers):
    pull = PULL_TO_SOURCE.search(name)
    push = PUSH_TO_SINK.search(name)
    if not pull and not push:
        continue
    sink = registers[name]
    source = data_source(sink)
    if source is None:
        continue
    here, there = location(sink), location(source)
    if span(here, (there.x, there.y)) <= SPAN_LIMIT:
        kept += 1
        continue
    if push and partner(source) is not False and move(source, here):
        pushed += 1
    elif move(sink, there):
        pulled += 1
print(f"crossing_place: {pulled} registers moved toward their sources, {pushed} sources toward their registers, "
      f"{kept} within {SPAN_LIMIT} tiles already")
