#!/usr/bin/env python3
"""Pin and bank plan of the receiver"""

import argparse
import json
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"
DEFAULT_DB = "/usr/local/share/trellis"
DEFAULT_TOP = REPO / "rtl" / "fpga" / "dlrx_top.sv"
DEFAULT_LPF = REPO / "constraints" / "dlrx.lpf"
DEFAULT_DOC = REPO / "doc" / "pin_plan.rst"

BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5, 8: 3.3}
STANDARD_VCCIO = {"LVCMOS25": 2.5, "LVCMOS33": 3.3, "LVDS": 2.5}
LVDS_BANKS = (2, 3)
THREE_VOLT_BANKS = (0, 1, 8)

# Ports that leave or enter through an I/O register of the pin's IOLOGIC
IO_REGISTER_PORTS = {"usb_rd_n", "usb_wr_n", "usb_oe_n", "usb_rxf_n", "usb_txe_n"}
IO_REGISTER_PORTS.update(f"usb_data[{i}]" for i in range(8))

# Flash pins in single or dual SPI mode. Quad mode also takes IO2 and IO3.
FLASH_FUNCTIONS = {"MOSI", "MISO", "CSSPIN"}

# Clock ports and their frequencies in MHz
CLOCK_PORTS = {"clk125_osc": 125.0, "usb_clkout": 60.0}
CLOCK_PORTS.update({f"rgmii_rxc[{p}]": 125.0 for p in range(4)})

# PLL and divider outputs, named as the nets of dlrx_top
CLOCK_NETS = {"core_clk": 50.0, "sdram_clk_pll": 100.0,
              "lvds_sclk": 150.0, "lvds_eclk": 300.0}

# I/O buffer settings by kind of port. Trellis sets DRIVE on 3.3 V pins only,
# so the 2.5 V outputs keep the default drive.
IOBUF = {
    "clock25": "IO_TYPE=LVCMOS25 PULLMODE=NONE",
    "input25": "IO_TYPE=LVCMOS25 PULLMODE=NONE",
    "strobe": "IO_TYPE=LVCMOS25 PULLMODE=DOWN",
    "button": "IO_TYPE=LVCMOS25 PULLMODE=UP",
    "output25": "IO_TYPE=LVCMOS25 SLEWRATE=FAST",
    "slow25": "IO_TYPE=LVCMOS25 SLEWRATE=SLOW",
    "mdio": "IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP",
    "lvds": "IO_TYPE=LVDS PULLMODE=NONE",
    "sdram_out": "IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST",
    "sdram_dq": "IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN",
    "clock33": "IO_TYPE=LVCMOS33 PULLMODE=NONE",
    "usb_data": "IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP",
    "usb_in": "IO_TYPE=LVCMOS33 PULLMODE=UP",
    "usb_out": "IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST",
}


class PlanError(Exception):
    pass


# Device database

class Pin:
    def __init__(self, name, row, col, pio, bank, function, side):
        self.name = name
        self.row = row
        self.col = col
        self.pio = pio
        self.bank = bank
        self.function = function
        self.side = side

    @property
    def position(self):
        return self.row if self.side in ("left", "right") else self.col

    @property
    def functions(self):
        return set(self.function.split("/")) if self.function else set()


class Device:
    def __init__(self, db_root):
        path = Path(db_root) / "database" / "ECP5" / DEVICE / "iodb.json"
        try:
            data = json.loads(path.read_text())
        except OSError as error:
            raise PlanError(f"cannot read {path}: {error}")
        metadata = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
        max_row = max(m["row"] for m in data["pio_metadata"])
        max_col = max(m["col"] for m in data["pio_metadata"])
        self.path = path
        self.pins = {}
        for name, loc in data["packages"][PACKAGE].items():
            meta = metadata[(loc["row"], loc["col"], loc["pio"])]
            if loc["col"] == 0:
                side = "left"
            elif loc["col"] == max_col:
                side = "right"
            elif loc["row"] == 0:
                side = "top"
            elif loc["row"] == max_row:
                side = "bottom"
            else:
                side = "inner"
            self.pins[name] = Pin(name, loc["row"], loc["col"], loc["pio"],
                                  meta["bank"], meta.get("function", ""), side)
        self.by_location = {(p.row, p.col, p.pio): p for p in self.pins.values()}
        self.register_pins = self._register_pins(Path(db_root) / "database" / "ECP5")

    def _register_pins(self, ecp5):
        """Pins whose configuration tile offers the input, output and tristate
        registers. The tile of a top or bottom pin sits one row in from a top
        pin, and that of a B or D pin one column to the right."""
        path = ecp5 / DEVICE / "tilegrid.json"
        try:
            grid = json.loads(path.read_text())
        except OSError as error:
            raise PlanError(f"cannot read {path}: {error}")
        tiles = {}
        for name in grid:
            match = re.fullmatch(r"MIB_R(\d+)C(\d+):(\w+)", name)
            if match and "PIC" in match.group(3):
                tiles.setdefault((int(match.group(1)), int(match.group(2))), []).append(match.group(3))
        words = {}
        found = set()
        for pin in self.pins.values():
            if pin.side in ("top", "bottom"):
                key = (pin.row + (pin.side == "top"), pin.col + (pin.pio in "BD"))
            else:
                key = (pin.row + (pin.pio in "BD"), pin.col)
            text = ""
            for tile in tiles.get(key, []):
                if tile not in words:
                    bits = ecp5 / "tiledata" / tile / "bits.db"
                    try:
                        words[tile] = bits.read_text()
                    except OSError as error:
                        raise PlanError(f"cannot read {bits}: {error}")
                text += words[tile]
            needed = [f"IOLOGIC{pin.pio}.{w}" for w in ("FF.INREGMODE", "OUTREG.OUTREGMODE", "TSREG.OUTREGMODE")]
            if all(w in text for w in needed):
                found.add(pin.name)
        if not found:
            raise PlanError(f"no pin of {path} has I/O registers in the tile database")
        return found

    def bank_pins(self, bank):
        return sorted((p for p in self.pins.values() if p.bank == bank),
                      key=lambda p: (p.row, p.col, p.pio))

    def with_function(self, function):
        found = [p for p in self.pins.values() if function in p.functions]
        if len(found) != 1:
            raise PlanError(f"expected one pin with function {function}, found {len(found)}")
        return found[0]

    def partner(self, pin):
        """Return the complement pin of an A or C pin, if it is bonded."""
        other = {"A": "B", "C": "D"}.get(pin.pio)
        if other is None:
            return None
        return self.by_location.get((pin.row, pin.col, other))

    def true_pairs(self, bank):
        """A/B pairs with both pins bonded, in row order."""
        return [p for p in self.bank_pins(bank)
                if p.pio == "A" and self.partner(p) is not None]

    def flash_pins(self):
        return sorted((p for p in self.pins.values() if p.functions & FLASH_FUNCTIONS),
                      key=lambda p: p.name)

    def pll_site(self, pin):
        """EHXPLLL site served by a dedicated PLL input, from its function name."""
        match = re.match(r"(UL|UR|LL|LR)C_GPLL\dT_IN$", pin.function)
        return f"EHXPLL_{match.group(1)}" if match else None


def is_clock_pin(pin):
    return any(re.fullmatch(r"PCLKT\d_\d|(ULC|URC|LLC|LRC)_GPLL\dT_IN", f)
               for f in pin.functions)


def vector(name, width):
    return [f"{name}[{i}]" for i in range(width)]


# Plan

class Entry:
    def __init__(self, port, pin, kind, group):
        self.port = port
        self.pin = pin
        self.kind = kind
        self.group = group

    @property
    def standard(self):
        return IOBUF[self.kind].split()[0].split("=")[1]


class Plan:
    def __init__(self, device):
        self.device = device
        self.entries = []
        self.taken = set()
        self.groups = []

    def place(self, group, port, pin, kind):
        if pin.name in self.taken:
            raise PlanError(f"{pin.name} for {port} is already taken")
        self.taken.add(pin.name)
        if kind == "lvds":
            self.taken.add(self.device.partner(pin).name)
        if group not in self.groups:
            self.groups.append(group)
        self.entries.append(Entry(port, pin, kind, group))

    def nearest(self, bank, anchor, count, spare_clock_pins=True):
        """Free pins of a bank nearest to a position along its edge."""
        free = [p for p in self.device.bank_pins(bank)
                if p.name not in self.taken and not (spare_clock_pins and is_clock_pin(p))]
        free.sort(key=lambda p: (abs(p.position - anchor), p.position, p.pio))
        if len(free) < count:
            raise PlanError(f"bank {bank} has {len(free)} free pins, {count} needed")
        return free[:count]

    def by_group(self):
        return [(g, [e for e in self.entries if e.group == g]) for g in self.groups]


def derive_plan(device):
    plan = Plan(device)

    # RGMII receive clocks on true PCLK inputs
    rgmii_banks = {0: 7, 1: 7, 2: 6, 3: 6}
    rxc_pin = {}
    for port, bank in rgmii_banks.items():
        function = f"PCLKT{bank}_{port % 2}"
        rxc_pin[port] = device.with_function(function)
        if rxc_pin[port].bank != bank:
            raise PlanError(f"{function} is not in bank {bank}")

    # RGMII receive groups, then transmit groups, each near its clock
    for port, bank in rgmii_banks.items():
        group = f"RGMII port {port}"
        plan.place(group, f"rgmii_rxc[{port}]", rxc_pin[port], "clock25")
    for port, bank in rgmii_banks.items():
        group = f"RGMII port {port}"
        ports = [f"rgmii_rx_ctl[{port}]"] + vector("rgmii_rxd", 16)[4 * port:4 * port + 4]
        for name, pin in zip(ports, plan.nearest(bank, rxc_pin[port].position, len(ports))):
            plan.place(group, name, pin, "input25")
    for port, bank in rgmii_banks.items():
        group = f"RGMII port {port}"
        ports = [f"rgmii_txc[{port}]", f"rgmii_tx_ctl[{port}]"]
        ports += vector("rgmii_txd", 16)[4 * port:4 * port + 4]
        for name, pin in zip(ports, plan.nearest(bank, rxc_pin[port].position, len(ports))):
            plan.place(group, name, pin, "output25")

    # PHY management in bank 7
    group = "PHY management"
    for (name, kind), pin in zip([("mdc", "slow25"), ("mdio", "mdio"), ("phy_rst_n", "slow25")],
                                 plan.nearest(7, 0, 3)):
        plan.place(group, name, pin, kind)

    # Board reset and LEDs in bank 6
    group = "Reset and LEDs"
    max_row = max(p.row for p in device.pins.values())
    for (name, kind), pin in zip([("rst_btn_n", "button"), ("led[0]", "slow25"), ("led[1]", "slow25")],
                                 plan.nearest(6, max_row, 3)):
        plan.place(group, name, pin, kind)

    # LVDS: all true pairs of bank 2, then the first five of bank 3
    group = "LVDS output"
    pairs = device.true_pairs(2) + device.true_pairs(3)[:5]
    if len(device.true_pairs(2)) != 9 or len(pairs) != 14:
        raise PlanError("banks 2 and 3 do not offer 9 and 5 true pairs")
    lanes = vector("lvds_data", 8) + ["lvds_clk", "lvds_frame"] + vector("lvds_data", 12)[8:]
    for name, pin in zip(lanes, pairs):
        plan.place(group, name, pin, "lvds")

    # Oscillator on the lower-right PLL input, strobe on a pin without a pair
    group = "Oscillator and strobe"
    osc = device.with_function("LRC_GPLL0T_IN")
    plan.place(group, "clk125_osc", osc, "clock25")
    lone = [p for p in device.bank_pins(3)
            if p.name not in plan.taken and p.pio == "A" and device.partner(p) is None]
    if not lone:
        raise PlanError("bank 3 has no unpaired pin for the strobe")
    plan.place(group, "strobe_in", lone[0], "strobe")

    # USB clock on a true PCLK input of bank 0, its strobes beside it
    group = "USB FIFO bridge"
    usb_clock = device.with_function("PCLKT0_0")
    plan.place(group, "usb_clkout", usb_clock, "clock33")
    strobes = plan.nearest(0, usb_clock.position, 3, spare_clock_pins=False)
    for name, pin in zip(["usb_rd_n", "usb_wr_n", "usb_oe_n"], strobes):
        plan.place(group, name, pin, "usb_out")

    # USB data and flags on the bank-8 pins that the flash leaves free and
    # that have I/O registers. A flag left over takes the bank-0 pin that the
    # SDRAM leaves spare, the last one of its order below.
    flash = {p.name for p in device.flash_pins()}
    bank8 = [p for p in device.bank_pins(8) if p.name not in flash and p.name in device.register_pins]
    bank8.sort(key=lambda p: (p.col, p.pio))
    usb_ports = [(n, "usb_data") for n in vector("usb_data", 8)]
    usb_ports += [("usb_rxf_n", "usb_in"), ("usb_txe_n", "usb_in")]
    spare = [p for p in device.bank_pins(0) if p.name not in plan.taken and p.name in device.register_pins]
    spare.sort(key=lambda p: (-p.col, p.pio))
    extra = len(usb_ports) - len(bank8)
    if extra > 0 and len(spare) < extra:
        raise PlanError(f"bank 8 has {len(bank8)} free pins with I/O registers, {len(usb_ports)} needed, "
                        f"and bank 0 has {len(spare)} to spare")
    for (name, kind), pin in zip(usb_ports, bank8 + spare[len(spare) - max(extra, 0):]):
        plan.place(group, name, pin, kind)

    # SDRAM: control, address and masks in bank 0, data and clock in bank 1
    group = "SDRAM"
    control = [("sdram_cke", "sdram_out"), ("sdram_ras_n", "sdram_out"),
               ("sdram_cas_n", "sdram_out"), ("sdram_we_n", "sdram_out")]
    control += [(n, "sdram_out") for n in vector("sdram_ba", 2) + vector("sdram_a", 12)
                + vector("sdram_dqm", 4)]
    bank0 = [p for p in device.bank_pins(0) if p.name not in plan.taken]
    bank0.sort(key=lambda p: (-p.col, p.pio))
    if len(bank0) < len(control):
        raise PlanError(f"bank 0 has {len(bank0)} free pins, {len(control)} needed")
    for (name, kind), pin in zip(control, bank0):
        plan.place(group, name, pin, kind)
    data = [("sdram_clk", "sdram_out")] + [(n, "sdram_dq") for n in vector("sdram_dq", 32)]
    bank1 = [p for p in device.bank_pins(1) if p.name not in plan.taken]
    bank1.sort(key=lambda p: (p.col, p.pio))
    if len(bank1) < len(data):
        raise PlanError(f"bank 1 has {len(bank1)} free pins, {len(data)} needed")
    for (name, kind), pin in zip(data, bank1):
        plan.place(group, name, pin, kind)

    return plan


# LPF writer and reader

def write_lpf(plan):
    lines = [
        "# Generated by scripts/pin_plan.py --write-lpf, do not edit.",
        f"# Pin and bank plan of dlrx_top for {DEVICE} {PACKAGE}, derived from",
        f"# the I/O database of the device in Trellis (database/ECP5/{DEVICE}/iodb.json).",
        "",
        "# Configuration from a flash in single or dual SPI mode. The sysCONFIG",
        "# ports are released after configuration, so bank 8 carries user pins.",
        "SYSCONFIG CONFIG_IOVOLTAGE=3.3 MASTER_SPI_PORT=DISABLE SLAVE_SPI_PORT=DISABLE SLAVE_PARALLEL_PORT=DISABLE;",
        "",
        "# Clocks at the pins",
    ]
    for port, mhz in CLOCK_PORTS.items():
        lines.append(f'FREQUENCY PORT "{port}" {mhz:g} MHz;')
    lines += ["", "# PLL and divider outputs"]
    for net, mhz in CLOCK_NETS.items():
        lines.append(f'FREQUENCY NET "{net}" {mhz:g} MHz;')

    for group, entries in plan.by_group():
        lines += ["", f"# {group}"]
        for e in entries:
            lines.append(f'LOCATE COMP "{e.port}" SITE "{e.pin.name}";')
            lines.append(f'IOBUF PORT "{e.port}" {IOBUF[e.kind]};')
    return "\n".join(lines) + "\n"


class Lpf:
    def __init__(self, text, path="LPF"):
        self.path = path
        self.sites = {}
        self.attrs = {}
        self.frequency_ports = {}
        self.frequency_nets = {}
        self.errors = []
        body = []
        for line in text.splitlines():
            line = line.split("#", 1)[0].split("//", 1)[0]
            body.append(line)
        for command in " ".join(body).split(";"):
            words = command.split()
            if not words:
                continue
            verb = words[0]
            if verb == "LOCATE" and len(words) == 5 and words[1] == "COMP" and words[3] == "SITE":
                port, site = words[2].strip('"'), words[4].strip('"')
                if port in self.sites:
                    self.errors.append(f"{port} is located twice")
                self.sites[port] = site
            elif verb == "IOBUF" and len(words) >= 3 and words[1] == "PORT":
                port = words[2].strip('"')
                settings = self.attrs.setdefault(port, {})
                for word in words[3:]:
                    key, _, value = word.partition("=")
                    settings[key] = value
            elif verb == "FREQUENCY" and len(words) == 5 and words[1] in ("PORT", "NET"):
                target = words[2].strip('"')
                scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}.get(words[4].upper())
                if scale is None:
                    self.errors.append(f"unknown unit in '{command.strip()}'")
                    continue
                table = self.frequency_ports if words[1] == "PORT" else self.frequency_nets
                table[target] = float(words[3]) * scale
            elif verb in ("SYSCONFIG", "BLOCK"):
                pass
            else:
                self.errors.append(f"cannot parse '{command.strip()}'")


# Top-level ports

def top_ports(path):
    """Port bits of the ANSI header of dlrx_top."""
    text = Path(path).read_text()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+dlrx_top\b", text)
    if not start:
        raise PlanError(f"no module dlrx_top in {path}")
    position = start.end()
    lists = []
    while len(lists) < 2:
        opening = text.find("(", position)
        if opening < 0:
            break
        depth = 0
        for index in range(opening, len(text)):
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            if depth == 0:
                break
        lists.append((text[position:opening], text[opening + 1:index]))
        position = index + 1
        if "#" not in lists[-1][0]:
            break
    if not lists:
        raise PlanError(f"no port list for dlrx_top in {path}")
    body = lists[-1][1]
    ports = {}
    direction = None
    width = None
    for item in body.split(","):
        match = re.match(r"\s*(input|output|inout)?\s*(wire|logic|tri|var)?\s*"
                         r"(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*$", item)
        if not match:
            raise PlanError(f"cannot parse port '{item.strip()}' of dlrx_top")
        if match.group(1):
            direction = match.group(1)
            width = None
            if match.group(3):
                width = (int(match.group(4)), int(match.group(5)))
        elif match.group(3):
            width = (int(match.group(4)), int(match.group(5)))
        name = match.group(6)
        if width is None:
            ports[name] = direction
        else:
            high, low = width
            for i in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{i}]"] = direction
    return ports


# Checks

class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, problems, summary):
        if problems:
            self.failures += 1
            print(f"FAIL {name}: {len(problems)} problem(s)")
            for problem in problems[:20]:
                print(f"     {problem}")
            if len(problems) > 20:
                print(f"     ... {len(problems) - 20} more")
        else:
            print(f"pass {name}: {summary}")
        sys.stdout.flush()


def check_lpf(device, lpf, ports, checker, label):
    print(f"-- {label}")
    pins = device.pins

    # Parse
    checker.report("parse", lpf.errors, "every command understood")

    # Port coverage
    problems = []
    for port in ports:
        if port not in lpf.sites:
            problems.append(f"{port} has no LOCATE")
        if "IO_TYPE" not in lpf.attrs.get(port, {}):
            problems.append(f"{port} has no IO_TYPE")
    for port in sorted(set(lpf.sites) | set(lpf.attrs)):
        if port not in ports:
            problems.append(f"{port} is not a port of dlrx_top")
    checker.report("ports", problems, f"{len(ports)} ports each with a site and an I/O standard")

    # Sites exist and are bonded
    problems = [f"{port} on {site}, not a {PACKAGE} I/O pin"
                for port, site in lpf.sites.items() if site not in pins]
    checker.report("sites", problems, f"{len(lpf.sites)} sites are bonded I/O pins")
    located = {port: pins[site] for port, site in lpf.sites.items() if site in pins}

    # Standards known
    standard = {port: a.get("IO_TYPE") for port, a in lpf.attrs.items()}
    problems = [f"{port} has IO_TYPE {s}" for port, s in standard.items()
                if s is not None and s not in STANDARD_VCCIO]
    checker.report("standards", problems, "only " + ", ".join(sorted(STANDARD_VCCIO)))

    # No site used twice, LVDS complements included
    owner = {}
    problems = []
    for port, pin in sorted(located.items()):
        used = [pin]
        if standard.get(port) == "LVDS" and device.partner(pin) is not None:
            used.append(device.partner(pin))
        for p in used:
            if p.name in owner:
                problems.append(f"{p.name} used by {owner[p.name]} and {port}")
            else:
                owner[p.name] = port
    checker.report("unique", problems, f"{len(owner)} pins, none used twice")

    # LVDS on true A/B pairs of the right side
    problems = []
    lvds = [port for port in located if standard.get(port) == "LVDS"]
    for port in lvds:
        pin = located[port]
        partner = device.partner(pin)
        if pin.pio != "A":
            problems.append(f"{port} on {pin.name}, PIO {pin.pio} is not the true pin of an A/B pair")
        elif partner is None:
            problems.append(f"{port} on {pin.name}, the complement pin is not bonded")
        if pin.bank not in LVDS_BANKS or pin.side != "right":
            problems.append(f"{port} on {pin.name} in bank {pin.bank}, LVDS must be in banks 2 and 3")
    checker.report("lvds", problems, f"{len(lvds)} pairs on true A/B pairs in banks 2 and 3")

    # One VCCIO per bank, as the board supplies it
    problems = []
    bank_voltages = {}
    for port, pin in located.items():
        volts = STANDARD_VCCIO.get(standard.get(port))
        if volts is None:
            continue
        bank_voltages.setdefault(pin.bank, {}).setdefault(volts, []).append(port)
    for bank, voltages in sorted(bank_voltages.items()):
        if len(voltages) > 1:
            detail = " and ".join(f"{v} V ({len(p)} of them, e.g. {sorted(p)[0]})"
                                  for v, p in sorted(voltages.items()))
            problems.append(f"bank {bank} mixes {detail}")
        for volts, members in voltages.items():
            if BANK_VCCIO.get(bank) != volts:
                problems.append(f"bank {bank} is {BANK_VCCIO.get(bank)} V, "
                                f"{sorted(members)[0]} needs {volts} V")
    summary = ", ".join(f"bank {b} {BANK_VCCIO[b]} V" for b in sorted(bank_voltages) if b in BANK_VCCIO)
    checker.report("vccio", problems, summary)

    # Clock inputs on PCLK or PLL inputs
    clocks = sorted(set(CLOCK_PORTS) | set(lpf.frequency_ports))
    problems = []
    for port in clocks:
        if port not in located:
            continue
        pin = located[port]
        if not is_clock_pin(pin):
            problems.append(f"{port} on {pin.name} ({pin.function or 'no function'}), "
                            "not a true PCLK or PLL input")
        if port not in lpf.frequency_ports:
            problems.append(f"{port} has no FREQUENCY PORT")
    for net in CLOCK_NETS:
        if net not in lpf.frequency_nets:
            problems.append(f"net {net} has no FREQUENCY NET")
    checker.report("clocks", problems, ", ".join(
        f"{p} {located[p].name}" for p in clocks if p in located))

    # Registered ports on pins whose IOLOGIC has the registers
    problems = [f"{port} on {located[port].name}, whose tile has no I/O registers"
                for port in sorted(IO_REGISTER_PORTS) if port in located
                and located[port].name not in device.register_pins]
    registered = sum(1 for port in IO_REGISTER_PORTS if port in located)
    checker.report("io_registers", problems, f"{registered} registered ports on pins with I/O registers")

    # Flash pins stay with the flash
    flash = {p.name for p in device.flash_pins()}
    problems = [f"{port} on flash pin {pin.name} ({pin.function})"
                for port, pin in located.items() if pin.name in flash]
    checker.report("flash", problems, "flash pins " + ", ".join(sorted(flash)) + " left free")

    # 3.3 V pin count
    needed = sum(1 for port in located if STANDARD_VCCIO.get(standard.get(port)) == 3.3)
    offered = sum(1 for p in pins.values() if p.bank in THREE_VOLT_BANKS and p.name not in flash)
    problems = []
    if needed > offered:
        problems.append(f"{needed} pins at 3.3 V, banks 0, 1 and 8 offer {offered}")
    checker.report("count33", problems, f"{needed} pins at 3.3 V of {offered} in banks 0, 1 and 8")


def check_plan(device, plan, ports, checker):
    print("-- plan")
    placed = {e.port for e in plan.entries}
    problems = [f"{p} is not placed" for p in ports if p not in placed]
    problems += [f"{p} is not a port of dlrx_top" for p in sorted(placed - set(ports))]
    checker.report("plan-ports", problems, f"{len(placed)} ports placed")

    problems = []
    expected = {"rgmii_rxc[0]": 7, "rgmii_rxc[1]": 7, "rgmii_rxc[2]": 6, "rgmii_rxc[3]": 6}
    for e in plan.entries:
        if e.group.startswith("RGMII port"):
            bank = 7 if int(e.group[-1]) < 2 else 6
            if e.pin.bank != bank:
                problems.append(f"{e.port} on {e.pin.name} in bank {e.pin.bank}, not {bank}")
        if e.port in expected and not is_clock_pin(e.pin):
            problems.append(f"{e.port} on {e.pin.name} is not a PCLK input")
        if e.group in ("PHY management", "Reset and LEDs") and e.pin.bank not in (6, 7):
            problems.append(f"{e.port} on {e.pin.name} in bank {e.pin.bank}, not 6 or 7")
        if e.group == "SDRAM" and e.pin.bank not in (0, 1):
            problems.append(f"{e.port} on {e.pin.name} in bank {e.pin.bank}, not 0 or 1")
    lvds_banks = [e.pin.bank for e in plan.entries if e.kind == "lvds"]
    if (lvds_banks.count(2), lvds_banks.count(3)) != (9, 5):
        problems.append(f"LVDS pairs per bank 2 and 3 are {lvds_banks.count(2)} and {lvds_banks.count(3)}")
    usb_banks = [e.pin.bank for e in plan.entries if e.group == "USB FIFO bridge"]
    if usb_banks.count(8) + usb_banks.count(0) + usb_banks.count(1) != 14 or usb_banks.count(8) < 9:
        problems.append(f"USB is {usb_banks.count(8)} pins in bank 8 and "
                        f"{usb_banks.count(0) + usb_banks.count(1)} in banks 0 and 1, not 14 with 9 or more in bank 8")
    osc = next(e.pin for e in plan.entries if e.port == "clk125_osc")
    if osc.name != "U16" or osc.pio != "C" or osc.bank != 3:
        problems.append(f"oscillator on {osc.name}, PIO {osc.pio}, bank {osc.bank}, expected U16, C, 3")
    checker.report("plan-groups", problems, "groups in their banks, oscillator on "
                   f"{osc.name} ({osc.function}, PIO {osc.pio}) serving {device.pll_site(osc)}")


def check_doc(doc_path, tables, checker):
    print("-- document")
    problems = []
    try:
        text = Path(doc_path).read_text()
    except OSError as error:
        text = ""
        problems.append(str(error))
    for title, table in tables:
        if table not in text:
            problems.append(f"table '{title}' differs from the plan")
    checker.report("doc", problems, f"{len(tables)} tables of {doc_path} match the plan")


# Document tables

def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)

    def line(row):
        return "  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def make_tables(device, plan):
    tables = []
    for group, entries in plan.by_group():
        if group == "LVDS output":
            header = ["Port", "Site", "Complement", "Bank", "Standard"]
            rows = [[f"``{e.port}``", e.pin.name, device.partner(e.pin).name,
                     str(e.pin.bank), e.standard] for e in entries]
        else:
            header = ["Port", "Site", "Bank", "PIO", "Function", "Standard"]
            rows = [[f"``{e.port}``", e.pin.name, str(e.pin.bank), e.pin.pio,
                     e.pin.function or "", e.standard] for e in entries]
        tables.append((group, rst_table(header, rows)))

    # Bank voltages
    rows = []
    for bank in sorted(BANK_VCCIO):
        bonded = len(device.bank_pins(bank))
        used = sum(1 for e in plan.entries if e.pin.bank == bank)
        used += sum(1 for e in plan.entries if e.pin.bank == bank and e.kind == "lvds")
        standards = sorted({e.standard for e in plan.entries if e.pin.bank == bank})
        rows.append([str(bank), f"{BANK_VCCIO[bank]} V", str(bonded), str(used), ", ".join(standards)])
    tables.append(("Bank voltages", rst_table(["Bank", "VCCIO", "Bonded pins", "Pins used", "Standards"], rows)))

    # 3.3 V arithmetic
    flash = {p.name for p in device.flash_pins()}
    sdram = sum(1 for e in plan.entries if e.group == "SDRAM")
    usb = sum(1 for e in plan.entries if e.group == "USB FIFO bridge")
    bank0 = len(device.bank_pins(0))
    bank1 = len(device.bank_pins(1))
    bank8 = len(device.bank_pins(8))
    rows = [
        ["Bank 0", str(bank0), ""],
        ["Bank 1", str(bank1), ""],
        [f"Bank 8, {bank8} bonded less {len(flash)} flash pins", str(bank8 - len(flash)), ""],
        ["SDRAM", "", str(sdram)],
        ["USB FIFO bridge", "", str(usb)],
        ["Total", str(bank0 + bank1 + bank8 - len(flash)), str(sdram + usb)],
    ]
    tables.append(("3.3 V pins", rst_table(["Item", "Offered", "Needed"], rows)))
    return tables


# Command line

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", default=DEFAULT_DB, help="Trellis root (default %(default)s)")
    parser.add_argument("--top", default=str(DEFAULT_TOP), help="dlrx_top source")
    parser.add_argument("--doc", default=str(DEFAULT_DOC), help="pin plan document")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write-lpf", nargs="?", const=str(DEFAULT_LPF), metavar="LPF",
                        help="write the LPF of the plan")
    action.add_argument("--tables", action="store_true", help="print the tables of the document")
    action.add_argument("--check", nargs="?", const=str(DEFAULT_LPF), metavar="LPF",
                        help="check an LPF; the committed one is also checked against the plan")
    args = parser.parse_args()

    try:
        device = Device(args.db)
        plan = derive_plan(device)
        if args.write_lpf:
            Path(args.write_lpf).write_text(write_lpf(plan))
            print(f"wrote {args.write_lpf}: {len(plan.entries)} ports on {len(plan.taken)} pins")
            return 0
        if args.tables:
            for title, table in make_tables(device, plan):
                print(f"{title}\n\n{table}\n")
            return 0

        print(f"database {device.path}: {len(device.pins)} pins in {PACKAGE}")
        ports = top_ports(args.top)
        print(f"top {args.top}: {len(ports)} port bits")
        lpf_path = Path(args.check)
        committed = lpf_path.resolve() == DEFAULT_LPF.resolve()
        checker = Checker()
        if committed:
            check_plan(device, plan, ports, checker)
        else:
            print("-- rules only, not the committed LPF")
        check_lpf(device, Lpf(lpf_path.read_text(), lpf_path), ports, checker, f"LPF {lpf_path}")
        if committed:
            print("-- plan against LPF")
            current = lpf_path.read_text() == write_lpf(plan)
            checker.report("lpf-current", [] if current else
                           [f"{lpf_path} differs from the plan, run 'pin_plan.py --write-lpf'"],
                           "the LPF equals the one generated from the plan")
            check_doc(args.doc, make_tables(device, plan), checker)
    except (PlanError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    if checker.failures:
        print(f"{checker.failures} check(s) failed")
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
