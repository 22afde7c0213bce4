#!/usr/bin/env python3
# usage: eqcheck_job.py --netlist NET.v --stages DIR --out DIR --lib LIB... [--budget S] [--threads N]   (OUT/in/ref.v comes from gatesyn ref)
import argparse
import pathlib
import re
import shutil
import sys

TOP = "dsr_chip"
CLOCKS = ["vin_clk", "spi_sclk", "tclk"]
SCAN_OUTPUTS = ["scan_out"]
PHYSICAL = re.compile(r"bondpad_\w+|sg13g2_(Filler\w*|Corner|fill_\d+|decap_\d+|antennanp)")


def pads_to_wires(text):
    def wire(match):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\s*\)", match.group(0)))
        if pins.get("p2c"):
            return f"assign {pins['p2c']} = {pins['pad']} ;"
        if pins.get("c2p"):
            return f"assign {pins['pad']} = {pins['c2p']} ;"
        return ""
    return re.sub(r"\bsg13g2_IOPad\w+\s+\\?[\w.\[\]$]+\s*\([^;]*?\);", wire, text)


def drop_physical(text):
    def keep(match):
        return "" if PHYSICAL.fullmatch(match.group(1)) else match.group(0)
    return re.sub(r"\n\s*(\w+)\s+\\?[\w.\[\]$]+\s*\([^;]*?\);", keep, text)


def drop_outputs(text, names):
    header = re.search(r"module\s+" + TOP + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"eqcheck_job.py: no module {TOP} in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    if len(kept) != len(ports) - len(names):
        sys.exit(f"eqcheck_job.py: {TOP} lacks one of the ports {' '.join(names)}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for name in names:
        text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + name + r"\s*;",
                              lambda match: "wire" + (match.group(1) or "") + " " + name + ";",
                              text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_job.py: no output declaration of {name}")
    return text


def quoted(paths):
    return "[" + ", ".join(f"'{path}'" for path in paths) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--budget", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out).resolve()
    inputs = out / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    # The checker takes the pads for boxes, which would stop scan_en at its pad,
    # so both designs get wires in their place, as their Liberty functions say.
    # The scan outputs carry chain ends that the RTL lacks, so they leave the
    # netlist as --remove-port takes them off the reference.
    reference = inputs / "ref.v"
    reference.write_text(pads_to_wires(reference.read_text()))
    # Bond pads, pad fillers, fill and antenna cells hold no logic, and the
    # bond pads would stand on the port nets, so they leave the copy too.
    netlist = pathlib.Path(arguments.netlist).read_text()
    netlist = drop_physical(pads_to_wires(netlist))
    (inputs / "netlist.v").write_text(drop_outputs(netlist, SCAN_OUTPUTS))
    shutil.rmtree(inputs / "stages", ignore_errors=True)
    shutil.copytree(arguments.stages, inputs / "stages")

    libraries = [str(pathlib.Path(lib).resolve()) for lib in arguments.lib]
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"budget_wall_s: {arguments.budget}",
        f"threads: {arguments.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (out / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
