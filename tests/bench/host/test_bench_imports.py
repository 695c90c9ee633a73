# Bench package without the reference model

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]

# Import every module of the bench package but its entry point, with a
# dlrx_model on the path that fails any import of it.
IMPORT_ALL = """
import importlib, pkgutil, sys
import dlrx_bench
names = [info.name for info in pkgutil.walk_packages(dlrx_bench.__path__, "dlrx_bench.")
         if info.name != "dlrx_bench.__main__"]
for name in names:
    importlib.import_module(name)
loaded = sorted(name for name in sys.modules if name.split(".")[0] == "dlrx_model")
print(f"{len(names)} modules imported, model modules loaded: {loaded}")
sys.exit(1 if loaded else 0)
"""


def mentions(folder):
    """Every line of the package's sources that names the model package."""
    return [f"{path.relative_to(folder.parent)}:{number}: {line.strip()}"
            for path in sorted(folder.rglob("*.py"))
            for number, line in enumerate(path.read_text().splitlines(), 1) if "dlrx_model" in line]


def import_all(bench, tmp_path):
    poison = tmp_path / "poison" / "dlrx_model"
    poison.mkdir(parents=True, exist_ok=True)
    (poison / "__init__.py").write_text('raise ImportError("the bench package imported dlrx_model")\n')
    done = subprocess.run([sys.executable, "-c", IMPORT_ALL], capture_output=True, text=True,
                          env={"PYTHONPATH": f"{bench}:{poison.parent}", "PATH": "/usr/bin:/bin"})
    print(done.stdout + done.stderr)
    return done


def test_bench_names_no_model():
    found = mentions(ROOT / "bench" / "dlrx_bench")
    assert not found, "\n".join(found)


def test_bench_imports_without_the_model(tmp_path):
    done = import_all(ROOT / "bench", tmp_path)
    assert done.returncode == 0 and "model modules loaded: []" in done.stdout


def test_copy_that_imports_the_model_fails(tmp_path):
    copy = tmp_path / "bench"
    shutil.copytree(ROOT / "bench" / "dlrx_bench", copy / "dlrx_bench", ignore=shutil.ignore_patterns("__pycache__"))
    cli = copy / "dlrx_bench" / "cli.py"
    cli.write_text(cli.read_text() + "\nfrom dlrx_model import lanes  # noqa: E402\n")
    found = mentions(copy / "dlrx_bench")
    assert found == [f"dlrx_bench/cli.py:{len(cli.read_text().splitlines())}: from dlrx_model import lanes  # noqa: E402"]
    done = import_all(copy, tmp_path)
    assert done.returncode != 0 and "the bench package imported dlrx_model" in done.stderr
