#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_manifest.py
# Checksum and description of every hand-off file
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import sys

MODE_NAMES = {
    "func": "functional mode",
    "bist": "at-speed BIST mode",
    "shift": "scan shift mode",
    "capture": "scan capture (shift clocks, test_mode 1, scan_en 0)",
}


def expected_files(modes, corners, masks):
    """Every file of the folder with its one-line description."""
    files = {
        "lane_pair.lef": "partition abstract: pins on the south edge, M1 to M6 closed, VDD and VSS on the M6 straps",
        "lane_pair.gds": "routed partition stream with the kit's cells; the SRAM macro cells are empty",
        "lane_pair.v": "routed partition netlist with scan inserted",
        "lane_pair.spef": "partition parasitics; ASAP7 has one RC rule set, so this file serves SS, TT and FF",
        "lane_pair.chains": "partition scan chains in shift order",
        "vector_engine.lef": "top abstract: no pin on the east edge, M1 to M9 closed, VDD and VSS on the M9 straps",
        "vector_engine_top.gds": "routed top stream with the lane_pair cell left empty",
        "vector_engine.gds": "flat stream with the routed partition merged into its eight instances",
        "vector_engine.v": "routed top netlist with scan inserted, partitions as cells",
        "vector_engine_flat.v": "flat netlist: lane_pair.v followed by vector_engine.v",
        "vector_engine.spef": "parasitics of the top's own nets; one RC rule set, so it serves SS, TT and FF",
        "vector_engine.chains": "top scan chains in shift order",
        "test.rst": "BIST and scan port description",
    }
    for mode in modes:
        files[f"lane_pair_{mode}.sdc"] = \
            f"partition constraints and port budgets of the {MODE_NAMES[mode]}, resolved at SS in its view session"
        for corner in corners:
            files[f"lane_pair_{mode}_{corner}.sdc"] = \
                f"partition constraints and port budgets of the {MODE_NAMES[mode]}, resolved at {corner}"
            files[f"lane_pair_{mode}_{corner}.lib"] = \
                f"partition timing view, {MODE_NAMES[mode]}, {corner}, port checks raised to the timer's"
            files[f"vector_engine_{mode}_{corner}.sdc"] = \
                f"top constraints of the {MODE_NAMES[mode]}, resolved on the flat design at {corner}; " \
                "read with the flat netlist"
            files[f"vector_engine_{mode}_{corner}.lib"] = \
                f"top timing view, {MODE_NAMES[mode]}, {corner}, port checks raised to the timer's, " \
                "resets to their delay bound"
    if masks:
        files["mask_changes.txt"] = "layers of the flat stream that differ from the base release's, each allowed"
    return files


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Writes MANIFEST and SHA256SUMS of the hand-off folder")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--modes", nargs="+", required=True, choices=sorted(MODE_NAMES))
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--mask-changes", action="store_true",
                        help="a metal-only release: the folder holds the layer comparison with its base")
    args = parser.parse_args()

    files = expected_files(args.modes, args.corners, args.mask_changes)
    present = set(os.listdir(args.folder)) - {"MANIFEST", "SHA256SUMS"}
    missing = sorted(set(files) - present)
    unknown = sorted(present - set(files))
    empty = sorted(name for name in set(files) & present if os.path.getsize(os.path.join(args.folder, name)) == 0)
    if missing or unknown or empty:
        for name in missing:
            print(f"handoff manifest: {name} is missing")
        for name in unknown:
            print(f"handoff manifest: {name} has no description")
        for name in empty:
            print(f"handoff manifest: {name} is empty")
        sys.exit(1)

    sums = {name: checksum(os.path.join(args.folder, name)) for name in sorted(files)}
    width = max(len(name) for name in files)
    with open(os.path.join(args.folder, "SHA256SUMS"), "w") as handle:
        for name, value in sums.items():
            handle.write(f"{value}  {name}\n")
    with open(os.path.join(args.folder, "MANIFEST"), "w") as handle:
        handle.write("# File, SHA-256 and contents of the hand-off of vector_engine; "
                     "SHA256SUMS holds the sums for sha256sum -c\n")
        for name, value in sums.items():
            handle.write(f"{name:{width}s}  {value}  {files[name]}\n")
    print(f"handoff manifest: {len(files)} files in {args.folder}")


if __name__ == "__main__":
    main()
