#!/usr/bin/env python3
"""Symi-DE reference model.

A transaction-level model of what the Symi-DE interface specification defines at the ports: packet
decoding on the doorbell stream, the producer, release and fetch indices of each queue, the limits on
prefetching, the context word, the stamping of beat 0 and the per-destination sequence numbers.

Use in the testbench:
  * "python3 model/symi_de_model.py cases tests/cases" writes config_packets.hex and config_expect.hex,
    the packet stream of the config run and the indices that every queue must hold after it. The
    testbench sends the stream, checks its own packet mirror against the expected indices, and then
    checks the engine against the mirror.
  * The testbench scoreboard applies the rules of Queue, Engine.accept and stamp_beat0 below, one for
    one. "python3 model/symi_de_model.py check" runs the model's own examples of those rules.
"""

import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

NUM_QUEUES = 256
INDEX_MASK = 0xFFFF
SEQUENCE_MASK = 0xFFFFFF
HOLD_LIMIT = 15
FETCH_AHEAD_LIMIT = 4
HELD_LIMIT = 8
BUFFER_SLOTS = 64

OP_DOORBELL = 1
OP_CONTEXT_BASE = 2
OP_WRITE_QUEUE = 3
OP_ENABLE = 4
OP_DISABLE = 5
PACKET_WORDS = {OP_DOORBELL: 1, OP_CONTEXT_BASE: 2, OP_WRITE_QUEUE: 2, OP_ENABLE: 1, OP_DISABLE: 1}

# testbench notes on a word: 0 follows the drop rule, 1 expects a drop, 2 expects the write to apply
NOTE_RULE = 0


def distance(later, earlier):
    """How far index later is ahead of index earlier, in 16-bit counter arithmetic."""
    return (later - earlier) & INDEX_MASK


def ahead(later, earlier):
    """True when later is strictly ahead of earlier."""
    gap = distance(later, earlier)
    return 0 < gap < 0x8000


def header(opcode, queue, hold=0, index=0, noise=0):
    """A header word with the reserved bits taken from noise."""
    word = noise & ~((0xF << 60) | (1 << 56) | (0x1FF << 32) | 0xFFFF)
    word |= (opcode & 0xF) << 60
    word |= (queue & 0x1FF) << 32
    word |= (hold & 1) << 56
    word |= index & 0xFFFF
    return word & (2**64 - 1)


def state_word(base, size_code, dest, noise=0):
    """A queue state word: ring base bits 47:6, ring size code and destination context."""
    return ((noise & 3) << 62) | ((dest & 0xFFFF) << 46) | ((size_code & 0xF) << 42) | ((base >> 6) & (2**42 - 1))


@dataclass
class Queue:
    producer: int = 0
    release: int = 0
    fetch: int = 0
    out: int = 0
    enabled: bool = False
    base: int = 0
    size: int = 2
    dest: int = 0

    def doorbell(self, index, hold):
        """Producer index from the doorbell; release to it, or up to 15 behind it under hold."""
        self.producer = index
        if not hold:
            self.raise_release(index)
        elif distance(index, self.release) > HOLD_LIMIT and ahead(index, self.release):
            self.raise_release((index - HOLD_LIMIT) & INDEX_MASK)

    def raise_release(self, index):
        """The release index never moves back."""
        if ahead(index, self.release):
            self.release = index

    def write(self, word):
        self.base = (word & (2**42 - 1)) << 6
        code = (word >> 42) & 0xF
        self.size = 1 << (code or 1)
        self.dest = (word >> 46) & 0xFFFF
        self.producer = self.release = self.fetch = self.out = 0

    def disable(self):
        self.enabled = False
        self.raise_release(self.producer)

    def slot_address(self, index):
        return self.base + 64 * (index % self.size)

    def may_fetch(self, count):
        """A read of count descriptors from the fetch index keeps every fetch rule of one queue."""
        slot = self.fetch % self.size
        beyond = distance((self.fetch + count) & INDEX_MASK, self.release)
        spans = ahead(self.release, self.fetch) and ahead((self.fetch + count) & INDEX_MASK, self.release)
        return (1 <= count <= 4 and slot + count <= self.size
                and distance(self.producer, self.fetch) >= count
                and not (0 < beyond < 0x8000 and beyond > FETCH_AHEAD_LIMIT)
                and not spans)

    def may_leave(self, index):
        """A descriptor may leave when it is the next in ring order and below the release index."""
        return index == self.out and ahead(self.release, index)


@dataclass
class Engine:
    queues: list = field(default_factory=lambda: [Queue() for _ in range(NUM_QUEUES)])
    context_base: int = 0
    partial: list = field(default_factory=list)
    dropped: int = 0

    def accept(self, word, last):
        """One word accepted on the doorbell stream; a packet takes effect on its last word."""
        self.partial.append(word)
        if last:
            packet, self.partial = self.partial, []
            self.apply(packet)

    def host_reset(self):
        self.partial = []

    def apply(self, packet):
        opcode = (packet[0] >> 60) & 0xF
        if PACKET_WORDS.get(opcode) != len(packet):
            self.dropped += 1
            return
        if opcode == OP_CONTEXT_BASE:
            self.context_base = packet[1] & ~0xF
            return
        number = (packet[0] >> 32) & 0x1FF
        if number >= NUM_QUEUES:
            self.dropped += 1
            return
        queue = self.queues[number]
        if opcode == OP_DOORBELL:
            queue.doorbell(packet[0] & 0xFFFF, (packet[0] >> 56) & 1)
        elif opcode == OP_WRITE_QUEUE:
            if queue.enabled:
                self.dropped += 1
            else:
                queue.write(packet[1])
        elif opcode == OP_ENABLE:
            queue.enabled = True
        elif opcode == OP_DISABLE:
            queue.disable()

    def context_address(self, ctx):
        return self.context_base + 16 * ctx


def stamp_beat0(host_bytes, pending, sequence, ctx, queue, error, context_word):
    """Beat 0 as sent: host bytes 0-31 with their low 168 bits replaced."""
    low = (pending & 0xFF) | ((sequence & SEQUENCE_MASK) << 8) | ((ctx & 0xFFFF) << 32)
    low |= (queue & 0x1FF) << 48
    low |= (error & 1) << 57
    low |= (context_word >> 24) << 64
    return (host_bytes & ~(2**168 - 1) & (2**256 - 1)) | low


def next_sequence(sequence):
    return (sequence + 1) & SEQUENCE_MASK


# config run case ------------------------------------------------------------------------------------

CONFIG_QUEUES = list(range(0, 16)) + list(range(112, 144)) + list(range(240, 256))
# Queue numbers past NUM_QUEUES whose likely aliases (low eight bits, minus 128) are configured
OUT_OF_RANGE = list(range(256, 272)) + list(range(368, 400)) + list(range(496, 512))
RING_SLOTS = 64


def config_case(seed=7):
    """The packet stream of the config run and the engine's queue indices after it."""
    rng = random.Random(seed)
    engine = Engine()
    for number in CONFIG_QUEUES:
        engine.queues[number].enabled = True
        engine.queues[number].size = RING_SLOTS
    words = []

    def send(packet_words):
        for position, word in enumerate(packet_words):
            last = position == len(packet_words) - 1
            words.append((NOTE_RULE, last, word))
            engine.accept(word, last)

    def noise():
        return rng.getrandbits(64)

    def room(queue, amount):
        return queue.producer + amount <= RING_SLOTS

    for _ in range(420):
        number = rng.choice(CONFIG_QUEUES)
        queue = engine.queues[number]
        kind = rng.choices(
            ["release", "repeat", "hold", "clamp", "disable", "enable", "write_enabled", "long_doorbell",
             "short_two_word", "long_one_word", "three_words", "unknown", "out_of_range"],
            [14, 4, 14, 2, 3, 4, 3, 3, 3, 3, 2, 6, 6])[0]
        if kind == "release" and room(queue, 3):
            send([header(OP_DOORBELL, number, 0, queue.producer + rng.randint(1, 3), noise())])
        elif kind == "repeat":
            send([header(OP_DOORBELL, number, 0, queue.producer, noise())])
        elif kind == "hold" and room(queue, 3):
            send([header(OP_DOORBELL, number, 1, queue.producer + rng.randint(1, 3), noise())])
        elif kind == "clamp" and room(queue, 18):
            send([header(OP_DOORBELL, number, 1, queue.producer + rng.randint(16, 18), noise())])
        elif kind == "disable":
            send([header(OP_DISABLE, number, rng.getrandbits(1), rng.getrandbits(16), noise())])
        elif kind == "enable":
            send([header(OP_ENABLE, number, rng.getrandbits(1), rng.getrandbits(16), noise())])
        elif kind == "write_enabled" and queue.enabled:
            other = state_word(0x0000_3000_0000_0000 + (number << 21), rng.randint(0, 15), rng.getrandbits(16), noise())
            send([header(OP_WRITE_QUEUE, number, 0, 0, noise()), other])
        elif kind == "long_doorbell" and room(queue, 12):
            inner = header(OP_DOORBELL, number, 0, queue.producer + 5, noise())
            send([header(OP_DOORBELL, number, 0, queue.producer + 6, noise()), inner])
        elif kind == "short_two_word":
            opcode = rng.choice([OP_ENABLE, OP_DISABLE])
            send([header(opcode, number, 0, 0, noise()), header(OP_DOORBELL, number, 0, queue.producer + 7, noise())])
        elif kind == "long_one_word":
            opcode = rng.choice([OP_CONTEXT_BASE, OP_WRITE_QUEUE])
            send([header(opcode, number, 0, 0, noise())])
        elif kind == "three_words":
            opcode = rng.choice([OP_CONTEXT_BASE, OP_WRITE_QUEUE, OP_DOORBELL])
            send([header(opcode, number, 0, queue.producer + 4, noise()),
                  noise(), header(OP_DISABLE, number, 0, 0, noise())])
        elif kind == "unknown":
            opcode = rng.choice([0, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15])
            packet = [header(opcode, number, 0, queue.producer + 9, noise())]
            if rng.random() < 0.4:
                packet.append(state_word(0x0000_3000_0000_0000, 3, rng.getrandbits(16), noise()))
            send(packet)
        elif kind == "out_of_range":
            target = rng.choice(OUT_OF_RANGE)
            opcode = rng.choice([OP_DOORBELL, OP_DOORBELL, OP_DISABLE, OP_ENABLE, OP_WRITE_QUEUE])
            packet = [header(opcode, target, rng.getrandbits(1), rng.randint(20, 60), noise())]
            if opcode == OP_WRITE_QUEUE:
                packet.append(state_word(0x0000_3000_0000_0000, 2, rng.getrandbits(16), noise()))
            send(packet)

    # leave every queue enabled so that released descriptors drain
    for number in CONFIG_QUEUES:
        send([header(OP_ENABLE, number, 0, 0, noise())])
    return words, engine


def write_cases(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    words, engine = config_case()
    command = "python3 model/symi_de_model.py cases tests/cases"
    lines = [f"// Generated by '{command}'; do not edit.",
             "// Config run stream: entry 0 is the word count, then {mark, note[1:0], last, data[63:0]} per word."]
    lines.append(f"{len(words):017x}")
    for note, last, word in words:
        lines.append(f"{(note << 1 | int(last)):01x}{word:016x}")
    (folder / "config_packets.hex").write_text("\n".join(lines) + "\n")

    lines = [f"// Generated by '{command}'; do not edit.",
             "// Queue indices after the config stream: entry 0 is the queue count, then {queue, producer, release, enabled} in 16-bit fields."]
    lines.append(f"{len(CONFIG_QUEUES):016x}")
    for number in CONFIG_QUEUES:
        queue = engine.queues[number]
        lines.append(f"{number:04x}{queue.producer:04x}{queue.release:04x}{int(queue.enabled):04x}")
    (folder / "config_expect.hex").write_text("\n".join(lines) + "\n")
    held = sum(distance(engine.queues[n].producer, engine.queues[n].release) for n in CONFIG_QUEUES)
    released = sum(engine.queues[n].release for n in CONFIG_QUEUES)
    print(f"config case: {len(words)} words, {engine.dropped} packets dropped, {released} released, {held} held")


def check():
    """Examples of the rules, each of which the testbench applies."""
    queue = Queue(enabled=True, size=64)
    queue.doorbell(4, 0)
    assert (queue.producer, queue.release) == (4, 4)
    queue.doorbell(8, 1)
    assert (queue.producer, queue.release) == (8, 4), "a hold doorbell keeps what is released"
    queue.doorbell(30, 1)
    assert queue.release == 15, "release trails the producer by at most 15"
    queue.doorbell(30, 0)
    assert queue.release == 30, "a repeated producer index without hold releases"
    queue.disable()
    assert queue.release == queue.producer and not queue.enabled

    queue = Queue(enabled=True, size=8, producer=10, release=2, fetch=5)
    assert queue.may_fetch(1) and not queue.may_fetch(2), "at most four beyond the release index"
    queue = Queue(enabled=True, size=8, producer=12, release=12, fetch=6)
    assert queue.may_fetch(2) and not queue.may_fetch(3), "a read never crosses the ring end"
    queue = Queue(enabled=True, size=64)
    queue.doorbell(17, 1)
    assert queue.release == 2 and queue.may_fetch(2) and not queue.may_fetch(3), "a read never spans the release index"
    queue.fetch = 2
    assert queue.may_fetch(4) and not queue.may_fetch(1 + FETCH_AHEAD_LIMIT), "held reads stay four beyond it"
    queue = Queue(enabled=True, size=64, producer=23, release=20, fetch=21)
    assert queue.may_fetch(2) and not queue.may_fetch(3), "a second held read stops at the producer index"
    queue = Queue(enabled=True, size=8, producer=29, release=21, fetch=22)
    assert queue.may_fetch(2) and not queue.may_fetch(3), "a second held read stops at the ring end"
    queue = Queue(enabled=True, size=32768)
    queue.doorbell(1 << 13, 0)
    assert queue.may_fetch(4) and queue.release == 1 << 13, "a producer index 8192 ahead gives work"

    engine = Engine()
    engine.accept(header(OP_DOORBELL, 3, 0, 5), False)
    engine.accept(header(OP_DOORBELL, 3, 0, 6), True)
    assert engine.queues[3].producer == 0 and engine.dropped == 1, "a two-word doorbell is dropped whole"
    engine.accept(header(OP_ENABLE, NUM_QUEUES), True)
    assert engine.dropped == 2
    engine.accept(header(9, 3, 0, 5), True)
    assert engine.dropped == 3 and engine.queues[3].producer == 0, "unknown opcodes are dropped"
    engine.accept(header(OP_CONTEXT_BASE, 0), False)
    engine.host_reset()
    engine.accept(header(OP_DOORBELL, 3, 0, 2), True)
    assert engine.context_base == 0 and engine.queues[3].producer == 2, "a host reset drops a partial packet"
    engine.accept(header(OP_CONTEXT_BASE, NUM_QUEUES + 5), False)
    engine.accept(0x1234_5678_9ABC_DEF7, True)
    assert engine.context_address(2) == 0x1234_5678_9ABC_DEF0 + 32, "the queue field of a context base is ignored"
    engine.queues[3].enabled = True
    engine.accept(header(OP_WRITE_QUEUE, 3), False)
    engine.accept(state_word(0x4000, 0, 9), True)
    assert engine.queues[3].dest == 0 and engine.dropped == 4, "write-queue to an enabled queue is dropped"
    engine.accept(header(OP_DISABLE, 3), True)
    engine.accept(header(OP_WRITE_QUEUE, 3), False)
    engine.accept(state_word(0x4000, 0, 9), True)
    assert (engine.queues[3].dest, engine.queues[3].size, engine.queues[3].producer) == (9, 2, 0)

    host = int.from_bytes(bytes(range(32)), "little")
    context_word = (0xABCDEF << 104) | (0x42 << 24) | 0x123456
    beat0 = stamp_beat0(host, 7, 0x123456, 0x0105, 300, 1, context_word)
    assert beat0 & 0xFF == 7 and (beat0 >> 8) & SEQUENCE_MASK == 0x123456
    assert (beat0 >> 32) & 0xFFFF == 0x0105 and (beat0 >> 48) & 0x1FF == 300 and (beat0 >> 57) & 0x7F == 1
    assert (beat0 >> 64) & (2**104 - 1) == context_word >> 24
    assert beat0 >> 168 == host >> 168, "host bytes 21 to 31 pass unchanged"
    assert next_sequence(SEQUENCE_MASK) == 0
    print("model check: all rules hold")


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "cases":
        write_cases(sys.argv[2])
    elif len(sys.argv) == 2 and sys.argv[1] == "check":
        check()
    else:
        sys.exit("usage: symi_de_model.py cases FOLDER | check")
