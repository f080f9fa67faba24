#!/usr/bin/env python3
# ============================================================================
# handoff.py
# Hand-off folder with its manifest
# ============================================================================

import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("files", nargs="+", help="SOURCE or SOURCE=NAME, NAME relative to the folder")
    arguments = parser.parse_args()

    entries = []
    for item in arguments.files:
        source, _, name = item.partition("=")
        entries.append((Path(source), name or Path(source).name))

    # A stale folder must not pass for this one, so it goes before any check.
    shutil.rmtree(arguments.out, ignore_errors=True)

    missing = [str(source) for source, _ in entries if not source.is_file() or source.stat().st_size == 0]
    names = [name for _, name in entries]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if missing or repeated:
        for source in missing:
            print(f"handoff: missing or empty: {source}")
        for name in repeated:
            print(f"handoff: two files named {name}")
        return 1

    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    state = f"dirty, {len(changes)} paths changed or untracked" if changes else "clean"

    partial = arguments.out.with_name(arguments.out.name + ".part")
    shutil.rmtree(partial, ignore_errors=True)
    rows = []
    for source, name in entries:
        target = partial / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        rows.append((name, target.stat().st_size, sha256(target), str(source)))

    width = max(len(name) for name, *_ in rows)
    lines = [
        f"Hand-off views of {arguments.design}",
        "",
        f"Commit  {commit}",
        f"Tree    {state}",
        "",
        f"{'File':<{width}}  {'Bytes':>10}  {'SHA-256':<64}  Source",
    ]
    lines += [f"{name:<{width}}  {size:>10}  {digest}  {source}" for name, size, digest, source in rows]
    (partial / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    partial.rename(arguments.out)

    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
