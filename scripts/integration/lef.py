# Block abstract reader

import re

from tables import InputError, read_text

NUMBER = r"-?\d+(?:\.\d+)?"
RECT = re.compile(rf"^RECT\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;$")
MACRO_STATEMENTS = ("CLASS ", "FOREIGN ", "ORIGIN ", "SYMMETRY ", "SITE ")


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.direction = None
        self.use = None
        self.shapes = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.pins = {}


# read the one macro of a block abstract
def read(path):
    lines = read_text(path).splitlines()
    macro = None
    pin = None
    layer = None
    section = None
    finished = False

    def error(number, text):
        return InputError(f"{path} line {number}: {text}")

    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if finished:
            raise error(number, f"text after END LIBRARY: {line!r}")

        # header
        if macro is None and section is None:
            if line.startswith(("VERSION ", "BUSBITCHARS ", "DIVIDERCHAR ")):
                continue
            if line == "UNITS":
                section = "UNITS"
                continue
            match = re.fullmatch(r"MACRO\s+(\S+)", line)
            if match:
                macro = Macro(match.group(1))
                continue
            raise error(number, f"unparsed line {line!r}")
        if section == "UNITS":
            if line == "END UNITS":
                section = None
            elif not re.fullmatch(rf"DATABASE MICRONS {NUMBER}\s*;", line):
                raise error(number, f"unparsed line {line!r}")
            continue

        # obstructions, which the tables do not use
        if section == "OBS":
            if line == "END":
                section = None
            elif not (line.startswith("LAYER ") or RECT.match(line)):
                raise error(number, f"unparsed line {line!r} in OBS")
            continue

        # pin body
        if pin is not None:
            if section == "PORT":
                if line == "END":
                    section = None
                    layer = None
                    continue
                match = re.fullmatch(r"LAYER\s+(\S+)\s*;", line)
                if match:
                    layer = match.group(1)
                    continue
                match = RECT.match(line)
                if match and layer:
                    pin.shapes.append((layer,) + tuple(float(value) for value in match.groups()))
                    continue
                raise error(number, f"unparsed line {line!r} in pin {pin.name}")
            match = re.fullmatch(r"DIRECTION\s+(INPUT|OUTPUT|INOUT)\s*;", line)
            if match:
                pin.direction = match.group(1)
                continue
            match = re.fullmatch(r"USE\s+(SIGNAL|CLOCK|POWER|GROUND)\s*;", line)
            if match:
                pin.use = match.group(1)
                continue
            if line == "PORT":
                section = "PORT"
                continue
            if line == f"END {pin.name}":
                if not pin.direction or not pin.use or not pin.shapes:
                    raise error(pin.line, f"pin {pin.name} lacks a direction, a use or a shape")
                macro.pins[pin.name] = pin
                pin = None
                continue
            raise error(number, f"unparsed line {line!r} in pin {pin.name}")

        # macro body
        if section == "DONE":
            if line != "END LIBRARY":
                raise error(number, f"unparsed line {line!r} after END {macro.name}")
            finished = True
            continue
        match = re.fullmatch(rf"SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;", line)
        if match:
            macro.width, macro.height = (float(value) for value in match.groups())
            continue
        if line.startswith(MACRO_STATEMENTS):
            continue
        match = re.fullmatch(r"PIN\s+(\S+)", line)
        if match:
            if match.group(1) in macro.pins:
                raise error(number, f"pin {match.group(1)} is given twice")
            pin = Pin(match.group(1), number)
            continue
        if line == "OBS":
            section = "OBS"
            continue
        if line == f"END {macro.name}":
            section = "DONE"
            continue
        raise error(number, f"unparsed line {line!r}")

    if not finished:
        where = f"pin {pin.name}" if pin else f"macro {macro.name}" if macro else "the header"
        raise InputError(f"{path} ends inside {where}, without END LIBRARY")
    if macro.width is None:
        raise InputError(f"{path}: macro {macro.name} has no SIZE")
    if not macro.pins:
        raise InputError(f"{path}: macro {macro.name} has no pin")
    return macro
