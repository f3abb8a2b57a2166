#!/usr/bin/env python3
"""Print the RTL file list of a design JSON, or nothing if the file is missing."""

import json
import pathlib
import sys

path = pathlib.Path(sys.argv[1])
if path.is_file():
    print(" ".join(json.loads(path.read_text())["files"]))
