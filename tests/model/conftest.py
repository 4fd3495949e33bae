# =============================================================================
# conftest.py  Model import path for the model tests
# =============================================================================

import os
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(HERE))

# STARBOARD_MODEL points the suite at another copy of the model, which is
# how a deliberately broken copy is shown to fail it.
MODEL = os.environ.get("STARBOARD_MODEL", os.path.join(REPO, "model"))

sys.path.insert(0, HERE)
sys.path.insert(0, MODEL)

pytest.register_assert_rewrite("reference")
