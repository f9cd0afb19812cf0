# ----------------------------------------------------------------------------
# netlist_sim.py : bit-parallel simulation of a flat gate netlist
# ----------------------------------------------------------------------------
import gzip
import random
import re


# Liberty functions
def read_functions(paths):
    functions = {}
    inputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        direction = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    inputs.setdefault(cell, [])
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    direction = match.group(1)
                    if direction == "input" and pin not in inputs[cell]:
                        inputs[cell].append(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and direction == "output":
                    functions[cell][pin] = match.group(1)
    return functions, inputs


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    names = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", expression)) - {"MASK"})
    code = "lambda MASK, %s: (%s) & MASK" % (", ".join(names) if names else "_unused=0", expression)
    return names, eval(code)


# Netlist
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        self.instances = {}
        self.assigns = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "wire", "inout"):
                continue
            if head == "assign":
                left, right = statement[len("assign"):].split("=")
                self.assigns.append((left.strip(), right.strip()))
                continue
            match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError("unparsed statement: " + statement[:120])
            cell, name, pins = match.groups()
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
                connections[pin] = net.strip()
            self.instances[name.lstrip("\\").strip()] = (cell, connections)


# Simulation
class Simulator:
    def __init__(self, netlist, functions, inputs, width=256, seed=1):
        self.netlist = netlist
        self.functions = functions
        self.inputs = inputs
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.compiled = {}
        self.values = {"1'b0": 0, "1'b1": self.mask}
        self.drivers = {}
        self.sources = set()
        for name, (cell, connections) in netlist.instances.items():
            outputs = functions.get(cell, {})
            for pin, net in connections.items():
                if pin in outputs and self.combinational(cell, pin):
                    self.drivers[net] = (name, pin)
                elif pin not in inputs.get(cell, []) and net:
                    # outputs without a function: flops, latches, clock gates, macros
                    self.sources.add(net)
        for left, right in netlist.assigns:
            self.drivers[left] = ("=", right)

    def combinational(self, cell, pin):
        names, _ = self.function(cell, pin)
        return all(name in self.inputs.get(cell, []) for name in names)

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.functions[cell][pin])
        return self.compiled[key]

    def draw(self):
        return self.random.getrandbits(self.width)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(top)
            if driver is None:
                self.values[top] = self.draw()
                stack.pop()
                continue
            name, pin = driver
            if name == "=":
                arguments = [pin]
            else:
                cell, connections = self.netlist.instances[name]
                names, evaluate = self.function(cell, pin)
                arguments = [connections[n] for n in names]
            pending = [argument for argument in arguments if argument not in self.values]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            if name == "=":
                self.values[top] = self.values[pin]
            else:
                self.values[top] = evaluate(self.mask, *[self.values[a] for a in arguments])
        return self.values[net]
