#!/usr/bin/env python3
"""The bench's runs under a harness that watches the held words of both crossings."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time


def fail(message):
    print(f"held words: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", help="sources of the RTL under test (default: design.json's)")
    parser.add_argument("--harness", default="tests/held_words_tb.sv")
    parser.add_argument("--broken", action="store_true",
                        help="the RTL carries a fault: pass only when a run reports a changed word")
    parser.add_argument("--build", default="build/checks/held_words", help="build folder of the check")
    parser.add_argument("--timeout", type=int, default=900, help="seconds each simulation may take")
    args = parser.parse_args()

    command = os.environ.get("CHECK_SIMULATE", "")
    if not command:
        fail("no simulator command in CHECK_SIMULATE")
    with open("design.json") as handle:
        design = json.load(handle)
    rtl = args.rtl or design["files"]
    runs = [words.split() for words in design["bench"]["plusargs"]]
    if not runs:
        fail("no run in design.json")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    models = [
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    ]
    for source in rtl + design["bench"]["files"] + models + [args.harness]:
        if not os.path.isfile(source):
            fail(f"missing {source}")
    top = re.search(r"^\s*module\s+(\w+)", open(args.harness).read(), re.M)
    if not top:
        fail(f"{args.harness} declares no module")

    shutil.rmtree(args.build, ignore_errors=True)
    os.makedirs(args.build)
    results = []
    for plusargs in runs:
        name = ",".join(word.lstrip("+") for word in plusargs)
        files = os.path.join(args.build, f"{name}.f")
        with open(files, "w") as handle:
            handle.write("\n".join(plusargs + ["+define+FUNCTIONAL"] + rtl + models + design["bench"]["files"]
                                   + [args.harness]) + "\n")
        log_path = os.path.join(args.build, f"{name}.log")
        words = [word.replace("@FILES@", files).replace("@TOP@", top.group(1)) for word in shlex.split(command)]
        start = time.time()
        try:
            with open(log_path, "w") as log:
                status = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
        except OSError as error:
            fail(f"the simulator did not start: {error}")
        with open(log_path) as log:
            lines = log.read().splitlines()
        watched = [line for line in lines if line.startswith("held words: ") and "copies watched" in line]
        verdict = [line for line in lines if re.match(r"held words: (PASS|FAIL)", line)]
        changes = [line for line in lines if re.search(r"_word changed from", line)]
        problems = []
        if status is None:
            problems.append(f"no end after {args.timeout} s")
        elif status != 0:
            problems.append(f"exit {status}")
        if not verdict:
            problems.append("no verdict of the harness")
        elif verdict[-1] != "held words: PASS":
            problems.append(verdict[-1][len("held words: "):])
        if "BENCH PASS" not in lines:
            problems.append("the bench did not pass")
        summary = watched[-1][len("held words: "):] if watched else "nothing watched"
        print(f"run {name}: {time.time() - start:.0f} s, {summary}{'; ' + '; '.join(problems) if problems else ''}")
        for line in changes[:3]:
            print(f"  {line.strip()}")
        results.append((name, problems, changes))

    # A broken RTL passes when at least one run shows a word changing under a copy.
    if args.broken:
        caught = [name for name, problems, changes in results if changes and problems]
        if not caught:
            print(f"held words on the broken RTL: no word changed in any of {len(results)} runs, though one must")
            return 1
        print(f"held words on the broken RTL: a word changed in {len(caught)} of {len(results)} runs, as it must")
        return 0
    failed = [name for name, problems, changes in results if problems]
    if failed:
        print(f"held words: FAIL ({len(failed)} of {len(results)} runs: {', '.join(failed)})")
        return 1
    print(f"held words: PASS ({len(results)} runs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
