"""Reads components and net connections of a DEF file, without the wiring."""
import re

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


class Layout:
    def __init__(self, path):
        self.components = {}          # name -> (master, x, y, orientation)
        self.nets = {}                # name -> [(instance, pin)]
        self.units = None
        section = None
        statement = []
        with open(path) as handle:
            for line in handle:
                if section is None:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(line.split()[3])
                    elif line.startswith("COMPONENTS "):
                        section = "COMPONENTS"
                    elif line.startswith("NETS "):
                        section = "NETS"
                    continue
                if line.startswith("END " + section):
                    section = None
                    continue
                statement.append(line)
                if line.rstrip().endswith(";"):
                    self._statement(section, " ".join(statement))
                    statement = []
        if self.units is None or not self.components or not self.nets:
            raise SystemExit(f"{path}: no units, components or nets read")
        self.pins_of = {}
        self.driver = {}
        for net, pins in self.nets.items():
            for instance, pin in pins:
                self.pins_of.setdefault(instance, {})[pin] = net
                if instance == "PIN" or pin in OUTPUT_PINS:
                    if instance != "PIN" or net == pin:
                        self.driver.setdefault(net, (instance, pin))

    def _statement(self, section, text):
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
            if match:
                name = match.group(1).replace("\\", "")
                self.components[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            return
        head = text.split("+", 1)[0]
        match = re.match(r"\s*-\s+(\S+)(.*)", head, re.S)
        if not match:
            raise SystemExit(f"unparsed net statement: {text[:120]}")
        net = match.group(1).replace("\\", "")
        pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
        self.nets[net] = pins

    def um(self, value):
        return value / self.units

    def location(self, instance):
        master, x, y, _ = self.components[instance]
        return self.um(x), self.um(y)

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, []) if (instance, pin) != self.driver.get(net)]
