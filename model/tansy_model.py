#!/usr/bin/env python3
"""Transaction-level reference model of one tansy-ecc lane."""

import argparse
import random
import sys

WORDS = 4
DATA_BITS = 64
CHECK_BITS = 8
CODE_BITS = DATA_BITS + CHECK_BITS
WORD_MASK = (1 << DATA_BITS) - 1

CLEAN = 0
CORRECTED = 1
POISONED = 2
RESERVED = 3

SLOTS = 256
RETRY_DEPTH = 16


def weight(value):
    return bin(value).count("1")


# Check matrix columns

def build_data_columns():
    weight_three = sorted(value for value in range(256) if weight(value) == 3)
    weight_five = []
    for i in range(8):
        pattern = (1 << i) | (1 << ((i + 1) % 8)) | (1 << ((i + 3) % 8))
        weight_five.append(~pattern & 0xFF)
    return weight_three + weight_five


DATA_COLUMNS = build_data_columns()
CHECK_COLUMNS = [1 << j for j in range(CHECK_BITS)]
COLUMNS = DATA_COLUMNS + CHECK_COLUMNS
DATA_BIT_OF_COLUMN = {column: bit for bit, column in enumerate(DATA_COLUMNS)}


def encode(data):
    check = 0
    for bit in range(DATA_BITS):
        if (data >> bit) & 1:
            check ^= DATA_COLUMNS[bit]
    return check


def decode(data, check):
    """Return (data out, status, syndrome) for one 72-bit word."""
    syndrome = encode(data) ^ check
    if syndrome == 0:
        return data, CLEAN, syndrome
    if syndrome in DATA_BIT_OF_COLUMN:
        return data ^ (1 << DATA_BIT_OF_COLUMN[syndrome]), CORRECTED, syndrome
    if weight(syndrome) == 1:
        return data, CORRECTED, syndrome
    return data, POISONED, syndrome


def flip(data, check, position):
    """Flip codeword bit `position` (0..63 data, 64..71 check)."""
    if position < DATA_BITS:
        return data ^ (1 << position), check
    return data, check ^ (1 << (position - DATA_BITS))


def encode_sector(words):
    return [(word, encode(word)) for word in words]


# Lane state

class ProtocolError(Exception):
    """The event sequence breaks a rule the scheduler or PHY must keep."""


class Entry:
    def __init__(self, slot, address):
        self.state = "LOAD"
        self.slot = slot
        self.address = address
        self.accepted = False

    def __repr__(self):
        return f"Entry({self.state}, slot={self.slot}, address={self.address:#x}, accepted={self.accepted})"


class Lane:
    COUNTERS = ("clean", "corrected", "retried", "poisoned", "cancelled", "overflow", "stray")

    def __init__(self, retry_depth=RETRY_DEPTH, slots=SLOTS):
        self.slots = slots
        self.slot_state = ["FREE"] * slots
        self.poison_all = [False] * slots
        self.address = [0] * slots
        self.buffer = [None] * slots
        self.head = 0
        self.tail = 0
        self.entries = [None] * retry_depth
        self.retry_register = None
        self.clear()

    def clear(self):
        self.counters = dict.fromkeys(self.COUNTERS, 0)
        self.log_status = 0
        self.log_syndrome = 0

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    # Allocation

    def holding_entry(self, slot):
        for index, entry in enumerate(self.entries):
            if entry is not None and entry.slot == slot:
                return index
        return None

    def alloc_ready(self):
        return self.slot_state[self.tail] == "FREE" and self.holding_entry(self.tail) is None

    def allocate(self, address):
        if not self.alloc_ready():
            raise ProtocolError(f"allocate while alloc_ready is low (tail {self.tail})")
        slot = self.tail
        self.slot_state[slot] = "WAIT"
        self.poison_all[slot] = False
        self.address[slot] = address
        self.buffer[slot] = None
        self.tail = (self.tail + 1) % self.slots
        return slot

    # Sector arrival

    def sector(self, slot, words, severity=0):
        """Take one sector (four (data, check) pairs) and return how it was handled."""
        for index, entry in enumerate(self.entries):
            if entry is not None and entry.slot == slot and entry.state == "CANCELLED":
                self.entries[index] = None
                return "dropped"

        for index, entry in enumerate(self.entries):
            if entry is not None and entry.slot == slot and entry.state == "SENT" and entry.accepted:
                entry.state = "RETURNED"
                self.merge(slot, words, severity, reread=True)
                self.entries[index] = None
                return "reread"

        if self.slot_state[slot] == "WAIT" and self.holding_entry(slot) is None:
            return self.merge(slot, words, severity, reread=False)

        self.count("stray")
        return "stray"

    def merge(self, slot, words, severity, reread):
        corrected_data = []
        uncorrectable = 0
        corrected = 0
        syndromes = 0
        for w, (data, check) in enumerate(words):
            data_out, status, syndrome = decode(data, check)
            corrected_data.append(data_out)
            syndromes |= syndrome << (8 * w)
            if status == POISONED:
                uncorrectable |= 1 << w
            elif status == CORRECTED:
                corrected |= 1 << w

        if uncorrectable or severity == 3:
            poison = uncorrectable if uncorrectable else 0xF
            klass = POISONED
            free_index = None if reread else self.free_entry()
            if not reread and free_index is not None:
                outcome = "retry"
                self.slot_state[slot] = "RETRY"
                self.entries[free_index] = Entry(slot, self.address[slot])
                self.count("retried")
            else:
                outcome = "poisoned"
                self.slot_state[slot] = "DONE"
                self.count("poisoned")
                if not reread:
                    outcome = "overflow"
                    self.count("overflow")
        elif corrected or severity in (1, 2):
            poison = 0
            klass = CORRECTED
            outcome = "corrected"
            self.slot_state[slot] = "DONE"
            self.count("corrected")
        else:
            poison = 0
            klass = CLEAN
            outcome = "clean"
            self.slot_state[slot] = "DONE"
            self.count("clean")

        self.buffer[slot] = (corrected_data, poison, klass)
        if klass != CLEAN:
            self.log_status = ((1 << 31) | (int(reread) << 30) | (klass << 28) | (severity << 26)
                               | (uncorrectable << 20) | (corrected << 16) | slot)
            self.log_syndrome = syndromes
        return outcome

    def free_entry(self):
        for index, entry in enumerate(self.entries):
            if entry is None:
                return index
        return None

    # Retry port

    def step(self):
        """Advance LOAD entries to REQUEST and load the retry output register."""
        for entry in self.entries:
            if entry is not None and entry.state == "LOAD":
                entry.state = "REQUEST"
        if self.retry_register is None:
            for index, entry in enumerate(self.entries):
                if entry is not None and entry.state == "REQUEST":
                    entry.state = "SENT"
                    self.retry_register = (index, entry.address, entry.slot)
                    break

    def retry_request(self):
        """The (address, slot) shown with retry_valid, or None."""
        if self.retry_register is None:
            return None
        return self.retry_register[1:]

    def accept_retry(self):
        if self.retry_register is None:
            raise ProtocolError("retry_ready taken with retry_valid low")
        index, address, slot = self.retry_register
        self.entries[index].accepted = True
        self.retry_register = None
        return address, slot

    # Write snoop

    def write(self, address):
        for slot in range(self.slots):
            if self.slot_state[slot] == "WAIT" and self.address[slot] == address:
                raise ProtocolError(f"write to {address:#x} while slot {slot} waits for its read")
        cancels = 0
        for index, entry in enumerate(self.entries):
            if entry is None or entry.address != address:
                continue
            if entry.state not in ("LOAD", "REQUEST", "SENT"):
                continue
            self.slot_state[entry.slot] = "DONE"
            self.poison_all[entry.slot] = True
            cancels += 1
            if entry.state == "SENT":
                entry.state = "CANCELLED"
            else:
                self.entries[index] = None
        self.count("cancelled", cancels)
        return cancels

    # Retire

    def retire(self):
        """Retire the head slot if it is DONE: (slot, words, poison, class) or None."""
        slot = self.head
        if self.slot_state[slot] != "DONE":
            return None
        data, poison, klass = self.buffer[slot]
        if self.poison_all[slot]:
            poison = 0xF
            klass = POISONED
        self.slot_state[slot] = "FREE"
        self.head = (self.head + 1) % self.slots
        return slot, list(data), poison, klass

    def drain(self):
        retired = []
        while True:
            record = self.retire()
            if record is None:
                return retired
            retired.append(record)

    # Register view

    def register(self, index):
        if index < len(self.COUNTERS):
            return self.counters[self.COUNTERS[index]]
        if index == 8:
            return self.log_status
        if index == 9:
            return self.log_syndrome
        return 0


# Code checks

KNOWN_VECTORS = [
    (0x0000000000000000, 0x00),
    (0x0123456789ABCDEF, 0xA9),
    (0x0000000000000001, 0x07),
    (0x0100000000000000, 0xF4),
    (0x8000000000000000, 0x7A),
]


def check_code(failures):
    if len(set(COLUMNS)) != CODE_BITS:
        failures.append("columns are not distinct")
    if any(column == 0 or weight(column) % 2 == 0 for column in COLUMNS):
        failures.append("a column has even weight")
    weights = sorted(weight(column) for column in DATA_COLUMNS)
    if weights != [3] * 56 + [5] * 8:
        failures.append("data columns are not 56 of weight 3 and 8 of weight 5")
    for row in range(CHECK_BITS):
        ones = sum((column >> row) & 1 for column in COLUMNS)
        if ones != 27:
            failures.append(f"row {row} has weight {ones}, not 27")
    if DATA_COLUMNS[:5] != [0x07, 0x0B, 0x0D, 0x0E, 0x13]:
        failures.append("first data columns differ from 07 0b 0d 0e 13")
    if DATA_COLUMNS[56:] != [0xF4, 0xE9, 0xD3, 0xA7, 0x4F, 0x9E, 0x3D, 0x7A]:
        failures.append("weight-5 columns differ from f4 e9 d3 a7 4f 9e 3d 7a")
    for data, check in KNOWN_VECTORS:
        if encode(data) != check:
            failures.append(f"{data:016x}: check {encode(data):02x}, expected {check:02x}")

    words = [0, WORD_MASK, 0x0123456789ABCDEF, 0xAAAAAAAAAAAAAAAA, 0x8000000000000001]
    generator = random.Random(72)
    words += [generator.getrandbits(DATA_BITS) for _ in range(3)]
    for data in words:
        check = encode(data)
        if decode(data, check) != (data, CLEAN, 0):
            failures.append(f"{data:016x}: clean word not clean")
        for position in range(CODE_BITS):
            bad_data, bad_check = flip(data, check, position)
            result, status, _ = decode(bad_data, bad_check)
            if status != CORRECTED or result != data:
                failures.append(f"{data:016x}: single error at {position} not corrected")
        pairs = 0
        for first in range(CODE_BITS):
            for second in range(first + 1, CODE_BITS):
                bad_data, bad_check = flip(*flip(data, check, first), second)
                result, status, _ = decode(bad_data, bad_check)
                pairs += 1
                if status != POISONED or result != bad_data:
                    failures.append(f"{data:016x}: double error at {first},{second} not detected")
        if pairs != 2556:
            failures.append(f"{pairs} double-error pairs checked, not 2556")


# Scenario checks

def sector_words(seed, errors=(), check_errors=()):
    """Four encoded words with single flips at (word, data bit) or (word, check bit)."""
    generator = random.Random(seed)
    data = [generator.getrandbits(DATA_BITS) for _ in range(WORDS)]
    words = encode_sector(data)
    for w, bit in errors:
        words[w] = flip(*words[w], bit)
    for w, bit in check_errors:
        words[w] = flip(*words[w], DATA_BITS + bit)
    return data, words


def expect(failures, name, got, wanted):
    if got != wanted:
        failures.append(f"{name}: got {got!r}, expected {wanted!r}")


def scenario_merge_classes(failures):
    lane = Lane()
    slots = [lane.allocate(0x100 + i) for i in range(5)]
    clean_data, clean = sector_words(1)
    fixed_data, fixed = sector_words(2, errors=[(1, 17)])
    checkbit_data, checkbit = sector_words(3, check_errors=[(3, 5)])
    quiet_data, quiet = sector_words(4)
    mild_data, mild = sector_words(5)

    # arrival out of order, retire in order
    expect(failures, "merge: severity 2", lane.sector(slots[4], mild, severity=2), "corrected")
    expect(failures, "merge: clean", lane.sector(slots[0], clean), "clean")
    expect(failures, "merge: data error", lane.sector(slots[1], fixed), "corrected")
    expect(failures, "merge: check error", lane.sector(slots[2], checkbit, severity=0), "corrected")
    expect(failures, "merge: severity 1", lane.sector(slots[3], quiet, severity=1), "corrected")
    retired = lane.drain()
    expect(failures, "merge: order", [record[0] for record in retired], slots)
    expect(failures, "merge: clean record", retired[0][1:], (clean_data, 0, CLEAN))
    expect(failures, "merge: corrected data", retired[1][1:], (fixed_data, 0, CORRECTED))
    expect(failures, "merge: check-bit data", retired[2][1:], (checkbit_data, 0, CORRECTED))
    expect(failures, "merge: counters", [lane.register(i) for i in range(8)], [1, 4, 0, 0, 0, 0, 0, 0])
    expect(failures, "merge: log slot", lane.log_status & 0xFF, slots[3])
    expect(failures, "merge: log class", (lane.log_status >> 28) & 3, CORRECTED)


def scenario_retry_then_clean(failures):
    lane = Lane()
    slot = lane.allocate(0x2A0)
    data, bad = sector_words(10, errors=[(2, 3), (2, 40)])
    expect(failures, "retry: first", lane.sector(slot, bad), "retry")
    expect(failures, "retry: log", lane.log_status, (1 << 31) | (POISONED << 28) | (0b0100 << 20) | slot)
    expect(failures, "retry: not retirable", lane.retire(), None)
    expect(failures, "retry: no request before step", lane.retry_request(), None)
    lane.step()
    expect(failures, "retry: request", lane.retry_request(), (0x2A0, slot))
    expect(failures, "retry: stray before accept", lane.sector(slot, encode_sector(data)), "stray")
    lane.accept_retry()
    expect(failures, "retry: reread", lane.sector(slot, encode_sector(data)), "reread")
    expect(failures, "retry: duplicate after merge", lane.sector(slot, encode_sector(data)), "stray")
    expect(failures, "retry: retire", lane.retire(), (slot, data, 0, CLEAN))
    expect(failures, "retry: counters", [lane.register(i) for i in range(7)], [1, 0, 1, 0, 0, 0, 2])
    expect(failures, "retry: entry freed", lane.entries, [None] * RETRY_DEPTH)


def scenario_reread_fails(failures):
    lane = Lane()
    slot = lane.allocate(0x33)
    _, first = sector_words(20, errors=[(0, 1), (0, 2)])
    data, second = sector_words(20, errors=[(3, 9), (3, 70 - DATA_BITS)])
    lane.sector(slot, first)
    lane.step()
    lane.step()
    lane.accept_retry()
    expect(failures, "reread fails: outcome", lane.sector(slot, second), "reread")
    record = lane.retire()
    expect(failures, "reread fails: mask", record[2:], (0b1000, POISONED))
    expect(failures, "reread fails: good words", record[1][:3], data[:3])
    expect(failures, "reread fails: log reread bit", (lane.log_status >> 30) & 1, 1)
    expect(failures, "reread fails: counters", [lane.register(i) for i in range(7)], [0, 0, 1, 1, 0, 0, 0])


def scenario_severity_three(failures):
    lane = Lane()
    slot = lane.allocate(0x44)
    data, words = sector_words(30)
    expect(failures, "severity 3: first", lane.sector(slot, words, severity=3), "retry")
    lane.step()
    lane.accept_retry()
    lane.sector(slot, words, severity=3)
    expect(failures, "severity 3: all words", lane.retire(), (slot, data, 0xF, POISONED))


def scenario_overflow(failures):
    lane = Lane(retry_depth=2)
    slots = [lane.allocate(0x10 * i) for i in range(3)]
    _, bad = sector_words(40, errors=[(1, 5), (1, 6)])
    outcomes = [lane.sector(slot, bad) for slot in slots]
    expect(failures, "overflow: outcomes", outcomes, ["retry", "retry", "overflow"])
    expect(failures, "overflow: counters", [lane.register(i) for i in range(7)], [0, 0, 2, 1, 0, 1, 0])
    expect(failures, "overflow: head waits", lane.retire(), None)


def scenario_cancel_load_and_request(failures):
    lane = Lane()
    first = lane.allocate(0x500)
    second = lane.allocate(0x600)
    third = lane.allocate(0x700)
    _, bad = sector_words(50, errors=[(0, 0), (0, 63)])
    received = [data for data, _ in bad]
    lane.sector(first, bad)
    lane.sector(second, bad)
    expect(failures, "cancel load: count", lane.write(0x500), 1)
    expect(failures, "cancel load: freed", lane.entries[0], None)
    lane.step()
    lane.sector(third, bad)
    lane.step()
    expect(failures, "cancel request: second on port", lane.retry_request(), (0x600, second))
    expect(failures, "cancel request: count", lane.write(0x700), 1)
    expect(failures, "cancel request: freed", lane.holding_entry(third), None)
    expect(failures, "cancel: poison all", lane.retire(), (first, received, 0xF, POISONED))
    expect(failures, "cancel: counters", [lane.register(i) for i in range(7)], [0, 0, 3, 0, 2, 0, 0])


def scenario_cancel_sent(failures):
    for accepted in (False, True):
        name = "cancel sent accepted" if accepted else "cancel sent"
        lane = Lane(retry_depth=2, slots=4)
        slot = lane.allocate(0x80)
        data, bad = sector_words(60, errors=[(2, 8), (2, 9)])
        received = [word for word, _ in bad]
        lane.sector(slot, bad)
        lane.step()
        if accepted:
            lane.accept_retry()
        expect(failures, f"{name}: count", lane.write(0x80), 1)
        expect(failures, f"{name}: state", lane.entries[0].state, "CANCELLED")
        if not accepted:
            expect(failures, f"{name}: request held", lane.retry_request(), (0x80, slot))
            lane.accept_retry()
        expect(failures, f"{name}: retire", lane.retire(), (slot, received, 0xF, POISONED))
        for other in range(3):
            lane.allocate(0x90 + other)
        expect(failures, f"{name}: slot held", lane.alloc_ready(), False)
        expect(failures, f"{name}: reread dropped", lane.sector(slot, encode_sector(data)), "dropped")
        expect(failures, f"{name}: slot released", lane.alloc_ready(), True)
        expect(failures, f"{name}: counters", [lane.register(i) for i in range(7)], [0, 0, 1, 0, 1, 0, 0])


def scenario_shared_address(failures):
    lane = Lane()
    slots = [lane.allocate(0xABC) for _ in range(2)]
    _, bad = sector_words(70, errors=[(3, 0), (3, 1)])
    for slot in slots:
        lane.sector(slot, bad)
    lane.step()
    expect(failures, "shared address: cancels", lane.write(0xABC), 2)
    expect(failures, "shared address: states", [entry and entry.state for entry in lane.entries[:2]], ["CANCELLED", None])
    expect(failures, "shared address: late write", lane.write(0xABC), 0)
    expect(failures, "shared address: counter", lane.register(4), 2)


def scenario_strays(failures):
    lane = Lane()
    _, words = sector_words(80)
    expect(failures, "stray: free slot", lane.sector(7, words), "stray")
    slot = lane.allocate(0x1)
    lane.sector(slot, words)
    expect(failures, "stray: done slot", lane.sector(slot, words), "stray")
    expect(failures, "stray: nothing changed", lane.slot_state[:2], ["DONE", "FREE"])
    expect(failures, "stray: counter", lane.register(6), 2)


def scenario_scheduler_rule(failures):
    lane = Lane()
    lane.allocate(0x77)
    try:
        lane.write(0x77)
        failures.append("scheduler rule: write to a waiting read accepted")
    except ProtocolError:
        pass
    try:
        lane.accept_retry()
        failures.append("scheduler rule: accept without request accepted")
    except ProtocolError:
        pass


def scenario_alloc_and_clear(failures):
    lane = Lane(slots=4)
    for i in range(4):
        lane.allocate(i)
    expect(failures, "alloc: full", lane.alloc_ready(), False)
    _, words = sector_words(90, errors=[(0, 3)])
    lane.sector(1, words)
    expect(failures, "alloc: head not done", lane.retire(), None)
    lane.sector(0, words)
    expect(failures, "alloc: two retire", len(lane.drain()), 2)
    expect(failures, "alloc: ready again", lane.alloc_ready(), True)
    lane.clear()
    expect(failures, "clear: registers", [lane.register(i) for i in range(64)], [0] * 64)


SCENARIOS = [
    scenario_merge_classes,
    scenario_retry_then_clean,
    scenario_reread_fails,
    scenario_severity_three,
    scenario_overflow,
    scenario_cancel_load_and_request,
    scenario_cancel_sent,
    scenario_shared_address,
    scenario_strays,
    scenario_scheduler_rule,
    scenario_alloc_and_clear,
]


def run_checks():
    failures = []
    check_code(failures)
    for scenario in SCENARIOS:
        try:
            scenario(failures)
        except Exception as error:
            failures.append(f"{scenario.__name__}: {type(error).__name__}: {error}")
    for failure in failures:
        print("FAIL", failure)
    print(f"{'FAIL' if failures else 'PASS'}: code and {len(SCENARIOS)} scenarios, {len(failures)} failures")
    return 1 if failures else 0


def print_vectors(count):
    words = [0, WORD_MASK, 0x0123456789ABCDEF, 0xFEDCBA9876543210, 0x5555555555555555, 0xAAAAAAAAAAAAAAAA]
    words += [1 << bit for bit in (0, 55, 56, 63)]
    generator = random.Random(2024)
    while len(words) < count:
        words.append(generator.getrandbits(DATA_BITS))
    for data in words[:count]:
        print(f"{data:016x} {encode(data):02x}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="run the code and scenario checks")
    parser.add_argument("--vectors", type=int, metavar="N", help="print N data/check pairs in hex")
    parser.add_argument("--columns", action="store_true", help="print the 72 columns of the check matrix")
    arguments = parser.parse_args()

    status = 0
    if arguments.check:
        status = run_checks()
    if arguments.vectors:
        print_vectors(arguments.vectors)
    if arguments.columns:
        for bit, column in enumerate(COLUMNS):
            name = f"d{bit}" if bit < DATA_BITS else f"c{bit - DATA_BITS}"
            print(f"{name:>3} {column:02x}")
    if not (arguments.check or arguments.vectors or arguments.columns):
        parser.print_help()
        status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())
