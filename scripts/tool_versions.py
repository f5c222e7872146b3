#!/usr/bin/env python3
"""Versions of the open tools that the sign-off command calls.

Two builds can print the same version and still read a design differently, so
each tool is recorded by its version line and by the checksum of the program
that PATH gives. --write FILE records them; --check FILE prints every line
that differs from the record and exits 0, since a new tool is not a fault of
the design but must be told apart from a change of it.
"""
import argparse
import hashlib
import os
import shutil
import subprocess
import sys

# name, command that prints the version, program whose checksum is taken
TOOLS = [
    ("signoff", ["signoff", "--version"], "signoff"),
    ("Yosys", ["yosys", "-V"], "yosys.bin"),
    ("ABC", ["yosys-abc", "-q", "version"], "yosys-abc"),
    ("OpenROAD", ["openroad", "-version"], "openroad"),
    ("OpenSTA", ["sta", "-version"], "sta"),
    ("KLayout", ["klayout", "-v"], "klayout"),
    ("Magic", ["magic", "--version"], "magic"),
    ("Verilator", ["verilator", "--version"], "verilator:bin/verilator_bin"),
    ("C compiler", ["cc", "--version"], "cc"),
]


def version_line(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60, stdin=subprocess.DEVNULL)
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"not run ({error.__class__.__name__})"
    lines = [line.strip() for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    return lines[0] if lines else f"no output (exit {result.returncode})"


def checksum(program):
    # A Verilator wrapper runs the program under its own root, which may not be the one on PATH.
    if ":" in program:
        wrapper, _, inside = program.partition(":")
        root = subprocess.run([wrapper, "--getenv", "VERILATOR_ROOT"], capture_output=True, text=True,
                              stdin=subprocess.DEVNULL).stdout.strip()
        path = os.path.join(root, inside) if root and os.path.exists(os.path.join(root, inside)) else None
    else:
        path = shutil.which(program)
    if not path:
        return "not found", ""
    path = os.path.realpath(path)
    digest = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16], path


def read_record(path):
    record = {}
    with open(path) as f:
        for line in f:
            if line.startswith("#") or not line.strip():
                continue
            name, version, digest, program = line.rstrip("\n").split("\t")
            record[name] = (version, digest, program)
    return record


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--write", metavar="FILE")
    group.add_argument("--check", metavar="FILE")
    args = parser.parse_args()

    found = {}
    for name, command, program in TOOLS:
        digest, path = checksum(program)
        found[name] = (version_line(command), digest, path)

    if args.write:
        with open(args.write, "w") as f:
            f.write("# Open tools that the sign-off command calls: name, version line, sha256 (first 16),\n")
            f.write("# program. Written by scripts/tool_versions.py --write; make tool-versions compares.\n")
            for name, (version, digest, path) in found.items():
                f.write(f"{name}\t{version}\t{digest}\t{path}\n")
        return 0

    record = read_record(args.check)
    differs = 0
    for name, (version, digest, path) in found.items():
        if name not in record:
            print(f"tool-versions: {name} is not in {args.check}: {version} ({digest}, {path})")
            differs += 1
        elif record[name][:2] != (version, digest):
            old_version, old_digest, old_path = record[name]
            print(f"tool-versions: {name} differs from {args.check}: {version} ({digest}, {path}), "
                  f"recorded {old_version} ({old_digest}, {old_path})")
            differs += 1
    if differs:
        print(f"tool-versions: {differs} of {len(found)} tools differ from the record; a sign-off result that "
              "differs from a recorded run may come from them")
    else:
        print(f"tool-versions: all {len(found)} tools as recorded in {args.check}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
