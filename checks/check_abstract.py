#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_abstract.py    Abstract LEF against chip integration needs
# ----------------------------------------------------------------------

import argparse
import re
import sys
import tomllib

OBS_LAYERS    = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
SUPPLY_LAYER  = "TopMetal1"
CHIP_LAYERS   = ("TopMetal2", "TopVia2")
SUPPLY_USES   = ("POWER", "GROUND")
SUPPLY_NAMES  = ("VDD", "VSS")
LISTED        = 6


class LefError(Exception):
    pass


# ======================================================================
# LEF reader
# ======================================================================

class Tokens:
    def __init__(self, text):
        self.items = []
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0]
            for word in line.replace(";", " ; ").split():
                self.items.append((word, number))
        self.position = 0

    def peek(self):
        if self.position >= len(self.items):
            return None
        return self.items[self.position][0]

    def line(self):
        if self.position >= len(self.items):
            return self.items[-1][1] if self.items else 0
        return self.items[self.position][1]

    def take(self):
        if self.position >= len(self.items):
            raise LefError("file ends inside a section")
        word = self.items[self.position][0]
        self.position += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def expect_end(self, name):
        line = self.line()
        words = [self.take(), self.take()]
        if words != ["END", name]:
            raise LefError("line %d: expected END %s, found %s" % (line, name, " ".join(words)))


def read_shapes(tokens, owner):
    """Statements of a PORT or OBS up to its END; shapes as (layer, kind, numbers)."""
    shapes, layer = [], None
    while True:
        line = tokens.line()
        word = tokens.peek()
        if word == "END":
            tokens.take()
            return shapes
        words = tokens.statement()
        if word == "LAYER":
            layer = words[1]
        elif word in ("RECT", "POLYGON", "PATH"):
            if layer is None:
                raise LefError("line %d: %s in %s before any LAYER" % (line, word, owner))
            numbers = words[1:]
            if numbers and numbers[0] == "MASK":
                numbers = numbers[2:]
            try:
                values = [float(number) for number in numbers]
            except ValueError:
                raise LefError("line %d: bad %s in %s" % (line, word, owner))
            if word == "RECT" and len(values) != 4:
                raise LefError("line %d: RECT in %s without four numbers" % (line, owner))
            shapes.append((layer, word, values))
        elif word in ("WIDTH", "CLASS"):
            pass
        elif word == "VIA":
            shapes.append((words[-1], word, []))
        else:
            raise LefError("line %d: unparsed %s in %s" % (line, word, owner))


def read_pin(tokens, name):
    pin = {"name": name, "direction": None, "use": None, "ports": [], "antenna": []}
    while True:
        line = tokens.line()
        word = tokens.peek()
        if word == "END":
            tokens.expect_end(name)
            return pin
        if word == "PORT":
            tokens.take()
            pin["ports"].append(read_shapes(tokens, "PORT of " + name))
            continue
        words = tokens.statement()
        if word == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif word == "USE":
            pin["use"] = words[1]
        elif word.startswith("ANTENNA"):
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            pin["antenna"].append((word, words[1], layer))
        elif word in ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                      "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"):
            pass
        else:
            raise LefError("line %d: unparsed %s in PIN %s" % (line, word, name))


def read_macro(tokens, name):
    macro = {"name": name, "class": None, "size": None, "pins": [], "obs": None}
    while True:
        line = tokens.line()
        word = tokens.peek()
        if word == "END":
            tokens.expect_end(name)
            return macro
        if word == "PIN":
            tokens.take()
            macro["pins"].append(read_pin(tokens, tokens.take()))
            continue
        if word == "OBS":
            tokens.take()
            macro["obs"] = (macro["obs"] or []) + read_shapes(tokens, "OBS")
            continue
        words = tokens.statement()
        if word == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif word == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LefError("line %d: bad SIZE" % line)
            macro["size"] = (float(words[1]), float(words[3]))
        elif word in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE", "FIXEDMASK"):
            pass
        else:
            raise LefError("line %d: unparsed %s in MACRO %s" % (line, word, name))


def read_lef(path):
    with open(path) as source:
        tokens = Tokens(source.read())
    macros = []
    while tokens.peek() is not None:
        line = tokens.line()
        word = tokens.take()
        if word == "MACRO":
            name = tokens.take()
            macros.append(read_macro(tokens, name))
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while tokens.peek() != "END":
                tokens.statement()
            tokens.expect_end(word)
        elif word == "END" and tokens.peek() == "LIBRARY":
            tokens.take()
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
                      "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING"):
            while tokens.take() != ";":
                pass
        else:
            raise LefError("line %d: unparsed %s at library level" % (line, word))
    return macros


# ======================================================================
# Die area and unread inputs
# ======================================================================

def read_die(path):
    """Die size in um from the DEF header; the file is read up to COMPONENTS."""
    units = die = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                break
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
        else:
            raise LefError("%s: no COMPONENTS section" % path)
    if units is None or die is None:
        raise LefError("%s: no UNITS or DIEAREA before COMPONENTS" % path)
    return (die[2] - die[0]) / units, (die[3] - die[1]) / units


def read_unread(path):
    with open(path, "rb") as source:
        block = tomllib.load(source)
    names = []
    for allow in block.get("allow", []):
        if allow.get("what") == "unread_input":
            names += allow.get("names", [])
    return names


# ======================================================================
# Checks
# ======================================================================

def listing(names):
    names = sorted(names)
    shown = " ".join(names[:LISTED])
    return shown + (" and %d more" % (len(names) - LISTED) if len(names) > LISTED else "")


def report(ok, text, failures):
    print("%s  %s" % ("PASS" if ok else "FAIL", text))
    if not ok:
        failures.append(text)


def check(macro, die, unread, failures):
    name = macro["name"]
    pins = macro["pins"]

    # Macro header
    report(macro["class"] == "BLOCK", "macro %s class %s" % (name, macro["class"] or "missing"), failures)
    if macro["size"] is None:
        report(False, "macro size missing", failures)
    elif die is None:
        print("NOTE  size %.3f by %.3f um, no DEF given to compare" % macro["size"])
    else:
        same = all(abs(lef - deff) < 0.0005 for lef, deff in zip(macro["size"], die))
        report(same, "size %.3f by %.3f um, die area %.3f by %.3f um" % (macro["size"] + die), failures)

    # Pin shapes
    supplies = [pin for pin in pins if pin["use"] in SUPPLY_USES]
    signals = [pin for pin in pins if pin["use"] not in SUPPLY_USES]
    report(bool(signals), "%d signal pins" % len(signals), failures)
    incomplete = []
    for pin in signals:
        rects = [shape for port in pin["ports"] for shape in port if shape[1] == "RECT"]
        if pin["direction"] is None or pin["use"] is None or not rects:
            incomplete.append(pin["name"])
    report(not incomplete, "direction, use and port rectangle on every signal pin%s"
           % (", missing on " + listing(incomplete) if incomplete else ""), failures)

    found = {pin["name"] for pin in supplies}
    missing = [supply for supply in SUPPLY_NAMES if supply not in found]
    report(not missing, "supply pins %s%s" % (" ".join(sorted(found)) or "none",
                                               ", missing " + " ".join(missing) if missing else ""), failures)
    for pin in supplies:
        straps = [shape for port in pin["ports"] for shape in port if shape[0] == SUPPLY_LAYER]
        report(bool(straps), "supply %s shapes on %s: %d" % (pin["name"], SUPPLY_LAYER, len(straps)), failures)

    width, height = macro["size"] or (0.0, 0.0)
    outside = set()
    for pin in pins:
        for port in pin["ports"]:
            for layer, kind, values in port:
                if kind == "RECT" and (min(values[0], values[2]) < 0 or min(values[1], values[3]) < 0
                                       or max(values[0], values[2]) > width or max(values[1], values[3]) > height):
                    outside.add(pin["name"])
    report(macro["size"] is not None and not outside, "pin shapes inside the outline%s"
           % (", outside on " + listing(outside) if outside else ""), failures)

    # Antenna data
    def has(pin, keyword):
        return any(entry[0] == keyword for entry in pin["antenna"])

    inputs = [pin for pin in signals if pin["direction"] == "INPUT"]
    outputs = [pin for pin in signals if pin["direction"] == "OUTPUT"]
    named = {pin["name"]: pin for pin in signals}
    stale = [unread_name for unread_name in unread if named.get(unread_name, {}).get("direction") != "INPUT"]
    report(not stale, "%d unread inputs listed%s" % (len(unread), ", not an input pin: " + listing(stale) if stale else ""),
           failures)

    reading = [pin for pin in inputs if pin["name"] not in unread]
    bare = [pin["name"] for pin in reading if not has(pin, "ANTENNAGATEAREA")]
    report(not bare, "gate area on %d of %d read inputs%s"
           % (len(reading) - len(bare), len(reading), ", missing on " + listing(bare) if bare else ""), failures)

    gated = [pin["name"] for pin in inputs if pin["name"] in unread and has(pin, "ANTENNAGATEAREA")]
    report(not gated, "no gate area on the unread inputs%s" % (", found on " + listing(gated) if gated else ""), failures)
    print("NOTE  unread inputs: %s" % (" ".join(sorted(unread)) or "none"))

    bare = [pin["name"] for pin in outputs if not has(pin, "ANTENNADIFFAREA")]
    report(not bare, "diffusion area on %d of %d outputs%s"
           % (len(outputs) - len(bare), len(outputs), ", missing on " + listing(bare) if bare else ""), failures)

    # Every pin that reaches a gate or a driver has wiring inside the block.
    wired = [pin for pin in signals if pin["name"] not in unread]
    bare = [pin["name"] for pin in wired if not has(pin, "ANTENNAPARTIALMETALAREA")]
    report(not bare, "partial metal area on %d of %d connected pins%s"
           % (len(wired) - len(bare), len(wired), ", missing on " + listing(bare) if bare else ""), failures)

    # Obstructions and the chip's layers
    obs = macro["obs"]
    obs_layers = sorted({shape[0] for shape in obs or []})
    if obs is None:
        report(False, "OBS section missing", failures)
    else:
        absent = [layer for layer in OBS_LAYERS if layer not in obs_layers]
        report(not absent, "OBS on %s%s" % (" ".join(OBS_LAYERS), ", missing " + " ".join(absent) if absent else ""),
               failures)

    intruders = set()
    for pin in pins:
        for port in pin["ports"]:
            intruders.update("PIN " + pin["name"] for shape in port if shape[0] in CHIP_LAYERS)
        intruders.update("PIN " + pin["name"] for entry in pin["antenna"]
                         if entry[2] in CHIP_LAYERS and entry[0] != "ANTENNAMAXCUTCAR")
    if any(shape[0] in CHIP_LAYERS for shape in obs or []):
        intruders.add("OBS")
    report(not intruders, "nothing on %s%s" % (" or ".join(CHIP_LAYERS), ", found in " + listing(intruders)
                                                 if intruders else ""), failures)

    # Summary
    directions = {}
    for pin in pins:
        directions[pin["direction"]] = directions.get(pin["direction"], 0) + 1
    pin_layers = sorted({shape[0] for pin in signals for port in pin["ports"] for shape in port})
    print()
    print("pins        %d: %s" % (len(pins), ", ".join("%d %s" % (count, (direction or "none").lower())
                                                        for direction, count in sorted(directions.items(),
                                                                                       key=lambda item: str(item[0])))))
    print("supplies    %s" % " ".join(pin["name"] for pin in supplies))
    print("pin layers  %s" % " ".join(pin_layers))
    print("OBS layers  %s (%d shapes)" % (" ".join(obs_layers) or "none", len(obs or [])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the die area")
    parser.add_argument("--block", help="block TOML whose unread_input allowances name the unread inputs")
    parser.add_argument("--unread", nargs="+", action="extend", default=[], help="inputs that reach no gate")
    args = parser.parse_args()

    failures = []
    try:
        unread = set(args.unread)
        if args.block:
            unread.update(read_unread(args.block))
        die = read_die(args.def_file) if args.def_file else None
        macros = read_lef(args.lef)
    except (OSError, LefError, tomllib.TOMLDecodeError, ValueError, IndexError) as error:
        print("FAIL  %s" % error)
        sys.exit(1)

    if len(macros) != 1:
        report(False, "%d macros in %s, expected one" % (len(macros), args.lef), failures)
    for macro in macros:
        check(macro, die, unread, failures)

    print()
    if failures:
        print("FAIL  %d items of the abstract" % len(failures))
        sys.exit(1)
    print("PASS  abstract %s" % args.lef)


if __name__ == "__main__":
    main()
