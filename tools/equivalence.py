#!/usr/bin/env python3
# ----------------------------------------------------------------------
# equivalence.py    Layout netlist against the RTL with eqcheck
# ----------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys


def strip_ports(text, ports):
    """Turn the named outputs into plain wires that nothing reads."""
    header = re.search(r"module\s+\S+\s*\(([^;]*)\);", text)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text = re.sub(r"^\s*output\s*(\[[^\]]*\])?\s*%s\s*;" % port, r" wire \1 %s;" % port,
                      text, flags=re.M)
        text = re.sub(r"^\s*assign\s+%s\b[^;]*;\n" % port, "", text, flags=re.M)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget", default="1200")
    parser.add_argument("--renamed", help="table of register names changed after synthesis")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # Reference without the scan outputs
    command = ["gatesyn", "ref", "--top", args.top, "--threads", args.threads,
               "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "findings.txt")]
    for lib in args.lib:
        command += ["--lib", lib]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += [os.path.realpath(path) for path in args.rtl]
    subprocess.run(command, check=True)

    # An x of the RTL, as the findings name it, may take any value.
    with open(os.path.join(inputs, "findings.txt")) as source:
        kinds = {line.split()[0] for line in source if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

    # Netlist copy without the scan outputs
    with open(args.netlist) as source:
        netlist = strip_ports(source.read(), args.remove_port)

    # Registers take back the names of the synthesis stages, which the
    # proof's hints pair them by.
    if args.renamed:
        with open(args.renamed) as table:
            names = dict(reversed(line.rstrip("\n").split("\t")) for line in table if line.strip())
        netlist = re.sub(r"\\(\S+)(?=\s)", lambda match: "\\" + names.get(match.group(1), match.group(1)), netlist)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(netlist)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    # Job
    constants = ", ".join("%s: %s" % tuple(hold.split("=")) for hold in args.hold)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % ", ".join("'%s'" % lib for lib in args.lib),
        "mode: replace",
        "golden_x: %s" % golden_x,
        "coarse_cells: true",
        "clock: [%s]" % ", ".join(args.clock),
        "control_rule: off",
        "clock_gates: as_enables",
        "constants: {%s}" % constants,
        "hints: ['in/stages']",
        "threads: %s" % args.threads,
        "budget_wall_s: %s" % args.budget,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as target:
        target.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
