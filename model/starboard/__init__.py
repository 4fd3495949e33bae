# =============================================================================
# __init__.py  Bit-exact model of the query operator tile
# =============================================================================

from . import hostlink, jobs, memory, model, placement, regex, registers, trace
from .memory import Memory
from .model import StatusWord, Tile, execute, run_job

__all__ = ["Memory", "StatusWord", "Tile", "execute", "hostlink", "jobs", "memory", "model",
           "placement", "regex", "registers", "run_job", "trace"]
