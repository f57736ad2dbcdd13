"""Spare cells of the base layers"""

import re

# A spare keeps its prefix at any depth, and repair names the ties that it
# adds for a spare's inputs after that spare
SPARE = re.compile(r"(?:^|/)\\?spare_[^/]*$")
FLOP = re.compile(r"^(SDF|DFF)")
TIE = re.compile(r"^TIE(HI|LO)x\d+_")
GROUP = re.compile(r"(?:^|/)\\?spare_(g\d+)_[^/]*$")


def is_spare(name):
    return bool(SPARE.search(name))


def spare_group(name):
    """Return the group of a spare instance, such as g07, or None."""
    match = GROUP.search(name)
    return match.group(1) if match else None


def spare_kind(name, master):
    """Return flop, tie or cell for a spare instance, and None for any other."""
    if not is_spare(name):
        return None
    if TIE.match(master):
        return "tie"
    if FLOP.match(master):
        return "flop"
    return "cell"
