#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY")
PIN_STATEMENTS = ("DIRECTION", "USE")
SUPPLY_USES = ("POWER", "GROUND")
OUTLINE_KEYS = ("macro", "class", "foreign", "origin", "size", "symmetry")
FAULT_LINES = 60


class AbstractError(Exception):
    pass


class Words:
    def __init__(self, text):
        text = re.sub(r"#[^\n]*", " ", text)
        self.words = text.replace(";", " ; ").split()
        self.position = 0

    def next(self, context):
        if self.position >= len(self.words):
            raise AbstractError(f"the file ends inside {context}")
        word = self.words[self.position]
        self.position += 1
        return word

    def statement(self, context):
        words = []
        while True:
            word = self.next(context)
            if word == ";":
                return words
            words.append(word)

    def done(self):
        return self.position >= len(self.words)


def number(word, context):
    try:
        value = Decimal(word)
    except InvalidOperation:
        raise AbstractError(f"{context}: '{word}' is not a number") from None
    if not value.is_finite():
        raise AbstractError(f"{context}: '{word}' is not a number")
    return value


def text_of(value):
    if value == value.quantize(Decimal("0.001")):
        return f"{value:.3f}"
    return format(value.normalize(), "f")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_port(words, pin):
    shapes = []
    layer = None
    while True:
        word = words.next(f"a port of pin {pin}")
        if word == "END":
            return shapes
        rest = words.statement(f"a port of pin {pin}")
        if word == "LAYER":
            if not rest:
                raise AbstractError(f"pin {pin}: LAYER without a name")
            layer = rest[0]
        elif word == "RECT":
            if rest[:1] == ["MASK"]:
                rest = rest[2:]
            if layer is None or len(rest) != 4:
                raise AbstractError(f"pin {pin}: RECT {' '.join(rest)} without a layer or four coordinates")
            x1, y1, x2, y2 = (number(value, f"pin {pin}") for value in rest)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            # any other statement would drop out of the comparison unseen, so it stops the check
            raise AbstractError(f"pin {pin}: port statement {word} is not read")


def read_pin(words):
    name = words.next("a PIN statement")
    pin = {"direction": "none", "use": "SIGNAL", "shapes": []}
    while True:
        word = words.next(f"pin {name}")
        if word == "END":
            end = words.next(f"pin {name}")
            if end != name:
                raise AbstractError(f"pin {name} ends as {end}")
            break
        if word == "PORT":
            pin["shapes"].extend(read_port(words, name))
        elif word in PIN_STATEMENTS:
            pin[word.lower()] = " ".join(words.statement(f"pin {name}"))
        else:
            raise AbstractError(f"pin {name}: statement {word} is not read")
    if not pin["shapes"]:
        raise AbstractError(f"pin {name} has no shape")
    pin["shapes"].sort(key=lambda shape: (shape[0],) + shape[1:])
    return name, pin


def skip_obstructions(words):
    while words.next("OBS") != "END":
        pass


def read_macro(words, name):
    macro = {"macro": name, "class": "none", "foreign": "none", "origin": "0.000 0.000", "size": None,
             "symmetry": "none", "pins": {}}
    while True:
        word = words.next(f"macro {name}")
        if word == "END":
            end = words.next(f"macro {name}")
            if end != name:
                raise AbstractError(f"macro {name} ends as {end}")
            break
        if word == "PIN":
            pin_name, pin = read_pin(words)
            if pin_name in macro["pins"]:
                raise AbstractError(f"pin {pin_name} is given twice")
            macro["pins"][pin_name] = pin
        elif word == "OBS":
            skip_obstructions(words)
        elif word in MACRO_STATEMENTS:
            rest = words.statement(f"macro {name}")
            if word == "SIZE":
                if len(rest) != 3 or rest[1] != "BY":
                    raise AbstractError(f"SIZE {' '.join(rest)} is not read")
                macro["size"] = " ".join(text_of(number(value, "SIZE")) for value in (rest[0], rest[2]))
            elif word == "ORIGIN":
                if len(rest) != 2:
                    raise AbstractError(f"ORIGIN {' '.join(rest)} is not read")
                macro["origin"] = " ".join(text_of(number(value, "ORIGIN")) for value in rest)
            elif word == "FOREIGN":
                macro["foreign"] = " ".join(rest[:1] + [text_of(number(value, "FOREIGN")) for value in rest[1:3]]
                                            + rest[3:])
            else:
                macro[word.lower()] = " ".join(rest)
        else:
            raise AbstractError(f"macro {name}: statement {word} is not read")
    if macro["size"] is None:
        raise AbstractError(f"macro {name} has no SIZE")
    if not macro["pins"]:
        raise AbstractError(f"macro {name} has no pin")
    return macro


def read_lef(path):
    words = Words(open(path).read())
    macros = []
    try:
        while not words.done():
            word = words.next("the library")
            if word == "MACRO":
                name = words.next("a MACRO statement")
                macros.append(read_macro(words, name))
    except AbstractError as error:
        raise AbstractError(f"{path}: {error}") from None
    if len(macros) != 1:
        raise AbstractError(f"{path} holds {len(macros)} macros, one expected")
    return macros[0]


def listing_lines(macro):
    pins = macro["pins"]
    supplies = sorted((name for name, pin in pins.items() if pin["use"] in SUPPLY_USES), key=natural_key)
    signals = sorted((name for name in pins if name not in supplies), key=natural_key)
    lines = [f"{key} {macro[key]}" for key in OUTLINE_KEYS]
    lines.append(f"pins {len(pins)}")
    lines.append("supply " + (" ".join(supplies) or "none"))
    for name in signals + supplies:
        pin = pins[name]
        for layer, *box in pin["shapes"]:
            lines.append(f"pin {name} {pin['direction'].replace(' ', '_')} {pin['use']} {layer} "
                         + " ".join(text_of(value) for value in box))
    return lines


def read_listing(lines, source):
    listing = {"pins": {}}
    counted = None
    for line_number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "pin" and len(words) == 9:
            name, direction, use, layer = words[1:5]
            box = tuple(number(value, f"{source} line {line_number}") for value in words[5:])
            pin = listing["pins"].setdefault(name, {"direction": direction, "use": use, "shapes": []})
            if (pin["direction"], pin["use"]) != (direction, use):
                raise AbstractError(f"{source} line {line_number}: pin {name} changes its direction or use")
            pin["shapes"].append((layer,) + box)
        elif key == "pins" and len(words) == 2 and words[1].isdigit() and counted is None:
            counted = int(words[1])
        elif key in OUTLINE_KEYS + ("supply",) and len(words) > 1 and key not in listing:
            listing[key] = " ".join(words[1:])
        else:
            raise AbstractError(f"{source} line {line_number} is not read: {line.strip()}")

    missing = [key for key in OUTLINE_KEYS + ("supply",) if key not in listing]
    if missing or counted is None or not listing["pins"]:
        raise AbstractError(f"{source} is empty or incomplete, without {' '.join(missing) or 'pins'}")
    if counted != len(listing["pins"]):
        raise AbstractError(f"{source} counts {counted} pins but lists {len(listing['pins'])}")
    supplies = sorted((name for name, pin in listing["pins"].items() if pin["use"] in SUPPLY_USES), key=natural_key)
    if listing["supply"] != (" ".join(supplies) or "none"):
        raise AbstractError(f"{source} names the supply pins {listing['supply']} but lists {' '.join(supplies)}")
    return listing


def shape_text(shape):
    layer, *box = shape
    return f"{layer} " + " ".join(text_of(value) for value in box)


def compare(reference, current, current_name):
    faults = []
    for key in OUTLINE_KEYS:
        if reference[key] != current[key]:
            faults.append(f"{key} {reference[key]} in the reference, {current[key]} in {current_name}")

    old_pins, new_pins = reference["pins"], current["pins"]
    supplies = {name for pins in (old_pins, new_pins) for name, pin in pins.items() if pin["use"] in SUPPLY_USES}
    for name in sorted(set(old_pins) | set(new_pins), key=lambda name: (name in supplies, natural_key(name))):
        if name not in new_pins:
            faults.append(f"pin {name} is missing from {current_name}")
            continue
        if name not in old_pins:
            faults.append(f"pin {name} is extra in {current_name}, the reference has no such pin")
            continue
        old, new = old_pins[name], new_pins[name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                faults.append(f"pin {name} {key} {old[key]} in the reference, {new[key]} in {current_name}")
        old_shapes, new_shapes = Counter(old["shapes"]), Counter(new["shapes"])
        removed = sorted((old_shapes - new_shapes).elements())
        added = sorted((new_shapes - old_shapes).elements())
        if len(removed) == len(added):
            for before, after in zip(removed, added):
                faults.append(f"pin {name} moved from {shape_text(before)} to {shape_text(after)}")
        else:
            faults.extend(f"pin {name} shape {shape_text(shape)} is missing from {current_name}" for shape in removed)
            faults.extend(f"pin {name} shape {shape_text(shape)} is extra in {current_name}" for shape in added)
    return faults


def write_listing(arguments):
    macro = read_lef(arguments.lef)
    command = f"flow/abstract_compare.py list {os.path.basename(arguments.lef)} --release '{arguments.release}'"
    header = f"# generated by {command} from the hand-off LEF abstract of {arguments.release}, obstructions left out"
    text = "\n".join([header] + listing_lines(macro)) + "\n"
    read_listing(text.splitlines(), "the new listing")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


def check_abstract(arguments):
    lef_name = os.path.basename(arguments.lef)
    reference = read_listing(open(arguments.listing).read().splitlines(), arguments.listing)
    current = read_listing(listing_lines(read_lef(arguments.lef)), lef_name)
    faults = compare(reference, current, lef_name)
    for line in faults[:FAULT_LINES]:
        print(f"FAIL abstract: {line}")
    if faults:
        if len(faults) > FAULT_LINES:
            print(f"FAIL abstract: {len(faults) - FAULT_LINES} more differences not printed")
        places = "place" if len(faults) == 1 else "places"
        print(f"FAIL abstract: {arguments.lef} differs from {arguments.listing} in {len(faults)} {places}")
        return 1
    shapes = sum(len(pin["shapes"]) for pin in current["pins"].values())
    print(f"PASS abstract: {arguments.lef} matches {arguments.listing}, size {current['size']}, "
          f"{len(current['pins'])} pins ({current['supply']} as supply), {shapes} pin shapes")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list", help="write the listing of a LEF abstract")
    listing.add_argument("lef")
    listing.add_argument("--release", required=True, help="the release that the abstract belongs to")
    listing.add_argument("--out")
    listing.set_defaults(run=write_listing)
    check = commands.add_parser("compare", help="compare a LEF abstract with a committed listing")
    check.add_argument("lef")
    check.add_argument("listing")
    check.set_defaults(run=check_abstract)
    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except OSError as error:
        print(f"FAIL abstract: cannot open {error.filename}: {error.strerror}")
        return 1
    except (AbstractError, UnicodeDecodeError) as error:
        print(f"FAIL abstract: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
