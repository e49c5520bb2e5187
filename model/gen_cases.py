import argparse
import copy
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cmc_model import (BIN_BEATS_PER_BLOCK, CELLS_PER_BLOCK, CTRL, FRAMES_PER_BLOCK, WORDS_PER_BLOCK, CmcModel,
                       bin_beats, bm_address,
                       encode_levels, noisy_bins, p_address, program_beats, random_words, split_packets)

DEFAULT_OUT = Path(__file__).resolve().parent.parent / "tests" / "cases"

# hex digits per entry
WIDTHS = {"cfg": 11, "prg_in": 12, "lvl_out": 7, "bin_in": 9, "rd_out": 9}


def user_bits(channel=0, vertical=False, write_back=False, first_block=0):
    return channel | (int(vertical) << 1) | (int(write_back) << 2) | (first_block << 3)


def noisy_read_packet(rng, blocks, channel, beats=None):
    words = random_words(rng, WORDS_PER_BLOCK * blocks)
    bins = noisy_bins(encode_levels(words), rng)
    packet = bin_beats(bins, channel)
    return packet if beats is None else close_packet(packet[:beats])


def random_read_packet(rng, blocks, channel):
    bins = [rng.randrange(16) for _ in range(CELLS_PER_BLOCK * blocks)]
    return bin_beats(bins, channel)


def close_packet(beats):
    return beats[:-1] + [(1,) + tuple(beats[-1][1:])]


def table_writes(bm=None, p=None):
    writes = []
    if bm is not None:
        writes += [(bm_address(b, level), bm[b][level]) for b in range(16) for level in range(8)]
    if p is not None:
        writes += [(p_address(s, g), p[s][g]) for s in range(4) for g in range(4)]
    return writes


class Case:
    def __init__(self, name):
        self.name = name
        self.cfg = []
        self.program = []
        self.bins = []

    def expected(self):
        model = CmcModel()
        for address, data in self.cfg:
            model.apb_write(address, data)
        return model, model.run_program(self.program), model.run_read(self.bins)

    def write(self, out_dir):
        _, levels, words = self.expected()
        folder = out_dir / self.name
        folder.mkdir(parents=True, exist_ok=True)
        files = {
            "cfg": [(address << 32) | data for address, data in self.cfg],
            "prg_in": [(last << 44) | (user << 32) | data for last, user, data in self.program],
            "lvl_out": [(last << 25) | (user << 24) | data for last, user, data in levels],
            "bin_in": [(last << 33) | (user << 32) | data for last, user, data in self.bins],
            "rd_out": [(last << 33) | (user << 32) | data for last, user, data in words],
        }
        for stem, entries in files.items():
            width = WIDTHS[stem]
            lines = [f"{len(entries):0{width}x}"] + [f"{entry:0{width}x}" for entry in entries]
            (folder / f"{stem}.hex").write_text("\n".join(lines) + "\n")
        return {stem: len(entries) for stem, entries in files.items()}


# SENSITIVITY CHECKS
def program_outputs(model, packets):
    return [model.program_packet(packet) for packet in packets]


def map_changes_packet(model, packet, force_block=None, force_tag=None):
    # Score the packet once as the model sees it and once with the map forced readable. A case that claims a packet
    # ignores the map is only useful if reading the map would have changed its output.
    plain = copy.deepcopy(model)
    forced = copy.deepcopy(model)
    if force_tag is not None:
        forced.classmap.tag = force_tag
    for block in force_block or []:
        forced.classmap.valid[block] = True
    return plain.program_packet(packet) != forced.program_packet(packet)


def vertical_changes_packet(model, packet):
    without = [(last, user & ~2, data) for last, user, data in packet]
    return copy.deepcopy(model).program_packet(packet) != copy.deepcopy(model).program_packet(without)


def changed_blocks(model, packet, force_block=None):
    # Blocks whose level beats change when the packet is scored without the map, or with the given blocks forced
    # valid. The traceback spreads a change by a few frames at most, so this stands in for one run per block.
    first = (packet[0][1] >> 3) & 511
    plain = copy.deepcopy(model).program_packet(packet)
    if force_block is None:
        other = copy.deepcopy(model).program_packet([(last, user & ~2, data) for last, user, data in packet])
    else:
        forced = copy.deepcopy(model)
        for block in force_block:
            forced.classmap.valid[block] = True
        other = forced.program_packet(packet)
    beats = 2 * FRAMES_PER_BLOCK
    return {(first + n // beats) % 512 for n in range(len(plain)) if plain[n] != other[n]}


def replay(case, until, check):
    model = CmcModel()
    for address, data in case.cfg:
        model.apb_write(address, data)
    packets = split_packets(case.program)
    for index, packet in enumerate(packets):
        if index == until:
            return check(model, packet)
        model.program_packet(packet)
    raise IndexError(until)


# CASES
def workload():
    rng = random.Random(101)
    case = Case("workload")
    case.cfg = [(CTRL, 3)]
    for first in (0, 8, 0, 8):
        words = random_words(rng, WORDS_PER_BLOCK * 8)
        case.program += program_beats(words, user_bits(0, True, True, first))
    for n in range(8):
        case.bins += noisy_read_packet(rng, 5, n % 2)
    assert replay(case, 2, vertical_changes_packet)
    assert replay(case, 3, vertical_changes_packet)
    return case


def stalls():
    rng = random.Random(102)
    case = Case("stalls")
    bm = [[rng.randrange(32) for _ in range(8)] for _ in range(16)]
    p = [[rng.randrange(16) for _ in range(4)] for _ in range(4)]
    case.cfg = table_writes(bm, p) + [(CTRL, 3)]
    firsts = (0, 1, 2, 3, 4, 5, 6, 7, 509, 510, 511)
    users = [user_bits(int(rng.random() < 0.3), rng.random() < 0.6, rng.random() < 0.6, rng.choice(firsts))
             for _ in range(6)]

    # the last two packets write and then read across the end of the wordline
    users += [user_bits(0, False, True, 510), user_bits(0, True, False, 511)]
    for user in users:
        blocks = rng.randint(1, 4) if user >> 3 < 510 else 3
        words = random_words(rng, WORDS_PER_BLOCK * blocks)
        case.program += [(last, user if n == 0 else rng.getrandbits(12), data)
                         for n, (last, _, data) in enumerate(program_beats(words, user))]
    for _ in range(8):
        packet = random_read_packet(rng, rng.randint(1, 6), rng.randrange(2))
        case.bins += [(last, user if n == 0 else rng.getrandbits(1), data)
                      for n, (last, user, data) in enumerate(packet)]
    assert replay(case, 7, vertical_changes_packet)
    return case


def lengths():
    rng = random.Random(103)
    case = Case("lengths")
    case.cfg = [(CTRL, 3)]
    for n, (count, first) in enumerate(((23, 0), (46, 1), (115, 3), (30, 8), (23, 10))):
        case.program += program_beats(random_words(rng, count), user_bits(n % 2, first_block=first))
    for n, blocks in enumerate((1, 2, 5, 512)):
        case.bins += noisy_read_packet(rng, blocks, n % 2)
    case.bins += noisy_read_packet(rng, 2, 0, beats=40)
    case.bins += noisy_read_packet(rng, 1, 1)
    return case


def classmap():
    rng = random.Random(104)
    case = Case("classmap")
    case.cfg = [(CTRL, 3)]

    def add(blocks, first, channel=0, vertical=False, write_back=False, words=None):
        count = WORDS_PER_BLOCK * blocks if words is None else words
        case.program += program_beats(random_words(rng, count), user_bits(channel, vertical, write_back, first))

    # split wordline
    for first in (0, 2, 4, 6):
        add(2, first, write_back=True)
    add(8, 0, vertical=True, write_back=True)
    for first in range(8):
        add(1, first, vertical=True)

    # foreign tag
    add(2, 0, channel=1, write_back=True)
    add(2, 0, vertical=True)

    # errored write-back
    add(4, 0, write_back=True)
    add(2, 0, write_back=True, words=40)
    add(2, 2, vertical=True, write_back=True)
    add(2, 0, vertical=True)

    assert replay(case, 4, vertical_changes_packet)
    assert sum(replay(case, n, vertical_changes_packet) for n in range(5, 13)) >= 4
    assert replay(case, 14, lambda model, packet: map_changes_packet(model, packet, force_tag=0, force_block=[0, 1]))
    assert replay(case, 17, vertical_changes_packet)
    assert replay(case, 18, lambda model, packet: map_changes_packet(model, packet, force_block=[0, 1]))
    return case


def classmap_blocks():
    # Block b sits in the valid and pending masks by its three octal digits (b div 64, b div 8 mod 8, b mod 8). The
    # errored blocks form a Latin square, so every other block shares two digits with one of them in each way, and
    # the rewritten blocks form a second square that meets every errored block in the same way.
    rng = random.Random(109)
    case = Case("classmap_blocks")
    case.cfg = [(CTRL, 3)]
    errored = [64 * high + 8 * middle + (high + middle) % 8 for high in range(8) for middle in range(8)]
    rewritten = [64 * high + 8 * middle + (high + middle + 1) % 8 for high in range(8) for middle in range(8)]

    def add(blocks, first, vertical=False, write_back=False, words=None):
        count = WORDS_PER_BLOCK * blocks if words is None else words
        case.program += program_beats(random_words(rng, count), user_bits(0, vertical, write_back, first))

    add(512, 0, write_back=True)
    for block in errored:
        add(1, block, write_back=True, words=20)
    add(512, 0, vertical=True)
    for block in rewritten:
        add(1, block, write_back=True)
    for block in errored:
        add(1, block, vertical=True)

    everything = 65
    assert set(range(512)) - set(errored) <= replay(case, everything, changed_blocks)
    assert replay(case, everything, lambda model, packet: set(errored) <= changed_blocks(model, packet, errored))
    for n in range(len(errored)):
        index = everything + 1 + len(rewritten) + n
        assert replay(case, index, lambda model, packet: map_changes_packet(model, packet, force_block=[errored[n]]))
    return case


def detector():
    # Sticky transitions (31 to leave a group, 0 to stay) keep every survivor path in its own group, so the state
    # chosen at step 55 sets the levels of the whole segment. One marked cell in the core of each segment orders
    # the final metrics, on a background of bins whose metrics are all 0 or all 31 (the sums wrap).
    rng = random.Random(110)
    case = Case("detector")
    marks = [(3, 3, 0, 1), (1, 0, 2, 3), (0, 2, 1, 3), (2, 1, 3, 0), (1, 1, 0, 0), (0, 0, 1, 1), (2, 0, 0, 2),
             (9, 9, 0, 31)]
    bm = [[0] * 8, [31] * 8]
    for g0, g1, g2, g3 in marks:
        bm.append([g0, g1 + 2, g1, g1 + 1, g2 + 1, g2 + 1, g2, g3])
    bm += [[rng.randrange(32) for _ in range(8)] for _ in range(16 - len(bm))]
    p = [[0 if s == g else 31 for g in range(4)] for s in range(4)]
    case.cfg = table_writes(bm, p) + [(CTRL, 3)]

    cores = [40 * k + 8 for k in range(4)] + [160 + 40 * k + 8 for k in range(3)]
    for n in range(8):
        bins = [n % 2] * CELLS_PER_BLOCK
        for k, core in enumerate(cores):
            cell = core + rng.randrange(24)
            if cell < CELLS_PER_BLOCK:
                bins[cell] = 2 + (n + k) % len(marks)
        case.bins += bin_beats(bins, n % 2)
    return case


def ties():
    rng = random.Random(105)
    case = Case("ties")
    case.cfg = table_writes([[0] * 8 for _ in range(16)], [[0] * 4 for _ in range(4)]) + [(CTRL, 3)]

    def repeated(frame, blocks):
        stream = 0
        for k in range(16 * blocks):
            stream |= frame << (46 * k)
        return [(stream >> (32 * n)) & 0xFFFF_FFFF for n in range(WORDS_PER_BLOCK * blocks)]

    case.program += program_beats([0] * 46, user_bits(0, False, True, 0))
    case.program += program_beats(repeated(rng.getrandbits(46), 2), user_bits(0, True, True, 0))
    case.program += program_beats([0] * 23, user_bits(0, True, False, 1))
    case.program += program_beats(random_words(rng, 23), user_bits(1, False, False, 2))
    case.program += program_beats(repeated(rng.getrandbits(46), 1), user_bits(0, True, False, 0))
    case.bins += random_read_packet(rng, 1, 0)
    case.bins += random_read_packet(rng, 5, 1)
    return case


def reset_before():
    rng = random.Random(106)
    case = Case("reset_before")
    case.cfg = [(CTRL, 3)]
    for user in (user_bits(0, False, True, 0), user_bits(0, True, True, 0), user_bits(1, False, False, 4)):
        case.program += program_beats(random_words(rng, WORDS_PER_BLOCK * 4), user)
    for n in range(3):
        case.bins += noisy_read_packet(rng, 5, n % 2)
    return case


def reset_after():
    rng = random.Random(107)
    case = Case("reset_after")
    case.cfg = [(CTRL, 3)]
    for blocks, user in ((2, user_bits(0, True, True, 0)), (2, user_bits(0, True, True, 0)),
                         (1, user_bits(0, True, False, 1))):
        case.program += program_beats(random_words(rng, WORDS_PER_BLOCK * blocks), user)
    for n in range(2):
        case.bins += noisy_read_packet(rng, 1, n)
    assert replay(case, 1, vertical_changes_packet)
    return case


TABLE_CHANGES = [
    (p_address(0, 3), 2),
    (p_address(3, 0), 2),
    (p_address(1, 2), 3),
    (p_address(2, 1), 3),
    (bm_address(1, 0), 0),
    (bm_address(3, 1), 5),
    (bm_address(7, 3), 1),
    (bm_address(9, 4), 1),
    (bm_address(13, 7), 0),
    (bm_address(15, 7), 4),
]


def tables(name, changes):
    rng = random.Random(108)
    case = Case(name)
    case.cfg = changes + [(CTRL, 3)]
    for n in range(3):
        words = random_words(rng, WORDS_PER_BLOCK * 5)
        bins = noisy_bins(encode_levels(words), rng, weights=(5, 20, 50, 20, 5))
        case.bins += bin_beats(bins, n % 2)
    return case


def all_cases():
    cases = [workload(), stalls(), lengths(), classmap(), classmap_blocks(), ties(), reset_before(), reset_after(),
             tables("tables_a", []), tables("tables_b", TABLE_CHANGES), detector()]
    by_name = {case.name: case for case in cases}
    assert by_name["tables_a"].bins == by_name["tables_b"].bins
    assert by_name["tables_a"].expected()[2] != by_name["tables_b"].expected()[2]
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT)
    args = parser.parse_args()

    print(f"{'case':14} {'cfg':>5} {'prg_in':>7} {'lvl_out':>8} {'bin_in':>7} {'rd_out':>7}")
    for case in all_cases():
        counts = case.write(args.out)
        print(f"{case.name:14} {counts['cfg']:5} {counts['prg_in']:7} {counts['lvl_out']:8} "
              f"{counts['bin_in']:7} {counts['rd_out']:7}")


if __name__ == "__main__":
    main()
