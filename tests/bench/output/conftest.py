# Selection of the line-rate cases

def pytest_configure(config):
    config.addinivalue_line("markers", "rate: line-rate cases run in the testbench, selected with -m rate")


# Leave the rate cases out unless -m names them, so that a plain run stays short
def pytest_collection_modifyitems(config, items):
    if "rate" in (config.getoption("markexpr") or ""):
        return
    rate = [item for item in items if item.get_closest_marker("rate")]
    if rate:
        config.hook.pytest_deselected(items=rate)
        items[:] = [item for item in items if not item.get_closest_marker("rate")]
