# =============================================================================
# registers.py  Register addresses of the shell and the tile
# =============================================================================

# shell registers (mem_clk)
ID                = 0x0000
SHELL_STATUS      = 0x0004
TILE_RESET        = 0x0008
SESSION           = 0x000C
SCRATCH           = 0x0010
RX_FRAMES         = 0x0014
RX_DROPPED        = 0x0018
TX_FRAMES         = 0x001C
TILE_BURSTS       = 0x0020
HOST_BURSTS       = 0x0024
REFRESHES         = 0x0028
FLASH_CONTROL     = 0x0040
FLASH_DATA        = 0x0044
TRACE_INDEX       = 0x0100
TRACE_DATA0       = 0x0104
TRACE_DATA1       = 0x0108
TRACE_DATA2       = 0x010C

ID_VALUE          = 0x53420001

# tile registers (tile_clk)
TILE_CONTROL      = 0x1000
TILE_STATUS       = 0x1004
POLL_INTERVAL     = 0x1008
CYCLE_COUNT       = 0x100C
JOBS_DONE         = 0x1010
JOBS_FAILED       = 0x1014
STATUS_LOST       = 0x1018
UNITS_BUSY        = 0x101C
TRACE_CONTROL     = 0x1020
TRACE_STATUS      = 0x1024

HOLD              = 1 << 0

# queue registers, queue q at QUEUE_REGISTERS + QUEUE_STRIDE * q
QUEUE_REGISTERS   = 0x1100
QUEUE_STRIDE      = 0x20
QUEUE_BASE        = 0x00
QUEUE_SIZE        = 0x04
QUEUE_HEAD        = 0x08
QUEUE_SEQ         = 0x0C
QUEUE_ENABLE      = 0x10
QUEUES            = 5


def queue_register(queue, offset):
    return QUEUE_REGISTERS + QUEUE_STRIDE * queue + offset
