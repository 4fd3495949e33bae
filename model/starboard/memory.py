# =============================================================================
# memory.py  Sparse byte model of the 64 MB SDRAM
# =============================================================================

SIZE = 1 << 26
BURST = 32
PAGE = 1 << 16


class Memory:
    """Byte-addressed memory of SIZE bytes. Bytes never written read 0."""

    def __init__(self, size=SIZE):
        self.size = size
        self.pages = {}

    def _check(self, address, length):
        if address < 0 or length < 0 or address + length > self.size:
            raise IndexError(f"memory access {address:#x}+{length} beyond {self.size:#x}")

    # ------------------------------------------------------------------------
    # bytes
    # ------------------------------------------------------------------------

    def read(self, address, length):
        self._check(address, length)
        parts = []
        while length > 0:
            number, offset = divmod(address, PAGE)
            count = min(length, PAGE - offset)
            page = self.pages.get(number)
            parts.append(bytes(count) if page is None else bytes(page[offset:offset + count]))
            address += count
            length -= count
        return b"".join(parts)

    def write(self, address, data, mask=None):
        """Write data at address. A mask, if given, holds one flag per byte (true writes)."""
        data = bytes(data)
        self._check(address, len(data))
        if mask is not None:
            if len(mask) != len(data):
                raise ValueError("mask and data differ in length")
            for start, end in _enabled_runs(mask):
                self.write(address + start, data[start:end])
            return
        position = 0
        while position < len(data):
            number, offset = divmod(address + position, PAGE)
            count = min(len(data) - position, PAGE - offset)
            page = self.pages.get(number)
            if page is None:
                page = self.pages[number] = bytearray(PAGE)
            page[offset:offset + count] = data[position:position + count]
            position += count

    # ------------------------------------------------------------------------
    # words and bursts
    # ------------------------------------------------------------------------

    def read_word(self, address):
        return int.from_bytes(self.read(address, 4), "little")

    def write_word(self, address, value):
        self.write(address, (value & 0xFFFFFFFF).to_bytes(4, "little"))

    def read_burst(self, burst_address):
        return self.read(burst_address * BURST, BURST)

    def write_burst(self, burst_address, data, byte_enables=0xFFFFFFFF):
        """Write one 32-byte burst; bit i of byte_enables enables byte i."""
        if len(data) != BURST:
            raise ValueError("a burst is 32 bytes")
        mask = [(byte_enables >> i) & 1 for i in range(BURST)]
        self.write(burst_address * BURST, data, mask)

    # ------------------------------------------------------------------------
    # comparison
    # ------------------------------------------------------------------------

    def copy(self):
        other = Memory(self.size)
        other.pages = {number: bytearray(page) for number, page in self.pages.items()}
        return other

    def differences(self, other, limit=16):
        """Addresses of the first differing bytes, at most limit of them."""
        found = []
        for number in sorted(set(self.pages) | set(other.pages)):
            mine = self.pages.get(number) or bytes(PAGE)
            theirs = other.pages.get(number) or bytes(PAGE)
            if mine == theirs:
                continue
            for offset in range(PAGE):
                if mine[offset] != theirs[offset]:
                    found.append(number * PAGE + offset)
                    if len(found) >= limit:
                        return found
        return found


def _enabled_runs(mask):
    start = None
    for index, flag in enumerate(mask):
        if flag and start is None:
            start = index
        elif not flag and start is not None:
            yield start, index
            start = None
    if start is not None:
        yield start, len(mask)
