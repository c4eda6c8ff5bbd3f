"""Cell instances of a flat gate-level netlist, as written by Yosys or OpenROAD"""

import re

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\(\s*(\..*?)\)\s*;",
                      re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.DOTALL)
ASSIGN = re.compile(r"^[ \t]*assign[ \t]+(\S+)[ \t]*=[ \t]*(\S+)[ \t]*;", re.MULTILINE)

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN", "rd_out", "rdata_out"}


def instances(text):
    """Yield (match, cell, name, {pin: net}) for every cell instance."""
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        yield match, cell, match.group(2).strip(), pins


def assignments(text):
    """Map each net on the left of a plain assign to the net on its right."""
    return {left: right for left, right in ASSIGN.findall(text)}
