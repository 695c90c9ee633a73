# Fixtures of the bench tool tests

import pytest

from spec_tools import generated_case


@pytest.fixture(scope="session")
def smoke_case():
    return generated_case("smoke")
