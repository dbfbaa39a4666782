import re
from collections import defaultdict

FLOP = re.compile(r"SDFH\w+")
PASS = re.compile(r"(BUF|INV|HB)\w+")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){},]+)\s*\)")


class Netlist:
    def __init__(self, text):
        self.text = text
        self.masters = defaultdict(int)
        self.flops = {}
        self.loads = defaultdict(list)
        self.statements = {}
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            match = STATEMENT.match(statement)
            if not match or match[1] in ("input", "output", "wire", "inout", "assign", "module"):
                continue
            master, name = match[1], match[2].strip()
            self.masters[master] += 1
            if not (FLOP.fullmatch(master) or PASS.fullmatch(master)):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(match[3])}
            self.statements[name] = statement
            if FLOP.fullmatch(master):
                self.flops[name] = pins
                if "SI" in pins:
                    self.loads[pins["SI"]].append(("flop", name, pins.get("QN")))
            elif "A" in pins and "Y" in pins:
                self.loads[pins["A"]].append(("inverter" if master.startswith("INV") else "buffer", name, pins["Y"]))

    def next_stage(self, net):
        """The scan inputs and scan_out ports that a net reaches through buffers and inverters."""
        found, queue = [], [(net, 0)]
        while queue:
            net, inversions = queue.pop()
            port = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if port:
                found.append(("port", int(port[1]), inversions))
            for kind, name, output in self.loads.get(net, []):
                if kind == "flop":
                    found.append(("flop", name, inversions))
                else:
                    queue.append((output, inversions + (kind == "inverter")))
        return found

    def trace(self, index):
        flops, inversions, net = [], 0, f"scan_in[{index}]"
        seen = set()
        while True:
            found = self.next_stage(net)
            if len(found) != 1:
                raise ValueError(f"chain {index}: net {net} after {len(flops)} flops reaches {len(found)} scan inputs or ports")
            kind, what, extra = found[0]
            inversions += extra
            if kind == "port":
                if what != index:
                    raise ValueError(f"chain {index} ends at scan_out[{what}]")
                return flops, inversions
            if what in seen:
                raise ValueError(f"chain {index} loops at {what}")
            seen.add(what)
            flops.append(what)
            net = self.flops[what].get("QN")
            if net is None:
                raise ValueError(f"chain {index}: {what} has no QN net")

    def swap_scan_inputs(self, first, second):
        """A copy of the netlist with the SI nets of two flops exchanged."""
        text = self.text
        nets = (self.flops[first]["SI"], self.flops[second]["SI"])
        for flop, old, new in ((first, nets[0], nets[1]), (second, nets[1], nets[0])):
            statement = self.statements[flop]
            changed = re.sub(r"\.SI\(\s*" + re.escape(old) + r"\s*\)", lambda _: f".SI({new} )", statement, count=1)
            if changed == statement or text.count(statement) != 1:
                raise ValueError(f"cannot rewrite the scan input of {flop}")
            text = text.replace(statement, changed)
        return text
