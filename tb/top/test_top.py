# =============================================================================
# test_top.py  Top-level tests of the prototype against the model
# =============================================================================

import dataclasses
import random
import struct

import cocotb
from cocotb.simtime import get_sim_time
from cocotb.triggers import FallingEdge, First, ReadOnly, RisingEdge, Timer

import top_jobs
from starboard import hostlink, placement, registers as reg, trace
from starboard.jobs import GROUP_RANGE, Opcode
from top_bench import POWER_UP_US, SIZE, Ring, Space, align_down, align_up, bench_for, now_ns

SMALL = SIZE == "small"
REGION = 4 << 20

# simulated time limits grow with the full sizes
SCALE = 1 if SMALL else 10

# TRACE_CONTROL bits
ARM = 1 << 0
DISPATCH_EVENTS = 1 << 4
HANDSHAKE_EVENTS = 1 << 5
REPLY_EVENTS = 1 << 6
TRACED_JOB_ONLY = 1 << 7
TRIGGER_ON_QUEUE = 1 << 8
TRIGGER_ON_TAG = 1 << 12

# busy bits of TILE_STATUS and UNITS_BUSY
ENGINES_BUSY = (1 << 22) - 1
CHANNELS_AND_PIPES_BUSY = (1 << 16) - 1


def region(number):
    """Memory of one test, 4 MB from number x 4 MB."""
    return Space(number * REGION, REGION)


def rows(small, full):
    return small if SMALL else full


# =============================================================================
# 1 Q6 pipeline
# =============================================================================

async def run_q6(bench, space):
    await bench.tile_reset()
    plan = top_jobs.q6(space, rows(301, 3001))
    ring = Ring(top_jobs.PIPELINE_QUEUE, space.take(32 * 16), 4, head=3, sequence=0x7FFFFFFE)
    await bench.enable_ring(ring)
    await bench.load(plan)
    await bench.post(ring, plan)
    assert plan.outcome.status.error == 0 and plan.outcome.status.rows_out > 0
    await bench.hold(False)
    await bench.check(plan)
    bench.check_board()


@cocotb.test(timeout_time=4 * SCALE, timeout_unit="ms")
async def q6(dut):
    bench = await bench_for(dut)
    await run_q6(bench, region(1))


# =============================================================================
# 2 One job per engine kind
# =============================================================================

@cocotb.test(timeout_time=4 * SCALE, timeout_unit="ms")
async def engines(dut):
    bench = await bench_for(dut)
    space = region(2)
    await bench.tile_reset()

    plans = [
        top_jobs.selection(space, rows(257, 4001)),
        top_jobs.multiply_add_corner(space, rows(64, 1000)),
        top_jobs.grouped(space, rows(300, 5000), 37),
        top_jobs.regex_column(space, rows(61, 1001)),
        top_jobs.regex_join(space, rows(60, 1000)),
        top_jobs.regex_count(space, rows(40, 800)),
    ]
    rings = {queue: Ring(queue, space.take(32 * 8), 3, sequence=10 * queue) for queue in range(5)}
    for ring in rings.values():
        await bench.enable_ring(ring)
    for plan in plans:
        await bench.load(plan)
        await bench.post(rings[plan.queue], plan)
        assert plan.outcome.status.error == 0, f"{plan.name} is not a valid job"
    await bench.hold(False)

    for plan in plans:
        await bench.check(plan)
    bench.check_board()


# =============================================================================
# 3 Argument and run-time errors, then the same units again
# =============================================================================

@cocotb.test(timeout_time=4 * SCALE, timeout_unit="ms")
async def errors(dut):
    bench = await bench_for(dut)
    space = region(3)
    await bench.tile_reset()

    bad_opcode = top_jobs.selection(space, 40, name="bad_opcode")
    bad_opcode.opcode = Opcode.MULTIPLY_ADD
    argument_plans = [bad_opcode, top_jobs.bad_operator(space, 40),
                      top_jobs.out_of_range(space, 40)]
    total = rows(1200, 20000)
    group_range = top_jobs.select_then_group(space, total, 16, bad_row=total * 7 // 12)
    after = top_jobs.select_then_group(space, total, 16)

    selections = Ring(0, space.take(32 * 8), 3, sequence=5)
    pipelines = Ring(top_jobs.PIPELINE_QUEUE, space.take(32 * 8), 3, sequence=9)
    await bench.enable_ring(selections)
    await bench.enable_ring(pipelines)
    for plan in argument_plans:
        await bench.load(plan)
        await bench.post(selections, plan)
    await bench.load(group_range)
    await bench.post(pipelines, group_range)
    expected_codes = [1, 2, 3]
    assert [p.outcome.status.error for p in argument_plans] == expected_codes
    assert group_range.outcome.status.error == 5

    await bench.write_register(reg.TRACE_CONTROL, ARM | DISPATCH_EVENTS | TRIGGER_ON_QUEUE
                               | top_jobs.PIPELINE_QUEUE << 9)
    await bench.hold(False)
    for plan in argument_plans + [group_range]:
        await bench.check(plan)

    await bench.load(after)
    await bench.post(pipelines, after)
    await bench.check(after)

    done, failed = await bench.read_registers(reg.JOBS_DONE, 2)
    assert (done, failed) == (1, 4), f"JOBS_DONE {done}, JOBS_FAILED {failed}"

    _, _, records = await bench.read_all_trace()
    assert isinstance(records[0], trace.Dispatch) and records[0].queue == top_jobs.PIPELINE_QUEUE, \
        f"capture triggered by {records[0]}, not by the first pipeline dispatch"
    engines = [r.engines for r in records
               if isinstance(r, trace.Dispatch) and r.queue == top_jobs.PIPELINE_QUEUE]
    assert len(engines) == 2, f"pipeline dispatches in the trace: {engines}"
    assert engines[0] == engines[1], f"job after the error ran on {engines[1]}, not {engines[0]}"
    bench.check_board()


# =============================================================================
# 4 Tile reset in mid-traffic
# =============================================================================

@cocotb.test(timeout_time=8 * SCALE, timeout_unit="ms")
async def tile_reset_mid_traffic(dut):
    bench = await bench_for(dut)
    space = region(4)
    ring = Ring(0, space.take(32 * 16), 4, sequence=77)

    # One long job is loaded once and posted again with a new status word for
    # every reset. Its output is never compared, so it is not cleared.
    long_job = top_jobs.pass_through(space, rows(6000, 30000), name="interrupted")
    long_job.clears = []
    await bench.load(long_job)

    for delay_us in ([2, 7, 13] if SMALL else [1, 3, 11, 29, 47]):
        await bench.tile_reset()
        await bench.enable_ring(ring)
        long_job = dataclasses.replace(long_job, status=space.take(32),
                                       name=f"interrupted_{delay_us}")
        await bench.write_memory(long_job.status, bytes(32))
        await bench.post(ring, long_job)
        await bench.hold(False)

        while not await bench.read_register(reg.UNITS_BUSY):
            await Timer(1, "us")
        await Timer(delay_us, "us")
        assert await bench.read_register(reg.UNITS_BUSY), "the long job ended before the reset"
        await bench.tile_reset()

        queue = await bench.read_registers(reg.queue_register(0, reg.QUEUE_BASE), 5)
        assert queue == [0] * 5, f"queue registers after the reset read {queue}"
        status = await bench.read_memory(long_job.status, 32)
        assert status == bytes(32), "the interrupted job wrote a status word"
        bench.check_board()

        follow = top_jobs.selection(space, rows(200, 2000), seed=delay_us,
                                    name=f"after_reset_{delay_us}")
        await bench.enable_ring(ring)
        await bench.load(follow)
        await bench.post(ring, follow)
        await bench.hold(False)
        await bench.check(follow)
    bench.check_board()


# =============================================================================
# 5 No job runs again after a tile reset
# =============================================================================

@cocotb.test(timeout_time=4 * SCALE, timeout_unit="ms")
async def reset_no_rerun(dut):
    bench = await bench_for(dut)
    space = region(5)
    await bench.tile_reset()

    # The ring sits at address 0 with sequence 0, so polling from the reset
    # values of the queue registers would fetch job 0 again.
    ring = Ring(0, 0, 2, head=0, sequence=0)
    first = [top_jobs.selection(space, 100, seed=50 + k, name=f"before_reset_{k}")
             for k in range(2)]
    await bench.enable_ring(ring)
    for plan in first:
        await bench.load(plan)
        await bench.post(ring, plan)
    await bench.hold(False)
    for plan in first:
        await bench.check(plan)
        await bench.write_memory(plan.status, bytes(32))

    # Every consequence is collected before the test fails, to tell a
    # register that reads wrong from a job that really runs again.
    await bench.tile_reset()
    await bench.write_register(reg.queue_register(0, reg.QUEUE_ENABLE), 1)
    faults = []
    if await bench.read_register(reg.queue_register(0, reg.QUEUE_ENABLE)):
        faults.append("ENABLE took without the queue registers rewritten")
    await bench.hold(False)

    bursts = await bench.read_register(reg.TILE_BURSTS)
    await Timer(64 * 20 * 20, "ns")
    later = await bench.read_register(reg.TILE_BURSTS)
    if later != bursts:
        faults.append(f"{later - bursts} tile bursts with every queue disabled")
    for plan in first:
        if await bench.read_memory(plan.status, 32) != bytes(32):
            faults.append(f"{plan.name} ran again after the tile reset")
    done, failed = await bench.read_registers(reg.JOBS_DONE, 2)
    if (done, failed) != (0, 0):
        faults.append(f"JOBS_DONE {done} and JOBS_FAILED {failed} after the reset")
    assert not faults, "; ".join(faults)

    second = top_jobs.selection(space, 100, seed=52, name="after_rewrite")
    await bench.enable_ring(ring)
    await bench.load(second)
    await bench.post(ring, second)
    await bench.check(second)
    for plan in first:
        status = await bench.read_memory(plan.status, 32)
        assert status == bytes(32), f"{plan.name} ran again after the rewrite"
    bench.check_board()


# =============================================================================
# 6 Link drop in mid-frame while a job runs
# =============================================================================

@cocotb.test(timeout_time=6 * SCALE, timeout_unit="ms")
async def link_drop_reconnect(dut):
    bench = await bench_for(dut)
    space = region(6)
    await bench.tile_reset()

    victim = space.take(hostlink.MAX_MEMORY_BYTES)
    await bench.write_memory(victim, bytes([0x5A]) * hostlink.MAX_MEMORY_BYTES)
    dropped_before = await bench.read_register(reg.RX_DROPPED)

    job = top_jobs.pass_through(space, rows(4000, 20000), name="through_link_drop")
    ring = Ring(0, space.take(32 * 8), 3, sequence=3)
    await bench.enable_ring(ring)
    await bench.load(job)
    await bench.post(ring, job)
    await bench.hold(False)
    while not await bench.read_register(reg.UNITS_BUSY):
        await Timer(1, "us")

    # A write frame the host never sees answered: its sequence number is the
    # client's next one, which the client will reuse in the new session.
    client = bench.client
    message = hostlink.Message(hostlink.WRITE_MEMORY, client.session, client.next_sequence,
                               victim, hostlink.MAX_MEMORY_BYTES,
                               bytes([0x11]) * hostlink.MAX_MEMORY_BYTES)
    frame = hostlink.encode_frame(hostlink.BOARD_ADDRESS, hostlink.HOST_ADDRESS,
                                  hostlink.encode_message(message))
    start = int(dut.phy.queue_tail.value)
    await bench.transport.send_frame(frame)
    while int(dut.phy.queue_head.value) < start + 8 + 700:
        await Timer(100, "ns")
    dut.link_stop_ns.value = 4000
    dut.link_down_cycles.value = 2000
    dut.link_drop_toggle.value = 1 - int(dut.link_drop_toggle.value)
    await Timer(1, "us")
    assert not int(dut.phy.link_up.value)
    drop_time = now_ns()
    while not int(dut.phy.link_up.value):
        await Timer(1, "us")
    dut._log.info("link down for %.1f us", (now_ns() - drop_time) / 1000)

    session = await bench.connect()
    assert await bench.read_register(reg.SESSION) == session
    await bench.check(job)
    area = await bench.read_memory(victim, hostlink.MAX_MEMORY_BYTES)
    assert area == bytes([0x5A]) * hostlink.MAX_MEMORY_BYTES, "the cut frame was performed"
    dropped = await bench.read_register(reg.RX_DROPPED)
    assert dropped > dropped_before, "RX_DROPPED did not count the cut frame"
    bench.check_board()


# =============================================================================
# 7 Lost responses
# =============================================================================

def response_of(opcode):
    return lambda message: message.opcode == opcode


@cocotb.test(timeout_time=4 * SCALE, timeout_unit="ms")
async def lost_response(dut):
    bench = await bench_for(dut)
    space = region(7)
    transport = bench.transport
    client = bench.client
    await bench.tile_reset()

    # read response lost, the read is performed again
    area = space.take(64)
    data = bytes(range(64))
    await bench.write_memory(area, data)
    retransmissions = client.retransmissions
    transport.drop_rules.append(response_of(hostlink.READ_MEMORY))
    assert await bench.read_memory(area, 64) == data
    assert len(transport.dropped) == 1 and client.retransmissions > retransmissions

    # memory write acknowledgement lost, the write is performed once
    bursts = await bench.read_register(reg.HOST_BURSTS)
    transport.drop_rules.append(response_of(hostlink.WRITE_MEMORY))
    await bench.write_memory(area, bytes([0xC3]) * 32)
    later = await bench.read_register(reg.HOST_BURSTS)
    assert len(transport.dropped) == 2
    assert later - bursts == 1, f"{later - bursts} host bursts for one retransmitted write"
    assert await bench.read_memory(area, 64) == bytes([0xC3]) * 32 + data[32:]

    # register write acknowledgement lost: a second TILE_RESET would restart
    # CYCLE_COUNT at the retransmission
    transport.drop_rules.append(response_of(hostlink.WRITE_REGS))
    await bench.write_register(reg.TILE_RESET, 1)
    assert len(transport.dropped) == 3
    while (await bench.read_register(reg.SHELL_STATUS)) & 0b1100:
        pass
    reset_time = transport.dropped[-1][0]
    cycles = await bench.read_register(reg.CYCLE_COUNT)
    elapsed_us = (now_ns() - reset_time) / 1000
    dut._log.info("CYCLE_COUNT %d, %.1f us after the lost acknowledgement", cycles, elapsed_us)
    assert elapsed_us > 0.9 * bench.client.timeout * 1e6
    assert cycles > 0.7 * 50 * elapsed_us, "TILE_RESET was performed again"

    transport.drop_rules.append(response_of(hostlink.WRITE_REGS))
    await bench.write_register(reg.SCRATCH, 0x600DF00D)
    assert await bench.read_register(reg.SCRATCH) == 0x600DF00D
    assert len(transport.dropped) == 4

    await run_q6(bench, space)
    bench.check_board()


# =============================================================================
# 8 Identical traces with different refresh phase and host traffic
# =============================================================================

def trace_plans(space):
    return [
        top_jobs.selection(space, rows(80, 400), name="trace_selection"),
        top_jobs.multiply_add(space, rows(60, 300)),
        top_jobs.grouped(space, rows(70, 300), 16),
        top_jobs.regex_column(space, rows(30, 200)),
        top_jobs.q6(space, rows(90, 600)),
    ]


async def traced_run(bench, plans, rings, delay_ns, traffic_area, faults=None):
    """Jobs posted under hold and traced from the first dispatch.

    With a faults list a result that differs from the model is added to it,
    so that the trace is still read and compared.
    """
    await bench.tile_reset()
    for plan in plans:
        await bench.load(plan)
    for queue, ring in rings.items():
        ring.head, ring.sequence = 0, 500 + queue
        await bench.enable_ring(ring)
    for plan in plans:
        await bench.post(rings[plan.queue], plan, tag=0x100 + plan.queue)
    await bench.write_register(reg.TRACE_CONTROL, ARM | DISPATCH_EVENTS | HANDSHAKE_EVENTS
                               | REPLY_EVENTS | TRACED_JOB_ONLY)
    if delay_ns:
        await Timer(delay_ns, "ns")
    await bench.hold(False)
    if traffic_area is not None:
        await bench.write_memory(traffic_area, bytes(range(256)) * 16)
        await bench.read_memory(traffic_area, 2048)

    cycles = []
    for plan in plans:
        status = await bench.wait_done(plan)
        cycles.append(status.tile_cycles)
        try:
            await bench.check(plan, status)
        except AssertionError as failure:
            if faults is None:
                raise
            faults.append(str(failure))
    status, entries, records = await bench.read_all_trace()
    assert entries, f"no trace entries, TRACE_STATUS {status:#x}"
    assert isinstance(records[0], trace.Dispatch) and records[0].cycle == 0

    # the register window reads the same entries as READ_TRACE
    for index in (0, len(entries) // 2, len(entries) - 1):
        await bench.write_register(reg.TRACE_INDEX, index)
        low, middle, high = await bench.read_registers(reg.TRACE_DATA0, 3)
        assert high << 64 | middle << 32 | low == entries[index], f"trace entry {index} by register"
    return cycles, entries, status


@cocotb.test(timeout_time=8 * SCALE, timeout_unit="ms")
async def trace_determinism(dut):
    bench = await bench_for(dut)
    space = region(8)
    plans = trace_plans(space)
    rings = {queue: Ring(queue, space.take(32 * 8), 3) for queue in range(5)}
    traffic = space.take(4096)

    first = await traced_run(bench, plans, rings, 0, None)
    await Timer(3300, "ns")
    second = await traced_run(bench, plans, rings, 64 * 20 * 5 // 8, traffic)

    cycles_first, entries_first, status_first = first
    cycles_second, entries_second, status_second = second
    dut._log.info("trace of %d and %d entries, TRACE_STATUS %#x and %#x", len(entries_first),
                  len(entries_second), status_first, status_second)
    assert cycles_first == cycles_second, f"tile cycles {cycles_first} and {cycles_second}"
    for index, (one, two) in enumerate(zip(entries_first, entries_second)):
        assert one == two, (f"trace entry {index} differs: {trace.decode(one)} and "
                            f"{trace.decode(two)}")
    assert len(entries_first) == len(entries_second)
    bench.check_board()


# =============================================================================
# Reset pin in mid-traffic
# =============================================================================

@cocotb.test(timeout_time=6 * SCALE, timeout_unit="ms")
async def board_reset_mid_traffic(dut):
    bench = await bench_for(dut)
    space = region(11)
    await bench.tile_reset()
    ring = Ring(0, space.take(32 * 8), 3, sequence=40)
    await bench.enable_ring(ring)
    long_job = top_jobs.pass_through(space, rows(6000, 20000), name="cut_by_reset_pin")
    long_job.clears = []
    await bench.load(long_job)
    await bench.post(ring, long_job)
    await bench.hold(False)
    while not await bench.read_register(reg.UNITS_BUSY):
        await Timer(1, "us")

    # a host write on the line when the pin goes low
    victim = space.take(hostlink.MAX_MEMORY_BYTES)
    client = bench.client
    message = hostlink.Message(hostlink.WRITE_MEMORY, client.session, client.next_sequence,
                               victim, hostlink.MAX_MEMORY_BYTES,
                               bytes([0x22]) * hostlink.MAX_MEMORY_BYTES)
    start = int(dut.phy.queue_tail.value)
    await bench.transport.send_frame(hostlink.encode_frame(
        hostlink.BOARD_ADDRESS, hostlink.HOST_ADDRESS, hostlink.encode_message(message)))
    while int(dut.phy.queue_head.value) < start + 8 + 500:
        await Timer(100, "ns")
    await bench.board_reset()

    assert await bench.read_register(reg.TILE_CONTROL) == reg.HOLD
    queue = await bench.read_registers(reg.queue_register(0, reg.QUEUE_BASE), 5)
    assert queue == [0] * 5, f"queue registers after the reset pin read {queue}"
    assert await bench.read_memory(long_job.status, 32) == bytes(32)

    await bench.write_register(reg.POLL_INTERVAL, 64)
    await bench.enable_ring(ring)
    follow = top_jobs.selection(space, rows(300, 3000), seed=11, name="after_reset_pin")
    await bench.load(follow)
    await bench.post(ring, follow)
    await bench.hold(False)
    await bench.check(follow)
    bench.check_board()


# =============================================================================
# Host link rules
# =============================================================================

async def answer(bench, message, **frame_options):
    """Send one raw request and return the decoded response, or None."""
    frame = hostlink.encode_frame(frame_options.get("destination", hostlink.BOARD_ADDRESS),
                                  hostlink.HOST_ADDRESS, hostlink.encode_message(message),
                                  frame_options.get("ethertype", hostlink.ETHERTYPE))
    await bench.transport.send_frame(frame, frame_options.get("bad_fcs", False))
    response = await bench.transport.receive_frame(30e-6)
    if response is None:
        return None
    return hostlink.decode_message(hostlink.decode_frame(response)[3])


@cocotb.test(timeout_time=4 * SCALE, timeout_unit="ms")
async def link_rules(dut):
    bench = await bench_for(dut)
    client = bench.client
    await bench.write_register(reg.SCRATCH, 0x1234)
    frames, dropped = await bench.read_registers(reg.RX_FRAMES, 2)

    # dropped before the link engine: bad FCS, other station, other EtherType
    def scratch_write(value, **fields):
        message = hostlink.Message(hostlink.WRITE_REGS, client.session, client.next_sequence,
                                   reg.SCRATCH, 4, value.to_bytes(4, "little"))
        for name, field in fields.items():
            setattr(message, name, field)
        return message

    assert await answer(bench, scratch_write(1), bad_fcs=True) is None
    assert await answer(bench, scratch_write(2), destination=bytes.fromhex("025342000009")) is None
    assert await answer(bench, scratch_write(3), ethertype=0x0800) is None
    later_frames, later_dropped = await bench.read_registers(reg.RX_FRAMES, 2)
    assert later_frames == frames + 1, f"RX_FRAMES {frames} then {later_frames}"
    assert later_dropped > dropped, "RX_DROPPED did not count the bad FCS"

    # refused by the link engine; every deviation is collected before failing
    faults = []
    wrong_session = await answer(bench, scratch_write(4, session=client.session ^ 0x55))
    if wrong_session is None or wrong_session.status != hostlink.WRONG_SESSION:
        faults.append(f"wrong session answered {wrong_session}")
    if await answer(bench, scratch_write(5, sequence=client.next_sequence + 100)) is not None:
        faults.append("a request past the window was answered")
    if await answer(bench, scratch_write(6, sequence=client.next_sequence - 40)) is not None:
        faults.append("a request 40 behind was answered")
    bad_version = await answer(bench, scratch_write(7, version=2))
    if bad_version is None:
        faults.append("a request of version 2 was dropped, not answered with status 1")
    else:
        if bad_version.status != hostlink.BAD_REQUEST or \
                bad_version.acknowledgement != (client.next_sequence + 1) & 0xFFFFFFFF:
            faults.append(f"version 2 answered {bad_version}")
        client.next_sequence = (client.next_sequence + 1) & 0xFFFFFFFF
    bad_length = hostlink.Message(hostlink.READ_MEMORY, client.session, client.next_sequence,
                                  0, 33)
    response = await answer(bench, bad_length)
    if response is None or response.status != hostlink.BAD_REQUEST:
        faults.append(f"a read of 33 bytes answered {response}")
    if response is not None:
        client.next_sequence = (client.next_sequence + 1) & 0xFFFFFFFF
    scratch = await bench.read_register(reg.SCRATCH)
    if scratch != 0x1234:
        faults.append(f"SCRATCH reads {scratch:#x} after refused writes")

    # a retransmitted write is acknowledged and not performed again
    await bench.write_register(reg.SCRATCH, 0x5678)
    await bench.write_register(reg.SCRATCH, 0x9ABC)
    repeat = await answer(bench, scratch_write(0x5678, sequence=client.next_sequence - 2))
    assert repeat.status == hostlink.DONE and repeat.acknowledgement == client.next_sequence
    assert await bench.read_register(reg.SCRATCH) == 0x9ABC
    assert not faults, "; ".join(faults)
    bench.check_board()


# =============================================================================
# UART console and flash master
# =============================================================================

BIT_NS = 8681


async def uart_send(dut, text):
    for byte in text.encode():
        for bit in [0] + [byte >> k & 1 for k in range(8)] + [1]:
            dut.uart_rx_line.value = bit
            await Timer(BIT_NS, "ns")


async def uart_line(dut):
    """Bytes from uart_tx up to and including the line feed."""
    line = bytearray()
    while not line.endswith(b"\n"):
        edge = await First(FallingEdge(dut.uart_tx), Timer(2, "ms"))
        assert isinstance(edge, FallingEdge), f"console silent after {bytes(line)!r}"
        await Timer(BIT_NS // 2, "ns")
        assert int(dut.uart_tx.value) == 0, "start bit too short"
        value = 0
        for k in range(8):
            await Timer(BIT_NS, "ns")
            value |= int(dut.uart_tx.value) << k
        await Timer(BIT_NS, "ns")
        assert int(dut.uart_tx.value) == 1, "no stop bit"
        line.append(value)
    return line.decode()


async def console(dut, command):
    reader = cocotb.start_soon(uart_line(dut))
    await uart_send(dut, command + "\r")
    return (await reader).strip().lower()


@cocotb.test(timeout_time=20 * SCALE, timeout_unit="ms")
async def console_and_flash(dut):
    bench = await bench_for(dut)
    await bench.tile_reset()

    assert await console(dut, "r 0000") == f"0000 {reg.ID_VALUE:08x}"
    assert await console(dut, "w 0010 cafef00d") == "ok"
    assert await bench.read_register(reg.SCRATCH) == 0xCAFEF00D
    assert await console(dut, "r 1008") == "1008 00000040"
    assert await console(dut, "w 1008 00000080") == "ok"
    assert await bench.read_register(reg.POLL_INTERVAL) == 0x80
    assert await console(dut, "x 12") == "?"

    await bench.write_register(reg.FLASH_CONTROL, 1)
    assert int(dut.flash_cs_n.value) == 0
    for value in (0x5A, 0xC3, 0x01):
        await bench.write_register(reg.FLASH_DATA, value)
        while (data := await bench.read_register(reg.FLASH_DATA)) & 0x100:
            pass
        assert data & 0xFF == value, f"flash loopback read {data & 0xFF:#x} for {value:#x}"
    await bench.write_register(reg.FLASH_CONTROL, 0)
    assert int(dut.flash_cs_n.value) == 1
    bench.check_board()


# =============================================================================
# 9 A pipeline job behind a stream of matcher jobs
# =============================================================================

@cocotb.test(timeout_time=20 * SCALE, timeout_unit="ms")
async def starvation(dut):
    bench = await bench_for(dut)
    space = region(9)
    poll_interval = 64
    await bench.tile_reset(poll_interval)

    # Every matcher job holds a read and a write channel, so four of them
    # take all eight channels and the pipeline job needs four.
    stream = [top_jobs.regex_column(space, 4, seed=300 + k, length=rows(600, 2000),
                                    name=f"stream_{k}") for k in range(16)]
    matchers = Ring(3, space.take(32 * 16), 4, sequence=1)
    pipelines = Ring(top_jobs.PIPELINE_QUEUE, space.take(32 * 16), 4, sequence=1)
    pipeline = top_jobs.q6(space, rows(200, 1000))
    await bench.enable_ring(matchers)
    await bench.enable_ring(pipelines)
    for plan in stream:
        await bench.load(plan)
        await bench.post(matchers, plan)
    await bench.load(pipeline)
    await bench.write_register(reg.TRACE_CONTROL, ARM | DISPATCH_EVENTS)
    await bench.hold(False)

    while True:
        busy = await bench.read_register(reg.TILE_STATUS)
        running = bin(busy >> 14 & 0xFF).count("1")
        if running >= 4:
            break
        await Timer(1, "us")
    done = await bench.read_register(reg.JOBS_DONE)
    started = done + running
    await bench.post(pipelines, pipeline)

    statuses = [await bench.check(plan) for plan in stream]
    await bench.check(pipeline)
    longest = max(status.tile_cycles for status in statuses)

    _, _, records = await bench.read_all_trace()
    dispatches = [r for r in records if isinstance(r, trace.Dispatch)]
    position = next(k for k, r in enumerate(dispatches) if r.queue == top_jobs.PIPELINE_QUEUE)
    before = dispatches[:position]
    wait = dispatches[position].cycle - before[-1].cycle
    dut._log.info("pipeline job placed after %d matcher jobs (%d started when it was posted), "
                  "%d cycles after the last of them; longest matcher job %d cycles",
                  len(before), started, wait, longest)
    assert len(before) <= started + 2, "matcher jobs overtook the waiting pipeline job"
    assert wait <= longest + 2 * poll_interval, "the pipeline job waited past its bound"
    bench.check_board()


# =============================================================================
# 10 Q6 with the receive clock off frequency and drifting
# =============================================================================

@cocotb.parametrize(ppm=[100, -100])
@cocotb.test(timeout_time=6 * SCALE, timeout_unit="ms")
async def drift(dut, ppm):
    bench = await bench_for(dut)
    dut.rx_ppm_offset.value = ppm
    dut.rx_drift_ppm.value = 100
    dut.rx_drift_cycles.value = 5000
    await Timer(2, "us")
    try:
        await run_q6(bench, region(10))
    finally:
        dut.rx_ppm_offset.value = 0
        dut.rx_drift_ppm.value = 0


# =============================================================================
# 11 Stage outputs on port 1, and a stage that joins two of them
# =============================================================================

@cocotb.test(timeout_time=4 * SCALE, timeout_unit="ms")
async def join_stage(dut):
    bench = await bench_for(dut)
    space = region(13)
    await bench.tile_reset()

    # Every job is legal and places on an idle tile, and each runs alone.
    plans = [
        top_jobs.join_stage(space, rows(301, 3001)),
        top_jobs.multiply_add_on_port1(space, rows(120, 2000)),
        top_jobs.selection_on_port1(space, rows(121, 2001)),
        top_jobs.grouped_on_port1(space, rows(200, 4000)),
    ]
    ring = Ring(top_jobs.PIPELINE_QUEUE, space.take(32 * 8), 3, sequence=0x2100)
    await bench.enable_ring(ring)
    faults = []
    for plan in plans:
        await bench.load(plan)
        await bench.post(ring, plan)
        if plan.outcome.status.error:
            faults.append(f"{plan.name}: the model ends it with error {plan.outcome.status.error}")
        await bench.hold(False)
        try:
            await bench.check(plan)
        except AssertionError as failure:
            faults.append(str(failure))
    assert not faults, "; ".join(faults)
    bench.check_board()


# =============================================================================
# 12 Jobs that end in the same cycle and in adjacent cycles
# =============================================================================

def stream_ends(records):
    """First and last cycle in which each source passed a word, from the handshakes.

    An entry holds until the next one, so a source last passed a word in the
    cycle before the first entry that clears its bit. None when words were
    dropped or the last entry still shows a word passing.
    """
    if any(isinstance(record, trace.Overflow) for record in records):
        return None
    entries = [record for record in records if isinstance(record, trace.Handshakes)]
    if not entries or entries[-1].passed:
        return None
    first, last = {}, {}
    for current, following in zip(entries, entries[1:]):
        for source in range(16):
            if current.passed >> source & 1:
                first.setdefault(source, current.cycle)
                last[source] = following.cycle - 1
    return first, last


def count_ends(records, tags):
    """Last cycle in which each count job's aggregation engine was sent a word.

    The engine reads the matcher's output from the pipe of its port 0 and
    ends a fixed number of cycles after the last word, the same on every
    aggregation engine. Returns the cycles by tag, or None and the reason.
    """
    ends = stream_ends(records)
    if ends is None:
        return None, "handshake entries were dropped or do not end"
    _, last = ends
    engines = {record.job_tag: record.engines for record in records
               if isinstance(record, trace.Dispatch)}
    found = {}
    for tag in tags:
        if tag not in engines:
            return None, f"no dispatch of job tag {tag:#x}"
        pipe = placement.PORT_SOURCES[engines[tag][1] + (0,)][1][0]
        if 8 + pipe not in last:
            return None, f"pipe {pipe} of job tag {tag:#x} passed no word"
        found[tag] = last[8 + pipe]
    return found, None


# Pattern copy of one matcher, between a job's slot commit and its dispatch event
PATTERN_COPY = 296

# Most enabled cycles from a status write grant to the release of its slot
SLOT_RELEASE = 16


def job_slots(records, matchers):
    """Job slot of every dispatched job, or None where the trace cannot tell.

    A job takes the lowest free slot at its commit, which comes after the
    dispatch event before it and PATTERN_COPY cycles per matcher or more
    before its own. A slot is released a few cycles after its job end event.
    """
    ends = {record.job_tag: record.cycle for record in records if isinstance(record, trace.JobEnd)}
    slots = {}
    earliest = 0
    for record in sorted((r for r in records if isinstance(r, trace.Dispatch)),
                         key=lambda r: r.cycle):
        latest = record.cycle - PATTERN_COPY * matchers.get(record.job_tag, 0)
        held = set()
        for tag, slot in slots.items():
            end = ends.get(tag)
            if end is None or end >= latest:
                held.add(slot)
            elif end + SLOT_RELEASE >= earliest:
                return None
        slots[record.job_tag] = min(set(range(8)) - held)
        earliest = record.cycle
    return slots


async def wait_idle(bench, what):
    for _ in range(20):
        engines = await bench.read_register(reg.TILE_STATUS) & ENGINES_BUSY
        units = await bench.read_register(reg.UNITS_BUSY) & CHANNELS_AND_PIPES_BUSY
        if not engines and not units:
            return
        await Timer(1, "us")
    raise AssertionError(f"units still busy after {what}: engines {engines:#x}, "
                         f"channels and pipes {units:#x}")


@cocotb.test(timeout_time=8 * SCALE, timeout_unit="ms")
async def jobs_ending_together(dut):
    bench = await bench_for(dut)
    space = region(14)
    await bench.tile_reset()
    generator = random.Random(22)

    # A grouped sum that fails on one of its last rows in every second round,
    # and two counts of matcher results, released together. The second count
    # is fetched once the first one is placed. A failing sum ends while the
    # second count's pattern is copied, which moves that count's end by a few
    # cycles. A matcher takes one byte per cycle, so the first count's string
    # area is lengthened by the distance between the ends measured in an
    # earlier round, less the distance wanted. Three rounds calibrate, then
    # each round corrects the last one with the same sum.
    length = 2 * rows(600, 1500)
    groups = 8
    values = top_jobs.shared_column(space, [generator.randint(-3, 3) for _ in range(length)])
    ids = top_jobs.shared_column(space, [generator.randrange(groups) for _ in range(length)])
    bad_ids = top_jobs.shared_column(space, ids.values[:length - 7] + [groups + 300]
                                     + ids.values[length - 6:])
    for column in (values, ids, bad_ids):
        data = column.to_bytes()
        await bench.write_memory(column.address, data + bytes(-len(data) % 32))
    area = rows(1000, 6000)

    rings = {queue: Ring(queue, space.take(32 * 16), 4, sequence=300 + queue)
             for queue in (2, top_jobs.PIPELINE_QUEUE)}
    for ring in rings.values():
        await bench.enable_ring(ring)

    # Distance wanted between the ends, second count minus first, per round
    wanted = [None, None, None, 0, 0, 1, -1, -1][:rows(6, 8)]
    measured = []
    gaps, faults = [], []
    posted = failing_jobs = 0
    for number, target in enumerate(wanted):
        failing = number % 2 == 1
        first_length = area
        if measured:
            base_length, base_gap = measured[-2] if number >= 3 else measured[-1]
            first_length = base_length + base_gap - (target or 0)
        plans = [
            top_jobs.ending_grouped(space, length, values, bad_ids if failing else ids, groups,
                                    f"grouped_{number}"),
            top_jobs.ending_count(space, first_length, f"first_count_{number}"),
            top_jobs.ending_count(space, area, f"second_count_{number}"),
        ]
        await bench.hold(True)
        for plan in plans:
            await bench.load(plan)
            await bench.post(rings[plan.queue], plan)
        codes = [plan.outcome.status.error for plan in plans]
        assert codes == [5 if failing else 0, 0, 0], f"model codes {codes}"
        await bench.write_register(reg.TRACE_CONTROL, ARM | DISPATCH_EVENTS | HANDSHAKE_EVENTS)
        await bench.hold(False)
        posted += len(plans)
        failing_jobs += failing

        for plan in plans:
            await bench.check(plan)
        await wait_idle(bench, f"round {number}")

        _, _, records = await bench.read_all_trace()
        first, second = plans[1].tag, plans[2].tag
        ends, reason = count_ends(records, (first, second))
        assert ends is not None, f"round {number}: {reason}"
        gap = ends[second] - ends[first]

        # Ends in one cycle are served in slot order, others in order of their ends
        slots = job_slots(records, {first: 1, second: 1})
        assert slots is not None and {first, second} <= set(slots), \
            f"round {number}: job slots cannot be told from the trace"
        served = [record.job_tag for record in sorted(
            (r for r in records if isinstance(r, trace.JobEnd)), key=lambda r: r.cycle)
            if record.job_tag in (first, second)]
        if gap:
            order = [first, second] if gap > 0 else [second, first]
        else:
            order = sorted((first, second), key=lambda tag: slots[tag])
        if served != order:
            faults.append(f"round {number}: ends {gap} apart in slots {slots[first]} and "
                          f"{slots[second]}, status written for tags {served}")
        dut._log.info("round %d: first count of %d bytes in slot %d, second in slot %d ends %d "
                      "cycles after it, status words of tags %s in that order", number,
                      first_length, slots[first], slots[second], gap, served)
        measured.append((first_length, gap))
        if target is not None:
            gaps.append(gap)

    done, failed = await bench.read_registers(reg.JOBS_DONE, 2)
    assert (done, failed) == (posted - failing_jobs, failing_jobs), \
        f"JOBS_DONE {done} and JOBS_FAILED {failed} after {posted} jobs"
    assert not faults, "; ".join(faults)

    # A job on the units of the earlier ones places as on an idle tile.
    final = top_jobs.q6(space, rows(120, 1200))
    await bench.load(final)
    await bench.write_register(reg.TRACE_CONTROL, ARM | DISPATCH_EVENTS)
    await bench.post(rings[top_jobs.PIPELINE_QUEUE], final)
    await bench.check(final)
    _, _, records = await bench.read_all_trace()
    dispatches = [r for r in records if isinstance(r, trace.Dispatch)]
    engines = tuple(final.outcome.placement.engines)
    expected = engines + (None,) * (4 - len(engines))
    assert dispatches and dispatches[0].engines == expected, \
        f"the last job ran on {dispatches[0].engines if dispatches else None}, not {expected}"
    assert 0 in gaps and (1 in gaps or -1 in gaps), \
        f"count ends never met or were never one cycle apart: {gaps}"
    bench.check_board()


# =============================================================================
# 13 One job traced at different poll phases
# =============================================================================

@cocotb.test(timeout_time=6 * SCALE, timeout_unit="ms")
async def trace_poll_phase(dut):
    bench = await bench_for(dut)
    space = region(15)

    # The interval is 3 modulo 8 and longer than the traced job at either
    # size, so no poll falls while it runs.
    poll_interval = 1003
    await bench.tile_reset(poll_interval)
    ring = Ring(0, space.take(32 * 16), 4, sequence=900)
    await bench.enable_ring(ring)
    job = top_jobs.selection(space, 80, seed=31, name="phase_job")
    other = top_jobs.selection(space, 40, seed=32, name="phase_shift")
    tag = 0x2A5
    control = (ARM | DISPATCH_EVENTS | HANDSHAKE_EVENTS | REPLY_EVENTS | TRACED_JOB_ONLY
               | TRIGGER_ON_TAG | tag << 16)

    async def finish(name):
        status = await bench.check(job)
        trace_status, entries, records = await bench.read_all_trace()
        assert entries and isinstance(records[0], trace.Dispatch) and records[0].cycle == 0, \
            f"{name}: capture did not start at the dispatch, TRACE_STATUS {trace_status:#x}"
        return name, status.tile_cycles, entries

    # fetched by the round at the release
    await bench.load(job)
    await bench.post(ring, job, tag=tag)
    await bench.write_register(reg.TRACE_CONTROL, control)
    await bench.hold(False)
    runs = [await finish("first round")]

    # fetched one interval later, behind another job on the same queue
    await bench.hold(True)
    await bench.load(other)
    await bench.post(ring, other, tag=0x111)
    await bench.load(job)
    await bench.post(ring, job, tag=tag)
    await bench.write_register(reg.TRACE_CONTROL, control)
    await bench.hold(False)
    shift = await bench.check(other)
    assert shift.tile_cycles < poll_interval // 2, "the first job still runs at the next round"
    runs.append(await finish("second round"))

    # posted part way through an interval while polling runs, fetched by the
    # next round
    await bench.load(job)
    await bench.write_register(reg.TRACE_CONTROL, control)
    await Timer(poll_interval * 20 * 3 // 7, "ns")
    await bench.post(ring, job, tag=tag)
    runs.append(await finish("later round"))

    reference, cycles, entries = runs[0]
    for name, other_cycles, other_entries in runs[1:]:
        assert other_cycles == cycles, f"tile cycles {cycles} in the {reference}, " \
                                       f"{other_cycles} in the {name}"
        for index, (one, two) in enumerate(zip(entries, other_entries)):
            assert one == two, (f"trace entry {index} of the {name} differs: {trace.decode(one)} "
                                f"against {trace.decode(two)}")
        assert len(other_entries) == len(entries), \
            f"{len(entries)} trace entries in the {reference}, {len(other_entries)} in the {name}"
    dut._log.info("%d trace entries and %d tile cycles in every run", len(entries), cycles)
    bench.check_board()


# =============================================================================
# 14 Each reset alone in mid-traffic, then an access in the first cycle after it
# =============================================================================

TILE_PERIOD_PS = 20000
MEM_PERIOD_PS = 10000
RX_PERIOD_PS = 8000


def region_part(number, part, parts):
    size = REGION // parts
    return Space(number * REGION + part * size, size)


def now_ps():
    return int(get_sim_time("ps"))


def level(handle):
    """Value of a signal, or -1 while a bit of it is unknown."""
    try:
        return int(handle.value)
    except ValueError:
        return -1


def word(value):
    return struct.pack("<I", value & 0xFFFFFFFF)


def words(data):
    return list(struct.unpack(f"<{len(data) // 4}I", data))


class Watch:
    """Signals of one clock domain, sampled once a cycle after the rising edge.

    A sample holds the values of the cycle that starts at its edge, so a
    transfer seen in a sample is taken at the following edge.
    """

    def __init__(self, clock, **signals):
        self.names = ["time"] + list(signals)
        self.handles = list(signals.values())
        self.clock = clock
        self.samples = []
        self.task = cocotb.start_soon(self.run())

    async def run(self):
        while True:
            await RisingEdge(self.clock)
            await ReadOnly()
            self.samples.append((now_ps(), *[level(handle) for handle in self.handles]))

    def stop(self):
        self.task.cancel()

    def rows(self):
        return [dict(zip(self.names, sample)) for sample in self.samples]


def taken_in_reset(rows, reset, transfers):
    """Cycles of reset, and the samples in which a port took a transfer during one."""
    in_reset = [row for row in rows if row[reset] == 1]
    taken = [row for row in in_reset if any(row[name] == 1 for name in transfers)]
    return len(in_reset), taken


def check_ports(rows, reset, transfers, what):
    cycles, taken = taken_in_reset(rows, reset, transfers)
    assert cycles, f"{what}: no cycle of {reset} was watched"
    assert not taken, (f"{what}: {len(taken)} transfers taken in reset, first at "
                       f"{taken[0]['time']} ps: {taken[0]}")
    return cycles


@dataclasses.dataclass
class Release:
    released: int
    edge: int
    reset_at_edge: int
    started: bool
    context: object


async def access_at_release(reset, clock, start, started):
    """Start an access as a reset is released and check it at the first edge after.

    start runs when the reset falls and returns a context; started is called
    with it at the first rising clock edge after the release.
    """
    if level(reset) != 1:
        await RisingEdge(reset)
    await FallingEdge(reset)
    released = now_ps()
    context = await start()

    # An edge of the clock that released the reset can still be reported
    # in the same time step.
    await RisingEdge(clock)
    while now_ps() == released:
        await RisingEdge(clock)
    return Release(released, now_ps(), level(reset), started(context), context)


def check_release(release, period, what):
    assert release.reset_at_edge == 0, f"{what}: reset asserted again at the first edge"
    assert 0 < release.edge - release.released <= period, \
        (f"{what}: first edge {release.edge - release.released} ps after the release, "
         f"period {period} ps")
    assert release.started, f"{what}: the access did not start at the first edge after the release"


def check_stays_released(rows, reset, released, what):
    again = [row for row in rows if row["time"] > released and row[reset] == 1]
    assert not again, (f"{what}: reset asserted again {(again[0]['time'] - released) / 1000:.0f} "
                       f"ns after its release, for {len(again)} cycles")


class RawRequests:
    """Requests of the client's session as raw frames, answered in order."""

    def __init__(self, bench):
        self.bench = bench
        self.sent = []

    async def send(self, message, answered=True):
        client = self.bench.client
        message.session = client.session
        message.sequence = client.next_sequence
        if answered:
            client.next_sequence = (client.next_sequence + 1) & 0xFFFFFFFF
            self.sent.append(message)
        await self.bench.transport.send_frame(hostlink.encode_frame(
            hostlink.BOARD_ADDRESS, hostlink.HOST_ADDRESS, hostlink.encode_message(message)))

    async def answers(self, timeout=60e-6):
        responses = []
        for message in self.sent:
            frame = await self.bench.transport.receive_frame(timeout)
            assert frame is not None, \
                f"no answer to opcode {message.opcode} sequence {message.sequence}"
            response = hostlink.decode_message(hostlink.decode_frame(frame)[3])
            expected = (message.opcode, message.session, message.sequence, hostlink.DONE,
                        (message.sequence + 1) & 0xFFFFFFFF)
            actual = (response.opcode, response.session, response.sequence, response.status,
                      response.acknowledgement)
            assert response.response and actual == expected, \
                f"answer {actual} to a request that expects {expected}"
            responses.append(response)
        self.sent = []
        return responses


def line_start(dut):
    """Whether the PHY line is idle, and the index of the next entry queued."""
    return level(dut.phy.queue_head) == level(dut.phy.queue_tail), level(dut.phy.queue_tail)


def read_request(address, count):
    return hostlink.Message(hostlink.READ_REGS, address=address, length=4 * count)


def write_request(address, values):
    return hostlink.Message(hostlink.WRITE_REGS, address=address, length=4 * len(values),
                            data=b"".join(word(value) for value in values))


def held_frame(bench, address, fill):
    """A memory write of the client's next sequence number, not counted as sent."""
    client = bench.client
    message = hostlink.Message(hostlink.WRITE_MEMORY, client.session, client.next_sequence,
                               address, hostlink.MAX_MEMORY_BYTES,
                               bytes([fill]) * hostlink.MAX_MEMORY_BYTES)
    return hostlink.encode_frame(hostlink.BOARD_ADDRESS, hostlink.HOST_ADDRESS,
                                 hostlink.encode_message(message))


# -----------------------------------------------------------------------------
# Tile reset
# -----------------------------------------------------------------------------

@cocotb.test(timeout_time=8 * SCALE, timeout_unit="ms")
async def tile_reset_first_cycle(dut):
    bench = await bench_for(dut)
    top = dut.dut
    space = region_part(12, 0, 2)
    await bench.tile_reset()

    # shell and SDRAM state that the tile reset keeps
    kept = space.take(64)
    await bench.write_memory(kept, bytes(range(64)))
    await bench.write_register(reg.SCRATCH, 0x7E570001)
    session = bench.client.session

    # long job on one ring, the next job waiting in a ring no queue polls yet
    running = Ring(0, space.take(32 * 16), 4, sequence=0x310)
    long_job = top_jobs.pass_through(space, rows(6000, 30000), name="cut_by_tile_reset")
    long_job.clears = []
    await bench.load(long_job)
    await bench.enable_ring(running)
    await bench.post(running, long_job)
    waiting = Ring(0, space.take(32 * 4), 2, sequence=0x5A0)
    ring_registers = waiting.registers()
    follow = top_jobs.selection(space, rows(200, 2000), seed=16, name="first_after_tile_reset")
    await bench.load(follow)
    await bench.post(waiting, follow)
    await bench.write_register(reg.TRACE_CONTROL, ARM | DISPATCH_EVENTS | REPLY_EVENTS)
    await bench.hold(False)
    while not await bench.read_register(reg.UNITS_BUSY):
        await Timer(1, "us")
    await Timer(3, "us")
    assert await bench.read_register(reg.UNITS_BUSY), "the long job ended before the reset"
    await bench.write_register(reg.TRACE_CONTROL, 1 << 1)
    _, traced, _ = await bench.read_all_trace()
    assert traced, "no trace entries before the reset"

    watch = Watch(top.tile_clk, reset=top.tile_reset_global, enable=top.u_shell.tile_enable,
                  valid=top.mem_req_valid, write=top.mem_req_write, address=top.mem_req_address,
                  request=top.reg_request_toggle, ack=top.reg_ack_toggle,
                  register_write=top.reg_write, register=top.reg_address,
                  push=top.u_shell.u_bridge.request_push)
    link = RawRequests(bench)

    # Every request after the reset is queued on the line as the tile reset
    # falls, so the first frame starts in the tile's first cycle out of reset.
    async def start():
        idle, first_entry = line_start(dut)
        await link.send(read_request(reg.TILE_CONTROL, 4))
        await link.send(read_request(reg.queue_register(0, reg.QUEUE_BASE), 5))
        await link.send(write_request(reg.queue_register(0, reg.QUEUE_BASE), ring_registers))
        await link.send(write_request(reg.TILE_CONTROL, [0]))
        return idle, first_entry

    def started(context):
        idle, first_entry = context
        return idle and level(dut.phy.queue_head) > first_entry

    release_task = cocotb.start_soon(access_at_release(top.tile_reset_global, top.tile_clk,
                                                       start, started))
    await link.send(write_request(reg.TILE_RESET, [1]))
    release = await release_task
    check_release(release, TILE_PERIOD_PS, "tile reset")
    answers = await link.answers()
    check_stays_released(watch.rows(), "reset", release.released, "tile reset")
    await bench.check(follow)
    watch.stop()

    # register values in the first read after the reset
    control, status, interval, cycles = words(answers[1].data)
    queue = words(answers[2].data)
    assert (control, status, interval) == (reg.HOLD, 0, 256), \
        f"TILE_CONTROL {control:#x}, TILE_STATUS {status:#x}, POLL_INTERVAL {interval}"
    assert queue == [0] * 5, f"queue 0 registers after the reset read {queue}"

    # reset length and the ports while it lasts
    samples = watch.rows()
    check_ports(samples, "reset", ("enable", "push"), "tile ports")
    runs, length = [], 0
    for row in samples:
        if row["reset"] == 1:
            length += 1
        elif length:
            runs.append(length)
            length = 0
    assert runs == [16], f"tile reset asserted for {runs} tile cycles, not once for 16"
    for before, after in zip(samples, samples[1:]):
        if before["reset"] == 1 and after["reset"] == 1:
            assert (before["request"], before["ack"]) == (after["request"], after["ack"]), \
                f"register handshake moved in reset at {after['time']} ps"

    # The sample of the release edge is the first without reset, and the
    # access was started at the edge after it.
    first = next(k for k, row in enumerate(samples) if row["reset"] == 1)
    out = next(k for k in range(first, len(samples)) if samples[k]["reset"] == 0)
    assert samples[out]["time"] == release.released, \
        f"tile reset fell at {release.released} ps, between tile edges"
    assert samples[out + 1]["time"] == release.edge

    # Register accesses after the release, each taken at the edge where the
    # acknowledge toggles. CYCLE_COUNT holds the enabled edges before its own.
    accesses = [k for k in range(out + 1, len(samples))
                if samples[k]["ack"] != samples[k - 1]["ack"]]
    assert len(accesses) >= 15, f"{len(accesses)} tile register accesses after the reset"
    assert [samples[k - 1]["register"] for k in accesses[:4]] == [0, 1, 2, 3]
    count_edge = accesses[3]
    assert samples[count_edge - 1]["enable"] == 1, "CYCLE_COUNT read in a cycle not enabled"
    enabled = sum(samples[k - 1]["enable"] for k in range(out + 1, count_edge))
    assert cycles == enabled, \
        f"CYCLE_COUNT read {cycles}, the bridge enabled {enabled} tile cycles since the release"

    # first tile memory request after the reset: the poll of the waiting ring
    hold_edge = accesses[14]
    requests = [k for k in range(out, len(samples))
                if samples[k]["enable"] == 1 and samples[k]["valid"] == 1]
    assert requests, "no tile memory request after the reset"
    request = samples[requests[0]]
    assert requests[0] + 1 > hold_edge, "the tile requested memory before HOLD was cleared"
    assert (request["write"], request["address"]) == (0, waiting.base // 32), \
        f"first tile request after the reset {request}, not a read of burst {waiting.base // 32}"
    dut._log.info("CYCLE_COUNT %d read %d tile cycles after the release; first memory request "
                  "%d tile cycles after the release, %d enabled cycles after HOLD was cleared",
                  cycles, count_edge - out, requests[0] + 1 - out,
                  sum(samples[k]["enable"] for k in range(hold_edge, requests[0])))

    # the tile domain alone was reset
    assert await bench.read_memory(long_job.status, 32) == bytes(32), \
        "the interrupted job wrote a status word"
    assert await bench.read_register(reg.SCRATCH) == 0x7E570001
    assert await bench.read_register(reg.SESSION) == session
    assert await bench.read_memory(kept, 64) == bytes(range(64))
    assert await bench.read_trace(0, len(traced)) == traced, "trace buffer content changed"
    bench.check_board()


# -----------------------------------------------------------------------------
# Receive-domain reset by link loss
# -----------------------------------------------------------------------------

@cocotb.test(timeout_time=6 * SCALE, timeout_unit="ms")
async def link_loss_first_frame(dut):
    bench = await bench_for(dut)
    top = dut.dut
    phy = dut.phy
    mac = top.u_shell.u_net.u_core.u_mac
    space = region_part(12, 2, 4)
    await bench.tile_reset()

    victim = space.take(hostlink.MAX_MEMORY_BYTES)
    await bench.write_memory(victim, bytes([0x5A]) * hostlink.MAX_MEMORY_BYTES)
    await bench.write_register(reg.SCRATCH, 0x5C5C0001)
    job = top_jobs.pass_through(space, rows(4000, 20000), name="through_link_loss")
    ring = Ring(0, space.take(32 * 8), 3, sequence=0x720)
    await bench.enable_ring(ring)
    await bench.load(job)
    await bench.post(ring, job)
    await bench.hold(False)
    while not await bench.read_register(reg.UNITS_BUSY):
        await Timer(1, "us")
    frames, dropped = await bench.read_registers(reg.RX_FRAMES, 2)

    watch = Watch(dut.rgmii_rxc, reset=mac.receive_reset, store=mac.u_rx_buffer.store,
                  commit=mac.u_rx_buffer.commit, line=dut.rgmii_rx_ctl)

    # A memory write and a register write go out whole, and RXC stops in the
    # middle of a third frame. The register write is then whole in the
    # receive buffer and not yet answered.
    link = RawRequests(bench)
    before = space.take(hostlink.MAX_MEMORY_BYTES)
    await link.send(hostlink.Message(hostlink.WRITE_MEMORY, address=before,
                                     length=hostlink.MAX_MEMORY_BYTES,
                                     data=bytes([0x33]) * hostlink.MAX_MEMORY_BYTES))
    await link.send(write_request(reg.SCRATCH, [0x5C5C0002]))
    frame = held_frame(bench, victim, 0x11)
    start = level(phy.queue_tail)
    await bench.transport.send_frame(frame)
    while level(phy.queue_head) < start + 8 + 100:
        await Timer(40, "ns")
    dut.link_stop_ns.value = 4000
    dut.link_down_cycles.value = 2000
    dut.link_drop_toggle.value = 1 - level(dut.link_drop_toggle)
    answered = level(phy.received_count) - bench.transport.taken
    assert answered < 2, "both whole frames were answered before RXC stopped"
    await Timer(1, "us")
    assert not level(phy.link_up)
    while level(phy.clock_stopped):
        await Timer(100, "ns")
    clock_back = now_ps()

    # A register write that reaches the pins while the receive domain is
    # still held in reset, behind the idle cycles of the link coming up.
    refused = write_request(reg.SCRATCH, [0xBAD0BAD0])
    await link.send(refused, answered=False)
    refused_entries = len(hostlink.encode_frame(
        hostlink.BOARD_ADDRESS, hostlink.HOST_ADDRESS, hostlink.encode_message(refused))) + 8

    async def first_frame():
        idle, first_entry = line_start(dut)
        await link.send(read_request(reg.SCRATCH, 3))
        return idle, first_entry

    def started(context):
        idle, first_entry = context
        return idle and level(phy.queue_head) == first_entry + 1 and level(dut.rgmii_rx_ctl) == 1

    release = await access_at_release(mac.receive_reset, dut.rgmii_rxc, first_frame, started)
    check_release(release, RX_PERIOD_PS, "receive reset")
    await Timer(1, "us")
    check_stays_released(watch.rows(), "reset", release.released, "receive reset")
    answer = (await link.answers())[-1]
    watch.stop()

    scratch, frames_after, dropped_after = words(answer.data)
    assert scratch == 0x5C5C0002, \
        f"SCRATCH reads {scratch:#x}, not the value of the whole frame before the reset"
    assert frames_after == frames + 3, f"RX_FRAMES {frames} before, {frames_after} after"
    assert dropped_after == dropped + 1, f"RX_DROPPED {dropped} before, {dropped_after} after"

    samples = watch.rows()
    check_ports(samples, "reset", ("store", "commit"), "receive buffer")
    window = [row for row in samples if clock_back < row["time"] < release.released]
    on_line = [row for row in window if row["line"] == 1]
    assert len(on_line) >= refused_entries, \
        f"{len(on_line)} frame cycles seen in reset, the refused frame has {refused_entries}"
    assert all(row["reset"] == 1 for row in on_line)
    dut._log.info("receive domain released %.2f us after RXC returned; first frame at the "
                  "first RXC edge after", (release.released - clock_back) / 1e6)

    # the receive domain alone was reset
    assert await bench.read_register(reg.SESSION) == bench.client.session
    await bench.check(job)
    area = await bench.read_memory(before, hostlink.MAX_MEMORY_BYTES)
    assert area == bytes([0x33]) * hostlink.MAX_MEMORY_BYTES, "the whole memory write was lost"
    area = await bench.read_memory(victim, hostlink.MAX_MEMORY_BYTES)
    assert area == bytes([0x5A]) * hostlink.MAX_MEMORY_BYTES, "the cut frame was performed"
    bench.check_board()


# -----------------------------------------------------------------------------
# Reset pin
# -----------------------------------------------------------------------------

@cocotb.test(timeout_time=10 * SCALE, timeout_unit="ms")
async def board_reset_first_access(dut):
    bench = await bench_for(dut)
    top = dut.dut
    phy = dut.phy
    shell = top.u_shell
    mac = shell.u_net.u_core.u_mac
    space = region_part(12, 3, 4)
    await bench.tile_reset()

    victim = space.take(hostlink.MAX_MEMORY_BYTES)
    await bench.write_memory(victim, bytes([0x5A]) * hostlink.MAX_MEMORY_BYTES)
    ring = Ring(0, space.take(32 * 8), 3, sequence=0x820)
    await bench.enable_ring(ring)
    long_job = top_jobs.pass_through(space, rows(8000, 20000), name="cut_by_reset_pin")
    long_job.clears = []
    await bench.load(long_job)
    await bench.post(ring, long_job)

    # A console write is half typed, the long job runs and a host write is
    # on the line when the pin goes low.
    typing = cocotb.start_soon(uart_send(dut, "w 0010 cafef00d\r"))
    await Timer(BIT_NS * 25, "ns")
    await bench.hold(False)
    while not await bench.read_register(reg.UNITS_BUSY):
        await Timer(1, "us")
    frame = held_frame(bench, victim, 0x22)
    start = level(phy.queue_tail)
    await bench.transport.send_frame(frame)
    while level(phy.queue_head) < start + 8 + len(frame) - 40 - 125:
        await Timer(40, "ns")
    assert not typing.done(), "the console line ended before the reset"

    watches = [
        Watch(top.mem_clk, mem=top.mem_reset, bus=shell.bus_reset, net=shell.net_reset,
              pop=mac.u_rx_buffer.frame_pop, link_ack=shell.u_register_bus.link_ack,
              console_ack=shell.u_register_bus.console_ack),
        Watch(dut.rgmii_rxc, reset=mac.receive_reset, store=mac.u_rx_buffer.store,
              commit=mac.u_rx_buffer.commit),
        Watch(top.tile_clk, reset=top.tile_reset_global, enable=shell.tile_enable,
              valid=top.mem_req_valid, push=shell.u_bridge.request_push),
    ]
    await Timer(1, "us")
    typing.cancel()
    dut.reset_n.value = 0
    pin_low = now_ps()
    assert level(phy.queue_head) < start + 8 + len(frame), "the host write ended before the pin"
    dut.uart_rx_line.value = 1
    await Timer(100, "ns")

    async def fall(signal):
        await FallingEdge(signal)
        return now_ps()

    async def rise(signal):
        await RisingEdge(signal)
        return now_ps()

    falls = {name: cocotb.start_soon(fall(signal)) for name, signal in
             (("mem", top.mem_reset), ("eth", top.eth_tx_reset), ("tile", top.tile_power_reset))}
    assert level(top.sdram_ready) == 0, "SDRAM still ready with the pin low"
    ready = cocotb.start_soon(rise(top.sdram_ready))

    # first console command as the console's reset falls
    async def start_console():
        dut.uart_rx_line.value = 0
        reader = cocotb.start_soon(uart_line(dut))
        cocotb.start_soon(uart_send(dut, "r 0000\r"))
        return reader

    def console_started(reader):
        return level(dut.uart_rx_line) == 0

    # first host frame as the receive domain's reset, released last, falls
    link = RawRequests(bench)
    sessions = [bench.client.session % 0xFFFF + 1]

    async def start_connect():
        idle, first_entry = line_start(dut)
        bench.client.session = sessions[-1]
        await link.send(hostlink.Message(hostlink.CONNECT))
        return idle, first_entry

    def connect_started(context):
        idle, first_entry = context
        return idle and level(phy.queue_head) == first_entry + 1 and level(dut.rgmii_rx_ctl) == 1

    console_task = cocotb.start_soon(access_at_release(shell.bus_reset, top.mem_clk,
                                                       start_console, console_started))
    connect_task = cocotb.start_soon(access_at_release(mac.receive_reset, dut.rgmii_rxc,
                                                       start_connect, connect_started))
    await Timer(1900, "ns")
    dut.reset_n.value = 1

    console_release = await console_task
    check_release(console_release, MEM_PERIOD_PS, "console reset")
    connect_release = await connect_task
    check_release(connect_release, RX_PERIOD_PS, "receive reset")

    # A receive domain reset again after its first release is recorded and
    # the test goes on, so that one run shows the rest. That CONNECT is lost
    # then, and the first frame after the final release is checked too.
    faults = []
    await Timer(100, "ns")
    try:
        check_stays_released(watches[1].rows(), "reset", connect_release.released,
                             "receive reset")
    except AssertionError:
        assert level(mac.receive_reset) == 1, "receive reset released again within 100 ns"
        first_release = connect_release.released
        link.sent = []
        sessions.append(sessions[-1] % 0xFFFF + 1)
        connect_release = await access_at_release(mac.receive_reset, dut.rgmii_rxc,
                                                  start_connect, connect_started)
        check_release(connect_release, RX_PERIOD_PS, "final receive reset")
        await Timer(1, "us")
        check_stays_released(watches[1].rows(), "reset", connect_release.released,
                             "final receive reset")
        between = [row for row in watches[1].rows()
                   if first_release <= row["time"] < connect_release.released]
        faults.append(f"the receive domain left reset for "
                      f"{next(k for k, row in enumerate(between) if row['reset'] == 1)} RXC "
                      f"cycles and was reset again for {sum(row['reset'] for row in between)} "
                      f"cycles until the link monitor released it, so the CONNECT started at "
                      f"the first edge after the first release was lost")
    check_stays_released(watches[0].rows(), "bus", console_release.released, "console reset")
    await link.answers()
    for watch in watches:
        watch.stop()

    # ports while their logic is in reset
    memory_side, receive_side, tile_side = (watch.rows() for watch in watches)
    check_ports(memory_side, "bus", ("link_ack", "console_ack"), "register bus")
    check_ports(memory_side, "net", ("pop",), "host link engine")
    check_ports(receive_side, "reset", ("store", "commit"), "receive buffer")
    check_ports(tile_side, "reset", ("enable", "push"), "tile ports")
    assert any(row["enable"] and row["valid"] for row in tile_side if row["time"] < pin_low), \
        "the tile made no memory request in the microsecond before the pin went low"
    pin = next(k for k, row in enumerate(memory_side) if row["mem"] == 1)
    first_out = {name: next(row["time"] for row in memory_side[pin:] if row[name] == 0)
                 for name in ("mem", "bus", "net")}
    if not first_out["bus"] == first_out["net"] == first_out["mem"] + 3 * MEM_PERIOD_PS:
        faults.append(f"the shell's reset copies left reset at {first_out} ps, not together "
                      f"in the third mem_clk cycle after mem_reset")
    assert level(dut.phy_reset_n) == 0, "the PHY was not reset"

    # release order and SDRAM initialization
    released = {name: await task for name, task in falls.items()}
    assert released["mem"] < min(released["eth"], released["tile"]), \
        f"resets released at {released}"
    ready_at = await ready
    assert ready_at - released["mem"] >= POWER_UP_US * 1000000, \
        f"SDRAM ready {(ready_at - released['mem']) / 1e6:.1f} us after the mem reset"
    dut._log.info("resets released at %s ps, receive domain %.2f us after mem, SDRAM ready "
                  "%.1f us after mem", released,
                  (connect_release.released - released["mem"]) / 1e6,
                  (ready_at - released["mem"]) / 1e6)

    answer = (await console_release.context).strip().lower()
    assert answer == f"0000 {reg.ID_VALUE:08x}", f"first console command answered {answer!r}"
    assert await bench.read_register(reg.SESSION) == sessions[-1]
    assert await bench.read_register(reg.SCRATCH) == 0, "the half typed console write was taken"
    assert await bench.read_register(reg.TILE_CONTROL) == reg.HOLD
    queue = await bench.read_registers(reg.queue_register(0, reg.QUEUE_BASE), 5)
    assert queue == [0] * 5, f"queue registers after the reset pin read {queue}"

    # The SDRAM content is not kept, so only the cut frame's own data would
    # show that it was performed.
    area = await bench.read_memory(victim, hostlink.MAX_MEMORY_BYTES)
    assert area != bytes([0x22]) * hostlink.MAX_MEMORY_BYTES, "the cut frame was performed"
    bench.check_board()
    assert not faults, "; ".join(faults)


# -----------------------------------------------------------------------------
# Transmit-domain reset by a loss of PLL_ETH lock
# -----------------------------------------------------------------------------

TX_PERIOD_PS = 8000
ENGINE_TX_WAIT = 6
ENGINE_READ_MEMORY = 8


def with_transfers(rows, **pairs):
    """Rows with a column per transfer, set where both its valid and its take are 1."""
    for name, (valid, take) in pairs.items():
        for row in rows:
            row[name] = int(row[valid] == 1 and row[take] == 1)
    return rows


def release_index(rows, reset):
    """First sample out of reset after the first sample in it."""
    start = next(k for k, row in enumerate(rows) if row[reset] == 1)
    return next(k for k in range(start, len(rows)) if rows[k][reset] == 0)


@cocotb.test(timeout_time=8 * SCALE, timeout_unit="ms")
async def transmit_reset_first_response(dut):
    bench = await bench_for(dut)
    top = dut.dut
    phy = dut.phy
    mac = top.u_shell.u_net.u_core.u_mac
    engine = top.u_shell.u_net.u_core.u_host_link
    space = region_part(0, 1, 2)
    size = hostlink.MAX_MEMORY_BYTES
    await bench.tile_reset()

    # state that only a tile or mem reset would lose
    kept = space.take(64)
    await bench.write_memory(kept, bytes(range(64, 128)))
    await bench.write_register(reg.SCRATCH, 0x7E7E0001)
    source = space.take(size)
    source_data = bytes(7 * k & 0xFF for k in range(size))
    await bench.write_memory(source, source_data)
    targets = [space.take(size) for _ in range(3)]

    job = top_jobs.pass_through(space, rows(10000, 30000), name="through_transmit_reset")
    ring = Ring(0, space.take(32 * 8), 3, sequence=0x930)
    await bench.enable_ring(ring)
    await bench.load(job)
    await bench.post(ring, job)
    await bench.hold(False)
    while not await bench.read_register(reg.UNITS_BUSY):
        await Timer(1, "us")
    cycles_before = await bench.read_register(reg.CYCLE_COUNT)
    frames, dropped = await bench.read_registers(reg.RX_FRAMES, 2)
    cut_before = level(phy.tx_cut_frames)

    watches = [
        Watch(top.tile_clk, reset=top.tile_reset_global, power=top.tile_power_reset,
              enable=top.u_shell.tile_enable, valid=top.mem_req_valid),
        Watch(top.mem_clk, closed=mac.transmit_closed, ready=mac.tx_length_ready,
              room=engine.tx_room, state=engine.state, data=mac.u_tx_data.write_accept,
              length=mac.u_tx_length.write_accept),
        Watch(top.eth_tx_clk, reset=top.eth_tx_reset, data_reset=mac.u_tx_data.read_reset,
              length_reset=mac.u_tx_length.read_reset, data_valid=mac.send_data_valid,
              data_take=mac.send_data_take, length_valid=mac.send_length_valid,
              length_take=mac.send_length_take),
    ]

    # A long read goes out first, with three memory writes and a register
    # write behind it on the line. Lock is lost in the middle of the read's
    # response, so the rest of that frame is in the transmit FIFO.
    link = RawRequests(bench)
    await link.send(hostlink.Message(hostlink.READ_MEMORY, address=source, length=size))
    for number, target in enumerate(targets):
        await link.send(hostlink.Message(hostlink.WRITE_MEMORY, address=target, length=size,
                                         data=bytes([0x40 + number]) * size))
    await link.send(write_request(reg.SCRATCH, [0x7E7E0002]))
    deadline = now_ns() + 100000
    while not (level(phy.in_frame) == 1 and level(phy.byte_index) > 600):
        assert now_ns() < deadline, "the read response was not sent"
        await Timer(40, "ns")
    dut.eth_unlock_ns.value = 20000
    dut.eth_unlock_toggle.value = 1 - level(dut.eth_unlock_toggle)
    unlocked = now_ps()
    await Timer(1, "us")
    assert level(top.eth_locked) == 0 and level(top.eth_tx_reset) == 1, \
        "PLL_ETH still locked or the transmit domain not in reset"

    # A request on the line while the transmit domain is in reset, behind
    # the writes. Its answer and theirs wait for room in the FIFOs.
    await link.send(read_request(reg.SCRATCH, 3))
    await RisingEdge(top.eth_locked)
    relocked = now_ps()
    await FallingEdge(top.eth_tx_reset)
    tx_released = now_ps()

    responses = []
    while len(responses) < len(link.sent) - 1:
        frame = await bench.transport.receive_frame(100e-6)
        assert frame is not None, f"{len(responses)} answers after the transmit reset"
        responses.append(hostlink.decode_message(hostlink.decode_frame(frame)[3]))
    await Timer(2, "us")
    assert level(phy.received_count) == bench.transport.taken, "a frame after the last answer"
    for watch in watches:
        watch.stop()
    dut._log.info("lock lost for %.2f us, transmit domain released %.0f ns after lock",
                  (relocked - unlocked) / 1e6, (tx_released - relocked) / 1000)

    # the tile and the memory ran through the transmit reset
    tile_side, memory_side, transmit_side = (watch.rows() for watch in watches)
    resets = [row for row in tile_side if row["reset"] == 1 or row["power"] == 1]
    assert not resets, (f"tile reset for {len(resets)} tile cycles from "
                        f"{(resets[0]['time'] - unlocked) / 1e6:.2f} us after the lock was lost")
    assert any(row["enable"] == 1 and row["valid"] == 1 for row in tile_side
               if unlocked < row["time"] < tx_released), \
        "the tile made no memory request while the transmit domain was in reset"
    enabled = sum(row["enable"] == 1 for row in tile_side)

    # The read cut on the wire is not answered again, and every request
    # behind it is answered once, in order, with its data.
    assert level(phy.tx_cut_frames) == cut_before + 1, \
        f"{level(phy.tx_cut_frames) - cut_before} frames cut, not the one being sent"
    for request, response in zip(link.sent[1:], responses):
        expected = (request.opcode, request.session, request.sequence, hostlink.DONE,
                    (request.sequence + 1) & 0xFFFFFFFF)
        actual = (response.opcode, response.session, response.sequence, response.status,
                  response.acknowledgement)
        assert response.response and actual == expected, \
            f"answer {actual} after the transmit reset, expected {expected}"
    scratch, frames_after, dropped_after = words(responses[-1].data)
    assert scratch == 0x7E7E0002, f"SCRATCH reads {scratch:#x}"
    assert (frames_after, dropped_after) == (frames + 6, dropped), \
        f"RX_FRAMES {frames} to {frames_after}, RX_DROPPED {dropped} to {dropped_after}"

    # ports in reset
    with_transfers(transmit_side, data_transfer=("data_valid", "data_take"),
                   length_transfer=("length_valid", "length_take"))
    transfers = ("data_transfer", "length_transfer")
    check_ports(memory_side, "closed", ("data", "length"), "transmit FIFO write side")
    check_ports(transmit_side, "reset", transfers, "MAC transmit")
    check_ports(transmit_side, "data_reset", transfers, "transmit data FIFO read side")
    check_ports(transmit_side, "length_reset", transfers, "transmit length FIFO read side")
    stopped = [(before["time"], after["time"]) for before, after in
               zip(transmit_side, transmit_side[1:])
               if after["time"] - before["time"] > 2 * TX_PERIOD_PS]
    assert len(stopped) == 1 and stopped[0][0] < unlocked and stopped[0][1] >= relocked, \
        f"eth_tx_clk stopped at {stopped}, lock lost at {unlocked} ps"
    assert 0 < tx_released - relocked <= 4 * TX_PERIOD_PS, \
        f"transmit domain released {(tx_released - relocked) / 1000:.0f} ns after lock returned"

    # The write side is ready in its first cycle out of reset. The answer
    # waiting in the engine sees room at the first edge, and its nine words go
    # in back to back from the third, ahead of its length entry.
    out = release_index(memory_side, "closed")
    first = memory_side[out]
    assert first["ready"] == 1, "the length FIFO was not ready in the first cycle after its reset"
    assert first["state"] == ENGINE_TX_WAIT, \
        f"host link engine in state {first['state']} at the release, not waiting with an answer"
    assert memory_side[out + 1]["room"] == 1, "the engine did not see room at the first edge"
    pushes = [k for k in range(out, len(memory_side)) if memory_side[k]["data"] == 1]
    lengths = [k for k in range(out, len(memory_side)) if memory_side[k]["length"] == 1]
    assert pushes and pushes[0] == out + 3, \
        f"first word after the release taken {pushes[0] - out if pushes else None} cycles after it"
    header = [k for k in pushes if k < lengths[0]]
    assert len(header) == 9 and header[-1] - header[0] == 8, \
        f"{len(header)} words of the first answer, in {header[-1] - header[0] + 1} cycles"
    mac_out = release_index(transmit_side, "reset")
    takes = [k for k in range(mac_out, len(transmit_side))
             if transmit_side[k]["length_transfer"] == 1]
    assert takes, "the MAC took no frame after the transmit reset"
    dut._log.info("first word into the transmit FIFO %d mem_clk cycles after its write side "
                  "left reset, first frame taken %d eth_tx_clk cycles after the MAC did",
                  pushes[0] - out, takes[0] - mac_out)

    # The host reconnects and reads the job's status without reloading.
    session = await bench.connect()
    assert await bench.read_register(reg.SESSION) == session
    cycles_after = await bench.read_register(reg.CYCLE_COUNT)
    assert cycles_after >= cycles_before + enabled, \
        (f"CYCLE_COUNT {cycles_before} before and {cycles_after} after, with {enabled} "
         f"enabled cycles seen in between")
    await bench.check(job)
    for number, target in enumerate(targets):
        area = await bench.read_memory(target, size)
        assert area == bytes([0x40 + number]) * size, f"write {number} not performed"
    assert await bench.read_memory(source, size) == source_data
    assert await bench.read_memory(kept, 64) == bytes(range(64, 128))

    # A loss of lock shorter than a response, while the engine pushes the
    # second of two long reads. The words it pushes after the release belong
    # to a cut answer and are dropped up to its length entry.
    watch = Watch(top.mem_clk, closed=mac.transmit_closed, cut=mac.response_cut,
                  offered=mac.tx_data_valid, data=mac.u_tx_data.write_accept,
                  length=mac.u_tx_length.write_accept)
    cut_before = level(phy.tx_cut_frames)
    link = RawRequests(bench)
    for _ in range(2):
        await link.send(hostlink.Message(hostlink.READ_MEMORY, address=source, length=size))
    deadline = now_ns() + 100000
    while not (level(phy.in_frame) == 1 and level(engine.state) == ENGINE_READ_MEMORY):
        assert now_ns() < deadline, "the second read was not pushed while the first was sent"
        await Timer(40, "ns")
    dut.eth_unlock_ns.value = 0
    dut.eth_unlock_toggle.value = 1 - level(dut.eth_unlock_toggle)
    await RisingEdge(top.eth_locked)
    await FallingEdge(top.eth_tx_reset)
    link.sent = []
    await link.send(read_request(reg.SCRATCH, 1))
    answer = (await link.answers(100e-6))[0]
    assert words(answer.data) == [0x7E7E0002]
    await Timer(2, "us")
    assert level(phy.received_count) == bench.transport.taken, "a cut read was answered"
    assert level(phy.tx_cut_frames) == cut_before + 1
    watch.stop()

    samples = watch.rows()
    check_ports(samples, "closed", ("data", "length"), "transmit FIFO write side")
    out = release_index(samples, "closed")
    dropped_words = [row for row in samples[out:] if row["cut"] == 1 and row["offered"] == 1]
    taken = [k for k in range(out, len(samples)) if samples[k]["data"] == 1]
    ends = [k for k in range(out, len(samples)) if samples[k]["length"] == 1]
    assert dropped_words, "no word of the cut answer was pushed after the release"
    assert len(ends) == 1 and len(taken) == 10 and taken[-1] < ends[0], \
        f"{len(taken)} words and {len(ends)} length entries taken after the release"
    dut._log.info("short loss of lock: %d words of the cut answer dropped after the release",
                  len(dropped_words))
    bench.check_board()


# -----------------------------------------------------------------------------
# Power-up with PLL_SYS lock reported late
# -----------------------------------------------------------------------------

SYS_UNLOCK_NS = 1000
SYS_LOCK_LATE_NS = 4000
PLL_RELOCK_NS = 16 * 40


@cocotb.test(timeout_time=6 * SCALE, timeout_unit="ms")
async def power_up_late_lock(dut):
    bench = await bench_for(dut)
    top = dut.dut
    shell = top.u_shell
    space = region_part(15, 1, 2)
    await bench.tile_reset()
    faults = []

    # The pin goes low in the middle of a mem_clk cycle, and every domain
    # reset must follow it before the next edge.
    await RisingEdge(top.mem_clk)
    await Timer(3, "ns")
    pin_low = now_ps()
    dut.reset_n.value = 0
    await Timer(500, "ps")
    resets = {name: level(signal) for name, signal in
              (("mem", top.mem_reset), ("tile", top.tile_power_reset),
               ("eth", top.eth_tx_reset))}
    assert resets == {"mem": 1, "tile": 1, "eth": 1}, \
        f"resets {(now_ps() - pin_low) / 1000:.1f} ns after the pin went low: {resets}"

    # PLL_SYS drops out of lock, so its outputs stop as at power-up. The pin
    # is released while it is out of lock, and LOCK comes late, with mem_clk
    # and tile_clk running for SYS_LOCK_LATE_NS before it.
    watch = Watch(top.mem_clk, locked=top.sys_locked, mem=top.mem_reset, bus=shell.bus_reset,
                  net=shell.net_reset, tile=top.tile_power_reset, eth=top.eth_tx_reset)
    dut.sys_unlock_ns.value = SYS_UNLOCK_NS
    dut.sys_unlock_toggle.value = 1 - int(dut.sys_unlock_toggle.value)
    dut.sys_lock_late_ns.value = SYS_UNLOCK_NS + PLL_RELOCK_NS + SYS_LOCK_LATE_NS
    dut.sys_lock_late_toggle.value = 1 - int(dut.sys_lock_late_toggle.value)
    await Timer(SYS_UNLOCK_NS // 2, "ns")
    assert level(top.sys_locked) == 0, "PLL_SYS still locked"
    dut.reset_n.value = 1
    pin_high = now_ps()

    await RisingEdge(top.sys_locked)
    locked_at = now_ps()
    await Timer(200, "ns")
    watch.stop()
    samples = watch.rows()
    late = [row for row in samples if row["time"] > pin_high and row["locked"] == 0]
    assert len(late) >= SYS_LOCK_LATE_NS * 1000 // MEM_PERIOD_PS - 2, \
        f"only {len(late)} mem_clk edges between the pin's release and LOCK"
    released_early = [row for row in late if row["mem"] != 1 or row["bus"] != 1]
    assert not released_early, \
        f"{len(released_early)} edges out of reset before LOCK, first {released_early[0]}"

    # mem_reset leaves reset through its two synchronizer stages, so at the
    # first or second edge after the one that sees LOCK
    first_locked = next(k for k, row in enumerate(samples) if row["locked"] == 1)
    mem_out = next((k for k in range(first_locked, len(samples)) if samples[k]["mem"] == 0), None)
    assert mem_out is not None, f"mem_reset still asserted {len(samples) - first_locked} " \
                                f"mem_clk cycles after LOCK"
    assert mem_out - first_locked in (1, 2), \
        f"mem_reset released {mem_out - first_locked} edges after LOCK was seen"
    copies = {name: next((samples[k]["time"] for k in range(mem_out, len(samples))
                          if samples[k][name] == 0), None) for name in ("bus", "net")}
    if set(copies.values()) != {samples[mem_out]["time"] + 3 * MEM_PERIOD_PS}:
        faults.append(f"the shell's reset copies left reset at {copies} ps, not in the third "
                      f"mem_clk cycle after mem_reset at {samples[mem_out]['time']} ps")
    for name in ("tile", "eth"):
        if samples[mem_out][name] != 1:
            faults.append(f"{name} reset released with or before mem_reset")
    dut._log.info("pin released %.2f us before LOCK, mem_reset released %.0f ns after it, "
                  "%d edges with LOCK low", (locked_at - pin_high) / 1e6,
                  (samples[mem_out]["time"] - locked_at) / 1000, len(late))

    # first job after the power-up
    bench.started = False
    await bench.start()
    assert await bench.read_register(reg.TILE_CONTROL) == reg.HOLD
    await bench.write_register(reg.POLL_INTERVAL, 64)
    ring = Ring(0, space.take(32 * 8), 3, sequence=0x4C0)
    await bench.enable_ring(ring)
    first = top_jobs.selection(space, rows(300, 3000), seed=47, name="after_late_lock")
    await bench.load(first)
    await bench.post(ring, first)
    await bench.hold(False)
    await bench.check(first)

    # reset pin in mid-traffic, then a job again
    long_job = top_jobs.pass_through(space, rows(6000, 20000), name="cut_after_late_lock")
    long_job.clears = []
    await bench.load(long_job)
    await bench.post(ring, long_job)
    for _ in range(200):
        if await bench.read_register(reg.UNITS_BUSY):
            break
        await Timer(1, "us")
    else:
        raise AssertionError("the long job did not start")
    await bench.board_reset()
    assert await bench.read_register(reg.TILE_CONTROL) == reg.HOLD
    await bench.write_register(reg.POLL_INTERVAL, 64)
    ring = Ring(0, space.take(32 * 8), 3, sequence=0x4D0)
    await bench.enable_ring(ring)
    follow = top_jobs.selection(space, rows(300, 3000), seed=48, name="after_pin")
    await bench.load(follow)
    await bench.post(ring, follow)
    await bench.hold(False)
    await bench.check(follow)
    bench.check_board()
    assert not faults, "; ".join(faults)


# -----------------------------------------------------------------------------
# Console in the first cycles after its reset
# -----------------------------------------------------------------------------

CONSOLE_BIT_CYCLES = 868

# mem_clk cycles from the start edge of a CR at the pin to the console's bus
# request: three to the synchronizer's output, start detection, half a bit and
# nine bits, then the character classes, the parser and the request register
CONSOLE_LATENCY = 3 + 1 + (CONSOLE_BIT_CYCLES // 2 + 1) + 9 * CONSOLE_BIT_CYCLES + 3


async def uart_send_middle(dut, text, edges):
    """Characters whose data bits hold their value only in the middle half of the bit.

    The start edge time of every character is appended to edges.
    """
    bit_ps = CONSOLE_BIT_CYCLES * MEM_PERIOD_PS
    for byte in text.encode():
        edges.append(now_ps())
        dut.uart_rx_line.value = 0
        await Timer(bit_ps, "ps")
        for k in range(8):
            value = byte >> k & 1
            dut.uart_rx_line.value = 1 - value
            await Timer(bit_ps // 4, "ps")
            dut.uart_rx_line.value = value
            await Timer(bit_ps // 2, "ps")
            dut.uart_rx_line.value = 1 - value
            await Timer(bit_ps - bit_ps // 4 - bit_ps // 2, "ps")
        dut.uart_rx_line.value = 1
        await Timer(bit_ps, "ps")


async def console_after_pin(dut, idle_bits, command):
    """Reset pin, then a command once the console leaves reset.

    The command's start edge falls in the middle of the mem_clk cycle that
    lies idle_bits bit times after the release. Returns the answer, the
    release time and the cycles from the CR's start edge to the bus request.
    """
    top = dut.dut
    shell = top.u_shell
    dut.uart_rx_line.value = 1
    dut.reset_n.value = 0
    await Timer(2, "us")
    dut.reset_n.value = 1
    if level(shell.bus_reset) != 1:
        await RisingEdge(shell.bus_reset)
    await FallingEdge(shell.bus_reset)
    released = now_ps()

    requests = []

    async def watch_requests():
        while True:
            await RisingEdge(shell.u_register_bus.console_request)
            requests.append(now_ps())

    watcher = cocotb.start_soon(watch_requests())
    reader = cocotb.start_soon(uart_line(dut))
    await Timer(idle_bits * CONSOLE_BIT_CYCLES * MEM_PERIOD_PS + MEM_PERIOD_PS // 2, "ps")
    quiet = not requests and level(dut.uart_tx) == 1
    edges = []
    await uart_send_middle(dut, command + "\r", edges)
    answer = (await reader).strip().lower()
    watcher.cancel()
    assert quiet, "the console answered or made a request before the command"
    assert len(requests) == 1, f"{len(requests)} console requests for one command"
    latency = (requests[0] - edges[-1] + MEM_PERIOD_PS // 2) / MEM_PERIOD_PS
    return answer, released, latency


@cocotb.test(timeout_time=8 * SCALE, timeout_unit="ms")
async def console_first_cycle(dut):
    bench = await bench_for(dut)
    await bench.tile_reset()
    faults = []

    # line idle through the release: no character is taken from the reset
    answer, released, latency = await console_after_pin(dut, 3, "w 10 5")
    if answer != "ok":
        faults.append(f"after an idle release the console answered {answer!r}")
    if latency != CONSOLE_LATENCY:
        faults.append(f"bus request {latency:g} cycles after the CR's start edge after an idle "
                      f"release, not {CONSOLE_LATENCY}")

    # start bit in the first mem_clk cycle after the release
    answer, released, latency = await console_after_pin(dut, 0, "r 0")
    if answer != f"0000 {reg.ID_VALUE:08x}":
        faults.append(f"a command from the first cycle was answered {answer!r}")
    if latency != CONSOLE_LATENCY:
        faults.append(f"bus request {latency:g} cycles after the CR's start edge, "
                      f"not {CONSOLE_LATENCY}")
    dut._log.info("console answered a read begun in the first cycle after its reset, bus "
                  "request %g cycles after the CR's start edge", latency)

    bench.started = False
    await bench.start()
    bench.check_board()
    assert not faults, "; ".join(faults)


# =============================================================================
# 15 Minimum and maximum
# =============================================================================

FILL = 0xEE


async def check_fill(bench, plan):
    """Bytes of a plan's cleared areas that the model leaves alone must keep their fill."""
    for address, length in plan.clears:
        gaps = [(address, address + length)]
        for start, size in plan.outcome.writes[:-1]:
            gaps = [(low, high) for first, last in gaps
                    for low, high in ((first, min(last, start)), (max(first, start + size), last))
                    if low < high]
        for low, high in gaps:
            first = align_down(low)
            data = await bench.read_memory(first, align_up(high) - first)
            for position in range(low, high):
                value = data[position - first]
                if value != FILL:
                    raise AssertionError(f"{plan.name}: byte {position:#x} outside the model's "
                                         f"writes reads {value:#04x}")


async def run_alone(bench, rings, plans, faults):
    """Each plan posted once the one before it has ended; returns the status words."""
    for ring in rings.values():
        await bench.enable_ring(ring)
    statuses = []
    for plan in plans:
        await bench.load(plan)
        await bench.post(rings[plan.queue], plan)
        if plan.outcome.status.error:
            faults.append(f"{plan.name}: the model ends it with error {plan.outcome.status.error}")
        await bench.hold(False)
        status = await bench.wait_done(plan)
        statuses.append(status)
        try:
            await bench.check(plan, status)
            await check_fill(bench, plan)
        except AssertionError as failure:
            faults.append(str(failure))
    return statuses


def rings_for(space, plans, sequence):
    return {queue: Ring(queue, space.take(32 * 8), 3, sequence=sequence + queue)
            for queue in sorted({plan.queue for plan in plans})}


@cocotb.test(timeout_time=4 * SCALE, timeout_unit="ms")
async def extremes_chain(dut):
    bench = await bench_for(dut)
    space = region_part(0, 1, 8)
    await bench.tile_reset()

    # The engine keeps the extremes in one table entry, so a job whose
    # extremes lie between the ends, and one that counts no row, follow a job
    # that reached both ends on the same engine.
    count = rows(300, 4000)
    plans = [
        top_jobs.extremes_chain(space, count, "chain_signed", seed=60),
        top_jobs.extremes_chain(space, count, "chain_ends_dropped", ends_kept=False, seed=61),
        top_jobs.extremes_chain(space, count, "chain_unsigned", unsigned=True, seed=62),
        top_jobs.extremes_chain(space, rows(64, 400), "chain_none_kept", keep_none=True,
                                seed=63),
    ]
    faults = []
    await run_alone(bench, rings_for(space, plans, 0x5100), plans, faults)
    assert not faults, "; ".join(faults)
    bench.check_board()


@cocotb.test(timeout_time=8 * SCALE, timeout_unit="ms")
async def extremes_grouped(dut):
    bench = await bench_for(dut)
    space = region_part(0, 2, 8)
    await bench.tile_reset()

    # Each job leaves another set of groups empty on the same engine, and the
    # last one, without minimum and maximum, writes 16 bytes per group again.
    count = rows(1500, 12000)
    plans = [
        top_jobs.grouped_runs(space, count, 512, "grouped_signed", empty=range(3, 512, 7),
                              seed=70),
        top_jobs.grouped_runs(space, count, 512, "grouped_unsigned_masked",
                              empty=[0, 1, 255, 511] + list(range(5, 512, 11)), unsigned=True,
                              masked_groups={2, 9, 300, 510}, seed=71),
        top_jobs.grouped_runs(space, count, 512, "grouped_sum_after", empty=range(0, 512, 13),
                              extremes=False, seed=72),
    ]
    faults = []
    await run_alone(bench, rings_for(space, plans, 0x5200), plans, faults)
    assert not faults, "; ".join(faults)
    bench.check_board()


# Tile cycles at small and full size of each job run alone from a tile reset,
# measured by this test on release 1.0 (commit 276757b). Every one of these
# jobs ends in aggregation, so each takes the two cycles of the writer's second
# pass more (Specification, section 7.7).
SECOND_PASS = 2
RELEASE_1_0_CYCLES = {
    "release_q6":           (795 + SECOND_PASS,    6565 + SECOND_PASS),
    "release_grouped":      (1756 + SECOND_PASS,   6772 + SECOND_PASS),
    "release_grouped_512":  (20996 + SECOND_PASS,  31811 + SECOND_PASS),
    "release_join_stage":   (621 + SECOND_PASS,    4943 + SECOND_PASS),
    "release_regex_count":  (557 + SECOND_PASS,    3700 + SECOND_PASS),
}


@cocotb.test(timeout_time=6 * SCALE, timeout_unit="ms")
async def release_1_0_jobs(dut):
    bench = await bench_for(dut)
    space = region_part(0, 3, 8)

    plans = [
        top_jobs.q6(space, rows(301, 3001)),
        top_jobs.grouped(space, rows(300, 5000), 37),
        top_jobs.grouped_runs(space, rows(1500, 12000), 512, "grouped_512",
                              empty=range(4, 512, 9), extremes=False, seed=73),
        top_jobs.join_stage(space, rows(301, 3001)),
        top_jobs.regex_count(space, rows(40, 800)),
    ]
    for plan in plans:
        plan.name = "release_" + plan.name
    rings = rings_for(space, plans, 0x5300)

    faults = []
    measured = {}
    for plan in plans:
        await bench.tile_reset()
        rings[plan.queue].head = 0
        status, = await run_alone(bench, {plan.queue: rings[plan.queue]}, [plan], faults)
        measured[plan.name] = status.tile_cycles
        wanted = RELEASE_1_0_CYCLES[plan.name][0 if SMALL else 1]
        if status.tile_cycles != wanted:
            faults.append(f"{plan.name}: {status.tile_cycles} tile cycles, {wanted} from "
                          f"release 1.0")
    dut._log.info("tile cycles: %s", measured)
    assert not faults, "; ".join(faults)
    bench.check_board()


# Tile cycles at small and full size of each job run alone from a tile reset,
# measured by this test on release 1.1 (commit f55b230). The two jobs ending in
# aggregation take the writer's second pass more. Both have minimum and
# maximum, which are forwarded from release 1.3 on, so their figures are those
# of the forwarding engine, measured by this test on it (release 1.1: 636 and
# 4960, 3331 and 9852).
RELEASE_1_1_CYCLES = {
    "release_chain_extremes":    (633,                 4948),
    "release_grouped_extremes":  (3205,                8965),
    "release_selection":         (494,                 4350),
    "release_multiply_add":      (536,                 4858),
}


@cocotb.test(timeout_time=6 * SCALE, timeout_unit="ms")
async def release_1_1_jobs(dut):
    bench = await bench_for(dut)
    space = region_part(0, 4, 8)

    plans = [
        top_jobs.extremes_chain(space, rows(300, 3000), "chain_extremes", seed=90),
        top_jobs.grouped_runs(space, rows(600, 6000), 64, "grouped_extremes",
                              empty=range(2, 64, 5), seed=91),
        top_jobs.selection(space, rows(301, 3001), seed=92),
        top_jobs.multiply_add(space, rows(301, 3001), seed=93),
    ]
    for plan in plans:
        plan.name = "release_" + plan.name
    rings = rings_for(space, plans, 0x5400)

    faults = []
    measured = {}
    for plan in plans:
        await bench.tile_reset()
        rings[plan.queue].head = 0
        status, = await run_alone(bench, {plan.queue: rings[plan.queue]}, [plan], faults)
        measured[plan.name] = status.tile_cycles
        wanted = RELEASE_1_1_CYCLES[plan.name][0 if SMALL else 1]
        if status.tile_cycles != wanted:
            faults.append(f"{plan.name}: {status.tile_cycles} tile cycles, {wanted} from "
                          f"release 1.1")
    dut._log.info("tile cycles: %s", measured)
    assert not faults, "; ".join(faults)
    bench.check_board()


@cocotb.test(timeout_time=8 * SCALE, timeout_unit="ms")
async def trace_extremes(dut):
    bench = await bench_for(dut)
    space = region_part(8, 1, 2)
    plans = [
        top_jobs.grouped_runs(space, rows(120, 600), 64, "trace_grouped_extremes",
                              empty=range(1, 64, 5), seed=80),
        top_jobs.extremes_chain(space, rows(90, 600), "trace_chain_extremes", seed=81),
        top_jobs.selection(space, rows(80, 400), name="trace_selection_beside"),
    ]
    rings = {plan.queue: Ring(plan.queue, space.take(32 * 8), 3) for plan in plans}
    traffic = space.take(4096)

    # results that differ from the model are reported after the traces
    faults = []
    first = await traced_run(bench, plans, rings, 0, None, faults)
    await Timer(2900, "ns")
    second = await traced_run(bench, plans, rings, 64 * 20 * 3 // 8, traffic, faults)

    cycles_first, entries_first, status_first = first
    cycles_second, entries_second, status_second = second
    dut._log.info("trace of %d and %d entries, TRACE_STATUS %#x and %#x, tile cycles %s",
                  len(entries_first), len(entries_second), status_first, status_second,
                  cycles_first)
    faults = list(dict.fromkeys(faults))
    if cycles_first != cycles_second:
        faults.append(f"tile cycles {cycles_first} and {cycles_second}")
    for index, (one, two) in enumerate(zip(entries_first, entries_second)):
        if one != two:
            faults.append(f"trace entry {index} differs: {trace.decode(one)} and "
                          f"{trace.decode(two)}")
            break
    if len(entries_first) != len(entries_second):
        faults.append(f"{len(entries_first)} and {len(entries_second)} trace entries")
    assert not faults, "; ".join(faults)
    bench.check_board()


# =============================================================================
# 16 Minimum and maximum forwarded
# =============================================================================

# The chain without minimum and maximum takes every slot of the tile port, so
# each poll read makes it wait four cycles. A long poll interval keeps those
# waits to one or two poll reads.
COUNTED_POLL_INTERVAL = 4096
PORT_SLOT_CYCLES = 4
START_AND_END_CYCLES = 3


def grouped_values(generator, count):
    return [generator.choice(top_jobs.VALUE_ENDS) if generator.random() < 0.05
            else generator.randint(-(1 << 30), 1 << 30) for _ in range(count)]


def run_ids(generator, count, groups, shortest, longest):
    """Runs of one group id, each in a group other than the run before it."""
    ids = []
    group = 0
    while len(ids) < count:
        group = (group + generator.randrange(1, groups)) % groups
        ids += [group] * generator.randint(shortest, longest)
    return ids[:count]


async def write_columns(bench, columns):
    for column in columns:
        data = column.to_bytes()
        await bench.write_memory(column.address, data + bytes(-len(data) % 32))


async def each_from_reset(bench, rings, plans, faults, poll_interval=64):
    """Each plan alone from a tile reset; returns the tile cycles."""
    cycles = []
    for plan in plans:
        await bench.tile_reset(poll_interval)
        rings[plan.queue].head = 0
        status, = await run_alone(bench, {plan.queue: rings[plan.queue]}, [plan], faults)
        cycles.append(status.tile_cycles)
    return cycles


@cocotb.test(timeout_time=4 * SCALE, timeout_unit="ms")
async def extremes_every_row_counts(dut):
    bench = await bench_for(dut)
    space = region_part(0, 5, 8)
    generator = random.Random(110)
    count = rows(600, 12000)
    values = top_jobs.shared_column(space, grouped_values(generator, count))
    await write_columns(bench, [values])
    plans = [top_jobs.counted_chain(space, values, "counted_chain", extremes=False),
             top_jobs.counted_chain(space, values, "counted_chain_extremes")]
    rings = rings_for(space, plans, 0x5500)

    faults = []
    plain, extremes = await each_from_reset(bench, rings, plans, faults, COUNTED_POLL_INTERVAL)

    # n/2 + 3 more, less the waits of the chain without minimum and maximum
    excess = extremes - plain
    most = count // 2 + START_AND_END_CYCLES
    least = most - PORT_SLOT_CYCLES * (plain // COUNTED_POLL_INTERVAL + 1)
    dut._log.info("counted chain of %d rows: %d and %d tile cycles, %d more with minimum and "
                  "maximum, %d to %d by spec 7.10", count, plain, extremes, excess, least, most)
    if not least <= excess <= most:
        faults.append(f"counted_chain_extremes: {excess} tile cycles more than counted_chain, "
                      f"spec 7.10 gives {least} to {most}")
    assert not faults, "; ".join(faults)
    bench.check_board()


@cocotb.test(timeout_time=4 * SCALE, timeout_unit="ms")
async def extremes_group_order(dut):
    bench = await bench_for(dut)
    space = region_part(0, 6, 8)
    generator = random.Random(120)
    count = rows(1200, 16000)
    groups = 16
    values = top_jobs.shared_column(space, grouped_values(generator, count))
    orders = {
        "runs": run_ids(generator, count, groups, 8, 60),
        "alternating": [row % groups for row in range(count)],
        "scattered": [generator.randrange(groups) for _ in range(count)],
    }
    ids = {name: top_jobs.shared_column(space, order) for name, order in orders.items()}
    await write_columns(bench, [values, *ids.values()])
    plans = [top_jobs.ending_grouped(space, count, values, column, groups,
                                     f"grouped_{name}_extremes", extremes=True)
             for name, column in ids.items()]
    rings = rings_for(space, plans, 0x5600)

    faults = []
    cycles = await each_from_reset(bench, rings, plans, faults)
    dut._log.info("grouped jobs of %d rows with minimum and maximum, tile cycles: %s", count,
                  dict(zip(orders, cycles)))
    if len(set(cycles)) != 1:
        faults.append("group order changes the tile cycles: " + ", ".join(
            f"{name} {number}" for name, number in zip(orders, cycles)))
    assert not faults, "; ".join(faults)
    bench.check_board()


@cocotb.test(timeout_time=4 * SCALE, timeout_unit="ms")
async def extremes_group_range(dut):
    bench = await bench_for(dut)
    space = region_part(0, 7, 8)
    generator = random.Random(130)
    count = rows(400, 4000)
    groups = 16
    values = top_jobs.shared_column(space, grouped_values(generator, count))
    runs = run_ids(generator, count, groups, 4, 12)

    # Bad ids behind runs, so the rows before them are forwarded. An id of
    # 512 + g has the nine address bits of group g, the group of the row before.
    def bad_ids(row, bad):
        while runs[row - 1] != runs[row - 2] or runs[row - 2] != runs[row - 3]:
            row += 2
        return runs[:row] + [bad(runs[row - 1])] + runs[row + 1:]

    middle = count * 7 // 12
    last = runs[count - 5]
    ids = {
        "range_behind_run": bad_ids(middle, lambda group: groups),
        "range_aliased_even": bad_ids(middle & ~1, lambda group: 512 + group),
        "range_aliased_odd": bad_ids(middle | 1, lambda group: 512 + group),
        "range_last_row": runs[:count - 4] + [last] * 3 + [512 + last],
        "grouped_after_range": runs,
    }
    columns = {name: top_jobs.shared_column(space, order) for name, order in ids.items()}
    await write_columns(bench, [values, *columns.values()])
    plans = [top_jobs.ending_grouped(space, count, values, column, groups, name, extremes=True)
             for name, column in columns.items()]
    rings = rings_for(space, plans, 0x5700)

    # One job after another on one engine, the last without an error
    faults = []
    statuses = []
    await bench.tile_reset()
    for ring in rings.values():
        await bench.enable_ring(ring)
    for plan in plans:
        await bench.load(plan)
        await bench.post(rings[plan.queue], plan)
        wanted = 0 if plan.name == "grouped_after_range" else GROUP_RANGE
        if plan.outcome.status.error != wanted:
            faults.append(f"{plan.name}: the model ends it with error "
                          f"{plan.outcome.status.error}, not {wanted}")
        await bench.hold(False)
        status = await bench.wait_done(plan)
        statuses.append(status)
        try:
            await bench.check(plan, status)
            await check_fill(bench, plan)
        except AssertionError as failure:
            faults.append(str(failure))
    dut._log.info("GROUP_RANGE behind forwarded rows, error and tile cycles: %s",
                  {plan.name: (status.error, status.tile_cycles)
                   for plan, status in zip(plans, statuses)})
    assert not faults, "; ".join(faults)
    bench.check_board()
