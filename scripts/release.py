#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
REGISTER = re.compile(r"localparam\s+logic\s*\[31:0\]\s*DESIGN_VERSION\s*=\s*32'h([0-9A-Fa-f_]+)\s*;")
CHECKSUM = re.compile(r"^([0-9a-f]{64})  (\S+)$")
KINDS = ((".bit", "JTAG bitstream"), ("_flash.bin", "flash image"), ("_pins.csv", "pin table"))

# ISC_PROGRAM_USERCODE with its CRC flag, the code and the CRC, then EBR_ADDRESS or ISC_PROGRAM_DONE
USERCODE_COMMAND = re.compile(rb"\xC2\x80\x00\x00(.{4})..[\xF6\x5E]", re.S)


class ReleaseError(Exception):
    pass


def read_version(version_path, register_path):
    with open(version_path) as handle:
        text = handle.read()
    match = re.fullmatch(r"(\d+)\.(\d+)\n?", text)
    if not match:
        raise ReleaseError("%s does not hold a version of the form major.minor: %r" % (version_path, text))
    major, minor = int(match.group(1)), int(match.group(2))
    if major > 0xFFFF or minor > 0xFFFF:
        raise ReleaseError("version %d.%d does not fit the VERSION register" % (major, minor))

    # major in bits 31:16, minor in 15:0, as the VERSION register reads
    usercode = major << 16 | minor

    with open(register_path) as handle:
        found = REGISTER.findall(handle.read())
    if len(found) != 1:
        raise ReleaseError("%s holds %d DESIGN_VERSION constants, expected exactly one"
                           % (register_path, len(found)))
    register = int(found[0].replace("_", ""), 16)
    if register != usercode:
        raise ReleaseError("%s gives version %d.%d, register 0x%08X, but DESIGN_VERSION is 0x%08X"
                           % (version_path, major, minor, usercode, register))
    return "%d.%d" % (major, minor), usercode


def bitstream_usercode(path):
    with open(path, "rb") as handle:
        found = USERCODE_COMMAND.findall(handle.read())
    if len(found) != 1:
        raise ReleaseError("%s has %d USERCODE commands, expected exactly one" % (path, len(found)))
    return int.from_bytes(found[0], "big")


def read_checksums(folder, document=None):
    path = os.path.join(folder, "SHA256SUMS")
    checksums = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = CHECKSUM.match(line.rstrip("\n"))
            if not match:
                raise ReleaseError("%s line %d: cannot parse: %s" % (path, number, line.strip()))
            checksums[match.group(2)] = match.group(1)
    # the hand-off document is written into the folder it describes, so it has no checksum of its own
    skipped = {"SHA256SUMS"}
    if document and os.path.dirname(os.path.abspath(document)) == os.path.abspath(folder):
        skipped.add(os.path.basename(document))
    files = sorted(name for name in os.listdir(folder) if name not in skipped)
    if sorted(checksums) != files:
        raise ReleaseError("SHA256SUMS lists %s, the folder holds %s" % (", ".join(sorted(checksums)), ", ".join(files)))
    for name, expected in checksums.items():
        with open(os.path.join(folder, name), "rb") as handle:
            if hashlib.sha256(handle.read()).hexdigest() != expected:
                raise ReleaseError("%s does not match its line in SHA256SUMS" % name)
    return checksums


def release_files(checksums):
    files = []
    for suffix, kind in KINDS:
        names = [name for name in checksums if name.endswith(suffix)]
        if len(names) != 1:
            raise ReleaseError("expected exactly one %s (*%s), found %d" % (kind, suffix, len(names)))
        files.append((names[0], kind))
    if len(checksums) != len(files):
        raise ReleaseError("the folder holds files other than the hand-off: %s"
                           % ", ".join(sorted(set(checksums) - {name for name, _ in files})))
    return files


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise ReleaseError("git %s failed: %s" % (" ".join(arguments), result.stderr.strip()))
    return result.stdout.strip()


def files_section(folder, files, checksums, commit, version, usercode):
    rows = [("File", "Bytes", "SHA-256", "Commit")]
    for name, _ in files:
        rows.append(("``%s``" % name, "{:,}".format(os.path.getsize(os.path.join(folder, name))),
                     checksums[name], commit))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    text = ("The files of release %s (USERCODE 0x%08X) come from ``make release`` on\n"
            "commit %s, and ``scripts/release.py`` rewrites this section at the end of\n"
            "every run. ``SHA256SUMS`` in the same folder holds the checksums in the form\n"
            "that ``sha256sum -c`` reads.\n\n" % (version, usercode, commit))
    return text + "\n".join(lines) + "\n"


def write_section(doc, heading, body):
    with open(doc) as handle:
        text = handle.read()
    marker = "\n%s\n%s\n" % (heading, "-" * len(heading))
    if marker not in text:
        raise ReleaseError("%s has no section %s" % (doc, heading))
    start = text.index(marker) + len(marker)
    following = re.search(r"\n[^\n]+\n[-=~]{3,}\n", text[start:])
    end = start + following.start() + 1 if following else len(text)
    with open(doc, "w") as handle:
        handle.write(text[:start] + "\n" + body + ("\n" if following else "") + text[end:])


def handoff(arguments):
    version, usercode = read_version(arguments.version_file, arguments.register_file)
    checksums = read_checksums(arguments.folder, arguments.doc)
    files = release_files(checksums)

    for name, kind in files:
        path = os.path.join(arguments.folder, name)
        if kind != "pin table" and bitstream_usercode(path) != usercode:
            raise ReleaseError("%s carries USERCODE 0x%08X, expected 0x%08X"
                               % (name, bitstream_usercode(path), usercode))
        if kind == "flash image" and os.path.getsize(path) > arguments.flash_bytes:
            raise ReleaseError("%s takes %d bytes, more than the flash's %d"
                               % (name, os.path.getsize(path), arguments.flash_bytes))

    commit = git("rev-parse", "--short=7", "HEAD")
    write_section(arguments.doc, "Files", files_section(arguments.folder, files, checksums, commit, version, usercode))
    for name, kind in files:
        print("release: %-20s %10d bytes  %s" % (name, os.path.getsize(os.path.join(arguments.folder, name)), kind))
    print("release: %s from commit %s, USERCODE 0x%08X, table written to %s"
          % (version, commit, usercode, arguments.doc))


def main():
    parser = argparse.ArgumentParser(description="Check and record the release hand-off.")
    parser.add_argument("--version-file", default=os.path.join(ROOT, "VERSION"))
    parser.add_argument("--register-file", default=os.path.join(ROOT, "rtl", "host", "register_file.sv"))
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("usercode", help="print the USERCODE of VERSION in decimal, as ecppack takes it")
    record = commands.add_parser("handoff", help="check the release folder and write the file table")
    record.add_argument("--folder", required=True)
    record.add_argument("--flash-bytes", type=int, required=True)
    record.add_argument("--doc", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "usercode":
            version, usercode = read_version(arguments.version_file, arguments.register_file)
            print("release: version %s, USERCODE 0x%08X" % (version, usercode), file=sys.stderr)
            print(usercode)
        else:
            handoff(arguments)
    except (OSError, ReleaseError) as error:
        print("release: FAIL: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
