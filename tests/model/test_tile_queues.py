# =============================================================================
# test_tile_queues.py  Queue registers, polling order and tile reset
# =============================================================================

import pytest

from reference import *
from starboard import Tile

TILE_CONTROL = 0x1000
TILE_STATUS = 0x1004
POLL_INTERVAL = 0x1008
CYCLE_COUNT = 0x100C
JOBS_DONE = 0x1010
JOBS_FAILED = 0x1014
STATUS_LOST = 0x1018
UNITS_BUSY = 0x101C
TRACE_CONTROL = 0x1020
TRACE_STATUS = 0x1024
BASE, SIZE, HEAD, SEQ, ENABLE = 0x00, 0x04, 0x08, 0x0C, 0x10
STATUS_AREA = 0x0003_0000
RINGS = {queue: 0x0004_0000 + 0x1_0000 * queue for queue in range(5)}
ARGUMENTS = {0: ARGUMENT_ADDRESS, 1: ARGUMENT_ADDRESS + 0x100, 2: ARGUMENT_ADDRESS + 0x200,
             3: ARGUMENT_ADDRESS + 0x300, 4: ARGUMENT_ADDRESS + 0x400}


def queue_register(queue, offset):
    return 0x1100 + 0x20 * queue + offset


def prepared_memory():
    memory = Memory()
    memory.write(COLUMN_ADDRESSES[0], pack([1, 2, 3]))
    memory.write(COLUMN_ADDRESSES[1], pack([0, 1, 0]))
    memory.write(ARGUMENTS[0], header(1, 3) + stage(SELECTION, column(0)))
    memory.write(ARGUMENTS[1], header(1, 3) + stage(MULTIPLY_ADD, column(0), NONE, [2, 0, 0, 0]))
    memory.write(ARGUMENTS[2], header(1, 3) + stage(AGGREGATION, column(0), NONE, [0]))
    memory.write(ARGUMENTS[4], header(2, 3) + stage(SELECTION, column(0))
                 + stage(AGGREGATION, stage_output(0), column(1), [2]))
    return memory


def status_address(number):
    return STATUS_AREA + 32 * number


def post(memory, queue, slot, sequence, number, size=4, opcode=None, status=None):
    """Write the descriptor of job number into a ring slot; its status word
    goes to its own address and its tag is the job number."""
    opcode = queue + 1 if opcode is None else opcode
    status = status_address(number) if status is None else status
    memory.write(RINGS[queue] + 32 * (slot % (1 << size)),
                 descriptor(sequence, opcode, ARGUMENTS[queue], status, number))


def configure(tile, queue, size=4, head=0, sequence=0, enable=1):
    tile.write_register(queue_register(queue, BASE), RINGS[queue])
    tile.write_register(queue_register(queue, SIZE), size)
    tile.write_register(queue_register(queue, HEAD), head)
    tile.write_register(queue_register(queue, SEQ), sequence)
    tile.write_register(queue_register(queue, ENABLE), enable)


def release(tile):
    tile.write_register(TILE_CONTROL, 0)


def tags(statuses):
    return [status.job_tag for status in statuses if status is not None]


def written(memory, number):
    return Status(memory.read(status_address(number), 32))


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

def test_reset_values():
    # CYCLE_COUNT and the trace registers are outside the queue-level model
    tile = Tile(Memory())
    expected = {TILE_CONTROL: 1, TILE_STATUS: 0, POLL_INTERVAL: 256, JOBS_DONE: 0,
                JOBS_FAILED: 0, STATUS_LOST: 0, UNITS_BUSY: 0}
    for address, value in expected.items():
        assert tile.read_register(address) == value, hex(address)
    for queue in range(5):
        for offset in (BASE, SIZE, HEAD, SEQ, ENABLE):
            assert tile.read_register(queue_register(queue, offset)) == 0


def test_register_limits():
    tile = Tile(Memory())
    tile.write_register(POLL_INTERVAL, 5)
    assert tile.read_register(POLL_INTERVAL) == 16
    tile.write_register(POLL_INTERVAL, 65535)
    assert tile.read_register(POLL_INTERVAL) == 65535
    tile.write_register(queue_register(2, SIZE), 13)
    assert tile.read_register(queue_register(2, SIZE)) == 12
    tile.write_register(queue_register(2, BASE), 0x0004_001F)
    assert tile.read_register(queue_register(2, BASE)) == 0x0004_0000
    tile.write_register(queue_register(2, ENABLE), 0xFFFF_FFFF)
    assert tile.read_register(queue_register(2, ENABLE)) == 0
    tile.write_register(queue_register(2, HEAD), 0)
    tile.write_register(queue_register(2, SEQ), 0)
    tile.write_register(queue_register(2, ENABLE), 0xFFFF_FFFF)
    assert tile.read_register(queue_register(2, ENABLE)) == 1


def test_queue_writes_ignored_while_enabled():
    tile = Tile(Memory())
    configure(tile, 1, size=3, head=2, sequence=40)
    for offset, value in ((BASE, 0x100), (SIZE, 5), (HEAD, 7), (SEQ, 99)):
        tile.write_register(queue_register(1, offset), value)
    values = [tile.read_register(queue_register(1, offset)) for offset in (BASE, SIZE, HEAD, SEQ)]
    assert values == [RINGS[1], 3, 2, 40]
    tile.write_register(queue_register(1, ENABLE), 0)
    tile.write_register(queue_register(1, HEAD), 7)
    assert tile.read_register(queue_register(1, HEAD)) == 7


# -----------------------------------------------------------------------------
# Polling
# -----------------------------------------------------------------------------

def test_hold_stops_polling():
    memory = prepared_memory()
    tile = Tile(memory)
    configure(tile, 0, sequence=5)
    post(memory, 0, 0, 5, 1)
    assert tags(tile.run()) == []
    assert tile.read_register(queue_register(0, HEAD)) == 0
    assert memory.read(status_address(1), 32) == bytes(32)
    release(tile)
    assert tags(tile.run()) == [1]
    assert written(memory, 1).error == OK
    assert tile.read_register(queue_register(0, HEAD)) == 1
    assert tile.read_register(queue_register(0, SEQ)) == 6
    tile.write_register(TILE_CONTROL, 1)
    post(memory, 0, 1, 6, 2)
    assert tags(tile.run()) == []
    release(tile)
    assert tags(tile.run()) == [2]


def test_disabled_queue_not_polled():
    memory = prepared_memory()
    tile = Tile(memory)
    configure(tile, 1, enable=0)
    post(memory, 1, 0, 0, 3)
    release(tile)
    assert tags(tile.run()) == []
    tile.write_register(queue_register(1, ENABLE), 1)
    assert tags(tile.run()) == [3]


def test_sequence_must_match():
    memory = prepared_memory()
    tile = Tile(memory)
    configure(tile, 2, sequence=100)
    post(memory, 2, 0, 99, 1)
    release(tile)
    assert tags(tile.run()) == []
    assert tile.read_register(queue_register(2, HEAD)) == 0
    post(memory, 2, 0, 100, 2)
    post(memory, 2, 1, 102, 3)
    assert tags(tile.run()) == [2]
    assert tile.read_register(queue_register(2, SEQ)) == 101


def test_sequence_wraps():
    memory = prepared_memory()
    tile = Tile(memory)
    configure(tile, 0, sequence=0xFFFF_FFFF)
    post(memory, 0, 0, 0xFFFF_FFFF, 1)
    post(memory, 0, 1, 0, 2)
    release(tile)
    assert tags(tile.run()) == [1, 2]
    assert tile.read_register(queue_register(0, SEQ)) == 1


def test_ring_wraps():
    memory = prepared_memory()
    tile = Tile(memory)
    configure(tile, 1, size=1, sequence=10)
    post(memory, 1, 0, 10, 1, size=1)
    post(memory, 1, 1, 11, 2, size=1)
    release(tile)
    assert tags(tile.run()) == [1, 2]
    assert tile.read_register(queue_register(1, HEAD)) == 0
    post(memory, 1, 0, 12, 3, size=1)
    assert tags(tile.run()) == [3]
    assert tile.read_register(queue_register(1, HEAD)) == 1


def test_one_slot_ring():
    memory = prepared_memory()
    tile = Tile(memory)
    configure(tile, 2, size=0, sequence=7)
    post(memory, 2, 0, 7, 1, size=0)
    release(tile)
    assert tags(tile.run()) == [1]
    post(memory, 2, 0, 8, 2, size=0)
    assert tags(tile.run()) == [2]
    assert tile.read_register(queue_register(2, HEAD)) == 0


def test_head_used_modulo_ring_size():
    memory = prepared_memory()
    tile = Tile(memory)
    configure(tile, 0, size=1, head=3, sequence=1)
    post(memory, 0, 1, 1, 4, size=1)
    release(tile)
    assert tags(tile.run()) == [4]


def test_fetch_order_one_job_per_queue_per_round():
    memory = prepared_memory()
    tile = Tile(memory)
    for queue in (0, 2, 4):
        configure(tile, queue)
    post(memory, 0, 0, 0, 10)
    post(memory, 0, 1, 1, 11)
    post(memory, 4, 0, 0, 40)
    post(memory, 2, 0, 0, 20)
    release(tile)
    assert tags(tile.run()) == [10, 20, 40, 11]
    for number in (10, 11, 20, 40):
        status = written(memory, number)
        check_status_layout(status)
        assert (status.error, status.tag) == (OK, number)


def test_tile_never_writes_a_slot():
    memory = prepared_memory()
    tile = Tile(memory)
    configure(tile, 0)
    for slot in range(3):
        post(memory, 0, slot, slot, slot)
    ring = memory.read(RINGS[0], 32 * 16)
    release(tile)
    assert tags(tile.run()) == [0, 1, 2]
    assert memory.read(RINGS[0], 32 * 16) == ring


def test_job_counters_and_status_lost():
    memory = prepared_memory()
    tile = Tile(memory)
    configure(tile, 0)
    post(memory, 0, 0, 0, 1)
    post(memory, 0, 1, 1, 2, opcode=3)
    post(memory, 0, 2, 2, 3, status=STATUS_AREA + 0x1000 + 4)
    post(memory, 0, 3, 3, 4, status=ADDRESS_LIMIT)
    post(memory, 0, 4, 4, 5)
    release(tile)
    assert tags(tile.run()) == [1, 2, 5]
    assert written(memory, 2).error == BAD_OPCODE
    assert memory.read(STATUS_AREA + 0x1000, 64) == bytes(64)
    assert [tile.read_register(address) for address in (JOBS_DONE, JOBS_FAILED, STATUS_LOST)] \
        == [2, 1, 2]
    assert tile.read_register(queue_register(0, HEAD)) == 5


# -----------------------------------------------------------------------------
# Tile reset
# -----------------------------------------------------------------------------

def run_ten_jobs(memory, tile):
    configure(tile, 0, size=4)
    for number in range(10):
        post(memory, 0, number, number, number)
    release(tile)
    assert tags(tile.run()) == list(range(10))
    for number in range(10):
        memory.write(status_address(number), bytes(32))


def test_reset_disables_queues():
    memory = prepared_memory()
    tile = Tile(memory)
    run_ten_jobs(memory, tile)
    tile.reset()
    assert tile.read_register(TILE_CONTROL) == 1
    for queue in range(5):
        for offset in (BASE, SIZE, HEAD, SEQ, ENABLE):
            assert tile.read_register(queue_register(queue, offset)) == 0
    release(tile)
    assert tags(tile.run()) == []


def test_no_job_runs_twice_after_reset():
    memory = prepared_memory()
    tile = Tile(memory)
    run_ten_jobs(memory, tile)
    tile.reset()
    configure(tile, 0, size=4, head=10, sequence=10)
    release(tile)
    assert tags(tile.run()) == []
    assert memory.read(status_address(0), 320) == bytes(320)
    post(memory, 0, 10, 10, 10)
    assert tags(tile.run()) == [10]
    assert memory.read(status_address(0), 320) == bytes(320)


def test_enable_alone_after_reset_does_not_poll():
    memory = prepared_memory()
    tile = Tile(memory)
    # ring at address 0, so that the reset values name a posted slot
    memory.write(0, descriptor(0, SELECTION, ARGUMENTS[0], status_address(0), 0))
    for offset in (BASE, SIZE, HEAD, SEQ):
        tile.write_register(queue_register(0, offset), 0)
    tile.write_register(queue_register(0, ENABLE), 1)
    release(tile)
    assert tags(tile.run()) == [0]
    memory.write(status_address(0), bytes(32))

    tile.reset()
    tile.write_register(queue_register(0, ENABLE), 1)
    release(tile)
    assert tags(tile.run()) == []
    assert memory.read(status_address(0), 32) == bytes(32)
