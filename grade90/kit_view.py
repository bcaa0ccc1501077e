#!/usr/bin/env python3
"""Lay out the updated kit for the 90 MHz grade as the flow scripts read a kit.

The frozen flow scripts read their cells from $PLATFORM_DIR/lef, their wire
estimates from $PLATFORM_DIR/setRC.tcl, their Liberty from
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib and their extraction rules
from $PDK_ROOT/sky130A/libs.tech/openlane. This script builds a platform
folder and a kit root in which those paths hold the updated kit (the files
that eco/kit_update.py writes), and everything else links to the installed
platform and kit. The grade then runs those scripts unchanged, and synthesis
reads the same copies.

The updated kit keeps the drive-0 variants of the withdrawn cells, but keeps
them out of use. Here every cell named in its dont_use.txt is marked
'dont_use : true' in the Liberty copies, so that neither synthesis nor
repair picks one.

Usage: kit_view.py --kit UPDATED_KIT --pdk-root PDK_ROOT --flow-home FLOW_HOME --out DIR
"""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
RULES = [f"rules.openrcx.sky130A.{rc}.calibre" for rc in ("min", "nom", "max")]


class ViewError(Exception):
    pass


def mark_dont_use(text, names, source):
    """Add 'dont_use : true ;' as the first line of each named cell group."""
    marked = set()

    def mark(match):
        name = match.group(2)
        if name not in names:
            return match.group(0)
        marked.add(name)
        return f'{match.group(0)}\n{match.group(1)}    dont_use : true ;'

    text = re.sub(r'^([ \t]*)cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', mark, text, flags=re.M)
    missing = sorted(names - marked)
    if missing:
        raise ViewError(f"{source}: no cell group for {', '.join(missing)}")
    return text


def link(target, path):
    if path.is_symlink() or path.exists():
        path.unlink()
    path.symlink_to(target)


def build(kit, pdk_root, flow_home, out):
    names = set((kit / "dont_use.txt").read_text().split())
    if not names:
        raise ViewError(f"{kit / 'dont_use.txt'} names no cell")

    platform_src = flow_home / "platforms" / "sky130hd"
    platform = out / "flow_home" / "platforms" / "sky130hd"
    cells = out / "pdk" / "sky130A" / "libs.ref" / "sky130_fd_sc_hd"
    tech = out / "pdk" / "sky130A" / "libs.tech"
    if out.exists():
        shutil.rmtree(out)
    for folder in (platform / "lef", cells / "lib", tech / "openlane"):
        folder.mkdir(parents=True)

    # Platform: the updated LEFs and wire estimates, the rest as installed
    for entry in sorted(platform_src.iterdir()):
        if entry.name in ("lef", "setRC.tcl"):
            continue
        link(entry.resolve(), platform / entry.name)
    for entry in sorted((platform_src / "lef").iterdir()):
        updated = kit / "lef" / entry.name
        link((updated if updated.exists() else entry).resolve(), platform / "lef" / entry.name)
    link((kit / "setRC.tcl").resolve(), platform / "setRC.tcl")

    # Kit root: updated cell Liberty with the drive-0 variants out of use,
    # updated extraction rules, and the installed memories and cell layouts
    for corner in CORNERS:
        source = kit / "lib" / f"sky130_fd_sc_hd__{corner}.lib"
        text = mark_dont_use(source.read_text(), names, source)
        (cells / "lib" / source.name).write_text(text)
    for entry in sorted((pdk_root / "sky130A" / "libs.ref" / "sky130_fd_sc_hd").iterdir()):
        if entry.name != "lib":
            link(entry.resolve(), cells / entry.name)
    for entry in sorted((pdk_root / "sky130A" / "libs.ref").iterdir()):
        if entry.name != "sky130_fd_sc_hd":
            link(entry.resolve(), out / "pdk" / "sky130A" / "libs.ref" / entry.name)
    for entry in sorted((pdk_root / "sky130A" / "libs.tech").iterdir()):
        if entry.name != "openlane":
            link(entry.resolve(), tech / entry.name)
    for entry in sorted((pdk_root / "sky130A" / "libs.tech" / "openlane").iterdir()):
        updated = kit / "rcx" / entry.name
        link((updated if entry.name in RULES else entry).resolve(), tech / "openlane" / entry.name)
    for rule in RULES:
        if not (kit / "rcx" / rule).exists():
            raise ViewError(f"{kit / 'rcx' / rule} is missing")

    (out / "kit_view.txt").write_text(
        "updated kit for the 90 MHz grade, written by grade90/kit_view.py\n"
        f"dont_use marked in {len(CORNERS)} Liberty copies: {' '.join(sorted(names))}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", required=True, type=Path)
    parser.add_argument("--pdk-root", required=True, type=Path)
    parser.add_argument("--flow-home", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    try:
        build(args.kit, args.pdk_root, args.flow_home, args.out)
    except (ViewError, OSError) as error:
        print(f"kit_view: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
