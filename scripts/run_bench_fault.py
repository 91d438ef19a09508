#!/usr/bin/env python3
"""One run of the bench on the RTL and on a copy of it with a fault patched in.

The check passes only when the run passes on the RTL as it stands and fails on the patched copy with an
error line that holds the expected text. A patch that does not apply, a run that does not end, or a run
that ends with neither verdict fails the check.
"""

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
import time


def fail(message):
    print(f"bench fault: {message}")
    sys.exit(1)


def simulate(command, files, log_path, timeout):
    words = [word.replace("@FILES@", files).replace("@TOP@", "epinal_abd_tb") for word in shlex.split(command)]
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    with open(log_path) as log:
        lines = log.read().splitlines()
    return status, lines, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="fault, as a patch on the RTL's files (-p1)")
    parser.add_argument("--test", required=True, help="the bench's run that must catch the fault")
    parser.add_argument("--expect", required=True, help="text of the error line that the fault must give")
    parser.add_argument("--build", required=True, help="build folder of the check")
    parser.add_argument("--timeout", type=int, default=900, help="seconds each simulation may take")
    args = parser.parse_args()

    command = os.environ.get("CHECK_SIMULATE", "")
    if not command:
        fail("no simulator command in CHECK_SIMULATE")
    with open("design.json") as handle:
        design = json.load(handle)
    rtl = design["files"]
    bench = design["bench"]["files"]
    if not design["clocks"] or not design["clocks"][0].get("period_ns"):
        fail("design.json names no period for its first clock")
    period = design["clocks"][0]["period_ns"]
    if not any(args.test in words.split()[0].removeprefix("+test=").split(",")
               for words in design["bench"]["plusargs"]):
        fail(f"run {args.test} is not among the bench's runs in design.json")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    models = [
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    ]
    for source in rtl + bench + models + [args.patch]:
        if not os.path.isfile(source):
            fail(f"missing {source}")

    shutil.rmtree(args.build, ignore_errors=True)
    source_dir = os.path.join(args.build, "src")
    for path in rtl:
        os.makedirs(os.path.join(source_dir, os.path.dirname(path)), exist_ok=True)
        shutil.copy(path, os.path.join(source_dir, path))
    with open(args.patch) as patch:
        applied = subprocess.run(["patch", "-p1", "-s", "-N", "--fuzz=0", "-d", source_dir], stdin=patch,
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if applied.returncode != 0:
        fail(f"{args.patch} does not apply to the RTL: {applied.stdout.strip()}")
    changed = [path for path in rtl if open(path).read() != open(os.path.join(source_dir, path)).read()]
    if not changed:
        fail(f"{args.patch} changes none of the RTL's files")

    results = {}
    for kind, sources in (("rtl", rtl), ("fault", [os.path.join(source_dir, path) for path in rtl])):
        files = os.path.join(args.build, f"{kind}.f")
        with open(files, "w") as handle:
            handle.write("\n".join([f"+test={args.test}", f"+period_ns={period}", "+define+FUNCTIONAL"]
                                   + sources + models + bench) + "\n")
        results[kind] = simulate(command, files, os.path.join(args.build, f"{kind}.log"), args.timeout)

    problems = []
    status, lines, seconds = results["rtl"]
    print(f"run {args.test} on the RTL: {seconds:.0f} s, exit {status}, "
          f"{'BENCH PASS' if lines and lines[-1] == 'BENCH PASS' else 'no BENCH PASS'}")
    if status is None:
        problems.append(f"the run on the RTL did not end within {args.timeout} s")
    elif status != 0 or not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in lines:
        problems.append("the run does not pass on the RTL, so the fault's failure would show nothing")

    status, lines, seconds = results["fault"]
    errors = [line for line in lines if line.startswith("ERROR at ")]
    caught = [line for line in errors if args.expect in line]
    print(f"run {args.test} with {os.path.basename(args.patch)} ({', '.join(changed)}): {seconds:.0f} s, "
          f"exit {status}, {len(errors)} error lines, {len(caught)} of them with '{args.expect}'")
    for line in caught[:3]:
        print(f"  {line}")
    if status is None:
        problems.append(f"the run with the fault did not end within {args.timeout} s")
    elif status not in (0, 1):
        problems.append(f"the run with the fault ended with exit {status}, not a verdict of the bench")
    elif "BENCH FAIL" not in lines:
        problems.append("the run with the fault did not fail")
    elif not caught:
        problems.append(f"the run with the fault failed, but no error line holds '{args.expect}'")

    if problems:
        print(f"bench fault: FAIL ({'; '.join(problems)})")
        return 1
    print(f"bench fault: PASS (run {args.test} passes on the RTL and catches {os.path.basename(args.patch)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
