#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff.py
# Hand-off package of the block with its manifest
# ----------------------------------------------------------------------
"""Collects the hand-off files into one folder and writes MANIFEST.

Each item is TARGET:SOURCE[:NAME], the make target that builds SOURCE
and the name it takes in the package. The sign-off report must exist and
must have judged the same layout files as the package holds. MANIFEST
gives the commit, whether the tree differed from it, the sign-off
verdict, and the SHA-256 and make target of every file.
"""
import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--signoff", required=True, help="report.json of the whole sign-off run")
    parser.add_argument("--item", action="append", default=[], help="TARGET:SOURCE[:NAME]")
    args = parser.parse_args()

    items = []
    for item in args.item + [f"signoff:{args.signoff}:signoff/report.json"]:
        target, source, *name = item.split(":")
        items.append((target, source, name[0] if name else os.path.basename(source)))
    missing = [source for _, source, _ in items if not os.path.isfile(source)]
    if missing:
        print("hand-off failed, missing: " + " ".join(missing))
        return 1

    with open(args.signoff) as report_file:
        report = json.load(report_file)
    hashes = {source: sha256(source) for _, source, _ in items}
    judged = report.get("inputs", {})
    stale = [source for source in hashes if source in judged and judged[source] != hashes[source]]
    if stale:
        print(f"hand-off failed, {args.signoff} judged other copies of: " + " ".join(stale))
        return 1
    if not any(source in judged for source in hashes):
        print(f"hand-off failed, {args.signoff} judged none of the package's files")
        return 1

    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    for _, source, name in items:
        os.makedirs(os.path.dirname(os.path.join(args.out, name)) or args.out, exist_ok=True)
        shutil.copyfile(source, os.path.join(args.out, name))

    commit = git("rev-parse", "HEAD").strip()
    changed = git("status", "--porcelain").splitlines()
    lines = [f"# Hand-off of {args.design}",
             f"commit   {commit}" + (f" dirty, {len(changed)} path(s) differ" if changed else " clean"),
             f"signoff  {report.get('verdict', 'unknown')} (signoff/report.json)",
             ""]
    lines += [f"# differs: {line[3:]}" for line in changed]
    lines += [f"{'sha256':<64}  {'target':<16}  file"]
    lines += [f"{hashes[source]}  {target:<16}  {name}" for target, source, name in sorted(items, key=lambda item: item[2])]
    with open(os.path.join(args.out, "MANIFEST"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"hand-off written to {args.out}: {len(items)} files, commit {commit[:12]}"
          f"{' (dirty)' if changed else ''}, sign-off {report.get('verdict', 'unknown')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
