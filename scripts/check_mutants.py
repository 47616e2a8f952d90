#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def parse_args():
    parser = argparse.ArgumentParser(description="Hand-written mutants of the RTL against its testbench runs.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--source", default="build/mutants/source", help="copy of rtl/ and tb/ to mutate, laid out as the design JSON names them")
    parser.add_argument("--mutants", default="tests/cases/mutants", help="folder of mutant patches, one per file")
    parser.add_argument("--run", action="append", required=True, help="plusargs of one run, repeatable")
    parser.add_argument("--out", default="build/mutants/runs")
    parser.add_argument("--threads", type=int, default=8, help="compiler threads over all parallel builds")
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds for one run")
    return parser.parse_args()


# BUILD INPUTS
# The design JSON names the patched copy, the folder that holds all its files. A mutant gets its
# own copy, and every path under the named one is pointed at it.
def bench_inputs(design, copy):
    sources = [(ROOT / path).resolve() for path in design["files"] + design["bench"]["files"]]
    named = pathlib.Path(os.path.commonpath(sources))

    def moved(path):
        try:
            return copy / path.relative_to(named)
        except ValueError:
            return path

    files = [moved(path) for path in sources]
    folders = [moved((ROOT / path).resolve()) for path in design["inc"] + design["bench"]["inc"]]
    models = sorted((copy / "rtl" / "models").glob("*.sv"))
    return models + files, folders


def prepare(name, patch, source, out):
    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(source, folder / "source", ignore=shutil.ignore_patterns("patched"))
    if patch is not None:
        result = subprocess.run(["patch", "-d", str(folder / "source"), "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-i", str(patch)],
                                capture_output=True, text=True)
        (folder / "patch.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            return folder, f"patch did not apply, see {folder / 'patch.log'}"
    return folder, None


# The command of the sign-off bench check: Verilator's binary build with timing, the top bench and
# the stated timescale
def build(folder, design, threads):
    files, folders = bench_inputs(design, folder / "source")
    command = ["verilator", "--binary", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", design["bench"]["top"],
               "-Mdir", str(folder / "obj"), "-j", str(threads)]
    command += [f"-I{path}" for path in folders] + [str(path) for path in files]
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        return None
    return folder / "obj" / f"V{design['bench']['top']}"


# A run passes when its last line of its own is BENCH PASS and nothing reports an error. Lines
# that start with "- " are the simulator's own report after $finish.
def judge(output, returncode):
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    first_error = next((line.strip() for line in lines if line.startswith("ERROR")), None)
    for line in lines:
        if "BENCH FAIL" in line or "%Error" in line or "$error" in line or "Assertion failed" in line:
            return False, first_error or line.strip()
    if returncode != 0:
        return False, f"exit code {returncode}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return False, "last line is " + (lines[-1].strip() if lines else "missing")
    return True, "BENCH PASS"


def run(binary, plusargs, period, timeout, log_path):
    command = [str(binary)] + plusargs.split() + [f"+period_ns={period}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        log_path.write_text(output)
        return False, f"no end within {timeout:g} s"
    log_path.write_text(result.stdout + result.stderr)
    return judge(result.stdout + result.stderr, result.returncode)


# One copy: build, then each run until one fails
def trial(name, patch, args, design, source, period, threads):
    out = ROOT / args.out
    folder, problem = prepare(name, patch, source, out)
    if problem:
        return name, None, problem
    binary = build(folder, design, threads)
    if binary is None:
        return name, None, f"build failed, see {folder / 'build.log'}"
    for index, plusargs in enumerate(args.run):
        passed, reason = run(binary, plusargs, period, args.timeout, folder / f"run{index}.log")
        if not passed:
            return name, False, f"{plusargs}: {reason}"
    return name, True, "every run passes"


def main():
    args = parse_args()
    design = json.loads((ROOT / args.design).read_text())
    source = (ROOT / args.source).resolve()
    if not (source / "rtl").is_dir() or not (source / "tb").is_dir():
        print(f"FAIL: {source} holds no rtl/ and tb/; run make hand-mutants")
        return 1
    patches = sorted((ROOT / args.mutants).glob("*.patch"))
    if not patches:
        print(f"FAIL: no mutant patches in {args.mutants}")
        return 1
    period = design["clocks"][0]["period_ns"]   # ck_core, added last as the bench check does

    # four builds at a time share the compiler threads
    jobs = min(4, args.threads)
    threads = max(1, args.threads // jobs)
    variants = [("unmutated", None)] + [(patch.stem, patch) for patch in patches]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(trial, name, patch, args, design, source, period, threads) for name, patch in variants]
        for future in concurrent.futures.as_completed(futures):
            name, passed, reason = future.result()
            results[name] = (passed, reason)

    # REPORT
    failures = 0
    width = max(len(name) for name, _ in variants)
    for name, _ in variants:
        passed, reason = results[name]
        if passed is None:
            verdict = "ERROR"
            failures += 1
        elif name == "unmutated":
            verdict = "pass" if passed else "FAIL"
            failures += 0 if passed else 1
        else:
            verdict = "survived" if passed else "caught"
            failures += 1 if passed else 0
        print(f"{name:<{width}}  {verdict:<8}  {reason}")
    caught = sum(1 for name, _ in variants[1:] if results[name][0] is False)
    print(f"runs: {', '.join(args.run)}")
    print(f"{caught} of {len(patches)} mutants caught")
    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
