import re

STATEMENT = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
ASSIGN = re.compile(r"\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\b(.*)$", re.S)
RANGE = re.compile(r"\[(\d+):(\d+)\]")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path, top=None):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.alias = {}
        self.lines_ignored = []
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)

        # one module, the top
        modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, flags=re.S)
        if not modules:
            raise ValueError(f"{path}: no module")
        if top is None:
            name, body = modules[-1]
        else:
            found = [module for module in modules if module[0] == top]
            if not found:
                raise ValueError(f"{path}: no module {top}")
            name, body = found[0]
        self.top = name
        body = body.split(";", 1)[1]

        for statement in body.split(";"):
            if not statement.strip():
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                self._declare(declaration.group(1), declaration.group(2))
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.alias[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            instance = STATEMENT.match(statement)
            if instance:
                cell = instance.group(1)
                name = net_name(instance.group(2))
                self.cells[name] = cell
                self.pins[name] = {pin: net_name(net) for pin, net in PIN.findall(instance.group(3))
                                   if net.strip() and not net.strip().startswith("{")}
                continue
            self.lines_ignored.append(statement.strip()[:120])

        # loads of every net, aliases folded onto their source
        self.loads = {}
        self.drivers = {}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                pins[pin] = self.resolve(net)
                if self.is_output(self.cells[name], pin):
                    self.drivers[pins[pin]] = (name, pin)
                else:
                    self.loads.setdefault(pins[pin], []).append((name, pin))
        self.port_of = {}
        for port, direction in self.ports.items():
            if direction == "output":
                self.port_of.setdefault(self.resolve(port), []).append(port)

    def _declare(self, kind, text):
        width = RANGE.search(text)
        text = RANGE.sub(" ", text)
        for item in text.replace(",", " ").split():
            item = net_name(item)
            if kind == "wire":
                continue
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{item}[{bit}]"] = kind
            else:
                self.ports[item] = kind

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    @staticmethod
    def is_output(cell, pin):
        return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L") or pin.startswith("rd_out")

