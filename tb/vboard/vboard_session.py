#!/usr/bin/env python3
# =============================================================================
# vboard_session.py  Host session against the virtual board
# =============================================================================

import argparse
import json
import pathlib
import random
import re
import socket
import statistics
import struct
import subprocess
import sys
import textwrap
import threading
import time
import traceback

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from starboard import Memory, hostlink, regex, registers as reg, trace  # noqa: E402
from starboard.jobs import (COMBINE_AND, LT, OPERAND_A, OPERAND_B, OUTPUT_A, OUTPUT_B,  # noqa: E402
                            RANGE, Column, Kind, Opcode, Stage, StringColumn, aggregate_config,
                            column_source, multiply_add_config, regex_config, select_config,
                            stage_source)

# Virtual board defaults, about 200 us of simulated time per second
TIMEOUT = 1.0
RETRIES = 8

# retries while the cable is out, so that the poll gives up and reconnects
PULL_RETRIES = 2
PULL_SECONDS = 5.0
DOWN_SECONDS = 3.0
STATUS_SECONDS = 120.0

TILE_MHZ = 50
BURST = 32

SIZES = {
    "short": {"rows": 301, "grouped_rows": 300, "groups": 16, "strings": 61,
              "long_rows": 4000, "loss_bytes": 0},
    "full": {"rows": 3001, "grouped_rows": 3000, "groups": 128, "strings": 601,
             "long_rows": 20000, "loss_bytes": 256 * 1024},
}
LOSS_RATE = 0.02


class SessionFailure(AssertionError):
    pass


def check(condition, message):
    if not condition:
        raise SessionFailure(message)


def say(text):
    print(f"vboard: {text}", flush=True)


# =============================================================================
# Host guide examples
# =============================================================================

class Guide:
    """Functions and classes of the host guide's examples, each call counted."""

    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        blocks = re.findall(r"^\.\. code-block:: python\n\n((?:   .*\n|\n)+)", text, re.M)
        check(blocks, f"no Python examples in {path}")
        self.namespace = {"__name__": "host_guide"}
        self.calls = {}
        for number, block in enumerate(blocks, 1):
            before = set(self.namespace)
            code = compile(textwrap.dedent(block), f"{path} example {number}", "exec")
            exec(code, self.namespace)
            for name in sorted(set(self.namespace) - before):
                value = self.namespace[name]
                if getattr(value, "__module__", None) == "host_guide":
                    self._count(name, value)

    def _count(self, name, value):
        self.calls[name] = 0

        if isinstance(value, type):
            initialize = value.__init__

            def counted_init(instance, *arguments, **keywords):
                self.calls[name] += 1
                initialize(instance, *arguments, **keywords)

            value.__init__ = counted_init
            return

        def counted(*arguments, **keywords):
            self.calls[name] += 1
            return value(*arguments, **keywords)

        self.namespace[name] = counted

    def __getattr__(self, name):
        return self.namespace[name]

    def unused(self):
        return [name for name, count in self.calls.items() if not count]


# =============================================================================
# Bridge control
# =============================================================================

class Bridge:
    def __init__(self, bridge_path, own_path):
        self.path = str(bridge_path)
        self.socket = socket.socket(socket.AF_UNIX, socket.SOCK_DGRAM)
        self.socket.bind(str(own_path))
        self.lock = threading.Lock()

    def request(self, command, timeout=60.0, **fields):
        with self.lock:
            self.socket.settimeout(timeout)
            self.socket.sendto(json.dumps(dict(fields, command=command)).encode(), self.path)
            reply = json.loads(self.socket.recv(1 << 20))
        check("error" not in reply, f"bridge refused {command}: {reply.get('error')}")
        return reply

    def wait_ready(self, seconds):
        deadline = time.monotonic() + seconds
        while time.monotonic() < deadline:
            try:
                if self.request("status", timeout=5.0)["ready"]:
                    return
            except (FileNotFoundError, ConnectionRefusedError, socket.timeout):
                pass
            time.sleep(0.2)
        raise SessionFailure(f"the bridge was not ready within {seconds:.0f} s")

    def time_us(self):
        return self.request("status")["time_ns"] / 1000


# =============================================================================
# Jobs
# =============================================================================

class Space:
    def __init__(self, base):
        self.next = base

    def take(self, length):
        address = self.next
        self.next += length + (-length) % BURST + BURST
        return address


class Job:
    def __init__(self, name, ring, opcode, stages, columns, rows=0, patterns=(),
                 output_rows=0, groups=None):
        self.name = name
        self.ring = ring
        self.opcode = opcode
        self.stages = stages
        self.columns = columns
        self.rows = rows
        self.patterns = list(patterns)
        self.output_rows = output_rows
        self.groups = groups
        self.outcome = None
        self.tag = None

    def place(self, space):
        for column in self.columns:
            column.address = space.take(len(column.to_bytes()))
        self.patterns = [(space.take(regex.BLOCK_BYTES), regex.compile(text))
                         for text in self.patterns]
        if self.opcode == Opcode.REGULAR_EXPRESSION:
            self.stages = [Stage(Kind.REGULAR_EXPRESSION, (column_source(0),),
                                 regex_config(self.patterns[0][0], self.columns[0].length))]
        self.output = space.take(4 * self.output_rows) if self.groups is None else 0
        self.result = space.take(32 * max(self.groups or 1, 1)) if self.groups is not None else 0
        self.argument = space.take(32 * (1 + len(self.stages)))
        self.status = space.take(BURST)


def filter_multiply_sum(ring, rows, seed=6):
    generator = random.Random(seed)
    dates = [generator.choice([8765, 8766, 9130, 9131, generator.randint(8000, 9800)])
             for _ in range(rows)]
    discounts = [generator.randint(3, 9) for _ in range(rows)]
    quantities = [generator.choice([23, 24, 25, generator.randint(1, 50)]) for _ in range(rows)]
    prices = [generator.choice([(1 << 31) - 1, -(1 << 31), -1, 0,
                                generator.randint(-10_000_000, 10_000_000)]) for _ in range(rows)]
    stages = [
        Stage(Kind.SELECTION, (column_source(0), column_source(1)),
              select_config(RANGE, OPERAND_A, 8766, 9130, RANGE, OPERAND_B, 5, 7,
                            combine=COMBINE_AND, output=OUTPUT_B)),
        Stage(Kind.SELECTION, (stage_source(0), column_source(2)),
              select_config(LT, OPERAND_B, 24, output=OUTPUT_A)),
        Stage(Kind.MULTIPLY_ADD, (stage_source(1), column_source(3)),
              multiply_add_config(1000, 3, -7, 2)),
        Stage(Kind.AGGREGATION, (stage_source(2),), aggregate_config(0)),
    ]
    columns = [Column(0, dates), Column(0, discounts), Column(0, quantities), Column(0, prices)]
    return Job("filter_multiply_sum", ring, Opcode.PIPELINE, stages, columns, rows, groups=0)


def grouped_extremes(ring, rows, groups, seed=10):
    generator = random.Random(seed)
    ends = [-(1 << 31), (1 << 31) - 1, -1, 0, 1]
    values = [generator.choice(ends) if generator.random() < 0.15
              else generator.randint(-(1 << 30), 1 << 30) for _ in range(rows)]
    ids = [generator.randrange(groups) for _ in range(rows)]
    stages = [Stage(Kind.AGGREGATION, (column_source(0), column_source(1)),
                    aggregate_config(groups, extremes=True))]
    return Job("grouped_min_max", ring, Opcode.AGGREGATION, stages,
               [Column(0, values), Column(0, ids)], rows, groups=groups)


def regular_expression(ring, count, seed=7):
    generator = random.Random(seed)
    strings = ["kiwi", "", "IT", "fig", "plum", "fig fig", "kiwi7"]
    while len(strings) < count:
        strings.append("".join(generator.choice("abgikfIT ")
                               for _ in range(generator.choice([0, 1, 2, 3, 5, 9]))))
    return Job("regular_expression", ring, Opcode.REGULAR_EXPRESSION, [None],
               [StringColumn(0, strings[:count])], patterns=[r"(ki|f)[a-z]*|I."],
               output_rows=count)


def pass_through(ring, rows, name, seed=2):
    generator = random.Random(seed)
    values = [generator.getrandbits(32) for _ in range(rows)]
    stages = [Stage(Kind.SELECTION, (column_source(0),), select_config(output=OUTPUT_A))]
    return Job(name, ring, Opcode.SELECTION, stages, [Column(0, values)], rows,
               output_rows=rows)


# =============================================================================
# Session
# =============================================================================

class Session:
    def __init__(self, arguments):
        self.arguments = arguments
        self.size = SIZES[arguments.size]
        self.guide = Guide(arguments.guide)
        self.bridge = Bridge(arguments.bridge, arguments.control)
        self.mirror = Memory()
        self.space = Space(0x100000)
        self.next_tag = 0x40
        self.report = {"size": arguments.size, "timeout_s": TIMEOUT, "retries": RETRIES,
                       "steps": {}}
        self.client = None

    # ------------------------------------------------------------------------
    # helpers
    # ------------------------------------------------------------------------

    def step(self, name, function):
        started = time.monotonic()
        simulated = self.bridge.time_us()
        function()
        seconds = time.monotonic() - started
        simulated = self.bridge.time_us() - simulated
        self.report["steps"][name] = {"wall_s": round(seconds, 2),
                                      "simulated_us": round(simulated, 1)}
        say(f"{name}: ok, {seconds:.1f} s, {simulated:.0f} us simulated")

    def network_down(self):
        return getattr(self.client.transport, "network_down", 0)

    def load(self, job):
        self.guide.load_job(self.client, self.mirror, job.argument, job.stages, job.columns,
                            rows=job.rows, output=job.output, result=job.result,
                            patterns=job.patterns)

    def post(self, job):
        job.tag = self.next_tag
        self.next_tag += 1
        job.outcome = self.guide.post_job(self.client, self.mirror, job.ring, job.opcode,
                                          job.argument, job.status, job.tag)
        check(job.outcome.status.error == 0, f"{job.name} is not a valid job for the model")

    def wait_busy(self):
        deadline = time.monotonic() + STATUS_SECONDS
        while not self.client.read_register(reg.UNITS_BUSY):
            check(time.monotonic() < deadline, "the job never started")

    def peek_done(self, address, seconds):
        """Done bit of a status word read in the SDRAM model, past the link."""
        deadline = time.monotonic() + seconds
        while True:
            word = self.bridge.request("peek", address=address)["word"]
            if word is not None and word & 1:
                return True
            if time.monotonic() > deadline:
                return False
            time.sleep(0.2)

    def tile_state(self):
        return {"cycles": self.client.read_register(reg.CYCLE_COUNT),
                "control": self.client.read_register(reg.TILE_CONTROL),
                "jobs_done": self.client.read_register(reg.JOBS_DONE)}

    def check_no_tile_reset(self, before, what):
        after = self.tile_state()
        check(after["cycles"] > before["cycles"] and after["control"] == 0
              and after["jobs_done"] > before["jobs_done"],
              f"{what}: the tile looks reset, {before} then {after}")

    # ------------------------------------------------------------------------
    # steps
    # ------------------------------------------------------------------------

    def connect(self):
        self.client = self.guide.open_board(self.arguments.interface, timeout=TIMEOUT,
                                            retries=RETRIES)
        times = []
        for _ in range(8):
            started = time.monotonic()
            self.client.read_register(reg.SCRATCH)
            times.append(time.monotonic() - started)
        large = time.monotonic()
        self.client.read_memory(0, hostlink.MAX_MEMORY_BYTES)
        self.report["round_trip_s"] = {"register": round(statistics.median(times), 4),
                                       "largest_read": round(time.monotonic() - large, 4)}
        check(self.client.read_register(reg.SESSION) == self.client.session,
              "SESSION does not hold the client's session")

    def short_frame(self):
        """A request left unpadded, as a host stack may leave padding to the card."""
        probe = hostlink.RawSocketTransport(self.arguments.interface)
        session = self.client.session ^ 0x8000
        request = hostlink.Message(hostlink.READ_REGS, session, 1, reg.ID, 4)
        body = (hostlink.BOARD_ADDRESS + probe.address + struct.pack(">H", hostlink.ETHERTYPE)
                + hostlink.encode_message(request))
        padded = self.bridge.request("status")["counts"]["padded"]
        try:
            probe.socket.send(body)
            deadline = time.monotonic() + RETRIES * TIMEOUT
            reply = None
            while reply is None and time.monotonic() < deadline:
                frame = probe.receive(TIMEOUT)
                if frame is None:
                    continue
                message = hostlink.decode_message(hostlink.decode_frame(frame)[3])
                if message.response and message.session == session:
                    reply = message
        finally:
            probe.close()
        check(reply is not None, f"no answer to a request frame of {len(body)} bytes")
        check(reply.status == hostlink.WRONG_SESSION, f"answer with status {reply.status}")
        check(self.bridge.request("status")["counts"]["padded"] == padded + 1,
              "the bridge did not pad the frame")
        self.report["short_frame_bytes"] = len(body)

    def reset_with_lost_acknowledgement(self):
        """TILE_RESET acknowledgement lost: a second reset would restart CYCLE_COUNT."""
        self.bridge.request("drop", direction="out", opcode=hostlink.WRITE_REGS,
                            address=reg.TILE_RESET)
        self.guide.reset_tile(self.client, poll_interval=64)
        cycles = self.client.read_register(reg.CYCLE_COUNT)
        now = self.bridge.time_us()
        dropped = [entry for entry in self.bridge.request("status")["dropped"]
                   if entry["opcode"] == hostlink.WRITE_REGS]
        check(len(dropped) == 1, "the TILE_RESET acknowledgement was not dropped")
        lost = dropped[0]
        frames = self.bridge.request("frames", since_ns=lost["time_ns"])["frames"]
        again = [entry for entry in frames if entry["direction"] == "in"
                 and entry["opcode"] == hostlink.WRITE_REGS and not entry["response"]
                 and entry["sequence"] == lost["sequence"] and entry["fate"] == "passed"]
        check(again, "the TILE_RESET write was not retransmitted")
        retransmitted = again[0]["time_ns"] / 1000
        lost_at = lost["time_ns"] / 1000
        check(retransmitted - lost_at > now - retransmitted,
              "the retransmission came too soon to tell one reset from two")
        bound = TILE_MHZ * (now - retransmitted)
        check(cycles > bound, f"CYCLE_COUNT {cycles} is below {bound:.0f}, the cycles since the "
              "retransmitted TILE_RESET, so it was performed again")
        self.report["lost_acknowledgement"] = {
            "lost_us": round(lost_at, 1), "retransmitted_us": round(retransmitted, 1),
            "read_us": round(now, 1), "cycle_count": cycles, "bound": round(bound)}

    def load_jobs(self):
        """First frame of the first column lost: every later frame is refused until go-back."""
        size = self.size
        self.rings = {queue: self.guide.Ring(queue, self.space.take(32 * 8), 3, head=5,
                                             sequence=0x7FFFFFFE + queue)
                      for queue in (0, 2, 3, 4)}
        for ring in self.rings.values():
            self.guide.start_queue(self.client, ring)
        self.jobs = [grouped_extremes(self.rings[2], size["grouped_rows"], size["groups"]),
                     regular_expression(self.rings[3], size["strings"]),
                     filter_multiply_sum(self.rings[4], size["rows"])]

        written = []
        write_memory = self.client.write_memory

        def counted(address, data):
            written.append(len(data))
            write_memory(address, data)

        self.client.write_memory = counted
        bursts = self.client.read_register(reg.HOST_BURSTS)
        retransmissions = self.client.retransmissions
        first = True
        try:
            for job in self.jobs:
                job.place(self.space)
                if first:
                    self.bridge.request("drop", direction="in", opcode=hostlink.WRITE_MEMORY,
                                        address=job.columns[0].address)
                    first = False
                self.load(job)
        finally:
            self.client.write_memory = write_memory
        performed = self.client.read_register(reg.HOST_BURSTS) - bursts
        check(performed == sum(written) // BURST,
              f"{performed} host bursts for {sum(written) // BURST} bursts written")
        check(self.client.retransmissions > retransmissions, "nothing was retransmitted")
        self.report["lost_request"] = {"bursts": performed,
                                       "retransmissions": self.client.retransmissions
                                       - retransmissions}

    def run_jobs(self):
        """Jobs posted under HOLD and released together; one status read response lost."""
        for job in self.jobs:
            self.post(job)
        self.guide.arm_trace(self.client, self.jobs[0].tag)
        self.client.write_register(reg.TILE_CONTROL, 0)
        last = self.jobs[-1]
        self.bridge.request("drop", direction="out", opcode=hostlink.READ_MEMORY,
                            address=last.status)
        retransmissions = self.client.retransmissions
        self.statuses = {}
        for job in reversed(self.jobs):
            self.statuses[job.name] = self.guide.wait_status(self.client, job.status,
                                                             STATUS_SECONDS)
        check(self.client.retransmissions > retransmissions, "the lost response was not resent")
        dropped = [entry for entry in self.bridge.request("status")["dropped"]
                   if entry["opcode"] == hostlink.READ_MEMORY]
        check(len(dropped) == 1, "the status read response was not dropped")

    def check_results(self):
        figures = {}
        for job in self.jobs:
            status = self.statuses[job.name]
            self.guide.check_job(self.client, self.mirror, job.outcome, status)
            figures[job.name] = {"rows_in": status.rows_in, "rows_out": status.rows_out,
                                 "tile_cycles": status.tile_cycles}
        grouped, matcher, pipeline = self.jobs
        entries = self.guide.read_aggregate(self.client, grouped.result, grouped.groups, True)
        check(sum(entry[0] for entry in entries) == grouped.rows, "group counts do not add up")
        total = self.guide.read_aggregate(self.client, pipeline.result)[0]
        check(total[0] == self.statuses[pipeline.name].rows_out, "count differs from rows out")
        column = self.guide.read_column(self.client, matcher.output, matcher.output_rows)
        check(sum(value < 0 for value in column) > 0, "no string matched")
        figures["sum"] = total[1]
        figures["matches"] = sum(value < 0 for value in column)
        self.report["jobs"] = figures

    def check_trace(self):
        status, records = self.guide.read_trace(self.client)
        check(records, f"no trace entries, TRACE_STATUS {status:#x}")
        first = records[0]
        check(isinstance(first, trace.Dispatch) and first.cycle == 0
              and first.job_tag == self.jobs[0].tag, f"first trace record is {first}")
        tags = {job.tag for job in self.jobs}
        dispatched = {record.job_tag for record in records if isinstance(record, trace.Dispatch)}
        ended = {record.job_tag: record.error for record in records
                 if isinstance(record, trace.JobEnd)}
        check(dispatched == tags, f"dispatches of tags {sorted(dispatched)}")
        check(set(ended) == tags and not any(ended.values()), f"job ends {ended}")
        cycles = [record.cycle for record in records]
        check(cycles == sorted(cycles), "trace stamps go backwards")
        check(all(record.requester < 8 for record in records
                  if isinstance(record, trace.MemoryReply)), "reply of a non-channel requester")
        kinds = {}
        for record in records:
            kinds[type(record).__name__] = kinds.get(type(record).__name__, 0) + 1
        self.report["trace"] = {"status": status, "entries": len(records), "kinds": kinds,
                                "last_cycle": cycles[-1]}

    def long_job(self, name):
        job = pass_through(self.rings[0], self.size["long_rows"], name)
        job.place(self.space)
        self.load(job)
        before = self.tile_state()
        self.post(job)
        self.wait_busy()
        return job, before

    def cable_pull(self):
        """Cable pulled on the bridge's side while a job runs: frames vanish silently."""
        job, before = self.long_job("through_cable_pull")
        session = self.client.session
        errors = self.network_down()
        outcome = {}

        def plug_later():
            time.sleep(PULL_SECONDS)
            outcome["done_in_memory"] = self.peek_done(job.status, STATUS_SECONDS)
            outcome["figures"] = self.bridge.request("plug")

        dropped = transmit_dropped(self.arguments.interface)
        pulled = self.bridge.request("pull")
        plugger = threading.Thread(target=plug_later)
        plugger.start()
        self.client.retries = PULL_RETRIES
        try:
            status = self.guide.wait_status_across_loss(self.client, job.status, STATUS_SECONDS)
        finally:
            self.client.retries = RETRIES
            plugger.join()
        check(outcome.get("done_in_memory"), "the job's status word did not reach memory "
              "while the cable was out")
        check(self.client.session != session, "no new session after the cable pull")
        check(self.client.read_register(reg.SESSION) == self.client.session,
              "SESSION does not hold the new session")
        check(self.network_down() == errors, "the cable pull raised socket errors on the host")
        lost = transmit_dropped(self.arguments.interface) - dropped
        check(lost > 0, "no host frame was lost while the cable was out")
        check(outcome["figures"]["board_link"] is False and pulled["board_link"] is True,
              "the board's link did not follow the cable")
        self.check_no_tile_reset(before, "cable pull")
        self.guide.check_job(self.client, self.mirror, job.outcome, status)
        self.report["cable_pull"] = {"old_session": session, "new_session": self.client.session,
                                     "host_frames_lost": lost, "rows_out": status.rows_out}

    def host_end_down(self):
        """Host's own end down and up while a job runs: ENETDOWN is ridden through."""
        job, before = self.long_job("through_host_down")
        session = self.client.session
        errors = self.network_down()
        retransmissions = self.client.retransmissions
        outcome = {}

        def up_later():
            time.sleep(DOWN_SECONDS)
            outcome["done_in_memory"] = self.peek_done(job.status, STATUS_SECONDS)
            link(self.arguments.interface, "up")

        link(self.arguments.interface, "down")
        riser = threading.Thread(target=up_later)
        riser.start()
        try:
            status = self.guide.wait_status(self.client, job.status, STATUS_SECONDS)
        finally:
            riser.join()
        check(outcome.get("done_in_memory"), "the job's status word did not reach memory "
              "while the host's end was down")
        check(self.network_down() > errors, "no ENETDOWN was seen while the end was down")
        check(self.client.session == session, "the poll did not ride through by retrying")
        self.guide.reconnect(self.client)
        check(self.client.session != session, "no new session after the host's end came up")
        again = self.guide.wait_status(self.client, job.status, STATUS_SECONDS)
        check(again == status, "the status word changed after the reconnect")
        self.check_no_tile_reset(before, "host end down")
        self.guide.check_job(self.client, self.mirror, job.outcome, status)
        self.report["host_end_down"] = {
            "old_session": session, "new_session": self.client.session,
            "network_down_errors": self.network_down() - errors,
            "retransmissions": self.client.retransmissions - retransmissions}

    def random_loss(self):
        """Writes and reads under random loss both ways; every write performed once."""
        length = self.size["loss_bytes"]
        generator = random.Random(12)
        data = bytes(generator.getrandbits(8) for _ in range(length))
        area = self.space.take(length)
        for direction in ("in", "out"):
            self.bridge.request("loss", direction=direction, rate=LOSS_RATE, seed=3)
        bursts = self.client.read_register(reg.HOST_BURSTS)
        retransmissions = self.client.retransmissions
        self.client.write_memory(area, data)
        performed = self.client.read_register(reg.HOST_BURSTS) - bursts
        back = self.client.read_memory(area, length)
        for direction in ("in", "out"):
            self.bridge.request("loss", direction=direction, rate=0.0)
        check(back == data, "data read back under loss differs")
        check(performed == length // BURST, f"{performed} host bursts for {length // BURST}")
        counts = self.bridge.request("status")["counts"]
        self.report["random_loss"] = {"bytes": length, "dropped_in": counts["random_in"],
                                      "dropped_out": counts["random_out"],
                                      "retransmissions": self.client.retransmissions
                                      - retransmissions}

    # ------------------------------------------------------------------------
    # whole session
    # ------------------------------------------------------------------------

    def run(self):
        started = time.monotonic()
        self.bridge.wait_ready(300)
        first_us = self.bridge.time_us()
        self.step("connect", self.connect)
        self.step("short frame padded by the bridge", self.short_frame)
        self.step("tile reset, acknowledgement lost", self.reset_with_lost_acknowledgement)
        self.step("queues and jobs loaded, request lost", self.load_jobs)
        self.step("jobs posted and polled, response lost", self.run_jobs)
        self.step("results checked against the model", self.check_results)
        self.step("trace read and decoded", self.check_trace)
        self.step("cable pull and reconnect", self.cable_pull)
        self.step("host end down, up and reconnect", self.host_end_down)
        if self.size["loss_bytes"]:
            self.step("random loss", self.random_loss)
        unused = self.guide.unused()
        check(not unused, f"host guide examples never run: {unused}")
        figures = self.bridge.request("status")
        counts = figures["counts"]
        check(not counts["bad_fcs"] and not counts["oversize"],
              f"bridge saw bad frames: {counts}")
        self.report.update({
            "wall_s": round(time.monotonic() - started, 1),
            "simulated_us": round(figures["time_ns"] / 1000 - first_us, 1),
            "frames_to_board": counts["in"], "frames_to_host": counts["out"],
            "retransmissions": self.client.retransmissions,
            "network_down_errors": self.network_down(),
            "guide_calls": self.guide.calls})
        say(f"{counts['in']} frames to the board, {counts['out']} to the host, "
            f"{self.client.retransmissions} retransmissions, {self.report['wall_s']:.0f} s")


def link(interface, state):
    subprocess.run(["ip", "link", "set", interface, state], check=True)


def transmit_dropped(interface):
    """Frames the interface dropped on transmit, such as those sent without a carrier."""
    text = subprocess.run(["ip", "-j", "-s", "link", "show", interface], check=True,
                          capture_output=True, text=True).stdout
    return json.loads(text)[0]["stats64"]["tx"]["dropped"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--interface", required=True)
    parser.add_argument("--bridge", required=True, help="bridge control socket")
    parser.add_argument("--control", required=True, help="this session's control socket")
    parser.add_argument("--size", default="short", choices=sorted(SIZES))
    parser.add_argument("--guide", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    session = Session(arguments)
    code = 0
    try:
        session.run()
    except Exception as error:  # every failure is reported and ends the bridge
        traceback.print_exc()
        say(f"session failed: {type(error).__name__}: {error}")
        code = 1
    finally:
        try:
            session.bridge.request("finish", timeout=30)
        except (OSError, SessionFailure, ValueError) as error:
            say(f"bridge did not finish: {error}")
            code = 1
        pathlib.Path(arguments.report).write_text(json.dumps(session.report, indent=1) + "\n")
    sys.exit(code)


if __name__ == "__main__":
    main()
