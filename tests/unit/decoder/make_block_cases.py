# ============================================================================
# make_block_cases.py: block decoder bench cases from the coding model
# ============================================================================

import argparse
import pathlib
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model import coding
from model import crc
from model import viterbi

# ----------------------------------------------------------------------------
# Deinterleave store
# ----------------------------------------------------------------------------

SLOT_WORDS = 22
BANKS = 9


def slot_words(soft, rng):
    """22 words of one burst slot; nibbles past the burst hold noise."""
    nibbles = [int(value) for value in rng.integers(-8, 8, SLOT_WORDS * 16)]
    nibbles[:len(soft)] = soft
    words = []
    for word in range(SLOT_WORDS):
        value = 0
        for nibble in range(16):
            value |= (nibbles[16 * word + nibble] & 15) << (4 * nibble)
        words.append(value)
    return words


def store_writes(channel, bursts, rng):
    writes = []
    for place, soft in enumerate(bursts):
        slot = 4 * channel + place
        base = (slot // BANKS) * SLOT_WORDS
        for offset, word in enumerate(slot_words(soft, rng)):
            writes.append((slot % BANKS, base + offset, word))
    return writes


# ----------------------------------------------------------------------------
# Soft bits
# ----------------------------------------------------------------------------

def soft_bits(bits, rng, noise):
    """Soft values of coded bits: random confidence, a share of them erased or wrong."""
    soft = []
    for bit in bits:
        magnitude = int(rng.integers(1, 8))
        value = -magnitude if bit else magnitude
        draw = rng.random()
        if draw < noise:
            value = -value
        elif draw < 2 * noise:
            value = 0
        soft.append(value)
    return soft


def reserved_header_bursts(header_type, value, rng):
    """Coded bits of a block whose header passes its check with a reserved CPS value."""
    psk8 = header_type != 3
    size = coding.PSK8_BURST if psk8 else coding.GMSK_BURST
    bursts = [[int(bit) for bit in rng.integers(0, 2, size)] for _ in range(4)]
    stealing = coding.STEALING[{1: coding.MCS7, 2: coding.MCS5, 3: coding.CS4}[header_type]]
    for (burst, index), bit in zip(coding.stealing_positions(psk8), stealing):
        bursts[burst][index] = bit
    header = [int(bit) for bit in rng.integers(0, 2, coding.HEADER_BITS[header_type])]
    first, width = coding.CPS_FIELD[header_type]
    for index in range(width):
        header[first + index] = (value >> index) & 1
    coded = coding.flatten(viterbi.encode(header + crc.crc8_parity(header), viterbi.CODE_K7, tail_biting=True))
    coding.place(bursts, coding.header_layout(header_type), coded)
    return bursts


# ----------------------------------------------------------------------------
# Blocks of the shared stealing code
# ----------------------------------------------------------------------------
#
# About one MCS-1 to MCS-4 block in 65,536 passes the CS-4 check. The search
# encodes random blocks and applies that check to their hard bits in CS-4
# interleaver order. The encoder and the CRC-16 are affine over GF(2), so
# both are taken from the model as matrices, and a whole batch of random
# blocks is encoded and checked in one product. The block found is then
# checked with the model itself.

CS4_POSITIONS = [step[0] for step in coding.gprs_layout(coding.CS4)]
USF_CODEWORDS = numpy.array([viterbi.usf_codeword(viterbi.USF_TWELVE, value) for value in range(8)],
                            dtype=numpy.uint8)


def cs4_order(bursts):
    return numpy.array([bursts[burst][index] for burst, index in CS4_POSITIONS], dtype=numpy.uint8)


def cs4_syndrome(hard, usf):
    """Received CRC-16 parity against the parity of the USF value and the data bits."""
    data = [(usf >> index) & 1 for index in range(3)] + [int(bit) for bit in hard[12:440]]
    return numpy.array(crc.crc16_parity(data), dtype=numpy.uint8) ^ hard[440:456]


def cs4_check_passes(bursts):
    soft = [coding.soft_from_bits(burst) for burst in bursts]
    steps = coding.read_steps(soft, coding.gprs_layout(coding.CS4))
    return viterbi.decode_block(steps, viterbi.CODE_HARD, check=viterbi.CHECK_CRC16,
                                usf=viterbi.USF_TWELVE)["ok"]


def mcs_passing_cs4(scheme, puncturing, rng, batch=1 << 15):
    """Information bits of a random MCS-1 to MCS-4 block whose hard bits pass the CS-4 check."""
    length = coding.info_length(scheme)
    base = coding.set_cps(scheme, [0] * length, puncturing)
    first, width = coding.CPS_FIELD[3]
    free = [index for index in range(length) if not first <= index < first + width]

    # Hard bits in CS-4 order: h = x A + h0 over the free information bits x
    base_hard = cs4_order(coding.encode_block(scheme, base))
    rows = []
    for index in free:
        info = list(base)
        info[index] = 1
        rows.append(cs4_order(coding.encode_block(scheme, info)) ^ base_hard)
    encoder = numpy.array(rows, dtype=numpy.uint8)

    # Syndrome: s = h[12:] S + u U + s0 for the decoded USF value u
    zero = numpy.zeros(456, dtype=numpy.uint8)
    zero_syndrome = cs4_syndrome(zero, 0)
    unit = numpy.eye(456, dtype=numpy.uint8)
    data_rows = numpy.array([cs4_syndrome(unit[index], 0) ^ zero_syndrome for index in range(12, 456)])
    usf_rows = numpy.array([cs4_syndrome(zero, value) ^ zero_syndrome for value in range(8)])
    syndrome_rows = (encoder[:, 12:].astype(numpy.int64) @ data_rows) % 2
    base_syndrome = ((base_hard[12:].astype(numpy.int64) @ data_rows) % 2) ^ zero_syndrome
    product = numpy.concatenate([encoder[:, :12], syndrome_rows], axis=1).astype(numpy.float32)

    for _ in range(64):
        draws = rng.integers(0, 2, (batch, len(free)), dtype=numpy.uint8)
        mapped = (draws.astype(numpy.float32) @ product).astype(numpy.int64) % 2
        received = mapped[:, :12] ^ base_hard[:12]
        syndrome = mapped[:, 12:] ^ base_syndrome

        # Nearest codeword, a tie taking the lower value
        distance = (received[:, None, :] != USF_CODEWORDS[None, :, :]).sum(axis=2)
        usf = distance.argmin(axis=1)
        found = numpy.nonzero((syndrome == usf_rows[usf]).all(axis=1))[0]
        if len(found):
            info = list(base)
            for index, bit in zip(free, draws[found[0]]):
                info[index] = int(bit)
            if not cs4_check_passes(coding.encode_block(scheme, info)):
                raise RuntimeError("search and model disagree on the CS-4 check")
            return info
    raise RuntimeError(f"no {coding.SCHEMES[scheme]} block passes the CS-4 check")


def cs4_with_header(rng, cps):
    """Information bits of a CS-4 block whose coded bits also hold a type 3 header with this CPS value.

    Header bit n is sent at CS-4 coded bit n, or n + 1 from n = 25 on. The
    first twelve are the precoded USF, so headers are drawn until those form
    a USF codeword.
    """
    punctured = coding.header_puncturing(3)
    first, width = coding.CPS_FIELD[3]
    for _ in range(100000):
        header = [int(bit) for bit in rng.integers(0, 2, coding.HEADER_BITS[3])]
        for index in range(width):
            header[first + index] = (cps >> index) & 1
        coded = coding.flatten(viterbi.encode(header + crc.crc8_parity(header), viterbi.CODE_K7, tail_biting=True))
        sent = [bit for bit, gone in zip(coded, punctured) if not gone]
        block = {index + (index >= 25): bit for index, bit in enumerate(sent)}
        usf = [block[index] for index in range(12)]
        matches = [value for value in range(8) if list(USF_CODEWORDS[value]) == usf]
        if not matches:
            continue
        info = [int(bit) for bit in rng.integers(0, 2, coding.GPRS_BITS[coding.CS4])]
        info[:3] = [(matches[0] >> index) & 1 for index in range(3)]
        for index, bit in block.items():
            if index >= 12:
                info[index - 9] = bit
        return info
    raise RuntimeError("no type 3 header fits the CS-4 USF field")


def shared_code_cases(rng):
    """MCS-1 to MCS-4 blocks that pass the CS-4 check, and CS-4 blocks that hold a type 3 header."""
    cases = []
    for scheme in (coding.MCS1, coding.MCS2, coding.MCS3, coding.MCS4):
        choices = coding.puncturing_choices(scheme)
        puncturing = choices[int(rng.integers(0, len(choices)))]
        info = mcs_passing_cs4(scheme, puncturing, rng)
        cases.append((info, scheme, f"{coding.SCHEMES[scheme]}/CS-4 passed"))

    # CPS values 0 to 2 select MCS-4, the longest data block after a type 3
    # header, and 15 is reserved.
    for cps in (int(rng.integers(0, 3)), 15):
        cases.append((cs4_with_header(rng, cps), coding.CS4, f"CS-4/header CPS {cps}"))

    # The model must give each block its own scheme and payload.
    blocks = []
    for info, scheme, name in cases:
        bursts = coding.encode_block(scheme, info)
        result = coding.decode_block([coding.soft_from_bits(burst) for burst in bursts], False)
        if result["scheme"] != scheme or result["payload"] != info or not result["data_ok"][0]:
            raise RuntimeError(f"{name} does not decode as sent")
        if not cs4_check_passes(bursts):
            raise RuntimeError(f"{name} does not pass the CS-4 check")
        blocks.append((bursts, False, (False,) * 4, 0.0, name))
    return blocks


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def block_case(rng, scheme, puncturing, noise, erased=(False,) * 4):
    info = coding.random_info(scheme, rng, puncturing)
    bursts = coding.encode_block(scheme, info)
    return bursts, coding.is_8psk(scheme), erased, noise, coding.SCHEMES[scheme] + " " + str(puncturing)


def all_cases(rng, shared_rng):
    cases = []

    # Every scheme and puncturing scheme, noiseless and noisy
    for scheme in range(len(coding.SCHEMES)):
        for puncturing in coding.puncturing_choices(scheme):
            cases.append(block_case(rng, scheme, puncturing, 0.0))
            cases.append(block_case(rng, scheme, puncturing, 0.04))

    # Heavy noise: failed checks, wrong classes, undecodable headers
    for scheme in range(len(coding.SCHEMES)):
        cases.append(block_case(rng, scheme, None, 0.15))

    # One burst of the other modulation
    for scheme in (coding.CS1, coding.CS2, coding.MCS3, coding.MCS5, coding.MCS7, coding.MCS9):
        erased = tuple(place == int(rng.integers(0, 4)) for place in range(4))
        cases.append(block_case(rng, scheme, None, 0.0, erased))

    # Headers that pass their check with a reserved CPS value
    for header_type, value in ((1, 3), (1, 7), (1, 31), (3, 15)):
        bits = reserved_header_bursts(header_type, value, rng)
        cases.append((bits, header_type != 3, (False,) * 4, 0.0, f"reserved CPS {value}"))

    rng.shuffle(cases)

    # Blocks of the shared stealing code that reach the second decision
    cases += shared_code_cases(shared_rng)

    # Incomplete blocks among them
    for index in range(0, len(cases), 9):
        cases.insert(index, None)
    return cases


def case_lines(rng, case, channel, tag, corrupt):
    if case is None:
        psk8 = int(rng.integers(0, 2))
        words = [coding.incomplete_word(channel, tag, psk8)]
        lines = [f"C {channel:x} {tag:x} {psk8:x} 0 0 0 {len(words):x} incomplete"]
    else:
        bits, psk8, erased, noise, name = case
        bursts = [soft_bits(burst, rng, noise) for burst in bits]
        result = coding.decode_block(bursts, psk8, erased)
        words = coding.block_words(channel, tag, psk8, result)
        stored = [[int(value) for value in rng.integers(-7, 8, len(burst))] if erased[place] else burst
                  for place, burst in enumerate(bursts)]
        writes = store_writes(channel, stored, rng)
        mask = sum(1 << place for place in range(4) if erased[place])
        label = name.replace(" ", "_")
        lines = [f"C {channel:x} {tag:x} {int(psk8):x} 1 {mask:x} {len(writes):x} {len(words):x} {label}"]
        lines += [f"W {bank:x} {address:x} {word:016x}" for bank, address, word in writes]
    if corrupt:
        words[-1] ^= 1
    lines += [f"E {int(index == len(words) - 1):x} {word:08x}" for index, word in enumerate(words)]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--corrupt", type=int, default=None,
                        help="change the last expected word of this case to see the bench fail")
    parser.add_argument("--seed", type=int, default=11)
    arguments = parser.parse_args()

    rng = numpy.random.default_rng(arguments.seed)
    cases = all_cases(rng, numpy.random.default_rng([arguments.seed, 1]))

    # Batches of up to eight blocks on distinct channels, queued back to back
    lines = []
    for start in range(0, len(cases), 8):
        batch = cases[start:start + 8]
        channels = [int(channel) for channel in rng.choice(96, len(batch), replace=False)]
        if start == 0:
            channels[0] = 95
        lines.append(f"B {len(batch):x}")
        for offset, (case, channel) in enumerate(zip(batch, channels)):
            tag = int(rng.integers(0, 4))
            lines += case_lines(rng, case, channel, tag, arguments.corrupt == start + offset)
    lines.append("B 0")
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"{len(cases)} cases written")


if __name__ == "__main__":
    main()
