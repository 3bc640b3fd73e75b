#!/usr/bin/env python3
"""Manifest of a hand-off folder: the commit, the release run, each level's source and the digests.

It is not written while a level has no source named, while a view of any level, mode or
corner is missing or differs from its source's file, while a timing model holds another
library than its file name gives, or while the read-back misses one.
"""

import argparse
import hashlib
import os
import re
import subprocess
import sys


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def expected_views(levels, modes, corners):
    """Every file that the hand-off must hold, with the timing models by mode."""
    names = []
    models = []
    for level in levels:
        names += [f"pca_{level}.gds", f"pca_{level}.v", f"pca_{level}.lef"]
        for corner in corners:
            names.append(f"pca_{level}_{corner}.spef")
            for mode in modes:
                names.append(f"pca_{level}_{mode}_{corner}.sdc")
                model = f"pca_{level}_{corner}.lib" if mode == "func" else f"pca_{level}_{mode}_{corner}.lib"
                models.append((model, level, mode, corner))
    return names + [model[0] for model in models], models


def source_views(level, corners):
    """Views copied from the level's finished database, by file name in its build folder."""
    pairs = [(f"pca_{level}.gds", "final.gds"), (f"pca_{level}.v", "final.v"),
             (f"pca_{level}.lef", f"final/pca_{level}.lef")]
    for corner in corners:
        pairs += [(f"pca_{level}_{corner}.lib", f"final/pca_{level}_{corner}.lib"),
                  (f"pca_{level}_{corner}.spef", f"final_{corner}.spef")]
    return pairs


def named_sources(given, levels):
    """One source a level, each with a build folder and a description."""
    sources = {}
    for level, build, description in given:
        if level not in levels:
            sys.exit(f"MANIFEST FAIL a source is named for {level}, which is no hand-off level")
        if level in sources:
            sys.exit(f"MANIFEST FAIL two sources are named for pca_{level}")
        if not build.strip() or not description.strip():
            sys.exit(f"MANIFEST FAIL the source of pca_{level} lacks a build folder or a description")
        sources[level] = (build, description.strip())
    unnamed = [f"pca_{level}" for level in levels if level not in sources]
    if unnamed:
        sys.exit(f"MANIFEST FAIL no source named for {', '.join(unnamed)}")
    return sources


def library_name(path):
    with open(path, errors="replace") as stream:
        match = re.search(r'^\s*library\s*\(\s*"?([^\s")]+)"?\s*\)', stream.read(4096), re.M)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--release-run", required=True)
    parser.add_argument("--readback", help="result lines of the read-back sessions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", nargs="+", default=["tile", "top"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--source", nargs=3, action="append", default=[],
                        metavar=("LEVEL", "BUILD", "DESCRIPTION"),
                        help="the finished database that a level's views come from, once a level")
    args = parser.parse_args()

    if not args.release_run.strip():
        sys.exit("MANIFEST FAIL no release run given")
    sources = named_sources(args.source, args.levels)
    views, models = expected_views(args.levels, args.modes, args.corners)
    missing = [name for name in views if not os.path.isfile(os.path.join(args.folder, name))]
    if missing:
        sys.exit(f"MANIFEST FAIL {args.folder} lacks {len(missing)} views: {' '.join(missing)}")
    for model, *_ in models:
        found = library_name(os.path.join(args.folder, model))
        if found != os.path.splitext(model)[0]:
            sys.exit(f"MANIFEST FAIL {model} holds library {found}, not {os.path.splitext(model)[0]}")
    digests = {}
    for level in args.levels:
        build, _ = sources[level]
        for view, original in source_views(level, args.corners):
            original = os.path.join(build, original)
            if not os.path.isfile(original):
                sys.exit(f"MANIFEST FAIL the source of pca_{level} has no {original}")
            digests[view] = sha256(os.path.join(args.folder, view))
            if digests[view] != sha256(original):
                sys.exit(f"MANIFEST FAIL {view} differs from {original}, the source named for pca_{level}")
    commit = git("rev-parse", "HEAD").strip()
    changed = git("status", "--porcelain").splitlines()
    names = sorted(name for name in os.listdir(args.folder)
                   if os.path.isfile(os.path.join(args.folder, name))
                   and os.path.abspath(os.path.join(args.folder, name)) != os.path.abspath(args.out))
    if not names:
        sys.exit(f"MANIFEST FAIL {args.folder} holds no files")

    lines = [
        "# Generated by scripts/handoff_manifest.py (make handoff); do not edit.",
        f"commit       {commit}",
        "tree         " + ("clean" if not changed else f"not clean, {len(changed)} paths differ from the commit"),
    ]
    lines += [f"             {line}" for line in changed]
    lines.append(f"release run  {args.release_run}")
    for index, level in enumerate(args.levels):
        build, description = sources[level]
        lines.append(f"{'sources' if index == 0 else '':<13}pca_{level}: {description} ({build})")
    lines += ["", f"{'file':<32} {'bytes':>12}  sha256"]
    for name in names:
        path = os.path.join(args.folder, name)
        digest = digests.get(name) or sha256(path)
        lines.append(f"{name:<32} {os.path.getsize(path):>12}  {digest}")

    lines += ["", "Timing models by level, mode and corner:", "",
              f"  {'file':<30} {'level':<6} {'mode':<6} corner"]
    lines += [f"  {model:<30} {level:<6} {mode:<6} {corner}" for model, level, mode, corner in models]

    if args.readback:
        with open(args.readback) as stream:
            results = [line.strip() for line in stream if line.strip()]
        read = {tuple(line.split()[:3]) for line in results}
        unread = [f"pca_{level} {mode} {corner}" for _, level, mode, corner in models
                  if (f"pca_{level}", mode, corner) not in read]
        if unread:
            sys.exit(f"MANIFEST FAIL no read-back of {', '.join(unread)}")
        lines += ["", "Read back in a fresh timing session (slack in ns):"]
        lines += [f"  {line}" for line in results]

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"manifest of {len(names)} files in {args.out}")


if __name__ == "__main__":
    main()
