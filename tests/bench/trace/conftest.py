# Trace decoder tests

import pytest

import trace_bench


@pytest.fixture(scope="session")
def case_runs(pytestconfig):
    # show the progress of the builds and runs as they go
    capture = pytestconfig.pluginmanager.getplugin("capturemanager")
    with capture.global_and_fixture_disabled():
        return trace_bench.prepare(trace_bench.TRACE_CASES)
