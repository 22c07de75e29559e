# Put the set/reset pins of the widest resets of each domain on a global buffer, run with --pre-pack.
#
# nextpnr puts only clock nets on the global network, and these six nets
# drive about 16,500 LSR pins through the fabric. Only the pins of registers
# in the reset's own clock domain move; pins in other domains stay on the
# fabric net, where the crossing-net check finds them.
RESETS = ("rst_bus", "rst_sclk_l", "rst_sclk_r", "u_proc_core.restart[1]", "rst_proc", "u_readout.rst_write")


def port_net(cell, name):
    for port_name, port in cell.ports:
        if port_name == name:
            return port.net.name if port.net is not None else None
    return None


# drivers and loads of the reset nets, found from the cells
drivers = {}
loads = {name: [] for name in RESETS}
for cell_name, cell in ctx.cells:
    for port_name, port in cell.ports:
        if port.net is None or port.net.name not in loads:
            continue
        if port_name == "Q" and cell.type == "TRELLIS_FF":
            drivers[port.net.name] = cell
        elif port_name == "LSR" and cell.type == "TRELLIS_FF":
            loads[port.net.name].append(cell)

for name in RESETS:
    if name not in drivers:
        raise RuntimeError(f"reset_globals: {name} is not driven by a register")
    clock = port_net(drivers[name], "CLK")
    moved = [cell.name for cell in loads[name] if port_net(cell, "CLK") == clock]
    if not moved:
        raise RuntimeError(f"reset_globals: {name} has no LSR pin in its own domain")

    buffer = ctx.createCell(name, "DCCA")
    buffer.addInput("CLKI")
    buffer.addInput("CE")
    buffer.addOutput("CLKO")
    ctx.connectPort(name, name, "CLKI")
    ctx.connectPort("$PACKER_VCC_NET", name, "CE")
    ctx.createNet(name + "$lsr")
    ctx.connectPort(name + "$lsr", name, "CLKO")
    for cell in moved:
        ctx.disconnectPort(cell, "LSR")
        ctx.connectPort(name + "$lsr", cell, "LSR")
    print(f"reset_globals: {len(moved)} LSR pins of {name} ({clock}) behind a DCCA")
