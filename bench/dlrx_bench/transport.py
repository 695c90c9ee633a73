# Transports to the USB FIFO bridge

import ctypes
import ctypes.util
import os
import time

USB_CLK_HZ = 60_000_000

# Time-outs on the board get this many usb_clk cycles (4 ms) on top of their
# device figure, for the bridge's latency timer (set to 1 ms below), USB
# scheduling of the bulk transfers each way and the host's own scheduling.
BOARD_ALLOWANCE_CYCLES = 240_000
LATENCY_TIMER_MS = 1


class LinkError(Exception):
    """The transport or the bytes on it failed; nothing read may be trusted."""


class Transport:
    """Moves command bytes to the device and response bytes back, counting usb_clk cycles."""

    allowance = 0

    def __init__(self, log=None):
        self.log = log
        self.cycle = 0

    def note(self, text):
        if self.log:
            self.log.write(f"{self.cycle} note {text}\n")

    def send(self, data):
        raise NotImplementedError

    def receive(self, count, within):
        """Up to count bytes, waiting at most within usb_clk cycles plus the allowance."""
        raise NotImplementedError

    def wait(self, cycles):
        """Let cycles usb_clk cycles pass, keeping any byte that comes meanwhile for receive."""
        raise NotImplementedError

    def close(self):
        pass


class SimTransport(Transport):
    """Lock step with the top-level testbench over two named pipes, in lines of text.

    The program sends "send HH ...", "run N" and "finish"; the testbench
    greets with "dlrx-pipe 1 cycle C" and answers "out C HH" per byte, "ran C"
    and "bye C".
    """

    def __init__(self, pipe_in, pipe_out, log=None):
        super().__init__(log)
        self.pending = []
        try:
            self.commands = open(pipe_in, "w", buffering=1)
            self.answers = open(pipe_out, "r", buffering=1)
        except OSError as error:
            raise LinkError(f"cannot open the simulation pipes {pipe_in} and {pipe_out}: {error.strerror}") from None
        words = self._line().split()
        if len(words) != 4 or words[:3] != ["dlrx-pipe", "1", "cycle"] or not words[3].isdigit():
            raise LinkError(f"the simulation pipe did not greet as a dlrx testbench: {' '.join(words)!r}")
        self.cycle = int(words[3])
        self.note("connected")

    def _line(self):
        line = self.answers.readline()
        if not line:
            raise LinkError(f"the testbench closed the pipe at usb_clk cycle {self.cycle}")
        if line.startswith("error "):
            raise LinkError(f"the testbench refused a pipe message: {line[6:].strip()}")
        return line

    def _write(self, text):
        try:
            self.commands.write(text)
            self.commands.flush()
        except OSError as error:
            raise LinkError(f"cannot write to the testbench pipe: {error.strerror}") from None

    def send(self, data):
        if not data:
            return
        if self.log:
            self.log.write(f"{self.cycle} to {data.hex(' ')}\n")
        self._write("send " + data.hex(" ") + "\n")

    def run(self, cycles):
        """Advance exactly cycles edges and keep the bytes that the device moved."""
        self._write(f"run {cycles}\n")
        while True:
            words = self._line().split()
            if len(words) == 3 and words[0] == "out":
                cycle, value = int(words[1]), int(words[2], 16)
                self.pending.append(value)
                if self.log:
                    self.log.write(f"{cycle} from {value:02x}\n")
            elif len(words) == 2 and words[0] == "ran":
                self.cycle = int(words[1])
                return
            else:
                raise LinkError(f"unexpected line from the testbench: {' '.join(words)!r}")

    def receive(self, count, within):
        deadline = self.cycle + within
        while len(self.pending) < count and self.cycle < deadline:
            # Grant about two cycles a byte still owed, so a response rarely
            # needs more than a few exchanges, and never past the deadline.
            self.run(min(deadline - self.cycle, max(16, 2 * (count - len(self.pending)) + 8)))
        taken, self.pending = self.pending[:count], self.pending[count:]
        return bytes(taken)

    def wait(self, cycles):
        if cycles > 0:
            self.run(cycles)

    def finish(self):
        self._write("finish\n")
        words = self._line().split()
        if not words or words[0] != "bye":
            raise LinkError(f"unexpected line from the testbench at the end of the session: {' '.join(words)!r}")
        self.note("finished")

    def close(self):
        for stream in (self.commands, self.answers):
            try:
                stream.close()
            except OSError:
                pass


# libftdi1 constants
FTDI_VENDOR = 0x0403
FTDI_PRODUCTS = (0x6014, 0x6010)
BITMODE_RESET = 0x00
BITMODE_SYNCFF = 0x40
INTERFACE_A = 1


class FtdiTransport(Transport):
    """The bridge chip in synchronous FIFO mode, through libftdi1."""

    allowance = BOARD_ALLOWANCE_CYCLES

    def __init__(self, device=None, log=None, library=None):
        super().__init__(log)
        self.lib = self._load(library or os.environ.get("DLRX_LIBFTDI"))
        self.context = self.lib.ftdi_new()
        if not self.context:
            raise LinkError("libftdi1 could not allocate a context")
        self.opened = False
        try:
            self._open(device)
        except LinkError:
            self.close()
            raise
        self.started = time.monotonic()
        self.pending = bytearray()

    @staticmethod
    def _load(library):
        names = [library] if library else [ctypes.util.find_library("ftdi1"), "libftdi1.so.2"]
        for name in names:
            if not name:
                continue
            try:
                lib = ctypes.CDLL(name)
            except OSError:
                continue
            lib.ftdi_new.restype = ctypes.c_void_p
            lib.ftdi_get_error_string.restype = ctypes.c_char_p
            for function in ("ftdi_free", "ftdi_get_error_string", "ftdi_usb_close", "ftdi_usb_purge_buffers"):
                getattr(lib, function).argtypes = [ctypes.c_void_p]
            lib.ftdi_usb_open.argtypes = [ctypes.c_void_p, ctypes.c_int, ctypes.c_int]
            lib.ftdi_usb_open_string.argtypes = [ctypes.c_void_p, ctypes.c_char_p]
            lib.ftdi_set_interface.argtypes = [ctypes.c_void_p, ctypes.c_int]
            lib.ftdi_set_bitmode.argtypes = [ctypes.c_void_p, ctypes.c_ubyte, ctypes.c_ubyte]
            lib.ftdi_set_latency_timer.argtypes = [ctypes.c_void_p, ctypes.c_ubyte]
            lib.ftdi_read_data.argtypes = [ctypes.c_void_p, ctypes.c_char_p, ctypes.c_int]
            lib.ftdi_write_data.argtypes = [ctypes.c_void_p, ctypes.c_char_p, ctypes.c_int]
            return lib
        raise LinkError("the board transport needs libftdi1 (Debian package libftdi1-2), which is not installed")

    def _error(self, what):
        message = self.lib.ftdi_get_error_string(self.context)
        return LinkError(f"{what}: {message.decode(errors='replace') if message else 'no detail'}")

    def _open(self, device):
        if self.lib.ftdi_set_interface(self.context, INTERFACE_A) < 0:
            raise self._error("cannot select interface A of the bridge")
        if device:
            status = self.lib.ftdi_usb_open_string(self.context, device.encode())
            if status < 0:
                raise self._error(f"cannot open the USB bridge {device}")
        else:
            for product in FTDI_PRODUCTS:
                status = self.lib.ftdi_usb_open(self.context, FTDI_VENDOR, product)
                if status >= 0:
                    break
            else:
                raise self._error("no USB bridge found (FT232H 0403:6014 or FT2232H 0403:6010)")
        self.opened = True

        # Synchronous FIFO mode needs a reset of the bit mode first
        steps = [("reset the bit mode", lambda: self.lib.ftdi_set_bitmode(self.context, 0xFF, BITMODE_RESET)),
                 ("enter synchronous FIFO mode", lambda: self.lib.ftdi_set_bitmode(self.context, 0xFF,
                                                                                    BITMODE_SYNCFF)),
                 ("set the latency timer", lambda: self.lib.ftdi_set_latency_timer(self.context,
                                                                                    LATENCY_TIMER_MS)),
                 ("purge the bridge buffers", lambda: self.lib.ftdi_usb_purge_buffers(self.context))]
        for what, step in steps:
            if step() < 0:
                raise self._error(f"cannot {what}")

    def _elapsed(self):
        self.cycle = int((time.monotonic() - self.started) * USB_CLK_HZ)
        return self.cycle

    def _poll(self):
        buffer = ctypes.create_string_buffer(65536)
        count = self.lib.ftdi_read_data(self.context, buffer, len(buffer))
        if count < 0:
            raise self._error("read from the USB bridge failed")
        if count and self.log:
            self.log.write(f"{self._elapsed()} from {buffer.raw[:count].hex(' ')}\n")
        self.pending += buffer.raw[:count]
        return count

    def send(self, data):
        if self.log:
            self.log.write(f"{self._elapsed()} to {data.hex(' ')}\n")
        written = self.lib.ftdi_write_data(self.context, bytes(data), len(data))
        if written != len(data):
            raise self._error(f"wrote {max(written, 0)} of {len(data)} bytes to the USB bridge")

    def receive(self, count, within):
        deadline = self._elapsed() + within + self.allowance
        while len(self.pending) < count and self._elapsed() < deadline:
            if not self._poll():
                time.sleep(0.0002)
        taken = bytes(self.pending[:count])
        del self.pending[:count]
        return taken

    def wait(self, cycles):
        deadline = self._elapsed() + cycles
        while self._elapsed() < deadline:
            self._poll()
            time.sleep(min(0.001, max(0.0, (deadline - self.cycle) / USB_CLK_HZ)))

    def close(self):
        if getattr(self, "context", None):
            if self.opened:
                self.lib.ftdi_set_bitmode(self.context, 0xFF, BITMODE_RESET)
                self.lib.ftdi_usb_close(self.context)
            self.lib.ftdi_free(self.context)
            self.context = None


def open_transport(sim=None, ftdi=None, log=None, library=None):
    if sim:
        for path in sim:
            if not os.path.exists(path):
                raise LinkError(f"simulation pipe {path} does not exist; start the testbench with +host_pipe_in "
                                f"and +host_pipe_out first")
        return SimTransport(sim[0], sim[1], log)
    return FtdiTransport(ftdi, log, library)
