import sys

from tag_model import (ParameterSet, RingNode, Watchet, constituent_word, decision_word, features, header_word,
                       kept_list, mass_bin, requant, rotate, score_jet, weights_from_sram, LATENCY)

failures = []


def expect(name, got, wanted):
    if got != wanted:
        failures.append(f"{name}: got {got}, expected {wanted}")


# requantization
expect("requant 1000*3>>4", requant(1000, 3, 4), 188)
expect("requant clamps low", requant(-5, 10, 0), 0)
expect("requant clamps high", requant(100, 255, 0), 255)
expect("requant half up 3.5", requant(7, 1, 1), 4)
expect("requant half up -3.5", requant(-7, 1, 1), 0)
expect("requant 1.25", requant(5, 1, 2), 1)
expect("requant 1.5", requant(6, 1, 2), 2)
expect("requant wide product", requant(4145280 + 32767, 255, 31), 0)
expect("requant wide product 22", requant(4178047, 255, 22), 254)

# rotation, worked by hand for twelve steps
expect("rotation", rotate([(200, 0), (0, 100)]), [(2, -332), (169, -1)])
expect("no rotation below two", rotate([(-5, 7)]), [(-5, 7)])
expect("pre-rotation", rotate([(10, 20), (-100, 0)])[1][0] > 0, True)

# sorting
a, b, c = (10, 1, 1, 1), (20, 2, 2, 2), (10, 3, 3, 3)
expect("tie order", kept_list([a, b, c]), [b, a, c])
equal = [(5, i, 0, 0) for i in range(16)]
expect("equal 17th dropped", kept_list(equal + [(5, 99, 0, 0)])[-1], (5, 15, 0, 0))
expect("higher 17th kept", kept_list(equal + [(6, 99, 0, 0)])[0], (6, 99, 0, 0))
expect("higher 17th displaces last", kept_list(equal + [(6, 99, 0, 0)])[-1], (5, 14, 0, 0))

# features, with the centroid at zero so that the vectors are the inputs
rows, kept = features((0, 0, 0, 1), [(1000, 0, 0, 5)], (2, 3, 3))
expect("pt feature", rows[0], [250, 128, 128, 5])
rows, kept = features((0, 0, 0, 1), [(2000, 1100, 4095, 7)], (2, 3, 3))
expect("saturated features", rows[0], [255, 255, 127, 7])
rows, kept = features((0, 0, 0, 1), [(3, -1100, 0, 0)], (2, 3, 3))
expect("low eta feature", rows[0], [0, 0, 128, 0])
rows, kept = features((-2000, 4090, 0, 1), [(8, 2000, 10, 0)], (0, 4, 0))
expect("eta saturation and phi wrap", rows[0], [8, 127 + 128, 16 + 128, 0])
rows, kept = features((0, 10, 0, 1), [(8, 0, 4090, 0)], (0, 0, 0))
expect("negative phi", rows[0][2], 128 - 16)
expect("zero past kept", rows[1], [0, 0, 0, 0])

# one tap per layer, so pool channel 0 sums f0 over positions 0 to K-2
params = ParameterSet()
params.conv[0][0][0][1] = 1
params.conv[1][0][0][0] = 1
params.conv[2][0][0][2] = 1
params.head_hidden[0][0] = 1
params.head_out[0] = 1
params.shift[4][0] = 1
constituents = [(400, 0, 0, 0), (200, 0, 0, 0), (100, 0, 0, 0)]
score, detail = score_jet((0, 0, 0, 3), constituents, params)
expect("hand pool", detail["pool"][0], 150)
expect("hand score", score, 75)
score, detail = score_jet((0, 0, 0, 0), [], params)
expect("empty jet pool", detail["pool"], [0] * 8)
expect("empty jet score", score, 0)

# decision word
params.threshold[5] = 75
word, mask = decision_word((0, 0, 320, 3), constituents, params, True, 1)
expect("decision word", word, 75 | (5 << 8) | (1 << 12) | (1 << 13))
word, mask = decision_word((0, 0, 16383, 25), constituents * 6, params, True, 0)
expect("overflow, error, last bin", word & 0xFF00, (15 << 8) | (1 << 12) | (1 << 14) | (1 << 15))
expect("mass bin", mass_bin(63), 0)
word, mask = decision_word((0, 0, 0, 2), constituents, None, False, 0)
expect("unknown set mask", mask, 0xFF00)

# sram layout
params = ParameterSet()
params.conv[1][2][5][0] = -3
expect("layer 2 west tap, 32 lanes", (params.sram_words(32)[6] >> 80) & 0xFF, 0xFD)
params = ParameterSet()
params.conv[0][1][3][2] = 0x55
expect("layer 1 east tap, 24 lanes", (params.sram_words(24)[3] >> 136) & 0xFF, 0x55)
params.head_hidden[5][6] = -128
params.head_out[7] = 127
words = params.sram_words(24)
expect("head word 61", (words[61] >> (8 * (8 + 6))) & 0xFF, 0x80)
expect("head word 62", (words[62] >> 56) & 0xFF, 0x7F)
back = weights_from_sram(words, 24)
expect("sram round trip", (back.conv, back.head_hidden, back.head_out),
       (params.conv, params.head_hidden, params.head_out))

# bus words
expect("header word", header_word(-1, 4095, 0x3FFF, 31), (1 << 44) - 1)
expect("constituent word", constituent_word(0xFFFF, -1, 4095, 7), (1 << 43) - 1)

# ring node
node = RingNode()
out = [node.step(f, d, lambda address: 0xA5 if address == 0x0210 else 0) for f, d in
       [(0, 0x33), (1, 0), (0, 1), (0, 0x02), (0, 0x10), (0, 0x00), (0, 0x44), (1, 7), (0, 2), (1, 0)]]
expect("ring forwarding", [o[:2] for o in out],
       [(0, 0x33), (1, 0xFF), (0, 1), (0, 0x02), (0, 0x10), (0, 0xA5), (0, 0x44), (1, 6), (0, 2), (1, 0xFF)])
expect("ring frame done", out[5][2], (0, 1, 0x0210, 0))

# crossings and latency
model = Watchet()
stimulus = [(0, 0, 0, 0)] * 200
stimulus[10] = (0, 0, 1, header_word(0, 0, 128, 2))
stimulus[11] = (0, 0, 1, constituent_word(40, 0, 0, 0))
stimulus[13] = (0, 0, 1, constituent_word(80, 0, 0, 0))
stimulus[30] = (0, 0, 1, header_word(0, 0, 0, 0))
stimulus[31] = (0, 0, 1, constituent_word(80, 0, 0, 0))
stimulus[35] = (0, 0, 1, header_word(0, 0, 0, 0))
stimulus[60] = (0, 0, 1, constituent_word(80, 0, 0, 0))
decisions = model.run_segment(stimulus)
expect("decision edges", [d["edge"] for d in decisions], [13 + LATENCY, 35 + LATENCY])
expect("jet with a dropped header", decisions[0]["word"] & 0xFF00, 2 << 8)
expect("dropped counts", (model.dropped_headers, model.dropped_constituents), (1, 2))

# a run boundary swaps only what is armed, and the token rides the next header
model = Watchet()
model.pending = True
stimulus = [(0, 0, 0, 0)] * 200
stimulus[5] = (0, 1, 1, header_word(0, 0, 0, 0))
stimulus[15] = (0, 1, 0, 0)
stimulus[16] = (0, 0, 0, 0)
stimulus[25] = (0, 1, 0, 0)
stimulus[30] = (0, 0, 1, header_word(0, 0, 0, 0))
decisions = model.run_segment(stimulus)
expect("old bank for the header at the boundary", (decisions[0]["word"] >> 13) & 1, 0)
expect("new bank for the next header", (decisions[1]["word"] >> 13) & 1, 1)
expect("boundaries while running", model.ignored_boundaries, 2)

# a core reset drops the jets in flight and ignores four edges after release
model = Watchet()
stimulus = [(0, 0, 0, 0)] * 300
stimulus[0] = (0, 0, 1, header_word(0, 0, 0, 0))
for edge in range(40, 48):
    stimulus[edge] = (1, 0, 0, 0)
stimulus[48] = (0, 0, 1, header_word(0, 0, 0, 0))
stimulus[52] = (0, 0, 1, header_word(0, 0, 0, 0))
decisions = model.run_segment(stimulus)
expect("reset window", [d["edge"] for d in decisions], [52 + LATENCY])
expect("nothing counted", model.dropped_headers, 0)

if failures:
    print("\n".join(failures))
    print(f"{len(failures)} model checks failed")
    sys.exit(1)
print("model checks passed")
