# ----------------------------------------------------------------------------
# layout_reading.py : DEF and LEF reading for the target checks
# ----------------------------------------------------------------------------
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")


def fail_input(check, message):
    print(f"FAIL  {check}: {message}")
    sys.exit(2)


def verdict(check, passed, text):
    print(f"{'PASS' if passed else 'FAIL'}  {check:<16} {text}")
    return 0 if passed else 1


def read_text(check, path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail_input(check, f"cannot read {path} ({error.strerror})")


def lef_sizes(check, paths):
    sizes = {}
    for path in paths:
        text = read_text(check, path)
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    if not sizes:
        fail_input(check, "no MACRO with a SIZE in the LEF files")
    return sizes


class Def:
    """Die, rows and placed components of one DEF file."""

    def __init__(self, check, path):
        text = read_text(check, path)
        self.path = path
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        design = re.search(r"^DESIGN (\S+)", text, re.M)
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not (units and design and die):
            fail_input(check, f"{path}: no UNITS, DESIGN or rectangular DIEAREA")
        self.dbu = int(units.group(1))
        self.design = design.group(1)
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.rows = []
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            self.rows.append((int(x) / self.dbu, int(y) / self.dbu, int(count) * int(step) / self.dbu))
        block = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
        if not block:
            fail_input(check, f"{path}: no COMPONENTS section")
        self.components = []
        for entry in block.group(2).split(";"):
            if not entry.strip():
                continue
            match = COMPONENT.match(" ".join(entry.split()))
            if not match:
                fail_input(check, f"{path}: unplaced or unparsed component: {' '.join(entry.split())[:120]}")
            name, master, x, y, orient = match.groups()
            self.components.append((name, master, int(x) / self.dbu, int(y) / self.dbu, orient))
        if len(self.components) != int(block.group(1)):
            fail_input(check, f"{path}: {len(self.components)} components read, {block.group(1)} declared")

    def core(self, row_height):
        """Bounding box of the rows, in um."""
        if not self.rows:
            fail_input("layout", f"{self.path}: no ROW statements")
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[0] + row[2] for row in self.rows), max(row[1] for row in self.rows) + row_height)
