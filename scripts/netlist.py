import glob
import os
import re
import subprocess

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
IGNORED = re.compile(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", re.S)


class NetlistError(Exception):
    pass


def write_from_database(database, path):
    script = f"{path}.tcl"
    with open(script, "w") as stream:
        stream.write(f"read_db {{{database}}}\nwrite_verilog {{{path}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(path):
        raise NetlistError(f"openroad could not write {path} from {database}:\n{result.stdout}{result.stderr}")


def load(path, work):
    """Read a Verilog netlist, or the netlist of an OpenROAD database written to work."""
    if not os.path.exists(path):
        raise NetlistError(f"{path} does not exist")
    if path.endswith(".odb"):
        os.makedirs(work, exist_ok=True)
        written = os.path.join(work, os.path.basename(path)[:-4] + ".v")
        write_from_database(path, written)
        path = written
    return Netlist(path)


def pin_directions(flow_home=FLOW_HOME):
    directions = {}
    for lef in glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef")):
        master = pin = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
                pin = None
                directions[master] = {}
            elif words[:1] == ["PIN"]:
                pin = words[1].split("[")[0]
            elif words[:1] == ["DIRECTION"] and pin:
                directions[master][pin] = words[1]
    return directions


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.widths = {}
        try:
            tokens = TOKEN.findall(IGNORED.sub(" ", open(path).read()))
        except (OSError, UnicodeDecodeError) as error:
            raise NetlistError(f"cannot read {path}: {error}")
        statement = []
        for token in tokens:
            if token == "endmodule":
                statement = []
            elif token == ";":
                try:
                    self.add_statement(statement)
                except (IndexError, ValueError):
                    raise NetlistError(f"{path}: cannot read the statement {' '.join(statement[:8])}")
                statement = []
            else:
                statement.append(token)
        if not self.cells:
            raise NetlistError(f"{path} holds no cells")
        self.connect()

    def add_statement(self, words):
        kind = words[0]
        if kind == "module":
            return
        if kind in ("wire", "reg", "input", "output", "inout"):
            names, width = self.declaration(words[1:])
            for name in names:
                self.widths[name] = width
                if kind in ("input", "output", "inout"):
                    for bit in self.bits([name]):
                        self.ports[bit] = kind
        elif kind == "assign":
            split = words.index("=")
            self.cells[f"assign {' '.join(words[1:split])}"] = (
                "assign", {"A": self.bits(words[split + 1:]), "Y": self.bits(words[1:split])})
        else:
            at = 1
            if words[at] == "#":
                at = self.skip_group(words, at + 1)
            name = words[at].lstrip("\\")
            pins = {}
            at += 2
            while words[at] == ".":
                end = self.skip_group(words, at + 2)
                pins[words[at + 1]] = self.bits(words[at + 3:end - 1])
                at = end + (words[end] == ",")
            if words[at] != ")":
                raise NetlistError(f"{self.path}: cannot read the connections of {name}")
            self.cells[name] = (kind, pins)

    def declaration(self, words):
        width = None
        if words[:1] == ["["]:
            width = (int(words[1]), int(words[3]))
            words = words[5:]
        return [w.lstrip("\\") for w in words if w != ","], width

    @staticmethod
    def skip_group(words, at):
        depth = 0
        while True:
            depth += {"(": 1, ")": -1}.get(words[at], 0)
            at += 1
            if depth == 0:
                return at

    def bits(self, words):
        """Net names of an expression, most significant first, None for a constant bit."""
        words = [w for w in words if w not in ("{", "}")]
        bits = []
        at = 0
        while at < len(words):
            word = words[at]
            if word == ",":
                at += 1
                continue
            if word[0].isdigit() or word[0] == "'":
                size, quote, _ = word.partition("'")
                bits.extend([None] * (int(size) if size and quote else 1))
                at += 1
                continue
            name = word.lstrip("\\")
            if words[at + 1:at + 2] == ["["]:
                if words[at + 3] == ":":
                    high, low = int(words[at + 2]), int(words[at + 4])
                    at += 6
                else:
                    high = low = int(words[at + 2])
                    at += 4
            elif self.widths.get(name):
                high, low = self.widths[name]
                at += 1
            else:
                bits.append(name)
                at += 1
                continue
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        return bits

    def connect(self):
        directions = pin_directions()
        directions["assign"] = {"A": "INPUT", "Y": "OUTPUT"}
        self.drivers = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                raise NetlistError(f"{self.path}: no LEF view of {master} ({name})")
            for pin, nets in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise NetlistError(f"{self.path}: {master} has no pin {pin}")
                for net in nets:
                    if net is None:
                        continue
                    if direction == "OUTPUT":
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def net(self, name, pin):
        nets = self.cells[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None
