from functools import lru_cache

SEGMENTS = 2
HYPOTHESES = 8
DMRS_RES = 144
DATA_RES = 432
DMRS_BEATS = 72
DATA_BEATS = 216
CANDIDATE_BEATS = DMRS_BEATS + DATA_BEATS
PBCH_BITS = 2 * DATA_RES
ENTRY_WORDS = PBCH_BITS // 8
SUM_WIDTH = 20
LLR_MAX = 127
MAX_CANDIDATES = 20


# arithmetic

def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def saturate_llr(value):
    return max(-LLR_MAX, min(LLR_MAX, value))


def shift_round(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


# sequences

@lru_cache(maxsize=None)
def gold_sequence(c_init, length):
    total = 1600 + length
    x1 = [1] + [0] * (total - 1)
    x2 = [(c_init >> bit) & 1 for bit in range(31)] + [0] * (total - 31)
    for n in range(total - 31):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return tuple(x1[n + 1600] ^ x2[n + 1600] for n in range(length))


def dmrs_c_init(cell_id, hypothesis):
    i = hypothesis + 1
    return (2 ** 11) * i * (cell_id // 4 + 1) + (2 ** 6) * i + cell_id % 4


def dmrs_bits(cell_id, hypothesis):
    return gold_sequence(dmrs_c_init(cell_id, hypothesis), 2 * DMRS_RES)


def dmrs_symbols(cell_id, hypothesis):
    bits = dmrs_bits(cell_id, hypothesis)
    return [(1 - 2 * bits[2 * m], 1 - 2 * bits[2 * m + 1]) for m in range(DMRS_RES)]


def scrambling_bits(cell_id):
    return gold_sequence(cell_id, PBCH_BITS * HYPOTHESES)


# resource elements and segments

def group_segment(group, segments=SEGMENTS):
    return group * segments // 60


def dmrs_group(m):
    if m < 60:
        return m
    if m < 72:
        return m - 60
    if m < 84:
        return m - 72 + 48
    return m - 84


def data_group(n):
    if n < 180:
        return n // 3
    if n < 216:
        return (n - 180) // 3
    if n < 252:
        return (n - 216) // 3 + 48
    return (n - 252) // 3


def dmrs_segment(m, segments=SEGMENTS):
    return group_segment(dmrs_group(m), segments)


def data_segment(n, segments=SEGMENTS):
    return group_segment(data_group(n), segments)


def dmrs_counts(segments=SEGMENTS):
    counts = [0] * segments
    for m in range(DMRS_RES):
        counts[dmrs_segment(m, segments)] += 1
    return counts


def estimate_scales(segments=SEGMENTS):
    counts = dmrs_counts(segments)
    smallest = min(counts)
    return [(512 * smallest + count) // (2 * count) for count in counts]


# correlation

def correlate(dmrs_res, cell_id, segments=SEGMENTS):
    """Return sums[h][s] = (A_I, A_Q) for the 144 DMRS REs in beat order."""
    sums = []
    for hypothesis in range(HYPOTHESES):
        symbols = dmrs_symbols(cell_id, hypothesis)
        running = [[0, 0] for _ in range(segments)]
        for beat in range(DMRS_BEATS):
            beat_terms = {}
            for m in (2 * beat, 2 * beat + 1):
                y_i, y_q = dmrs_res[m]
                s0, s1 = symbols[m]
                t_i = s0 * y_i + s1 * y_q
                t_q = s0 * y_q - s1 * y_i
                segment = dmrs_segment(m, segments)
                terms = beat_terms.setdefault(segment, [0, 0])
                terms[0] += t_i
                terms[1] += t_q
            for segment, (t_i, t_q) in beat_terms.items():
                running[segment][0] = saturate(running[segment][0] + t_i, SUM_WIDTH)
                running[segment][1] = saturate(running[segment][1] + t_q, SUM_WIDTH)
        sums.append([tuple(pair) for pair in running])
    return sums


# decision

def metrics(sums):
    return [sum(a_i * a_i + a_q * a_q for a_i, a_q in per_segment) for per_segment in sums]


def decide(sums, threshold):
    """Return (detected, winner, metric of the winner)."""
    values = metrics(sums)
    winner = 0
    for hypothesis in range(1, HYPOTHESES):
        if values[hypothesis] > values[winner]:
            winner = hypothesis
    detected = (values[winner] >> 8) >= threshold
    return detected, winner, values[winner]


def candidate_index(hypothesis, receiver_index):
    best = None
    for x in (hypothesis, hypothesis + 8, hypothesis + 16):
        if x > 19:
            continue
        if best is None or abs(x - receiver_index) < abs(best - receiver_index):
            best = x
    return best


def payload_group(index):
    return index // 8


def qcl_entry(index, qcl):
    return index % qcl


def result_word(detected, hypothesis, index, metric):
    return ((1 << 31) | (int(detected) << 30) | (hypothesis << 27) | (index << 22)
            | ((metric >> 20) & 0xFFFFF))


# estimates and equalizer

def estimates(winner_sums, segments=SEGMENTS):
    scales = estimate_scales(segments)
    return [((a_i * scales[s] + 128) >> 8, (a_q * scales[s] + 128) >> 8)
            for s, (a_i, a_q) in enumerate(winner_sums)]


def equalize(data_res, channel, shift, segments=SEGMENTS):
    llrs = []
    for n, (y_i, y_q) in enumerate(data_res):
        h_i, h_q = channel[data_segment(n, segments)]
        z_i = y_i * h_i + y_q * h_q
        z_q = y_q * h_i - y_i * h_q
        llrs.append(saturate_llr(shift_round(z_i, shift)))
        llrs.append(saturate_llr(shift_round(z_q, shift)))
    return llrs


# descrambling and combining

def descramble(llrs, scrambling, hypothesis):
    offset = PBCH_BITS * hypothesis
    return [-llr if scrambling[i + offset] else llr for i, llr in enumerate(llrs)]


def new_entries():
    return [{"valid": False, "group": 0, "llrs": [0] * PBCH_BITS} for _ in range(8)]


def combine(entries, entry, group, descrambled):
    state = entries[entry]
    if not state["valid"] or state["group"] != group:
        state["llrs"] = list(descrambled)
    else:
        state["llrs"] = [saturate_llr(a + b) for a, b in zip(state["llrs"], descrambled)]
    state["valid"] = True
    state["group"] = group
    return list(state["llrs"])


def stream_words(llrs):
    words = []
    for w in range(ENTRY_WORDS):
        word = 0
        for j in range(8):
            word |= (llrs[8 * w + j] & 0xFF) << (8 * j)
        words.append(word)
    return words


# beats

def pack_re(re):
    i, q = re
    return (i & 0xFFF) | ((q & 0xFFF) << 12)


def pack_beat(re0, re1):
    return pack_re(re0) | (pack_re(re1) << 24)


def unpack_value(value):
    value &= 0xFFF
    return value - 4096 if value & 0x800 else value


def unpack_beat(word):
    return [(unpack_value(word >> (24 * r)), unpack_value(word >> (24 * r + 12))) for r in range(2)]


def beats_to_res(beats):
    res = []
    for word in beats:
        res.extend(unpack_beat(word))
    return res


# one candidate

def process_candidate(beats, receiver_index, config, scrambling=None):
    """Decision and, when detected, the descrambled LLRs of a well-formed candidate."""
    cell_id = config["cell_id"]
    res = beats_to_res(beats[:DMRS_BEATS])
    sums = correlate(res, cell_id)
    detected, winner, metric = decide(sums, config["threshold"])
    index = candidate_index(winner, receiver_index)
    outcome = {
        "sums": sums,
        "detected": detected,
        "hypothesis": winner,
        "metric": metric,
        "index": index,
        "group": payload_group(index),
        "entry": qcl_entry(index, config["qcl"]),
        "result": result_word(detected, winner, index, metric),
    }
    if detected and len(beats) == CANDIDATE_BEATS:
        if scrambling is None:
            scrambling = scrambling_bits(cell_id)
        channel = estimates(sums[winner])
        data = beats_to_res(beats[DMRS_BEATS:])
        llrs = equalize(data, channel, config["llr_shift"])
        outcome["channel"] = channel
        outcome["llrs"] = llrs
        outcome["descrambled"] = descramble(llrs, scrambling, winner)
    return outcome


# window

def split_candidates(beats, limit):
    """Split a window's accepted beat stream into candidates.

    beats holds (data, tuser, tlast) from the marked beat on. A candidate ends
    at beat 288 when tlast is high there, else at the first beat with tlast.
    Returns (beats, receiver index, well formed, ended) for at most limit
    candidates. The last one has not ended when the stream stops before its
    tlast, and it still reaches a decision once it has 72 beats.
    """
    candidates = []
    current = []
    for data, tuser, tlast in beats:
        if len(candidates) == limit:
            break
        current.append((data, tuser))
        if tlast:
            well_formed = len(current) == CANDIDATE_BEATS
            candidates.append(([d for d, _ in current], current[0][1] & 0x1F, well_formed, True))
            current = []
    if current and len(candidates) < limit:
        candidates.append(([d for d, _ in current], current[0][1] & 0x1F, False, False))
    return candidates


def run_window(beats, config, first_tag=0):
    """Predict decisions and streams of a window that runs to its last candidate.

    config holds cell_id, threshold, llr_shift, qcl and candidates. Returns the
    decisions in order and the streams as dicts with entry, tag, group and
    llrs. Tags count streams since the last core reset, so first_tag is the
    number of streams sent before the window, modulo 32.
    """
    scrambling = scrambling_bits(config["cell_id"])
    entries = new_entries()
    decisions = []
    streams = []
    malformed = 0
    for candidate_beats, receiver_index, well_formed, ended in split_candidates(beats, config["candidates"]):
        if ended and not well_formed:
            malformed += 1
        if len(candidate_beats) < DMRS_BEATS:
            continue
        if well_formed:
            outcome = process_candidate(candidate_beats, receiver_index, config, scrambling)
        else:
            outcome = process_candidate(candidate_beats[:DMRS_BEATS], receiver_index, config, scrambling)
        decisions.append(outcome)
        if well_formed and outcome["detected"]:
            llrs = combine(entries, outcome["entry"], outcome["group"], outcome["descrambled"])
            streams.append({"entry": outcome["entry"], "tag": (first_tag + len(streams)) % 32,
                            "group": outcome["group"], "hypothesis": outcome["hypothesis"], "llrs": llrs})
    return {"decisions": decisions, "streams": streams, "malformed": malformed,
            "detected": sum(1 for d in decisions if d["detected"])}
