#!/usr/bin/env python3
"""Derive the stricter antenna deck from the kit's antenna.drc at run time."""
# The kit's deck lets a diode anywhere on a net excuse every layer of it. The
# derived deck counts a diode for a layer's ratio only when the metal up to
# that layer already joins it, as during manufacture. Nothing of the kit's
# deck is kept in the project: it is read from the installed kit each run.
import argparse
import os
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="derived deck to write")
parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
args = parser.parse_args()

decks = Path(args.pdk_root) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
source = decks / "antenna.drc"
if not source.is_file():
    sys.exit(f"antenna_strict: no kit deck {source}")
text = source.read_text()

# each edit must match exactly once, or the kit's deck has changed under us
edits = [
    ("script_dir = File.expand_path(File.dirname(__FILE__))", f"script_dir = '{decks}'"),
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\""),
    ("{ var => eval(layer.to_s) },", "{ \"d\" => diode, var => eval(layer.to_s) },"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]
for old, new in edits:
    count = text.count(old)
    if count != 1:
        sys.exit(f"antenna_strict: expected one '{old}' in {source}, found {count}")
    text = text.replace(old, new)

Path(args.out).write_text(text)
print(f"antenna_strict: {len(edits)} edits, deck written to {args.out}")
