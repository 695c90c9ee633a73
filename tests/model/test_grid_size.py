# Grid size of the cases and the figures that follow from it

from pathlib import Path

import pytest

from dlrx_model import lvds
from dlrx_model.grid import GRID_SIZES, res_per_layer
from dlrx_model.receiver import MALFORMED, ACCEPTED
from dlrx_model.recipe import grid_size, pinned_size, read_recipe, size_problem
from dlrx_model.scenario import Scenario
from dlrx_model.timing import LATENCY_SCLK, MIN_INTERVAL_CORE, MIN_INTERVAL_SCLK, CaseError
from dlrx_model.traffic import grid_position

RECIPES = Path(__file__).resolve().parent.parent / "cases"


# Figures of the specification, section Grid size and section Symbol header
@pytest.mark.parametrize("blocks, res, words, end", [(128, 1536, 2049, 4858), (136, 1632, 2177, 5114)])
def test_figures_of_each_size(blocks, res, words, end):
    assert res_per_layer(blocks) == res
    assert res <= MIN_INTERVAL_CORE
    assert lvds.words_per_symbol(blocks) == words
    assert lvds.header_word(0, 0, blocks) >> 32 & 0xFFFF == res
    assert LATENCY_SCLK == 760
    assert LATENCY_SCLK + 2 * words == end
    assert end <= MIN_INTERVAL_SCLK


def test_pinned_names():
    assert pinned_size("smoke_b128") == 128
    assert pinned_size("re85_re1536_b136") == 136
    assert pinned_size("smoke") is None
    assert pinned_size("b128_smoke") is None


def test_size_follows_the_build_unless_pinned():
    assert grid_size("smoke", {}, 136) == 136
    assert grid_size("smoke", {}, 128) == 128
    assert grid_size("smoke_b128", {"blocks": 128}, 136) == 128


@pytest.mark.parametrize("name, recipe, message", [
    ("smoke", {"blocks": 128}, "must end in _b128"),
    ("smoke_b136", {"blocks": 128}, "must end in _b128"),
    ("smoke_b128", {}, "pins no size"),
    ("smoke_b132", {"blocks": 132}, "not a grid size"),
])
def test_refused_recipes(name, recipe, message):
    with pytest.raises(CaseError, match=message):
        grid_size(name, recipe, 136)


def test_generated_size_against_the_build():
    assert size_problem("smoke", 136, 136) is None
    assert size_problem("smoke_b128", 128, 136) is None
    assert "the build is 136" in size_problem("smoke", 128, 136)
    assert "the name pins 128" in size_problem("smoke_b128", 136, 136)
    assert "no grid size" in size_problem("smoke", None, 136)


def test_every_recipe_states_its_size():
    pinned = {}
    for path in sorted(RECIPES.glob("*.json")):
        recipe = read_recipe(RECIPES, path.stem)
        for blocks in GRID_SIZES:
            size = grid_size(path.stem, recipe, blocks)
            if "blocks" in recipe:
                pinned[path.stem] = size
            else:
                assert size == blocks

    # CI keeps the smoke case and an edge of the cutoff and the grid at 128
    assert pinned.get("smoke_b128") == 128
    assert pinned.get("cutoff_edges_b128") == 128
    assert pinned.get("re85_re1536_b136") == 136


def test_pinned_copy_takes_its_base():
    copy = read_recipe(RECIPES, "smoke_b128")
    base = read_recipe(RECIPES, "smoke")
    assert copy["blocks"] == 128 and "blocks" not in base
    assert copy["traffic"] == base["traffic"] and copy["events"] == base["events"]
    assert copy["title"] != base["title"]


@pytest.mark.parametrize("value, expected", [(7, 7), ("B", 136), ("B-1", 135), ("B - 3", 133), ("B+1", 137)])
def test_grid_positions(value, expected):
    assert grid_position(value, 136) == expected


def test_bad_grid_position():
    with pytest.raises(ValueError, match="not a number"):
        grid_position("N-1", 136)


# A section that ends on the last block is accepted, and one a block further is malformed
@pytest.mark.parametrize("blocks", GRID_SIZES)
def test_sections_at_the_end_of_the_grid(blocks):
    section = {"target": {"slot": 2}, "layer": 1, "priority": 2, "method": 1, "width": 9, "mask": "0xFFF"}
    case = {"seed": 5, "blocks": blocks, "strobes": {"first_sclk": 4800, "count": 3, "width": 4},
            "traffic": [{"kind": "frame", "port": 0, "time": {"take": 0, "us": 6}, "malformed": 7,
                         "bad": {"start": "B-1", "count": 2},
                         "sections": [dict(section, start="B-2", count=2, expect="accepted")]}]}
    scenario = Scenario("edge", case)
    result = scenario.build()
    assert [record.outcome for record in result.sections] == [ACCEPTED, MALFORMED]
    sections = scenario.plans[0].frames[0][2].sections
    assert [(s.start, s.count) for s in sections] == [(blocks - 2, 2), (blocks - 1, 2)]
    slot = result.slots[2]
    assert len(slot.grid[1]) == res_per_layer(blocks)
    assert all(slot.grid[1][n] != (0, 0) for n in range(12 * (blocks - 2), 12 * blocks))


def test_a_case_needs_a_size():
    with pytest.raises(CaseError, match="no grid size"):
        Scenario("sizeless", {"seed": 1, "strobes": {"first_sclk": 4800, "count": 1}})
