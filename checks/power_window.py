#!/usr/bin/env python3
import re
import sys
from decimal import Decimal

try:
    import tomllib
except ModuleNotFoundError:
    print("POWER WINDOW FAIL: tomllib needs python 3.11 or later")
    sys.exit(1)

WINDOW_EDGES = 2000
WINDOW_LINE = re.compile(r"POWER WINDOW from_ns (\d+\.\d{3}) to_ns (\d+\.\d{3}) edges (\d+)")


class Miss(Exception):
    pass


def picoseconds(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, Decimal)):
        raise Miss(f"{where} is not a number")
    ps = Decimal(value) * 1000
    if ps != ps.to_integral_value():
        raise Miss(f"{where} = {value} is not a whole number of picoseconds")
    return int(ps)


def ns(ps):
    return f"{ps / 1000:.3f}"


# [power] window and the func period of one configuration
def read_config(path):
    try:
        with open(path, "rb") as file:
            config = tomllib.load(file, parse_float=Decimal)
    except OSError as error:
        raise Miss(f"cannot read {path} ({error.strerror})")
    except tomllib.TOMLDecodeError as error:
        raise Miss(f"{path} is not valid TOML ({error})")

    power = config.get("power")
    if not isinstance(power, dict):
        raise Miss(f"{path} has no [power] table")
    window = []
    for key in ("from_ns", "to_ns"):
        if key not in power:
            raise Miss(f"{path} has no {key} in [power]")
        window.append(picoseconds(power[key], f"{path} [power] {key}"))

    modes = config.get("mode")
    func = [mode for mode in modes if isinstance(mode, dict) and mode.get("name") == "func"] \
        if isinstance(modes, list) else []
    if len(func) != 1:
        raise Miss(f"{path} has {len(func)} [[mode]] tables named func, not 1")
    variables = func[0].get("vars")
    period = variables.get("CLK_PERIOD_PS") if isinstance(variables, dict) else None
    if not isinstance(period, str) or not re.fullmatch(r"[1-9]\d*", period):
        raise Miss(f"{path} has no CLK_PERIOD_PS of whole picoseconds in its func mode")
    return window, int(period)


# window of the probe in one run of test=workload
def read_log(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise Miss(f"cannot read {path} ({error.strerror})")

    if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        raise Miss(f"test=workload did not pass in {path}")
    found = [line for line in lines if line.startswith("POWER WINDOW")]
    if len(found) != 1:
        raise Miss(f"{path} has {len(found)} POWER WINDOW lines, not 1")
    match = WINDOW_LINE.fullmatch(found[0])
    if not match:
        raise Miss(f"unparsed line in {path}: {found[0]}")
    edges = int(match[3])
    if edges != WINDOW_EDGES:
        raise Miss(f"the bench's window has {edges} clk edges, not {WINDOW_EDGES}")
    return [picoseconds(Decimal(text), path) for text in match.group(1, 2)]


def check(period_ps, config_path, log_path):
    window, config_period = read_config(config_path)
    if config_period != period_ps:
        raise Miss(f"{config_path} times func at {config_period} ps, the bench ran at {period_ps} ps")
    bench = read_log(log_path)

    # the span ties the log to the period that it was run at
    if bench[1] - bench[0] != WINDOW_EDGES * period_ps:
        raise Miss(f"the bench's window spans {ns(bench[1] - bench[0])} ns, not {WINDOW_EDGES} periods of {ns(period_ps)} ns")
    if window != bench:
        raise Miss(f"window {ns(window[0])} to {ns(window[1])} ns in {config_path}, "
                   f"{ns(bench[0])} to {ns(bench[1])} ns from the bench at {ns(period_ps)} ns")
    return f"window {ns(bench[0])} to {ns(bench[1])} ns at {ns(period_ps)} ns, {WINDOW_EDGES} clk edges"


arguments = sys.argv[1:]
if not arguments or len(arguments) % 4:
    print("usage: power_window.py GRADE PERIOD_PS CONFIG LOG [GRADE PERIOD_PS CONFIG LOG ...]")
    print("POWER WINDOW FAIL: no grade checked")
    sys.exit(1)

failed = 0
grades = len(arguments) // 4
for index in range(grades):
    grade, period, config_path, log_path = arguments[4 * index:4 * index + 4]
    try:
        if not re.fullmatch(r"[1-9]\d*", period):
            raise Miss(f"period {period!r} is not a whole number of picoseconds")
        print(f"{grade}: pass, {check(int(period), config_path, log_path)}")
    except Miss as miss:
        failed += 1
        print(f"{grade}: FAIL, {miss}")

if failed:
    print(f"POWER WINDOW FAIL: {failed} of {grades} grades")
    sys.exit(1)
print(f"POWER WINDOW PASS: {grades} of {grades} grades")
