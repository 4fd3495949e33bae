#!/usr/bin/env python3
# =============================================================================
# run_top.py  Build and run the top-level testbench
# =============================================================================

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

import cocotb_tools.runner as runner_module
from cocotb_tools.runner import get_results, get_runner

import simulation_log

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]

RTL_FOLDERS = ("fpga", "fpga/io", "rtl/common", "rtl/shell", "rtl/shell/bridge", "rtl/shell/net",
               "rtl/shell/sdram", "rtl/tile", "rtl/tile/control", "rtl/tile/engines",
               "rtl/tile/fabric", "rtl/asic")
PRIMITIVE_MODELS = ("ehxplll_model.v", "ecp5_ddr_model.v", "ifs1p3dx_model.v",
                    "ofs1p3dx_model.v", "usrmclk_model.v", "dcca_model.v")
NETLIST_MODELS = ("ehxplll_model.v", "ecp5_ddr_model.v", "usrmclk_model.v", "dcca_model.v")
BOARD_MODELS = ("sdram_model.v", "rgmii_phy_model.v")

TEST_SETS = {
    "ci": ["q6", "engines", "errors", "tile_reset_mid_traffic", "reset_no_rerun",
           "link_drop_reconnect", "lost_response", "trace_determinism",
           "board_reset_mid_traffic", "join_stage", "jobs_ending_together", "trace_poll_phase",
           "tile_reset_first_cycle", "link_loss_first_frame", "board_reset_first_access",
           "transmit_reset_first_response", "power_up_late_lock", "console_first_cycle",
           "extremes_chain", "extremes_grouped", "release_1_0_jobs", "release_1_1_jobs",
           "trace_extremes", "chain_beside_readout", "posted_during_readout",
           "handoff_units_reused", "aggregations_ending_close", "failing_beside_readout",
           "back_to_back_readouts", "tile_reset_mid_readout", "readout_determinism",
           "extremes_group_order", "mix_m_twice", "connect_current_session",
           "connect_bad_version", "nullable_end_anchor", "status_whole_at_tile_reset",
           "trace_marks_under_load"],
    "full": ["q6", "engines", "errors", "tile_reset_mid_traffic", "reset_no_rerun",
             "link_drop_reconnect", "lost_response", "trace_determinism",
             "board_reset_mid_traffic", "link_rules", "console_and_flash", "starvation",
             "drift", "join_stage", "jobs_ending_together", "trace_poll_phase",
             "tile_reset_first_cycle", "link_loss_first_frame", "board_reset_first_access",
             "transmit_reset_first_response", "power_up_late_lock", "console_first_cycle",
             "extremes_chain", "extremes_grouped", "release_1_0_jobs", "release_1_1_jobs",
             "trace_extremes", "chain_beside_readout", "posted_during_readout",
             "handoff_units_reused", "aggregations_ending_close", "failing_beside_readout",
             "back_to_back_readouts", "tile_reset_mid_readout", "readout_determinism",
             "extremes_every_row_counts", "extremes_group_order", "extremes_group_range",
             "four_readouts", "beside_four_readouts", "mix_m_twice", "overlapped_with_host",
             "failing_during_readouts", "hold_during_readouts", "tile_reset_during_readouts",
             "connect_current_session", "connect_bad_version", "nullable_end_anchor",
             "status_whole_at_tile_reset", "trace_marks_under_load"],
    "smoke": ["q6"],
}

# Line of the final block in tb_top.v
END_LINE = "END tb_top"

# SDRAM power-up wait of the controller, in mem_clk cycles, and of the model
SHORT_POWER_UP_CYCLES = 2000
SHORT_POWER_UP_US = 20
FULL_POWER_UP_US = 100


class Verilator(runner_module.Verilator):
    """cocotb's Verilator runner without --public-flat-rw; top.vlt names what is public."""

    def _build_command(self):
        commands = super()._build_command()
        commands[0] = [argument for argument in commands[0] if argument != "--public-flat-rw"]
        return commands


def rtl_sources():
    return sorted(path for folder in RTL_FOLDERS for path in (ROOT / folder).glob("*.v"))


def models(names):
    return [ROOT / "tb/models" / name for name in names]


def netlist_sources(netlist):
    cells = pathlib.Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True,
                                        text=True, check=True).stdout.strip()) / "ecp5"
    return [netlist, cells / "common_sim.vh", cells / "ccu2c_sim.vh",
            ROOT / "tb/models/dp16kd_model.v", HERE / "mult18x18d_model.v"] \
        + models(NETLIST_MODELS), [cells]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="build folder")
    parser.add_argument("--simulator", default="verilator", choices=("verilator", "icarus"))
    parser.add_argument("--set", default="ci", choices=sorted(TEST_SETS))
    parser.add_argument("--size", default="small", choices=("small", "full"))
    parser.add_argument("--tests", nargs="*", help="tests to run in place of the set")
    parser.add_argument("--coverage", action="store_true", help="line coverage build")
    parser.add_argument("--netlist", help="synthesized netlist in place of the RTL")
    parser.add_argument("--module", nargs="+",
                        default=["test_top", "test_writer", "test_side_by_side", "test_connect_rules",
                                 "test_matcher_end", "test_reset_status", "test_trace_load"],
                        help="test modules")
    parser.add_argument("--waves", action="store_true")
    parser.add_argument("--public", nargs="*", default=[],
                        help="modules whose signals the tests may also reach")
    parser.add_argument("--summary", help="JSON file for the run's figures")
    parser.add_argument("--plant", help="testbench module of a planted fault (Verilog file)")
    parser.add_argument("--expect-failure", metavar="REGEX",
                        help="pass only when every test passes and the log fails on REGEX alone")
    parser.add_argument("--replace", action="append", default=[], metavar="SOURCE=COPY",
                        help="build with COPY in place of the repository file SOURCE")
    arguments = parser.parse_args()

    build = pathlib.Path(arguments.build).resolve()
    sys.path[:0] = [str(HERE), str(ROOT / "model")]
    os.environ["PYTHONPATH"] = os.pathsep.join(
        [str(HERE), str(ROOT / "model"), os.environ.get("PYTHONPATH", "")])

    defines = {"SIMULATION": 1}
    parameters = {"SDRAM_POWER_UP_CYCLES": SHORT_POWER_UP_CYCLES,
                  "POWER_UP_TIME": SHORT_POWER_UP_US * 1000000}
    power_up_us = SHORT_POWER_UP_US
    includes = [ROOT / "rtl/tile/fabric"]
    if arguments.netlist:
        design, cell_folders = netlist_sources(pathlib.Path(arguments.netlist).resolve())
        includes += cell_folders
        defines["NETLIST"] = 1
        parameters = {"POWER_UP_TIME": FULL_POWER_UP_US * 1000000}
        power_up_us = FULL_POWER_UP_US
    else:
        design = rtl_sources() + models(PRIMITIVE_MODELS)
        for item in arguments.replace:
            original, copy = item.split("=", 1)
            design[design.index(ROOT / original)] = pathlib.Path(copy).resolve()
    sources = design + models(BOARD_MODELS) + [HERE / "tb_top.v"]
    if arguments.plant:
        plant = pathlib.Path(arguments.plant).resolve()
        sources.append(plant)
        defines["TOP_PLANT"] = plant.stem
    if arguments.simulator == "verilator":
        sources.append(HERE / "top.vlt")
        if not arguments.netlist:
            sources.append(HERE / "reset_probes.vlt")
        if arguments.public:
            build.mkdir(parents=True, exist_ok=True)
            extra = build / "public.vlt"
            extra.write_text("`verilator_config\n" + "".join(
                f'public_flat_rw -module "{name}" -var "*"\n' for name in arguments.public))
            sources.append(extra)

    # Two compile jobs by default, because the machine is shared
    jobs = int(os.environ.get("TOP_BUILD_JOBS", "2"))
    runner_module.MAX_PARALLEL_BUILD_JOBS = jobs
    build_args = []
    if arguments.simulator == "verilator":
        build_args = ["--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                      "--x-assign", "fast", "--x-initial", "fast", "-j", str(jobs)]
        if arguments.coverage:
            build_args += ["--coverage-line"]

    else:
        build_args = ["-g2012"]

    figures = {"simulator": arguments.simulator, "set": arguments.set, "size": arguments.size}
    runner = Verilator() if arguments.simulator == "verilator" else get_runner("icarus")
    started = time.monotonic()
    runner.build(
        sources=sources,
        includes=includes,
        defines=defines,
        parameters=parameters,
        hdl_toplevel="tb_top",
        build_dir=build,
        build_args=build_args,
        timescale=("1ps", "1ps"),
        waves=arguments.waves,
    )
    figures["build_seconds"] = round(time.monotonic() - started, 1)

    tests = arguments.tests or TEST_SETS[arguments.set]
    log = build / "simulation.log"
    log.unlink(missing_ok=True)
    started = time.monotonic()
    try:
        results = runner.test(
            hdl_toplevel="tb_top",
            hdl_toplevel_lang="verilog",
            test_module=arguments.module,
            test_filter="^(%s)\\.(%s)($|/)" % ("|".join(arguments.module), "|".join(tests)),
            build_dir=build,
            test_dir=build,
            extra_env={"TOP_SIZE": arguments.size, "TOP_POWER_UP_US": str(power_up_us)},
            waves=arguments.waves,
            log_file=log,
        )
    finally:
        if log.exists():
            sys.stdout.write(log.read_text(errors="replace"))
            sys.stdout.flush()
    figures["test_seconds"] = round(time.monotonic() - started, 1)

    # A missing results file raises, so a crash is never a pass
    count, failures = get_results(results)
    figures["tests"] = count
    figures["failures"] = failures
    tests_passed = count >= len(tests) and not failures

    # The RTL checks and SRAM models report in the log, which must reach the END line
    failure_lines, missing = simulation_log.check(log, required=[END_LINE])
    figures["log_failures"] = len(failure_lines)
    simulation_log.report(log, failure_lines, missing)
    print("top: %d tests, %d failed, %d failure lines in the log, build %.0f s, tests %.0f s"
          % (count, failures, len(failure_lines), figures["build_seconds"],
             figures["test_seconds"]))
    if arguments.summary:
        pathlib.Path(arguments.summary).write_text(json.dumps(figures, indent=1) + "\n")

    if arguments.expect_failure:
        planted = re.compile(arguments.expect_failure)
        others = [line for line in failure_lines if not planted.search(line)]
        caught = len(failure_lines) - len(others)
        print("top: %d lines of the planted fault, %d other failure lines" % (caught, len(others)))
        if not tests_passed or missing or others or not caught:
            sys.exit(1)
        return
    if not tests_passed or missing or failure_lines:
        sys.exit(1)


if __name__ == "__main__":
    main()
