import re


def read_settings(path):
    """Read the plain 'set name value' lines of a level's settings file."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r'^set\s+(\w+)\s+(\{(?:[^{}]|\{[^{}]*\})*\}|"[^"]*"|\S+)', text, re.M):
        name, value = match.groups()
        settings[name] = tcl_list(value[1:-1]) if value[0] == '{' else value.strip('"')
    return settings


def tcl_list(text):
    items = []
    for match in re.finditer(r'\{((?:[^{}]|\{[^{}]*\})*)\}|(\S+)', text):
        braced, bare = match.groups()
        items.append(bare if bare is not None else tcl_list(braced))
    return items
