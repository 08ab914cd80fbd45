#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stage_stamp.py
# Content stamp of one layout stage
# ----------------------------------------------------------------------

import argparse
import hashlib
import os
import sys
import tempfile


def file_hash(path, fault):
    if fault == "names":
        return hashlib.sha256(path.encode()).hexdigest()
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def manifest(files, settings, fault):
    lines = [f"file {file_hash(path, fault)} {path}" for path in sorted(set(files))]
    for setting in sorted(set(settings)):
        name, _, value = setting.partition("=")
        lines.append(f"setting {name}={' '.join(value.split())}")
    body = "".join(line + "\n" for line in lines)
    return f"sha256 {hashlib.sha256(body.encode()).hexdigest()}\n" + body


def entry_names(text):
    names = {}
    for line in text.splitlines()[1:]:
        kind, _, rest = line.partition(" ")
        if kind == "file":
            names[rest.partition(" ")[2]] = line
        elif kind == "setting":
            names[rest.partition("=")[0]] = line
    return names


def changed_names(old, new):
    before = entry_names(old)
    after = entry_names(new)
    names = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
    shown = ", ".join(names[:4])
    if len(names) > 4:
        shown += f" and {len(names) - 4} more"
    return shown


def main():
    parser = argparse.ArgumentParser(description="rewrite a stage's stamp only when the content of its source "
                                     "files or the value of its settings changes")
    parser.add_argument("stamp", help="stamp file, build/LEVEL/stamps/STAGE.hash")
    parser.add_argument("files", nargs="*", help="source files that the stage reads")
    parser.add_argument("--setting", action="append", default=[], metavar="NAME=VALUE",
                        help="a setting that the stage reads, as make expanded it")
    parser.add_argument("--fault", choices=["names", "always"],
                        help="planted fault: hash file names in place of content, or rewrite on every call")
    args = parser.parse_args()
    label = os.path.splitext(os.path.relpath(args.stamp, "build"))[0].replace("/stamps/", "/")

    if not args.files:
        print(f"stamp {label}: no source files given")
        return 2
    bad = [setting for setting in args.setting if "=" not in setting]
    if bad:
        print(f"stamp {label}: setting without a value: {bad[0]}")
        return 2
    try:
        text = manifest(args.files, args.setting, args.fault)
    except OSError as error:
        print(f"stamp {label}: cannot read {error.filename}: {error.strerror}")
        return 2

    try:
        with open(args.stamp) as stamp:
            old = stamp.read()
    except FileNotFoundError:
        old = None
    if old == text and args.fault != "always":
        return 0

    # Written beside the stamp and renamed, so that an interrupted call
    # leaves the old stamp or the new one
    folder = os.path.dirname(args.stamp) or "."
    os.makedirs(folder, exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=".stamp.")
    os.fchmod(handle, 0o644)
    with os.fdopen(handle, "w") as out:
        out.write(text)
    os.replace(temporary, args.stamp)

    if old is None:
        print(f"stamp {label}: written")
    elif old == text:
        print(f"stamp {label}: rewritten unchanged")
    else:
        print(f"stamp {label}: changed {changed_names(old, text)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
