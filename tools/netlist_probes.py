#!/usr/bin/env python3
# Writes the top-level testbench's forces on the deskew input for a netlist written by Yosys.
import argparse
import os
import re
import sys

LANES_PER_SIDE = 16
WORD_BITS = 18
LOCKED_BIT = 16
TYPE_BITS = (13, 12)

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout|reg)\s+(?:\[(\d+):(\d+)\]\s+)?(" + NAME + r")\s*;")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$")
REFERENCE = re.compile(r"^(" + NAME + r")\s*(?:\[(\d+)(?::(\d+))?\])?$")
CONNECTION = re.compile(r"^\s*\.\w+\((.+)\),?\s*$")
CONSTANT = re.compile(r"^\d*'[bhd][0-9a-fA-FxXzZ_]+$")


class NetlistError(Exception):
    pass


def bits_of(reference, ranges):
    """Bits of a reference as (name, index) pairs, most significant first."""
    match = REFERENCE.match(reference.strip())
    if not match:
        raise NetlistError(f"cannot read the reference '{reference.strip()}'")
    name, first, second = match.groups()
    if first is None:
        msb, lsb = ranges.get(name, (None, None))
        if msb is None:
            return [(name, None)]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]
    if second is None:
        return [(name, int(first))]
    high, low = int(first), int(second)
    step = -1 if high >= low else 1
    return [(name, index) for index in range(high, low + step, step)]


def read_aliases(lines):
    """Map every aliased bit to the bit or constant it is assigned from."""
    ranges = {}
    assigns = []
    for line in lines:
        match = DECLARATION.match(line)
        if match:
            msb, lsb, name = match.groups()
            if msb is not None:
                ranges[name] = (int(msb), int(lsb))
            continue
        match = ASSIGN.match(line)
        if match:
            assigns.append(match.groups())

    aliases = {}
    for target, source in assigns:
        if source.startswith("{") or not (REFERENCE.match(source) or CONSTANT.match(source)):
            # expressions and concatenations drive no bit that a probe uses
            continue
        target_bits = bits_of(target, ranges)
        if CONSTANT.match(source):
            for bit in target_bits:
                aliases[bit] = source
            continue
        source_bits = bits_of(source, ranges)
        if len(source_bits) != len(target_bits):
            continue
        for target_bit, source_bit in zip(target_bits, source_bits):
            aliases[target_bit] = source_bit
    return aliases, ranges


def connection_bits(text, ranges):
    """Bits named in a cell's port connection, as formatted by format_bit."""
    text = text.strip()
    parts = text[1:-1].split(",") if text.startswith("{") and text.endswith("}") else [text]
    bits = set()
    for part in parts:
        part = part.strip()
        if REFERENCE.match(part):
            bits.update(format_bit(bit).strip() for bit in bits_of(part, ranges))
    return bits


def driver(bit, aliases):
    seen = set()
    while bit in aliases:
        if bit in seen:
            raise NetlistError(f"the aliases of {format_bit(bit)} form a loop")
        seen.add(bit)
        bit = aliases[bit]
        if isinstance(bit, str):
            return bit
    return bit


def format_bit(bit):
    name, index = bit
    separator = " " if name.startswith("\\") else ""
    return name + separator if index is None else f"{name}{separator}[{index}]"


def forced_net(name, index, aliases, declared, connected):
    if name not in declared:
        raise NetlistError(f"the netlist has no net {name}")
    net = driver((name, index), aliases)
    if isinstance(net, str):
        raise NetlistError(f"{format_bit((name, index))} is the constant {net} in the netlist, "
                           "so a missing lane cannot be presented")
    text = format_bit(net)
    if text.strip() not in connected:
        raise NetlistError(f"{format_bit((name, index))} reaches {text.strip()}, which no cell uses")
    return "dut." + text


# A lane is presented as missing by forcing bits of its hold registers
# (hold_a_l, hold_b_l, hold_a_r, hold_b_r of trigger_top). In the written
# netlist those names are mostly aliases (assign name = driver), and a force
# on an alias does not reach the cells, so every forced bit is traced back to
# the net that the cells are connected to. A name whose net no cell drives or
# reads is refused, because a force on it would change nothing.
def write_forces(lines, out):
    aliases, ranges = read_aliases(lines)
    declared = set()
    connected = set()
    for line in lines:
        match = DECLARATION.match(line)
        if match:
            declared.add(match.group(3))
            continue
        match = CONNECTION.match(line)
        if match:
            connected.update(connection_bits(match.group(1), ranges))

    for side, suffix in ((0, "l"), (1, "r")):
        for register, letter in ((0, "a"), (1, "b")):
            name = f"hold_{letter}_{suffix}"
            # the hold word width is read from the declaration
            msb, lsb = ranges.get(name, (None, None))
            if msb is None:
                raise NetlistError(f"the netlist has no net {name}")
            if (abs(msb - lsb) + 1) % LANES_PER_SIDE:
                raise NetlistError(f"{name} is not declared with {LANES_PER_SIDE} words")
            word_bits = (abs(msb - lsb) + 1) // LANES_PER_SIDE
            for position in range(LANES_PER_SIDE):
                lane = LANES_PER_SIDE * side + position
                base = word_bits * position
                locked = forced_net(name, base + LOCKED_BIT, aliases, declared, connected)
                types = [forced_net(name, base + bit, aliases, declared, connected) for bit in TYPE_BITS]
                flag = f"[{register}][{lane}]"
                out.write(f"  always @(hold_lock_forced{flag})\n"
                          f"    if (hold_lock_forced{flag}) force {locked} = 1'b0;\n"
                          f"    else release {locked};\n")
                out.write(f"  always @(hold_type_forced{flag})\n"
                          f"    if (hold_type_forced{flag}) begin\n")
                for net in types:
                    out.write(f"      force {net} = 1'b0;\n")
                out.write("    end else begin\n")
                for net in types:
                    out.write(f"      release {net};\n")
                out.write("    end\n")


def main():
    parser = argparse.ArgumentParser(description="forces on the deskew input for a Yosys netlist")
    parser.add_argument("netlist", help="Verilog netlist written by Yosys")
    parser.add_argument("output", help="include file for the testbench")
    arguments = parser.parse_args()
    try:
        with open(arguments.netlist) as netlist:
            lines = netlist.readlines()
        with open(arguments.output + ".tmp", "w") as out:
            write_forces(lines, out)
    except (OSError, NetlistError) as error:
        print(f"netlist_probes: {error}", file=sys.stderr)
        if os.path.exists(arguments.output + ".tmp"):
            os.remove(arguments.output + ".tmp")
        return 1
    os.replace(arguments.output + ".tmp", arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
