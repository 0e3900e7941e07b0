from stream import ENGINES, MAX_SHIFT, Settings

NODES = 1 + ENGINES
SERVED = 0xFF
RELEASE_CYCLES = 2

COMMIT = 0x07
SNAPSHOT = 0x08
STATUS = 0x09
IDENTITY = 0x0F
ACTIVE = 0x10

TOP_ID = 0x4F
ENGINE_ID = 0x45


# REGISTER MAPS

class NodeRegisters:
    identity = 0
    shadow_defaults = ()
    status_bytes = 0

    def __init__(self):
        self.reset()

    def reset(self):
        self.shadow = list(self.shadow_defaults)
        self.committed = list(self.shadow_defaults)
        self.status = [0] * self.status_bytes
        self.transfer = None
        self.transfer_again = False
        self.snapshot_busy = False
        self.start_transfer()

    def read(self, address):
        if address < len(self.shadow):
            return self.shadow[address]
        if address == COMMIT:
            return int(self.transfer is not None)
        if address == SNAPSHOT:
            return int(self.snapshot_busy)
        if STATUS <= address < STATUS + self.status_bytes:
            return self.status[address - STATUS]
        if address == IDENTITY:
            return self.identity
        if ACTIVE <= address < ACTIVE + len(self.committed):
            return self.committed[address - ACTIVE]
        return 0

    def write(self, address, value):
        if address < len(self.shadow):
            self.shadow[address] = self.stored_value(address, value & 0xFF)
        elif address == COMMIT:
            self.commit()
        elif address == SNAPSHOT and not self.snapshot_busy:
            self.snapshot_busy = True

    def stored_value(self, address, value):
        return value

    # settings transfer, one transaction per handshake

    def commit(self):
        self.committed = list(self.shadow)
        if self.transfer is None:
            self.start_transfer()
        else:
            self.transfer_again = True

    def start_transfer(self):
        self.transfer = tuple(self.committed)
        self.transfer_again = False

    def request_settings(self):
        """The core side asks again after a core reset."""
        if self.transfer is None:
            self.start_transfer()

    def finish_transfer(self):
        """Completes the handshake in flight and returns the word it carried."""
        if self.transfer is None:
            raise RuntimeError("no settings transfer in flight")
        word = self.transfer
        self.transfer = None
        if self.transfer_again:
            self.start_transfer()
        return word

    def finish_snapshot(self, status):
        if not self.snapshot_busy:
            raise RuntimeError("no snapshot in flight")
        self.status = [value & 0xFF for value in status]
        self.snapshot_busy = False


class TopRegisters(NodeRegisters):
    identity = TOP_ID
    shadow_defaults = (0, 0, 0, 0, 0, 0, 0)
    status_bytes = 6

    def stored_value(self, address, value):
        if address == 6:
            return min(value & 0x7, MAX_SHIFT)
        return value

    @staticmethod
    def settings(word):
        return Settings(
            word[0] | (word[1] << 8),
            word[2] | (word[3] << 8),
            word[4] | (word[5] << 8),
            word[6],
        )

    def finish_snapshot(self, counters):
        status = []
        for value in (counters.tiles, counters.dropped, counters.overflow):
            status += [value & 0xFF, (value >> 8) & 0xFF]
        super().finish_snapshot(status)


class EngineRegisters(NodeRegisters):
    identity = ENGINE_ID
    shadow_defaults = (1,)
    status_bytes = 4

    def stored_value(self, address, value):
        return value & 1

    def finish_snapshot(self, tiles, last_cycles):
        last_cycles = min(last_cycles, 0xFFFF)
        super().finish_snapshot([tiles & 0xFF, (tiles >> 8) & 0xFF, last_cycles & 0xFF, last_cycles >> 8])


# FRAME HANDLING

class RingNode:
    def __init__(self, registers):
        self.registers = registers
        self.reset()

    def reset(self):
        self.registers.reset()
        self.output = (0, 0)
        self.position = 0
        self.selected = False
        self.command = 0
        self.armed = False

    def clock(self, valid, data):
        """Takes one input byte at a clock edge and registers the byte sent on."""
        if not valid:
            self.position = 0
            self.selected = False
            self.armed = True
            self.output = (0, 0)
            return

        # After a reset the rest of an interrupted run is neither acted on nor sent on.
        if not self.armed:
            self.output = (0, 0)
            return

        position = self.position
        self.position = min(position + 1, 3)
        sent = data
        if position == 0:
            self.selected = data == 0
            sent = SERVED if data in (0, SERVED) else data - 1
        elif position == 1:
            self.command = data
        elif position == 2 and self.selected:
            address = self.command & 0x7F
            if self.command & 0x80:
                self.registers.write(address, data)
            else:
                sent = self.registers.read(address)
            self.selected = False
        self.output = (1, sent)


class Ring:
    def __init__(self):
        self.top = TopRegisters()
        self.engines = [EngineRegisters() for _ in range(ENGINES)]
        self.nodes = [RingNode(registers) for registers in [self.top, *self.engines]]
        self.release = 0

    def registers(self, hop):
        return self.nodes[hop].registers

    def step(self, valid, data, reset=False):
        """One ring_clk cycle: returns ring_out during the cycle, then clocks every node.

        reset is ring_rst_n asserted in this cycle. The nodes stay in reset for
        two more cycles after it, while the release passes the synchronizer.
        """
        if reset:
            self.release = RELEASE_CYCLES
        elif self.release:
            self.release -= 1
        else:
            output = self.nodes[-1].output
            inputs = [(valid, data)] + [node.output for node in self.nodes[:-1]]
            for node, (node_valid, node_data) in zip(self.nodes, inputs):
                node.clock(node_valid, node_data)
            return output

        for node in self.nodes:
            node.reset()
        return (0, 0)

    def run(self, cycles):
        """ring_out for a list of (valid, data, reset) input cycles."""
        return [self.step(valid, data, reset) for valid, data, reset in cycles]


def frame(hop, address, data=0, write=False):
    return [hop & 0xFF, (int(write) << 7) | (address & 0x7F), data & 0xFF]


class CoreSettings:
    """Core side of the settings transfer, which applies a word at a packet start."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.held = None
        self.active = None

    @property
    def ready(self):
        return self.held is not None

    def receive(self, word):
        self.held = word

    def packet_start(self):
        if self.held is None:
            raise RuntimeError("a packet cannot start before the settings have arrived")
        self.active = self.held
        return self.active
