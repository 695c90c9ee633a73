"""Fault operators shared by the drawing and planting scripts."""

import re

# each operator: (name, pattern, replacement function); applies to the first match only
def _swap(mapping):
    def replace(match):
        return mapping[match.group(0)]
    return replace


OPERATORS = {
    "eq-ne": (re.compile(r"(?<![=!<>])(==|!=)(?!=)"), _swap({"==": "!=", "!=": "=="})),
    "and-or": (re.compile(r"&&|\|\|"), _swap({"&&": "||", "||": "&&"})),
    "plus-minus": (re.compile(r"(?<=[\w)\]] )[+-](?= [\w(])"), _swap({"+": "-", "-": "+"})),
    "less-greater": (re.compile(r"(?<=[\w)\]] )(>=|<|>)(?= [\w(])"),
                     _swap({">=": "<", "<": ">=", ">": "<="})),
    "not-drop": (re.compile(r"!(?=[A-Za-z_(])"), lambda match: ""),
    "const-inc": (re.compile(r"(?<![\w'.\[:])(\d+)(?![\w'.\]:])"), lambda match: str(int(match.group(1)) + 1)),
    "slice-shift": (re.compile(r"\[(\d+):(\d+)\]"),
                    lambda match: f"[{int(match.group(1)) + 1}:{int(match.group(2)) + 1}]"),
    # the statement of the line, up to its semicolon, becomes an empty statement
    "statement-drop": (re.compile(r"[^\s;].*;"), lambda match: ";"),
    # the sized constant of the first arm of a conditional operator, plus one
    "then-const-inc": (re.compile(r"(?<=\? )(\d+)'d(\d+)"),
                       lambda match: f"{match.group(1)}'d{int(match.group(2)) + 1}"),
    "iotype-swap": (re.compile(r"IO_TYPE=(LVCMOS33|LVCMOS25|LVDS)"),
                    _swap({"IO_TYPE=LVCMOS33": "IO_TYPE=LVCMOS25",
                           "IO_TYPE=LVCMOS25": "IO_TYPE=LVCMOS33",
                           "IO_TYPE=LVDS": "IO_TYPE=LVCMOS25"})),
}

RTL_OPERATORS = ["eq-ne", "and-or", "plus-minus", "less-greater", "not-drop", "const-inc", "slice-shift"]
# operators of rows written by hand, never drawn
TARGETED_OPERATORS = ["statement-drop", "then-const-inc"]
CONSTRAINT_OPERATORS = ["iotype-swap"]


def strip_comment(line):
    return line.split("//", 1)[0]


def applies(operator, line):
    pattern, _ = OPERATORS[operator]
    return pattern.search(strip_comment(line)) is not None


def mutate(operator, line):
    pattern, replace = OPERATORS[operator]
    code = strip_comment(line)
    match = pattern.search(code)
    if match is None:
        raise ValueError(f"operator {operator} does not apply to: {line.strip()}")
    return line[:match.start()] + replace(match) + line[match.end():]
