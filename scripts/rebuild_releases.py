#!/usr/bin/env python3
"""Rebuild each release's layout from its own commit and compare its files with the release run's hashes."""

import argparse
import csv
import hashlib
import os
import shutil
import subprocess
import sys
import time


def read_table(path):
    """Releases in table order, each with its commit, make target and expected files."""
    releases = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            name = row["release"]
            release = releases.setdefault(name, {"commit": row["commit"], "target": row["target"], "files": []})
            if (row["commit"], row["target"]) != (release["commit"], release["target"]):
                sys.exit(f"{path}: release {name} names more than one commit or target")
            if len(row["sha256"]) != 64:
                sys.exit(f"{path}: release {name}, {row['file']}: '{row['sha256']}' is no SHA-256")
            release["files"].append((row["file"], row["sha256"]))
    if not releases:
        sys.exit(f"{path}: no release listed")
    return releases


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def extract(commit, tree):
    """The commit's tree, as git archive gives it, in a fresh folder."""
    if os.path.lexists(tree):
        shutil.rmtree(tree)
    os.makedirs(tree)
    archive = subprocess.Popen(["git", "archive", "--format=tar", commit], stdout=subprocess.PIPE)
    unpack = subprocess.run(["tar", "-x", "-C", tree], stdin=archive.stdout)
    archive.stdout.close()
    return archive.wait() == 0 and unpack.returncode == 0


def build(release, tree, log, cpus, environment):
    """The release's own make target in its tree. Only the named variables of the starting
    environment are passed, so that no setting of the calling make reaches the release's."""
    command = ["make", "-C", tree, release["target"], f"CPUS={cpus}"]
    env = {name: os.environ[name] for name in environment if name in os.environ}
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env).returncode == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="CSV: release, commit, target, file, sha256")
    parser.add_argument("--work", required=True, help="folder that receives one tree a release")
    parser.add_argument("--cpus", required=True, help="CPU set passed to each release's make as CPUS")
    parser.add_argument("--environment", required=True, help="names of the variables passed to each build")
    parser.add_argument("--only", nargs="*", default=[], help="releases to rebuild, by name")
    parser.add_argument("--files-under", default="",
                        help="compare only the table's files in this folder, such as one configuration's layout")
    parser.add_argument("--built-here", action="store_true",
                        help="compare the files that this tree's build made, and build nothing")
    args = parser.parse_args()

    releases = read_table(args.table)
    unknown = [name for name in args.only if name not in releases]
    if unknown:
        sys.exit(f"not in {args.table}: {' '.join(unknown)}")
    names = args.only or list(releases)
    environment = args.environment.split()
    os.makedirs(args.work, exist_ok=True)

    faults = []
    summary = []
    started = time.time()
    for name in names:
        release = releases[name]
        tree = os.path.join(args.work, name)
        log = os.path.join(args.work, f"{name}.log")
        if not args.built_here:
            print(f"== release {name}: commit {release['commit']}, make {release['target']} in {tree}", flush=True)
        release_start = time.time()

        if args.built_here:
            tree = "."
            print(f"== release {name}: the files of this tree's build", flush=True)
            built = True
        elif not extract(release["commit"], tree):
            faults.append(f"release {name}: commit {release['commit']} could not be extracted")
            summary.append(f"release {name}: not built")
            continue
        else:
            built = build(release, tree, log, args.cpus, environment)
        seconds = round(time.time() - release_start)
        if not built:
            with open(log) as handle:
                print("".join(handle.readlines()[-20:]), end="")
            faults.append(f"release {name}: make {release['target']} failed after {seconds} s, see {log}")

        files = release["files"]
        if args.files_under:
            folder = args.files_under.rstrip("/") + "/"
            files = [(file, expected) for file, expected in files if file.startswith(folder)]
            if not files:
                faults.append(f"release {name}: the table lists no file in {folder}")
        equal = 0
        for file, expected in files:
            path = os.path.join(tree, file)
            if not os.path.isfile(path):
                print(f"missing  {name}  {file}")
                faults.append(f"release {name}: {file} was not built")
                continue
            found = file_hash(path)
            if found == expected:
                equal += 1
                print(f"{found}  {name}  {file}  equal")
            else:
                print(f"{found}  {name}  {file}  DIFFERS, release run {expected}")
                faults.append(f"release {name}: {file} differs from the release run")
        summary.append(f"release {name}: {'built' if built else 'build failed'} in {seconds} s, "
                       f"{equal} of {len(files)} files equal")

    print()
    for line in summary + faults:
        print(line)
    failed = {fault.split(":")[0] for fault in faults}
    print(f"releases: {'FAIL' if faults else 'PASS'}, {len(names) - len(failed)} of {len(names)} rebuilt "
          f"with equal files, in {round(time.time() - started)} s")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
