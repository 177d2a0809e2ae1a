#!/usr/bin/env python3
import random
import sys

import ssbs_model as model

failures = []


def check(condition, text):
    if not condition:
        failures.append(text)
        print("FAIL", text)


# gold sequence against a register loop

def gold_by_registers(c_init, length):
    x1 = 1
    x2 = c_init & 0x7FFFFFFF
    bits = []
    for n in range(1600 + length):
        if n >= 1600:
            bits.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return tuple(bits)


for c_init in (0, 1, 0x3F0, model.dmrs_c_init(1007, 7), 0x7FFFFFFF):
    check(model.gold_sequence(c_init, 300) == gold_by_registers(c_init, 300),
          f"gold sequence for c_init {c_init:#x}")

# scrambling sequence is one run of the generator
for cell_id in (0, 17, 1007):
    long_run = model.scrambling_bits(cell_id)
    check(long_run[:864] == model.gold_sequence(cell_id, 864), f"scrambling start for cell {cell_id}")
    check(len(long_run) == 864 * 8, "scrambling length")

# segment counts and scales
expected_counts = {
    2: ([72, 72], [256, 256], [216, 216]),
    4: ([42, 30, 30, 42], [183, 256, 256, 183], [126, 90, 90, 126]),
}
for segments, (dmrs, scales, data) in expected_counts.items():
    check(model.dmrs_counts(segments) == dmrs, f"DMRS counts per segment at {segments} segments")
    check(model.estimate_scales(segments) == scales, f"estimate scales at {segments} segments")
    data_counts = [0] * segments
    for n in range(model.DATA_RES):
        data_counts[model.data_segment(n, segments)] += 1
    check(data_counts == data, f"data REs per segment at {segments} segments")

# candidate index near multiples of eight
for hypothesis, receiver, expected in ((7, 8, 7), (3, 12, 11), (3, 7, 3), (7, 19, 15), (2, 31, 18), (0, 0, 0)):
    check(model.candidate_index(hypothesis, receiver) == expected,
          f"candidate index of hypothesis {hypothesis} at receiver index {receiver}")

# rounding shift
check(model.shift_round(5, 1) == 3 and model.shift_round(-5, 1) == -2 and model.shift_round(-6, 2) == -1,
      "round half up")
check(model.shift_round(-7, 0) == -7, "zero shift")

# noise-free candidate: the true hypothesis wins and every bit comes back
random.seed(7)
cell_id = 611
for hypothesis in range(8):
    gain = (120, -45)
    dmrs = model.dmrs_symbols(cell_id, hypothesis)
    bits = [random.getrandbits(1) for _ in range(model.PBCH_BITS)]
    scrambling = model.scrambling_bits(cell_id)
    sent = [b ^ scrambling[i + 864 * hypothesis] for i, b in enumerate(bits)]

    def faded(symbol):
        return (symbol[0] * gain[0] - symbol[1] * gain[1], symbol[0] * gain[1] + symbol[1] * gain[0])

    res = [faded(symbol) for symbol in dmrs]
    res += [faded((1 - 2 * sent[2 * n], 1 - 2 * sent[2 * n + 1])) for n in range(model.DATA_RES)]
    beats = [model.pack_beat(res[2 * b], res[2 * b + 1]) for b in range(model.CANDIDATE_BEATS)]
    config = {"cell_id": cell_id, "threshold": 1, "llr_shift": 14, "qcl": 8}
    outcome = model.process_candidate(beats, hypothesis, config)
    check(outcome["detected"] and outcome["hypothesis"] == hypothesis, f"hypothesis {hypothesis} detected")
    counts = model.dmrs_counts()
    expected_sums = [(2 * gain[0] * count, 2 * gain[1] * count) for count in counts]
    check(outcome["sums"][hypothesis] == expected_sums, f"sums of hypothesis {hypothesis}")
    hard = [0 if llr > 0 else 1 for llr in outcome["descrambled"]]
    check(hard == bits, f"payload bits of hypothesis {hypothesis}")

# combining restarts on another group and saturates
entries = model.new_entries()
first = model.combine(entries, 2, 0, [100] * 864)
second = model.combine(entries, 2, 0, [100] * 864)
third = model.combine(entries, 2, 1, [-5] * 864)
check(first[0] == 100 and second[0] == 127 and third[0] == -5, "combining")

if failures:
    print(f"model self-check: {len(failures)} failed")
    sys.exit(1)
print("model self-check: all passed")
