import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import netlist_models
from netlist import read_netlist

TRACE = """`timescale 1ns/1ps
module power_trace;
  tb_limestone_rip bench ();
  real start_ns;
  real end_ns;
  initial begin
    if (!$value$plusargs("dump_start_ns=%f", start_ns)) $fatal(1, "no dump window");
    if (!$value$plusargs("dump_end_ns=%f", end_ns)) $fatal(1, "no dump window");
    $dumpfile("dump.vcd");
    #(start_ns);
    $dumpvars(0, bench.dut);
    #(end_ns - start_ns);
    $dumpoff;
  end
endmodule
"""


def fail(message):
    print("FAIL idle_power: %s" % message)
    sys.exit(1)


def run(command, folder, log_name, environment=None):
    result = subprocess.run(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env=environment)
    with open(os.path.join(folder, log_name), "w") as log:
        log.write(result.stdout)
    return result


# The simulator keeps the dump file open after $dumpoff and ends it with the run's last time, and the
# power tool averages over the whole file, so each dump is cut at its $dumpoff to cover the window
# alone. Its times are in picoseconds.
def cut_dump(path, end_ns):
    cut = path + ".cut"
    last = None
    ended = False
    with open(path, "rb") as dump, open(cut, "wb") as out:
        for line in dump:
            if line.startswith(b"$dumpoff"):
                ended = True
                break
            if line.startswith(b"#"):
                last = int(line[1:])
            out.write(line)
    if not ended:
        os.remove(cut)
        fail("%s has no $dumpoff" % path)
    if last != round(end_ns * 1000):
        os.remove(cut)
        fail("%s ends at %s ps, not at the window's end %.1f ns" % (path, last, end_ns))
    os.replace(cut, path)


def window(output, test):
    figures = dict(re.findall(r"^FIGURE (\w+) ([-0-9.]+)", output, re.M))
    try:
        return float(figures["%s_start_ns" % test]), float(figures["%s_end_ns" % test])
    except KeyError:
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--corner", nargs="+", action="append", required=True,
                        metavar=("NAME", "LIBERTY"))
    parser.add_argument("--workload", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--router", required=True)
    parser.add_argument("--power-script", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    for path in (arguments.netlist, arguments.layout):
        if not os.path.exists(path):
            fail("%s is missing" % path)
    print("netlist %s" % arguments.netlist)
    print("layout %s" % arguments.layout)

    try:
        netlist = read_netlist(arguments.netlist)
    except (OSError, ValueError, AttributeError) as error:
        fail("netlist not read (%s)" % error)
    models = [os.path.abspath(path) for pattern in arguments.models for path in sorted(glob.glob(pattern))]
    _, missing = netlist_models(netlist.instances, arguments.liberty, models, os.path.join(work, "cells.v"))
    if missing:
        fail("no Liberty function for %s" % ", ".join(missing[:5]))
    with open(os.path.join(work, "power_trace.v"), "w") as out:
        out.write(TRACE)

    # The window comes from a run of the RTL, and the netlist's own run must print the same one.
    simulator = arguments.simulator.split()
    rtl = [os.path.abspath(path) for path in arguments.rtl]
    bench = [os.path.abspath(path) for path in arguments.bench]
    bench.append("+incdir+" + os.path.abspath(arguments.include))
    dumps = []
    for role, plusargs in (("full", arguments.workload), ("idle", arguments.idle)):
        test = re.search(r"\+test=(\w+)", plusargs).group(1)
        folder = os.path.join(work, role)
        os.makedirs(folder, exist_ok=True)
        result = run(simulator + models + rtl + bench + ["--top", "tb_limestone_rip"] + plusargs.split(),
                     folder, "rtl.log")
        span = window(result.stdout, test)
        if result.returncode != 0 or "BENCH PASS" not in result.stdout or span is None:
            fail("RTL run of %s gave no window (see %s/rtl.log)" % (test, folder))

        command = simulator + [os.path.join(work, "power_trace.v"), os.path.abspath(arguments.netlist),
                               os.path.join(work, "cells.v")]
        command += models + bench + ["--top", "power_trace"] + plusargs.split()
        command += ["+dump_start_ns=%.1f" % span[0], "+dump_end_ns=%.1f" % span[1]]
        result = run(command, folder, "netlist.log")
        if result.returncode != 0 or "BENCH PASS" not in result.stdout:
            fail("netlist run of %s failed (see %s/netlist.log)" % (test, folder))
        if window(result.stdout, test) != span:
            fail("netlist run of %s has another window than the RTL" % test)
        cut_dump(os.path.join(folder, "dump.vcd"), span[1])
        print("activity %s from %s, %.1f to %.1f ns" % (role, test, span[0], span[1]))
        dumps += [role, os.path.join(folder, "dump.vcd")]

    ratios = {}
    environment = dict(os.environ)
    environment.update(CHECK_LAYOUT=os.path.abspath(arguments.layout))
    environment.update(CHECK_SDC=os.path.abspath(arguments.sdc))
    environment.update(CHECK_WORK=work, POWER_VCDS=" ".join(dumps), POWER_SCOPE="power_trace/bench/dut")
    roles = ("full", "idle")
    for corner in arguments.corner:
        name, libraries = corner[0], corner[1:]
        environment.update(CHECK_CORNER=name, CHECK_LIBS=" ".join(libraries))
        command = arguments.router.split() + [os.path.abspath(arguments.power_script)]
        result = run(command, work, "power_%s.log" % name, environment)
        for line in re.findall(r"^parasitics .*$", result.stdout, re.M):
            print(line)
        power = {role: float(value) for role, value in
                 re.findall(r"^power %s (\w+) cells_mw ([0-9.eE+-]+)" % name, result.stdout, re.M)}
        if result.returncode != 0 or sorted(power) != sorted(roles) or power["full"] <= 0:
            fail("no power at %s (see %s/power_%s.log)" % (name, work, name))
        # a clock whose period in a dump differs from the constraints means the activity is misread
        if "STA-1452" in result.stdout:
            fail("a clock's period in a dump differs from the constraints at %s (see %s/power_%s.log)"
                 % (name, work, name))
        for role in roles:
            print("cell_power_mw %s %s %.3f" % (name, role, power[role]))
        ratios[name] = 100.0 * power["idle"] / power["full"]
        print("idle_ratio_pct %s %.2f (limit %g)" % (name, ratios[name], arguments.limit_pct))

    over = [name for name, ratio in ratios.items() if ratio > arguments.limit_pct]
    if over:
        fail("idle power over %g%% of full load at %s" % (arguments.limit_pct, ", ".join(over)))
    print("PASS idle_power")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL idle_power: %s (%s)" % (type(error).__name__, error))
        sys.exit(1)
