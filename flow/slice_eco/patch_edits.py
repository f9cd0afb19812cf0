#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# patch_edits.py : database edits that join the patch to the slice
# ----------------------------------------------------------------------------
import argparse
import re
import sys

from netlist_sim import Netlist

# units of the release 1.2 registers that the patch holds
UNITS = {"shadow_constant": "u_config", "active_constant": "u_config",
         "record_stage_constant": "u_tile_buffer", "hold_constant": "u_tile_buffer",
         "constant": "u_tile_buffer"}
GATES = {"u_constant_gate": "u_config.u_constant_gate.u_cell"}

# inputs read from the registers of release 1.1, by port
REGISTER_PORTS = {"ring_rst_n": "ring_rst", "rst_n": "rst", "record_valid_n": "u_reorder.record_valid",
                  "record_stage_valid_n": "u_tile_buffer.record_stage_valid",
                  "hold_valid_n": "u_tile_buffer.hold_valid"}


def tcl(name):
    return "{%s}" % name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="synthesized patch netlist")
    parser.add_argument("--cut", required=True, help="cut table of find_cut.py")
    parser.add_argument("--registers", required=True, help="register record of the release 1.2 synthesis")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cut = {}
    factor_loads = []
    for line in open(args.cut):
        if line.startswith("#"):
            continue
        kind, index, net, polarity = line.rstrip("\n").split("\t")
        if kind == "factor_load":
            factor_loads.append((int(index), net, polarity))
        else:
            cut[(kind, index)] = (net, polarity)

    release_names = {}
    for line in open(args.registers):
        if line.startswith("#"):
            continue
        source, _, instance, _, _, _ = line.rstrip("\n").split("\t")
        release_names[source] = instance

    patch = Netlist(args.patch)

    def base_net(port):
        """Net of the slice that a patch port reads, or None for an output."""
        match = re.match(r"(\w+)(?:\[(\d+)\])?$", port)
        name, bit = match.group(1), match.group(2)
        if name == "word_n":
            return cut[("register", "u_config.word[%s]" % bit)][0]
        if name == "state_n":
            return cut[("register", "u_tile_buffer.state[%s]" % bit)][0]
        if name in REGISTER_PORTS:
            return cut[("register", REGISTER_PORTS[name])][0]
        if name == "factor_in":
            return cut[("factor", bit)][0]
        if name == "ring_data_in":
            return cut[("ring_data", bit)][0]
        if name in ("factor_out", "ring_data_out"):
            return None
        if name in ("ring_clk", "clk", "active_clk", "scan_en"):
            return "@" + name
        sys.exit("patch_edits: unknown patch port %s" % port)

    def net_name(net):
        if net in ("1'b0", "1'b1"):
            sys.exit("patch_edits: constant %s in the patch" % net)
        mapped = base_net(net) if re.match(r"(word_n|state_n|factor_in|factor_out|ring_data_in|ring_data_out|"
                                           r"ring_clk|clk|active_clk|scan_en|ring_rst_n|rst_n|record_valid_n|"
                                           r"record_stage_valid_n|hold_valid_n)(\[\d+\])?$", net) else None
        if mapped is not None:
            return mapped
        return "eco1_" + re.sub(r"[^A-Za-z0-9]+", "_", net).strip("_")

    def cell_name(name):
        if name in GATES:
            return GATES[name]
        match = re.match(r"(\w+)\[(\d+)\]\$", name)
        if match and match.group(1) in UNITS:
            source = "%s.%s[%s]" % (UNITS[match.group(1)], match.group(1), match.group(2))
            if source not in release_names:
                sys.exit("patch_edits: %s is not a register of the release 1.2 synthesis" % source)
            return release_names[source]
        return "eco1_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")

    lines = ["# edits of the release 1.2 patch, written by flow/slice_eco/patch_edits.py"]
    new_nets = set()
    for name, (cell, connections) in patch.instances.items():
        for pin, net in connections.items():
            mapped = net_name(net)
            if not mapped.startswith("@") and mapped.startswith("eco1_"):
                new_nets.add(mapped)
    for net in sorted(new_nets):
        lines.append("eco_net %s" % tcl(net))

    # multiplier pins move to the patch's outputs, through an inverter where
    # they read a net of the other polarity
    inverters = set()
    for index, load, relative in factor_loads:
        instance, pin = load.rsplit("/", 1)
        target = net_name("factor_out[%d]" % index)
        if relative == "inverted":
            inverter = "eco1_factor_inverse_%d" % index
            if index not in inverters:
                inverters.add(index)
                lines.append("eco_net %s" % tcl(inverter))
                lines.append("eco_cell %s INVx2_ASAP7_75t_L" % tcl(inverter + "_cell"))
                lines.append("eco_pin %s A %s" % (tcl(inverter + "_cell"), tcl(target)))
                lines.append("eco_pin %s Y %s" % (tcl(inverter + "_cell"), tcl(inverter)))
            target = inverter
        lines.append("eco_move_pin %s %s %s" % (tcl(instance), pin, tcl(target)))
    for bit in range(32):
        instance = release_names["u_config.ring_out[%d]" % bit]
        lines.append("eco_move_pin %s D %s" % (tcl(instance), tcl(net_name("ring_data_out[%d]" % bit))))

    for name, (cell, connections) in sorted(patch.instances.items()):
        new = cell_name(name)
        lines.append("eco_cell %s %s" % (tcl(new), cell))
        for pin, net in sorted(connections.items()):
            mapped = net_name(net)
            if mapped.startswith("@"):
                lines.append("eco_clock_pin %s %s %s" % (tcl(new), pin, mapped[1:]))
            else:
                lines.append("eco_pin %s %s %s" % (tcl(new), pin, tcl(mapped)))

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    flops = sum(1 for cell, _ in patch.instances.values() if cell.startswith("DFF"))
    print("patch_edits: %d cells (%d flops), %d new nets" % (len(patch.instances), flops, len(new_nets)))


if __name__ == "__main__":
    main()
