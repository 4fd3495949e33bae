#!/usr/bin/env python3
# =============================================================================
# run.py                   Build and run one control testbench
# =============================================================================

import argparse
import os
import pathlib
import sys

import cocotb_tools.runner as runner_module
from cocotb_tools.runner import get_results, get_runner

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]

sys.path.insert(0, str(ROOT / "tb/top"))
import simulation_log  # noqa: E402

TILE_SOURCES = sorted(
    str(path.relative_to(ROOT))
    for folder in ("rtl/tile", "rtl/tile/control", "rtl/tile/fabric", "rtl/tile/engines", "rtl/asic")
    for path in (ROOT / folder).glob("*.v"))

BENCHES = {
    "placer": {
        "top": "sb_dispatch_placer",
        "module": "test_placer",
        "sources": ["rtl/tile/control/sb_dispatch_placer.v"],
    },
    "tile": {
        "top": "sb_tile",
        "module": "test_tile",
        "sources": TILE_SOURCES,
    },
    "trace": {
        "top": "sb_trace",
        "module": "test_trace",
        "sources": ["rtl/tile/control/sb_trace.v", "rtl/asic/sb_sram_2c.v"],
    },
    "no_matchers": {
        "top": "sb_tile",
        "module": "test_no_matchers",
        "sources": TILE_SOURCES,
        "parameters": {"REGEX_ENGINES": 0},
    },
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench", choices=sorted(BENCHES))
    parser.add_argument("--build", required=True, help="build folder of this bench")
    parser.add_argument("--simulator", default="verilator")
    parser.add_argument("--tests", nargs="*", help="names of the tests to run, all by default")
    parser.add_argument("--waves", action="store_true", help="write a waveform")
    parser.add_argument("--module", help="test module in place of the bench's own")
    parser.add_argument("--replace", action="append", default=[], metavar="SOURCE=COPY",
                        help="build with COPY in place of the repository file SOURCE")
    arguments = parser.parse_args()

    bench = BENCHES[arguments.bench]
    build = pathlib.Path(arguments.build).resolve()
    sources = [ROOT / source for source in bench["sources"]]
    for item in arguments.replace:
        original, copy = item.split("=", 1)
        position = sources.index(ROOT / original)
        sources[position] = pathlib.Path(copy).resolve()
    sys.path[:0] = [str(HERE), str(ROOT / "model")]
    os.environ["PYTHONPATH"] = os.pathsep.join(
        [str(HERE), str(ROOT / "model"), os.environ.get("PYTHONPATH", "")])

    # Two jobs at most, because the machine is shared
    runner_module.MAX_PARALLEL_BUILD_JOBS = 2
    build_args = []
    if arguments.simulator == "verilator":
        build_args = ["-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style"]
    runner = get_runner(arguments.simulator)
    runner.build(
        sources=sources,
        defines={"SIMULATION": 1},
        includes=[ROOT / "rtl/tile/fabric", HERE],
        hdl_toplevel=bench["top"],
        build_dir=build,
        build_args=build_args,
        parameters=bench.get("parameters", {}),
        timescale=("1ns", "1ps"),
        waves=arguments.waves,
    )
    results = runner.test(
        hdl_toplevel=bench["top"],
        testcase=arguments.tests or None,
        test_module=arguments.module or bench["module"],
        build_dir=build,
        test_dir=build,
        waves=arguments.waves,
        log_file=build / "simulation.log",
    )
    # A missing results file raises, so a crash is never a pass
    tests, failures = get_results(results)

    # The RTL checks and the SRAM models report in the log
    checks, missing = simulation_log.check(build / "simulation.log")
    print("%s: %d tests, %d failed, %d failure lines in the log" % (
        arguments.bench, tests, failures, len(checks)))
    simulation_log.report(build / "simulation.log", checks, missing)
    if tests == 0 or failures or checks or missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
