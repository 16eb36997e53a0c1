#!/usr/bin/env python3
# Renamed copy of the reference RTL

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

NAME = "lockstep_reference"
DESIGNS = ("designs/tridymite_pcc.json", "designs/pcc_lane.json")
KIT_PREFIXES = ("sg13g2_", "RM_IHPSG13_")
PATCHED_FILE = re.compile(r"^\+\+\+ b/(\S+)", re.M)
DECLARATION = re.compile(r"^\s*(module|package|interface|program)\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)", re.M)


def fail(reason):
    print(f"FAIL {NAME} {reason}")
    sys.exit(1)


def git_show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"no {path} in commit {commit}: {result.stderr.strip()}")
    return result.stdout


# Apply a patch to the commit's sources, exactly and without fuzz, and
# return the files that it changed
def apply_patch(commit, patch, text, sources):
    targets = PATCHED_FILE.findall(text)
    if not targets:
        fail(f"{patch} changes no file")
    outside = [path for path in targets if path not in sources]
    if outside:
        fail(f"{patch} changes files that the design descriptions do not list: {' '.join(outside)}")
    with tempfile.TemporaryDirectory() as work:
        for path in targets:
            os.makedirs(os.path.join(work, os.path.dirname(path)), exist_ok=True)
            with open(os.path.join(work, path), "w") as file:
                file.write(sources[path])
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", work], input=text, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply to the sources of {commit[:12]}: "
                 f"{' | '.join((result.stdout + result.stderr).strip().splitlines()[-3:])}")
        for path in targets:
            with open(os.path.join(work, path)) as file:
                sources[path] = file.read()
    return targets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True)
    parser.add_argument("--patch", help="patch in the commit, applied to its sources")
    parser.add_argument("--mend", action="append", default=[],
                        help="patch in this checkout, applied after --patch (repeatable)")
    parser.add_argument("--suffix", default="_reference")
    parser.add_argument("--out", required=True, help="folder for the renamed sources and their file list")
    args = parser.parse_args()

    # Resolve the commit
    result = subprocess.run(["git", "rev-parse", "--verify", "--quiet", f"{args.commit}^{{commit}}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"commit {args.commit} is not in this repository")
    commit = result.stdout.strip()
    print(f"reference RTL from commit {commit[:12]} ({args.commit})")

    # Read the sources that the commit's own design descriptions list, top first
    files = []
    for design in DESIGNS:
        try:
            listed = json.loads(git_show(commit, design))["files"]
        except (ValueError, KeyError) as error:
            fail(f"cannot read the file list of {design} at {args.commit}: {error}")
        for path in listed:
            if path not in files:
                files.append(path)
    if not files:
        fail(f"the design descriptions at {args.commit} list no files")
    sources = {path: git_show(commit, path) for path in files}
    print(f"  {len(files)} files listed")

    # Apply the commit's own patch
    label = commit
    if args.patch:
        patched = apply_patch(commit, args.patch, git_show(commit, args.patch), sources)
        label = f"{commit}+{os.path.basename(args.patch)}"
        print(f"  {args.patch} of the same commit applied to {' '.join(patched)}")

    # Apply the mends of later releases from this checkout
    for mend in args.mend:
        try:
            with open(mend) as file:
                text = file.read()
        except OSError as error:
            fail(f"cannot read {mend}: {error}")
        patched = apply_patch(commit, mend, text, sources)
        label = f"{label}+{os.path.basename(mend)}"
        print(f"  {mend} applied to {' '.join(patched)}")

    # Name the files that the current RTL has changed since the commit
    changed = []
    for path in files:
        try:
            with open(path) as file:
                if file.read() != sources[path]:
                    changed.append(path)
        except OSError:
            changed.append(path)
    print(f"  {len(files) - len(changed)} of {len(files)} files equal in the working tree"
          + (f", changed or gone: {' '.join(changed)}" if changed else ""))

    # Collect every declared design unit outside the kit
    declared = {}
    for path, text in sources.items():
        for kind, name in DECLARATION.findall(text):
            if name.startswith(KIT_PREFIXES):
                continue
            if name in declared:
                fail(f"{kind} {name} is declared in {declared[name]} and {path}")
            declared[name] = path
    if "tridymite_pcc" not in declared:
        fail("no module tridymite_pcc among the reference sources")
    print(f"  {len(declared)} modules and packages renamed with the suffix {args.suffix}")

    # Rename every use of those names as a whole word, and write the copy
    pattern = re.compile(r"\b(" + "|".join(sorted(map(re.escape, declared), key=len, reverse=True)) + r")\b")
    os.makedirs(os.path.join(args.out, "rtl"), exist_ok=True)
    written = []
    for path in files:
        text = pattern.sub(lambda match: match.group(1) + args.suffix, sources[path])
        for kind, name in DECLARATION.findall(text):
            if not name.startswith(KIT_PREFIXES) and not name.endswith(args.suffix):
                fail(f"{kind} {name} in {path} kept its name")
        target = os.path.join(args.out, "rtl", os.path.basename(path))
        with open(target, "w") as file:
            file.write(f"// Generated by scripts/lockstep_reference.py from {path} at commit {commit[:12]}"
                       + "".join(f" with {patch}" for patch in ([args.patch] if args.patch else []) + args.mend)
                       + "\n")
            file.write(text)
        written.append(target)

    with open(os.path.join(args.out, "files.f"), "w") as file:
        file.write("".join(f"{target}\n" for target in written))
    with open(os.path.join(args.out, "commit"), "w") as file:
        file.write(f"{label}\n")
    print(f"PASS {NAME} {len(written)} files in {args.out}, top tridymite_pcc{args.suffix}")


if __name__ == "__main__":
    main()
