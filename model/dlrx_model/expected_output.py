# Expected LVDS output for the bench

from .grid import res_per_layer
from .lvds import header_word, data_words

FORMAT_LINE = "dlrx-expected 1"


def symbol_lines(slot, blocks):
    """Header and data words of one symbol, with runs of zero words folded."""
    missed = slot.missed if slot.missed is not None else 0
    words = [header_word(slot.symbol, slot.sequence, blocks, missed)] + data_words(slot.grid)
    lines = []
    zeros = 0
    for word in words:
        if word == 0:
            zeros += 1
            continue
        if zeros:
            lines.append(f"Z {zeros}")
            zeros = 0
        lines.append(f"W {word:024X}")
    if zeros:
        lines.append(f"Z {zeros}")
    return lines


def expected_lines(result, title=""):
    """Lines of the expected output file of a model result, one block per honoured strobe."""
    lines = [FORMAT_LINE]
    if title:
        lines.append(f"# {title}")
    lines += [f"blocks {result.blocks}", f"res_per_layer {res_per_layer(result.blocks)}"]
    for slot in result.slots:
        if slot.kind == "dontcare":
            lines.append(f"slot {slot.index} open")
        elif slot.kind == "discard":
            lines.append(f"slot {slot.index} discard")
        elif slot.kind == "miss":
            lines.append(f"slot {slot.index} miss")
        else:
            misses = "-" if slot.missed is None else str(slot.missed)
            lines.append(f"slot {slot.index} symbol {slot.symbol} sequence {slot.sequence} misses {misses}")
            lines += symbol_lines(slot, result.blocks)
    return lines


def write_expected(result, path, title=""):
    """Write the expected output of a model result in the format of the interface document."""
    with open(path, "w") as out:
        out.write("\n".join(expected_lines(result, title)) + "\n")
