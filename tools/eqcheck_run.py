#!/usr/bin/env python3
"""Equivalence of a layout netlist with the RTL, by gatesyn's reference and eqcheck.

The scan outputs are taken off both sides and scan_en is held at 0, since the RTL has
no scan chains. eqcheck refuses paths through links and inputs in its own folder, so
the job runs in the real folder with its inputs one folder below.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys


def without_scan_outputs(text):
    text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
    text = re.sub(r"\bscan_out\s*,\s*", "", text, count=1)
    lines = [line for line in text.splitlines(True)
             if not re.match(r"\s*output\s.*\bscan_out;", line)
             and not re.match(r"\s*assign\s+scan_out\[", line)]
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()
    gatesyn = os.environ.get("GATESYN", "gatesyn")
    eqcheck = os.environ.get("EQCHECK", "eqcheck")
    threads = os.environ.get("THREADS", "4")

    os.makedirs(args.work, exist_ok=True)
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    for name in ("report.json", "eqcheck.log"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    os.makedirs(inputs)

    reference = [gatesyn, "ref", "--top", args.top, "--remove-port", "scan_out",
                 "--threads", threads, "--findings", os.path.join(inputs, "ref.findings"),
                 "-o", os.path.join(inputs, "ref.v")]
    for lib in args.lib:
        reference += ["--lib", os.path.realpath(lib)]
    for module in args.blackbox:
        reference += ["--blackbox", module]
    subprocess.run(reference + [os.path.realpath(path) for path in args.rtl], check=True)

    with open(args.netlist) as stream:
        netlist = without_scan_outputs(stream.read())
    with open(os.path.join(inputs, "net.v"), "w") as stream:
        stream.write(netlist)
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    quoted = lambda items: ", ".join(f"'{item}'" for item in items)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{quoted(os.path.realpath(lib) for lib in args.lib)}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{quoted(args.clock)}]",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {threads}",
        "budget_wall_s: 3600",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if len(args.clock) > 1:
        job.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as stream:
        stream.write("\n".join(job) + "\n")

    result = subprocess.run([eqcheck, "--config", "job.yaml"], cwd=work)
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
