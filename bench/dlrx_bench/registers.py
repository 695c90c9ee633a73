# Register map

import re
from dataclasses import dataclass


@dataclass(frozen=True)
class Field:
    name: str
    high: int
    low: int
    access: str = ""

    @property
    def mask(self):
        return ((1 << (self.high - self.low + 1)) - 1) << self.low

    def extract(self, value):
        return (value & self.mask) >> self.low

    def insert(self, register_value, value):
        if value < 0 or value >> (self.high - self.low + 1):
            raise RegisterError(f"{value} does not fit in field {self.name} (bits {self.high}:{self.low})")
        return (register_value & ~self.mask & 0xFFFF_FFFF) | (value << self.low)


@dataclass(frozen=True)
class Register:
    """A register, or an array of registers at base + sum(index * stride)."""
    name: str
    address: int
    access: str
    reset: tuple = ()
    fields: tuple = ()
    sizes: tuple = ()
    strides: tuple = ()

    def field(self, name):
        for item in self.fields:
            if item.name == name:
                return item
        known = ", ".join(item.name for item in self.fields) or "none"
        raise RegisterError(f"{self.name} has no field {name} (fields: {known})")

    def address_of(self, indexes):
        if len(indexes) != len(self.sizes):
            raise RegisterError(f"{self.name} takes {len(self.sizes)} index(es), not {len(indexes)}")
        address = self.address
        for index, size, stride in zip(indexes, self.sizes, self.strides):
            if not 0 <= index < size:
                raise RegisterError(f"index {index} of {self.name} is outside 0 to {size - 1}")
            address += index * stride
        return address


@dataclass(frozen=True)
class Counter:
    """A counter: j is its index in the port or global block."""
    name: str
    index: int
    codes: tuple = ()


@dataclass(frozen=True)
class Target:
    """A resolved name: the register word and, for a field name, the field."""
    name: str
    address: int
    register: Register
    field: Field = None

    @property
    def writable(self):
        if self.register.access == "RO":
            return False
        return self.field is None or self.field.access != "RO"

    @property
    def readable(self):
        return self.register.access != "WO"


class RegisterError(ValueError):
    pass


PORTS = 4
LAYERS = 4
PAIRS = 14

REGISTERS = (
    Register("ID", 0x000, "RO", (0x444C5258,)),
    Register("CONFIG", 0x004, "RO", (0x00000080, 0x00000088)),
    Register("CONTROL", 0x008, "RW", (0x0000000F,), (Field("port_enable", 3, 0),)),
    Register("STATUS", 0x00C, "RO", (),
             (Field("port_up", 3, 0), Field("store_ready", 8, 8), Field("usb_order_fault", 9, 9))),
    Register("T_GUARD", 0x010, "RW", (1000,)),
    Register("SYMBOL_NEXT", 0x014, "RW", (0,)),
    Register("UNIT_ADDRESS_HIGH", 0x018, "RW", (0x00000244,)),
    Register("UNIT_ADDRESS_LOW", 0x01C, "RW", (0x4C525800,)),
    Register("DOMAIN_RESET", 0x020, "WO", (0,),
             (Field("rx", 3, 0), Field("tx", 4, 4), Field("lvds", 5, 5), Field("sdram", 6, 6),
              Field("core", 8, 8))),
    Register("TRACE_CONTROL", 0x024, "RW", (0,), (Field("enable", 0, 0), Field("port", 5, 4))),
    Register("TRACE_STATUS", 0x028, "RO", (),
             (Field("running", 0, 0), Field("full", 1, 1), Field("ready", 2, 2))),
    Register("TRACE_WORDS", 0x02C, "RO", (0,)),
    Register("MDIO_COMMAND", 0x030, "RW", (0,),
             (Field("read", 28, 28), Field("phy", 25, 21), Field("register", 20, 16), Field("data", 15, 0))),
    Register("MDIO_STATUS", 0x034, "RO", (0,),
             (Field("busy", 31, 31), Field("valid", 30, 30), Field("data", 15, 0))),
    Register("PHY_CONTROL", 0x038, "RW", (0,), (Field("reset", 0, 0),)),
    Register("OUTPUT_MODE", 0x03C, "RW", (0,), (Field("mode", 1, 0),)),
    Register("GAIN", 0x040, "RW", (0x40000000,), (Field("gi", 31, 16), Field("gq", 15, 0)),
             (PORTS, LAYERS), (16, 4)),
    Register("LANE_STATUS", 0x080, "RO", (),
             (Field("mode", 1, 0), Field("settled", 4, 4), Field("moved", 5, 5))),
    Register("TRIM", 0x0C0, "RW", (0x00400040,), (Field("code", 6, 0), Field("reached", 22, 16, "RO")),
             (PAIRS,), (4,)),
    Register("PHASE", 0x100, "RW", (0x40000000,), (Field("c", 31, 16), Field("d", 15, 0)), (28,), (4,)),
)

# Counter blocks: port counter j of port p at 0x200 + 128p + 4j, global counter j at 0x400 + 4j
PORT_COUNTER_BASE = 0x200
PORT_COUNTER_STRIDE = 128
GLOBAL_COUNTER_BASE = 0x400

PORT_COUNTERS = (
    Counter("FRAMES_GOOD", 0),
    Counter("FRAMES_DROPPED", 1),
    Counter("FRAMES_OVERFLOW", 2),
    Counter("SEQUENCE_GAPS", 3),
    Counter("SECTIONS_ACCEPTED", 4),
    Counter("SECTIONS_LATE", 5),
    Counter("SECTIONS_EARLY", 6),
    Counter("SECTIONS_NOT_ACCEPTING", 7),
    Counter("SECTIONS_MALFORMED", 8),
    Counter("OVERLAPS", 9),
    Counter("LINK_LOSSES", 10),
    Counter("RES_WRITTEN", 11),
    Counter("MALFORMED", 11, tuple(range(1, 12))),
)

GLOBAL_COUNTERS = (
    Counter("STROBES_HONOURED", 0),
    Counter("STROBE_IGNORED", 1),
    Counter("STROBE_DURING_CLEAR", 2),
    Counter("FRAMER_MISS", 3),
    Counter("STORE_OVERRUN", 4),
    Counter("SYMBOLS_SENT", 5),
    Counter("TRACE_RECORDS", 6),
    Counter("TRACE_DROPPED", 7),
    Counter("OUTPUT_FIFO_OVERFLOW", 8),
    Counter("STROBES_NOT_NORMAL", 9),
)

_BY_NAME = {register.name: register for register in REGISTERS}
_PORT_COUNTERS = {counter.name: counter for counter in PORT_COUNTERS}
_GLOBAL_COUNTERS = {counter.name: counter for counter in GLOBAL_COUNTERS}
_NAME = re.compile(r"([A-Za-z_][A-Za-z_0-9]*)((?:\[\d+\])*)(?:\.([A-Za-z_][A-Za-z_0-9]*))?")


def _counter(name, address, field_name):
    if field_name:
        raise RegisterError(f"counter {name} has no fields")
    return Target(name, address, Register(name, address, "RO", (0,)))


def resolve(text):
    """Target of a name such as ID, TRIM[3], GAIN[0][1].gi, SECTIONS_ACCEPTED[2], MALFORMED[3][2]."""
    match = _NAME.fullmatch(text.strip())
    if not match:
        raise RegisterError(f"'{text}' is not a register name")
    base_name = match.group(1).upper()
    indexes = [int(index) for index in re.findall(r"\d+", match.group(2))]
    field_name = match.group(3).lower() if match.group(3) else None
    shown = base_name + "".join(f"[{index}]" for index in indexes)

    # accept the model's spelling MALFORMED_<code>[p] as well
    alias = re.fullmatch(r"MALFORMED_(\d+)", base_name)
    if alias and len(indexes) == 1:
        base_name, indexes = "MALFORMED", [int(alias.group(1))] + indexes
        shown = f"MALFORMED[{indexes[0]}][{indexes[1]}]"

    if base_name in _BY_NAME:
        register = _BY_NAME[base_name]
        address = register.address_of(indexes)
        chosen = register.field(field_name) if field_name else None
        return Target(shown + (f".{field_name}" if field_name else ""), address, register, chosen)

    if base_name in _PORT_COUNTERS:
        counter = _PORT_COUNTERS[base_name]
        wanted = 2 if counter.codes else 1
        if len(indexes) != wanted:
            form = f"{base_name}[code][port]" if counter.codes else f"{base_name}[port]"
            raise RegisterError(f"port counter {base_name} is named {form}")
        port = indexes[-1]
        if not 0 <= port < PORTS:
            raise RegisterError(f"port {port} of {base_name} is outside 0 to {PORTS - 1}")
        index = counter.index
        if counter.codes:
            if indexes[0] not in counter.codes:
                raise RegisterError(f"malformed code {indexes[0]} is outside 1 to 11")
            index += indexes[0]
        address = PORT_COUNTER_BASE + PORT_COUNTER_STRIDE * port + 4 * index
        return _counter(shown, address, field_name)

    if base_name in _GLOBAL_COUNTERS:
        if indexes:
            raise RegisterError(f"global counter {base_name} takes no index")
        return _counter(shown, GLOBAL_COUNTER_BASE + 4 * _GLOBAL_COUNTERS[base_name].index, field_name)

    raise RegisterError(f"no register or counter is named {base_name}")


def counter_names():
    """Every counter name, port counters for each port, in address order."""
    names = []
    for port in range(PORTS):
        for counter in PORT_COUNTERS:
            if counter.codes:
                names += [f"{counter.name}[{code}][{port}]" for code in counter.codes]
            else:
                names.append(f"{counter.name}[{port}]")
    names += [counter.name for counter in GLOBAL_COUNTERS]
    return names


def register_names():
    """Every register word by name, arrays expanded, in address order."""
    names = []
    for register in REGISTERS:
        if not register.sizes:
            names.append(register.name)
            continue
        combos = [[]]
        for size in register.sizes:
            combos = [combo + [index] for combo in combos for index in range(size)]
        names += [register.name + "".join(f"[{index}]" for index in combo) for combo in combos]
    return names


def describe(target, value):
    """Fields of a register value as name=value pairs."""
    fields = target.register.fields if target.field is None else (target.field,)
    return " ".join(f"{item.name}={item.extract(value)}" for item in fields)
