import random

# GEOMETRY
CELLS_PER_FRAME = 16
FRAMES_PER_BLOCK = 16
CELLS_PER_BLOCK = 256
WORDS_PER_BLOCK = 23
BIN_BEATS_PER_BLOCK = 32
BLOCKS_PER_WORDLINE = 512
BITLINES = CELLS_PER_BLOCK * BLOCKS_PER_WORDLINE
PAYLOAD_BITS = 46
PAYLOAD_MASK = (1 << PAYLOAD_BITS) - 1
METRIC_MODULUS = 1024
SEGMENT_CELLS = 40
SEGMENT_OVERLAP = 8
SEGMENT_STEPS = SEGMENT_CELLS + 2 * SEGMENT_OVERLAP

PATTERNS = (0x0000_0000_0000, 0x2AAA_AAAA_AAAA, 0x1C71_C71C_71C7, 0x36DB_6DB6_DB6D)

# cell classes, coded as in the class map
OTHER = 0
ERASED = 1
TOP = 2

LEVEL_GROUPS = ((0,), (1, 2, 3), (4, 5, 6), (7,))
PADDING_METRICS = ((0, 0, 0, 0), (0, 1, 4, 7))

# REGISTER MAP
CTRL = 0x000
STATUS = 0x004
ERROR = 0x008
PRG_COUNT = 0x010
RD_COUNT = 0x014
BM_BASE = 0x400
P_BASE = 0x600


def bm_address(bin_value, level):
    return BM_BASE + 4 * (8 * bin_value + level)


def p_address(source, target):
    return P_BASE + 4 * (4 * source + target)


def default_bm():
    return [[min(31, 2 * abs(2 * level - bin_value)) for level in range(8)] for bin_value in range(16)]


def default_p():
    table = [[0] * 4 for _ in range(4)]
    table[0][3] = 1
    table[3][0] = 1
    return table


# MINIMUM RULE
def is_less(a, b):
    return (a - b) % METRIC_MODULUS >= METRIC_MODULUS // 2


def winner(values):
    for k, value in enumerate(values):
        if not any(is_less(other, value) for j, other in enumerate(values) if j != k):
            return k
    raise ValueError(f"no minimum among {values}: metric spread too large")


# GRAY MAPPING AND CLASSES
def gray_to_level(v):
    l2 = (v >> 2) & 1
    l1 = l2 ^ ((v >> 1) & 1)
    l0 = l1 ^ (v & 1)
    return (l2 << 2) | (l1 << 1) | l0


def level_to_gray(level):
    return level ^ (level >> 1)


def level_class(level):
    if level == 0:
        return ERASED
    if level == 7:
        return TOP
    return OTHER


def map_class(code):
    return code if code in (ERASED, TOP) else OTHER


def pair_cost(a, b):
    return 1 if {a, b} == {ERASED, TOP} else 0


def frame_word(payload, candidate):
    return ((payload ^ PATTERNS[candidate]) << 2) | candidate


def frame_levels(word):
    return [gray_to_level((word >> (3 * i)) & 7) for i in range(CELLS_PER_FRAME)]


def demap_frame(levels):
    word = 0
    for i, level in enumerate(levels):
        word |= level_to_gray(level) << (3 * i)
    candidate = word & 3
    return ((word >> 2) & PAYLOAD_MASK) ^ PATTERNS[candidate]


def horizontal_cost(classes):
    return sum(pair_cost(classes[i], classes[i + 1]) for i in range(CELLS_PER_FRAME - 1))


def vertical_cost(classes, below):
    return sum(pair_cost(cell, map_class(code)) for cell, code in zip(classes, below))


# STREAM PACKING
def unpack_payloads(words):
    stream = 0
    for n, word in enumerate(words):
        stream |= (word & 0xFFFF_FFFF) << (32 * n)
    count = len(words) * 32 // PAYLOAD_BITS
    return [(stream >> (PAYLOAD_BITS * k)) & PAYLOAD_MASK for k in range(count)]


def pack_payloads(payloads):
    stream = 0
    for k, payload in enumerate(payloads):
        stream |= payload << (PAYLOAD_BITS * k)
    count = len(payloads) * PAYLOAD_BITS // 32
    return [(stream >> (32 * n)) & 0xFFFF_FFFF for n in range(count)]


def split_packets(beats):
    packets = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[0]:
            packets.append(current)
            current = []
    if current:
        raise ValueError("stream ends inside a packet")
    return packets


def read_cycles(blocks, lanes=4):
    group_cells = SEGMENT_CELLS * lanes
    return SEGMENT_STEPS * -(-CELLS_PER_BLOCK * blocks // group_cells)


# CLASS MAP
class ClassMap:
    def __init__(self):
        self.cells = [OTHER] * BITLINES  # SRAM contents, kept over rst_n
        self.reset()

    def reset(self):
        self.tag = 0
        self.valid = [False] * BLOCKS_PER_WORDLINE
        self.pending = [False] * BLOCKS_PER_WORDLINE

    def start_packet(self, channel, write_back):
        if write_back and channel != self.tag:
            self.valid = [False] * BLOCKS_PER_WORDLINE
            self.tag = channel

    def readable(self, block, channel):
        return self.tag == channel and self.valid[block]

    def read(self, bitline):
        return self.cells[bitline:bitline + CELLS_PER_FRAME]

    def write(self, block, frame_in_block, classes):
        if frame_in_block == 0:
            self.valid[block] = False
            self.pending[block] = True
        bitline = CELLS_PER_BLOCK * block + CELLS_PER_FRAME * frame_in_block
        self.cells[bitline:bitline + CELLS_PER_FRAME] = classes

    def end_packet(self, clean):
        for block in range(BLOCKS_PER_WORDLINE):
            if self.pending[block]:
                self.valid[block] = clean
                self.pending[block] = False


# DETECTOR
def group_metrics(bm, bin_value):
    metrics = []
    levels = []
    for group in LEVEL_GROUPS:
        best = min(group, key=lambda level: (bm[bin_value][level], level))
        metrics.append(bm[bin_value][best])
        levels.append(best)
    return tuple(metrics), tuple(levels)


def run_segment(cell_metrics, p):
    path_metrics = [0, 0, 0, 0]
    decisions = []
    for group_bm, _ in cell_metrics:
        step_metrics = []
        step_decisions = []
        for g in range(4):
            sums = [(path_metrics[s] + p[s][g]) % METRIC_MODULUS for s in range(4)]
            s = winner(sums)
            step_metrics.append((sums[s] + group_bm[g]) % METRIC_MODULUS)
            step_decisions.append(s)
        path_metrics = step_metrics
        decisions.append(step_decisions)

    states = [0] * len(cell_metrics)
    states[-1] = winner(path_metrics)
    for t in range(len(cell_metrics) - 1, 0, -1):
        states[t - 1] = decisions[t][states[t]]
    return [cell_metrics[t][1][states[t]] for t in range(len(cell_metrics))]


def detect(bins, cell_count, bm, p, lanes=4):
    table = {b: group_metrics(bm, b) for b in range(16)}
    group_cells = SEGMENT_CELLS * lanes
    levels = [0] * cell_count

    def metrics_of(x):
        return table[bins[x]] if 0 <= x < len(bins) else PADDING_METRICS

    for j in range(-(-cell_count // group_cells)):
        for k in range(lanes):
            start = group_cells * j + SEGMENT_CELLS * k - SEGMENT_OVERLAP
            segment = [metrics_of(start + t) for t in range(SEGMENT_STEPS)]
            segment_levels = run_segment(segment, p)
            for t in range(SEGMENT_OVERLAP, SEGMENT_OVERLAP + SEGMENT_CELLS):
                if start + t < cell_count:
                    levels[start + t] = segment_levels[t]
    return levels


# MODEL
class CmcModel:
    def __init__(self, lanes=4):
        self.lanes = lanes
        self.classmap = ClassMap()
        self.reset()

    def reset(self):
        self.ctrl = 0
        self.error = 0
        self.prg_count = 0
        self.rd_count = 0
        self.bm = default_bm()
        self.p = default_p()
        self.classmap.reset()

    # configuration
    def apb_write(self, address, data):
        address &= 0xFFC
        if address == CTRL:
            self.ctrl = data & 3
        elif address == ERROR:
            self.error &= ~data
        elif BM_BASE <= address < BM_BASE + 4 * 128:
            index = (address - BM_BASE) // 4
            self.bm[index // 8][index % 8] = data & 31
        elif P_BASE <= address < P_BASE + 4 * 16:
            index = (address - P_BASE) // 4
            self.p[index // 4][index % 4] = data & 31

    def apb_read(self, address):
        address &= 0xFFC
        if address == CTRL:
            return self.ctrl
        if address == STATUS:
            return self.classmap.tag << 2
        if address == ERROR:
            return self.error
        if address == PRG_COUNT:
            return self.prg_count
        if address == RD_COUNT:
            return self.rd_count
        if BM_BASE <= address < BM_BASE + 4 * 128:
            index = (address - BM_BASE) // 4
            return self.bm[index // 8][index % 8]
        if P_BASE <= address < P_BASE + 4 * 16:
            index = (address - P_BASE) // 4
            return self.p[index // 4][index % 4]
        return 0

    # program path
    def program_packet(self, beats):
        if not self.ctrl & 1:
            raise RuntimeError("program path disabled")
        user = beats[0][1]
        channel = user & 1
        vertical = bool(user & 2)
        write_back = bool(user & 4)
        first_block = (user >> 3) & 511

        words = [data for _, _, data in beats]
        clean = len(words) % WORDS_PER_BLOCK == 0
        words += [0] * (-len(words) % WORDS_PER_BLOCK)
        payloads = unpack_payloads(words)

        self.classmap.start_packet(channel, write_back)
        frames = self._encode(payloads, channel, vertical, write_back, first_block)
        if write_back:
            self.classmap.end_packet(clean)
        if not clean:
            self.error |= 1
        self.prg_count = (self.prg_count + 1) % 65536

        out = []
        for levels in frames:
            for half in (levels[:8], levels[8:]):
                data = 0
                for j, level in enumerate(half):
                    data |= level << (3 * j)
                out.append([0, channel, data])
        out[-1][0] = 1
        return [tuple(beat) for beat in out]

    def _encode(self, payloads, channel, vertical, write_back, first_block):
        candidates = []
        decisions = []
        path_metrics = None
        use_map = False
        sent = []

        def send(f, candidate):
            levels = candidates[f][candidate]
            if write_back:
                block = (first_block + f // FRAMES_PER_BLOCK) % BLOCKS_PER_WORDLINE
                self.classmap.write(block, f % FRAMES_PER_BLOCK, [level_class(level) for level in levels])
            sent.append(levels)

        def traceback(last, first):
            states = {last: winner(path_metrics)}
            for t in range(last, first, -1):
                states[t - 1] = decisions[t][states[t]]
            return states

        for f, payload in enumerate(payloads):
            block = (first_block + f // FRAMES_PER_BLOCK) % BLOCKS_PER_WORDLINE
            if f % FRAMES_PER_BLOCK == 0:
                use_map = vertical and self.classmap.readable(block, channel)

            levels = [frame_levels(frame_word(payload, c)) for c in range(4)]
            classes = [[level_class(level) for level in cells] for cells in levels]
            h = [horizontal_cost(cells) for cells in classes]
            v = [0, 0, 0, 0]
            if use_map:
                below = self.classmap.read(CELLS_PER_BLOCK * block + CELLS_PER_FRAME * (f % FRAMES_PER_BLOCK))
                v = [vertical_cost(cells, below) for cells in classes]

            if f == 0:
                path_metrics = [(h[c] + v[c]) % METRIC_MODULUS for c in range(4)]
                decisions.append(None)
            else:
                previous = candidates[f - 1]
                step_metrics = []
                step_decisions = []
                for c in range(4):
                    sums = [(path_metrics[p] + pair_cost(level_class(previous[p][-1]), classes[c][0])) % METRIC_MODULUS
                            for p in range(4)]
                    p = winner(sums)
                    step_metrics.append((sums[p] + h[c] + v[c]) % METRIC_MODULUS)
                    step_decisions.append(p)
                path_metrics = step_metrics
                decisions.append(step_decisions)
            candidates.append(levels)

            if f >= 7:
                send(f - 7, traceback(f, f - 7)[f - 7])

        last = len(payloads) - 1
        states = traceback(last, len(sent))
        for f in range(len(sent), last + 1):
            send(f, states[f])
        return sent

    # read path
    def read_packet(self, beats):
        if not self.ctrl & 2:
            raise RuntimeError("read path disabled")
        channel = beats[0][1] & 1
        bins = [(data >> (4 * j)) & 15 for _, _, data in beats for j in range(8)]
        clean = len(beats) % BIN_BEATS_PER_BLOCK == 0
        blocks = -(-len(beats) // BIN_BEATS_PER_BLOCK)
        cell_count = CELLS_PER_BLOCK * blocks

        levels = detect(bins, cell_count, self.bm, self.p, self.lanes)
        payloads = [demap_frame(levels[i:i + CELLS_PER_FRAME]) for i in range(0, cell_count, CELLS_PER_FRAME)]
        words = pack_payloads(payloads)
        if not clean:
            self.error |= 2
        self.rd_count = (self.rd_count + 1) % 65536

        out = [(0, channel, word) for word in words]
        out[-1] = (1, channel, words[-1])
        return out

    # whole streams
    def run_program(self, beats):
        return [beat for packet in split_packets(beats) for beat in self.program_packet(packet)]

    def run_read(self, beats):
        return [beat for packet in split_packets(beats) for beat in self.read_packet(packet)]


# STIMULUS HELPERS
def program_beats(words, user, later_user=None):
    later = user if later_user is None else later_user
    return [(int(n == len(words) - 1), user if n == 0 else later, word) for n, word in enumerate(words)]


def bin_beats(bins, channel):
    beats = []
    for n in range(0, len(bins), 8):
        data = 0
        for j, bin_value in enumerate(bins[n:n + 8]):
            data |= bin_value << (4 * j)
        beats.append((0, channel, data))
    beats[-1] = (1, channel, beats[-1][2])
    return beats


def levels_of_beats(level_beats):
    return [(data >> (3 * j)) & 7 for _, _, data in level_beats for j in range(8)]


def encode_levels(words, first_block=0):
    model = CmcModel()
    model.apb_write(CTRL, 1)
    return levels_of_beats(model.program_packet(program_beats(words, first_block << 3)))


def noisy_bins(levels, rng, offsets=(-2, -1, 0, 1, 2), weights=(2, 12, 72, 12, 2)):
    return [min(15, max(0, 2 * level + offset))
            for level, offset in zip(levels, rng.choices(offsets, weights, k=len(levels)))]


def random_words(rng, count):
    return [rng.getrandbits(32) for _ in range(count)]


# SELF-CHECKS
def check_minimum_rule():
    assert winner([5, 5, 5, 5]) == 0
    assert winner([9, 3, 3, 4]) == 1
    assert winner([7, 8, 9, 7]) == 0
    assert winner([3, 1020, 5, 1020]) == 1  # 1020 lies below 3 modulo 1024
    assert group_metrics([[4] * 8] * 16, 0) == ((4, 4, 4, 4), (0, 1, 4, 7))
    assert group_metrics(default_bm(), 5) == ((10, 2, 6, 18), (0, 2, 4, 7))


def check_metric_wrap():
    rng = random.Random(3)
    for _ in range(40):
        p = [[rng.randrange(8, 32) for _ in range(4)] for _ in range(4)]
        cells = [(tuple(rng.randrange(16, 32) for _ in range(4)), (0, 1, 4, 7)) for _ in range(SEGMENT_STEPS)]

        # unbounded metrics, least value and lowest index
        metrics = [0, 0, 0, 0]
        decisions = []
        for group_bm, _ in cells:
            sums = [[metrics[s] + p[s][g] for s in range(4)] for g in range(4)]
            choice = [min(range(4), key=lambda s: (sums[g][s], s)) for g in range(4)]
            metrics = [sums[g][choice[g]] + group_bm[g] for g in range(4)]
            decisions.append(choice)
        state = min(range(4), key=lambda g: (metrics[g], g))
        states = [state]
        for t in range(SEGMENT_STEPS - 1, 0, -1):
            state = decisions[t][state]
            states.append(state)
        assert max(metrics) >= METRIC_MODULUS
        assert run_segment(cells, p) == [cells[t][1][s] for t, s in enumerate(reversed(states))]


def check_hand_frame():
    cells = [0, 4, 0, 1, 0, 0, 2, 1, 4, 7, 0, 0, 0, 0, 0, 0]  # Gray codes under candidate 0
    word = sum(v << (3 * i) for i, v in enumerate(cells))
    payload = word >> 2
    expected = [
        [0, 7, 0, 1, 0, 0, 3, 1, 7, 5, 0, 0, 0, 0, 0, 0],
        [1, 1, 3, 7, 3, 6, 0, 7, 4, 3, 3, 6, 3, 6, 3, 6],
        [4, 5, 7, 3, 7, 2, 4, 3, 0, 7, 7, 2, 7, 2, 7, 2],
        [5, 3, 4, 5, 4, 4, 7, 5, 3, 1, 4, 4, 4, 4, 4, 4],
    ]
    levels = [frame_levels(frame_word(payload, c)) for c in range(4)]
    assert levels == expected, levels
    classes = [[level_class(level) for level in cells] for cells in levels]
    assert [horizontal_cost(cells) for cells in classes] == [2, 1, 1, 0]
    assert [vertical_cost(cells, [TOP] * 16) for cells in classes] == [10, 1, 1, 0]
    assert [vertical_cost(cells, [ERASED] * 16) for cells in classes] == [2, 2, 6, 1]
    assert [vertical_cost(cells, [3] * 16) for cells in classes] == [0, 0, 0, 0]
    assert all(demap_frame(cells) == payload for cells in levels)

    # each frame of this block costs 2, 1, 1 and 0 with no boundary cost, so candidate 3 wins throughout
    model = CmcModel()
    model.apb_write(CTRL, 1)
    words = pack_payloads([payload] * 16)
    out = model.program_packet(program_beats(words, 0))
    assert levels_of_beats(out) == expected[3] * 16
    assert out[-1][0] == 1 and all(beat[0] == 0 for beat in out[:-1])


def check_ties():
    model = CmcModel()
    model.apb_write(CTRL, 3)
    out = model.program_packet(program_beats([0] * WORDS_PER_BLOCK, 0))
    assert levels_of_beats(out) == [0] * CELLS_PER_BLOCK  # every candidate of a zero frame costs 0

    for address in [bm_address(b, l) for b in range(16) for l in range(8)] + [p_address(0, 3), p_address(3, 0)]:
        model.apb_write(address, 0)
    rng = random.Random(1)
    bins = [rng.randrange(16) for _ in range(CELLS_PER_BLOCK)]
    assert [data for _, _, data in model.read_packet(bin_beats(bins, 1))] == [0] * WORDS_PER_BLOCK


def check_round_trip(blocks=40):
    rng = random.Random(2)
    words = random_words(rng, WORDS_PER_BLOCK * blocks)
    levels = encode_levels(words)
    model = CmcModel()
    model.apb_write(CTRL, 2)

    # without transition costs every cell is decided alone, so a noiseless read is exact
    for s in range(4):
        for g in range(4):
            model.apb_write(p_address(s, g), 0)
    out = model.read_packet(bin_beats([2 * level for level in levels], 0))
    assert [data for _, _, data in out] == words

    # the default P charges 1 for each erased and top pair, and an erased cell has at most two such pairs, which is
    # less than the 4 that its neighbouring group costs, so a noiseless read is exact with the reset tables too
    model.reset()
    model.apb_write(CTRL, 2)
    out = model.read_packet(bin_beats([2 * level for level in levels], 0))
    assert [data for _, _, data in out] == words
    return len(levels) // CELLS_PER_FRAME


def check_rates():
    assert read_cycles(5) == 8 * 56
    assert read_cycles(1) == 2 * 56
    assert read_cycles(512) == 820 * 56
    assert read_cycles(1, lanes=3) == 3 * 56
    assert abs(CELLS_PER_BLOCK * 512 / read_cycles(512) - 2.854) < 0.001


def self_check():
    check_minimum_rule()
    check_metric_wrap()
    check_hand_frame()
    check_ties()
    check_rates()
    frames = check_round_trip()
    print(f"self-check passed: noiseless round trip of {frames} frames with and without transition costs")


if __name__ == "__main__":
    self_check()
