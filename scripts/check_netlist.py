# ============================================================================
# check_netlist.py   shared steps of the netlist checks
# ============================================================================

import os
import re
import shutil
import subprocess
import sys
import time

ROOT       = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME  = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
RESULTS    = os.path.join(ROOT, "build/flow/results/asap7/credit_scheduler/base")
CELL_DIR   = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
MACRO_FILE = os.path.join(ROOT, "macros/fakeregfile_64x64.sv")
THREADS    = "2"

# Clock-to-output of flip-flops and register files in the simulated netlist
OUTPUT_DELAY_NS = 0.02


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def run_check(name, body):
    """Run body(); a CheckError or any crash is a failed check."""
    try:
        verdict = body()
    except CheckError as error:
        print(f"{name}: FAIL {error}")
        return 1
    except Exception as error:
        print(f"{name}: FAIL crashed: {type(error).__name__}: {error}")
        return 1
    print(verdict[1])
    return 0 if verdict[0] else 1


# ============================================================================
# Inputs
# ============================================================================

def stable_copy(source, target, attempts=3):
    """Copy a file that the flow may be rewriting, and retry if it changed."""
    if not os.path.isfile(source):
        fail(f"missing input {source}")
    for attempt in range(attempts):
        before = os.stat(source)
        shutil.copyfile(source, target)
        after = os.stat(source)
        same = (before.st_size, before.st_mtime_ns) == (after.st_size, after.st_mtime_ns)
        if same and os.path.getsize(target) == after.st_size:
            os.utime(target, ns=(after.st_atime_ns, after.st_mtime_ns))
            return after
        time.sleep(5)
    fail(f"{source} kept changing while it was copied")


def default_database():
    """The newer of the final and the placed database of the flow."""
    paths = [os.path.join(RESULTS, name) for name in ("6_final.odb", "3_place.odb")]
    paths = [path for path in paths if os.path.isfile(path)]
    if not paths:
        fail(f"neither 6_final.odb nor 3_place.odb in {RESULTS}")
    return max(paths, key=os.path.getmtime)


def run_tool(command, log_path, timeout, env=None):
    """Run a tool with its output in log_path; a non-zero exit or time-out fails."""
    full_env = dict(os.environ)
    full_env.update(env or {})
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    env=full_env, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log_path}")
        except FileNotFoundError:
            fail(f"{command[0]} not found")
    if result.returncode != 0:
        fail(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log_path}")
    with open(log_path) as log:
        return log.read()


def openroad(script, log_path, env, timeout=600):
    command = ["openroad", "-no_init", "-no_splash", "-threads", THREADS, "-exit", script]
    text = run_tool(command, log_path, timeout, env)
    if re.search(r"^\[ERROR|^Error", text, re.M):
        fail(f"openroad reported an error, see {log_path}")
    return text


def write_netlist(database, netlist, log_path):
    script = os.path.join(ROOT, "scripts/check_write_netlist.tcl")
    if os.path.exists(netlist):
        os.remove(netlist)
    openroad(script, log_path, {"CHECK_DB": database, "CHECK_NETLIST": netlist})
    if not os.path.isfile(netlist) or os.path.getsize(netlist) == 0:
        fail(f"openroad wrote no netlist, see {log_path}")


def prepare(database, out_dir, extra=()):
    """Copy the database and other inputs to out_dir and write the netlist."""
    os.makedirs(out_dir, exist_ok=True)
    copies = {}
    for source in [database, *extra]:
        target = os.path.join(out_dir, os.path.basename(source))
        stat = stable_copy(source, target)
        copies[source] = (target, stat)
    netlist = os.path.join(out_dir, "netlist.v")
    write_netlist(copies[database][0], netlist, os.path.join(out_dir, "write_netlist.log"))
    return copies, netlist


# ============================================================================
# Cell library
# ============================================================================

# Physical-only masters, which carry no pins
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# Single-input buffers and inverters
BUFFERS  = re.compile(r"^(BUF|HB\d|INV|CKINV)")
# Storage elements, whose outputs get the clock-to-output delay
STORAGE  = re.compile(r"^(DFF|SDF|DHL|DLL)")


def kit_name(master):
    """Name of the kit model of a master, which has the RVT flavour only."""
    match = re.match(r"^(\w+)_ASAP7_75t_(R|L|SL)$", master)
    if not match:
        return None
    return f"{match.group(1)}_ASAP7_75t_R"


def read_cell_pins():
    """Pin directions and widths of every kit model and of the register file."""
    pins = {}
    for name in CELL_FILES:
        path = os.path.join(CELL_DIR, name)
        if not os.path.isfile(path):
            fail(f"missing cell model {path}")
        text = open(path).read()
        for module, body in re.findall(r"^module\s+(\w+)\s*(?:\([^)]*\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            table = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in names.split(","):
                    table[pin.strip()] = (direction, 1)
            pins[module] = table
    if not os.path.isfile(MACRO_FILE):
        fail(f"missing register file model {MACRO_FILE}")
    table = {}
    text = open(MACRO_FILE).read()
    for direction, msb, lsb, pin in re.findall(
            r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", text):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        table[pin] = (direction, width)
    pins["fakeregfile_64x64"] = table
    return pins


# ============================================================================
# Netlist reader
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[bB][01xzXZ_]+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{}.,;:=])
  | (?P<other>.)
""", re.X | re.S)

SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def display(key):
    return key[1:] if key.startswith("\\") else key


class Netlist:
    """Flat structural netlist as written by OpenROAD, one module."""

    def __init__(self, path, cell_pins):
        self.path      = path
        self.cell_pins = cell_pins
        self.module    = None
        self.ports     = {}
        self.ranges    = {}
        self.insts     = {}
        self.assigns   = []
        self.parent    = {}
        self._tokens(open(path).read())
        self._parse()
        self._connect()

    # ------------------------------------------------------------------ lexing
    def _tokens(self, text):
        self.kinds = []
        self.values = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                line = text.count("\n", 0, match.start()) + 1
                fail(f"unparsed character {match.group()!r} at {self.path}:{line}")
            self.kinds.append(kind)
            self.values.append(match.group())
        self.position = 0

    def _peek(self):
        if self.position >= len(self.values):
            return None
        return self.values[self.position]

    def _next(self):
        if self.position >= len(self.values):
            fail(f"unexpected end of {self.path}")
        value = self.values[self.position]
        self.position += 1
        return value

    def _expect(self, value):
        got = self._next()
        if got != value:
            fail(f"expected '{value}' but read '{got}' in {self.path} near token {self.position}")

    def _name(self):
        kind = self.kinds[self.position]
        value = self._next()
        if kind == "ident":
            return value
        if kind == "escaped":
            name = value[1:]
            return name if SIMPLE.match(name) else "\\" + name
        fail(f"expected a name but read '{value}' in {self.path}")

    # ----------------------------------------------------------------- parsing
    def _range(self):
        if self._peek() != "[":
            return None
        self._next()
        msb = int(self._next())
        self._expect(":")
        lsb = int(self._next())
        self._expect("]")
        return (msb, lsb)

    @staticmethod
    def _bits(name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def _expression(self):
        """Bits of a connection, most significant first."""
        token = self._peek()
        if token == "{":
            self._next()
            bits = []
            while True:
                bits.extend(self._expression())
                token = self._next()
                if token == "}":
                    return bits
                if token != ",":
                    fail(f"unexpected '{token}' in a concatenation in {self.path}")
        if self.kinds[self.position] == "constant":
            value = self._next()
            width, digits = value.split("'")
            digits = digits[1:].replace("_", "").lower()
            if len(digits) != int(width):
                fail(f"unsupported constant {value} in {self.path}")
            return [f"1'b{digit}" for digit in digits]
        name = self._name()
        if self._peek() == "[":
            self._next()
            msb = int(self._next())
            if self._peek() == ":":
                self._next()
                lsb = int(self._next())
                self._expect("]")
                return self._bits(name, msb, lsb)
            self._expect("]")
            return [f"{name}[{msb}]"]
        if name in self.ranges:
            return self._bits(name, *self.ranges[name])
        return [name]

    def _parse(self):
        self._expect("module")
        self.module = self._name()
        self._expect("(")
        while self._next() != ")":
            pass
        self._expect(";")
        while True:
            token = self._peek()
            if token is None:
                fail(f"no endmodule in {self.path}")
            if token == "endmodule":
                self._next()
                break
            if token in ("input", "output", "inout", "wire"):
                self._declaration()
            elif token == "assign":
                self._next()
                lhs = self._expression()
                self._expect("=")
                rhs = self._expression()
                self._expect(";")
                if len(lhs) != len(rhs):
                    fail(f"assign of {len(rhs)} bits to {len(lhs)} in {self.path}")
                self.assigns.extend(zip(lhs, rhs))
            else:
                self._instance()
        if self._peek() is not None:
            fail(f"{self.path} holds more than one module")

    def _declaration(self):
        kind = self._next()
        bit_range = self._range()
        while True:
            name = self._name()
            if bit_range:
                self.ranges[name] = bit_range
            if kind != "wire":
                bits = self._bits(name, *bit_range) if bit_range else [name]
                for bit in bits:
                    self.ports[bit] = kind
            token = self._next()
            if token == ";":
                return
            if token != ",":
                fail(f"unexpected '{token}' in a declaration in {self.path}")

    def _instance(self):
        master = self._name()
        name = self._name()
        known = master in self.cell_pins or kit_name(master) in self.cell_pins
        if not known and not PHYSICAL.match(master):
            fail(f"no model for master {master} of {display(name)}")
        self._expect("(")
        connections = {}
        if self._peek() == ")":
            self._next()
        else:
            while True:
                self._expect(".")
                pin = self._name()
                self._expect("(")
                connections[pin] = [] if self._peek() == ")" else self._expression()
                self._expect(")")
                token = self._next()
                if token == ")":
                    break
                if token != ",":
                    fail(f"unexpected '{token}' in the pins of {display(name)}")
        self._expect(";")
        if name in self.insts:
            fail(f"instance {display(name)} appears twice")
        self.insts[name] = (master, connections)

    # ---------------------------------------------------------- connectivity
    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def _connect(self):
        for lhs, rhs in self.assigns:
            left, right = self.find(lhs), self.find(rhs)
            if left != right:
                self.parent[left] = right
        self.drivers = {}
        self.loads = {}
        for port, direction in self.ports.items():
            net = self.find(port)
            if direction == "input":
                self.drivers.setdefault(net, []).append(("port", port))
            elif direction == "output":
                self.loads.setdefault(net, []).append(("port", port))
            else:
                fail(f"inout port {port} is not supported")
        self.pin_net = {}
        for name, (master, connections) in self.insts.items():
            pins = self.pins_of(master)
            for pin, bits in connections.items():
                if pin not in pins:
                    fail(f"{display(name)} ({master}) has no pin {pin}")
                direction, width = pins[pin]
                if len(bits) not in (0, width):
                    fail(f"{display(name)}.{pin} has {len(bits)} bits, not {width}")
                for index, bit in enumerate(bits):
                    if bit.startswith("1'b"):
                        continue
                    net = self.find(bit)
                    label = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    self.pin_net[(name, label)] = net
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(net, []).append((name, label))

    def pins_of(self, master):
        if PHYSICAL.match(master):
            return {}
        return self.cell_pins.get(master) or self.cell_pins[kit_name(master)]

    def base(self, name):
        """Master name without the kit suffix, for the cell's function."""
        return self.insts[name][0].split("_ASAP7_75t_")[0]

    def net_of(self, name, pin):
        return self.pin_net.get((name, pin))

    def multiple_drivers(self):
        return {net: drivers for net, drivers in self.drivers.items() if len(drivers) > 1}

    def storage(self):
        return [name for name, (master, _) in self.insts.items() if STORAGE.match(master)]


# ============================================================================
# Simulation netlist
# ============================================================================

def write_sim_netlist(netlist, source, target, models):
    """Copy the netlist for simulation and write the wrappers it uses.

    Standard cells are mapped onto the kit's RVT models, which share their
    function with every flavour. Flip-flops and the register file get a
    small clock-to-output delay, because a zero-delay model otherwise lets
    data race through behind clock buffers and clock gates.
    """
    masters = {master for master, _ in netlist.insts.values()}
    mapping = {}
    wrappers = {}
    for master in sorted(masters):
        if PHYSICAL.match(master):
            mapping[master] = None
        elif master == "fakeregfile_64x64":
            mapping[master] = "fakeregfile_64x64_delayed"
            wrappers[mapping[master]] = wrapper(mapping[master], master, netlist.cell_pins[master])
        elif STORAGE.match(master):
            mapping[master] = kit_name(master) + "_delayed"
            wrappers[mapping[master]] = wrapper(mapping[master], kit_name(master),
                                                netlist.cell_pins[kit_name(master)])
        else:
            mapping[master] = kit_name(master)

    instance = re.compile(r"^ (\S+) ")
    mapped = 0
    with open(source) as text, open(target, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for line in text:
            match = instance.match(line)
            if match and match.group(1) in mapping:
                mapped += 1
                replacement = mapping[match.group(1)]
                if replacement is None:
                    if not line.rstrip().endswith("();"):
                        fail(f"physical cell with pins: {line.strip()}")
                    continue
                line = f" {replacement} " + line[match.end():]
            out.write(line)
    if mapped != len(netlist.insts):
        fail(f"mapped {mapped} of {len(netlist.insts)} instances for simulation")

    with open(models, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        out.write("\n".join(wrappers[name] for name in sorted(wrappers)))


def wrapper(name, model, pins):
    lines = [f"module {name} ("]
    ports = []
    for pin, (direction, width) in pins.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        ports.append(f"  {direction} wire {vector}{pin}")
    lines.append(",\n".join(ports))
    lines.append(");")
    connections = []
    for pin, (direction, width) in pins.items():
        if direction == "output":
            vector = f"[{width - 1}:0] " if width > 1 else ""
            lines.append(f"  wire {vector}{pin}_cell;")
            lines.append(f"  assign #{OUTPUT_DELAY_NS} {pin} = {pin}_cell;")
            connections.append(f".{pin}({pin}_cell)")
        else:
            connections.append(f".{pin}({pin})")
    lines.append(f"  {model} u_cell ({', '.join(connections)});")
    lines.append("endmodule\n")
    return "\n".join(lines)


def compile_sim(out_dir, testbench, sim_netlist, models, top, log_path, options=()):
    binary = os.path.join(out_dir, "sim.vvp")
    if os.path.exists(binary):
        os.remove(binary)
    command = ["iverilog", "-g2012", "-o", binary, "-s", top, *options, testbench,
               sim_netlist, models, MACRO_FILE, *[os.path.join(CELL_DIR, name) for name in CELL_FILES]]
    text = run_tool(command, log_path, timeout=600)
    # The kit models' edge paths under ifnone are reported and left out, which
    # is harmless here because specify blocks are not simulated.
    other = [line for line in text.splitlines()
             if line.strip() and "sorry: ifnone with an edge-sensitive path" not in line]
    if any(re.search(r"error|warning", line, re.I) for line in other):
        fail(f"iverilog reported problems, see {log_path}")
    if not os.path.isfile(binary):
        fail(f"iverilog wrote no simulation, see {log_path}")
    return binary


def run_sim(binary, log_path, plusargs=(), timeout=900):
    return run_tool(["vvp", "-n", binary, *plusargs], log_path, timeout)


def main_guard(name, body):
    sys.exit(run_check(name, body))
