#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# survivor_proof.py : proofs of the tile buffer's surviving mutants
# ----------------------------------------------------------------------------
"""Proves that mutants 25 and 101 of the slice's mutation check change no
write that a register file takes. Each mutant is put into a copy of
rop_tile_buffer.sv, and a miter compares it with the unchanged unit from the
same initial state under free inputs: every output must be equal, and the
write address, data and mask of a register file whenever its write enable
is high. A planted mutant that writes without write_valid must fail.

The clock gates of the clear registers are modelled as the free-running
clock. The registers then load their input in every cycle, and that input
feeds nothing else, so every value sequence of the gated design remains
possible.

Usage: survivor_proof.py RTL_DIR OUT_DIR
"""

import re
import shutil
import subprocess
import sys
from pathlib import Path

TIMEOUT_S = 1200
UNIT = "rop_tile_buffer"
MASKED = ("tile_write_addr", "tile_write_data", "tile_write_mask")

LOAD = """    if (product_valid) begin
      write_beat     <= product_beat;
      write_addr     <= product_addr;
"""

# name, edit of the unit's source, verdict that the proof must give
CASES = [
    ("survivor_25", LOAD, """    if (!product_valid) begin
      write_beat     <= ~write_beat;
    end
    if (product_valid) begin
      write_beat     <= product_beat;
      write_addr     <= product_addr;
""", "PASS"),
    ("survivor_101", LOAD, """    write_addr     <= product_addr;
    if (product_valid) begin
      write_beat     <= product_beat;
""", "PASS"),
    ("planted_enable", "assign tile_write_enable[k] = write_valid && (|lane_hit);",
     "assign tile_write_enable[k] = (|lane_hit);", "FAIL"),
]

FREE_GATE = """module rop_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule
"""


def ports(source):
    head = source[source.index("(\n  input"):source.index(");")]
    found = []
    for line in head.splitlines():
        match = re.match(r"\s*(input|output)\s+(.*?)\s*(\w+),?\s*$", line)
        if match:
            kind = match.group(2).replace("BLEND_PIXELS*32-1", "63").replace("BLEND_PIXELS-1", "1")
            found.append((match.group(1), kind, match.group(3)))
    if not found:
        raise ValueError("no ports found in " + UNIT)
    return found


def wrapper(name, module, port_list):
    lines = [f"module {name}", "  import rop_pkg::*;", "("]
    lines.append(",\n".join(f"  {direction} {kind} {port}" for direction, kind, port in port_list))
    lines.append(");")
    for direction, kind, port in port_list:
        if port in MASKED:
            lines.append(f"  {kind} raw_{port};")
    connections = [f"    .{port}({'raw_' + port if port in MASKED else port})" for _, _, port in port_list]
    lines.append(f"  {module} u_unit (\n" + ",\n".join(connections) + "\n  );")
    lines.append("  for (genvar k = 0; k < 2; k++) begin : g_mask")
    for port in MASKED:
        lines.append(f"    assign {port}[k] = tile_write_enable[k] ? raw_{port}[k] : '0;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prove(rtl, out, name, old, new, expected, source, port_list):
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    if source.count(old) != 1:
        print(f"FAIL  {name}: the line to change is not found once in {UNIT}.sv")
        return False
    mutant = source.replace(old, new).replace(f"module {UNIT}", f"module {UNIT}_mutant", 1)
    (folder / "mutant.sv").write_text(mutant)
    (folder / "gate_model.sv").write_text(FREE_GATE)
    (folder / "wrappers.sv").write_text(wrapper("wrap_gold", UNIT, port_list) +
                                        wrapper("wrap_gate", UNIT + "_mutant", port_list))
    files = [rtl / "rop_pkg.sv", rtl / "rop_check_arm.sv", folder / "gate_model.sv",
             rtl / f"{UNIT}.sv", folder / "mutant.sv", folder / "wrappers.sv"]
    script = "\n".join([
        "read_slang " + " ".join(str(path.resolve()) for path in files) +
        " -D SYNTHESIS --top wrap_gold --top wrap_gate",
        "rename wrap_gold gold",
        "rename wrap_gate gate",
        "proc",
        "memory",
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
        "setundef -undriven -zero",
        "setundef -zero -init",
        "opt -fast",
        "write_rtlil miter.il",
    ]) + "\n"
    (folder / "miter.ys").write_text(script)
    built = subprocess.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], cwd=folder,
                           stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if built.returncode != 0 or not (folder / "miter.il").is_file():
        print(f"FAIL  {name}: the miter was not built (see {folder / 'miter.log'})")
        return False
    (folder / "proof.sby").write_text(
        "[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\nread_rtlil miter.il\n"
        "prep -top miter\nasync2sync\ndffunmap\n\n[files]\nmiter.il\n")
    try:
        run = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True,
                             timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        print(f"FAIL  {name}: no verdict after {TIMEOUT_S} s")
        return False
    (folder / "proof.log").write_text(run.stdout + run.stderr)
    verdicts = re.findall(r"DONE \((PASS|FAIL), rc=\d+\)", run.stdout)
    if len(verdicts) != 1:
        print(f"FAIL  {name}: no proof verdict (see {folder / 'proof.log'})")
        return False
    verdict = verdicts[0]
    shown = "proved equal" if verdict == "PASS" else "counterexample found"
    if verdict != expected:
        print(f"FAIL  {name}: {shown}, expected {'a proof' if expected == 'PASS' else 'a counterexample'}")
        return False
    print(f"PASS  {name}: {shown}")
    return True


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    rtl, out = Path(sys.argv[1]), Path(sys.argv[2])
    unit = rtl / f"{UNIT}.sv"
    if not unit.is_file():
        print(f"FAIL  survivor_proof: {unit} not found")
        sys.exit(2)
    source = unit.read_text()
    try:
        port_list = ports(source)
    except ValueError as error:
        print(f"FAIL  survivor_proof: {error}")
        sys.exit(2)
    results = [prove(rtl, out, name, old, new, expected, source, port_list)
               for name, old, new, expected in CASES]
    failed = results.count(False)
    print(f"survivor_proof: {len(results) - failed} of {len(results)} cases as required")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
