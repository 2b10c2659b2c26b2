# ----------------------------------------------------------------------------
# settings.py: reads flow/settings.tcl for the Python steps
# ----------------------------------------------------------------------------

import os
import re
from pathlib import Path

SETTINGS = Path(__file__).with_name("settings.tcl")


def _value(text):
    text = text.strip()
    if text.startswith("{"):
        return _tcl_list(text[1:-1])
    try:
        return float(text)
    except ValueError:
        return text


def _tcl_list(text):
    items = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(_tcl_list(word) if len(word.split()) > 1 else word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return [_number(item) if isinstance(item, str) else item for item in items]


def _number(word):
    try:
        return float(word)
    except ValueError:
        return word


def load(path=SETTINGS):
    """Returns the 'set NAME VALUE' lines of a settings file as a dict.

    A variant file named by FLOW_VARIANT overrides the settings, as it does
    for the Tcl stages.
    """
    settings = _read(path)
    variant = os.environ.get("FLOW_VARIANT")
    if path == SETTINGS and variant:
        settings.update(_read(variant))
    return settings


def _read(path):
    settings = {}
    lines = Path(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^set\s+(\w+)\s+(.*)$", line)
        index += 1
        if not match:
            continue
        name, text = match.groups()
        while text.count("{") > text.count("}"):
            text += "\n" + lines[index]
            index += 1
        settings[name] = _value(text)
    return settings
