#!/usr/bin/env python3
"""Cycles per block of the sustained workload with a step limit, on the patched RTL.

Writes the bench's workload case again with the configuration word's step_limit set to each value asked for
(default 0, 4 and 2), runs the patched bench on each with Verilator, and prints the bench's cycles-per-block figure.
The value 0 must give the workload case byte for byte, and the model's results must match the RTL's, since the
bench checks every result. This is a figure, not a target.

Usage: eco/workload_steps.py [--out DIR] [--source DIR] [LIMIT ...]   (after make eco_src)
"""

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def fail(message):
    print(f"workload_steps: FAIL: {message}")
    raise SystemExit(1)


def write_case(gen_cases, step_limit, folder):
    """The workload case of the generator, with the limit in its configuration word."""
    original = gen_cases.configure

    def configure(superblock, scale, last_column, position="header", step_limit_given=0):
        original(superblock, scale, last_column, position, step_limit)

    gen_cases.configure = configure
    try:
        case = gen_cases.BUILDERS["workload"]()
    finally:
        gen_cases.configure = original
    case.evaluate()
    case_folder = folder / "workload"
    case_folder.mkdir(parents=True, exist_ok=True)
    for name, text in case.files().items():
        (case_folder / name).write_text(text)
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("limits", nargs="*", type=int, default=[0, 4, 2])
    parser.add_argument("--out", default=str(ROOT / "build" / "step_limit" / "workload_steps"))
    parser.add_argument("--source", default=str(ROOT / "build" / "step_limit" / "src"),
                        help="patched sources, as make eco_src writes them")
    arguments = parser.parse_args()
    global SOURCE
    SOURCE = pathlib.Path(arguments.source).resolve()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    if not (SOURCE / "tests" / "gen_cases.py").exists():
        fail(f"no patched sources in {SOURCE}: run make eco_src first")
    sys.path.insert(0, str(SOURCE / "tests"))
    import gen_cases  # noqa: E402  (the patched generator)

    # Compile the patched RTL and bench once, with the SRAM models that the gate simulation uses
    models = out / "models"
    subprocess.run(["tclsh"], input=f"source {ROOT}/scripts/simulation.tcl\nwrite_models {models}\n",
                   text=True, check=True, cwd=ROOT, stdout=subprocess.DEVNULL)
    files = [str(SOURCE / "tb" / "ime_tb.sv")]
    files += [str(ROOT / path) for path in
              __import__("json").loads((SOURCE / "design.json").read_text())["files"]]
    files += [str(models / f"{name}.v") for name in ("asap7_cells", "fakeram_256x128", "fakeram_256x64")]
    objects = out / "obj"
    compile_run = subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
                                  "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--assert", "-j", "4",
                                  "--Mdir", str(objects), "--top-module", "ime_tb", "-o", "bench",
                                  f"-I{SOURCE / 'rtl'}", f"-I{SOURCE / 'tb'}", *files],
                                 capture_output=True, text=True, cwd=ROOT)
    (out / "compile.log").write_text(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode:
        fail(f"verilator exit {compile_run.returncode}, see {out / 'compile.log'}")

    figures = {}
    for limit in arguments.limits:
        folder = out / f"limit_{limit}"
        case = write_case(gen_cases, limit, folder)
        if limit == 0:
            for name in ("commands.hex", "references.hex", "currents.hex", "results.hex", "plan.hex"):
                if (folder / "workload" / name).read_text() != (SOURCE / "tests" / "cases" / "workload" / name).read_text():
                    fail(f"limit 0 does not give the workload case's {name}")
        steps = [len(trace.steps) for trace in case.traces]
        run = subprocess.run([str(objects / "bench"), "+test=workload", f"+cases={folder}/", "+period_ns=1"],
                             capture_output=True, text=True, cwd=ROOT, timeout=3600)
        (folder / "simulation.log").write_text(run.stdout + run.stderr)
        figure = re.search(r"^FIGURE cycles_per_block ([0-9.]+)", run.stdout, re.M)
        passed = re.search(r"^BENCH PASS", run.stdout, re.M)
        if run.returncode or not figure or not passed or re.search(r"FAIL|ERROR", run.stdout):
            fail(f"limit {limit}: the bench did not pass, see {folder / 'simulation.log'}")
        figures[limit] = float(figure.group(1))
        print(f"workload_steps: step_limit {limit}: {figures[limit]:.2f} cycles per block, "
              f"{len(steps)} blocks, {sum(steps) / len(steps):.2f} steps a block in the model, "
              f"bench passed")
    print("workload_steps: PASS")


if __name__ == "__main__":
    main()
