import argparse
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

from cell_models import write_models
from chains import FLOP, Netlist

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
CHAINS = 9
MACROS = ("fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256")


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--swap", action="store_true", help="simulate a copy with two scan inputs of chain 0 exchanged")
    parser.add_argument("--length-offset", type=int, default=0, help="added to every expected chain length")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True)
    version = (version.stdout + version.stderr).splitlines()
    print(f"scan_shift: {version[0] if version else 'iverilog gave no version'}")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    if not args.netlist.is_file():
        fail(f"no netlist {args.netlist}")
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # CHAINS FROM THE NETLIST
    netlist = Netlist(args.netlist.read_text())
    flop_count = sum(count for master, count in netlist.masters.items() if FLOP.fullmatch(master))
    table = []
    stitched = 0
    try:
        for index in range(CHAINS):
            flops, inversions = netlist.trace(index)
            stitched += len(flops)
            table.append((index, len(flops), (len(flops) + inversions) % 2, flops))
    except ValueError as error:
        fail(str(error))
    if stitched != flop_count:
        fail(f"{stitched} of {flop_count} scan flops are on a chain")
    print(f"scan_shift: {args.netlist}, {flop_count} scan flops on {CHAINS} chains")
    for index, length, invert, flops in table:
        print(f"scan_shift: chain {index}, {length} flops, {flops[0]} to {flops[-1]}")

    chain_table = work / "chains.txt"
    chain_table.write_text("".join(f"{index} {length + args.length_offset} {invert}\n" for index, length, invert, _ in table))

    simulated = args.netlist.resolve()
    if args.swap:
        flops = table[0][3]
        first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
        simulated = work / "swapped.v"
        simulated.write_text(netlist.swap_scan_inputs(first, second))
        print(f"scan_shift: simulating a copy with the scan inputs of {first} and {second} exchanged")

    # CELL MODELS
    masters = {master for master in netlist.masters if master not in MACROS}
    models = work / "cells.v"
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    missing = write_models(masters, kit, models, "scripts/scan_shift/cell_models.py")
    if missing:
        fail(f"no kit model for {', '.join(sorted(missing))}")

    # COMPILE AND RUN
    sources = [HERE / "dse_scan_tb.sv", models, simulated] + [ROOT / "sim" / f"{macro}.sv" for macro in MACROS]
    image = work / "dse_scan.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "dse_scan_tb"] + [str(path) for path in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
    if result.returncode != 0 or errors or not image.exists():
        print("\n".join(errors[:20] or (result.stdout + result.stderr).splitlines()[-10:]))
        fail(f"iverilog stopped, see {work / 'compile.log'}")

    result = subprocess.run(["vvp", "-n", str(image), f"+chains={chain_table}"], capture_output=True, text=True, cwd=work)
    output = result.stdout + result.stderr
    (work / "run.log").write_text(output)
    lines = [line for line in output.splitlines() if line.startswith("scan_shift:")]
    print("\n".join(lines))
    print(f"scan_shift: {time.time() - started:.0f} s")

    if result.returncode != 0:
        fail(f"vvp returned {result.returncode}")
    if any(" FAIL" in line for line in lines):
        sys.exit(1)
    if not any(line.startswith("scan_shift: PASS") for line in lines):
        fail("the bench ended without a verdict")


if __name__ == "__main__":
    main()
