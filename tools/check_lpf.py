#!/usr/bin/env python3
"""Check the LPF against the ports and clock plan of chickweed_top and the board's bank rules."""
import argparse
import json
import math
import re
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 4: 3.3, 6: 2.5, 7: 2.5}
IO_VOLTAGE = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS33": 3.3}
CLOCK_PORTS = {"bx_clk_in": 40.0, "rx_clk_in": 240.0, "osc_125": 125.0, "rgmii_rxc": 125.0}

# clock cells of the ECP5 and how their outputs follow from their inputs
PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
FEEDBACK_OUTPUT = {"CLKOP": "CLKOP", "CLKOS": "CLKOS", "CLKOS2": "CLKOS2", "CLKOS3": "CLKOS3",
                   "INT_OP": "CLKOP", "INT_OS": "CLKOS", "INT_OS2": "CLKOS2", "INT_OS3": "CLKOS3"}
FOLLOWERS = {"ECLKSYNCB": ("ECLKI", "ECLKO"), "DCCA": ("CLKI", "CLKO")}
DIVIDER_RATIOS = {"2.0": 2.0, "3.5": 3.5}
UNSUPPORTED_CLOCK_CELLS = ("OSCG", "DCSC", "ECLKBRIDGECS", "DLLDELD", "DDRDLLA", "DQSBUFM", "EXTREFB", "DCUA",
                           "PCSCLKDIV", "JTAGG")
CLOCK_CELLS = ("EHXPLLL", "CLKDIVF") + tuple(FOLLOWERS) + UNSUPPORTED_CLOCK_CELLS

errors = []


def fail(message):
    errors.append(message)


def read_ports(path):
    """Bits of the ANSI port list of module chickweed_top."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"module\s+chickweed_top\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"check_lpf.py: no port list of chickweed_top in {path}")
    ports = {}
    for item in match.group(1).split(","):
        words = item.split()
        if not words:
            continue
        declaration = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[(\d+):(\d+)\]\s*)?(\w+)",
                                   " ".join(words))
        if not declaration:
            sys.exit(f"check_lpf.py: cannot parse port declaration '{' '.join(words)}'")
        direction, _, high, low, name = declaration.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def read_lpf(path):
    locate, iobuf, frequency = {}, {}, {}
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([A-Z0-9]+)";', line)
        if match:
            if match.group(1) in locate:
                fail(f"line {number}: second LOCATE for {match.group(1)}")
            locate[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: [A-Z_]+=[A-Z0-9_.]+)+);', line)
        if match:
            iobuf[match.group(1)] = dict(item.split("=") for item in match.group(2).split())
            continue
        match = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9]+(?:\.[0-9]+)?) MHz;', line)
        if match:
            if match.group(2) in frequency:
                fail(f"line {number}: second FREQUENCY for {match.group(2)}")
            frequency[match.group(2)] = (match.group(1), float(match.group(3)))
            continue
        fail(f"line {number}: cannot parse '{line}'")
    return locate, iobuf, frequency


def load_sites(path):
    database = json.load(open(path))
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    sites, by_place = {}, {}
    for pin, place in database["packages"][PACKAGE].items():
        key = (place["row"], place["col"], place["pio"])
        site = dict(metadata[key])
        site["pin"] = pin
        sites[pin] = site
        by_place[key] = site
    return sites, by_place


class Design:
    """Hierarchy of the elaborated top, from the JSON that yosys writes before synthesis."""

    def __init__(self, path, top):
        try:
            with open(path) as handle:
                self.modules = json.load(handle)["modules"]
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"check_lpf.py: cannot read the elaborated design {path}: {error}")
        if top not in self.modules:
            sys.exit(f"check_lpf.py: {path} holds no module {top}")
        self.module_of = {(): top}
        self.connections = {}
        self.port_bits = {}
        self.names = {}
        self.holds_clock_cells = {}

    def is_module(self, kind):
        return kind in self.modules and not self.modules[kind].get("attributes", {}).get("blackbox")

    def has_clock_cells(self, kind):
        if kind not in self.holds_clock_cells:
            self.holds_clock_cells[kind] = False
            for cell in self.modules[kind]["cells"].values():
                child = cell["type"]
                if child in CLOCK_CELLS or (self.is_module(child) and self.has_clock_cells(child)):
                    self.holds_clock_cells[kind] = True
                    break
        return self.holds_clock_cells[kind]

    def clock_cells(self, path=()):
        """Every clock cell below path, as (path of its module, cell name, cell)."""
        found = []
        for name, cell in self.modules[self.module_of[path]]["cells"].items():
            kind = cell["type"]
            if self.is_module(kind):
                if self.has_clock_cells(kind):
                    child = path + (name,)
                    self.module_of[child] = kind
                    self.connections[child] = cell["connections"]
                    found += self.clock_cells(child)
            elif kind in CLOCK_CELLS:
                found.append((path, name, cell))
        return found

    def bit_port(self, kind, bit):
        if kind not in self.port_bits:
            self.port_bits[kind] = {}
            for name, port in self.modules[kind]["ports"].items():
                for index, item in enumerate(port["bits"]):
                    self.port_bits[kind].setdefault(item, (name, index))
        return self.port_bits[kind].get(bit)

    def resolve(self, path, bits):
        """The net of a one-bit connection, as (path, bit) in the highest module that holds it."""
        if not bits:
            return None
        bit = bits[0]
        while path:
            if isinstance(bit, str):
                return None
            port = self.bit_port(self.module_of[path], bit)
            outer = self.connections[path].get(port[0], []) if port else []
            if not port or port[1] >= len(outer):
                break
            bit = outer[port[1]]
            path = path[:-1]
        return None if isinstance(bit, str) else (path, bit)

    def net_name(self, net):
        """Name of a net as nextpnr sees it after flattening, and whether it is a port of the top."""
        path, bit = net
        kind = self.module_of[path]
        if path == () and self.bit_port(kind, bit):
            name, index = self.bit_port(kind, bit)
            width = len(self.modules[kind]["ports"][name]["bits"])
            return (name if width == 1 else f"{name}[{index}]"), True
        if kind not in self.names:
            self.names[kind] = {}
            for name, item in self.modules[kind]["netnames"].items():
                for index, each in enumerate(item["bits"]):
                    if isinstance(each, str):
                        continue
                    width = len(item["bits"])
                    offset = item.get("offset", 0)
                    number = offset + (width - 1 - index if item.get("upto") else index)
                    label = name if width == 1 else f"{name}[{number}]"
                    self.names[kind].setdefault(each, []).append((item.get("hide_name", 0), len(label), label))
        choices = sorted(self.names[kind].get(bit, []))
        label = choices[0][2] if choices else f"$bit{bit}"
        return ".".join(path + (label,)), False


def integer(cell, label, name):
    value = cell["parameters"].get(name)
    if value is None or not re.fullmatch(r"[01]+", value):
        raise ValueError(f"{label}: {name} is {'missing' if value is None else repr(value)}, an integer is needed")
    return int(value, 2)


def text(cell, label, name):
    value = cell["parameters"].get(name)
    if value is None:
        raise ValueError(f"{label}: {name} is missing")
    return value.strip()


def clock_outputs(design, path, name, cell, frequency):
    """Connected outputs of one clock cell with their frequencies, or None while its input is not known yet."""
    label = ".".join(path + (name,))
    kind, connections = cell["type"], cell["connections"]
    if kind in UNSUPPORTED_CLOCK_CELLS:
        raise ValueError(f"{label}: clock cell {kind} is not modelled, so its clocks cannot be checked")

    if kind in FOLLOWERS:
        source, target = FOLLOWERS[kind]
        reference = design.resolve(path, connections.get(source))
        if reference not in frequency:
            return None
        outputs = [(design.resolve(path, connections.get(target)), frequency[reference], f"{label} {target}")]
        return [output for output in outputs if output[0] is not None]

    if kind == "CLKDIVF":
        reference = design.resolve(path, connections.get("CLKI"))
        if reference not in frequency:
            return None
        ratio = text(cell, label, "DIV")
        if ratio not in DIVIDER_RATIOS:
            raise ValueError(f"{label}: DIV {ratio} is not a ratio of the CLKDIVF")
        outputs = [(design.resolve(path, connections.get("CDIVX")), frequency[reference] / DIVIDER_RATIOS[ratio],
                    f"{label} CDIVX, DIV {ratio}")]
        return [output for output in outputs if output[0] is not None]

    reference = design.resolve(path, connections.get("CLKI"))
    if reference not in frequency:
        return None
    feedback_path = text(cell, label, "FEEDBK_PATH")
    if feedback_path not in FEEDBACK_OUTPUT:
        raise ValueError(f"{label}: FEEDBK_PATH {feedback_path} is not modelled")
    feedback_output = FEEDBACK_OUTPUT[feedback_path]

    # With external feedback the loop divides what reaches CLKFB, so that net must be the named output.
    if not feedback_path.startswith("INT_"):
        returned = design.resolve(path, connections.get("CLKFB"))
        if returned is None or returned != design.resolve(path, connections.get(feedback_output)):
            raise ValueError(f"{label}: CLKFB is not driven by {feedback_output}, as FEEDBK_PATH {feedback_path} needs")

    vco = (frequency[reference] / integer(cell, label, "CLKI_DIV") * integer(cell, label, "CLKFB_DIV")
           * integer(cell, label, f"{feedback_output}_DIV"))
    outputs = []
    for port in PLL_OUTPUTS:
        net = design.resolve(path, connections.get(port))
        if net is not None:
            divider = integer(cell, label, f"{port}_DIV")
            outputs.append((net, vco / divider, f"{label} {port}, VCO {vco:g} MHz / {divider}"))
    return outputs


def clock_plan(design_path, top):
    """Clock frequency of every net that a clock cell drives, from the given port figures and the cells."""
    design = Design(design_path, top)
    frequency, source = {}, {}
    ports = design.modules[top]["ports"]
    for port, mhz in CLOCK_PORTS.items():
        if port not in ports or len(ports[port]["bits"]) != 1:
            fail(f"{port}: clock port missing from the elaborated {top}")
            continue
        net = ((), ports[port]["bits"][0])
        frequency[net], source[net] = mhz, "given figure of the port"

    waiting = design.clock_cells()
    if not waiting:
        fail(f"no clock cell found below {top}")
    while waiting:
        still_waiting = []
        for item in waiting:
            try:
                outputs = clock_outputs(design, *item, frequency)
            except ValueError as error:
                fail(str(error))
                continue
            if outputs is None:
                still_waiting.append(item)
                continue
            for net, mhz, origin in outputs:
                if net in frequency:
                    fail(f"{design.net_name(net)[0]}: driven by {origin} and by {source[net]}")
                else:
                    frequency[net], source[net] = mhz, origin
        if len(still_waiting) == len(waiting):
            for where, name, cell in still_waiting:
                fail(f"{'.'.join(where + (name,))}: {cell['type']} input has no known frequency")
            break
        waiting = still_waiting

    plan = {}
    for net, mhz in frequency.items():
        name, is_port = design.net_name(net)
        plan[name] = {"kind": "PORT" if is_port else "NET", "mhz": mhz, "source": source[net],
                      "required": net[0] == ()}
    return plan


def check_frequencies(frequency, plan):
    for name, (kind, mhz) in frequency.items():
        if name not in plan:
            fail(f"{name}: FREQUENCY {kind} on a net that no clock input or clock cell drives")
            continue
        entry = plan[name]
        if kind != entry["kind"]:
            fail(f"{name}: FREQUENCY {kind}, but it is a {entry['kind'].lower()}")
        if not math.isclose(mhz, entry["mhz"], rel_tol=1e-6):
            fail(f"{name}: FREQUENCY {kind} of {mhz:g} MHz, the clock plan gives {entry['mhz']:g} MHz "
                 f"({entry['source']})")
    for name, entry in plan.items():
        if entry["required"] and name not in frequency:
            fail(f"{name}: no FREQUENCY {entry['kind']} line for its {entry['mhz']:g} MHz ({entry['source']})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lpf")
    parser.add_argument("top")
    parser.add_argument("--design", required=True, help="JSON of the top as elaborated by yosys")
    parser.add_argument("--database", default=DATABASE)
    args = parser.parse_args()

    ports = read_ports(args.top)
    locate, iobuf, frequency = read_lpf(args.lpf)
    sites, by_place = load_sites(args.database)
    plan = clock_plan(args.design, "chickweed_top")

    # coverage
    for port in ports:
        if port not in locate:
            fail(f"{port}: no LOCATE")
        if "IO_TYPE" not in iobuf.get(port, {}):
            fail(f"{port}: no IOBUF with IO_TYPE")
    for port in set(locate) | set(iobuf):
        if port not in ports:
            fail(f"{port}: constrained but not a port of chickweed_top")

    # clocks
    check_frequencies(frequency, plan)

    # sites
    used = {}
    placed = {}
    for port, pin in locate.items():
        if pin not in sites:
            fail(f"{port}: {pin} is not a pin of the {PACKAGE}")
            continue
        site = sites[pin]
        placed[port] = site
        io_type = iobuf.get(port, {}).get("IO_TYPE", "")
        claimed = [pin]
        if io_type == "LVDS":
            if site["pio"] not in "AC":
                fail(f"{port}: LVDS on {pin}, which is the complement of a pair")
            else:
                partner = by_place[(site["row"], site["col"], {"A": "B", "C": "D"}[site["pio"]])]
                claimed.append(partner["pin"])
        for item in claimed:
            if item in used:
                fail(f"{port}: {item} also used by {used[item]}")
            used[item] = port
        if io_type not in IO_VOLTAGE:
            fail(f"{port}: unexpected IO_TYPE {io_type}")
        elif site["bank"] in VCCIO and IO_VOLTAGE[io_type] != VCCIO[site["bank"]]:
            fail(f"{port}: {io_type} in bank {site['bank']} at {VCCIO[site['bank']]} V")
        elif site["bank"] not in VCCIO:
            fail(f"{port}: bank {site['bank']} is not available for user I/O")

    def expect(port, rule, text):
        if port in placed and not rule(placed[port], iobuf.get(port, {}).get("IO_TYPE")):
            fail(f"{port}: {text} (placed at {placed[port]['pin']}, bank {placed[port]['bank']})")

    # board rules
    for pair in range(28):
        expect(f"rx_data[{pair}]", lambda s, t: t == "LVDS" and s["bank"] in (6, 7) and s["pio"] == "A",
               "input pair must be LVDS on an A/B pair of bank 6 or 7")
    for layer in range(14):
        first, second = f"rx_data[{2 * layer}]", f"rx_data[{2 * layer + 1}]"
        if first in placed and second in placed and placed[first]["bank"] != placed[second]["bank"]:
            fail(f"layer {layer}: its two pairs are in different banks")
    expect("rx_clk_in", lambda s, t: t == "LVDS" and s.get("function") == "PCLKT7_0",
           "forwarded clock must be LVDS on PCLKT7_0")
    for port in [f"tx_data[{i}]" for i in range(6)] + ["tx_clk_out"]:
        expect(port, lambda s, t: t == "LVDS" and s["bank"] == 3 and s["pio"] == "A",
               "output pair must be true LVDS on an A/B pair of bank 3")
    expect("bx_clk_in", lambda s, t: t == "LVDS" and s.get("function") == "LRC_GPLL0T_IN",
           "bunch clock must be LVDS on LRC_GPLL0T_IN")
    expect("osc_125", lambda s, t: s.get("function") == "URC_GPLL1T_IN", "oscillator must be on URC_GPLL1T_IN")
    expect("rgmii_rxc", lambda s, t: s["bank"] == 1 and s.get("function", "").startswith("PCLKT"),
           "RGMII receive clock must be on a PCLK pin of bank 1")
    for port in ports:
        if port.startswith(("rgmii_", "mdc", "mdio", "osc_125")):
            expect(port, lambda s, t: s["bank"] == 1, "must be in bank 1")
        elif port.startswith("sdram_"):
            expect(port, lambda s, t: s["bank"] == 0, "must be in bank 0")
        elif port.startswith(("phy_reset_n", "board_reset_n", "led")):
            expect(port, lambda s, t: s["bank"] == 4, "must be in bank 4")

    if errors:
        for message in errors:
            print(f"check_lpf.py: {message}")
        print(f"check_lpf.py: FAIL, {len(errors)} errors")
        sys.exit(1)
    print(f"check_lpf.py: {len(ports)} port bits, {len(used)} pins, bank rules hold, "
          f"{len(frequency)} clock frequencies equal to the plan of the RTL")


if __name__ == "__main__":
    main()
