import re

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()]*)\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def verilog_name(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


class Netlist:
    def __init__(self, path):
        with open(path) as netlist:
            self.text = netlist.read()

    def save(self, path):
        with open(path, "w") as netlist:
            netlist.write(self.text)

    def statement(self, name):
        pattern = re.compile(r"^ (\w+) " + re.escape(verilog_name(name)) + r" ?\((.*?)\);$", re.M | re.S)
        found = pattern.search(self.text)
        if not found:
            raise SystemExit(f"no instance {name}")
        return found

    def master(self, name):
        return self.statement(name).group(1)

    def pins(self, name):
        return {pin: net.strip() for pin, net in PIN.findall(self.statement(name).group(2))}

    def connect(self, name, pin, net):
        found = self.statement(name)
        body, count = re.subn(r"\." + pin + r"\((\\\S+ |[^()]*)\)", lambda _: f".{pin}({net})", found.group(2))
        if count != 1:
            raise SystemExit(f"{name} has no pin {pin}")
        self.text = self.text[:found.start(2)] + body + self.text[found.end(2):]

    def rename(self, name, new_name):
        found = self.statement(name)
        start = found.end(1) + 1
        self.text = self.text[:start] + verilog_name(new_name) + self.text[start + len(verilog_name(name)):]

    def add(self, declaration):
        end = self.text.rindex("endmodule")
        self.text = self.text[:end] + declaration + "\n" + self.text[end:]

    def add_wire(self, net):
        first = self.text.index("\n wire ")
        self.text = self.text[:first] + f"\n wire {net};" + self.text[first:]

    def driver(self, net):
        pattern = re.compile(r"\.(" + "|".join(OUTPUT_PINS) + r")\(" + re.escape(verilog_name(net).strip()) + r" ?\)")
        found = pattern.search(self.text)
        if not found:
            return None, None
        start = self.text.rindex(";\n", 0, found.start()) + 3
        name = re.match(r"\w+ (\\\S+ |\w+)", self.text[start:]).group(1)
        return name.strip().lstrip("\\"), found.group(1)


def read_chains(path):
    chains = []
    with open(path) as report:
        for line in report:
            if line.startswith("chain "):
                chains.append([])
            elif not line.endswith("(lockup latch)\n"):
                chains[-1].append(line.strip().replace("\\[", "[").replace("\\]", "]"))
    return chains
