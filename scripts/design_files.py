#!/usr/bin/env python3
# ==============================================================================
# design_files.py  RTL file lists of a level for make
# ==============================================================================

import argparse
import json
import re
from pathlib import Path


def read_design(path):
    with open(path) as handle:
        return json.load(handle)


def module_name(path):
    return Path(path).stem


def own_files(top, tile):
    """The top's files without the tile, keeping the modules that the top's
    own files instantiate as well. A file is the tile's by its name, since a
    derivative's top reads its own copy of the tile's sources."""
    tile_files = {Path(name).name for name in tile["files"]}
    own = [name for name in top["files"] if Path(name).name not in tile_files]
    text = "\n".join(Path(name).read_text() for name in own)
    files = []
    for name in top["files"]:
        if name in own:
            files.append(name)
            continue
        module = module_name(name)
        if module == tile["top"]:
            continue
        if re.search(r"^\s*" + re.escape(module) + r"\b", text, re.MULTILINE):
            files.append(name)
    return files


def main():
    parser = argparse.ArgumentParser(description="RTL files of a level")
    parser.add_argument("design", help="design description of the level")
    parser.add_argument("--without", metavar="DESIGN",
                        help="design description of a hardened block that the level reads as a macro")
    arguments = parser.parse_args()

    design = read_design(arguments.design)
    if arguments.without:
        files = own_files(design, read_design(arguments.without))
    else:
        files = design["files"]
    print(" ".join(files))


if __name__ == "__main__":
    main()
