# =============================================================================
# test_connect_rules.py  Host link CONNECT retransmission and version rules
# =============================================================================

import cocotb
from cocotb.triggers import Timer

from starboard import hostlink, registers as reg
from test_top import SCALE, answer, region_part, word, words
from top_bench import BURST, bench_for

# Client sessions count up from 1 once per test, so these are never current
# when the case starts.
SESSION = 0x1234
FIRST = 100
LATE_SESSION = 0x1235
LATE_FIRST = 200

# requests performed before the late copy of the opening CONNECT, past the window
LATE_DISTANCE = hostlink.WINDOW + 8

OTHER_VERSION = 2
OTHER_SESSION_OFFSET = 9
OTHER_SEQUENCE = 7


def described(response):
    if response is None:
        return "no answer"
    return f"status {response.status}, acknowledgement {response.acknowledgement}"


async def raw(bench, opcode, session, sequence, address=0, length=0, data=b"",
              version=hostlink.VERSION):
    """One request built field by field, and its response or None."""
    message = hostlink.Message(opcode, session, sequence, address, length, bytes(data),
                               version=version)
    return await answer(bench, message)


def expect(faults, what, response, status, acknowledgement=None):
    """True when response has status and acknowledgement, else a fault is added."""
    if response is not None and response.status == status and \
            acknowledgement in (None, response.acknowledgement):
        return True
    wanted = f"status {status}"
    if acknowledgement is not None:
        wanted += f", acknowledgement {acknowledgement}"
    faults.append(f"{what}: {described(response)}, expected {wanted}")
    return False


async def open_session(bench, session, first):
    """A new session opened by a raw CONNECT, then handed to the client."""
    opened = await raw(bench, hostlink.CONNECT, session, first)
    assert opened is not None and opened.status == hostlink.DONE \
        and opened.acknowledgement == first + 1, \
        f"CONNECT of new session {session:#x} at {first}: {described(opened)}"
    bench.client.session = session
    bench.client.next_sequence = first + 1


# =============================================================================
# CONNECT of the current session
# =============================================================================

@cocotb.test(timeout_time=4 * SCALE, timeout_unit="ms")
async def connect_current_session(dut):
    bench = await bench_for(dut)
    client = bench.client
    space = region_part(12, 0, 4)
    faults = []

    # session opened at 100, requests 101 to 104
    assert client.session not in (SESSION, LATE_SESSION)
    await open_session(bench, SESSION, FIRST)
    scratch_area = space.take(64)
    await bench.write_register(reg.SCRATCH, 0x5C0000A1)
    assert await bench.read_register(reg.SCRATCH) == 0x5C0000A1
    await bench.write_memory(scratch_area, bytes(range(64)))
    assert await bench.read_memory(scratch_area, 64) == bytes(range(64))
    expected = client.next_sequence
    assert expected == FIRST + 5

    # repeat of the opening CONNECT, within the window
    repeat = await raw(bench, hostlink.CONNECT, SESSION, FIRST)
    expect(faults, f"CONNECT repeating {FIRST}", repeat, hostlink.DONE, expected)

    # same session, another first number
    restart = await raw(bench, hostlink.CONNECT, SESSION, 5)
    expect(faults, "CONNECT of the current session at 5", restart, hostlink.DONE, expected)
    written = await raw(bench, hostlink.WRITE_REGS, SESSION, expected, reg.SCRATCH, 4,
                        word(0x5C000105))
    expect(faults, f"WRITE_REGS of SCRATCH at {expected}", written, hostlink.DONE, expected + 1)
    readback = await raw(bench, hostlink.READ_REGS, SESSION, expected + 1, reg.SCRATCH, 4)
    if expect(faults, f"READ_REGS of SCRATCH at {expected + 1}", readback, hostlink.DONE,
              expected + 2) and words(readback.data) != [0x5C000105]:
        faults.append(f"SCRATCH reads {words(readback.data)[0]:#x}, not 0x5c000105")

    # late copy of an opening CONNECT, then a retransmitted write behind it
    await open_session(bench, LATE_SESSION, LATE_FIRST)
    victim = space.take(BURST)
    first_data, second_data = bytes([0xA5]) * BURST, bytes([0x3C]) * BURST
    await bench.write_memory(victim, first_data)
    first_write = client.next_sequence - 1
    await bench.write_memory(victim, second_data)
    while client.next_sequence != LATE_FIRST + LATE_DISTANCE:
        await bench.read_register(reg.SCRATCH)
    bursts = await bench.read_register(reg.HOST_BURSTS)
    expected = client.next_sequence

    late = await raw(bench, hostlink.CONNECT, LATE_SESSION, LATE_FIRST)
    expect(faults, f"late CONNECT at {LATE_FIRST} with {expected} expected", late,
           hostlink.DONE, expected)
    again = await raw(bench, hostlink.WRITE_MEMORY, LATE_SESSION, first_write, victim, BURST,
                      first_data)
    if again is not None:
        faults.append(f"write at {first_write}, {expected - first_write} behind, answered "
                      f"{described(again)}")

    # the SDRAM itself, because the link may have lost step
    await Timer(2, "us")
    texts = [await bench.backdoor_word(victim + offset) for offset in range(0, BURST, 4)]
    assert not any(text.strip("01") for text in texts), f"area reads {texts}"
    held = b"".join(int(text, 2).to_bytes(4, "little") for text in texts)
    if held != second_data:
        faults.append(f"area written twice reads {held[:4].hex()}..., the retransmitted write "
                      f"was performed again")
    counters = await raw(bench, hostlink.READ_REGS, LATE_SESSION, expected, reg.HOST_BURSTS, 4)
    if expect(faults, f"READ_REGS of HOST_BURSTS at {expected}", counters, hostlink.DONE,
              expected + 1) and words(counters.data) != [bursts]:
        faults.append(f"HOST_BURSTS {bursts} then {words(counters.data)[0]}")
    assert not faults, "; ".join(faults)

    client.next_sequence = expected + 1
    assert await bench.read_register(reg.SESSION) == LATE_SESSION
    bench.check_board()


# =============================================================================
# CONNECT of another version
# =============================================================================

@cocotb.test(timeout_time=4 * SCALE, timeout_unit="ms")
async def connect_bad_version(dut):
    bench = await bench_for(dut)
    client = bench.client
    faults = []

    await bench.write_register(reg.SCRATCH, 0xBAD00001)
    session, expected = client.session, client.next_sequence
    other = (session + OTHER_SESSION_OFFSET) & 0xFFFF

    refused = await raw(bench, hostlink.CONNECT, other, OTHER_SEQUENCE, version=OTHER_VERSION)
    expect(faults, f"CONNECT of version {OTHER_VERSION} and session {other}", refused,
           hostlink.BAD_REQUEST, expected)

    # the old session goes on at the same number
    written = await raw(bench, hostlink.WRITE_REGS, session, expected, reg.SCRATCH, 4,
                        word(0xBAD00002))
    expect(faults, f"WRITE_REGS of session {session} at {expected}", written, hostlink.DONE,
           expected + 1)
    stray = await raw(bench, hostlink.WRITE_REGS, other, OTHER_SEQUENCE + 1, reg.SCRATCH, 4,
                      word(0xBAD00003))
    expect(faults, f"WRITE_REGS of session {other}", stray, hostlink.WRONG_SESSION)
    readback = await raw(bench, hostlink.READ_REGS, session, expected + 1, reg.SESSION, 8)
    if expect(faults, f"READ_REGS of SESSION and SCRATCH at {expected + 1}", readback,
              hostlink.DONE, expected + 2):
        values = words(readback.data)
        if values != [session, 0xBAD00002]:
            faults.append(f"SESSION and SCRATCH read {values[0]:#x} and {values[1]:#x}, "
                          f"not {session:#x} and 0xbad00002")
    assert not faults, "; ".join(faults)

    client.next_sequence = expected + 2
    assert await bench.read_register(reg.SCRATCH) == 0xBAD00002
    bench.check_board()
