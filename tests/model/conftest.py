import os
import sys

import pytest

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model")
sys.path.insert(0, MODEL)

import cases  # noqa: E402


@pytest.fixture(scope="session")
def generated(tmp_path_factory):
    """Every case and schedule generated afresh, with the simulator runs behind them."""
    directory = tmp_path_factory.mktemp("cases")
    summary = cases.generate_all(str(directory), cases.ALL_LANES, log=lambda text: None)
    return directory, summary
