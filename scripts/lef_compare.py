#!/usr/bin/env python3
import argparse
import re
import sys


class Unreadable(Exception):
    pass


# The abstract is split into its pins, each kept as its statements in order,
# and the rest of the macro, kept by section.
def read_abstract(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    macros = [line.split()[1] for line in lines if re.match(r"\s*MACRO\s", line)]
    if len(macros) != 1:
        raise Unreadable(f"{path} holds {len(macros)} macros, not one")
    pins = {}
    order = []
    rest = {}
    pin = None
    section = "header"
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if pin is not None:
            if words[0] == "END" and words[1:] == [pin]:
                pin = None
            else:
                pins[pin].append(" ".join(words))
            continue
        if words[0] == "PIN":
            if len(words) != 2:
                raise Unreadable(f"{path} line {number}: '{line.strip()}'")
            pin = words[1]
            if pin in pins:
                raise Unreadable(f"{path} holds pin {pin} twice")
            pins[pin] = []
            order.append(pin)
            continue
        if words[0] in ("MACRO", "OBS", "SITE", "UNITS", "PROPERTYDEFINITIONS"):
            section = " ".join(words[:2])
        rest.setdefault(section, []).append(" ".join(words))
    if pin is not None:
        raise Unreadable(f"{path}: pin {pin} has no END")
    if not pins:
        raise Unreadable(f"{path} holds no pins")
    return macros[0], pins, order, rest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="LEF that the revision must match at its pins")
    parser.add_argument("--revision", required=True)
    arguments = parser.parse_args()

    faults = []
    try:
        reference = read_abstract(arguments.reference)
        revision = read_abstract(arguments.revision)
    except Unreadable as error:
        print(f"lef compare: FAIL {error}")
        return 1

    name, pins, order, rest = revision
    reference_name, reference_pins, reference_order, reference_rest = reference
    if name != reference_name:
        faults.append(f"the macro is {name}, the reference's {reference_name}")

    # PINS
    for pin in reference_order:
        if pin not in pins:
            faults.append(f"pin {pin} is missing")
        elif pins[pin] != reference_pins[pin]:
            changed = [line for line in pins[pin] if line not in reference_pins[pin]]
            lost = [line for line in reference_pins[pin] if line not in pins[pin]]
            faults.append(f"pin {pin} differs: has '{'; '.join(changed) or 'the same statements in another order'}'"
                          f" for '{'; '.join(lost) or '-'}'")
    for pin in order:
        if pin not in reference_pins:
            faults.append(f"pin {pin} is not in the reference")
    if not faults and order != reference_order:
        faults.append("the pins are listed in another order")

    # THE REST
    notes = []
    for section in sorted(set(rest) | set(reference_rest)):
        new = rest.get(section, [])
        old = reference_rest.get(section, [])
        if new != old:
            added = len([line for line in new if line not in old])
            removed = len([line for line in old if line not in new])
            notes.append(f"{section}: {added} statements added, {removed} removed")
    for note in notes:
        print(f"lef compare: note {note}")
    for fault in faults:
        print(f"lef compare: FAIL {fault}")
    if faults:
        print(f"lef compare: FAIL {len(faults)} pin differences")
        return 1
    others = "; ".join(notes) if notes else "nothing else differs"
    print(f"lef compare: PASS {len(order)} pins of {name} equal the reference's ({others})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
