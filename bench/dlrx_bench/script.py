# Host-program script

import re
from dataclasses import dataclass

from . import procedures, registers
from .protocol import DeviceError
from .registers import RegisterError

BEFORE = re.compile(r"before (?:strobe (\d+)|frame (\d+) (\d+))")


class ScriptError(ValueError):
    pass


@dataclass
class Action:
    line: int
    text: str
    kind: str
    name: str = None
    value: int = 0
    mask: int = 0xFFFF_FFFF
    cycles: int = 0
    before: str = None


def _number(text, line):
    try:
        return procedures.parse_value(text)
    except RegisterError as error:
        raise ScriptError(f"line {line}: {error}") from None


def _name(text, line):
    try:
        registers.resolve(text)
    except RegisterError as error:
        raise ScriptError(f"line {line}: {error}") from None
    return text


def parse(text, source="script"):
    """Actions of a script, or ScriptError on the first line that cannot be read."""
    actions = []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        where = f"{source}:{number}"
        kind = words[0]
        if kind == "write" and len(words) >= 3:
            before = " ".join(words[3:]) or None
            if before and not BEFORE.fullmatch(before):
                raise ScriptError(f"{where}: a write ends with 'before strobe K' or 'before frame p n', not "
                                  f"'{before}'")
            actions.append(Action(number, line, kind, _name(words[1], where), _number(words[2], where),
                                  before=before))
        elif kind == "read" and len(words) in (3, 4):
            mask = _number(words[3], where) if len(words) == 4 else 0xFFFF_FFFF
            actions.append(Action(number, line, kind, _name(words[1], where), _number(words[2], where), mask))
        elif kind == "poll" and len(words) in (5, 6) and words[-2] == "within":
            mask = _number(words[3], where) if len(words) == 6 else 0xFFFF_FFFF
            actions.append(Action(number, line, kind, _name(words[1], where), _number(words[2], where), mask,
                                  _number(words[-1], where)))
        elif kind == "wait" and len(words) == 2:
            actions.append(Action(number, line, kind, cycles=_number(words[1], where)))
        else:
            raise ScriptError(f"{where}: cannot parse '{line}'")
    return actions


def run(device, actions, source="script"):
    """Run the actions in order, untimed. A read that differs or a poll that runs out stops the script."""
    for action in actions:
        where = f"{source}:{action.line}"
        try:
            if action.kind == "write":
                procedures.write(device, action.name, action.value)
            elif action.kind == "read":
                _, _, value = procedures.read(device, action.name)
                if value & action.mask != action.value & action.mask:
                    raise DeviceError(f"{action.name} reads 0x{value:X}, expected 0x{action.value:X} under mask "
                                      f"0x{action.mask:X}")
            elif action.kind == "poll":
                procedures.poll(device, action.name, action.value, action.mask, action.cycles)
            else:
                device.transport.wait(action.cycles)
        except (DeviceError, RegisterError) as error:
            raise type(error)(f"{where}: {error}") from None
        procedures.report(f"{where}: {action.text}: done")
