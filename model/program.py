#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# program.py : plays a test program through the model
# ---------------------------------------------------------------------------

import argparse
import sys

from pimc_model import SP_SPAN, SP_WINDOW, ModelError, PimcModel

MIN_CORE_RESET = 0x10
MIN_REG_RESET  = 0x80

# rough clk-cycle costs for the run-time estimate
SLOT_CYCLES    = 9
ACCESS_CYCLES  = 45
BEAT_CYCLES    = 4
SCAN_CYCLES    = 400
CLEAR_CYCLES   = 270
REG_RATIO      = 4.5
DRAIN_CYCLES   = 20


class ProgramError(Exception):
    pass


def format_residual(tdata, tuser):
    return "%016x %02x" % (tdata, tuser)


# ---------------------------------------------------------------------------
# Interpreter
# ---------------------------------------------------------------------------
class Runner:
    def __init__(self, k=6):
        self.model = PimcModel(k)
        self.residuals = []
        self.drained = True
        self.must_drain = False
        self.cycles = 0.0
        self.samples = 0
        self.line_number = 0
        self.block = None
        self.last = None
        self.trace = {}

    def fail(self, message):
        raise ProgramError("line %d: %s" % (self.line_number, message))

    # -----------------------------------------------------------------------
    # Text
    # -----------------------------------------------------------------------
    def run_text(self, text):
        try:
            return self.run_lines(text)
        except ValueError:
            self.fail("bad number")

    def run_lines(self, text):
        for number, raw in enumerate(text.splitlines(), 1):
            self.line_number = number
            words = raw.split("#", 1)[0].split()
            if not words:
                continue
            if self.block is not None:
                if words[0] == "end":
                    self.close_block()
                else:
                    self.block_line(words)
                continue
            if words[0] == "par":
                if len(words) > 2 or (len(words) == 2 and words[1] != "nocheck"):
                    self.fail("bad par line")
                self.open_block(len(words) == 2)
                continue
            self.run_command(words)
        if self.block is not None:
            self.fail("par block without end")
        if self.must_drain:
            self.fail("program ends before the drain of a window end")
        return self.residuals

    # -----------------------------------------------------------------------
    # Commands outside blocks
    # -----------------------------------------------------------------------
    def run_command(self, words):
        name = words[0]
        args = [int(word, 16) for word in words[1:]] if name != "reset" else None
        if self.must_drain and name != "drain":
            self.fail("a window-ending beat must be followed by drain")
        if name == "wr":
            self.expect_args(args, 2)
            addr, data = args
            if not self.drained and addr not in self.model.slot_sampled():
                self.fail("write at %03x while a slot may run needs a drain first" % addr)
            self.model.write(addr, data)
            self.cycles += ACCESS_CYCLES
        elif name == "rd":
            self.expect_args(args, 3)
            if not self.model.is_setting(args[0]) and not self.drained:
                self.fail("state read at %03x needs a drain first" % args[0])
            self.check_read(*args)
            self.cycles += ACCESS_CYCLES
        elif name == "smp":
            self.expect_args(args, 2)
            self.play_sample(*args, check=True)
            self.drained = False
            self.cycles += SLOT_CYCLES + 1
        elif name == "fft":
            self.expect_args(args, 3)
            if self.model.fft(*args):
                self.must_drain = True
                self.cycles += SCAN_CYCLES
            self.cycles += BEAT_CYCLES
        elif name == "drain":
            self.must_drain = False
            self.drained = True
            self.cycles += DRAIN_CYCLES
        elif name == "wait":
            self.expect_args(args, 1)
            self.cycles += args[0]
        elif name == "reset":
            kind, length, at = self.parse_reset(words)
            if at is not None:
                self.fail("AT is only allowed inside a par block")
            self.apply_reset(kind, length)
            self.cycles += self.reset_cycles(kind, length)
        else:
            self.fail("unknown command %s" % name)

    def expect_args(self, args, count):
        if len(args) != count:
            self.fail("expected %d numbers" % count)

    def check_read(self, addr, data, mask):
        value = self.model.read(addr)
        if value & mask != data & mask:
            self.fail("read of %03x gives %08x, program expects %08x under %08x"
                      % (addr, value, data, mask))

    def play_sample(self, rx, tx, check):
        index = self.model.count
        host = [own.freeze for own in self.model.settings.branch]
        tdata, tuser = self.model.sample(rx, tx)
        self.last = (tdata, tuser)
        self.trace[index] = (tuser, host)
        self.samples += 1
        if check:
            self.residuals.append(format_residual(tdata, tuser))

    def parse_reset(self, words):
        if len(words) not in (3, 4) or words[1] not in ("core", "reg", "both"):
            self.fail("bad reset line")
        length = int(words[2], 16)
        minimum = MIN_CORE_RESET if words[1] == "core" else MIN_REG_RESET
        if length < minimum:
            self.fail("reset shorter than its minimum")
        at = int(words[3], 16) if len(words) == 4 else None
        return words[1], length, at

    def apply_reset(self, kind, length):
        if kind in ("core", "both"):
            if not self.drained:
                self.fail("a core reset outside a nocheck block needs a drain first")
            self.model.core_reset()
            self.trace = {}
            self.drained = True
        if kind in ("reg", "both"):
            self.model.reg_reset()

    @staticmethod
    def reset_cycles(kind, length):
        core = length + CLEAR_CYCLES if kind in ("core", "both") else 0
        reg = (length + 10) * REG_RATIO if kind in ("reg", "both") else 0
        return max(core, reg)

    # -----------------------------------------------------------------------
    # par blocks
    # -----------------------------------------------------------------------
    def open_block(self, nocheck):
        if self.must_drain:
            self.fail("a window-ending beat must be followed by drain")
        if nocheck and not self.drained:
            self.fail("a nocheck block needs a drain first")
        self.block = {"nocheck": nocheck, "samples": 0, "beats": 0, "reads": 0,
                      "span": 0.0, "core": False}

    def block_line(self, words):
        block = self.block
        name = words[0]
        if name == "smp":
            args = [int(word, 16) for word in words[1:]]
            self.expect_args(args, 2)
            self.play_sample(*args, check=not block["nocheck"])
            block["samples"] += 1
        elif name == "fft":
            args = [int(word, 16) for word in words[1:]]
            self.expect_args(args, 3)
            if self.model.window_would_end(args[0], args[1]):
                self.fail("a beat inside a par block must not end a window")
            self.model.fft(*args)
            block["beats"] += 1
        elif name == "rd":
            args = [int(word, 16) for word in words[1:]]
            self.expect_args(args, 3)
            if block["nocheck"]:
                allowed = self.model.is_constant(args[0])
            else:
                allowed = self.model.is_setting(args[0]) or self.is_baseline(args[0])
            if not allowed:
                self.fail("read at %03x is not allowed inside this block" % args[0])
            self.check_read(*args)
            block["reads"] += 1
        elif name == "reset":
            kind, length, at = self.parse_reset(words)
            if at is None:
                self.fail("a reset inside a par block needs AT")
            if kind in ("core", "both"):
                if not block["nocheck"]:
                    self.fail("a core reset needs a nocheck block")
                block["core"] = True
            block["span"] = max(block["span"], at + self.reset_cycles(kind, length))
        else:
            self.fail("%s is not allowed inside a par block" % name)

    @staticmethod
    def is_baseline(addr):
        """Spectrum baselines change only by host writes, which a block cannot hold."""
        for base in SP_WINDOW:
            if base <= addr < base + SP_SPAN and (addr - base) % 2 == 1:
                return True
        return False

    def close_block(self):
        block = self.block
        self.block = None
        if block["nocheck"]:
            if not block["core"]:
                self.fail("a nocheck block without a core reset")
            self.model.core_reset()
            self.trace = {}
            self.drained = True
        elif block["samples"]:
            self.drained = False
        span = max(block["span"], SLOT_CYCLES * block["samples"],
                   BEAT_CYCLES * block["beats"], ACCESS_CYCLES * block["reads"])
        self.cycles += span + DRAIN_CYCLES


# ---------------------------------------------------------------------------
# Program writer that drives the model as it goes
# ---------------------------------------------------------------------------
class Recorder(Runner):
    def __init__(self, k=6):
        super().__init__(k)
        self.lines = []

    def emit(self, text):
        words = text.split()
        if self.block is not None:
            self.lines.append("    " + text)
            self.block_line(words)
        else:
            self.lines.append(text)
            self.run_command(words)

    def comment(self, text):
        self.lines.append("# " + text)

    def wr(self, addr, data):
        if self.block is None and not self.drained and addr not in self.model.slot_sampled():
            self.drain()
        self.emit("wr %03x %08x" % (addr, data & 0xFFFFFFFF))

    def rd(self, addr, mask=0xFFFFFFFF):
        if self.block is None and not self.drained and not self.model.is_setting(addr):
            self.drain()
        value = self.model.read(addr)
        self.emit("rd %03x %08x %08x" % (addr, value & mask, mask))
        return value

    def smp(self, rx, tx):
        self.emit("smp %016x %016x" % (rx, tx))

    def fft(self, rb, last, data):
        self.emit("fft %03x %d %016x" % (rb, last, data))

    def drain(self):
        self.emit("drain")

    def wait(self, cycles):
        self.emit("wait %x" % cycles)

    def reset(self, kind, length, at=None):
        text = "reset %s %x" % (kind, length)
        if at is not None:
            text += " %x" % at
        self.emit(text)

    def begin(self, nocheck=False):
        if self.block is not None:
            raise ProgramError("nested par block")
        self.lines.append("par nocheck" if nocheck else "par")
        self.open_block(nocheck)

    def end(self):
        self.lines.append("end")
        self.close_block()

    def text(self):
        return "\n".join(self.lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="play a program through the model")
    parser.add_argument("program")
    parser.add_argument("--k", type=int, default=6)
    parser.add_argument("--out", help="write the expected residuals here")
    options = parser.parse_args()
    runner = Runner(options.k)
    with open(options.program) as handle:
        text = handle.read()
    try:
        residuals = runner.run_text(text)
    except (ProgramError, ModelError) as error:
        print("%s: %s" % (options.program, error), file=sys.stderr)
        return 1
    if options.out:
        with open(options.out, "w") as handle:
            handle.write("".join(line + "\n" for line in residuals))
    print("%s: %d samples, %d residuals, about %d clk cycles"
          % (options.program, runner.samples, len(residuals), runner.cycles))
    return 0


if __name__ == "__main__":
    sys.exit(main())
