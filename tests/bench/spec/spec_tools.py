# Runners and generated cases of the bench tool tests

import hashlib
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]
BLOCKS = 136


def build_folder():
    return Path(os.environ.get("DLRX_BUILD", ROOT / "build")).resolve() / "bench_spec"


def tool_environment():
    environment = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    paths = [str(ROOT / "bench"), str(ROOT / "model")]
    if environment.get("PYTHONPATH"):
        paths.append(environment["PYTHONPATH"])
    environment["PYTHONPATH"] = os.pathsep.join(paths)
    return environment


def python_command(arguments):
    command = [sys.executable] + [str(item) for item in arguments]
    print("running", " ".join(command), flush=True)
    return command


def check_crash(command, result):
    """Fail on a crash, since Python's own exit code 1 would pass for a reported difference."""
    print(f"exit {result.returncode}", flush=True)
    for sign in ("Traceback (most recent call last)", "No module named", "can't open file"):
        if sign in result.stderr:
            pytest.fail(f"{' '.join(command)} crashed (exit {result.returncode}):\n{result.stderr[-3000:]}")


def run_tool(arguments, timeout=120):
    """Run a command with the bench package and the model on the path; a time-out fails the test."""
    command = python_command(arguments)
    try:
        result = subprocess.run(command, env=tool_environment(), cwd=ROOT, capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        pytest.fail(f"{' '.join(command)} did not end within {timeout} s")
    check_crash(command, result)
    return result


def error_lines(result):
    return [line for line in result.stderr.splitlines() if line.strip()]


def inputs_digest(paths):
    digest = hashlib.sha256()
    for path in sorted(paths):
        digest.update(str(path.relative_to(ROOT)).encode())
        digest.update(path.read_bytes())
    return digest.hexdigest()


def generated_case(name):
    """Write a case with the model's case generator, or reuse the folder when no input changed."""
    folder = build_folder() / "cases"
    inputs = [ROOT / "model" / "gen_cases.py", ROOT / "tests" / "cases" / f"{name}.json"]
    inputs += list((ROOT / "model" / "dlrx_model").glob("*.py"))
    digest = inputs_digest(inputs)
    stamp = folder / f"{name}.inputs"
    if stamp.exists() and stamp.read_text() == digest and (folder / name / "expected_output.txt").exists():
        print(f"case {name}: reusing {folder / name}", flush=True)
        return folder / name

    folder.mkdir(parents=True, exist_ok=True)
    result = run_tool([ROOT / "model" / "gen_cases.py", "--out", folder, "--blocks", BLOCKS, name])
    assert result.returncode == 0, f"gen_cases.py failed on {name}:\n{result.stdout}{result.stderr}"
    stamp.write_text(digest)
    return folder / name
