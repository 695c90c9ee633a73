# Model register addresses against the specification

import importlib.util
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

from dlrx_model import host, lanes, receiver, register_map, trace
from dlrx_model.scenario import register_address

ROOT = Path(__file__).resolve().parents[2]
SPEC = ROOT / "doc" / "specification.rst"

# the specification's malformed codes
MALFORMED_CODES = range(1, 12)

# Print the model's address of every name given, as JSON, from the model on the path.
MODEL_ADDRESSES = """
import json, sys
from dlrx_model import register_map
from dlrx_model.scenario import register_address
names = json.loads(sys.argv[1])
print(json.dumps({"map": str(register_map.MAP_FILE), "addresses": {name: register_address(name) for name in names}}))
"""


def specification_tables():
    """The register and counter tables as the bench map's own test reads them from the specification."""
    sys.path.insert(0, str(ROOT / "bench"))
    spec = importlib.util.spec_from_file_location("specification_tables", ROOT / "tests" / "bench" / "host" /
                                                  "test_registers.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.spec_map(SPEC.read_text())


def expected_addresses():
    """Address of every register word and counter by name, from the specification alone."""
    registers, counters = specification_tables()
    found = {}
    for name, row in registers.items():
        if name.endswith("counters"):
            continue
        combos = [()]
        for size in row["sizes"]:
            combos = [combo + (index,) for combo in combos for index in range(size)]
        for combo in combos:
            label = name + "".join(f"[{index}]" for index in combo)
            found[label] = row["address"] + sum(index * stride for index, stride in zip(combo, row["strides"]))

    port = re.fullmatch(r"0x([0-9A-Fa-f]+) \+ (\d+)p \+ 4j", registers["Port counters"]["address"])
    global_ = re.fullmatch(r"0x([0-9A-Fa-f]+) \+ 4j", registers["Global counters"]["address"])
    assert port and global_, "cannot read the counter addresses of the specification"
    for (kind, name), (index, coded) in counters.items():
        if kind == "global":
            found[name] = int(global_.group(1), 16) + 4 * index
            continue
        offsets = {f"{name}_{code}": index + code for code in MALFORMED_CODES} if coded else {name: index}
        for label, offset in offsets.items():
            for number in range(4):
                found[f"{label}[{number}]"] = int(port.group(1), 16) + int(port.group(2)) * number + 4 * offset
    return found


def differences(expected, model):
    return [f"{name}: 0x{model.get(name, -1):03X} in the model, 0x{address:03X} in the specification"
            for name, address in sorted(expected.items()) if model.get(name) != address]


def model_addresses(tree, names):
    """Addresses that the model of a tree gives for the names, and the map file that it loaded."""
    done = subprocess.run([sys.executable, "-c", MODEL_ADDRESSES, json.dumps(names)], capture_output=True, text=True,
                          env={"PYTHONPATH": str(tree / "model"), "PATH": "/usr/bin:/bin"}, cwd=tree)
    assert done.returncode == 0, done.stderr
    answer = json.loads(done.stdout)
    return answer["map"], answer["addresses"]


def test_model_loads_the_bench_map():
    assert register_map.MAP_FILE == ROOT / "bench" / "dlrx_bench" / "registers.py"
    assert Path(register_map.bench_map.__file__) == register_map.MAP_FILE


def test_model_addresses_follow_the_specification():
    expected = expected_addresses()
    print(f"specification: {len(expected)} register words and counters")
    assert len(expected) == 17 + 16 + 14 + 28 + 4 * 23 + 10
    found = differences(expected, {name: register_address(name) for name in expected})
    for line in found:
        print("difference: " + line)
    assert not found


def test_model_modules_take_the_map():
    expected = expected_addresses()
    named = {"ID": receiver.ID, "CONTROL": receiver.CONTROL, "T_GUARD": receiver.T_GUARD,
             "UNIT_ADDRESS_LOW": receiver.UNIT_ADDRESS_LOW, "PHY_CONTROL": receiver.PHY_CONTROL,
             "GAIN[0][0]": receiver.GAIN_BASE, "PHASE[0]": receiver.PHASE_BASE, "TRIM[0]": lanes.TRIM_BASE,
             "OUTPUT_MODE": lanes.OUTPUT_MODE, "LANE_STATUS": host.LANE_STATUS, "TRACE_CONTROL": trace.TRACE_CONTROL,
             "TRIM[13]": lanes.trim_address(13), "GAIN[3][2]": receiver.gain_address(3, 2),
             "MALFORMED_11[3]": receiver.port_counter_address(3, "MALFORMED_11"),
             "STROBES_NOT_NORMAL": receiver.global_counter_address("STROBES_NOT_NORMAL")}
    assert not differences({name: expected[name] for name in named}, named)
    assert receiver.counter_name(expected["SECTIONS_LATE[2]"]) == "SECTIONS_LATE[2]"


def test_numbers_pass_and_bad_names_fail():
    assert register_address("0x2C0") == 0x2C0
    assert register_address(0x44) == 0x44
    for name in ("TRIM[14]", "GAIN[4][0]", "NO_SUCH_REGISTER", "GAIN[0][1].gi"):
        try:
            register_address(name)
        except ValueError:
            continue
        raise AssertionError(f"{name} was given an address")


def copy_tree(destination):
    """The model, the case recipes and the register map in a folder of their own."""
    shutil.copytree(ROOT / "model", destination / "model", ignore=shutil.ignore_patterns("__pycache__"))
    shutil.copytree(ROOT / "tests" / "cases", destination / "tests" / "cases")
    (destination / "bench" / "dlrx_bench").mkdir(parents=True)
    shutil.copy2(ROOT / "bench" / "dlrx_bench" / "registers.py", destination / "bench" / "dlrx_bench")
    return destination / "bench" / "dlrx_bench" / "registers.py"


def trim_writes(tree, out):
    """WRITE lines of TRIM values in the events of lane_trims_each_mode as the tree's model writes them."""
    done = subprocess.run([sys.executable, str(tree / "model" / "gen_cases.py"), "--out", str(out), "--blocks", "136",
                           "lane_trims_each_mode"], capture_output=True, text=True, cwd=tree,
                          env={"PYTHONPATH": str(tree / "model"), "PATH": "/usr/bin:/bin"})
    assert done.returncode == 0, done.stdout + done.stderr
    events = (out / "lane_trims_each_mode" / "events.txt").read_text().splitlines()
    return [line.split()[2] for line in events if line.startswith("WRITE ") and 0x0C0 <= int(line.split()[2], 16)
            < 0x100]


def test_unchanged_copy_of_the_map_passes(tmp_path):
    copy_tree(tmp_path)
    expected = expected_addresses()
    loaded, addresses = model_addresses(tmp_path, sorted(expected))
    assert loaded == str(tmp_path / "bench" / "dlrx_bench" / "registers.py")
    assert not differences(expected, addresses)


def test_changed_copy_of_the_map_is_caught(tmp_path):
    copied = copy_tree(tmp_path)
    text = copied.read_text()
    assert 'Register("TRIM", 0x0C0,' in text
    copied.write_text(text.replace('Register("TRIM", 0x0C0,', 'Register("TRIM", 0x0C4,', 1))

    # the model of the copy takes the changed address, which the specification does not give
    expected = expected_addresses()
    loaded, addresses = model_addresses(tmp_path, sorted(expected))
    assert loaded == str(copied)
    found = differences(expected, addresses)
    print("\n".join(found))
    assert found and all(line.startswith("TRIM[") for line in found)
    assert "TRIM[0]: 0x0C4 in the model, 0x0C0 in the specification" in found

    # and a case's trim writes land one register further on
    moved = trim_writes(tmp_path, tmp_path / "changed")
    copy_tree(tmp_path / "clean")
    kept = trim_writes(tmp_path / "clean", tmp_path / "clean_cases")
    print(f"trim writes: {kept} from the map, {moved} from the changed copy")
    assert kept and len(moved) == len(kept)
    assert [int(address, 16) for address in moved] == [int(address, 16) + 4 for address in kept]
