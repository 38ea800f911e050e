from netlist import function

REPEATERS = {"BUF": False, "HB1": False, "HB2": False, "HB3": False, "HB4": False, "INV": True, "CKINVDC": True}
LOCKUP = "DLL"


def repeater_inverts(cell):
    """True or False for an inverter or a buffer, None for any other cell."""
    return REPEATERS.get(function(cell))


class Stage:
    def __init__(self, instance, kind, inversions):
        self.instance = instance
        self.kind = kind              # "flop" or "lockup"
        self.inversions = inversions  # repeaters that invert on the way to this stage


class Chain:
    def __init__(self, index):
        self.index = index
        self.stages = []
        self.output_inversions = 0
        self.error = None

    @property
    def flops(self):
        return [stage.instance for stage in self.stages if stage.kind == "flop"]

    @property
    def lockups(self):
        return [stage.instance for stage in self.stages if stage.kind == "lockup"]

    @property
    def inversions(self):
        """Inversions from scan_in to scan_out: each SDFH gives QN, plus inverting repeaters."""
        return len(self.flops) + sum(stage.inversions for stage in self.stages) + self.output_inversions


def next_stage(netlist, net, port):
    """Scan stages and the chain's own output reached from a net through repeaters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == port:
            found.append(("port", None, inversions))
        for instance, pin in netlist.loads.get(net, []):
            if instance is None:
                pending.append((pin, inversions))
                continue
            name = function(instance.cell)
            if name.startswith("SDF") and pin == "SI":
                found.append(("flop", instance, inversions))
            elif name.startswith(LOCKUP) and pin == "D":
                found.append(("lockup", instance, inversions))
            elif pin == "A" and repeater_inverts(instance.cell) is not None:
                output = instance.net("Y")
                if output is not None:
                    pending.append((output, inversions + repeater_inverts(instance.cell)))
    return found


def trace(netlist, count):
    chains = []
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        port_in = f"scan_in[{index}]"
        port_out = f"scan_out[{index}]"
        if port_in not in netlist.inputs or port_out not in netlist.outputs:
            chain.error = f"{port_in} or {port_out} is not a port"
            continue
        net = port_in
        visited = set()
        while True:
            found = next_stage(netlist, net, port_out)
            if len(found) != 1:
                names = ", ".join(kind if instance is None else instance.name for kind, instance, _ in found)
                last = chain.stages[-1].instance.name if chain.stages else port_in
                chain.error = (f"after {last} the chain reaches {len(found)} scan inputs"
                               + (f" ({names})" if names else ""))
                break
            kind, instance, inversions = found[0]
            if kind == "port":
                chain.output_inversions = inversions
                break
            if instance.name in visited:
                chain.error = f"the chain loops at {instance.name}"
                break
            visited.add(instance.name)
            chain.stages.append(Stage(instance, kind, inversions))
            net = instance.net("QN" if kind == "flop" else "Q")
            if net is None:
                chain.error = f"{instance.name} has no output net"
                break
    return chains


def enable_nets(netlist, port="scan_en"):
    """Nets that carry the scan enable uninverted, through buffers and assignments."""
    nets = set()
    pending = [port]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance is None:
                pending.append(pin)
            elif pin == "A" and repeater_inverts(instance.cell) is False:
                pending.append(instance.net("Y"))
    return nets


def constant_value(netlist, net):
    if net in ("1'b0", "1'b1"):
        return int(net[-1])
    driver = netlist.drivers.get(net)
    if driver and function(driver[0].cell).startswith("TIE"):
        return 1 if driver[1] == "H" else 0
    return None


def closed_gates(netlist):
    """Clock gates that shift cannot open: SE neither on the scan enable nor held high."""
    enable = enable_nets(netlist)
    closed = set()
    for instance in netlist.instances:
        if function(instance.cell).startswith("ICG"):
            net = instance.net("SE")
            if net not in enable and constant_value(netlist, net) != 1:
                closed.add(instance.name)
    return closed


def gates_on_clock(netlist, net):
    """Clock gates between a clock pin and its port, through repeaters."""
    gates = []
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            source = netlist.aliases.get(net)
            if source is None:
                return gates
            net = source
            continue
        instance, _pin = driver
        name = function(instance.cell)
        if name.startswith("ICG"):
            gates.append(instance.name)
            net = instance.net("CLK")
        elif repeater_inverts(instance.cell) is not None:
            net = instance.net("A")
        else:
            return gates
    return gates
