# Register addresses and fields

import importlib.util
import sys
from pathlib import Path

# Load the bench tools' register map from this checkout by its path, so that
# the model needs no PYTHONPATH entry for it and never takes an installed copy
# of the bench package.
MAP_FILE = Path(__file__).resolve().parents[2] / "bench" / "dlrx_bench" / "registers.py"


def _load(path):
    spec = importlib.util.spec_from_file_location("dlrx_model.bench_registers", path)
    if spec is None or not path.is_file():
        raise ImportError(f"the register map {path} is missing")
    module = importlib.util.module_from_spec(spec)
    sys.modules[spec.name] = module
    spec.loader.exec_module(module)
    return module


bench_map = _load(MAP_FILE)
RegisterError = bench_map.RegisterError


def address(name):
    """Address of a register word or counter as the map names it, such as GAIN[0][1] or MALFORMED_3[2]."""
    target = bench_map.resolve(name)
    if target.field is not None:
        raise RegisterError(f"{name} names a field, not a register")
    return target.address


def field(register, name):
    return bench_map.resolve(register).register.field(name)


# single registers
ID = address("ID")
CONFIG = address("CONFIG")
CONTROL = address("CONTROL")
STATUS = address("STATUS")
T_GUARD = address("T_GUARD")
SYMBOL_NEXT = address("SYMBOL_NEXT")
UNIT_ADDRESS_HIGH = address("UNIT_ADDRESS_HIGH")
UNIT_ADDRESS_LOW = address("UNIT_ADDRESS_LOW")
DOMAIN_RESET = address("DOMAIN_RESET")
TRACE_CONTROL = address("TRACE_CONTROL")
TRACE_STATUS = address("TRACE_STATUS")
TRACE_WORDS = address("TRACE_WORDS")
MDIO_COMMAND = address("MDIO_COMMAND")
MDIO_STATUS = address("MDIO_STATUS")
PHY_CONTROL = address("PHY_CONTROL")
OUTPUT_MODE = address("OUTPUT_MODE")
LANE_STATUS = address("LANE_STATUS")
SINGLE_REGISTERS = {name: address(name) for name in
                    ("ID", "CONFIG", "CONTROL", "STATUS", "T_GUARD", "SYMBOL_NEXT", "UNIT_ADDRESS_HIGH",
                     "UNIT_ADDRESS_LOW", "DOMAIN_RESET", "TRACE_CONTROL", "TRACE_STATUS", "TRACE_WORDS",
                     "MDIO_COMMAND", "MDIO_STATUS", "PHY_CONTROL", "OUTPUT_MODE", "LANE_STATUS")}

# register arrays
PAIRS = bench_map.PAIRS
PHASE_COUNT = bench_map.resolve("PHASE[0]").register.sizes[0]
GAINS = {(port, layer): address(f"GAIN[{port}][{layer}]")
         for port in range(bench_map.PORTS) for layer in range(bench_map.LAYERS)}
PHASES = [address(f"PHASE[{entry}]") for entry in range(PHASE_COUNT)]
TRIMS = [address(f"TRIM[{pair}]") for pair in range(PAIRS)]
GAIN_BASE = GAINS[0, 0]
PHASE_BASE = PHASES[0]
TRIM_BASE = TRIMS[0]
GAIN_END = max(GAINS.values()) + 4
PHASE_END = PHASES[-1] + 4
GAIN_BY_ADDRESS = {value: key for key, value in GAINS.items()}
PHASE_BY_ADDRESS = {value: entry for entry, value in enumerate(PHASES)}
TRIM_PAIRS = {value: pair for pair, value in enumerate(TRIMS)}


def gain_address(port, layer):
    return GAINS[port, layer]


def phase_address(entry):
    return PHASES[entry]


def trim_address(pair):
    return TRIMS[pair]


def trim_pair(address_value):
    """Pair of a TRIM register address, or None."""
    return TRIM_PAIRS.get(address_value)


# Counters in index order, the malformed codes as MALFORMED_<code>
PORT_COUNTER_BASE = bench_map.PORT_COUNTER_BASE
GLOBAL_COUNTER_BASE = bench_map.GLOBAL_COUNTER_BASE
PORT_COUNTERS = [name for _, name in sorted(
    [(counter.index + code, f"{counter.name}_{code}") for counter in bench_map.PORT_COUNTERS if counter.codes
     for code in counter.codes]
    + [(counter.index, counter.name) for counter in bench_map.PORT_COUNTERS if not counter.codes])]
GLOBAL_COUNTERS = [counter.name for counter in sorted(bench_map.GLOBAL_COUNTERS, key=lambda item: item.index)]
PORT_COUNTER_ADDRESSES = {(port, name): address(f"{name}[{port}]")
                          for port in range(bench_map.PORTS) for name in PORT_COUNTERS}
GLOBAL_COUNTER_ADDRESSES = {name: address(name) for name in GLOBAL_COUNTERS}
GLOBAL_COUNTERS_END = max(GLOBAL_COUNTER_ADDRESSES.values()) + 4
COUNTER_NAMES = {value: f"{name}[{port}]" for (port, name), value in PORT_COUNTER_ADDRESSES.items()}
COUNTER_NAMES.update({value: name for name, value in GLOBAL_COUNTER_ADDRESSES.items()})


def port_counter_address(port, name):
    return PORT_COUNTER_ADDRESSES[port, name]


def global_counter_address(name):
    return GLOBAL_COUNTER_ADDRESSES[name]


def counter_name(address_value):
    return COUNTER_NAMES[address_value]


# fields
PORT_ENABLE = field("CONTROL", "port_enable")
PORT_UP = field("STATUS", "port_up")
STORE_READY = field("STATUS", "store_ready")
USB_ORDER_FAULT = field("STATUS", "usb_order_fault")
TRACE_ENABLE = field("TRACE_CONTROL", "enable")
TRACE_PORT = field("TRACE_CONTROL", "port")
TRACE_RUNNING = field("TRACE_STATUS", "running")
TRACE_FULL = field("TRACE_STATUS", "full")
TRACE_READY = field("TRACE_STATUS", "ready")
MDIO_READ = field("MDIO_COMMAND", "read")
MDIO_PHY = field("MDIO_COMMAND", "phy")
MDIO_REGISTER = field("MDIO_COMMAND", "register")
MDIO_DATA = field("MDIO_COMMAND", "data")
MDIO_BUSY = field("MDIO_STATUS", "busy")
MDIO_VALID = field("MDIO_STATUS", "valid")
MDIO_READ_DATA = field("MDIO_STATUS", "data")
PHY_RESET = field("PHY_CONTROL", "reset")
MODE = field("OUTPUT_MODE", "mode")
LANE_MODE = field("LANE_STATUS", "mode")
LANE_SETTLED = field("LANE_STATUS", "settled")
LANE_MOVED = field("LANE_STATUS", "moved")
TRIM_CODE = field("TRIM[0]", "code")
TRIM_REACHED = field("TRIM[0]", "reached")

# DOMAIN_RESET bit of each domain that a write can reset, rx0 to rx3 in the rx field
_RX = field("DOMAIN_RESET", "rx")
DOMAIN_RESET_BITS = {f"rx{port}": _RX.low + port for port in range(_RX.high - _RX.low + 1)}
DOMAIN_RESET_BITS.update({name: field("DOMAIN_RESET", name).low for name in ("tx", "lvds", "sdram", "core")})
