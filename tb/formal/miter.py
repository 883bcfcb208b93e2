# Netlist steps of the mutant proofs, on Yosys JSON of a flattened gold and mutant pair
import json
import re

ICG = "ICGx1_ASAP7_75t_L"
MACRO = "fakeregfile_128x64"


class Module:
    def __init__(self, design, top):
        self.module = design["modules"][top]
        self.cells = self.module["cells"]
        self.names = self.module["netnames"]
        self.ports = self.module["ports"]
        used = [b for n in self.names.values() for b in n["bits"] if isinstance(b, int)]
        used += [b for c in self.cells.values() for bits in c["connections"].values() for b in bits
                 if isinstance(b, int)]
        used += [b for p in self.ports.values() for b in p["bits"] if isinstance(b, int)]
        self.next_bit = 1 + max(used)

    def new_bits(self, count):
        bits = list(range(self.next_bit, self.next_bit + count))
        self.next_bit += count
        return bits

    def gate(self, kind, a, b=None):
        y = self.new_bits(1 if kind == "$eq" else len(a))
        ports = {"A": a, "Y": y}
        directions = {"A": "input", "Y": "output"}
        parameters = {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": len(y)}
        if b is not None:
            ports["B"] = b
            directions["B"] = "input"
            parameters.update({"B_SIGNED": 0, "B_WIDTH": len(b)})
        self.cells["$miter_%s_%d" % (kind.strip("$"), y[0])] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": directions, "connections": ports}
        return y

    def check(self, flavor, a, enable, label):
        tag = re.sub(r"[^A-Za-z0-9_]", "_", label)
        self.cells["\\%s_%s_%d" % (flavor, tag, self.next_bit)] = {
            "hide_name": 0, "type": "$check", "attributes": {"keep": "1"},
            "parameters": {"ARGS_WIDTH": 0, "FLAVOR": flavor, "FORMAT": " ", "PRIORITY": -1,
                           "TRG_ENABLE": 0, "TRG_POLARITY": "", "TRG_WIDTH": 0},
            "port_directions": {"A": "input", "ARGS": "input", "EN": "input", "TRG": "input"},
            "connections": {"A": a, "ARGS": [], "EN": enable, "TRG": []}}
        self.next_bit += 1

    def net(self, name):
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if name not in self.names and match:
            return [self.names[match.group(1)]["bits"][int(match.group(2))]]
        return self.names[name]["bits"]

    def remap(self, mapping):
        for cell in self.cells.values():
            for key, bits in cell["connections"].items():
                cell["connections"][key] = [mapping.get(b, b) for b in bits]
        for info in self.names.values():
            info["bits"] = [mapping.get(b, b) for b in info["bits"]]
        for port in self.ports.values():
            if port["direction"] == "output":
                port["bits"] = [mapping.get(b, b) for b in port["bits"]]


# Clock gates
# A flop behind an ICG keeps the root clock and takes the gate's enable, which is what the latch
# of the ICG passes at each rising edge. Any other load of a gated clock sees the enable.
def clock_gates_to_enables(m):
    gates = {}
    for name, cell in list(m.cells.items()):
        if cell["type"] == ICG:
            c = cell["connections"]
            gates[c["GCLK"][0]] = (c["CLK"][0], c["ENA"][0], c["SE"][0])
            del m.cells[name]
    resolved = {}

    def resolve(gated):
        if gated not in resolved:
            clock, enable, test = gates[gated]
            enable = m.gate("$or", [enable], [test])
            if clock in gates:
                root, outer = resolve(clock)
                enable = m.gate("$and", enable, outer)
                clock = root
            resolved[gated] = (clock, enable)
        return resolved[gated]

    for gated in gates:
        resolve(gated)
    moved = 0
    for name, cell in m.cells.items():
        c = cell["connections"]
        if cell["type"] in ("$dff", "$dffe") and c["CLK"][0] in resolved:
            root, enable = resolved[c["CLK"][0]]
            if cell["type"] == "$dffe":
                if str(cell["parameters"]["EN_POLARITY"]).strip("0") == "":
                    raise SystemExit("active-low enable on a gated flop: " + name)
                enable = m.gate("$and", c["EN"], enable)
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = 1
            cell["port_directions"]["EN"] = "input"
            c["CLK"] = [root]
            c["EN"] = enable
            moved += 1
        else:
            for port, bits in c.items():
                if cell["port_directions"].get(port) == "input":
                    c[port] = [resolved[b][1][0] if b in resolved else b for b in bits]
    return "%d clock gates, %d flops moved to enables" % (len(gates), moved)


# Macros
# Both copies of a macro read the same free data, and their pins are asserted equal: the enables
# always, addresses and write data while enabled. So the copies' rows can never differ.
def cut_macros(m, always):
    mapping = {}
    count = 0
    for name in sorted(n for n, c in m.cells.items() if c["type"] == MACRO and n.startswith("gold")):
        twin = "mutant" + name[len("gold"):]
        gold, mutant = m.cells[name]["connections"], m.cells[twin]["connections"]
        shared = m.new_bits(64)
        port = "macro_%d_rdata" % count
        m.ports[port] = {"direction": "input", "bits": shared}
        m.names[port] = {"hide_name": 0, "bits": shared, "attributes": {}}
        for old in (gold["rdata_out"], mutant["rdata_out"]):
            mapping.update(zip(old, shared))
        for pin in ("rclk", "wclk", "ren_in", "wen_in"):
            m.check("assert", m.gate("$eq", gold[pin], mutant[pin]), always, name + "_" + pin)
        reading = m.gate("$and", gold["rclk"], gold["ren_in"])
        writing = m.gate("$and", gold["wclk"], gold["wen_in"])
        for pin, active in (("raddr_in", reading), ("waddr_in", writing), ("wdata_in", writing),
                            ("wmask_in", writing)):
            same = m.gate("$eq", gold[pin], mutant[pin])
            m.check("assert", m.gate("$or", same, m.gate("$not", active)), always, name + "_" + pin)
        del m.cells[name]
        del m.cells[twin]
        count += 1
    m.remap(mapping)
    return "%d macro pairs cut" % count


# Probes
# A probe input of the harness is rewired onto internal nets of the design (LSB first).
def connect_probes(m, probes):
    for port, nets in probes:
        source = m.ports[port]["bits"]
        target = [b for net in nets for b in m.net(net)]
        if len(source) != len(target):
            raise SystemExit("probe %s is %d bits, its nets %d" % (port, len(source), len(target)))
        del m.ports[port]
        m.remap(dict(zip(source, target)))


# State pairs
# Every gold flop equals its mutant twin at the first step (assumed) and at every step (asserted),
# except where a condition net of the harness allows a difference ("none" asserts nothing).
def pair_flops(m, first, always, exceptions):
    where = {}
    for name, info in sorted(m.names.items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
        if name.startswith(("gold.", "gold_")):
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int) and bit not in where:
                    where[bit] = (name, index)

    def condition_of(short, index):
        found = None
        for pattern, condition in exceptions:
            ranged = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", pattern)
            if ranged and ranged.group(1) == short and int(ranged.group(2)) <= index <= int(ranged.group(3)):
                found = condition
            elif not ranged and re.fullmatch(pattern, short):
                found = condition
        return found

    paired = 0
    excepted = set()
    for cell in list(m.cells.values()):
        if cell["type"] not in ("$dff", "$dffe"):
            continue
        q = cell["connections"]["Q"]
        if not all(bit in where for bit in q):
            continue
        twin = []
        groups = {}
        for bit in q:
            name, index = where[bit]
            other = "mutant" + name[len("gold"):]
            if other not in m.names:
                raise SystemExit("no twin for " + name)
            twin.append(m.names[other]["bits"][index])
            short = name[len("gold."):]
            condition = condition_of(short, index)
            if condition:
                excepted.add(short)
            groups.setdefault(condition, ([], []))
            groups[condition][0].append(bit)
            groups[condition][1].append(twin[-1])
        label = where[q[0]][0][len("gold."):]
        m.check("assume", m.gate("$eq", list(q), twin), first, label)
        for condition, (left, right) in groups.items():
            if condition == "none":
                continue
            same = m.gate("$eq", left, right)
            if condition:
                same = m.gate("$or", same, m.net(condition))
            m.check("assert", same, always, label)
        paired += 1
    return "%d flops paired, allowed to differ: %s" % (paired, ", ".join(sorted(excepted)) or "none")


# First-step values of named nets
def assume_first(m, first, values):
    for name, value in values:
        bits = m.net(name)
        constant = ["1" if (value >> i) & 1 else "0" for i in range(len(bits))]
        m.check("assume", m.gate("$eq", bits, constant), first, name)


def load(path, top):
    design = json.load(open(path))
    return design, Module(design, top)
