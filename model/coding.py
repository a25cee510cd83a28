# ============================================================================
# coding.py: uplink packet data channel coding and block decoding
# ============================================================================
#
# Schemes CS-1 to CS-4 and MCS-1 to MCS-9 of 3GPP TS 45.003 "Channel coding",
# section 5.1, uplink direction. Bits are lists of 0/1 integers. A burst is
# indexed by its soft-bit index j: data and stealing bits in transmission
# order, 116 for a GMSK burst and 348 for an 8PSK burst.

from model import crc
from model import viterbi

# ----------------------------------------------------------------------------
# Schemes
# ----------------------------------------------------------------------------

SCHEMES = ["CS-1", "CS-2", "CS-3", "CS-4",
           "MCS-1", "MCS-2", "MCS-3", "MCS-4", "MCS-5",
           "MCS-6", "MCS-7", "MCS-8", "MCS-9"]
SCHEME_NONE = 15

CS1, CS2, CS3, CS4 = 0, 1, 2, 3
MCS1, MCS2, MCS3, MCS4, MCS5, MCS6, MCS7, MCS8, MCS9 = range(4, 13)

# Uplink header bits without check, per header type
HEADER_BITS = {1: 46, 2: 37, 3: 31}

# Scheme: (header type, data bits per code block, code blocks, schemes P1..)
EGPRS = {
    MCS1: (3, 178, 1, 2),
    MCS2: (3, 226, 1, 2),
    MCS3: (3, 298, 1, 3),
    MCS4: (3, 354, 1, 3),
    MCS5: (2, 450, 1, 2),
    MCS6: (2, 594, 1, 2),
    MCS7: (1, 450, 2, 3),
    MCS8: (1, 546, 2, 3),
    MCS9: (1, 594, 2, 3),
}

GPRS_BITS = {CS1: 184, CS2: 271, CS3: 315, CS4: 431}

# Stealing bits q(0)..q(7)
STEALING = {
    CS1:  (1, 1, 1, 1, 1, 1, 1, 1),
    CS2:  (1, 1, 0, 0, 1, 0, 0, 0),
    CS3:  (0, 0, 1, 0, 0, 0, 0, 1),
    CS4:  (0, 0, 0, 1, 0, 1, 1, 0),
    MCS5: (0, 0, 0, 0, 0, 0, 0, 0),
    MCS7: (1, 1, 1, 0, 0, 1, 1, 1),
}
GMSK_CLASSES = (CS1, CS2, CS3, CS4)
PSK8_CLASSES = (MCS5, MCS7)

GMSK_BURST = 116
PSK8_BURST = 348

# Coding and puncturing scheme field (3GPP TS 44.060 "Radio Link Control /
# Medium Access Control (RLC/MAC) protocol", section 10.4.8a):
# position of its first bit in the header and its width.
CPS_FIELD = {1: (32, 5), 2: (22, 3), 3: (22, 4)}


def cps_table(header_type):
    """CPS value -> (scheme, puncturing tuple); reserved values are absent."""
    table = {}
    if header_type == 1:
        for index, scheme in enumerate((MCS9, MCS8, MCS7)):
            for first in range(3):
                for second in range(3):
                    if scheme == MCS9:
                        value = first * 4 + second
                    else:
                        value = 11 + (index - 1) * 9 + first * 3 + second
                    table[value] = (scheme, (first + 1, second + 1))
    elif header_type == 2:
        for value, (scheme, puncturing) in enumerate(
                [(MCS6, 1), (MCS6, 2), (MCS6, 1), (MCS6, 2),
                 (MCS5, 1), (MCS5, 2), (MCS6, 1), (MCS6, 2)]):
            table[value] = (scheme, (puncturing,))
    else:
        for value, (scheme, puncturing) in enumerate(
                [(MCS4, 1), (MCS4, 2), (MCS4, 3), (MCS3, 1), (MCS3, 2), (MCS3, 3),
                 (MCS3, 1), (MCS3, 2), (MCS3, 3), (MCS2, 1), (MCS2, 2),
                 (MCS1, 1), (MCS1, 2), (MCS2, 1), (MCS2, 2)]):
            table[value] = (scheme, (puncturing,))
    return table


def info_length(scheme):
    if scheme in GPRS_BITS:
        return GPRS_BITS[scheme]
    header_type, data_bits, blocks, _ = EGPRS[scheme]
    return HEADER_BITS[header_type] + blocks * data_bits


def is_8psk(scheme):
    return scheme >= MCS5


def puncturing_choices(scheme):
    if scheme in GPRS_BITS:
        return [()]
    _, _, blocks, count = EGPRS[scheme]
    if blocks == 1:
        return [(p,) for p in range(1, count + 1)]
    return [(a, b) for a in range(1, 4) for b in range(1, 4)]


# ----------------------------------------------------------------------------
# Puncturing
# ----------------------------------------------------------------------------
#
# A rule lists the punctured positions of the mother code as in the
# standard: period, offsets within the period, positions that stay, and
# positions punctured in addition.

def periodic(length, period, offsets, kept=(), added=()):
    punctured = [False] * length
    for position in range(length):
        if position % period in offsets:
            punctured[position] = True
    for position in kept:
        punctured[position] = False
    for position in added:
        punctured[position] = True
    return punctured


def every(start, step, count):
    return [start + step * index for index in range(count)]


def cs_puncturing(scheme):
    if scheme == CS2:
        kept = [4 * k + 3 for k in list(range(3)) + every(9, 12, 12)]
        return periodic(588, 4, {3}, kept)
    if scheme == CS3:
        kept = [6 * k + j for k in (0, 1, 112) for j in (3, 5) if 6 * k + j < 676]
        return periodic(676, 6, {3, 5}, kept)
    return None


def header_puncturing(header_type):
    if header_type == 3:
        return periodic(117, 3, {2}, kept=(2, 14))
    if header_type == 1:
        return periodic(162, 162, set(), added=(35, 131))
    return None


def data_puncturing(scheme, puncturing):
    """Mother-code positions of one data block that are not sent."""
    if scheme == MCS1:
        if puncturing == 1:
            kept = [71] + [21 * k + 10 for k in every(6, 3, 7)]
            return periodic(588, 21, {2, 5, 8, 10, 11, 14, 17, 20}, kept)
        kept = [21 * k + 15 for k in every(3, 3, 8)]
        return periodic(588, 21, {1, 4, 7, 9, 13, 15, 16, 19}, kept)
    if scheme == MCS2:
        if puncturing == 1:
            return periodic(732, 6, {2, 3, 4}, [6 * k + 3 for k in every(9, 19, 6)])
        return periodic(732, 6, {0, 1, 5}, [6 * k for k in every(18, 19, 6)])
    if scheme == MCS3:
        if puncturing == 1:
            offsets, kept = {2, 4, 5, 7, 8, 9, 11, 12, 13, 15, 16}, [18 * k + 7 for k in (13, 26, 39)]
        elif puncturing == 2:
            offsets, kept = {0, 1, 3, 4, 8, 10, 11, 13, 14, 15, 17}, [18 * k + 13 for k in (6, 19, 32)]
        else:
            offsets, kept = {1, 2, 3, 5, 6, 7, 9, 10, 14, 16, 17}, [18 * k + 1 for k in (10, 16, 29, 45)]
        return periodic(948, 18, offsets, kept)
    if scheme == MCS4:
        return periodic(1116, 3, {0, 1, 2} - {puncturing - 1})
    if scheme == MCS5:
        offset = 3 - puncturing
        first = 5 if puncturing == 1 else 15
        kept = [9 * k + offset for k in every(first, 36, 4)]
        added = [9 * k + offset + extra for k in (154, 155) for extra in (3, 6)]
        return periodic(1404, 9, {offset}, kept, added)
    if scheme == MCS6:
        offset = 3 - puncturing
        first = 10 if puncturing == 1 else 5
        kept = [3 * (first + 22 * m) + offset for m in range(28) if m % 6 != 5]
        return periodic(1836, 3, {offset}, kept)
    if scheme == MCS7:
        rows = [0, 1, 2] + every({1: 13, 2: 10, 3: 16}[puncturing], 10, 6) + [75, 76, 77]
        if puncturing == 1:
            offsets, extra = {2, 3, 5, 6, 7, 9, 10, 14, 16, 17}, 1
        elif puncturing == 2:
            offsets, extra = {0, 1, 4, 7, 8, 9, 11, 12, 13, 15}, 16
        else:
            offsets, extra = {0, 1, 3, 4, 8, 10, 11, 14, 15, 17}, 13
        return periodic(1404, 18, offsets, added=[18 * row + extra for row in rows])
    if scheme == MCS8:
        if puncturing == 1:
            offsets = {1, 3, 4, 7, 8, 9, 11, 12, 14, 15, 17, 18, 19, 21, 22, 25, 26,
                       28, 29, 30, 32, 33, 34}
            kept = [36 * 23 + 17]
        elif puncturing == 2:
            offsets = {0, 2, 3, 5, 6, 7, 9, 10, 13, 14, 16, 18, 20, 21, 23, 24, 26,
                       27, 29, 31, 32, 34, 35}
            kept = [36 * 16 + 6]
        else:
            offsets = {0, 1, 4, 5, 6, 8, 10, 11, 12, 13, 15, 16, 19, 20, 22, 23, 24,
                       25, 28, 30, 31, 33, 35}
            kept = [36 * 32 + 4]
        return periodic(1692, 36, offsets, kept)
    return periodic(1836, 3, {0, 1, 2} - {puncturing - 1})


def sent_positions(punctured):
    return [position for position, flag in enumerate(punctured) if not flag]


# ----------------------------------------------------------------------------
# Interleaving and burst mapping
# ----------------------------------------------------------------------------

# Symbol of the first bit of each of the 104 bit groups of the MCS-5 and
# MCS-6 data interleaver; bit k = q + 104 p of the coded block lies in
# group q.
MCS5_SYMBOL = (
    0, 50, 88, 34, 73, 19, 57, 3, 90, 36, 74, 21, 59, 5, 92, 38,
    76, 22, 61, 7, 95, 40, 78, 24, 62, 9, 97, 43, 80, 26, 64, 10,
    99, 45, 83, 28, 66, 12, 101, 47, 85, 31, 68, 14, 52, 102, 49, 87,
    33, 71, 16, 54, 0, 50, 89, 35, 73, 19, 56, 2, 90, 37, 75, 21,
    59, 4, 92, 38, 77, 23, 61, 7, 94, 40, 78, 25, 63, 9, 96, 42,
    80, 26, 65, 11, 99, 44, 82, 28, 66, 13, 101, 47, 84, 30, 68, 14,
    53, 103, 49, 87, 32, 70, 16, 54)

# First group q of each value of the rotation count n of that interleaver
MCS5_ROTATION_START = (0, 8, 14, 20, 26, 32, 38, 60, 66, 72, 78, 84, 90)

# Bit pairs exchanged in every 8PSK burst after mapping
PSK8_SWAP = ((142, 155), (144, 158), (145, 161), (147, 164), (148, 167),
             (150, 170), (151, 173), (176, 195), (179, 196), (182, 198),
             (185, 199), (188, 201), (191, 202), (194, 204))
PSK8_SWAP_MAP = {first: second for pair in PSK8_SWAP for first, second in (pair, pair[::-1])}


def psk8_swap(index):
    return PSK8_SWAP_MAP.get(index, index)


def gmsk_position(index):
    """Burst and soft-bit index of bit k of a 456-bit block."""
    burst = index % 4
    position = 2 * ((49 * index) % 57) + ((index % 8) // 4)
    return burst, position if position < 57 else position + 2


def type3_position(index):
    """Burst and soft-bit index of bit k of the 452 header and data bits of MCS-1 to MCS-4."""
    shifted = index + sum(1 for limit in (25, 81, 137, 421) if index >= limit)
    return gmsk_position(shifted)


def mcs5_data_position(index):
    group = index % 104
    rotation = sum(1 for start in MCS5_ROTATION_START[1:] if group >= start)
    start_symbol = MCS5_SYMBOL[group]
    step = (index // 104) * (1 if start_symbol % 2 == 0 else -1)
    symbol = 4 * (start_symbol // 4) + (start_symbol + step) % 4
    burst = (index + rotation) % 4
    bit = (index + rotation) % 3
    offset = 3 * symbol + bit
    return burst, psk8_swap(offset if offset < 156 else offset + 36)


def mcs5_header_position(index):
    offset = 34 * (index % 4) + 2 * ((11 * index) % 17) + (index % 8) // 4
    burst, position = divmod(offset, 34)
    return burst, psk8_swap(156 + position if position < 18 else 158 + position)


def mcs7_header_position(index):
    offset = 40 * (index % 4) + 2 * ((13 * (index // 8)) % 20) + (index % 8) // 4
    burst, position = divmod(offset, 40)
    return burst, psk8_swap(153 + position if position < 21 else 155 + position)


def mcs7_data_position(index, scheme):
    if scheme == MCS7:
        offset = (306 * (index % 4) + 3 * ((44 * index) % 102 + (index // 4) % 2)
                  + (index + 2 - index // 408) % 3)
    else:
        offset = (306 * (2 * (index // 612) + index % 2) + 3 * ((74 * index) % 102 + (index // 2) % 2)
                  + (index + 2 - index // 204) % 3)
    burst, position = divmod(offset, 306)
    return burst, psk8_swap(position if position < 153 else position + 42)


def stealing_positions(modulation_8psk):
    first = 174 if modulation_8psk else 57
    return [(index // 2, first + index % 2) for index in range(8)]


# ----------------------------------------------------------------------------
# Block layout
# ----------------------------------------------------------------------------
#
# A code block is decoded from a list of trellis steps. Each step holds the
# burst positions of its coded bits, or None where the bit is punctured.

def code_block_steps(positions, punctured, rate):
    """Trellis steps of a code block from the burst positions of its sent bits."""
    steps = []
    sent = iter(positions)
    mother = len(punctured)
    for start in range(0, mother, rate):
        step = []
        for position in range(start, start + rate):
            step.append(None if punctured[position] else next(sent))
        steps.append(tuple(step))
    return steps


def gprs_layout(scheme):
    positions = [gmsk_position(index) for index in range(456)]
    if scheme == CS4:
        return [(position,) for position in positions]
    punctured = cs_puncturing(scheme) or [False] * 456
    return code_block_steps(positions, punctured, 2)


def header_layout(header_type):
    if header_type == 3:
        positions = [type3_position(index) for index in range(80)]
        return code_block_steps(positions, header_puncturing(3), 3)
    if header_type == 2:
        positions = [mcs5_header_position(index) for index in range(135)]
        return code_block_steps(positions, [False] * 135, 3)
    positions = [mcs7_header_position(index) for index in range(160)]
    return code_block_steps(positions, header_puncturing(1), 3)


def data_layout(scheme, puncturing, block):
    punctured = data_puncturing(scheme, puncturing)
    sent = len(sent_positions(punctured))
    if scheme <= MCS4:
        positions = [type3_position(80 + index) for index in range(sent)]
    elif scheme <= MCS6:
        positions = [mcs5_data_position(index) for index in range(sent)]
    else:
        positions = [mcs7_data_position(612 * block + index, scheme) for index in range(sent)]
    return code_block_steps(positions, punctured, 3)


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

def usf_precode(bits, usf):
    value = bits[0] | bits[1] << 1 | bits[2] << 2
    return viterbi.usf_codeword(usf, value)


def place(bursts, steps, coded):
    """Write coded bits into the bursts along the step layout."""
    flat = [position for step in steps for position in step]
    for position, bit in zip(flat, coded):
        if position is not None:
            burst, index = position
            bursts[burst][index] = bit


def flatten(steps):
    return [bit for step in steps for bit in step]


def get_cps(scheme, info_bits):
    header_type = EGPRS[scheme][0]
    first, width = CPS_FIELD[header_type]
    return sum(info_bits[first + index] << index for index in range(width))


def set_cps(scheme, info_bits, puncturing):
    bits = list(info_bits)
    if scheme in GPRS_BITS:
        return bits
    header_type = EGPRS[scheme][0]
    first, width = CPS_FIELD[header_type]
    values = [value for value, entry in sorted(cps_table(header_type).items())
              if entry == (scheme, tuple(puncturing))]
    for index in range(width):
        bits[first + index] = (values[0] >> index) & 1
    return bits


def random_info(scheme, rng, puncturing=None):
    bits = [int(bit) for bit in rng.integers(0, 2, info_length(scheme))]
    if scheme in GPRS_BITS:
        return bits
    if puncturing is None:
        choices = puncturing_choices(scheme)
        puncturing = choices[int(rng.integers(0, len(choices)))]
    return set_cps(scheme, bits, puncturing)


def encode_block(scheme, info_bits):
    """Four bursts of coded bits for one block."""
    modulation_8psk = is_8psk(scheme)
    size = PSK8_BURST if modulation_8psk else GMSK_BURST
    bursts = [[0] * size for _ in range(4)]
    stealing = STEALING[min(scheme, CS4) if scheme <= MCS4 else (MCS5 if scheme <= MCS6 else MCS7)]
    for (burst, index), bit in zip(stealing_positions(modulation_8psk), stealing):
        bursts[burst][index] = bit

    if scheme in GPRS_BITS:
        data = list(info_bits)
        if scheme == CS1:
            block = data + crc.fire_parity(data)
            coded = flatten(viterbi.encode(block, viterbi.CODE_K5))
        elif scheme == CS4:
            coded = usf_precode(data, viterbi.USF_TWELVE) + data[3:] + crc.crc16_parity(data)
        else:
            block = usf_precode(data, viterbi.USF_SIX) + data[3:] + crc.crc16_parity(data)
            coded = flatten(viterbi.encode(block, viterbi.CODE_K5))
        place(bursts, gprs_layout(scheme), coded)
        return bursts

    header_type, data_bits, blocks, _ = EGPRS[scheme]
    header_length = HEADER_BITS[header_type]
    header = list(info_bits[:header_length])
    found = cps_table(header_type).get(get_cps(scheme, info_bits))
    if found is None or found[0] != scheme:
        raise ValueError("CPS field does not match the scheme")
    puncturing = found[1]

    coded = flatten(viterbi.encode(header + crc.crc8_parity(header), viterbi.CODE_K7, tail_biting=True))
    place(bursts, header_layout(header_type), coded)
    if header_type == 2:
        burst, index = mcs5_header_position(135)
        bursts[burst][index] = coded[134]

    for block in range(blocks):
        start = header_length + block * data_bits
        data = list(info_bits[start:start + data_bits])
        coded = flatten(viterbi.encode(data + crc.crc12_parity(data), viterbi.CODE_K7))
        place(bursts, data_layout(scheme, puncturing[block], block), coded)
    return bursts


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

def soft_from_bits(bits, magnitude=7):
    return [magnitude if bit == 0 else -magnitude for bit in bits]


def read_steps(bursts, steps):
    return [tuple(0 if position is None else bursts[position[0]][position[1]] for position in step)
            for step in steps]


def stealing_class(bursts, modulation_8psk):
    """Scheme class of the largest correlation with the stealing bits; ties keep the lower code."""
    soft = [bursts[burst][index] for burst, index in stealing_positions(modulation_8psk)]
    best = None
    best_score = None
    for scheme in (PSK8_CLASSES if modulation_8psk else GMSK_CLASSES):
        score = sum(value if bit == 0 else -value for value, bit in zip(soft, STEALING[scheme]))
        if best_score is None or score > best_score:
            best, best_score = scheme, score
    return best


def decode_block(soft_bursts, modulation_8psk, erased=(False,) * 4):
    """Coding scheme, checks and payload of one block, as the decoder finds them."""
    size = PSK8_BURST if modulation_8psk else GMSK_BURST
    bursts = [[0] * size if erased[burst] else list(soft_bursts[burst][:size]) for burst in range(4)]
    result = {"scheme": SCHEME_NONE, "header_ok": False, "data_ok": [False, False],
              "payload": [], "puncturing": ()}
    found = stealing_class(bursts, modulation_8psk)

    # A passed CS-4 check is kept unless the type 3 header and its data
    # block pass as well.
    cs4_result = None
    if found in (CS1, CS2, CS3, CS4):
        check = viterbi.CHECK_FIRE if found == CS1 else viterbi.CHECK_CRC16
        usf = {CS1: viterbi.USF_NONE, CS4: viterbi.USF_TWELVE}.get(found, viterbi.USF_SIX)
        code = viterbi.CODE_HARD if found == CS4 else viterbi.CODE_K5
        block = viterbi.decode_block(read_steps(bursts, gprs_layout(found)), code, check=check, usf=usf)
        gprs = {"scheme": found, "header_ok": True, "data_ok": [block["ok"], False],
                "payload": block["payload"], "puncturing": ()}
        if found != CS4:
            result.update(gprs)
            return result
        if block["ok"]:
            cs4_result = gprs
        header_type = 3
    else:
        header_type = 2 if found == MCS5 else 1

    header = viterbi.decode_block(read_steps(bursts, header_layout(header_type)), viterbi.CODE_K7,
                                  tail_biting=True, check=viterbi.CHECK_CRC8)
    result["header_ok"] = header["ok"]
    first, width = CPS_FIELD[header_type]
    value = sum(header["payload"][first + index] << index for index in range(width))
    entry = cps_table(header_type).get(value) if header["ok"] else None
    if entry is None:
        if cs4_result is not None:
            result.update(cs4_result)
        return result
    scheme, puncturing = entry
    payload = list(header["payload"])
    flags = [False, False]
    for block in range(EGPRS[scheme][2]):
        decoded = viterbi.decode_block(read_steps(bursts, data_layout(scheme, puncturing[block], block)),
                                       viterbi.CODE_K7, check=viterbi.CHECK_CRC12)
        flags[block] = decoded["ok"]
        payload += decoded["payload"]
    if cs4_result is not None and not flags[0]:
        result.update(cs4_result)
        return result
    result.update(scheme=scheme, data_ok=flags, payload=payload, puncturing=puncturing)
    return result


# ----------------------------------------------------------------------------
# Output record
# ----------------------------------------------------------------------------

def block_words(channel, tag, modulation_8psk, result):
    scheme = result["scheme"]
    flags = [result["header_ok"]] + list(result["data_ok"])
    send = scheme != SCHEME_NONE
    return viterbi.record_words(channel, scheme, tag, modulation_8psk, False, flags,
                                result["payload"], send_payload=send)


def incomplete_word(channel, tag, modulation_8psk):
    return viterbi.record_words(channel, SCHEME_NONE, tag, modulation_8psk, True,
                                [False, False, False], [])[0]
