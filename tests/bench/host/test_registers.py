# Register map against the specification

import dataclasses
import re
from pathlib import Path

import pytest

from dlrx_bench import registers

SPEC = Path(__file__).resolve().parents[3] / "doc" / "specification.rst"


def section(text, title):
    """Body of the section with the given title, up to the next title of the same or a higher level."""
    order = "=-~^"
    lines = text.splitlines() + [""]
    for number, line in enumerate(lines[:-1]):
        underline = lines[number + 1]
        if line.strip() == title and underline and underline[0] in order and set(underline) == {underline[0]}:
            level = order.index(underline[0])
            for end in range(number + 2, len(lines) - 1):
                mark = lines[end + 1]
                if lines[end].strip() and mark and mark[0] in order and set(mark) == {mark[0]} \
                        and len(mark) >= len(lines[end].strip()) and order.index(mark[0]) <= level:
                    return "\n".join(lines[number + 2:end])
            return "\n".join(lines[number + 2:])
    raise AssertionError(f"the specification has no section {title}")


def list_tables(text):
    """Every list-table of the text as rows of cell strings, header row first."""
    tables = []
    rows = None
    for line in text.splitlines():
        if line.startswith(".. list-table::"):
            rows = []
            tables.append(rows)
        elif rows is None:
            continue
        elif re.match(r"^   \* - ", line):
            rows.append([line[7:].strip()])
        elif re.match(r"^     - ?", line) and rows:
            rows[-1].append(line[7:].strip())
        elif re.match(r"^       \S", line) and rows:
            rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
        elif line.strip() and not line.startswith("   :") and not line.startswith(" "):
            rows = None
    return tables


def numbers(cell):
    return tuple(int(item.replace("_", ""), 16) if item.lower().startswith("0x") else int(item.replace(",", ""))
                 for item in re.findall(r"0x[0-9A-Fa-f_]+|\d[\d,]*", cell))


def bit_ranges(meaning):
    """Bit ranges that a Meaning cell names, leaving out bits that it says have no use."""
    ranges = set()
    for match in re.finditer(r"\b[Bb]its? (\d+)(?::(\d+))?( has no use| have no effect)?", meaning):
        if match.group(3):
            continue
        high = int(match.group(1))
        low = int(match.group(2)) if match.group(2) else high
        ranges.add((high, low))
    return ranges


def spec_map(text):
    """Registers and counters as the specification's section Registers gives them."""
    body = section(text, "Registers")
    tables = list_tables(body)
    main = next(table for table in tables if table[0][:2] == ["Address", "Name"])
    port = next(table for table in tables if table[0][0] == "Port counter ``j``")
    global_ = next(table for table in tables if table[0][0] == "Global counter ``j``")

    found = {}
    for address, name, access, reset, meaning in main[1:]:
        if "counters" in name:
            found[name] = {"address": address}
            continue
        plain = re.match(r"``(\w+)((?:\[\w\])*)``(?:, i = 0 to (\d+))?", name)
        assert plain, f"cannot read register name {name}"
        terms = [term.strip() for term in address.split("+")]
        strides = tuple(int(re.match(r"(\d*)", term).group(1) or 1) for term in terms[1:])
        sizes = ()
        if plain.group(3):
            sizes = (int(plain.group(3)) + 1,)
        elif plain.group(2):
            # GAIN[p][L]: one per port and layer, four of each
            sizes = (registers.PORTS, registers.LAYERS)
        found[plain.group(1)] = {"address": int(terms[0], 16), "strides": strides, "sizes": sizes,
                                 "access": access.split(",")[0].strip(), "reset": numbers(reset),
                                 "bits": bit_ranges(meaning)}
    counters = {}
    for kind, table in (("port", port), ("global", global_)):
        for index, name, _ in table[1:]:
            label = name.strip("`")
            if "code" in index:
                counters[(kind, label.split("[")[0])] = (int(index.split("+")[0]), "code")
            else:
                counters[(kind, label)] = (int(index), None)
    return found, counters


def map_as_spec(registers_module):
    """The same view of the package's register map."""
    found = {"Port counters": {"address": f"0x{registers_module.PORT_COUNTER_BASE:03X} + "
                                          f"{registers_module.PORT_COUNTER_STRIDE}p + 4j"},
             "Global counters": {"address": f"0x{registers_module.GLOBAL_COUNTER_BASE:03X} + 4j"}}
    for register in registers_module.REGISTERS:
        found[register.name] = {"address": register.address, "strides": register.strides,
                                "sizes": register.sizes, "access": register.access, "reset": register.reset,
                                "bits": {(item.high, item.low) for item in register.fields}}
    counters = {}
    for kind, table in (("port", registers_module.PORT_COUNTERS), ("global", registers_module.GLOBAL_COUNTERS)):
        for counter in table:
            counters[(kind, counter.name)] = (counter.index, "code" if counter.codes else None)
    return found, counters


def shown(value):
    if isinstance(value, int):
        return f"0x{value:X}"
    if isinstance(value, tuple):
        return "(" + ", ".join(shown(item) for item in value) + ")"
    return str(value)


def differences(spec_text, registers_module):
    spec_registers, spec_counters = spec_map(spec_text)
    map_registers, map_counters = map_as_spec(registers_module)
    found = []
    for name in sorted(set(spec_registers) | set(map_registers)):
        if name not in map_registers:
            found.append(f"{name}: in the specification, not in the map")
        elif name not in spec_registers:
            found.append(f"{name}: in the map, not in the specification")
        else:
            for key, value in spec_registers[name].items():
                if key == "address" and isinstance(value, str):
                    spec_value = re.sub(r"\s+", "", value)
                    if spec_value != re.sub(r"\s+", "", map_registers[name][key]):
                        found.append(f"{name}: address {value} in the specification, {map_registers[name][key]} "
                                     f"in the map")
                elif map_registers[name][key] != value:
                    found.append(f"{name}: {key} {shown(value)} in the specification, "
                                 f"{shown(map_registers[name][key])} in the map")
    for key in sorted(set(spec_counters) | set(map_counters)):
        if spec_counters.get(key) != map_counters.get(key):
            found.append(f"{key[0]} counter {key[1]}: {spec_counters.get(key)} in the specification, "
                         f"{map_counters.get(key)} in the map")
    return found


def test_map_matches_specification():
    text = SPEC.read_text()
    spec_registers, spec_counters = spec_map(text)
    print(f"specification: {len(spec_registers)} register rows, {len(spec_counters)} counters")
    assert len(spec_registers) >= 20 and len(spec_counters) >= 20
    found = differences(text, registers)
    for line in found:
        print("difference: " + line)
    assert not found


@pytest.mark.parametrize("change, expected", [
    (("0x0C0 + 4i", "0x0C4 + 4i"), "TRIM: address"),
    (("Bits 1:0 the output mode that the framer has applied", "Bits 2:0 the output mode"), "LANE_STATUS: bits"),
    (("     - ``SYMBOLS_SENT``", "     - ``SYMBOLS_OUT``"), "global counter SYMBOLS_OUT"),
    (("     - 0x4C52_5800", "     - 0x4C52_5801"), "UNIT_ADDRESS_LOW: reset"),
])
def test_changed_specification_fails(change, expected):
    text = SPEC.read_text()
    assert change[0] in text
    found = differences(text.replace(change[0], change[1], 1), registers)
    print(f"changed specification: {found}")
    assert any(line.startswith(expected) for line in found)


class ChangedMap:
    """The package's map with one register replaced."""

    def __init__(self, name, **changes):
        self.__dict__.update({key: getattr(registers, key) for key in dir(registers) if key.isupper()})
        self.REGISTERS = tuple(dataclasses.replace(register, **changes) if register.name == name else register
                               for register in registers.REGISTERS)


def test_changed_map_fails():
    trim = next(register for register in registers.REGISTERS if register.name == "TRIM")
    moved = (registers.Field("code", 7, 0), trim.fields[1])
    found = differences(SPEC.read_text(), ChangedMap("TRIM", fields=moved))
    print(f"changed map: {found}")
    assert any(line.startswith("TRIM: bits") for line in found)
    found = differences(SPEC.read_text(), ChangedMap("PHASE", sizes=(27,)))
    assert any(line.startswith("PHASE: sizes") for line in found)


@pytest.mark.parametrize("name, address, field", [
    ("ID", 0x000, None),
    ("TRIM[3]", 0x0CC, None),
    ("trim[13].code", 0x0F4, "code"),
    ("GAIN[0][1]", 0x044, None),
    ("GAIN[3][3].gq", 0x07C, "gq"),
    ("PHASE[27]", 0x16C, None),
    ("LANE_STATUS.mode", 0x080, "mode"),
    ("SECTIONS_ACCEPTED[2]", 0x310, None),
    ("MALFORMED[3][1]", 0x2B8, None),
    ("MALFORMED_3[1]", 0x2B8, None),
    ("FRAMER_MISS", 0x40C, None),
    ("STROBES_NOT_NORMAL", 0x424, None),
])
def test_names_resolve(name, address, field):
    target = registers.resolve(name)
    assert target.address == address
    assert (target.field.name if target.field else None) == field


@pytest.mark.parametrize("name", ["TRIM[14]", "GAIN[0]", "NOPE", "ID.mode", "MALFORMED[12][0]",
                                  "FRAMES_GOOD[4]", "FRAMER_MISS[0]", "TRIM[1].reach", "3ID"])
def test_bad_names_are_refused(name):
    with pytest.raises(registers.RegisterError):
        registers.resolve(name)


def test_every_name_is_unique():
    addresses = [registers.resolve(name).address for name in registers.register_names() + registers.counter_names()]
    assert len(addresses) == len(set(addresses)) == 17 + 16 + 14 + 28 + 4 * 23 + 10
