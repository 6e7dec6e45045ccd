#!/usr/bin/env python3
# ============================================================================
# stamp.py : content hash of a stage's inputs and settings
# ============================================================================

import hashlib
import sys
from pathlib import Path

# Usage: stamp.py STAMP FILE... -- NAME=VALUE...
# The stamp is rewritten only when the hash changes, so make reruns a stage
# when the content of an input changes and never for a newer date alone.

stamp = Path(sys.argv[1])
arguments = sys.argv[2:]
split = arguments.index("--") if "--" in arguments else len(arguments)
files, settings = arguments[:split], arguments[split + 1:]

digest = hashlib.sha256()
for name in files:
    path = Path(name)
    if not path.is_file():
        sys.exit(f"stamp: ERROR: input {name} of {stamp.name} does not exist")
    digest.update(name.encode() + b"\0")
    with path.open("rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
for setting in settings:
    digest.update(b"\1" + setting.encode())

line = digest.hexdigest() + "\n"
if not stamp.is_file() or stamp.read_text() != line:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)
