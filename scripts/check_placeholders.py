#!/usr/bin/env python3
"""Fails on any @NAME@ placeholder left in the project's documents.

    scripts/check_placeholders.py [PATH ...]

Without paths it reads README.rst and every file under doc/ and runs/.
Pictures and other binary files are counted and left out; a file that
cannot be read fails the check.
"""
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLACEHOLDER = re.compile(r"@[A-Z][A-Z0-9_]*@")

paths = [Path(arg) for arg in sys.argv[1:]] or [ROOT / "README.rst", ROOT / "doc", ROOT / "runs"]
files = []
for path in paths:
    if path.is_dir():
        files += sorted(item for item in path.rglob("*") if item.is_file())
    elif path.is_file():
        files.append(path)
    else:
        sys.exit(f"check_placeholders: no file or folder {path}")

found = 0
read = 0
binary = 0
for file in files:
    data = file.read_bytes()
    if b"\0" in data or file.suffix in {".png", ".gds", ".odb"}:
        binary += 1
        continue
    try:
        text = data.decode("utf-8")
    except UnicodeDecodeError:
        sys.exit(f"check_placeholders: {file} is neither UTF-8 text nor binary")
    read += 1
    for number, line in enumerate(text.splitlines(), 1):
        for match in PLACEHOLDER.finditer(line):
            print(f"{file}:{number}: placeholder {match.group()}")
            found += 1

print(f"placeholders: {found} in {read} text files ({binary} binary files left out)")
sys.exit(1 if found or not read else 0)
