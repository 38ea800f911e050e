import glob
import gzip
import itertools
import os
import re

from netlist import Netlist, NetlistError, flavour

LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
FUNCTION_MODE = {"test_mode": 0, "scan_en": 0, "rst_n": 1, "presetn": 1}


def base_name(cell):
    suffix = flavour(cell)
    return cell[:-len(suffix) - 1] if suffix else cell


def read_functions():
    """Output pin functions of the kit's combinational cells, by cell name without flavour."""
    functions = {}
    paths = glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_*_LVT_TT_*.lib*"))
    if not paths:
        raise NetlistError(f"no Liberty files in {LIBERTY}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = base_name(match.group(1)), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    expression = text.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return names, eval(f"lambda {', '.join(names)}: bool({expression})") if names else None


def evaluate(function, values):
    """The output's value, or None if it depends on an unknown input."""
    names, body = function
    unknown = [name for name in names if values.get(name) is None]
    results = set()
    for combination in itertools.product((False, True), repeat=len(unknown)):
        arguments = dict(values)
        arguments.update(zip(unknown, combination))
        results.add(body(*(bool(arguments[name]) for name in names)))
        if len(results) > 1:
            return None
    return int(results.pop())


class Logic:
    def __init__(self, netlist):
        self.netlist = netlist
        functions = read_functions()
        self.outputs = {}   # instance name -> {output pin: compiled function}
        for instance in netlist.instances:
            pins = functions.get(base_name(instance.cell), {})
            compiled = {}
            for pin, text in pins.items():
                names, body = compile_function(text)
                if body is not None and all(name in instance.pins for name in names):
                    compiled[pin] = (names, body)
            if compiled:
                self.outputs[instance.name] = compiled

    def combinational(self, instance):
        return instance is not None and instance.name in self.outputs

    def propagate(self, seeds):
        """Constant values of nets, from the seeds forward through combinational cells."""
        values = dict(seeds)
        pending = list(seeds)
        while pending:
            net = pending.pop()
            for instance, pin in self.netlist.loads.get(net, []):
                if instance is None:
                    if pin not in values:
                        values[pin] = values[net]
                        pending.append(pin)
                    continue
                for output, function in self.outputs.get(instance.name, {}).items():
                    target = instance.net(output)
                    if target is None or target in values:
                        continue
                    inputs = {name: values.get(instance.net(name)) for name in function[0]}
                    value = evaluate(function, inputs)
                    if value is not None:
                        values[target] = value
                        pending.append(target)
        return values


def is_synchronizer(instance):
    return "RESETN" in instance.pins or "SETN" in instance.pins


def constants(netlist):
    seeds = {net: value for net, value in FUNCTION_MODE.items() if net in netlist.inputs}
    seeds["1'b0"] = 0
    seeds["1'b1"] = 1
    for instance in netlist.instances:
        if instance.cell.startswith("TIEHI"):
            seeds[instance.net("H")] = 1
        elif instance.cell.startswith("TIELO"):
            seeds[instance.net("L")] = 0
    return seeds


def driving_registers(netlist, logic, port):
    """Registers found first going back from an output through combinational cells."""
    registers = []
    pending = [port]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.aliases:
            pending.append(netlist.aliases[net])
        driver = netlist.drivers.get(net)
        if driver is None:
            continue
        instance, _pin = driver
        if logic.combinational(instance):
            pending.extend(net for name in logic.outputs[instance.name][_pin][0] for net in [instance.net(name)])
        elif "CLK" in instance.pins and not is_synchronizer(instance) and instance not in registers:
            registers.append(instance)
    return registers


# The register behind the port gets its own copy of its input logic, and of its clock gate's
# enable logic, in which every pin that reads the synchronized reset takes the released value.
# Registers that share those gates keep their reset.
def write_copy(source, port, work):
    netlist = Netlist(source)
    if port not in netlist.outputs:
        raise NetlistError(f"{port} is not an output of the netlist")
    logic = Logic(netlist)

    # RESET NETS
    # Nets that are constant once the synchronizers have released, and only then
    seeds = constants(netlist)
    released = dict(seeds)
    for instance in netlist.instances:
        if is_synchronizer(instance):
            released[instance.net("QN")] = 0
    before = logic.propagate(seeds)
    after = logic.propagate(released)
    reset_nets = {net: value for net, value in after.items() if net not in before}

    # INPUT LOGIC OF THE REGISTER
    registers = driving_registers(netlist, logic, port)
    if not registers:
        raise NetlistError(f"no register drives {port}")
    register = registers[0]
    gate = clock_gate(netlist, register)
    starts = [register.net("D")] + ([gate.net("ENA")] if gate else [])
    cone = []
    pending = list(starts)
    seen = set()
    ties = 0
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in reset_nets:
            ties += 1
            continue
        driver = netlist.drivers.get(net)
        if driver is None or not logic.combinational(driver[0]):
            continue
        instance = driver[0]
        if instance not in cone:
            cone.append(instance)
        for function in logic.outputs[instance.name].values():
            pending.extend(instance.net(name) for name in function[0])
    if not ties:
        raise NetlistError(f"no reset found in the input logic of {register.name}")

    # PRIVATE COPY OF THAT LOGIC
    renamed = {}
    for instance in cone:
        for pin in logic.outputs[instance.name]:
            renamed[instance.net(pin)] = f"dropped_reset_net_{len(renamed)}"
    statements = []
    for number, instance in enumerate(cone):
        statements.append(cell_statement(instance, f"dropped_reset_cell_{number}", renamed, reset_nets))
    register_renamed = {register.net("D"): renamed.get(register.net("D"), register.net("D"))}
    if gate:
        gated_clock = f"dropped_reset_net_{len(renamed)}"
        renamed[gate.net("GCLK")] = gated_clock
        statements.append(cell_statement(gate, "dropped_reset_gate", renamed, reset_nets))
        register_renamed[register.net("CLK")] = gated_clock
    statements.append(cell_statement(register, None, register_renamed, {}))

    header_end = netlist.text.index(";", netlist.text.index("module")) + 1
    declarations = "".join(f"\n wire {net};" for net in renamed.values())
    text = (netlist.text[:header_end] + declarations + netlist.text[header_end:register.start]
            + "\n ".join(statements) + netlist.text[register.end:])
    path = os.path.join(work, f"dropped_reset_{port}.v")
    with open(path, "w") as out:
        out.write(text)
    print(f"drop reset: {register.name} (behind {port}) takes a copy of its input logic"
          f"{' and clock gate' if gate else ''} ({len(cone)} cells) in which {ties} reset nets are tied "
          f"to their released value; copy {path}")
    return path


def clock_gate(netlist, register):
    clock = register.net("CLK")
    for _ in range(16):
        driver = netlist.drivers.get(clock)
        if driver is None:
            return None
        instance = driver[0]
        if instance.cell.startswith("ICG"):
            return instance
        if not instance.cell.startswith("BUF"):
            return None
        clock = instance.net("A")
    return None


def net_text(net):
    return net + " " if net.startswith("\\") else net


def cell_statement(instance, name, renamed, reset_nets):
    connections = []
    for pin, nets in instance.pins.items():
        bits = []
        for net in nets:
            if net in reset_nets:
                bits.append(f"1'b{reset_nets[net]}")
            else:
                bits.append(net_text(renamed.get(net, net)))
        connection = bits[0] if len(bits) == 1 else "{" + ", ".join(bits) + "}"
        connections.append(f".{pin}({connection})")
    return f"{instance.cell} {net_text(name or instance.name)} ({', '.join(connections)});"
