#!/usr/bin/env python3
import gzip
import re
import sys

# Usage: liberty_supplies.py MODEL LEF CORNER LIBERTY...
# Rewrites MODEL in place. The LIBERTY files are the corner's, in the order that the model's session read them.


def fail(message):
    sys.exit(f"liberty_supplies: {message}")


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# SUPPLY PINS OF THE ABSTRACT
def lef_supplies(lef, macro):
    text = read(lef)
    body = re.search(rf"^MACRO {macro}\s*$(.*?)^END {macro}\s*$", text, re.S | re.M)
    if not body:
        fail(f"{lef} has no macro {macro}")
    supplies = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.S | re.M):
        use = re.search(r"^\s*USE (\w+)\s*;", pin, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[use.group(1)] = supplies.get(use.group(1), []) + [name]
    if [len(supplies.get(use, [])) for use in ("POWER", "GROUND")] != [1, 1]:
        fail(f"{lef}: macro {macro} should have one POWER and one GROUND pin, not {supplies}")
    return supplies["POWER"][0], supplies["GROUND"][0]


# CORNER VOLTAGE
# OpenSTA takes its operating conditions from the first library that it reads, the kit's cells. The register
# file's library comes last and holds its typical 0.7 V at every corner.
def corner_voltage(liberty):
    text = read(liberty)
    default = re.search(r"default_operating_conditions\s*:\s*\"?([^\s;\"]+)", text)
    if not default:
        fail(f"{liberty} names no default operating conditions")
    name = re.escape(default.group(1))
    conditions = re.search(rf"operating_conditions\s*\(\s*\"?{name}\"?\s*\)\s*\{{([^}}]*)\}}", text)
    voltage = conditions and re.search(r"\bvoltage\s*:\s*([0-9.]+)\s*;", conditions.group(1))
    if not voltage:
        fail(f"{liberty}: no voltage in the operating conditions {default.group(1)}")
    return voltage.group(1)


def main():
    if len(sys.argv) < 5:
        fail("usage: liberty_supplies.py MODEL LEF CORNER LIBERTY...")
    model, lef, corner, libraries = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = read(model)
    if not re.match(r"library \((\w+)\) \{", text):
        fail(f"{model} does not begin with a library group")
    cell = re.search(r'^  cell \("(\w+)"\) \{$', text, re.M)
    if not cell:
        fail(f"{model} has no cell")
    power, ground = lef_supplies(lef, cell.group(1))
    voltage = corner_voltage(libraries[0])
    nominal = re.search(r"^  nom_voltage\s*:\s*([0-9.]+);$", text, re.M)
    if not nominal or float(nominal.group(1)) != float(voltage):
        fail(f"{model}: nom_voltage {nominal and nominal.group(1)} differs from {voltage} V of {libraries[0]}")

    # write_timing_model writes the supplies as plain input pins without arcs
    for name in (power, ground):
        plain = rf'^    pin\("{name}"\) \{{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}}\n'
        if len(re.findall(plain, text, re.M)) != 1:
            fail(f"{model}: no plain input pin {name}, or more than one, or one with arcs")
        text = re.sub(plain, "", text, flags=re.M)
    if re.search(rf'\bpin\("({power}|{ground})"\)', text):
        fail(f"{model} still has a signal pin {power} or {ground}")

    def related(match):
        indent = match.group(1) + "  "
        return f"{match.group(0)}{indent}related_power_pin : {power};\n{indent}related_ground_pin : {ground};\n"

    text, pins = re.subn(r'^( +)pin\("[^"]+"\) \{\n', related, text, flags=re.M)
    pg_pins = (f'    pg_pin("{power}") {{\n      voltage_name : {power};\n      pg_type : primary_power;\n    }}\n'
               f'    pg_pin("{ground}") {{\n      voltage_name : {ground};\n      pg_type : primary_ground;\n    }}\n')
    text = text.replace(cell.group(0) + "\n", cell.group(0) + "\n" + pg_pins, 1)
    text = text.replace(nominal.group(0) + "\n",
                        nominal.group(0) + f"\n  voltage_map ({power}, {voltage});\n  voltage_map ({ground}, 0);\n", 1)
    header = (f"/* {cell.group(1)} at the {corner} corner, written by write_timing_model (flow/write_views.tcl), with\n"
              f"   supply pins from the abstract LEF added by flow/liberty_supplies.py (make views).\n"
              f"   The register files inside it have only a typical view, derated by 10% early and late at every\n"
              f"   corner. */\n")
    with open(model, "w") as handle:
        handle.write(header + text)
    print(f"{model}: pg_pin {power} (primary_power, {voltage} V) and {ground} (primary_ground, 0 V), "
          f"related supplies on {pins} signal pins")


main()
