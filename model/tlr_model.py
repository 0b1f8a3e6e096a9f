#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys
from dataclasses import dataclass, field

ADDRESS_BITS = 40
ADDRESS_MASK = (1 << ADDRESS_BITS) - 1
BEAT_BYTES = 32
LEAF_OFFSET = 1024
BINS = 16

# register map
REG_ID = 0x000
REG_CONTROL = 0x004
REG_STATUS = 0x008
REG_ERROR_STATUS = 0x00C
REG_ERROR_ADDR_LO = 0x010
REG_ERROR_ADDR_HI = 0x014
REG_BASE_FIRST = 0x020
REG_BASE_LAST = 0x05C
REG_BINS_DONE = 0x080
REG_TRIANGLES = 0x084
REG_READ_BEATS = 0x088
REG_CACHE_HITS = 0x08C
REG_CACHE_MISSES = 0x090

ID_VALUE = 0x544C5201
CONTROL_RESET = 0x0000000F
SLICE_ENABLE_MASK = 0xF
COUNTER_CLEAR_BIT = 1 << 8
WORD_MASK = 0xFFFFFFFF
BASE_LO_MASK = 0xFFFFFFE0
BASE_HI_MASK = 0xFF


def beat_address(address):
    return address & ADDRESS_MASK & ~(BEAT_BYTES - 1)


def lane(data, number):
    return (data >> (64 * number)) & ((1 << 64) - 1)


def set_bits(value, width):
    return [bit for bit in range(width) if (value >> bit) & 1]


class Memory:
    def __init__(self):
        self.beats = {}
        self.errors = set()

    def write_beat(self, address, data):
        if address & (BEAT_BYTES - 1):
            raise ValueError(f"beat address {address:#x} is not 32-byte aligned")
        self.beats[address & ADDRESS_MASK] = data & ((1 << 256) - 1)

    def write_word(self, address, value):
        if address & 7:
            raise ValueError(f"word address {address:#x} is not 8-byte aligned")
        base = beat_address(address)
        shift = 8 * (address & (BEAT_BYTES - 1))
        data = self.beats.get(base, 0)
        data &= ~(((1 << 64) - 1) << shift)
        data |= (value & ((1 << 64) - 1)) << shift
        self.beats[base] = data

    def set_error(self, address, error=True):
        if error:
            self.errors.add(beat_address(address))
        else:
            self.errors.discard(beat_address(address))

    def read_beat(self, address):
        address = beat_address(address)
        return self.beats.get(address, 0), address in self.errors


class MaskCache:
    LINES = 256

    def __init__(self):
        self.tags = [None] * self.LINES
        self.data = [0] * self.LINES

    @staticmethod
    def index(line_address):
        return (line_address >> 5) & 0xFF

    def flush(self):
        self.tags = [None] * self.LINES

    def lookup(self, line_address, memory):
        """Return (data, error, hit); a miss fills the line from memory."""
        slot = self.index(line_address)
        if self.tags[slot] == line_address:
            return self.data[slot], False, True
        data, error = memory.read_beat(line_address)

        # an error fill writes nothing, so the index keeps what it held
        if error:
            return 0, True, False
        self.tags[slot] = line_address
        self.data[slot] = data
        return data, False, False


@dataclass
class Descriptor:
    flush: int
    base_set: int
    group_tag: int
    bin_mask: int
    tree_base: int

    @classmethod
    def decode(cls, bin_data):
        return cls(
            flush=(bin_data >> 63) & 1,
            base_set=(bin_data >> 61) & 3,
            group_tag=(bin_data >> 59) & 3,
            bin_mask=(bin_data >> 43) & 0xFFFF,
            tree_base=(bin_data & ((1 << 30) - 1)) << 10,
        )

    def encode(self):
        return (
            (self.flush & 1) << 63
            | (self.base_set & 3) << 61
            | (self.group_tag & 3) << 59
            | (self.bin_mask & 0xFFFF) << 43
            | ((self.tree_base >> 10) & ((1 << 30) - 1))
        )


@dataclass
class Beat:
    last: int = 0
    empty: int = 0
    group_tag: int = 0
    bin: int = 0
    primitive: int = 0
    vertices: tuple = (0, 0, 0)

    def pack(self):
        return (
            self.last << 215
            | self.empty << 214
            | self.group_tag << 212
            | self.bin << 208
            | self.primitive << 192
            | self.vertices[2] << 128
            | self.vertices[1] << 64
            | self.vertices[0]
        )


@dataclass
class BinResult:
    bin: int
    beats: list


@dataclass
class DescriptorResult:
    descriptor: Descriptor
    bins: list = field(default_factory=list)


class TileListReader:
    def __init__(self, memory=None):
        self.memory = memory if memory is not None else Memory()
        self.cache = MaskCache()
        self.control = CONTROL_RESET
        self.index_base = [0] * 4
        self.vertex_base = [0] * 4
        self.error_flags = 0
        self.error_rid = 0
        self.error_sources = set()
        self.error_count = 0
        self.mask_errors_counted = False
        self.error_address = 0
        self.error_lines = set()
        self.bins_done = 0
        self.triangles = 0
        self.slice_reads = 0
        self.counted_hits = 0
        self.counted_misses = 0
        self.pending = []
        self.outputs = []

    # register port

    def write_register(self, address, data):
        address &= 0xFFC
        data &= WORD_MASK
        if address == REG_CONTROL:
            self.control = data & SLICE_ENABLE_MASK
            if data & COUNTER_CLEAR_BIT:
                self.clear_counters()
            self.drain()
        elif address == REG_ERROR_STATUS:
            self.error_flags &= ~(data & 3)
            if data & 1:
                self.error_lines = set()
            if not self.error_flags:
                self.error_sources = set()
        elif REG_BASE_FIRST <= address <= REG_BASE_LAST:
            base_set = (address - REG_BASE_FIRST) >> 4
            word = (address >> 2) & 3
            bases = self.index_base if word < 2 else self.vertex_base
            if word & 1:
                bases[base_set] = (bases[base_set] & 0xFFFFFFFF) | (data & BASE_HI_MASK) << 32
            else:
                bases[base_set] = (bases[base_set] & ~0xFFFFFFFF) | (data & BASE_LO_MASK)

    def read_register(self, address):
        """Return (value, care): bits outside care depend on timing the model does not keep."""
        address &= 0xFFC
        full = WORD_MASK
        if address == REG_ID:
            return ID_VALUE, full
        if address == REG_CONTROL:
            return self.control, full
        if address == REG_STATUS:
            if self.pending:
                return 1, 0x1
            return 0, full
        if address == REG_ERROR_STATUS:
            care = 0x3
            if self.error_sources == {"mask"}:
                care |= 0xE000
            if not self.mask_errors_counted:
                care |= 0xFFFF0000
            value = self.error_flags | self.error_rid << 8 | min(self.error_count, 0xFFFF) << 16
            return value, care
        if address in (REG_ERROR_ADDR_LO, REG_ERROR_ADDR_HI):
            care = full if len(self.error_lines) <= 1 else 0
            if address == REG_ERROR_ADDR_LO:
                return self.error_address & WORD_MASK, care
            return (self.error_address >> 32) & BASE_HI_MASK, care
        if REG_BASE_FIRST <= address <= REG_BASE_LAST:
            base_set = (address - REG_BASE_FIRST) >> 4
            word = (address >> 2) & 3
            base = self.index_base[base_set] if word < 2 else self.vertex_base[base_set]
            return (base >> 32 if word & 1 else base) & WORD_MASK, full
        if address == REG_BINS_DONE:
            return self.bins_done & WORD_MASK, full
        if address == REG_TRIANGLES:
            return self.triangles & WORD_MASK, full

        # fills and hits depend on how lookups of the slices overlap
        if address == REG_READ_BEATS:
            return (self.slice_reads + self.counted_misses) & WORD_MASK, 0
        if address == REG_CACHE_HITS:
            return self.counted_hits & WORD_MASK, 0
        if address == REG_CACHE_MISSES:
            return self.counted_misses & WORD_MASK, 0
        return 0, full

    @property
    def mask_lookups(self):
        """CACHE_HITS plus CACHE_MISSES, which does not depend on timing."""
        return self.counted_hits + self.counted_misses

    def clear_counters(self):
        self.bins_done = 0
        self.triangles = 0
        self.slice_reads = 0
        self.counted_hits = 0
        self.counted_misses = 0
        self.error_count = 0
        self.mask_errors_counted = False

    # error status

    def record_error(self, line_address=None):
        source = "slice" if line_address is None else "mask"
        if not self.error_flags:
            self.error_rid = 0x80 if source == "mask" else 0
        self.error_sources.add(source)
        self.error_count += 1
        if source == "slice":
            self.error_flags |= 2
            return

        # merged misses share one fill, so the count of mask errors depends on timing
        self.mask_errors_counted = True
        if not self.error_flags & 1:
            self.error_address = line_address
        self.error_lines.add(line_address)
        self.error_flags |= 1

    # descriptors

    def submit(self, bin_data):
        """Accept one descriptor, which binds the bases of its set at this point."""
        descriptor = Descriptor.decode(bin_data)
        bases = (self.index_base[descriptor.base_set], self.vertex_base[descriptor.base_set])
        self.pending.append((descriptor, bases))
        self.drain()

    def drain(self):
        while self.pending and self.control & SLICE_ENABLE_MASK:
            descriptor, bases = self.pending.pop(0)
            self.outputs.append(self.run(descriptor, bases))

    def take_outputs(self):
        outputs, self.outputs = self.outputs, []
        return outputs

    def run(self, descriptor, bases):
        if descriptor.flush:
            self.cache.flush()
        result = DescriptorResult(descriptor)
        for bin_number in set_bits(descriptor.bin_mask, BINS):
            beats = self.run_bin(descriptor, bases, bin_number)
            result.bins.append(BinResult(bin_number, beats))
            self.bins_done += 1
            self.triangles += len(beats)
        return result

    # reads

    def mask_word(self, tree_base, word):
        line_address = (tree_base + BEAT_BYTES * (word >> 2)) & ADDRESS_MASK
        data, error, hit = self.cache.lookup(line_address, self.memory)
        if hit:
            self.counted_hits += 1
        else:
            self.counted_misses += 1
        if error:
            self.record_error(line_address)
            return None
        return lane(data, word & 3)

    def slice_read(self, address):
        self.slice_reads += 1
        data, error = self.memory.read_beat(address)
        if error:
            self.record_error()
            return None
        return data

    def leaf_word(self, tree_base, middle, leaf):
        offset = 64 * middle + leaf
        return self.slice_read(tree_base + LEAF_OFFSET + BEAT_BYTES * offset)

    def index_triple(self, index_base, primitive):
        data = self.slice_read(index_base + BEAT_BYTES * (primitive >> 2))
        if data is None:
            return None
        entry = lane(data, primitive & 3)
        return entry & 0xFFFF, (entry >> 16) & 0xFFFF, (entry >> 32) & 0xFFFF

    def vertex_record(self, vertex_base, vertex):
        data = self.slice_read(vertex_base + BEAT_BYTES * (vertex >> 2))
        if data is None:
            return None
        return lane(data, vertex & 3)

    # one bin

    def hits(self, descriptor, bin_number):
        root = self.mask_word(descriptor.tree_base, 0)
        if root is None:
            return []
        primitives = []
        for middle in set_bits(root, 64):
            middle_mask = self.mask_word(descriptor.tree_base, middle + 1)
            if middle_mask is None:
                continue
            for leaf in set_bits(middle_mask, 64):
                coverage = self.leaf_word(descriptor.tree_base, middle, leaf)
                if coverage is None:
                    continue
                for j in range(16):
                    if (coverage >> (16 * j + bin_number)) & 1:
                        primitives.append(1024 * middle + 16 * leaf + j)
        return primitives

    def run_bin(self, descriptor, bases, bin_number):
        index_base, vertex_base = bases
        beats = []
        for primitive in self.hits(descriptor, bin_number):
            beat = Beat(group_tag=descriptor.group_tag, bin=bin_number, primitive=primitive)
            triple = self.index_triple(index_base, primitive)
            if triple is None:
                beat.empty = 1
                beats.append(beat)
                continue

            # all three reads are issued even when one of them fails
            records = [self.vertex_record(vertex_base, vertex) for vertex in triple]
            if None in records:
                beat.empty = 1
            else:
                beat.vertices = tuple(records)
            beats.append(beat)
        if not beats:
            beats.append(Beat(empty=1, group_tag=descriptor.group_tag, bin=bin_number))
        beats[-1].last = 1
        return beats


# hand-written cases


def number(text):
    return text if isinstance(text, int) else int(text, 0)


def expected_beat(fields, descriptor, bin_number, final):
    if "raw" in fields:
        return number(fields["raw"])
    beat = Beat(
        last=int(fields.get("last", final)),
        empty=int(fields.get("empty", False)),
        group_tag=descriptor.group_tag,
        bin=bin_number,
        primitive=number(fields.get("primitive", 0)),
        vertices=tuple(number(v) for v in fields.get("vertex", (0, 0, 0))),
    )
    return beat.pack()


def descriptor_data(fields):
    if "bin_data" in fields:
        return number(fields["bin_data"])
    return Descriptor(
        flush=number(fields.get("flush", 0)),
        base_set=number(fields.get("base_set", 0)),
        group_tag=number(fields.get("group_tag", 0)),
        bin_mask=number(fields["bin_mask"]),
        tree_base=number(fields["tree_base"]),
    ).encode()


def run_case(path):
    case = json.loads(path.read_text())
    block = TileListReader()
    failures = []
    expected_results = []
    for position, step in enumerate(case["steps"]):
        where = f"step {position}"
        if "memory" in step:
            address = number(step["memory"])
            for k, word in enumerate(step["words"]):
                block.memory.write_word(address + 8 * k, number(word))
        elif "error" in step:
            block.memory.set_error(number(step["error"]), step.get("set", True))
        elif "write" in step:
            block.write_register(number(step["write"]), number(step["data"]))
        elif "read" in step:
            value, care = block.read_register(number(step["read"]))
            if step.get("sequential"):
                care = WORD_MASK
            expect = number(step["expect"])
            if (value ^ expect) & care:
                failures.append(f"{where}: register {step['read']} reads {value:#010x}, expected {expect:#010x} (care {care:#010x})")
        elif "descriptor" in step:
            block.submit(descriptor_data(step["descriptor"]))
            if "expect" in step:
                expected_results.append((where, step["expect"]))
        else:
            failures.append(f"{where}: unknown step {sorted(step)}")

    results = block.take_outputs()
    if len(results) != len(expected_results):
        failures.append(f"{len(results)} descriptors ran, {len(expected_results)} expected")
    for result, (where, expect) in zip(results, expected_results):
        bins = [entry["bin"] for entry in expect]
        got_bins = [entry.bin for entry in result.bins]
        if bins != got_bins:
            failures.append(f"{where}: bins {got_bins}, expected {bins}")
            continue
        for entry, got in zip(expect, result.bins):
            beats = [
                expected_beat(fields, result.descriptor, entry["bin"], k == len(entry["beats"]) - 1)
                for k, fields in enumerate(entry["beats"])
            ]
            packed = [beat.pack() for beat in got.beats]
            if beats != packed:
                failures.append(
                    f"{where}: bin {entry['bin']} beats\n    got      "
                    + " ".join(f"{value:054x}" for value in packed)
                    + "\n    expected "
                    + " ".join(f"{value:054x}" for value in beats)
                )
    return failures


def self_test(directory):
    cases = sorted(directory.glob("*.json"))
    if not cases:
        print(f"no cases in {directory}")
        return 1
    passed = 0
    failed = 0
    for path in cases:
        try:
            failures = run_case(path)
        except (KeyError, ValueError) as error:
            failures = [f"malformed case: {error!r}"]
        if failures:
            failed += 1
            print(f"FAIL {path.name}")
            for line in failures:
                print(f"  {line}")
        else:
            passed += 1
            print(f"PASS {path.name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Mittenwald-TLR reference model")
    parser.add_argument("--self-test", action="store_true", help="run the hand-written cases")
    parser.add_argument(
        "--cases",
        type=pathlib.Path,
        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "model",
    )
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.cases)
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
