# Host program test fixtures

import os
import subprocess
import sys
import time
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
PYTHON = sys.executable
CASE = "host_session"
BLOCKS = 136
SDRAM_INIT = 2000

sys.path.insert(0, str(ROOT / "tests" / "tb"))


def build_folder():
    folder = Path(os.environ.get("DLRX_BUILD", ROOT / "build")).resolve() / "bench_host"
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def host_program():
    return [PYTHON, "-m", "dlrx_bench"]


def host_environment():
    return dict(os.environ, PYTHONPATH=str(ROOT / "bench"), TMPDIR=os.environ.get("TMPDIR", "/tmp"))


@pytest.fixture(scope="session")
def testbench():
    """(binary, case folder): the top-level testbench at 136 blocks and the session's case."""
    import run_cases

    folder = build_folder()
    started = time.monotonic()
    generated = subprocess.run([PYTHON, str(ROOT / "model" / "gen_cases.py"), "--out", str(folder / "cases"),
                                "--blocks", str(BLOCKS), CASE], env=dict(os.environ, PYTHONPATH=str(ROOT / "model")),
                               capture_output=True, text=True)
    print(generated.stdout.strip().splitlines()[-1] if generated.stdout.strip() else generated.stderr)
    assert generated.returncode == 0, f"case {CASE} was not generated:\n{generated.stdout}{generated.stderr}"
    models = run_cases.shared_models()
    binary = run_cases.build_verilator(models, BLOCKS, jobs=min(4, os.cpu_count() or 1), sdram_init=SDRAM_INIT)
    assert binary is not None, f"the testbench did not build, see {models}"
    print(f"testbench ready in {time.monotonic() - started:.0f} s")
    return binary, folder / "cases" / CASE


class Session:
    """One testbench run serving host programs over its pipes."""

    def __init__(self, testbench, folder, plusargs=()):
        binary, case = testbench
        self.folder = folder
        folder.mkdir(parents=True, exist_ok=True)
        self.pipe_in = folder / "to_testbench"
        self.pipe_out = folder / "from_testbench"
        self.bytes_log = folder / "bytes.log"
        self.sim_log = folder / "sim.log"
        for path in (self.pipe_in, self.pipe_out, self.bytes_log):
            path.unlink(missing_ok=True)
        os.mkfifo(self.pipe_in)
        os.mkfifo(self.pipe_out)
        command = [str(binary), f"+case={case}", f"+host_pipe_in={self.pipe_in}",
                   f"+host_pipe_out={self.pipe_out}"] + [f"+{item}" for item in plusargs]
        with open(self.sim_log, "w") as log:
            self.process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
        self.started = time.monotonic()
        print(f"session {folder.name}: testbench started, pid {self.process.pid}")

    def host(self, *args, code=0):
        """Run the host program once and check its exit code."""
        command = host_program() + ["--sim", str(self.pipe_in), str(self.pipe_out), "--log", str(self.bytes_log)]
        command += [str(arg) for arg in args]
        try:
            result = subprocess.run(command, env=host_environment(), capture_output=True, text=True, timeout=300)
        except subprocess.TimeoutExpired:
            self.stop()
            raise AssertionError(f"host program {' '.join(map(str, args))} ran past 300 s")
        print(f"session {self.folder.name}: {' '.join(map(str, args))} -> {result.returncode}"
              + (f": {result.stderr.strip()}" if result.stderr.strip() else ""))
        if code is not None:
            assert result.returncode == code, f"{' '.join(map(str, args))}: exit {result.returncode}, " \
                                              f"expected {code}\n{result.stdout}{result.stderr}"
        return result

    def finish(self):
        """End the session and return the testbench's log once it has passed."""
        self.host("finish")
        try:
            self.process.wait(timeout=120)
        except subprocess.TimeoutExpired:
            self.stop()
            raise AssertionError("the testbench did not stop after finish")
        text = self.sim_log.read_text(errors="replace")
        verdict = [line for line in text.splitlines() if line.startswith(("tb: PASS", "tb: FAIL", "tb: ERROR"))]
        print(f"session {self.folder.name}: {verdict[-1] if verdict else 'no verdict'} in "
              f"{time.monotonic() - self.started:.1f} s")
        assert self.process.returncode == 0 and verdict and verdict[-1] == "tb: PASS", \
            f"testbench verdict {verdict} (exit {self.process.returncode}), see {self.sim_log}"
        return text

    def stop(self):
        if self.process.poll() is None:
            self.process.kill()
            self.process.wait()


def session_folder(name):
    return build_folder() / "sessions" / name
