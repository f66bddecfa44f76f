#!/usr/bin/env python3
"""One timed run of the chip netlist with the bench, its monitor and the violation check"""
import argparse
import fnmatch
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUTPUTS = ["evt_valid", "evt_data[[]*", "spi_miso", "overflow", "ccd_phase[[]*", "ccd_clk", "evt_clk"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--name", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--sdf", required=True)
parser.add_argument("--corner", required=True, choices=("min", "max"))
parser.add_argument("--mode", required=True, choices=("func", "bist"))
parser.add_argument("--plusargs", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--expect", choices=("pass", "read-capture", "ingress"), default="pass",
                    help="pass, or the failure that a fault run must show")
parser.add_argument("--reader", required=True,
                    help="command that turns the simulator's report into the table of violations")
parser.add_argument("simulator", nargs=argparse.REMAINDER,
                    help="simulator command after --, with @FILES@, @TOP@, @SDF@ and @REPORT@")
args = parser.parse_args()
simulator = args.simulator[1:] if args.simulator[:1] == ["--"] else args.simulator
if not simulator:
    sys.exit("timed_run: no simulator command after --")
for path in (args.netlist, args.sdf):
    if not Path(path).is_file():
        sys.exit(f"timed_run: no {path}")

out = Path(args.out).resolve() / args.name
shutil.rmtree(out, ignore_errors=True)
out.mkdir(parents=True)

# The bench, with the allowances of a timed run patched into a copy
bench = out / "tb"
shutil.copytree(ROOT / "tb", bench)
patch = subprocess.run(["patch", "-d", str(out), "-p1", "--fuzz=0", "--forward", "--batch", "--no-backup-if-mismatch",
                        "--reject-file=-", "-i", str(ROOT / "tests/timed/bench_delays.patch")],
                       capture_output=True, text=True)
if patch.returncode:
    sys.exit(f"timed_run: the bench patch does not apply:\n{patch.stdout}{patch.stderr}")

settle = subprocess.run([sys.executable, str(ROOT / "scripts/sdf_longest.py"), args.sdf, "--corner", args.corner,
                         "--from", "rst_n", "--to", *OUTPUTS], capture_output=True, text=True)
if settle.returncode:
    sys.exit(f"timed_run: {settle.stdout}{settle.stderr}")
settle_ns = float(settle.stdout.split()[0])
monitor = out / "timed_monitor.sv"
made = subprocess.run([sys.executable, str(ROOT / "scripts/timed_monitor.py"), "--netlist", args.netlist,
                       "--sdf", args.sdf, "--corner", args.corner, "--out", str(monitor)], capture_output=True, text=True)
if made.returncode:
    sys.exit(f"timed_run: {made.stdout}{made.stderr}")

files = out / "files.f"
files.write_text("".join(f"{path}\n" for path in (Path(args.netlist).resolve(), bench / "fep_model.sv",
                                                  bench / "neva_fep_tb.sv", monitor)))
report = out / "timing_checks.tsv"
command = [word.replace("@FILES@", str(files)).replace("@TOP@", "neva_fep_tb").replace("@REPORT@", str(report))
           .replace("@SDF@", f"{args.corner}:neva_fep_tb.dut={Path(args.sdf).resolve()}") for word in simulator]
command += shlex.split(args.plusargs) + [f"+reset_settle_ns={settle_ns:.4f}"]
(out / "command.txt").write_text(shlex.join(command) + "\n")
log = out / "run.log"
start = time.time()
with open(log, "w") as stream:
    result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
seconds = time.time() - start
text = log.read_text(errors="replace")
verdicts = [line for line in text.splitlines() if line.startswith("BENCH ")]
bench_pass = result.returncode == 0 and verdicts[-1:] == ["BENCH PASS"] and "BENCH FAIL" not in text

table = out / "timing_violations.tsv"
read = subprocess.run(shlex.split(args.reader) + ["violations", str(report), str(log)], cwd=ROOT,
                      capture_output=True, text=True)
if read.returncode:
    print(f"FAIL  {args.name:<22} {seconds:6.0f} s  bench {'pass' if bench_pass else 'FAIL'}, "
          f"violations not read: {read.stderr.strip() or read.stdout.strip()}")
    sys.exit(1)
table.write_text(read.stdout)

check = subprocess.run([sys.executable, str(ROOT / "scripts/timed_check.py"), "--violations", str(table), "--log", str(log),
                        "--sdf", args.sdf, "--corner", args.corner, "--netlist", args.netlist, "--mode", args.mode,
                        "--scope", "neva_fep_tb.dut", "--reset-pins", "--summary", str(out / "summary.txt")],
                       capture_output=True, text=True)
(out / "check.txt").write_text(check.stdout + check.stderr)
counts = re.search(r"violations from the release of rst_n: (\d+), exempt (\d+), not exempt (\d+); before it (\d+)",
                   check.stdout)
figures = (f"{counts.group(1)} violations after rst_n, {counts.group(3)} not exempt" if counts
           else "violations not counted")
monitors = dict(re.findall(r"^TIMED MONITOR (\S+) (pass|FAIL)", text, re.M))

if args.expect == "pass":
    passed = bench_pass and check.returncode == 0
    verdict = f"bench {'pass' if bench_pass else 'FAIL'}, check {'pass' if check.returncode == 0 else 'FAIL'}"
elif args.expect == "read-capture":
    # Every violation that is not exempt must be at a read data capture flop
    # beside a macro, and there must be some.
    summary = (out / "summary.txt").read_text() if (out / "summary.txt").exists() else ""
    rows = re.findall(r"^\s+\d+\s+\S+\s+\S+\s+(\S+) \(", summary.split("not exempt:")[-1], re.M)
    captures = ["u_core.g_lane[[]*].u_lane.g_channel[[]*].u_lb.dout[[]*", "u_core.g_bias[[]*].u_bias.u_ram.dout[[]*",
                "u_core.u_fifo.dout_b[[]*"]
    others = [row for row in rows if not any(fnmatch.fnmatchcase(row, glob) for glob in captures)]
    result_bits = re.findall(r"BIST_RESULT ([0-9a-fA-F]+)", text)
    passed = check.returncode != 0 and bool(rows) and not others
    verdict = (f"check {'FAIL' if check.returncode else 'pass'} at {len(rows)} endpoints, "
               f"{len(rows) - len(others)} of them read data capture flops"
               + (f", others such as {others[:2]}" if others else ""))
else:
    passed = monitors.get("ingress") == "FAIL" and check.returncode != 0
    verdict = f"ingress monitor {monitors.get('ingress', 'missing')}, check {'FAIL' if check.returncode else 'pass'}"
print(f"{'pass' if passed else 'FAIL'}  {args.name:<22} {seconds:6.0f} s  {verdict}; {figures}; "
      f"rst_n settle {settle_ns:.3f} ns; {out}")
sys.exit(0 if passed else 1)
