#!/usr/bin/env python3
"""Run the read-back or the manifest on bad copies of the hand-off folder; each must be refused."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MANIFEST = os.path.join(HERE, "..", "..", "scripts", "handoff_manifest.py")


def read_case(path):
    case = {"actions": [], "check": "readback"}
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            word, _, rest = line.partition(" ")
            if word in ("check", "level", "mode", "corner", "expect"):
                case[word] = rest
            else:
                case["actions"].append((word, rest))
    if case["check"] not in ("readback", "manifest"):
        raise ValueError(f"{path} names an unknown check {case['check']}")
    needed = ("level", "mode", "corner", "expect") if case["check"] == "readback" else ("expect",)
    for key in needed:
        if key not in case:
            raise ValueError(f"{path} names no {key}")
    if not case["actions"]:
        raise ValueError(f"{path} changes nothing")
    if case["check"] != "manifest" and any(action == "drop_source" for action, _ in case["actions"]):
        raise ValueError(f"{path} drops a source, which only the manifest reads")
    return case


def materialize(folder, name):
    """Replace the link to a good view with a copy that the case may change."""
    path = os.path.join(folder, name)
    if not os.path.lexists(path):
        raise ValueError(f"the hand-off folder has no {name}")
    if not os.path.islink(path):
        return path
    source = os.path.realpath(path)
    os.remove(path)
    shutil.copyfile(source, path)
    return path


def apply(folder, action, rest):
    name, _, argument = rest.partition(" ")
    if action == "remove":
        os.remove(os.path.join(folder, name))
    elif action == "replace":
        os.remove(os.path.join(folder, name))
        shutil.copyfile(argument, os.path.join(folder, name))
    elif action == "copy":
        source = os.path.realpath(os.path.join(folder, argument))
        os.remove(os.path.join(folder, name))
        shutil.copyfile(source, os.path.join(folder, name))
    elif action == "substitute":
        old, new = argument.split()
        path = materialize(folder, name)
        with open(path) as stream:
            text = stream.read()
        if old not in text:
            raise ValueError(f"{name} holds no {old}")
        with open(path, "w") as stream:
            stream.write(text.replace(old, new, 1))
    elif action == "append":
        with open(materialize(folder, name), "a") as stream:
            stream.write(argument + "\n")
    elif action == "keep_lines":
        path = materialize(folder, name)
        with open(path) as stream:
            lines = stream.readlines()
        with open(path, "w") as stream:
            stream.writelines(lines[:int(len(lines) * float(argument))])
    elif action == "keep_bytes":
        path = materialize(folder, name)
        with open(path, "rb") as stream:
            data = stream.read()
        cut = int(len(data) * float(argument))
        if data[cut - 1:cut] == b"\n":
            cut -= 2
        with open(path, "wb") as stream:
            stream.write(data[:cut])
    elif action == "keep_nets":
        path = materialize(folder, name)
        with open(path) as stream:
            lines = stream.readlines()
        starts = [index for index, line in enumerate(lines) if line.startswith("*D_NET")]
        if not starts:
            raise ValueError(f"{name} holds no net")
        with open(path, "w") as stream:
            stream.writelines(lines[:starts[int(len(starts) * float(argument))]])
    else:
        raise ValueError(f"unknown action {action}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="the good hand-off folder")
    parser.add_argument("--work", required=True)
    parser.add_argument("--figures", required=True, help="folder of the flow's figures")
    parser.add_argument("--cases", nargs="*", default=sorted(glob.glob(os.path.join(HERE, "*.case"))))
    parser.add_argument("--source", nargs=3, action="append", default=[],
                        metavar=("LEVEL", "BUILD", "DESCRIPTION"), help="as the hand-off gives it to the manifest")
    parser.add_argument("command", nargs="+", help="the read-back command, after --")
    args = parser.parse_args()

    refused = 0
    missed = []
    for case_path in args.cases:
        name = os.path.splitext(os.path.basename(case_path))[0]
        case = read_case(case_path)
        folder = os.path.abspath(os.path.join(args.work, name))
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for view in os.listdir(args.views):
            os.symlink(os.path.abspath(os.path.join(args.views, view)), os.path.join(folder, view))
        sources = {level: (build, description) for level, build, description in args.source}
        for action, rest in case["actions"]:
            if action == "drop_source":
                if rest not in sources:
                    raise ValueError(f"{case_path}: no source of {rest} to drop")
                del sources[rest]
            else:
                apply(folder, action, rest)

        if case["check"] == "manifest":
            # The good folder's own manifest is linked in, and must not be written through
            if os.path.lexists(os.path.join(folder, "MANIFEST.txt")):
                os.remove(os.path.join(folder, "MANIFEST.txt"))
            command = [sys.executable, MANIFEST, "--folder", folder, "--release-run", "selftest",
                       "--out", os.path.join(folder, "MANIFEST.txt")]
            for level, (build, description) in sources.items():
                command += ["--source", level, build, description]
            environment = dict(os.environ)
        else:
            stem = f"pca_{case['level']}_{case['mode']}_{case['corner']}"
            command = args.command
            environment = dict(os.environ, LEVEL=case["level"], MODE=case["mode"], CORNER=case["corner"],
                               HANDOFF=folder, FIGURES=os.path.join(args.figures, stem + ".flow"),
                               ORIGINAL=os.path.join(args.figures, stem + ".level"),
                               OUT=os.path.join(folder, "result.txt"))
        result = subprocess.run(command, env=environment, capture_output=True, text=True)
        output = result.stdout + result.stderr
        with open(os.path.join(args.work, name + ".log"), "w") as stream:
            stream.write(output)
        verdicts = [line for line in output.splitlines() if line.startswith(("READBACK", "MANIFEST"))]
        if result.returncode != 0 and re.search(case["expect"], output):
            refused += 1
            print(f"{name}: refused as expected ({verdicts[0] if verdicts else output.strip().splitlines()[-1]})")
        else:
            missed.append(name)
            print(f"CHECK FAIL {name}: exit {result.returncode}, no line matches '{case['expect']}'")
            print("\n".join(verdicts[-5:]))

    print(f"handoff selftest: {refused} passed, {len(missed)} failed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
