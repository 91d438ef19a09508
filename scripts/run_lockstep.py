#!/usr/bin/env python3
"""The RTL against a reference release, in lockstep under the design's bench.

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

DECLARATION = re.compile(r"^\s*(module|package)\s+(\w+)", re.M)


def fail(message):
    print(f"lockstep: FAIL ({message})")
    sys.exit(1)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs)


def reference_copy(sources, top, folder, prefix):
    """Copies the reference RTL with every module and package name prefixed, so that it can sit beside the RTL."""
    texts = {}
    names = set()
    for source in sources:
        with open(source) as handle:
            texts[source] = handle.read()
        names.update(name for kind, name in DECLARATION.findall(texts[source]))
    if top not in names:
        fail(f"the reference declares no module {top}")
    pattern = re.compile(r"\b(" + "|".join(sorted(names)) + r")\b")
    os.makedirs(folder)
    copies = []
    for source in sources:
        text = pattern.sub(lambda match: prefix + match.group(1), texts[source])
        left = [name for kind, name in DECLARATION.findall(text) if not name.startswith(prefix)]
        if left:
            fail(f"{source} still declares {', '.join(left)} after the renaming")
        copy = os.path.join(folder, os.path.basename(source))
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    print(f"reference copy: {len(sources)} files, {len(names)} modules and packages renamed {prefix}*")
    return copies


def top_outputs(sources, top):
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        header = re.search(r"^\s*module\s+" + top + r"\b(.*?)\);", text, re.M | re.S)
        if header:
            return re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", header.group(1))
    fail(f"no module {top} in the RTL")


def simulate(command, files, top, log_path, timeout):
    words = [word.replace("@FILES@", files).replace("@TOP@", top) for word in shlex.split(command)]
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
    parser = argparse.ArgumentParser(description="the RTL and a reference release in lockstep")
    parser.add_argument("--reference", required=True, help="file naming the reference's sources, one a line")
    parser.add_argument("--rtl", nargs="+", help="sources of the RTL under test (default: design.json's)")
    parser.add_argument("--harness", default="tests/lockstep_tb.sv",
                        help="top of the simulation, holding the bench and the reference")
    parser.add_argument("--prefix", default="reference_", help="prefix of the reference's module names")
    parser.add_argument("--broken", action="store_true",
                        help="one side carries a fault: pass only when a run reports a mismatch")
    parser.add_argument("--build", default="build/lockstep", help="build folder of the check")
    parser.add_argument("--runs", nargs="*", help="only these runs of the bench, by +test name")
    parser.add_argument("--timeout", type=int, default=900, help="seconds each simulation may take")
    args = parser.parse_args()

    command = os.environ.get("CHECK_SIMULATE", "")
    if not command:
        fail("no simulator command in CHECK_SIMULATE")
    with open("design.json") as handle:
        design = json.load(handle)
    with open(args.reference) as handle:
        reference = [line.strip() for line in handle if line.strip()]
    rtl = args.rtl or design["files"]
    runs = [words.split() for words in design["bench"]["plusargs"]]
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
    for source in rtl + reference + design["bench"]["files"] + models + [args.harness]:
        if not os.path.isfile(source):
            fail(f"missing {source}")
    with open(args.harness) as handle:
        harness = handle.read()
    top = DECLARATION.search(harness)
    if not top or top.group(1) != "module":
        fail(f"{args.harness} declares no module")
    top = top.group(2)

    # A port that the harness leaves out would pass unseen.
    compared = set(re.findall(r'compare\(clock_name, "(\w+)"', harness))
    outputs = top_outputs(rtl, design["top"])
    missing = [port for port in outputs if port not in compared]
    if missing:
        fail(f"{args.harness} compares no {', '.join(missing)}")

    shutil.rmtree(args.build, ignore_errors=True)
    os.makedirs(args.build)
    copies = reference_copy(reference, design["top"], os.path.join(args.build, "reference"), args.prefix)

    # one simulation a run
    results = []
    for plusargs in runs:
        name = run_name(plusargs)
        files = os.path.join(args.build, f"{name}.f")
        with open(files, "w") as handle:
            words = plusargs + ["+define+FUNCTIONAL"] + rtl + copies + models
            handle.write("\n".join(words + design["bench"]["files"] + [args.harness]) + "\n")
        log_path = os.path.join(args.build, f"{name}.log")
        status, seconds = simulate(command, files, top, log_path, args.timeout)
        with open(log_path) as log:
            lines = log.read().splitlines()
        summary = [line for line in lines if line.startswith("lockstep: ") and "cycles compared" in line]
        allowed = [line[len("lockstep: "):] for line in lines if line.startswith("lockstep: allowed")]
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
            problems.append("the bench did not pass")
        print(f"run {name}: {seconds:.0f} s, {summary[-1][len('lockstep: '):] if summary else 'nothing compared'}"
              f"{'; ' + '; '.join(allowed + problems) if allowed or problems else ''}")
        for line in mismatches[:3]:
            print(f"  {line}")
        results.append((name, problems, mismatches))

    # A broken RTL passes when at least one run shows it at a port.
    if args.broken:
        caught = [name for name, problems, mismatches in results if mismatches and problems]
        if not caught:
            print(f"lockstep on the broken RTL: no mismatch in any of {len(results)} runs, though it must show one")
            return 1
        print(f"lockstep on the broken RTL: mismatch in {len(caught)} of {len(results)} runs, as it must")
        return 0
    failed = [name for name, problems, mismatches in results if problems]
    if failed:
        print(f"lockstep: FAIL ({len(failed)} of {len(results)} runs: {', '.join(failed)})")
        return 1
    print(f"lockstep: PASS ({len(results)} runs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
