#!/usr/bin/env python3
"""Prove a netlist of the flow equal to the RTL with eqcheck."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def without_ports(text, top, ports):
    """The netlist with the named outputs of the top turned into plain wires."""
    head = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not head:
        sys.exit(f"equivalence: no module {top} in the netlist")
    names = [name.strip() for name in head.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) == len(names):
        sys.exit(f"equivalence: the netlist has none of the ports {' '.join(ports)}")
    body_start = head.end()
    end = text.index("endmodule", body_start)
    body = text[body_start:end]
    for port in ports:
        declared = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        if not declared.search(body):
            sys.exit(f"equivalence: no output declaration of {port}")
        twin = re.compile(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;\s*\n", re.M)
        body = twin.sub("", body)
        body = declared.sub(lambda match: match.group(1) + "wire" + match.group(2).replace("wire", "", 1) + port + ";", body)
    return text[:head.start()] + f"module {top} (" + ", ".join(kept) + ");" + body + text[end:]


def with_pins_tied(text, rules):
    """The netlist with the named input pins, where no net reaches them, tied to 0."""
    tied = 0
    for rule in rules:
        cell, pin = rule.rsplit("/", 1)
        name = re.escape(cell).replace(r"\*", r"\w*")
        pattern = re.compile(r"^(\s*)(" + name + r")(\s+\S+\s*\()([^;]*?)\);", re.M)

        def tie(match):
            nonlocal tied
            if re.search(r"\." + re.escape(pin) + r"\s*\(\s*[^\s)]", match.group(4)):
                return match.group(0)
            tied += 1
            pins = re.sub(r",?\s*\." + re.escape(pin) + r"\s*\(\s*\)", "", match.group(4)).rstrip()
            return f"{match.group(1)}{match.group(2)}{match.group(3)}{pins},\n    .{pin}(1'b0));"

        text = pattern.sub(tie, text)
    return text, tied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--tie-open", action="append", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800")
    parser.add_argument("rtl", nargs="+")
    options = parser.parse_args()

    # the checker refuses links and inputs in its own folder
    work = Path(os.path.realpath(options.work))
    inputs = work / "in"
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)

    reference = ["gatesyn", "ref", "--top", options.top, "-o", str(inputs / "ref.v"),
                 "--findings", str(inputs / "ref.findings")]
    for lib in options.lib:
        reference += ["--lib", lib]
    for port in options.remove_port:
        reference += ["--remove-port", port]
    subprocess.run(reference + [str(Path(path).resolve()) for path in options.rtl], check=True)

    netlist = Path(options.netlist).read_text()
    if options.remove_port:
        netlist = without_ports(netlist, options.top, options.remove_port)
    if options.tie_open:
        netlist, tied = with_pins_tied(netlist, options.tie_open)
        print(f"equivalence: {tied} open pins tied to 0 ({', '.join(options.tie_open)})")
    (inputs / "net.v").write_text(netlist)
    shutil.copytree(os.path.realpath(options.stages), inputs / "stages")

    # an x of the RTL may take any value in the netlist only where the reference holds one
    loose = [line.strip() for line in (inputs / "ref.findings").read_text().splitlines()
             if line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case")]
    golden_x = "dont_care" if loose else "free"
    for line in loose:
        print(f"equivalence: reference finding '{line}', so golden_x is dont_care")

    # one job for each clock, with the other clocks stopped: the domains are proved apart, since a job with
    # both clocks finds no relation between the registers within any budget at this size
    template = (HERE / "job.yaml").read_text()
    template = template.replace("@TOP@", options.top).replace("@GOLDEN_X@", golden_x)
    template = template.replace("@LIBS@", ", ".join(f"'{os.path.realpath(lib)}'" for lib in options.lib))
    template = template.replace("@THREADS@", options.threads).replace("@WALL@", options.wall)
    failed = 0
    for clock in options.clock:
        held = [item.split("=") for item in options.constant] + [[other, "0"] for other in options.clock if other != clock]
        job = template.replace("@CLOCKS@", f"'{clock}'")
        job = job.replace("@CONSTANTS@", ", ".join(f"{name}: {value}" for name, value in held))
        job = job.replace("@NAME@", clock)
        (work / f"{clock}.yaml").write_text(job)
        result = subprocess.run(["eqcheck", "--config", f"{clock}.yaml"], cwd=work)
        verdict = "equivalent" if result.returncode == 0 else "not proved"
        print(f"equivalence: {clock} domain, eqcheck exit {result.returncode} ({verdict})")
        failed += result.returncode != 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
