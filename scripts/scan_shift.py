#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CHAINS = 8
KIT_FLAVOUR = "R"                          # the kit's models are written for RVT names
CELL_NAME = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_([A-Z]+))\s+\S", re.M)


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# CHAIN RECORD
def read_chains(path):
    chains = {}
    for line in read_text(path).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6 or not all(word.isdigit() for word in (words[0], words[4], words[5])):
            raise Unreadable(f"cannot read '{line}' in {path}")
        chain, clock, scan_in, scan_out, flops, inverting = words
        chain, flops, inverting = int(chain), int(flops), int(inverting)
        if scan_in != f"scan_in[{chain}]" or scan_out != f"scan_out[{chain}]":
            raise Unreadable(f"chain {chain} runs from {scan_in} to {scan_out} in {path}")
        if chain in chains:
            raise Unreadable(f"chain {chain} is recorded twice in {path}")
        if flops < 1 or inverting not in (0, 1):
            raise Unreadable(f"chain {chain} has {flops} flops and inversion {inverting} in {path}")
        chains[chain] = (clock, flops, inverting)
    if sorted(chains) != list(range(CHAINS)):
        raise Unreadable(f"{path} records chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


# CELL MODELS
# The kit's models carry RVT names, and every flavour has the same function,
# so each flavour that the netlist uses gets a renamed copy outside the
# repository. Their UDPs are guarded by ifdef, which lets the copies share
# one run.
def write_cell_models(model_dir, netlist, out_dir):
    files = sorted(pathlib.Path(model_dir).glob("asap7sc7p5t_*.v"))
    if not files:
        raise Unreadable(f"no cell models in {model_dir}")
    kit_text = "\n".join(read_text(path) for path in files)
    modelled = set(re.findall(r"^module\s+(\w+)_ASAP7_75t_" + KIT_FLAVOUR + r"\b", kit_text, re.M))

    used = set(CELL_NAME.findall(netlist))
    if not used:
        raise Unreadable("the netlist instantiates no kit cells")
    missing = sorted(name for name, flavour in used if name.rsplit("_ASAP7_75t_", 1)[0] not in modelled)
    if missing:
        raise Unreadable(f"no model for {len(missing)} cells of the netlist, such as {missing[0]}")

    paths = []
    for flavour in sorted({flavour for name, flavour in used}):
        path = out_dir / f"cells_{flavour}.v"
        path.write_text(re.sub(r"_ASAP7_75t_" + KIT_FLAVOUR + r"\b", f"_ASAP7_75t_{flavour}", kit_text))
        paths.append(path)
    return paths


def prepare(arguments):
    out_dir = pathlib.Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains)
    netlist = read_text(arguments.netlist)
    if not re.search(r"^module\s+dipladenia_wb\b", netlist, re.M):
        raise Unreadable(f"{arguments.netlist} holds no module dipladenia_wb")
    cells = write_cell_models(arguments.cell_models, netlist, out_dir)

    lines = [str(path) for path in cells]
    lines += [str(pathlib.Path(path).resolve()) for path in arguments.macro_model]
    lines += [str(pathlib.Path(arguments.netlist).resolve()), str(pathlib.Path(arguments.bench).resolve())]
    lines += [f"+chain{chain}={flops},{inverting}" for chain, (clock, flops, inverting) in sorted(chains.items())]
    (out_dir / "scan_shift.f").write_text("\n".join(lines) + "\n")

    for chain, (clock, flops, inverting) in sorted(chains.items()):
        print(f"scan shift: chain {chain} on {clock}, {flops} flops, {'inverting' if inverting else 'not inverting'}")
    print(f"scan shift: wrote {out_dir / 'scan_shift.f'}")
    return 0


# VERDICT
# Every chain of the record must have passed in the log, so that a run that
# ends early or skips a chain cannot pass.
def check(arguments):
    chains = read_chains(arguments.chains)
    log = read_text(arguments.log)
    faults = [line for line in log.splitlines() if "scan shift: FAIL" in line]
    for chain, (clock, flops, inverting) in sorted(chains.items()):
        if not re.search(rf"^scan shift: chain {chain} PASS {flops} flops,", log, re.M):
            faults.append(f"scan shift: FAIL chain {chain} ({flops} flops on {clock}) did not pass")
    for line in faults:
        print(line.strip())
    if faults:
        print(f"scan shift: FAIL, {len(faults)} faults")
        return 1
    print(f"scan shift: PASS, {CHAINS} chains of {sum(flops for clock, flops, inverting in chains.values())} flops")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    prepare_parser = commands.add_parser("prepare", help="cell models and the run's arguments")
    prepare_parser.add_argument("--chains", required=True, help="scan_chains.txt of the layout")
    prepare_parser.add_argument("--netlist", required=True)
    prepare_parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    prepare_parser.add_argument("--macro-model", action="append", default=[])
    prepare_parser.add_argument("--bench", required=True)
    prepare_parser.add_argument("--out", required=True)

    check_parser = commands.add_parser("check", help="judge the simulation log")
    check_parser.add_argument("--chains", required=True)
    check_parser.add_argument("--log", required=True)

    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else check(arguments)
    except Unreadable as error:
        print(f"scan shift: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
