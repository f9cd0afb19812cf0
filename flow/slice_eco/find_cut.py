#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# find_cut.py : nets of the release 1.1 slice at the ECO cut
# ----------------------------------------------------------------------------
# The factor select outputs have no names in the flat netlist, so each is
# found by simulation: its values over random register states must equal the
# release 1.1 factor of its channel, side and bit, or their complement.
import argparse
import sys

from netlist_sim import Netlist, Simulator, read_functions

LANES = 512

# blend state register bits of the factor codes
CODE_LSB = {("src", False): 0, ("dst", False): 4, ("src", True): 11, ("dst", True): 15}


def release_1_1_factor(code, alpha, s, d, s_alpha, d_alpha):
    saturate = min(s_alpha, 255 - d_alpha)
    table = {0: 0, 1: 255, 2: s, 3: 255 - s, 4: d, 5: 255 - d, 6: s_alpha, 7: 255 - s_alpha,
             8: d_alpha, 9: 255 - d_alpha, 10: 255 if alpha else saturate}
    return table.get(code, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions, inputs = read_functions(args.lib)
    netlist = Netlist(args.netlist)
    simulator = Simulator(netlist, functions, inputs, width=LANES)

    # registers
    registers = {}
    for line in open(args.registers):
        if line.startswith("#"):
            continue
        source, fate, instance, pin, polarity, _ = line.rstrip("\n").split("\t")
        registers[source] = (instance, pin, polarity)

    def register_net(name):
        instance, pin, polarity = registers[name]
        if polarity != "inverted" or instance not in netlist.instances:
            sys.exit("find_cut: %s is not an inverted output of a placed register" % name)
        return netlist.instances[instance][1][pin]

    def lanes(name, lsb, width):
        bits = [~simulator.value(register_net("%s[%d]" % (name, lsb + k))) & simulator.mask
                for k in range(width)]
        return [sum(((bits[k] >> lane) & 1) << k for k in range(width)) for lane in range(LANES)]

    source = [lanes("u_tile_buffer.source", 8 * c, 8) for c in range(8)]
    destination = [lanes("u_tile_buffer.destination", 8 * c, 8) for c in range(8)]

    # signatures of every driven net
    signatures = {}
    for name, (cell, connections) in netlist.instances.items():
        for pin, net in connections.items():
            if net in simulator.drivers:
                signatures.setdefault(simulator.value(net), []).append(net)

    # A factor bit can stand on several nets, in either polarity, and the
    # select's own cells read some of them. Only loads outside the select's
    # cones move to the patch.
    loads = {}
    for name, (cell, connections) in netlist.instances.items():
        for pin, net in connections.items():
            if pin in inputs.get(cell, []):
                loads.setdefault(net, []).append((name, pin))

    def fan_in_cells(net, cells):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = simulator.drivers.get(current)
            if driver is None or driver[0] == "=":
                continue
            name, pin = driver
            cells.add(name)
            cell, connections = netlist.instances[name]
            names, _ = simulator.function(cell, pin)
            stack.extend(connections[argument] for argument in names)

    matches = {}
    for channel in range(8):
        pixel = channel // 4
        alpha = channel % 4 == 3
        for side_index, side in enumerate(("src", "dst")):
            code = lanes("u_tile_buffer.state", CODE_LSB[(side, alpha)], 4)
            values = [release_1_1_factor(code[lane], alpha, source[channel][lane], destination[channel][lane],
                                         source[4 * pixel + 3][lane], destination[4 * pixel + 3][lane])
                      for lane in range(LANES)]
            for bit in range(8):
                index = 16 * channel + 8 * side_index + bit
                expected = sum(((values[lane] >> bit) & 1) << lane for lane in range(LANES))
                matches[index] = [(net, "true") for net in sorted(set(signatures.get(expected, [])))] + \
                                 [(net, "inverted") for net in sorted(set(signatures.get(~expected & simulator.mask, [])))]

    # Roots are the matches that no other match of the same bit drives: the
    # nets at which the select ends. Their loads move, but for cells that
    # compute other factor bits.
    cones = {}
    for index, nets in matches.items():
        for net, _ in nets:
            cells = set()
            fan_in_cells(net, cells)
            cones[net] = cells
    drivers_of = {net: simulator.drivers[net][0] for nets in matches.values() for net, _ in nets}
    select_of = {}
    for index, nets in matches.items():
        select_of[index] = set().union(*[cones[net] for net, _ in nets]) if nets else set()

    rows = []
    load_rows = []
    inverted = 0
    for index in range(128):
        nets = matches[index]
        roots = [(net, polarity) for net, polarity in nets
                 if not any(drivers_of[other] in cones[net] for other, _ in nets if other != net)]
        if not roots:
            sys.exit("find_cut: factor %d matches no net" % index)
        other_select = set().union(*[select_of[other] for other in range(128) if other != index])
        roots.sort(key=lambda entry: entry[1] != "true")
        primary, primary_polarity = roots[0]
        rows.append(("factor", index, primary, primary_polarity))
        if primary_polarity == "inverted":
            inverted |= 1 << index
        for net, polarity in roots:
            relative = "same" if polarity == primary_polarity else "inverted"
            for instance, pin in loads.get(net, []):
                if instance not in other_select:
                    load_rows.append(("factor_load", index, "%s/%s" % (instance, pin), relative))
    rows.extend(load_rows)
    extra = sum(1 for entry in load_rows if entry[3] == "inverted")

    # data inputs of the ring output register
    for bit in range(32):
        instance, _, _ = registers["u_config.ring_out[%d]" % bit]
        rows.append(("ring_data", bit, netlist.instances[instance][1]["D"], "true"))

    # register outputs read by the patch
    names = ["u_config.word[%d]" % k for k in range(44)] + ["ring_rst", "rst", "u_reorder.record_valid",
             "u_tile_buffer.record_stage_valid", "u_tile_buffer.hold_valid"] + \
            ["u_tile_buffer.state[%d]" % k for k in range(26)]
    for name in names:
        rows.append(("register", name, register_net(name), "inverted"))

    with open(args.out, "w") as stream:
        stream.write("# kind\tindex\tnet\tpolarity\n")
        for row in rows:
            stream.write("\t".join(str(field) for field in row) + "\n")
    with open(args.out + ".parameter", "w") as stream:
        stream.write("128'h%032x\n" % inverted)
    print("find_cut: 128 factor bits (%d on inverted nets), %d multiplier pins, %d of them on nets of the "
          "other polarity, 32 ring data nets, %d register outputs"
          % (bin(inverted).count("1"), len(load_rows), extra, len(names)))


if __name__ == "__main__":
    main()
