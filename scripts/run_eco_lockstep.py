#!/usr/bin/env python3
"""Release 1.0 against the patched RTL of release 1.1, in lockstep under the release 1.0 bench.

CHECK_SIMULATE holds the simulator command, with @FILES@ for the file list and @TOP@ for the top.
"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

TOP = "eco_lockstep_tb"
HARNESS = "tests/eco_lockstep_tb.sv"
PREFIX = "patched_"
DECLARATION = re.compile(r"^\s*(module|package)\s+(\w+)", re.M)
LOCK_RESET = "shadow_lock <= '0;"


def fail(message):
    print(f"eco lockstep: FAIL ({message})")
    sys.exit(1)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs)


def patched_copy(sources, folder, fault):
    """Copies the patched RTL with every module and package name prefixed, and plants the fault."""
    texts = {}
    names = set()
    for source in sources:
        with open(source) as handle:
            texts[source] = handle.read()
        names.update(name for kind, name in DECLARATION.findall(texts[source]))
    if "epinal_abd" not in names:
        fail("the patched RTL declares no module epinal_abd")
    pattern = re.compile(r"\b(" + "|".join(sorted(names)) + r")\b")
    os.makedirs(folder)
    copies = []
    for source in sources:
        text = pattern.sub(lambda match: PREFIX + match.group(1), texts[source])
        left = [name for kind, name in DECLARATION.findall(text) if not name.startswith(PREFIX)]
        if left:
            fail(f"{source} still declares {', '.join(left)} after the renaming")
        if fault == "lock" and os.path.basename(source) == "apb_registers.sv":
            text, count = re.subn(re.escape(LOCK_RESET), "shadow_lock <= 3'b001;", text)
            if count != 1:
                fail(f"{count} resets of shadow_lock found in {source}, expected 1")
            print(f"fault: LOCK resets to 001 in the patched copy of {source}")
        copy = os.path.join(folder, os.path.basename(source))
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    print(f"patched copy: {len(sources)} files, {len(names)} modules and packages renamed {PREFIX}*")
    return copies


def simulate(command, files, log_path, timeout):
    words = [word.replace("@FILES@", files).replace("@TOP@", TOP) for word in shlex.split(command)]
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return None, time.time() - start
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    return status, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="release 1.0 and the patched RTL in lockstep")
    parser.add_argument("--build", default="build/eco_bench/lockstep", help="build folder of the check")
    parser.add_argument("--fault", choices=["lock", "id"],
                        help="check a broken copy: LOCK reset to 001 (lock), or no exception for ID (id)")
    parser.add_argument("--runs", nargs="*", help="only these runs of the bench, by +test name")
    parser.add_argument("--timeout", type=int, default=600, help="seconds each simulation may take")
    args = parser.parse_args()

    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    command = os.environ.get("CHECK_SIMULATE", "")
    if not command:
        fail("no simulator command in CHECK_SIMULATE")
    with open("design.json") as handle:
        release = json.load(handle)
    with open("eco/design.json") as handle:
        patched = json.load(handle)
    runs = [words.split() for words in release["bench"]["plusargs"]]
    if args.runs:
        runs = [words for words in runs if words[0].split("=", 1)[-1] in args.runs]
        if len(runs) != len(args.runs):
            fail(f"design.json lists no run for some of {' '.join(args.runs)}")
    if not runs:
        fail("no run to compare")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    models = [
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    ]
    for source in release["files"] + patched["files"] + release["bench"]["files"] + models + [HARNESS]:
        if not os.path.isfile(source):
            fail(f"missing {source}")

    shutil.rmtree(args.build, ignore_errors=True)
    os.makedirs(args.build)
    copies = patched_copy(patched["files"], os.path.join(args.build, "patched"), args.fault)
    extra = ["+no_id_exception"] if args.fault == "id" else []
    if args.fault == "id":
        print("fault: apb_prdata compared in reads of ID as well")

    # one simulation a run
    results = []
    for plusargs in runs:
        name = run_name(plusargs)
        files = os.path.join(args.build, f"{name}.f")
        with open(files, "w") as handle:
            words = plusargs + extra + ["+define+FUNCTIONAL"] + release["files"] + copies + models
            handle.write("\n".join(words + release["bench"]["files"] + [HARNESS]) + "\n")
        log_path = os.path.join(args.build, f"{name}.log")
        status, seconds = simulate(command, files, log_path, args.timeout)
        with open(log_path) as log:
            lines = log.read().splitlines()
        summary = [line for line in lines if line.startswith("lockstep: ") and "cycles compared" in line]
        verdict = [line for line in lines if re.match(r"lockstep: (PASS|FAIL)", line)]
        mismatches = [line for line in lines if line.startswith("lockstep: mismatch")]
        problems = []
        if status is None:
            problems.append(f"no end after {args.timeout} s")
        elif status != 0:
            problems.append(f"exit {status}")
        if not verdict:
            problems.append("no lockstep verdict")
        elif verdict[-1] != "lockstep: PASS":
            problems.append(verdict[-1][len("lockstep: "):])
        if "BENCH PASS" not in lines:
            problems.append("the release 1.0 bench did not pass")
        print(f"run {name}: {seconds:.0f} s, {summary[-1][len('lockstep: '):] if summary else 'nothing compared'}"
              f"{'; ' + '; '.join(problems) if problems else ''}")
        for line in mismatches[:3]:
            print(f"  {line}")
        results.append((name, problems, mismatches))

    # A broken copy passes only when every run reports the mismatch that the fault makes.
    if args.fault:
        if args.fault == "lock":
            expected = re.compile(r"apb_prdata is 0 in release 1\.0 and 10000 patched")
        else:
            expected = re.compile(r"apb_prdata is 41424401 in release 1\.0 and 41424402 patched")
        missed = [name for name, problems, mismatches in results
                  if not problems or not any(expected.search(line) for line in mismatches)]
        if missed:
            print(f"eco lockstep on the broken copy did not fail as it must in {', '.join(missed)}")
            return 1
        print(f"eco lockstep on the broken copy: FAIL in all {len(results)} runs, as it must")
        return 0
    failed = [name for name, problems, mismatches in results if problems]
    if failed:
        print(f"eco lockstep: FAIL ({len(failed)} of {len(results)} runs: {', '.join(failed)})")
        return 1
    print(f"eco lockstep: PASS ({len(results)} runs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
