# Case recipes and their grid size

import json
import re

from .grid import GRID_SIZES
from .timing import CaseError

PINNED_NAME = re.compile(r"_b(\d+)$")


def read_recipe(folder, name):
    """The recipe of a case, with the recipe that it names as its base filled in under its own keys."""
    recipe = json.loads((folder / f"{name}.json").read_text())
    if "base" not in recipe:
        return recipe
    base = json.loads((folder / f"{recipe['base']}.json").read_text())
    if "base" in base:
        raise CaseError(f"{name}: base recipe {recipe['base']} has a base of its own")
    merged = {key: value for key, value in base.items() if key not in ("blocks", "title", "notes")}
    merged.update({key: value for key, value in recipe.items() if key != "base"})
    return merged


def pinned_size(name):
    match = PINNED_NAME.search(name)
    return int(match.group(1)) if match else None


def grid_size(name, recipe, blocks):
    """Blocks per layer of a case: the size that its recipe pins, else the build's."""
    named = pinned_size(name)
    pinned = recipe.get("blocks")
    if pinned is None:
        if named is not None:
            raise CaseError(f"{name}: the name says {named} blocks but the recipe pins no size")
        size = blocks
    elif named != pinned:
        raise CaseError(f"{name}: the recipe pins {pinned} blocks, so its name must end in _b{pinned}")
    else:
        size = pinned
    if size not in GRID_SIZES:
        raise CaseError(f"{name}: {size} blocks per layer is not a grid size of the design {GRID_SIZES}")
    return size


def size_problem(name, generated, blocks):
    """Why a generated case may not run in a build of the given size, or None."""
    named = pinned_size(name)
    if generated is None:
        return "meta.json gives no grid size"
    if named is None and generated != blocks:
        return f"generated at {generated} blocks, the build is {blocks}"
    if named is not None and generated != named:
        return f"generated at {generated} blocks, the name pins {named}"
    return None
