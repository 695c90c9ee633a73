# Trace decoder tests

import pytest

import trace_bench


def pytest_configure(config):
    config.addinivalue_line("markers", "full: a long testbench run, left to make full")


@pytest.fixture(scope="session")
def short_runs(pytestconfig):
    # show the progress of the builds and runs as they go
    capture = pytestconfig.pluginmanager.getplugin("capturemanager")
    with capture.global_and_fixture_disabled():
        return trace_bench.prepare(trace_bench.SHORT_CASES)
