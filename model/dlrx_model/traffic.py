# DU section synthesis

import re

from .arith import BFP, BLOCK_SCALING
from .frame import MAX_SECTION_BYTES
from .grid import NUM_BANKS, POSITIONS
from .section import HEADER_BYTES, Section, payload_length

FULL_MASK = 0xFFF
FOUR_BLOCK_MASK = 0xF0F


def grid_position(value, blocks):
    """A block number or count of a recipe: a number, or B, B-n or B+n for the size of the grid."""
    if isinstance(value, int):
        return value
    match = re.fullmatch(r"B(?:([+-])(\d+))?", str(value).replace(" ", ""))
    if not match:
        raise ValueError(f"block position {value!r} is not a number, B, B-n or B+n")
    offset = int(match.group(2) or 0)
    return blocks - offset if match.group(1) == "-" else blocks + offset


def record_bytes(width, mask):
    return payload_length(1, width, mask)


def random_param(rng, method, width, saturate):
    high = rng.randrange(16) << 4
    if method == BFP:
        top = 15 if rng.random() < saturate else max(0, 16 - width)
        return high | rng.randint(0, top)
    if method == BLOCK_SCALING:
        return rng.randrange(256)
    shift = rng.randint(0, 15) if rng.random() < saturate else rng.randint(0, 3)
    return high | shift


def random_code(rng, width):
    roll = rng.random()
    if roll < 0.03:
        return 1 << (width - 1)
    if roll < 0.06:
        return (1 << (width - 1)) - 1
    if roll < 0.08:
        return (1 << width) - 1
    return rng.randrange(1 << width)


def fill_section(rng, section, saturate=0.1):
    """Give a section random parameters and codes for its shape."""
    section.params = [random_param(rng, section.method, section.width, saturate)
                      for _ in range(section.count)]
    section.codes = [(random_code(rng, section.width), random_code(rng, section.width))
                     for _ in range(section.count * section.carried())]
    return section


class Mix:
    """Random section shapes drawn from a case's traffic recipe."""

    def __init__(self, spec, blocks):
        self.blocks = blocks
        self.methods = spec.get("methods", [BFP])
        self.widths = spec.get("widths", [9])
        self.priorities = spec.get("priorities", [0, 1, 2, 3])
        self.layers = spec.get("layers", [0, 1, 2, 3])
        self.masks = spec.get("masks", "random")
        self.count = [grid_position(value, blocks) for value in spec.get("count", [1, blocks])]
        self.start = [grid_position(value, blocks) for value in spec.get("start", [0, blocks - 1])]
        self.end = grid_position(spec.get("end", blocks), blocks)
        self.shape = spec.get("shape", "free")
        self.hot_bank = spec.get("hot_bank")
        self.saturate = spec.get("saturate", 0.1)
        self.combos = spec.get("combos")

    def _mask(self, rng):
        if isinstance(self.masks, list):
            return rng.choice(self.masks)
        if self.masks == "full":
            return FULL_MASK
        if self.masks == "sparse":
            bits = rng.sample(range(POSITIONS), rng.randint(1, 3))
            return sum(1 << bit for bit in bits)
        if self.masks == "mixed":
            return rng.choice([FULL_MASK, FULL_MASK, rng.randrange(1, 1 << POSITIONS)])
        return rng.randrange(1, 1 << POSITIONS)

    def _method_width(self, rng):
        if self.combos:
            return tuple(rng.choice(self.combos))
        return rng.choice(self.methods), rng.choice(self.widths)

    def section(self, rng, room):
        """Return a section of at most room bytes with header, or None."""
        method, width = self._method_width(rng)
        layer = rng.choice(self.layers)
        priority = rng.choice(self.priorities)
        blocks = self.blocks

        shape = rng.choice(self.shape) if isinstance(self.shape, list) else self.shape
        if shape == "four_block":
            mask, count = FOUR_BLOCK_MASK, 4
            start = rng.randrange(blocks - count + 1)
        elif shape == "hot_pair":
            count = 2
            position = rng.randrange(POSITIONS - 1)
            mask = 3 << position
            hot = self.hot_bank if self.hot_bank is not None else rng.randrange(NUM_BANKS)
            first = (hot - position - 1 - 4 * layer) % NUM_BANKS
            start = rng.choice(range(first, blocks - count + 1, NUM_BANKS))
        elif shape == "hot_single":
            count = 1
            position = rng.randrange(POSITIONS)
            mask = 1 << position
            hot = self.hot_bank if self.hot_bank is not None else rng.randrange(NUM_BANKS)
            start = rng.choice(range((hot - position - 4 * layer) % NUM_BANKS, blocks, NUM_BANKS))
        elif shape == "single":
            count = 1
            mask = 1 << rng.randrange(POSITIONS)
            start = rng.randrange(self.start[0], min(self.start[1], self.end - 1) + 1)
        else:
            mask = self._mask(rng)
            record = record_bytes(width, mask)
            fit = (min(room, MAX_SECTION_BYTES) - HEADER_BYTES) // record
            low = self.count[0]
            high = min(self.count[1], fit, self.end - self.start[0])
            if high < low:
                return None
            count = rng.randint(low, high)
            if rng.random() < 0.2:
                count = high
            start_low = min(self.start[0], self.end - count)
            start_high = min(self.start[1], self.end - count)
            start = rng.randint(start_low, start_high)

        section = Section(section_id=0, symbol=0, layer=layer, priority=priority, method=method,
                          width=width, start=start, count=count, mask=mask)
        if HEADER_BYTES + section.payload_bytes() > room:
            return None
        return fill_section(rng, section, self.saturate)

    def frame_sections(self, rng, budget, most=64, tries=6, taken=None):
        """Draw sections until the frame's section bytes reach the budget.

        With taken, a set of (layer, n, priority), a section that repeats an RE
        at the same priority is drawn again and the REs of every kept section are added.
        """
        sections = []
        used = 0
        misses = 0
        while len(sections) < most and misses < tries:
            room = min(budget, MAX_SECTION_BYTES) - used
            if room < HEADER_BYTES + 2:
                break
            section = self.section(rng, room)
            if section is None:
                misses += 1
                continue
            if taken is not None:
                res = {(section.layer, n, section.priority) for n, _, _, _ in section.res()}
                if res & taken:
                    misses += 1
                    continue
                taken |= res
            sections.append(section)
            used += HEADER_BYTES + section.payload_bytes()
        return sections
