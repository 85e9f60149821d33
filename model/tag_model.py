import copy

LATENCY = 120
SLOTS = 24
HEADER_SPACING = 25
POSITIONS = 16
CHANNELS = 8
INPUT_CHANNELS = (4, 8, 8)
TAP_ORDER = (1, 0, 2)
HEAD_WORDS = (60, 61, 62)
SRAM_WORDS = 64

# ring registers
BUFFER_BASE = 0x000
ADDRESS_REG = 0x020
COMMAND_REG = 0x021
RING_STATUS = 0x022
CORE_STATUS = 0x023
DROPPED_HEADERS = 0x024
DROPPED_CONSTITUENTS = 0x025
IGNORED_BOUNDARIES = 0x026
REJECTED_WRITES = 0x027
LAYER_BASE = 0x100
HEAD_OUT_BASE = 0x180
THRESHOLD_BASE = 0x200
FEATURE_SHIFT_BASE = 0x210

COMMAND_WRITE = 0x01
COMMAND_READ = 0x02
COMMAND_ARM = 0x03

RING_READ = 0x01
RING_WRITE = 0x02


def sat(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def requant(value, scale, shift):
    rounding = 1 << (shift - 1) if shift > 0 else 0
    return sat((value * scale + rounding) >> shift, 0, 255)


def parameter_registers():
    widths = {}
    for layer in range(1, 5):
        for channel in range(CHANNELS):
            base = LAYER_BASE + 32 * (layer - 1) + 4 * channel
            widths[base] = 0xFF
            widths[base + 1] = 0xFF
            widths[base + 2] = 0xFF
            widths[base + 3] = 0x1F
    widths[HEAD_OUT_BASE] = 0xFF
    widths[HEAD_OUT_BASE + 1] = 0xFF
    widths[HEAD_OUT_BASE + 2] = 0xFF
    widths[HEAD_OUT_BASE + 3] = 0x1F
    for mass_bin in range(16):
        widths[THRESHOLD_BASE + mass_bin] = 0xFF
    for index in range(3):
        widths[FEATURE_SHIFT_BASE + index] = 0x0F
    return widths


PARAMETER_WIDTHS = parameter_registers()


def layer_steps(lanes):
    groups = lanes // 8
    return 12 // groups, 24 // groups


# bus words

def header_word(eta, phi, mass, count):
    return (1 << 43) | ((eta & 0xFFF) << 31) | ((phi & 0xFFF) << 19) | ((mass & 0x3FFF) << 5) | (count & 0x1F)


def constituent_word(pt, eta, phi, kind):
    return ((pt & 0xFFFF) << 27) | ((eta & 0xFFF) << 15) | ((phi & 0xFFF) << 3) | (kind & 0x7)


def split_header(word):
    return signed(word >> 31, 12), (word >> 19) & 0xFFF, (word >> 5) & 0x3FFF, word & 0x1F


def split_constituent(word):
    return (word >> 27) & 0xFFFF, signed(word >> 15, 12), (word >> 3) & 0xFFF, word & 0x7


class ParameterSet:
    """Weights and shadow parameters of one set."""

    def __init__(self):
        self.conv = [[[[0] * 3 for _ in range(INPUT_CHANNELS[layer])] for _ in range(CHANNELS)]
                     for layer in range(3)]
        self.head_hidden = [[0] * CHANNELS for _ in range(CHANNELS)]
        self.head_out = [0] * CHANNELS
        self.bias = [[0] * CHANNELS for _ in range(4)] + [[0]]
        self.scale = [[1] * CHANNELS for _ in range(4)] + [[1]]
        self.shift = [[0] * CHANNELS for _ in range(4)] + [[0]]
        self.threshold = [0] * 16
        self.feature_shift = [2, 3, 3]

    def registers(self):
        values = {}
        for layer in range(4):
            for channel in range(CHANNELS):
                base = LAYER_BASE + 32 * layer + 4 * channel
                bias = self.bias[layer][channel] & 0xFFFF
                values[base] = bias & 0xFF
                values[base + 1] = bias >> 8
                values[base + 2] = self.scale[layer][channel]
                values[base + 3] = self.shift[layer][channel]
        bias = self.bias[4][0] & 0xFFFF
        values[HEAD_OUT_BASE] = bias & 0xFF
        values[HEAD_OUT_BASE + 1] = bias >> 8
        values[HEAD_OUT_BASE + 2] = self.scale[4][0]
        values[HEAD_OUT_BASE + 3] = self.shift[4][0]
        for mass_bin in range(16):
            values[THRESHOLD_BASE + mass_bin] = self.threshold[mass_bin]
        for index in range(3):
            values[FEATURE_SHIFT_BASE + index] = self.feature_shift[index]
        return values

    def sram_words(self, lanes, spare=None):
        groups = lanes // 8
        steps = layer_steps(lanes)
        words = list(spare) if spare else [0] * SRAM_WORDS
        address = 0
        for layer in range(3):
            count = steps[0] if layer == 0 else steps[1]
            channels = INPUT_CHANNELS[layer]
            for step in range(count):
                word = words[address] & ~((1 << (8 * lanes)) - 1)
                for group in range(groups):
                    pair = groups * step + group
                    channel = pair % channels
                    tap = TAP_ORDER[pair // channels]
                    for output in range(CHANNELS):
                        lane = 8 * group + output
                        word |= (self.conv[layer][output][channel][tap] & 0xFF) << (8 * lane)
                words[address] = word
                address += 1
        for half in range(2):
            word = 0
            for output in range(4):
                for index in range(CHANNELS):
                    weight = self.head_hidden[4 * half + output][index] & 0xFF
                    word |= weight << (8 * (8 * output + index))
            words[HEAD_WORDS[half]] = word
        word = words[HEAD_WORDS[2]] & ~((1 << 64) - 1)
        for index in range(CHANNELS):
            word |= (self.head_out[index] & 0xFF) << (8 * index)
        words[HEAD_WORDS[2]] = word
        return words


def weights_from_sram(words, lanes):
    """Reads a weight set back out of a bank, or None where a needed word is unknown."""
    groups = lanes // 8
    steps = layer_steps(lanes)
    needed = list(range(steps[0] + 2 * steps[1])) + list(HEAD_WORDS)
    if any(words[address] is None for address in needed):
        return None
    weights = ParameterSet()
    address = 0
    for layer in range(3):
        count = steps[0] if layer == 0 else steps[1]
        channels = INPUT_CHANNELS[layer]
        for step in range(count):
            for group in range(groups):
                pair = groups * step + group
                channel = pair % channels
                tap = TAP_ORDER[pair // channels]
                for output in range(CHANNELS):
                    lane = 8 * group + output
                    weights.conv[layer][output][channel][tap] = signed(words[address] >> (8 * lane), 8)
            address += 1
    for half in range(2):
        for output in range(4):
            for index in range(CHANNELS):
                value = words[HEAD_WORDS[half]] >> (8 * (8 * output + index))
                weights.head_hidden[4 * half + output][index] = signed(value, 8)
    for index in range(CHANNELS):
        weights.head_out[index] = signed(words[HEAD_WORDS[2]] >> (8 * index), 8)
    return weights


def parameters_from_registers(registers, weights):
    """Joins a weight set with a copy of the shadow registers into one set."""
    if weights is None or registers is None or any(registers.get(a) is None for a in PARAMETER_WIDTHS):
        return None
    full = copy.deepcopy(weights)
    for layer in range(4):
        for channel in range(CHANNELS):
            base = LAYER_BASE + 32 * layer + 4 * channel
            full.bias[layer][channel] = signed(registers[base] | (registers[base + 1] << 8), 16)
            full.scale[layer][channel] = registers[base + 2]
            full.shift[layer][channel] = registers[base + 3] & 0x1F
    full.bias[4][0] = signed(registers[HEAD_OUT_BASE] | (registers[HEAD_OUT_BASE + 1] << 8), 16)
    full.scale[4][0] = registers[HEAD_OUT_BASE + 2]
    full.shift[4][0] = registers[HEAD_OUT_BASE + 3] & 0x1F
    full.threshold = [registers[THRESHOLD_BASE + i] for i in range(16)]
    full.feature_shift = [registers[FEATURE_SHIFT_BASE + i] & 0x0F for i in range(3)]
    return full


# processing

def kept_list(constituents):
    # stable sort, so among equal pt the earlier constituent ranks first
    order = sorted(range(len(constituents)), key=lambda i: -constituents[i][0])
    return [constituents[i] for i in order[:POSITIONS]]


def rotate(vectors):
    vectors = [(signed(x, 14), signed(y, 14)) for x, y in vectors]
    if len(vectors) < 2:
        return vectors
    if vectors[1][0] < 0:
        vectors = [(signed(-x, 14), signed(-y, 14)) for x, y in vectors]
    for step in range(12):
        direction = 1 if vectors[1][1] >= 0 else -1
        vectors = [(signed(x + direction * (y >> step), 14), signed(y - direction * (x >> step), 14))
                   for x, y in vectors]
    return vectors


def features(header, constituents, feature_shift):
    eta_c, phi_c, _, _ = header
    kept = kept_list(constituents)
    vectors = []
    for pt, eta, phi, kind in kept:
        delta_eta = sat(eta - eta_c, -2048, 2047)
        delta_phi = signed((phi - phi_c) % 4096, 12)
        vectors.append((delta_eta, delta_phi))
    vectors = rotate(vectors)
    rows = []
    for position in range(POSITIONS):
        if position < len(kept):
            x, y = vectors[position]
            rows.append([sat(kept[position][0] >> feature_shift[0], 0, 255),
                         sat(x >> feature_shift[1], -128, 127) + 128,
                         sat(y >> feature_shift[2], -128, 127) + 128,
                         kept[position][3]])
        else:
            rows.append([0, 0, 0, 0])
    return rows, len(kept)


def conv_layer(activations, kept, layer, params):
    weights = params.conv[layer]
    channels = INPUT_CHANNELS[layer]
    result = []
    for position in range(POSITIONS):
        if position >= kept:
            result.append([0] * CHANNELS)
            continue
        outputs = []
        for output in range(CHANNELS):
            total = params.bias[layer][output]
            for channel in range(channels):
                for tap in range(3):
                    neighbour = position + tap - 1
                    if 0 <= neighbour < kept:
                        total += weights[output][channel][tap] * activations[neighbour][channel]
            total = signed(total, 24)
            outputs.append(requant(total, params.scale[layer][output], params.shift[layer][output]))
        result.append(outputs)
    return result


def convolve(rows, kept, params):
    activations = rows
    for layer in range(3):
        activations = conv_layer(activations, kept, layer, params)
    return activations


def head(pool, params):
    hidden = []
    for output in range(CHANNELS):
        total = params.bias[3][output]
        for index in range(CHANNELS):
            total += params.head_hidden[output][index] * pool[index]
        hidden.append(requant(signed(total, 24), params.scale[3][output], params.shift[3][output]))
    total = params.bias[4][0]
    for index in range(CHANNELS):
        total += params.head_out[index] * hidden[index]
    return requant(signed(total, 24), params.scale[4][0], params.shift[4][0]), hidden


def score_jet(header, constituents, params):
    rows, kept = features(header, constituents, params.feature_shift)
    last = convolve(rows, kept, params)
    pool = [sum(last[position][output] for position in range(kept)) for output in range(CHANNELS)]
    score, hidden = head(pool, params)
    return score, {"features": rows, "kept": kept, "layer3": last, "pool": pool, "hidden": hidden}


def mass_bin(mass):
    return min(mass // 64, 15)


def decision_word(header, constituents, params, valid, bank):
    """Returns the decision word and the mask of its defined bits."""
    _, _, mass, count = header
    number = len(constituents)
    word = mass_bin(mass) << 8
    mask = 0xFFFF
    if params is None:
        mask = 0xFF00
    else:
        score = score_jet(header, constituents, params)[0]
        word |= score
        if valid and score >= params.threshold[mass_bin(mass)]:
            word |= 1 << 12
    if params is None and valid:
        mask &= ~(1 << 12)
    word |= bank << 13
    if number > 16:
        word |= 1 << 14
    if number != count or count > 24:
        word |= 1 << 15
    return word, mask


# ring node, byte by byte

class RingNode:
    def __init__(self):
        self.position = 0
        self.hop = 0
        self.command = 0
        self.address = 0

    def step(self, frame, data, read):
        """One ring_clk edge: returns the byte forwarded on the next edge and a completed frame, if any."""
        if frame:
            self.position = 1
            self.hop = data
            return 1, (data - 1) & 0xFF, None
        if self.position == 0:
            return 0, data, None
        position = self.position
        self.position = position + 1 if position < 4 else 0
        if position == 1:
            self.command = data
        elif position == 2:
            self.address = data << 8
        elif position == 3:
            self.address |= data
        else:
            done = (self.hop, self.command, self.address, data)
            if self.hop == 0 and self.command == RING_READ:
                return 0, read(self.address), done
            return 0, data, done
        return 0, data, None


# the macro as seen at its ports

class Watchet:
    """Core and ring state at the level of whole transfers and core edges."""

    def __init__(self, lanes=32):
        self.lanes = lanes
        self.banks = [[None] * SRAM_WORDS, [None] * SRAM_WORDS]
        self.registers = {address: None for address in PARAMETER_WIDTHS}
        self.buffer = [None] * 32
        self.address = None
        self.node = RingNode()
        self.power_up()

    def power_up(self):
        self.core_reset()
        self.ring_reset()

    # core side

    def core_reset(self):
        self.active_bank = 0
        self.pending = False
        self.running = False
        self.set_valid = False
        self.reset_seen = True
        self.written = [False] * SRAM_WORDS
        self.dropped_headers = 0
        self.dropped_constituents = 0
        self.ignored_boundaries = 0
        self.active = None
        self.last_header = None
        self.crossing_dropped = False
        self.open_jet = None
        self.flight = []
        self.token_wait = False
        self.previous_boundary = 0

    def shadow_bank(self):
        return self.active_bank ^ 1

    def core_status(self):
        return (int(self.reset_seen) | (int(self.pending) << 1) | (int(self.running) << 2)
                | (self.active_bank << 3) | (int(self.set_valid) << 4) | (int(all(self.written)) << 5))

    def execute(self, command):
        """Core action for a command from the ring: returns True when refused."""
        if command == COMMAND_WRITE:
            if self.pending or self.running:
                return True
            word = 0
            for index, value in enumerate(self.buffer):
                word = None if value is None or word is None else word | (value << (8 * index))
            self.banks[self.shadow_bank()][self.address] = word
            self.written[self.address] = True
            return False
        if command == COMMAND_READ:
            if self.pending or self.running:
                return True
            word = self.banks[self.shadow_bank()][self.address]
            self.buffer = [None if word is None else (word >> (8 * i)) & 0xFF for i in range(32)]
            return False
        if command == COMMAND_ARM:
            if self.pending or self.running or not all(self.written):
                return True
            self.pending = True
            return False
        return False

    def add_saturated(self, name):
        setattr(self, name, min(getattr(self, name) + 1, 255))

    def close_crossing(self):
        jet = self.open_jet
        self.open_jet = None
        if jet is None:
            return
        last = jet["header_edge"] + jet["last_slot"]
        jet["edge"] = last + LATENCY
        jet["last_edge"] = last
        self.flight.append(jet)

    def accept_header(self, edge, word):
        self.close_crossing()
        self.last_header = edge
        self.crossing_dropped = False
        jet = {"header_edge": edge, "header": split_header(word), "constituents": [], "last_slot": 0}
        if self.token_wait:
            self.token_wait = False
            jet["token"] = True
            self.active = {"bank": self.active_bank, "registers": dict(self.registers),
                           "weights": weights_from_sram(self.banks[self.active_bank], self.lanes)}
        jet["bank"] = self.active_bank
        jet["set"] = None if self.active is None else parameters_from_registers(self.active["registers"],
                                                                                 self.active["weights"])
        self.open_jet = jet

    def run_segment(self, stimulus):
        """Core edges 0 .. len-1 of a stretch of stimulus (reset, boundary, valid, data).

        Returns the decisions with their edges, and leaves the model after the last edge."""
        self.segment_begin()
        for edge, inputs in enumerate(stimulus):
            self.segment_edge(edge, *inputs)
        return self.segment_end(len(stimulus))

    def segment_begin(self):
        # stretches are far apart, so no crossing is open when one begins
        self.decisions = []
        self.reset_low = None
        self.release = None
        self.previous_boundary = 0
        self.last_header = None
        self.crossing_dropped = False

    def segment_edge(self, edge, reset, boundary, valid, data):
        if reset:
            if self.reset_low is None:
                self.reset_low = edge
                for jet in self.flight:
                    if jet["edge"] <= edge + 2:
                        jet["optional"] = True
                self.decisions += self.emit_flight(edge + 2, edge)
                self.flight = []
                self.open_jet = None
                if not self.reset_seen:
                    self.saw_core_reset()
                self.core_reset()
            self.release = None
            self.previous_boundary = boundary
            return
        if self.reset_low is not None:
            self.release = edge
            self.reset_low = None
        if self.release is not None and edge < self.release + 4:
            self.previous_boundary = boundary
            return
        self.release = None

        self.decisions += self.emit_flight(edge, None)
        closing = self.last_header is not None and edge == self.last_header + SLOTS

        if valid:
            inside = self.last_header is not None and edge - self.last_header <= SLOTS
            if data >> 43:
                if self.last_header is None or edge - self.last_header >= HEADER_SPACING:
                    self.accept_header(edge, data)
                else:
                    self.add_saturated("dropped_headers")
                    self.crossing_dropped = True
            else:
                if inside and not self.crossing_dropped and self.open_jet is not None:
                    self.open_jet["constituents"].append(split_constituent(data))
                    self.open_jet["last_slot"] = edge - self.last_header
                else:
                    self.add_saturated("dropped_constituents")
        if closing:
            self.close_crossing()

        # a header at the boundary's own edge still belongs to the old set
        if boundary and not self.previous_boundary:
            if self.pending and not self.running:
                self.active_bank ^= 1
                self.pending = False
                self.running = True
                self.reset_seen = False
                self.written = [False] * SRAM_WORDS
                self.token_wait = True
            else:
                self.add_saturated("ignored_boundaries")
        self.previous_boundary = boundary

    def segment_end(self, length):
        if self.reset_low is not None or self.release is not None:
            raise ValueError("segment ends inside a reset")
        self.close_crossing()
        self.decisions += self.emit_flight(length - 1, None)
        if self.flight:
            raise ValueError("segment ends with decisions still due")
        return self.decisions

    def emit_flight(self, edge, reset_edge):
        out = []
        keep = []
        for jet in self.flight:
            if jet["edge"] <= edge:
                if reset_edge is not None and jet["edge"] > reset_edge + 2:
                    continue
                if jet.get("token"):
                    self.running = False
                    self.set_valid = True
                params = jet["set"]
                word, mask = decision_word(jet["header"], jet["constituents"], params, self.set_valid, jet["bank"])
                out.append({"edge": jet["edge"], "last_edge": jet["last_edge"], "word": word, "mask": mask,
                            "optional": jet.get("optional", False) or (reset_edge is not None and jet["edge"] >= reset_edge),
                            "header_edge": jet["header_edge"]})
            elif reset_edge is None:
                keep.append(jet)
        if reset_edge is None:
            self.flight = keep
        return sorted(out, key=lambda d: d["edge"])

    # ring side

    def ring_reset(self):
        self.status_valid = False
        self.rejected = 0
        self.param_marks = set()
        self.last_refused = False
        self.buffer = [None] * 32
        self.address = None
        self.node = RingNode()
        self.pending = False

    def locked(self):
        return not self.status_valid or self.pending or self.running

    def ring_status(self):
        return ((int(self.last_refused) << 1) | (int(self.locked()) << 2)
                | (int(len(self.param_marks) == len(PARAMETER_WIDTHS)) << 3) | (int(self.status_valid) << 4))

    def saw_core_reset(self):
        """The ring has seen a new core reset in a response, which restarts the register-written marks."""
        self.param_marks = set()

    def read(self, address):
        if address < 0x20:
            return self.buffer[address]
        if address == ADDRESS_REG:
            return self.address
        if address == RING_STATUS:
            return self.ring_status()
        copies = {CORE_STATUS: self.core_status(), DROPPED_HEADERS: self.dropped_headers,
                  DROPPED_CONSTITUENTS: self.dropped_constituents, IGNORED_BOUNDARIES: self.ignored_boundaries}
        if address in copies:
            return copies[address] if self.status_valid else 0
        if address == REJECTED_WRITES:
            return self.rejected
        if address in PARAMETER_WIDTHS:
            value = self.registers[address]
            return None if value is None else value & PARAMETER_WIDTHS[address]
        if address == COMMAND_REG:
            return None
        return 0

    def write(self, address, value):
        """A write frame executed by the node: returns 'taken', 'rejected' or 'ignored'."""
        guarded = address <= COMMAND_REG or address in PARAMETER_WIDTHS
        if not guarded:
            return "ignored"
        if self.locked():
            self.rejected = min(self.rejected + 1, 255)
            if address == COMMAND_REG:
                self.last_refused = True
            return "rejected"
        if address < 0x20:
            self.buffer[address] = value
        elif address == ADDRESS_REG:
            self.address = value & 0x3F
        elif address == COMMAND_REG:
            if value == COMMAND_ARM:
                if self.reset_seen and len(self.param_marks) != len(PARAMETER_WIDTHS):
                    self.last_refused = True
                    return "taken"
            if value in (COMMAND_WRITE, COMMAND_READ, COMMAND_ARM):
                self.last_refused = self.execute(value)
        else:
            self.registers[address] = value
            self.param_marks.add(address)
        return "taken"

    def frame(self, hop, command, address, data):
        """One whole frame through the node: returns the forwarded frame."""
        if hop == 0 and command == RING_WRITE:
            self.write(address, data)
        payload = data
        if hop == 0 and command == RING_READ:
            payload = self.read(address)
        return ((hop - 1) & 0xFF, command, address >> 8, address & 0xFF, payload)
