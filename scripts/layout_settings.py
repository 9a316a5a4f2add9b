#!/usr/bin/env python3
"""Reads a layout's settings file (flow/layouts/NAME.tcl), whose lines are 'set name value'."""

import os
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT = "flow/layouts/block.tcl"


def path_from(argument=None):
    """The settings file: the argument, else LAYOUT_SETTINGS, else the block's."""
    chosen = argument or os.environ.get("LAYOUT_SETTINGS") or DEFAULT
    path = Path(chosen)
    return path if path.is_absolute() else ROOT / path


def read(argument=None):
    """Settings by name: a float, a list of floats for a braced list, or the text."""
    path = path_from(argument)
    settings = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"set (\w+) (.+)", line)
        if not match:
            raise ValueError(f"{path}:{number}: not a 'set name value' line: {line}")
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            try:
                settings[name] = [float(word) for word in value[1:-1].split()]
            except ValueError:
                settings[name] = value
        else:
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
    settings["_path"] = str(path)
    return settings
