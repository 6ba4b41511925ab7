# Shared DSP control inputs, for nextpnr-ecp5 --pre-route
import collections

CONSTANT_NETS = {"$PACKER_GND_NET", "$PACKER_VCC_NET"}
DSP_TYPES = {"MULT18X18D", "ALU54B"}


class DspControlError(Exception):
    pass


def cib_input(wire):
    # follow wires with exactly one driver back to the routing mux
    while True:
        uphill = []
        for pip in ctx.getPipsUphill(wire):
            uphill.append(pip)
        if len(uphill) != 1:
            return wire
        wire = ctx.getPipSrcWire(uphill[0])


# The nextpnr iterators work in for statements only.
cells = {}
for item in ctx.cells:
    cells[item.first] = item.second

users = collections.defaultdict(list)
for name, cell in cells.items():
    if cell.type not in DSP_TYPES:
        continue
    for item in cell.ports:
        port, net = item.first, item.second.net
        if net is None or net.name not in CONSTANT_NETS:
            continue
        users[str(cib_input(ctx.getBelPinWire(cell.bel, port)))].append((name, port, net.name))

# One connection per shared input
# RST0 of the four multipliers of a DSP block comes from one CIB input, and CE0
# of each pair from another, with no configuration between input and pins.
# router1 routes every pin as an arc of its own, and two arcs of one constant
# net that reach the shared input through different pips rip each other up, in
# a full DSP row for hours. One connection drives the input for all its pins.
dropped = 0
for wire, pins in sorted(users.items()):
    nets = {net for _, _, net in pins}
    if len(nets) > 1:
        raise DspControlError("DSP input %s is tied to both constants: %s"
                              % (wire, ", ".join("%s.%s" % (name, port) for name, port, _ in pins)))
    for name, port, _ in sorted(pins)[1:]:
        ctx.disconnectPort(name, port)
        dropped += 1

print("dsp_controls: %d constant DSP inputs on %d wires, %d duplicate connections dropped"
      % (sum(len(pins) for pins in users.values()), len(users), dropped))
