import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = Path(__file__).with_name("dse_xcheck_tb.sv")


def fail(message):
    print(f"xcheck: FAIL {message}")
    sys.exit(1)


# ICARUS REWRITES
# Icarus 13 rejects a few constructs that the RTL uses. The copies under the work folder get
# equivalent forms, so that the simulated logic, its X behaviour included, is the RTL's own.
def unpacked_parameters(text):
    """An unpacked localparam array becomes a constant function of the index."""
    pattern = re.compile(r"localparam\s+int\s+(\w+)\s*\[[^\]]+\]\s*=\s*'\{([^}]*)\};")
    for name, values in pattern.findall(text):
        cases = "".join(f"      {index}: return {value.strip()};\n" for index, value in enumerate(values.split(",")))
        function = f"function automatic int {name}_at(int index);\n    case (index)\n{cases}      default: return 0;\n    endcase\n  endfunction"
        text = pattern.sub(lambda match: function if match[1] == name else match[0], text, count=1)
        text = re.sub(rf"\b{name}\[([^\]]+)\]", rf"{name}_at(\1)", text)
    return text


def call_selects(text):
    """A part-select of a function's result becomes a shift and a size cast."""
    pattern = re.compile(r"\b(\w+\([^()]*\))\[(\d+):(\d+)\]")
    return pattern.sub(lambda match: f"{int(match[2]) - int(match[3]) + 1}'({match[1]} >> {match[3]})", text)


def enum_literals(texts):
    literals = {}
    for text in texts:
        for body, name in re.findall(r"typedef\s+enum\b[^{]*\{([^}]*)\}\s*(\w+)\s*;", text):
            for item in body.split(","):
                literals[item.split("=")[0].strip()] = name
    return literals


def enum_ternaries(text, literals):
    """A ternary between two enum literals gets a cast to their type."""
    pattern = re.compile(r"(<?=)\s*([^;?=]+?)\s*\?\s*([A-Z]\w*)\s*:\s*([A-Z]\w*)\s*;")

    def cast(match):
        kind = literals.get(match[3])
        if kind is None or literals.get(match[4]) != kind:
            return match[0]
        return f"{match[1]} {kind}'({match[2]} ? {match[3]} : {match[4]});"

    return pattern.sub(cast, text)


def copy_rtl(files, work):
    texts = {path: (ROOT / path).read_text() for path in files}
    literals = enum_literals(texts.values())
    copies = []
    for path, text in texts.items():
        rewritten = enum_ternaries(call_selects(unpacked_parameters(text)), literals)
        copy = work / "rtl" / Path(path).name
        copy.write_text(rewritten)
        if rewritten != text:
            print(f"xcheck: {path} rewritten for Icarus")
        copies.append(copy)
    return copies


# COMPILE AND RUN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("plusargs", nargs="*")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True)
    version = (version.stdout + version.stderr).splitlines()
    print(f"xcheck: {version[0] if version else 'iverilog gave no version'}")

    design = json.loads((ROOT / "design.json").read_text())
    work = args.work.resolve()
    shutil.rmtree(work / "rtl", ignore_errors=True)
    (work / "rtl").mkdir(parents=True)

    sources = [BENCH] + copy_rtl(design["files"], work) + sorted((ROOT / "sim").glob("*.sv"))
    image = work / "dse_xcheck.vvp"
    image.unlink(missing_ok=True)
    compile_log = work / "compile.log"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "dse_xcheck_tb"] + [str(path) for path in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    compile_log.write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
    if result.returncode != 0 or errors or not image.exists():
        print("\n".join(errors[:20] or (result.stdout + result.stderr).splitlines()[-10:]))
        fail(f"iverilog stopped, see {compile_log}")

    plusargs = [argument if argument.startswith("+") else f"+{argument}" for argument in args.plusargs]
    result = subprocess.run(["vvp", "-n", str(image)] + plusargs, capture_output=True, text=True, cwd=work)
    output = result.stdout + result.stderr
    (work / "run.log").write_text(output)
    lines = [line for line in output.splitlines() if line.startswith("xcheck:")]
    print("\n".join(lines))

    if result.returncode != 0:
        fail(f"vvp returned {result.returncode}")
    if any(" FAIL" in line for line in lines):
        sys.exit(1)
    if not any(line.startswith("xcheck: PASS") for line in lines):
        fail("the bench ended without a verdict")


if __name__ == "__main__":
    main()
