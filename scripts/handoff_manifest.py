#!/usr/bin/env python3
"""Manifest of build/handoff: every file with its sha256, its size and where it was copied from."""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(checkout):
    try:
        commit = subprocess.run(["git", "-C", checkout, "rev-parse", "--short=12", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", checkout, "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "not a git checkout"
    return commit + (", with uncommitted changes" if changes else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--build", required=True, help="build folder the files were copied from")
    parser.add_argument("--checkout", default=".", help="checkout of the constraints and the UPF")
    parser.add_argument("--report", action="append", default=[], help="LEVEL=report.json of its sign-off run")
    parser.add_argument("--generated", action="append", default=[],
                        help="FILE=SOURCE, FILE relative to the hand-off and written from SOURCE")
    parser.add_argument("pairs", nargs="+", help="FILE=SOURCE, FILE relative to the hand-off, either may be a folder")
    args = parser.parse_args()

    # Each copied file and its source
    sources = {}
    for pair in args.pairs:
        name, source = pair.split("=", 1)
        target = os.path.join(args.handoff, name)
        if os.path.isdir(target):
            for folder, _, files in os.walk(target):
                for file in files:
                    inner = os.path.relpath(os.path.join(folder, file), target)
                    sources[os.path.normpath(os.path.join(name, inner))] = os.path.join(source, inner)
        elif os.path.isfile(target):
            sources[os.path.normpath(name)] = source
        else:
            sys.exit(f"handoff manifest: {target} is missing")

    generated = {}
    for pair in args.generated:
        name, source = pair.split("=", 1)
        if not os.path.isfile(os.path.join(args.handoff, name)):
            sys.exit(f"handoff manifest: {os.path.join(args.handoff, name)} is missing")
        sources[os.path.normpath(name)] = source
        generated[os.path.normpath(name)] = source

    present = set()
    for folder, _, files in os.walk(args.handoff):
        for file in files:
            name = os.path.relpath(os.path.join(folder, file), args.handoff)
            if not name.startswith("manifest.tsv"):
                present.add(name)
    stray = sorted(present - set(sources))
    if stray:
        sys.exit("handoff manifest: files with no source: " + ", ".join(stray))

    # Sign-off runs and the inputs they judged, by their paths in a checkout
    runs = {}
    judged = {}
    for entry in args.report:
        level, path = entry.split("=", 1)
        with open(path) as stream:
            report = json.load(stream)
        stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
        runs[level] = (report["verdict"], path, stamp.strftime("%Y-%m-%d %H:%M UTC"))
        for input_path, digest in report.get("inputs", {}).items():
            judged.setdefault(input_path, []).append((level, digest))

    def checkout_path(source):
        inner = os.path.relpath(os.path.abspath(source), os.path.abspath(args.build))
        if not inner.startswith(".."):
            return os.path.join("build", inner)
        return os.path.relpath(os.path.abspath(source), os.path.abspath(args.checkout))

    # A generated file is judged by its source.
    rows = []
    for name in sorted(sources):
        source = sources[name]
        digest = sha256(os.path.join(args.handoff, name))
        source_digest = sha256(source)
        if name not in generated and source_digest != digest:
            sys.exit(f"handoff manifest: {name} differs from its source {source}, which changed after the copy")
        if name in generated:
            with open(os.path.join(args.handoff, name)) as stream:
                if f"sha256 {source_digest}" not in stream.readline():
                    sys.exit(f"handoff manifest: the first line of {name} does not name the sha256 of {source}")
        verdicts = [f"{level} {'same' if other == source_digest else 'other'}"
                    for level, other in judged.get(checkout_path(source), [])]
        size = os.path.getsize(os.path.join(args.handoff, name))
        rows.append((name, digest, str(size), source, ", ".join(verdicts) or "-"))

    print("# Generated by make handoff (scripts/handoff.mk and scripts/handoff_manifest.py): do not edit.")
    print(f"# written {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}, "
          f"from the build folder {os.path.abspath(args.build)}")
    print(f"# constraints and UPF from the checkout {os.path.abspath(args.checkout)} at {describe(args.checkout)}")
    for level, (verdict, path, stamp) in runs.items():
        print(f"# sign-off {level}: SIGNOFF {verdict}, report {path} of {stamp}")
    print("# The last column names each sign-off run that lists the source among its inputs, and whether it judged")
    print("# this same content or other content under that path.")
    if generated:
        print(f"# Written from their source, not copied: {', '.join(sorted(generated))}.")
    print("\t".join(("file", "sha256", "bytes", "source", "judged by sign-off")))
    for row in rows:
        print("\t".join(row))


if __name__ == "__main__":
    main()
