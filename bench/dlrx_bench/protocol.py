# Command and response bytes of the host interface

from .transport import LinkError

READ = 0xA1
WRITE = 0xA2
TRACE = 0xA3
UNKNOWN_RESPONSE = 0xB0
TRAILER = 0xBF

SDRAM_WORDS = 8_388_608

# Command time of the specification in usb_clk cycles, under the stretch
# limits of the bridge. A register response that has not ended after twice
# that time counts as missing.
COMMAND_CYCLES = 120
RESPONSE_CYCLES = 2 * COMMAND_CYCLES

# A trace read holds the bus for at most 32 cycles a word and 300 cycles for
# the command, the header and the trailer (5 us).
TRACE_SETUP_CYCLES = 300
TRACE_WORD_CYCLES = 32

STATUS_TEXT = {
    1: "the domain that serves the command is in reset",
    2: "the device did not know the command byte",
    3: "the trace range passes word 8,388,608",
}


class DeviceError(Exception):
    """The device answered, with a status or a value that ends the command."""


class Device:
    """One command at a time over a transport, each response checked before any value is used."""

    def __init__(self, transport):
        self.transport = transport
        self.tag = 0
        self.responses = 0

    def _next_tag(self):
        self.tag = self.tag % 255 + 1
        return self.tag

    def _header(self, opcode, tag, what, within):
        started = self.transport.cycle
        header = self.transport.receive(8, within)
        self.responses += 1
        if not header:
            raise LinkError(f"the link stopped answering: no response to {what} within {within} usb_clk cycles "
                            f"(from cycle {started})")
        if len(header) < 8:
            raise LinkError(f"short response to {what}: {len(header)} of 8 bytes ({header.hex(' ')}) within "
                            f"{within} usb_clk cycles")
        if header[0] != opcode + 0x10:
            detail = f", unknown command byte 0x{header[3]:02X}" if header[0] == UNKNOWN_RESPONSE else ""
            raise LinkError(f"unexpected response 0x{header[0]:02X} to {what}, expected 0x{opcode + 0x10:02X}"
                            f"{detail} (response {header.hex(' ')})")
        if header[1] != tag:
            raise LinkError(f"wrong tag {header[1]} in the response to {what}, expected {tag} "
                            f"(response {header.hex(' ')})")
        if header[3] != 0:
            raise LinkError(f"unexpected response to {what}: byte 3 is 0x{header[3]:02X}, expected 0 "
                            f"(response {header.hex(' ')})")
        status = header[2]
        if status not in (0, 1) and not (opcode == TRACE and status == 3):
            raise LinkError(f"unexpected status {status} in the response to {what} (response {header.hex(' ')})")
        return status, int.from_bytes(header[4:8], "big")

    def _register(self, opcode, address, data, what):
        tag = self._next_tag()
        what = f"{what} (tag {tag})"
        self.transport.note(what)
        command = bytes([opcode, tag]) + address.to_bytes(2, "big") + data.to_bytes(4, "big")
        self.transport.send(command)
        status, value = self._header(opcode, tag, what, RESPONSE_CYCLES + self.transport.allowance)
        if status:
            raise DeviceError(f"{what}: status {status}, {STATUS_TEXT[status]}")
        if opcode == WRITE and value:
            raise LinkError(f"unexpected response to {what}: data 0x{value:08X}, expected 0")
        return value

    def read(self, address, name=None):
        return self._register(READ, address, 0, f"read of {name or f'0x{address:03X}'}")

    def write(self, address, value, name=None):
        if not 0 <= value <= 0xFFFF_FFFF:
            raise ValueError(f"{value} does not fit in 32 bits")
        self._register(WRITE, address, value, f"write of 0x{value:08X} to {name or f'0x{address:03X}'}")

    def trace_read(self, first, count):
        """The bytes of one trace read response: header, words and trailer, or the header alone."""
        if not (0 <= first < 1 << 24 and 0 <= count < 1 << 24):
            raise ValueError(f"a trace read takes a first word and a count below 2^24, not {first} and {count}")
        tag = self._next_tag()
        what = f"trace read of {count} words from word {first} (tag {tag})"
        self.transport.note(what)
        started = self.transport.cycle
        self.transport.send(bytes([TRACE, tag]) + first.to_bytes(3, "big") + count.to_bytes(3, "big"))
        bound = TRACE_SETUP_CYCLES + TRACE_WORD_CYCLES * count
        status, words = self._header(TRACE, tag, what, bound + self.transport.allowance)
        header = bytes([TRACE + 0x10, tag, status, 0]) + words.to_bytes(4, "big")
        if status == 1:
            raise DeviceError(f"{what}: status 1, the sdram domain is in reset or not initialized")
        if status == 3:
            raise DeviceError(f"{what}: status 3, {STATUS_TEXT[3]}")
        if words != count:
            raise LinkError(f"unexpected response to {what}: it announces {words} words")
        owed = 4 * count + 4
        left = bound - (self.transport.cycle - started)
        stream = self.transport.receive(owed, max(left, 0) + self.transport.allowance)
        if len(stream) < owed:
            raise LinkError(f"short stream in the response to {what}: {len(stream)} of {owed} bytes after the "
                            f"header within {bound} usb_clk cycles")
        trailer = stream[-4:]
        if trailer[0] != TRAILER or trailer[3] != 0:
            raise LinkError(f"unexpected trailer {trailer.hex(' ')} at the end of {what}")
        if trailer[1] != tag:
            raise LinkError(f"wrong tag {trailer[1]} in the trailer of {what}, expected {tag}")
        return header + stream
