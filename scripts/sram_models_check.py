#!/usr/bin/env python3
"""The project's SRAM models against the kit's on one random stimulus, one run a macro"""
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

MODULES = {"1P": "RM_IHPSG13_1P_512x32_c2_bm_bist", "2P": "RM_IHPSG13_2P_512x32_c2_bm_bist"}
SUMMARY = re.compile(r"^summary: macro (\w+), seed (\d+), cycles (\d+), compares (\d+), differences (\d+) "
                     r"\((\d+) new\), words differing (\d+) of 512, (\d+) known$", re.M)

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--own-1p", type=Path, help="the project's 1P model")
parser.add_argument("--own-2p", type=Path, help="the project's 2P model")
parser.add_argument("--macros", default="1P,2P")
parser.add_argument("--bench", type=Path, required=True)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--cycles", type=int, default=4000)
parser.add_argument("--out", type=Path, required=True)
parser.add_argument("--timeout", type=float, default=600, help="seconds a run may take")
parser.add_argument("--expect-differences", action="store_true",
                    help="a run passes only when the models differ, for a copy with a planted fault")
parser.add_argument("simulator", nargs=argparse.REMAINDER, help="simulator command after --, with the kit's models")
args = parser.parse_args()
simulator = args.simulator[1:] if args.simulator[:1] == ["--"] else args.simulator
if not simulator:
    sys.exit("sram_models_check: no simulator command after --")

args.out.mkdir(parents=True, exist_ok=True)
own = {"1P": args.own_1p, "2P": args.own_2p}
macros = args.macros.split(",")


def renamed_copy(macro):
    """The project's model with its module renamed, so that it loads beside the kit's"""
    source = own[macro]
    if source is None or not source.is_file():
        return None, f"no project model {source}"
    name = MODULES[macro]
    text, renamed = re.subn(rf"^(\s*module\s+){name}\b", rf"\g<1>{name}_project", source.read_text(), flags=re.M)
    if renamed != 1:
        return None, f"{source} declares module {name} {renamed} times, expected once"
    copy = args.out / f"{name}_project.v"
    copy.write_text(text)
    return copy, ""


failed = False
for macro in macros:
    if macro not in MODULES:
        sys.exit(f"sram_models_check: no macro {macro}, only {', '.join(MODULES)}")
    copy, problem = renamed_copy(macro)
    if copy is None:
        print(f"FAIL  {macro}  {problem}")
        failed = True
        continue
    files = args.out / f"{macro}.f"
    files.write_text(f"{copy}\n{args.bench.resolve()}\n")
    log = args.out / f"{macro}.log"
    command = simulator + ["-f", str(files), "--top", "sram_models_tb", "-G", f"TWO_PORT={int(macro == '2P')}",
                           f"+seed={args.seed}", f"+cycles={args.cycles}"]
    (args.out / f"{macro}.cmd").write_text(" ".join(command) + "\n")
    start = time.time()
    try:
        with open(log, "w") as stream:
            returncode = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  {macro}  the simulator did not run to its end: {error}  {log}")
        failed = True
        continue
    seconds = time.time() - start

    text = log.read_text()
    lines = [line for line in text.splitlines() if line.strip()]
    last = lines[-1].strip() if lines else ""
    summary = SUMMARY.search(text)
    unreached = "case never reached" in text
    if summary is None:
        print(f"FAIL  {macro}  no summary, exit {returncode}  {seconds:.1f} s  {log}")
        failed = True
        continue
    cycles, compares, differences, new, words = (int(summary.group(index)) for index in (3, 4, 5, 6, 7))
    figures = (f"seed {args.seed}, {cycles} cycles, {compares} compares, {differences} differences "
               f"({new} new), {words} words differ")
    if cycles != args.cycles or int(summary.group(2)) != args.seed:
        print(f"FAIL  {macro}  the run reports seed {summary.group(2)} and {cycles} cycles, not the ones asked for  {log}")
        failed = True
        continue
    if args.expect_differences:
        passed = (returncode != 0 and last == "SRAM MODELS FAIL" and not unreached
                  and differences + words > 0)
        verdict = "differences seen, as planted" if passed else "the planted difference was not seen"
    else:
        passed = returncode == 0 and last == "SRAM MODELS PASS" and differences == 0 and words == 0
        verdict = "equal" if passed else "models differ" if differences + words else "run failed"
    if unreached:
        verdict += ", some cases never reached"
    print(f"{'pass' if passed else 'FAIL'}  {macro}  {verdict}: {figures}  {seconds:.1f} s"
          + ("" if passed else f"  {log}"))
    failed |= not passed

sys.exit(1 if failed else 0)
