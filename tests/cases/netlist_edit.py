import re

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = ("X", "Y", "Q", "GCLK", "L_HI", "L_LO")


def net_name(text):
    return text.strip().lstrip("\\")


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        if self.text.count("\nendmodule") != 1:
            raise SystemExit(f"{path}: expected one flat module")
        self.instances = []
        self.driver = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire"):
                continue
            pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
            instance = {"cell": cell, "name": name, "pins": pins, "span": match.span(3)}
            self.instances.append(instance)
            for pin in OUTPUT_PINS:
                if pin in pins:
                    self.driver[pins[pin]] = instance

    def trace_back(self, net):
        # Buffers, delay cells and inverters are passed through, as the layout
        # adds them (the repair sometimes buffers with a pair of inverters).
        # Returns the flop found, or None, and the net where the trace ended.
        while net in self.driver:
            instance = self.driver[net]
            if re.match(r"sg13g2_(buf_|inv_|dlygate)", instance["cell"]):
                net = instance["pins"]["A"]
            elif re.match(r"sg13g2_s?dfr", instance["cell"]):
                return instance, net
            else:
                return None, net
        return None, net

    def reconnect(self, instance, pin, net):
        start, end = instance["span"]
        body = self.text[start:end]
        body, count = re.subn(r"\.%s\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin, ".%s(%s)" % (pin, net), body)
        if count != 1:
            raise SystemExit(f"{instance['name']}: no single pin {pin}")
        self.text = self.text[:start] + body + self.text[end:]

    def write(self, path, extra):
        head, tail = self.text.rsplit("\nendmodule", 1)
        with open(path, "w") as output:
            output.write(head + "\n" + extra + "endmodule" + tail)
