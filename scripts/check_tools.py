#!/usr/bin/env python3
"""Check that every program the full runs call is installed, before any of them starts."""
import shutil
import sys

TOOLS = {
    "yosys": "the machine image",
    "nextpnr-ecp5": "the machine image",
    "ecppack": "the machine image",
    "verilator": "the machine image",
    "iverilog": "the machine image",
    "vvp": "the machine image",
    "g++": "Debian package g++",
    "cc": "Debian package gcc",
    "rumur": "Debian package rumur",
    "sby": "the machine image",
    "yosys-abc": "the machine image",
    "yices-smt2": "the machine image",
    "make": "Debian package make",
    "git": "Debian package git",
    "rsvg-convert": "Debian package librsvg2-bin",
}


def main():
    missing = [f"{tool} ({source})" for tool, source in TOOLS.items() if shutil.which(tool) is None]
    for entry in missing:
        print(f"FAIL: {entry} is not installed")
    if missing:
        print("install the Debian packages with apt-get install, as .ci/run does, and rumur, which CI does not need")
        return 1
    print(f"{len(TOOLS)} tools found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
