#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_views.py : scan chain list and SCANDEF of one level
# ----------------------------------------------------------------------------
"""Usage: scan_views.py slice SLICE_CHAINS.txt SLICE.def LIST SCANDEF
       scan_views.py top SLICE_CHAINS.txt TOP_STITCH.log TOP.def LIST SCANDEF
"""

import os
import re
import sys
import textwrap


class Miss(Exception):
    pass


# ----------------------------------------------------------------------------
# Cells on a chain
# ----------------------------------------------------------------------------
# A chain is traced from pin to pin through buffers and inverters that the
# repair steps may have put on it. Any other cell ends the trace.
PASS_CELLS = (("BUF", 0), ("HB", 0), ("INV", 1))
SLICE_MASTER = "rop_slice"


def pass_cell(master):
    for prefix, inverts in PASS_CELLS:
        if master.startswith(prefix):
            return inverts
    return None


# ----------------------------------------------------------------------------
# Slice chain record
# ----------------------------------------------------------------------------
# One line per element: chain, position, kind, clock, the inversion at the
# element's scan input, instance. The port line holds the inversion at the
# scan output.
def read_record(path):
    if not os.path.isfile(path):
        raise Miss(f"{path}: missing")
    chains = {}
    with open(path) as record:
        for number, line in enumerate(record, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6 or not fields[0].isdigit() or not fields[1].isdigit() \
                    or fields[4] not in ("0", "1") or fields[2] not in ("flop", "latch", "port"):
                raise Miss(f"{path}:{number}: unparsable line: {line.rstrip()}")
            chain = chains.setdefault(int(fields[0]), {"elements": [], "out": None})
            if chain["out"] is not None:
                raise Miss(f"{path}:{number}: element after the port of chain {fields[0]}")
            if int(fields[1]) != len(chain["elements"]):
                raise Miss(f"{path}:{number}: position {fields[1]}, expected {len(chain['elements'])}")
            if fields[2] == "port":
                chain["out"] = (fields[5], int(fields[4]))
            else:
                chain["elements"].append((fields[2], fields[3], int(fields[4]), fields[5]))
    if not chains:
        raise Miss(f"{path}: no chains")
    for index, chain in chains.items():
        if chain["out"] is None or not any(kind == "flop" for kind, *_ in chain["elements"]):
            raise Miss(f"{path}: chain {index} has no flops or no port")
    return chains


# ----------------------------------------------------------------------------
# DEF connectivity
# ----------------------------------------------------------------------------
def read_def(path):
    if not os.path.isfile(path):
        raise Miss(f"{path}: missing")
    masters = {}
    nets = {}
    pin_net = {}
    section = None
    current = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                current = None
                continue
            if section == "COMPONENTS" and words[0] == "-" and len(words) > 2:
                masters[words[1]] = words[2]
            elif section == "NETS":
                if words[0] == "-" and len(words) > 1:
                    current = words[1]
                    nets[current] = []
                    words = words[2:]
                if current is None:
                    continue
                position = 0
                while position < len(words):
                    word = words[position]
                    if word in ("+", ";"):
                        current = None
                        break
                    if word == "(" and position + 3 < len(words) and words[position + 3] == ")":
                        node = (words[position + 1], words[position + 2])
                        nets[current].append(node)
                        pin_net[node] = nets[current]
                        position += 4
                    else:
                        position += 1
    if not masters or not nets:
        raise Miss(f"{path}: no components or no nets")
    return masters, pin_net


def port_nodes(pin_net, prefix):
    found = {}
    for inst, pin in pin_net:
        match = re.fullmatch(re.escape(prefix) + r"\[(\d+)\]", pin)
        if inst == "PIN" and match:
            found[int(match.group(1))] = (inst, pin)
    return found


def next_element(masters, pin_net, node):
    """Scan inputs reached from the net of an output node, with the
    inversion of the way there."""
    found = []
    seen = set()
    pending = [(pin_net.get(node, []), 0)]
    while pending:
        sinks, parity = pending.pop()
        for inst, pin in sinks:
            if (inst, pin) == node or (inst, pin) in seen:
                continue
            seen.add((inst, pin))
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("port", inst, pin, parity))
                continue
            master = masters.get(inst, "")
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", inst, pin, parity))
            elif master.startswith("DLL") and pin == "D":
                found.append(("latch", inst, pin, parity))
            elif master == SLICE_MASTER and pin.startswith("scan_in["):
                found.append(("slice", inst, pin, parity))
            elif pin == "A" and pass_cell(master) is not None:
                pending.append((pin_net.get((inst, "Y"), []), parity ^ pass_cell(master)))
    return found


def trace(masters, pin_net, start, slice_chains=None):
    """Elements from a scan input port to its scan output port, each as
    kind, instance, input pin, output pin, inversion at the input."""
    elements = []
    node = start
    parity = 0
    while True:
        found = next_element(masters, pin_net, node)
        if len(found) != 1:
            names = ", ".join(f"{inst} {pin}" for _, inst, pin, _ in found[:4]) or "nothing"
            raise Miss(f"chain from {start[1]}: after {node[0]} {node[1]} the scan path reaches {names}")
        kind, inst, pin, way = found[0]
        parity ^= way
        if kind == "port":
            return elements, pin, parity
        if len(elements) > 200000:
            raise Miss(f"chain from {start[1]}: no scan output after 200000 elements")
        if kind == "flop":
            output = "QN" if (inst, "QN") in pin_net else "Q"
            elements.append((kind, inst, pin, output, parity))
            parity ^= output == "QN"
        elif kind == "latch":
            output = "Q"
            elements.append((kind, inst, pin, output, parity))
        else:
            bit = int(re.search(r"\[(\d+)\]", pin).group(1))
            if slice_chains is None or bit not in slice_chains:
                raise Miss(f"chain from {start[1]}: {inst} {pin} has no slice chain record")
            output = f"scan_out[{bit}]"
            elements.append((kind, inst, pin, output, parity))
            parity ^= slice_chains[bit]["out"][1]
        node = (inst, output)


# ----------------------------------------------------------------------------
# Chains of each level
# ----------------------------------------------------------------------------
# Each chain: scan in, scan out, clocks, length, output inversion and its
# elements as kind, clock, bits, input pin, output pin, inversion at the
# input, instance.
def chain_clocks(elements):
    clocks = []
    for element in elements:
        for clock in element[1].split(","):
            if clock not in clocks:
                clocks.append(clock)
    return clocks


def slice_level(record_path, def_path):
    record = read_record(record_path)
    masters, pin_net = read_def(def_path)
    inputs = port_nodes(pin_net, "scan_in")
    if sorted(inputs) != sorted(record):
        raise Miss(f"{def_path}: scan inputs {sorted(inputs)}, the record has chains {sorted(record)}")
    chains = []
    for index in sorted(record):
        elements, out_port, inverted = trace(masters, pin_net, inputs[index])
        recorded = record[index]["elements"]
        traced = [(kind, inst, parity) for kind, inst, _, _, parity in elements]
        if traced != [(kind, inst, parity) for kind, _, parity, inst in recorded]:
            first = next((position for position, (a, b) in enumerate(zip(traced, recorded))
                          if a != (b[0], b[3], b[2])), min(len(traced), len(recorded)))
            raise Miss(f"chain {index}: the routed DEF differs from the record at position {first}")
        if (out_port, inverted) != record[index]["out"]:
            raise Miss(f"chain {index}: the routed DEF ends on {out_port} inverted {inverted}, "
                       f"the record on {record[index]['out'][0]} inverted {record[index]['out'][1]}")
        rows = [(kind, clock, int(kind == "flop"), element[2], element[3], parity, inst)
                for (kind, clock, parity, inst), element in zip(recorded, elements)]
        chains.append({"index": index, "in": inputs[index][1], "out": out_port, "inverted": inverted,
                       "rows": rows, "clocks": chain_clocks(rows)})
    return chains


def stitch_log(path):
    if not os.path.isfile(path):
        raise Miss(f"{path}: missing")
    counts = {}
    clocks = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"chain (\d+): (\d+) flops, ends at (\S+)$", line.strip())
            if match:
                counts[int(match.group(1))] = (int(match.group(2)), match.group(3))
            match = re.match(r"scan flops on (\S+): (\d+) ", line)
            if match:
                clocks[match.group(1)] = int(match.group(2))
    if not counts or sorted(clocks) != ["clk", "ring_clk"]:
        raise Miss(f"{path}: no spine chains or no flop counts of clk and ring_clk")
    return counts, clocks


def top_level(record_path, log_path, def_path):
    record = read_record(record_path)
    spine, clock_counts = stitch_log(log_path)
    masters, pin_net = read_def(def_path)
    inputs = port_nodes(pin_net, "scan_in")
    if not inputs:
        raise Miss(f"{def_path}: no scan inputs")

    # The stitch cuts the clk flops into the first spine chains and puts
    # the ring_clk flops into the last one of their own.
    ring_chain = max(spine)
    if spine[ring_chain][0] != clock_counts["ring_clk"] or \
            sum(count for chain, (count, _) in spine.items() if chain != ring_chain) != clock_counts["clk"]:
        raise Miss(f"{log_path}: spine chain lengths do not add up to the flop counts of clk and ring_clk")

    chains = []
    for index in sorted(inputs):
        elements, out_port, inverted = trace(masters, pin_net, inputs[index], record)
        rows = []
        for kind, inst, in_pin, out_pin, parity in elements:
            if kind == "slice":
                bit = int(re.search(r"\[(\d+)\]", in_pin).group(1))
                members = record[bit]["elements"]
                clock = ",".join(chain_clocks([(None, element[1]) for element in members]))
                bits = sum(element[0] == "flop" for element in members)
            elif kind == "flop" and index in spine:
                clock = "ring_clk" if index == ring_chain else "clk"
                bits = 1
            else:
                raise Miss(f"chain {index}: {kind} {inst} is neither in a slice nor in a spine chain of the stitch log")
            rows.append((kind, clock, bits, in_pin, out_pin, parity, inst))
        if index in spine:
            flops = [row for row in rows if row[0] == "flop"]
            if len(flops) != spine[index][0] or flops[-1][6] != spine[index][1]:
                raise Miss(f"chain {index}: the routed DEF holds {len(flops)} flops ending at {flops[-1][6]}, "
                           f"the stitch log {spine[index][0]} ending at {spine[index][1]}")
        chains.append({"index": index, "in": inputs[index][1], "out": out_port, "inverted": inverted,
                       "rows": rows, "clocks": chain_clocks(rows)})
    missing = sorted(set(spine) - set(inputs))
    if missing:
        raise Miss(f"{def_path}: no scan input for spine chains {missing}")
    return chains


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
def write_list(path, design, sources, chains):
    lines = [f"# {design} scan chains in shift order"]
    lines += textwrap.wrap(f"Generated by scripts/scan_views.py from {', '.join(sources)}.",
                           76, initial_indent="# ", subsequent_indent="# ")
    lines += [
             "# Instance names are written as in the DEF. The chain line gives the",
             "# length in shift cycles and whether the scan output is inverted with",
             "# respect to the scan input. Each element line gives the element's",
             "# position, kind, clock, bits, scan input and output pins, whether its",
             "# scan output reaches the next element inverted, and its instance."]
    if design == "rop_top":
        lines.append("# A slice element stands for the slice chain behind its pins.")
    lines.append("")
    for chain in chains:
        length = sum(row[2] for row in chain["rows"])
        lines.append(f"chain {chain['index']}  in {chain['in']}  out {chain['out']}  clock {','.join(chain['clocks'])}"
                     f"  length {length}  inverted {chain['inverted']}")
        parities = [row[5] for row in chain["rows"]] + [chain["inverted"]]
        for position, (kind, clock, bits, in_pin, out_pin, parity, inst) in enumerate(chain["rows"]):
            inverts = parity ^ parities[position + 1]
            lines.append(f"  {position:<6} {kind:<6} {clock:<13} {bits:>4}  {in_pin:<11} {out_pin:<12} {inverts}  {inst}")
        lines.append("")
    with open(path, "w") as out:
        out.write("\n".join(lines))


# A chain of one element is written as floating, since an ordered list
# needs two elements at least. Each chain is a partition of its own, so that
# no element moves to another chain, and OpenROAD's DEF reader fails on a
# chain without a partition.
def write_scandef(path, design, sources, chains):
    lines = textwrap.wrap(f"Generated by scripts/scan_views.py from {', '.join(sources)}.",
                          76, initial_indent="# ", subsequent_indent="# ")
    lines += ["VERSION 5.8 ;",
             'DIVIDERCHAR "/" ;',
             'BUSBITCHARS "[]" ;',
             f"DESIGN {design} ;",
             "",
             f"SCANCHAINS {len(chains)} ;"]
    for chain in chains:
        lines.append(f"  - chain_{chain['index']}")
        lines.append(f"    + PARTITION chain_{chain['index']}")
        lines.append(f"    + START PIN {chain['in']}")
        lines.append(f"    + {'ORDERED' if len(chain['rows']) > 1 else 'FLOATING'}")
        for kind, _, bits, in_pin, out_pin, _, inst in chain["rows"]:
            extra = f" ( BITS {bits} )" if kind == "slice" else ""
            lines.append(f"      {inst} ( IN {in_pin} ) ( OUT {out_pin} ){extra}")
        lines.append(f"    + STOP PIN {chain['out']} ;")
    lines += ["END SCANCHAINS", "", "END DESIGN", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    arguments = sys.argv[1:]
    if len(arguments) == 5 and arguments[0] == "slice":
        design, sources, build = "rop_slice", arguments[1:3], slice_level
    elif len(arguments) == 6 and arguments[0] == "top":
        design, sources, build = "rop_top", arguments[1:4], top_level
    else:
        print(__doc__, end="")
        print("FAIL  scan_views: wrong arguments")
        return 1
    list_path, scandef_path = arguments[-2:]
    try:
        chains = build(*sources)
    except (Miss, OSError, UnicodeDecodeError) as error:
        print(f"FAIL  scan_views {design}: {error}")
        return 1
    write_list(list_path, design, sources, chains)
    write_scandef(scandef_path, design, sources, chains)
    length = sum(row[2] for chain in chains for row in chain["rows"])
    print(f"PASS  scan_views {design}: {len(chains)} chains, {length} bits, {list_path}, {scandef_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
