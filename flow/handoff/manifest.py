#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import subprocess
import sys
import time
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def checkout_commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise SystemExit(f"manifest: FAIL no commit: {head.stderr.strip()}")
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True)
    commit = head.stdout.strip()[:12]
    return commit + "+local" if status.stdout.strip() else commit


def main():
    parser = argparse.ArgumentParser(description="checksums and origins of a hand-off folder")
    parser.add_argument("--root", required=True, help="the revision's hand-off folder")
    parser.add_argument("--title", required=True)
    parser.add_argument("entries", nargs="+", help="FILE=LOG, or FILE=copy:SOURCE for a copied source file")
    arguments = parser.parse_args()
    root = Path(arguments.root)
    output = root / "manifest.txt"
    commit = checkout_commit()
    print(f"manifest: {arguments.title}, commit {commit}")

    # Pair every file with its run
    origins = {}
    for entry in arguments.entries:
        name, separator, origin = entry.partition("=")
        if not separator or not origin:
            raise SystemExit(f"manifest: FAIL entry without a run: {entry}")
        origins[name] = origin
    found = sorted(str(path.relative_to(root)) for path in root.rglob("*") if path.is_file() and path != output)
    failures = [f"{name} is in the folder but has no run" for name in found if name not in origins]
    failures += [f"{name} is missing" for name in origins if name not in found]

    rows = []
    for name in sorted(set(found) & set(origins)):
        digest = sha256(root / name)
        origin = origins[name]
        if origin.startswith("copy:"):
            source = Path(origin[5:])
            if not source.is_file():
                failures.append(f"{name}: source {source} is missing")
                continue
            if sha256(source) != digest:
                failures.append(f"{name} differs from {source}")
            run = f"copy of {source}"
        else:
            log = Path(origin)
            if not log.is_file():
                failures.append(f"{name}: log {log} is missing")
                continue
            stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(log.stat().st_mtime))
            run = f"{log} ({stamp})"
        rows.append((digest, (root / name).stat().st_size, name, commit, run))
    if failures:
        for failure in failures:
            print(f"manifest: FAIL {failure}")
        return 1

    # Write the manifest
    with open(output, "w") as stream:
        stream.write(f"# {arguments.title}\n")
        stream.write("# Written by flow/handoff/manifest.py: each file's SHA-256, size in bytes, the commit\n")
        stream.write("# of the checkout that built it, and the log of the stage that wrote it\n")
        stream.write("sha256\tbytes\tfile\tcommit\trun\n")
        for row in rows:
            stream.write("\t".join(str(field) for field in row) + "\n")
    print(f"manifest: {len(rows)} files, {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
