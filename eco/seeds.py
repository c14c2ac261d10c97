#!/usr/bin/env python3
# usage: eco/seeds.py RTL_DIR TB_DIR WORK_DIR NAME, from the repository root
import concurrent.futures
import glob
import pathlib
import re
import subprocess
import sys

JOBS = 4
SEEDS = range(0, 200)
PERIOD_NS = "1.0"
RATE_LINE = re.compile(r"^workload seed (\d+): requests in ([\d.]+)%, completions out ([\d.]+)%, "
                       r"write data in ([\d.]+)%, read data out ([\d.]+)%, lowest ([\d.]+)%$", re.M)
COLUMNS = ["requests in", "completions out", "write data in", "read data out", "lowest"]


def build(rtl, tb, work, name):
    sources = sorted(glob.glob(f"{rtl}/*.v"))
    if not sources:
        sys.exit(f"seeds: FAIL, no RTL in {rtl}")
    log = work / f"{name}.build.log"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", "gim_proxy_tb",
               "-Mdir", str(work / f"{name}.obj"), "-o", "bench", "--build-jobs", str(JOBS),
               *sources, *sorted(glob.glob("macros/*.v")), f"{tb}/gim_ref.sv", f"{tb}/gim_proxy_tb.sv"]
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print("".join(log.read_text().splitlines(keepends=True)[-20:]))
        sys.exit(f"seeds: FAIL, the bench did not build against {rtl} ({log})")
    return work / f"{name}.obj" / "bench"


def run(bench, logs, seed):
    log = logs / f"seed_{seed}.log"
    try:
        result = subprocess.run([str(bench), "+test=workload", f"+seeds={seed}", f"+period_ns={PERIOD_NS}"],
                                capture_output=True, text=True, timeout=300)
        text = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as timeout:
        text = (timeout.stdout or b"").decode(errors="replace") + "\ntimed out after 300 s\n"
        status = -1
    log.write_text(text)
    rates = RATE_LINE.search(text)
    if status != 0:
        return seed, None, f"exit status {status} ({log})"
    if "BENCH FAIL" in text or "BENCH PASS" not in text:
        first = re.search(r"^ERROR.*$", text, re.M)
        return seed, None, f"{first.group(0) if first else 'no BENCH PASS'} ({log})"
    if not rates or int(rates.group(1)) != seed:
        return seed, None, f"no rates printed ({log})"
    return seed, [float(value) for value in rates.groups()[1:]], None


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: eco/seeds.py RTL_DIR TB_DIR WORK_DIR NAME")
    rtl, tb, work, name = sys.argv[1], sys.argv[2], pathlib.Path(sys.argv[3]), sys.argv[4]
    logs = work / f"{name}.logs"
    logs.mkdir(parents=True, exist_ok=True)
    for old in logs.glob("seed_*.log"):
        old.unlink()

    bench = build(rtl, tb, work, name)
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        results = sorted(pool.map(lambda seed: run(bench, logs, seed), SEEDS))

    lines = [f"Workload rates in % per seed, bench {tb}, RTL {rtl}", "",
             f"{'seed':>4}  " + "  ".join(f"{column:>15}" for column in COLUMNS)]
    failed = []
    for seed, rates, reason in results:
        if rates is None:
            failed.append((seed, reason))
            lines.append(f"{seed:>4}  FAIL {reason}")
        else:
            lines.append(f"{seed:>4}  " + "  ".join(f"{rate:>15.3f}" for rate in rates))
    lines.append("")

    passed = [(seed, rates) for seed, rates, _ in results if rates is not None]
    for index, column in [(1, "completions out"), (4, "lowest of the four")]:
        counts = {}
        for _, rates in passed:
            counts[f"{rates[index]:.3f}"] = counts.get(f"{rates[index]:.3f}", 0) + 1
        spread = ", ".join(f"{counts[rate]} at {rate}%" for rate in sorted(counts, key=float, reverse=True))
        lines.append(f"{column}: {spread or 'none'}")
    below = [seed for seed, rates in passed if rates[4] < 100.0]
    lines.append(f"seeds below 100.000%: {len(below)} of {len(passed)}")
    if passed:
        lowest = min(rates[4] for _, rates in passed)
        worst = [str(seed) for seed, rates in passed if f"{rates[4]:.3f}" == f"{lowest:.3f}"]
        lines.append(f"lowest rate: {lowest:.3f}% at seed {' '.join(worst)}")
    if failed:
        lines.append(f"FAIL: {len(failed)} of {len(results)} runs did not pass: "
                     + ", ".join(str(seed) for seed, _ in failed))

    table = work / f"{name}.txt"
    table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"table in {table}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
