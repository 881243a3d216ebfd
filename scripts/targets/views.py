"""Readers for the layout and netlist files that the target checks measure."""

import functools
import os
import re
import sys
from collections import defaultdict, deque
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
ASAP7_LEF = FLOW_HOME / "platforms" / "asap7" / "lef"
CELL_LEFS = [ASAP7_LEF / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
SRAM_LEF = ASAP7_LEF / "fakeram_256x64.lef"
STATION_LEF = ROOT / "build" / "flow" / "xf_station" / "views" / "xf_station.lef"

# Flops, latches and clock gates of the kit. A register stage is counted from a flop's D pin
# only, so scan paths (SI) and gated clocks never count as data stages.
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
DATA_PINS = {"D"}

# cells that hold no logic
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")


class CannotRun(Exception):
    pass


@dataclass
class Result:
    status: str
    figure: str
    sources: list = field(default_factory=list)


def judge(ok, figure, sources):
    return Result("PASS" if ok else "FAIL", figure, [show(path) for path in sources])


def measure(check, *args, **kwargs):
    """A check's result, or CANNOT RUN with the reason when its inputs fail it."""
    try:
        return check(*args, **kwargs)
    except (CannotRun, OSError, KeyError, IndexError, ValueError) as error:
        return Result("CANNOT RUN", str(error) or repr(error))


def report_alone(result):
    print(f"{result.status}  {result.figure}" + (f"  [{', '.join(result.sources)}]" if result.sources else ""))
    sys.exit(0 if result.status == "PASS" else 1)


def show(path):
    relative = os.path.relpath(Path(path).absolute(), ROOT)
    return str(path) if relative.startswith("..") else relative


# files by stage

# The top may be judged as the ECO left it (CORE_VARIANT=eco): its layout variant, the
# patched RTL's synthesis and the ECO's sign-off report.
CORE_VARIANT = os.environ.get("CORE_VARIANT", "base")


def results(level):
    variant = CORE_VARIANT if level == "xf_core" else "base"
    return ROOT / "build" / "flow" / level / "orfs" / "results" / "asap7" / level / variant


def synthesized(level):
    if level == "xf_core" and CORE_VARIANT == "eco":
        return ROOT / "build" / "eco" / "flow" / level / "synth" / f"{level}.v"
    return ROOT / "build" / "flow" / level / "synth" / f"{level}.v"


def signoff_report(level):
    name = f"{level}_eco" if level == "xf_core" and CORE_VARIANT == "eco" else level
    return ROOT / "build" / "signoff" / name / "report.json"


def workload_report(level):
    """The report that measured a level's workload: the ECO top's sign-off cannot run the
    locked workload, so its power and IR drop come from the stand-in (make eco-standin)."""
    if level == "xf_core" and CORE_VARIANT == "eco":
        return ROOT / "build" / "so" / "xf_core_eco.standin" / "report.json"
    return signoff_report(level)


def layout_files(level, names):
    return [results(level) / name for name in names]


def latest(candidates, what):
    """The newest of the files present. A stage left over from an older run is older than
    the stage that replaced it, so the newest file is the current one whatever its stage."""
    present = [Path(path) for path in candidates if Path(path).is_file()]
    if not present:
        raise CannotRun(f"no {what} yet (looked for {', '.join(show(path) for path in candidates)})")
    return max(present, key=lambda path: path.stat().st_mtime)


def latest_def(level):
    return latest(layout_files(level, ["6_final.def", "3_place.def"]), f"{level} DEF")


# LEF

@dataclass
class Master:
    name: str
    kind: str = ""
    size: tuple = (0.0, 0.0)
    pins: dict = field(default_factory=dict)

    @property
    def area(self):
        return self.size[0] * self.size[1]

    @property
    def physical(self):
        return self.kind.startswith(PHYSICAL_CLASSES)

    @property
    def block(self):
        return self.kind.startswith("BLOCK")

    def signal_pins(self, direction=None):
        return [name for name, pin in self.pins.items() if pin["use"] not in ("POWER", "GROUND")
                and (direction is None or pin["direction"] == direction)]


def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                master, pin = masters.setdefault(words[1], Master(words[1])), None
            elif master is None:
                continue
            elif key == "END" and words[1:] == [master.name]:
                master = None
            elif key == "END" and pin is not None and words[1:] == [pin_name]:
                pin = None
            elif key == "PIN":
                pin_name = words[1]
                pin = master.pins.setdefault(pin_name, {"direction": "INPUT", "use": "SIGNAL", "rects": []})
            elif key == "CLASS" and pin is None:
                master.kind = " ".join(words[1:])
            elif key == "SIZE" and pin is None:
                master.size = (float(words[1]), float(words[3]))
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "RECT" and pin is not None:
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                pin["rects"].append(tuple(numbers[-4:]))
    return masters


@functools.lru_cache(maxsize=None)
def cell_library():
    missing = [show(path) for path in CELL_LEFS + [SRAM_LEF] if not path.is_file()]
    if missing:
        raise CannotRun(f"kit LEF missing: {', '.join(missing)}")
    return read_lef(CELL_LEFS + [SRAM_LEF])


def station_abstract(path=STATION_LEF):
    if not Path(path).is_file():
        raise CannotRun(f"no partition abstract at {show(path)}")
    masters = read_lef([path])
    if "xf_station" not in masters:
        raise CannotRun(f"{show(path)} holds no xf_station")
    return masters["xf_station"]


# DEF

# point in a master's own frame to the placed frame, for a master of width w and height h
ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


@dataclass
class Placed:
    master: str
    x: float
    y: float
    orient: str


def placed_box(item, size):
    width, height = size if item.orient in ("N", "S", "FN", "FS") else size[::-1]
    return (item.x, item.y, item.x + width, item.y + height)


def placed_rect(item, size, rect):
    corners = [ORIENTATIONS[item.orient](x, y, *size) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs, ys = [corner[0] for corner in corners], [corner[1] for corner in corners]
    return (item.x + min(xs), item.y + min(ys), item.x + max(xs), item.y + max(ys))


@dataclass
class Layout:
    die: tuple
    rows: list
    components: dict
    pins: dict
    nets: dict


def read_def(path, with_nets=False):
    """Die, rows, placed components, top pins and, if asked, the terminals of each signal net."""
    scale, die, rows = 1000.0, None, []
    components, pins, nets = {}, {}, {}
    section, statement, wiring = None, [], False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "ROW":
                    rows.append((float(words[3]) / scale, float(words[4]) / scale, int(words[7]), float(words[11]) / scale))
                elif words[0] in ("COMPONENTS", "PINS") or (words[0] == "NETS" and with_nets):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "NETS" and statement and (wiring or words[0] == "+"):
                # routed wiring follows the terminals, and is not kept
                wiring = not line.rstrip().endswith(";")
                if not wiring:
                    _net(statement, nets)
                    statement = []
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement).replace("\\", "")
            statement = []
            if section == "COMPONENTS":
                found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if found:
                    name, master, x, y, orient = found.groups()
                    components[name] = Placed(master, int(x) / scale, int(y) / scale, orient)
            elif section == "PINS":
                found = re.match(r"\s*-\s+(\S+)", text)
                placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                use = re.search(r"\+\s+USE\s+(\S+)", text)
                direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
                if found:
                    pins[found.group(1)] = {
                        "x": int(placed.group(1)) / scale if placed else None,
                        "y": int(placed.group(2)) / scale if placed else None,
                        "use": use.group(1) if use else "SIGNAL",
                        "direction": direction.group(1) if direction else "INPUT"}
            elif section == "NETS":
                _net([text], nets)
    if die is None:
        raise CannotRun(f"{show(path)} has no DIEAREA")
    return Layout(die, rows, components, pins, nets)


def _net(lines, nets):
    text = " ".join(lines).replace("\\", "")
    found = re.match(r"\s*-\s+(\S+)", text)
    if not found:
        return
    head = text.split("+")[0]
    nets[found.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


# Verilog netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-F_xXzZ]+|\d+|[^\s\w]")


@dataclass
class Netlist:
    name: str
    ports: dict          # port bit to direction
    widths: dict         # bus name to (msb, lsb)
    instances: dict      # instance name to (master, {pin bit: net bit})
    assigns: list        # (net bit driven, net bit read)


def read_netlist(path, top=None):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise CannotRun(f"{show(path)}: expected {expected!r}, found {token!r} near token {position}")
        position += 1
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def bits(token, widths):
        base = name(token)
        if peek() == "[":
            take("[")
            high = int(take())
            low = int(take()) if peek() == ":" and take(":") else high
            take("]")
        elif base in widths:
            high, low = widths[base]
        else:
            return [base]
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]

    def expression(widths):
        token = take()
        if token == "{":
            items = expression(widths)
            while peek() == ",":
                take(",")
                items += expression(widths)
            take("}")
            return items
        if "'" in token:
            width = int(token.split("'")[0] or 32)
            return [f"constant {token}"] * width
        return bits(token, widths)

    netlists = []
    while position < len(tokens):
        if take() != "module":
            continue
        module = Netlist(name(take()), {}, {}, {}, [])
        while take() != ";":
            pass
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                span = None
                while peek() in ("wire", "reg", "signed"):
                    take()
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    span = (high, int(take()))
                    take("]")
                while True:
                    signal = name(take())
                    if span:
                        module.widths[signal] = span
                    if keyword in ("input", "output", "inout"):
                        for bit in bits(signal, module.widths) if span else [signal]:
                            module.ports[bit] = keyword
                    if take() == ";":
                        break
            elif keyword == "assign":
                driven = expression(module.widths)
                take("=")
                read = expression(module.widths)
                take(";")
                module.assigns += list(zip(driven, read))
            else:
                master = keyword
                if peek() == "#":
                    depth = 0
                    while True:
                        token = take()
                        depth += (token == "(") - (token == ")")
                        if token == ")" and depth == 0:
                            break
                instance = name(take())
                take("(")
                connections = {}
                while peek() != ")":
                    take(".")
                    pin = name(take())
                    take("(")
                    nets = expression(module.widths) if peek() != ")" else []
                    take(")")
                    if len(nets) == 1:
                        connections[pin] = nets[0]
                    else:
                        for index, net in enumerate(reversed(nets)):
                            connections[f"{pin}[{index}]"] = net
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[instance] = (master, connections)
        take("endmodule")
        netlists.append(module)
    for module in netlists:
        if top is None or module.name == top:
            return module
    raise CannotRun(f"{show(path)} has no module {top}")


class Circuit:
    """A netlist as a graph of nets, for counting register stages between points."""

    def __init__(self, netlist, blocks=None):
        library = cell_library()
        self.netlist = netlist
        self.blocks = blocks or {}
        self.sinks = defaultdict(list)
        self.drivers = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for instance, (master, connections) in netlist.instances.items():
            for pin, net in connections.items():
                direction = self._direction(library, master, pin)
                if direction is None:
                    raise CannotRun(f"no direction known for {master} pin {pin}")
                if direction == "OUTPUT":
                    self.drivers[net].append((instance, pin))
                    self.outputs[instance].append(net)
                elif direction == "INPUT":
                    self.sinks[net].append((instance, pin))
                    self.inputs[instance].append((pin, net))
        for driven, read in netlist.assigns:
            self.sinks[read].append((None, driven))
            self.drivers[driven].append((None, read))

    def _direction(self, library, master, pin):
        if master in self.blocks:
            return self.blocks[master].get(pin, "").upper() or None
        if master not in library:
            raise CannotRun(f"{self.netlist.name}: unknown cell {master}")
        pins = library[master].pins
        found = pins.get(pin)
        return found["direction"] if found else None

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def port_nets_of(self, port):
        """Bits of one of the netlist's own ports, lowest first."""
        if port in self.netlist.ports:
            return [port]
        return sorted((bit for bit in self.netlist.ports if bit.startswith(port + "[")),
                      key=lambda bit: int(bit[len(port) + 1:-1]))

    def port_nets(self, instance, pin):
        """Net bits on an instance's pin (a bus pin gives all its bits, lowest first)."""
        connections = self.netlist.instances[instance][1]
        if pin in connections:
            return [connections[pin]]
        bus = sorted((int(key[len(pin) + 1:-1]), net) for key, net in connections.items()
                     if key.startswith(pin + "[") and key.endswith("]"))
        return [net for _, net in bus]

    def stages(self, starts, limit):
        """Every register, block pin and output port reached from the start nets, each with
        the set of register counts along the ways to it: a register counts itself, so a flop
        fed straight from a start net is at 1."""
        reached = defaultdict(set)
        seen = set()
        queue = deque((net, 0) for net in starts)
        while queue:
            net, depth = queue.popleft()
            if (net, depth) in seen:
                continue
            seen.add((net, depth))
            if self.netlist.ports.get(net) == "output":
                reached[("port", net)].add(depth)
            for instance, pin in self.sinks.get(net, ()):
                if instance is None:
                    queue.append((pin, depth))
                    continue
                master = self.master(instance)
                if master in self.blocks:
                    reached[(instance, pin)].add(depth)
                elif SEQUENTIAL.match(master):
                    if pin in DATA_PINS and depth < limit:
                        reached[("register", instance)].add(depth + 1)
                        queue.extend((out, depth + 1) for out in self.outputs[instance])
                elif not cell_library()[master].block:
                    queue.extend((out, depth) for out in self.outputs[instance])
        return reached

    def sources(self, net):
        """Registers and input ports that reach a net through logic alone."""
        found, seen, queue = set(), set(), deque([net])
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if self.netlist.ports.get(net) == "input":
                found.add(("port", net))
            for instance, pin in self.drivers.get(net, ()):
                if instance is None:
                    queue.append(pin)
                elif SEQUENTIAL.match(self.master(instance)):
                    found.add(("register", instance))
                elif self.master(instance) in self.blocks or cell_library()[self.master(instance)].block:
                    found.add(("block", instance))
                else:
                    queue.extend(read for _, read in self.inputs[instance])
        return found


def register_name(instance):
    """The RTL name of a flop: synthesis appends the cell kind after a dollar sign."""
    return instance.split("$")[0]
