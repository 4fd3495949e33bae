#!/usr/bin/env python3
# =============================================================================
# run_vboard.py  Build and run the virtual board with a host session
# =============================================================================

import argparse
import json
import os
import pathlib
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
TOP = ROOT / "tb/top"

sys.path[:0] = [str(TOP), str(ROOT / "model")]

import run_top  # noqa: E402
import simulation_log  # noqa: E402

BOARD_END = "va"
HOST_END = "vb"
MTU = 1500

# a READ_MEMORY or READ_TRACE response of 1,472 data bytes
LARGEST_PAYLOAD = 20 + 1472

# Names and settings that make each step fail on purpose
FORCED = {
    "namespace": "a user namespace whose limit of nested user namespaces is 0",
    "veth": "a board end name longer than the 15 characters Linux allows",
    "socket": "a socket probe without CAP_NET_RAW",
    "mtu": "a host end MTU of 1,400 bytes",
}


def fail(message):
    print(f"vboard: {message}", flush=True)
    sys.exit(1)


def run(command, what):
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        text = (result.stderr or result.stdout).strip().splitlines()
        fail(f"{what}: {text[-1] if text else 'exit code %d' % result.returncode}")


# =============================================================================
# Outside the namespace
# =============================================================================

def build(folder):
    sources = run_top.rtl_sources() + run_top.models(run_top.PRIMITIVE_MODELS) \
        + run_top.models(run_top.BOARD_MODELS) + [TOP / "tb_top.v", TOP / "top.vlt"]
    jobs = int(os.environ.get("TOP_BUILD_JOBS", "2"))
    run_top.runner_module.MAX_PARALLEL_BUILD_JOBS = jobs
    run_top.Verilator().build(
        sources=sources,
        includes=[ROOT / "rtl/tile/fabric"],
        defines={"SIMULATION": 1},
        parameters={"SDRAM_POWER_UP_CYCLES": run_top.SHORT_POWER_UP_CYCLES,
                    "POWER_UP_TIME": run_top.SHORT_POWER_UP_US * 1000000},
        hdl_toplevel="tb_top",
        build_dir=folder,
        build_args=["--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                    "--x-assign", "fast", "--x-initial", "fast", "-j", str(jobs)],
        timescale=("1ps", "1ps"),
    )


def enter_namespace(arguments):
    inner = [sys.executable, str(pathlib.Path(__file__).resolve()), "--inside"] + sys.argv[1:]
    command = ["unshare", "-rn"] + inner
    if arguments.force == "namespace":
        command = ["unshare", "-r", "sh", "-c",
                   'echo 0 > /proc/sys/user/max_user_namespaces && exec "$@"', "sh"] + command
    result = subprocess.run(command, stderr=subprocess.PIPE, text=True)
    if result.stderr:
        sys.stderr.write(result.stderr)
    if result.returncode and "unshare failed" in result.stderr:
        fail("cannot create a user and network namespace (unshare -rn): "
             + result.stderr.strip().splitlines()[-1])
    return result.returncode


# =============================================================================
# Inside the namespace
# =============================================================================

def make_pair(board_end, host_end, host_mtu):
    what = f"cannot create the veth pair {board_end} and {host_end}"
    run(["ip", "link", "add", board_end, "type", "veth", "peer", "name", host_end], what)
    for end, mtu in ((board_end, MTU), (host_end, host_mtu)):
        run(["ip", "link", "set", end, "mtu", str(mtu), "up"], what)
    # IPv6 would send router and listener messages on both ends.
    for end in (board_end, host_end):
        path = pathlib.Path(f"/proc/sys/net/ipv6/conf/{end}/disable_ipv6")
        if path.exists():
            path.write_text("1\n")


def check_ends(ends, drop_raw):
    prefix = ["setpriv", "--inh-caps=-net_raw", "--bounding-set=-net_raw"] if drop_raw else []
    for end in ends:
        probe = ("import socket; s = socket.socket(socket.AF_PACKET, socket.SOCK_RAW, 0); "
                 f"s.bind(({end!r}, 0x88B5))")
        run(prefix + [sys.executable, "-c", probe], f"cannot open a packet socket on {end}")
        shown = subprocess.run(["ip", "-j", "link", "show", end], capture_output=True,
                               text=True, check=True).stdout
        mtu = json.loads(shown)[0]["mtu"]
        if mtu < LARGEST_PAYLOAD:
            fail(f"MTU of {end} is {mtu}, below the largest payload of {LARGEST_PAYLOAD} bytes")


def simulate(folder, session_pid, control, figures_path):
    os.environ["PYTHONPATH"] = os.pathsep.join(
        [str(HERE), str(ROOT / "model"), os.environ.get("PYTHONPATH", "")])
    log = folder / "simulation.log"
    log.unlink(missing_ok=True)
    try:
        results = run_top.Verilator().test(
            hdl_toplevel="tb_top",
            hdl_toplevel_lang="verilog",
            test_module="vboard_bridge",
            build_dir=folder,
            test_dir=folder,
            extra_env={"VBOARD_INTERFACE": BOARD_END, "VBOARD_CONTROL": str(control),
                       "VBOARD_SESSION_PID": str(session_pid),
                       "VBOARD_BRIDGE_FIGURES": str(figures_path),
                       "TOP_POWER_UP_US": str(run_top.SHORT_POWER_UP_US)},
            log_file=log,
        )
        count, failures = run_top.get_results(results)
    except Exception as error:  # a crash of the simulation is reported, never passed
        print(f"vboard: simulation failed: {error}")
        count, failures = 0, 1
    problems, missing = simulation_log.check(log, required=[run_top.END_LINE])
    simulation_log.report(log, problems, missing)
    return count == 1 and not failures and not problems and not missing


def inside(arguments):
    folder = pathlib.Path(arguments.build).resolve()
    board_end = "va-name-too-long-for-linux" if arguments.force == "veth" else BOARD_END
    make_pair(board_end, HOST_END, 1400 if arguments.force == "mtu" else MTU)
    run(["ip", "link", "set", "lo", "up"], "cannot bring up the loopback interface")
    check_ends([board_end, HOST_END], arguments.force == "socket")

    control = folder / "bridge.sock"
    session_control = folder / "session.sock"
    figures_path = folder / "bridge.json"
    report_path = folder / "session.json"
    for path in (control, session_control, figures_path, report_path):
        path.unlink(missing_ok=True)

    started = time.monotonic()
    session_log = open(folder / "session.log", "w")
    session = subprocess.Popen(
        [sys.executable, str(HERE / "vboard_session.py"), "--interface", HOST_END,
         "--bridge", str(control), "--control", str(session_control), "--size", arguments.size,
         "--report", str(report_path), "--guide", str(ROOT / "doc/host_guide.rst")],
        stdout=session_log, stderr=subprocess.STDOUT)
    simulated = simulate(folder, session.pid, control, figures_path)
    try:
        code = session.wait(timeout=60)
    except subprocess.TimeoutExpired:
        session.kill()
        code = session.wait()
    session_log.close()
    wall = time.monotonic() - started

    text = (folder / "session.log").read_text(errors="replace")
    sys.stdout.write("".join(line + "\n" for line in text.splitlines()
                             if line.startswith("vboard:")))
    summary = {"size": arguments.size, "wall_seconds": round(wall, 1),
               "session_exit": code, "simulation_passed": simulated}
    for name, path in (("bridge", figures_path), ("session", report_path)):
        if path.exists():
            summary[name] = json.loads(path.read_text())
    if arguments.summary:
        pathlib.Path(arguments.summary).write_text(json.dumps(summary, indent=1) + "\n")
    if code or not simulated:
        fail(f"session exit code {code}, simulation {'passed' if simulated else 'failed'}, "
             f"logs in {folder}")
    print(f"vboard: {arguments.size} session passed in {wall:.0f} s")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="build folder")
    parser.add_argument("--size", default="short", choices=("short", "full"))
    parser.add_argument("--summary", help="JSON file for the run's figures")
    parser.add_argument("--force", choices=sorted(FORCED),
                        help="make one step fail on purpose: " + "; ".join(
                            f"{name}, {text}" for name, text in FORCED.items()))
    parser.add_argument("--inside", action="store_true", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.inside:
        sys.exit(inside(arguments))

    folder = pathlib.Path(arguments.build).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    if not arguments.force:
        build(folder)
    print(f"vboard: build {time.monotonic() - started:.0f} s", flush=True)
    sys.exit(enter_namespace(arguments))


if __name__ == "__main__":
    main()
