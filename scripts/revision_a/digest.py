#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(\S+)")


def fail(message):
    print(f"revision A digest: MISS {message}")
    sys.exit(1)


def read_inputs(list_file):
    names = []
    with open(list_file) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                names.append(line)
    if not names:
        fail(f"{list_file} names no file")
    return names


def expand(name):
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        token = "$" + variable
        if name.startswith(token):
            if variable not in os.environ:
                fail(f"{variable} is not set, so {name} cannot be read")
            return os.environ[variable] + name[len(token):]
    return name


def file_hash(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    return digest.hexdigest()


# a project script sourced by a listed script must be listed too, so that the list
# cannot fall behind the scripts
def unlisted_sources(names):
    listed = set(names)
    missing = []
    for name in names:
        if not name.endswith(".tcl") or name.startswith("$"):
            continue
        with open(name) as handle:
            for line in handle:
                match = SOURCE.match(line)
                if not match:
                    continue
                sourced = match.group(1)
                if "$" in sourced:
                    continue
                if sourced not in listed:
                    missing.append(f"{name} sources {sourced}")
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("inputs", help="list of the files, one a line")
    parser.add_argument("--check", help="recorded digest file to compare with")
    parser.add_argument("--write", help="digest file to write")
    arguments = parser.parse_args()

    names = read_inputs(arguments.inputs)
    missing = unlisted_sources(names)
    if missing:
        fail("unlisted script: " + "; ".join(missing))

    lines = [f"{file_hash(expand(name))}  {name}" for name in names]
    total = hashlib.sha256(("\n".join(lines) + "\n").encode()).hexdigest()

    if arguments.write:
        with open(arguments.write, "w") as handle:
            handle.write(f"# written by scripts/revision_a/digest.py from {arguments.inputs}\n")
            handle.write("\n".join(lines) + "\n")
            handle.write(f"digest {total}\n")
    print(f"revision A digest: {total} over {len(names)} files")

    if arguments.check:
        recorded = {}
        recorded_total = None
        with open(arguments.check) as handle:
            for line in handle:
                line = line.rstrip("\n")
                if not line or line.startswith("#"):
                    continue
                if line.startswith("digest "):
                    recorded_total = line.split()[1]
                    continue
                parts = line.split("  ", 1)
                if len(parts) != 2 or len(parts[0]) != 64:
                    fail(f"{arguments.check}: unparsed line: {line}")
                recorded[parts[1]] = parts[0]
        if recorded_total is None:
            fail(f"{arguments.check} has no digest line")
        current = {line.split("  ", 1)[1]: line.split("  ", 1)[0] for line in lines}
        for name in sorted(set(recorded) | set(current)):
            if recorded.get(name) != current.get(name):
                state = "added" if name not in recorded else "removed" if name not in current else "changed"
                print(f"revision A digest: {state} {name}")
        if total != recorded_total:
            fail(f"digest {total} differs from the recorded {recorded_total}; rebuild revision A "
                 "from an empty build folder and match its stage hashes before recording it")
        print("revision A digest: equal to the recorded one")


if __name__ == "__main__":
    main()
