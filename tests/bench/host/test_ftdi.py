# Board transport without a bridge

import ctypes.util
import subprocess
import sys

import pytest

from conftest import ROOT, host_environment


def host(*args, **environment):
    return subprocess.run([sys.executable, "-m", "dlrx_bench", *args], capture_output=True, text=True, timeout=60,
                          env=dict(host_environment(), **environment), cwd=ROOT)


def test_library_is_installed():
    found = ctypes.util.find_library("ftdi1")
    print(f"libftdi1: {found}")
    assert found, "libftdi1 is missing: install the Debian package libftdi1-2"


@pytest.mark.parametrize("args", [("read", "ID"), ("--ftdi", "read", "ID"), ("--ftdi", "s:0x0403:0x6014:NONE", "dump")])
def test_no_bridge_attached(args):
    result = host(*args)
    print(result.stderr.strip())
    assert result.returncode == 3
    lines = result.stderr.strip().splitlines()
    assert len(lines) == 1 and lines[0].startswith("dlrx_bench: ")
    assert "no USB bridge found" in lines[0] or "cannot open the USB bridge" in lines[0]
    assert result.stdout == ""


def test_library_missing():
    result = host("read", "ID", DLRX_LIBFTDI="/nonexistent/libftdi1.so.2")
    print(result.stderr.strip())
    assert result.returncode == 3
    assert result.stderr.strip() == "dlrx_bench: the board transport needs libftdi1 (Debian package libftdi1-2), " \
                                    "which is not installed"
