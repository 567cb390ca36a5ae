#!/usr/bin/env python3
"""Write the two report excerpts of a release run for one level into signoff/reports/.

    scripts/report_excerpts.py LEVEL MAKE_LOG COMMIT RELEASE

LEVEL is the macro, MAKE_LOG the output of 'make LEVEL=... signoff' of the release run, COMMIT the
commit that the run was made on and RELEASE its name (for example 1.3). The build folder is that of the
run's clone, so run this from the clone's root. It writes
  signoff/reports/LEVEL_signoff.txt     the sign-off command's summary as printed, and figures of its report.json
  signoff/reports/LEVEL_own_checks.txt  the project's own check reports joined without change, and the lines of
                                        check-faults
A report, a summary or a figure that is missing stops the script with an error: an excerpt never leaves one out.
"""
import json
import os
import re
import subprocess
import sys

FIGURES = """setup_slack_func_SS_ns setup_slack_func_TT_ns setup_slack_func_FF_ns hold_slack_func_SS_ns
hold_slack_func_TT_ns hold_slack_func_FF_ns setup_slack_shift_SS_ns hold_slack_shift_SS_ns hold_slack_shift_TT_ns
hold_slack_shift_FF_ns clock_arrival_clk_func_SS_ns clock_arrival_clk_func_FF_ns clock_arrival_pclk_func_SS_ns
clock_arrival_pclk_func_FF_ns clock_latency_ns clock_skew_ns port_skew_ns clock_slew_ps placed_cells cell_area_um2
utilisation_pct core_width_um core_height_um die_area_um2 router_violations drc_violations drc_stock_markers
ir_drop_pct ir_drop_mv power_mw clock_power_mw leakage_power_mw macro_power_mw wire_length_um lines_percent
branches_percent mutants_percent control_mutants_percent bench_conv_efficiency_pct bench_conv_fma_per_cycle
bench_cycles rtl_simulation_s""".split()


def fail(text):
    sys.exit("report_excerpts: " + text)


def own_check_reports(level):
    """The reports of the level's own checks in make signoff, as signoff/checks.mk lists them."""
    result = subprocess.run(["make", "--no-print-directory", "-s", f"LEVEL={level}", "check-reports"],
                            capture_output=True, text=True)
    names = result.stdout.split()
    if result.returncode != 0 or not names or not all(re.fullmatch(r"\w+", name) for name in names):
        fail(f"make check-reports gave no list of reports for {level}: {result.stdout}{result.stderr}")
    return names


def main():
    if len(sys.argv) != 5:
        fail("usage: report_excerpts.py LEVEL MAKE_LOG COMMIT RELEASE")
    level, log_path, commit, release = sys.argv[1:]
    log = open(log_path).read().splitlines()
    header = f"written by scripts/report_excerpts.py from the release run of release {release} (commit {commit}, run record 'Release {release}'),"

    # the summary as printed: from the command's first line to its verdict
    start = [i for i, l in enumerate(log) if l.startswith("signoff ") and f": {level} (" in l]
    end = [i for i, l in enumerate(log) if l.startswith("SIGNOFF ")]
    if len(start) != 1 or len(end) != 1 or end[0] < start[0]:
        fail(f"{log_path} does not hold one summary of the sign-off command")
    # the command line as make printed it, for the header
    command = [l.strip() for l in log if l.strip().startswith(f"signoff run signoff/{level}.toml ")]
    if len(command) != 1:
        fail(f"{log_path} does not hold one command line of the sign-off command")
    command = command[0].split(" || ")[0]
    report = json.load(open(f"build/signoff/{level}/report.json"))
    figures = report["figures"]
    lines = [f"# {command}, as run by make LEVEL={level} signoff on a clean clone;",
             "# " + header,
             f"# its summary as printed, then figures of build/signoff/{level}/report.json", ""]
    lines += log[start[0]:end[0] + 1] + [""]
    for key in FIGURES:
        if key not in figures:
            fail(f"report.json has no figure {key}")
        value = figures[key]["value"] if isinstance(figures[key], dict) else figures[key]
        # six decimals, as the report gives them; a float is never cut to six digits in all
        lines.append(f"{key} {round(value, 6)}" if isinstance(value, float) else f"{key} {value}")
    with open(f"signoff/reports/{level}_signoff.txt", "w") as out:
        out.write("\n".join(lines) + "\n")

    # the own checks: each report as written, then what the log alone holds
    lines = [f"# the project's own checks as run by make LEVEL={level} signoff on a clean clone, on its routed layout",
             "# " + header,
             f"# reports of build/{level}/checks joined without change, and the lines of check-faults", ""]
    for name in own_check_reports(level):
        path = f"build/{level}/checks/{name}.rpt"
        if not os.path.exists(path):
            fail(f"{path} is missing")
        lines += [f"## {name}"] + open(path).read().rstrip("\n").splitlines() + [""]
    faults = [l for l in log if l.startswith("fault ")]
    if not faults:
        fail(f"{log_path} holds no line of check-faults")
    lines += ["## check-faults"] + faults
    with open(f"signoff/reports/{level}_own_checks.txt", "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
