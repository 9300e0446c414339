# ------------------------------------------------------------------------------
# conftest.py            Model path and shared scenario runs
# ------------------------------------------------------------------------------

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import tcal_scenario  # noqa: E402


@pytest.fixture(scope="session")
def generated():
    cache = {}

    def get(name):
        if name not in cache:
            cache[name] = tcal_scenario.generate(tcal_scenario.SCENARIOS[name]())
        return cache[name]

    return get
