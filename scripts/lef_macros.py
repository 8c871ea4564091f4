import re

# LEF classes of cells that carry no logic: fill and decap, antenna diodes, taps, pad fillers and corners, bond pads
PHYSICAL_CLASSES = {"CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "PAD SPACER", "COVER", "COVER BUMP",
                    "ENDCAP PRE", "ENDCAP POST", "ENDCAP TOPLEFT", "ENDCAP TOPRIGHT", "ENDCAP BOTTOMLEFT",
                    "ENDCAP BOTTOMRIGHT"}


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def physical(self):
        return self.kind in PHYSICAL_CLASSES

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]


def read_lefs(paths):
    """Masters and sites of the LEF files. Bus pins are kept under their base name."""
    macros = {}
    sites = {}
    for path in paths:
        macro = None
        pin = None
        site = None
        properties = False
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "PROPERTYDEFINITIONS" or properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif key == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                    pin = None
                elif key == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif key == "END" and len(words) == 2:
                    if macro is not None and words[1] == macro.name:
                        macro = None
                    elif pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == site:
                        site = None
                elif key == "SIZE" and (macro is not None or site is not None):
                    try:
                        size = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise SystemExit(f"{path}:{number}: can't read SIZE: {line.strip()}")
                    if macro is not None and pin is None:
                        macro.width, macro.height = size
                    elif macro is None:
                        sites[site] = size
                elif macro is not None and key == "CLASS" and pin is None:
                    macro.kind = " ".join(words[1:]).rstrip(";").strip()
                elif macro is not None and key == "PIN":
                    pin = words[1]
                    macro.pins.setdefault(re.sub(r"\[\d+\]$", "", pin), "")
                elif macro is not None and pin is not None and key == "DIRECTION":
                    macro.pins[re.sub(r"\[\d+\]$", "", pin)] = words[1]
    return macros, sites
