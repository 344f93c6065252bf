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


def own_files(top, tile, by_name):
    """The top's files without the tile, keeping the modules that the top's
    own files instantiate as well. A file is the tile's by its path, or by
    its name where the top reads its own copy of the tile's sources."""
    key = (lambda name: Path(name).name) if by_name else (lambda name: name)
    tile_files = {key(name) for name in tile["files"]}
    own = [name for name in top["files"] if key(name) not in tile_files]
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
    parser.add_argument("--by-name", action="store_true",
                        help="take the block's files by name, where the level reads its own copy of them")
    arguments = parser.parse_args()

    design = read_design(arguments.design)
    if arguments.without:
        files = own_files(design, read_design(arguments.without), arguments.by_name)
    else:
        files = design["files"]
    print(" ".join(files))


if __name__ == "__main__":
    main()
