# ============================================================================
# gate_common.py   Shared parts of the gate-level report scripts
# ============================================================================

import hashlib
import pathlib
import re

# Last line of every simulation log, written by the simulate function
ELAPSED_LINE = re.compile(r"^elapsed (\d+) s$")


class CheckError(Exception):
    pass


def digest(path):
    try:
        return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()[:16]
    except OSError:
        return "unreadable"
