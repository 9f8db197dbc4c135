"""Hand-off copy of a partition's Liberty abstract: python3 liberty.py IN OUT"""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as file:
    text = file.read()

# write_timing_model leaves the cell's area without its semicolon, which a strict reader refuses.
text = re.sub(r"^(\s*area\s*:\s*[-0-9.eE+]+)\s*$", r"\1;", text, flags=re.M)

# The abstract lists the supplies as plain input pins. They become pg_pin groups on a voltage map
# at the library's own voltage, so that no tool takes them for signal inputs.
voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text, re.M).group(1)
supplies = {"VDD": ("primary_power", voltage), "VSS": ("primary_ground", "0.0")}


def supply(match):
    name = match.group(2)
    kind, _ = supplies[name]
    return f'{match.group(1)}pg_pin("{name}") {{\n{match.group(1)}  voltage_name : {name};\n' \
           f'{match.group(1)}  pg_type : {kind};\n{match.group(1)}}}'


text, count = re.subn(r'^(\s*)pin\("(VDD|VSS)"\)\s*\{[^{}]*\}', supply, text, flags=re.M)
if count:
    maps = "".join(f"  voltage_map ({name}, {value});\n" for name, (_, value) in supplies.items())
    text = re.sub(r"^(\s*nom_voltage\s*:.*\n)", lambda match: match.group(1) + maps, text, count=1, flags=re.M)

with open(target, "w") as file:
    file.write(text)
