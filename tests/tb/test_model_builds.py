# Shared testbench model builds

import os
import subprocess
import sys
import time
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import run_cases  # noqa: E402

# Stand-in for Verilator: logs each build and writes an empty binary after
# FAKE_SLEEP seconds, or fails while the file FAKE_BROKEN exists.
FAKE_VERILATOR = """#!/bin/sh
if [ "$1" = "--version" ]; then echo "Verilator stand-in $FAKE_VERSION"; exit 0; fi
folder=""
previous=""
for word in "$@"; do
  [ "$previous" = "--Mdir" ] && folder=$word
  previous=$word
done
echo "$folder" >> "$FAKE_CALLS"
sleep "${FAKE_SLEEP:-0}"
if [ -n "$FAKE_BROKEN" ] && [ -e "$FAKE_BROKEN" ]; then echo "stand-in build failed"; exit 1; fi
printf '#!/bin/sh\\n' > "$folder/tb"
chmod +x "$folder/tb"
"""

BUILD_ONE = """
import sys
from pathlib import Path
sys.path.insert(0, sys.argv[1])
import run_cases
binary = run_cases.build_verilator(Path(sys.argv[2]), 136, sources=[sys.argv[3]], jobs=int(sys.argv[4]))
sys.exit(0 if binary else 1)
"""


@pytest.fixture
def stand_in(tmp_path, monkeypatch):
    tools = tmp_path / "tools"
    tools.mkdir()
    (tools / "verilator").write_text(FAKE_VERILATOR)
    (tools / "verilator").chmod(0o755)
    monkeypatch.setenv("PATH", f"{tools}{os.pathsep}{os.environ['PATH']}")
    monkeypatch.setenv("FAKE_CALLS", str(tmp_path / "calls.txt"))
    monkeypatch.setenv("FAKE_BROKEN", str(tmp_path / "broken"))
    monkeypatch.setenv("FAKE_VERSION", "1")
    monkeypatch.delenv("FAKE_SLEEP", raising=False)
    source = tmp_path / "design.sv"
    source.write_text("module design; endmodule\n")
    return tmp_path, source


def calls(folder):
    path = folder / "calls.txt"
    count = len(path.read_text().splitlines()) if path.exists() else 0
    print(f"builds so far: {count}")
    return count


def build(folder, source, jobs=2):
    return run_cases.build_verilator(folder / "models", 136, sources=[str(source)], jobs=jobs)


def test_same_content_is_reused(stand_in):
    folder, source = stand_in
    first = build(folder, source)
    assert first is not None and first.is_file() and calls(folder) == 1
    assert build(folder, source) == first and calls(folder) == 1

    # a new date with the same content and another job count
    later = time.time() + 100
    os.utime(source, (later, later))
    assert build(folder, source, jobs=7) == first and calls(folder) == 1


def test_changed_content_is_built_again(stand_in):
    folder, source = stand_in
    build(folder, source)
    date = source.stat().st_mtime
    source.write_text("module design; wire changed; endmodule\n")
    os.utime(source, (date - 100, date - 100))
    assert build(folder, source) is not None and calls(folder) == 2


def test_other_verilator_is_built_again(stand_in, monkeypatch):
    folder, source = stand_in
    build(folder, source)
    monkeypatch.setenv("FAKE_VERSION", "2")
    assert build(folder, source) is not None and calls(folder) == 2


def test_failed_build_is_never_reused(stand_in):
    folder, source = stand_in
    build(folder, source)
    source.write_text("module design; wire broken; endmodule\n")
    (folder / "broken").touch()
    assert build(folder, source) is None and calls(folder) == 2
    assert build(folder, source) is None and calls(folder) == 3
    (folder / "broken").unlink()
    assert build(folder, source) is not None and calls(folder) == 4


def test_second_process_waits_for_the_build(stand_in, monkeypatch):
    folder, source = stand_in
    monkeypatch.setenv("FAKE_SLEEP", "3")
    command = [sys.executable, "-c", BUILD_ONE, str(HERE), str(folder / "models"), str(source)]
    first = subprocess.Popen(command + ["2"], stdout=subprocess.PIPE, text=True)
    time.sleep(1)
    second = subprocess.Popen(command + ["4"], stdout=subprocess.PIPE, text=True)
    outputs = [process.communicate(timeout=60)[0] for process in (first, second)]
    print("".join(outputs))
    assert first.returncode == 0 and second.returncode == 0
    assert calls(folder) == 1
    assert "being built by another process, waiting" in outputs[1]
    assert "is up to date" in outputs[1]
