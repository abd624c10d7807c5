#!/usr/bin/env python3
"""What a make signoff step read, and whether any of it changed: step_manifest.py record|check"""

import argparse
import hashlib
import json
import os
import re
import sys

# Paths that say nothing about a step's inputs: kernel views, scratch space and the steps' own records
SKIPPED_PREFIXES = ("/proc/", "/sys/", "/dev/", "/tmp/", "/var/tmp/", "/run/")

# The makefiles are read by every step that runs make. A step's own part of them is its dry-run
# recipe, recorded as an entry of its own, so that adding a step elsewhere in the graph reruns nothing.
MAKEFILE = re.compile(r"(^|/)(Makefile|[^/]+\.mk)$")

CALL = re.compile(r"^(\d+) +(openat|open|execve|newfstatat|stat|lstat|statx|access|faccessat2?|readlink)"
                  r"\((.*)\) += (.*)$")
STRING = re.compile(r'"((?:[^"\\]|\\.)*)"')
FD_PATH = re.compile(r"^\d+<(.*)>$")
WRITE_FLAGS = ("O_WRONLY", "O_RDWR", "O_CREAT", "O_TRUNC")
DIRFD = re.compile(r"^\d+<(.*)>$")


def unescape(text):
    return bytes(text, "utf-8").decode("unicode_escape").encode("latin-1").decode("utf-8", "replace")


def file_digest(path):
    with open(path, "rb") as stream:
        return hashlib.file_digest(stream, "sha256").hexdigest()


def state(path, prefix=None):
    """The content key of one path: a file's hash (or that of its lines with a prefix), a folder's
    sorted listing, or its absence"""
    if prefix is not None:
        if not os.path.isfile(path):
            return f"rows:{prefix}:absent"
        with open(path, errors="replace") as stream:
            rows = "".join(line for line in stream if line.startswith(prefix))
        return f"rows:{prefix}:" + hashlib.sha256(rows.encode()).hexdigest()
    if os.path.isdir(path):
        names = "\n".join(sorted(os.listdir(path)))
        return "dir:" + hashlib.sha256(names.encode()).hexdigest()
    if os.path.isfile(path):
        return "file:" + file_digest(path)
    if os.path.lexists(path):
        return "other"
    return "absent"


def parse_trace(trace, cwd):
    """Paths read, looked up but absent, and written, from strace -f -y output"""
    read, absent, written = set(), set(), set()
    # strace splits a call across lines when another process interrupts it: keep such lines apart
    pending = {}
    with open(trace, errors="replace") as stream:
        for line in stream:
            line = line.rstrip("\n")
            if not line:
                continue
            resumed = re.match(r"^(\d+) +<\.\.\. (\w+) resumed>(.*)$", line)
            if resumed:
                pid = resumed.group(1)
                if pid not in pending:
                    raise ValueError(f"resumed call without its start: {line}")
                line = pending.pop(pid) + resumed.group(3)
            elif line.endswith("<unfinished ...>"):
                pid = line.split()[0]
                pending[pid] = line[: -len("<unfinished ...>")].rstrip()
                continue
            if re.match(r"^\d+ +(\+\+\+|---) ", line):
                continue
            call = CALL.match(line)
            if not call:
                raise ValueError(f"unparsed trace line: {line}")
            _, name, arguments, result = call.groups()
            strings = STRING.findall(arguments)
            if not strings or not strings[0]:
                continue
            path = unescape(strings[0])
            if not path.startswith("/"):
                # relative to the call's folder descriptor where it names one, else to the step's folder
                base = DIRFD.match(arguments.split(", ")[0]) if name not in ("open", "execve", "stat", "lstat",
                                                                            "access", "readlink") else None
                path = os.path.join(base.group(1) if base else cwd, path)
            path = os.path.normpath(path)
            failed = result.startswith("-1 ")
            if name in ("openat", "open"):
                flags = arguments.split(", ")[2] if name == "openat" else arguments.split(", ")[1]
                if failed:
                    if "ENOENT" in result and not any(flag in flags for flag in WRITE_FLAGS):
                        absent.add(path)
                    continue
                fd_path = FD_PATH.match(result.strip())
                real = fd_path.group(1) if fd_path else path
                if any(flag in flags for flag in WRITE_FLAGS):
                    written.update((path, real))
                else:
                    read.add(real)
            elif name == "execve":
                if not failed:
                    read.add(path)
                elif "ENOENT" in result:
                    absent.add(path)
            elif failed and "ENOENT" in result:
                absent.add(path)
    for pid, line in pending.items():
        raise ValueError(f"call never finished in the trace: {line}")
    return read, absent, written


def skipped(path, excluded):
    if path.startswith(SKIPPED_PREFIXES) or MAKEFILE.search(path):
        return True
    return any(path == prefix or path.startswith(prefix.rstrip("/") + "/") for prefix in excluded)


def record(arguments):
    cwd = os.getcwd()
    excluded = [os.path.abspath(path) for path in arguments.exclude]
    read, absent, written = parse_trace(arguments.trace, cwd)
    # A file that several steps share a row each of, such as sign-off's record, is keyed on the rows
    # of this step alone
    row_files = {}
    for item in arguments.rows:
        path, prefix = item.split("=", 1)
        row_files[os.path.realpath(path)] = prefix
    entries = {}
    for path, prefix in row_files.items():
        entries[path] = state(path, prefix)
    for path in sorted(read | absent):
        if path in written or path in row_files or skipped(path, excluded):
            continue
        # Whatever changed while the step ran is its own output (or a neighbour's), not its input
        try:
            if os.lstat(path).st_mtime >= arguments.start:
                continue
        except FileNotFoundError:
            pass
        # Folders are left out: make lists the project's folders for its wildcards, and a new file in
        # one would rerun every step. A step that globs a folder sees only the files it opens.
        if os.path.isdir(path):
            continue
        entries[path] = state(path)
    if not entries:
        raise ValueError("the trace names no input at all")
    manifest = {"command": arguments.command, "recipe": open(arguments.recipe).read() if arguments.recipe else "",
                "entries": entries}
    with open(arguments.output, "w") as stream:
        json.dump(manifest, stream, indent=0, sort_keys=True)
    print(f"{len(entries)} inputs recorded")


def check(arguments):
    manifest = json.load(open(arguments.manifest))
    if manifest["command"] != arguments.command:
        print("the command changed")
        return 1
    recipe = open(arguments.recipe).read() if arguments.recipe else ""
    if manifest["recipe"] != recipe:
        print("the recipe changed")
        return 1
    for path, key in manifest["entries"].items():
        now = state(path, key.split(":")[1]) if key.startswith("rows:") else state(path)
        if now != key:
            print(f"changed: {path} ({key.split(':')[0]} -> {now.split(':')[0]})")
            return 1
    print(f"{len(manifest['entries'])} inputs unchanged")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="action", required=True)
    recording = commands.add_parser("record")
    recording.add_argument("--trace", required=True)
    recording.add_argument("--start", type=float, required=True)
    recording.add_argument("--command", required=True)
    recording.add_argument("--recipe")
    recording.add_argument("--exclude", action="append", default=[])
    recording.add_argument("--rows", action="append", default=[], help="PATH=PREFIX")
    recording.add_argument("--output", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--manifest", required=True)
    checking.add_argument("--command", required=True)
    checking.add_argument("--recipe")
    arguments = parser.parse_args()
    try:
        if arguments.action == "record":
            record(arguments)
            return 0
        return check(arguments)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"step_manifest.py: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
