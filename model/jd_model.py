#!/usr/bin/env python3
import argparse
import math
import os
import sys

# the matrices are small, so one BLAS thread is faster than many
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

TAPS = 16
SHIFTS = 8
SYMBOLS = 22
RESPONSE = 31
LS_LENGTH = 128
SLOT_CHIPS = 864
FIELD_CHIPS = 367
TAP_BITS = 8
FACTOR_BITS = 7
BACK_SHIFT = 12
BACK_K0 = 17
FACTOR_K0 = 15
PREDICT_SHIFT = 15
ACC_BITS = 40

REG_CTRL = 0x00
REG_MIDAMBLE0 = 0x01
REG_SCRAMBLE = 0x09
REG_SHIFT_EST = 0x0A
REG_SHIFT_SYS = 0x0B
REG_SHIFT_MF = 0x0C
REG_SHIFT_SOFT = 0x0D
REG_LOST = 0x10
REG_DROPPED = 0x11
REG_CLAMPED = 0x12
REG_REFUSED = 0x13
REG_UNMATCHED = 0x14
REG_SLOT_STATE = 0x15
REG_CYCLES = 0x16

# writable fields and reset values
REG_MASK = {REG_CTRL: 0x0001, REG_SCRAMBLE: 0xFFFF, REG_SHIFT_EST: 0x1F1F, REG_SHIFT_SYS: 0x1F1F,
            REG_SHIFT_MF: 0x001F, REG_SHIFT_SOFT: 0x001F}
for _index in range(8):
    REG_MASK[REG_MIDAMBLE0 + _index] = 0xFFFF
REG_RESET = {REG_CTRL: 0x0001, REG_SHIFT_EST: 0x080B, REG_SHIFT_SYS: 0x0D01, REG_SHIFT_MF: 0x0006,
             REG_SHIFT_SOFT: 0x0006}
COUNTERS = (REG_LOST, REG_DROPPED, REG_CLAMPED, REG_REFUSED, REG_UNMATCHED)


# arithmetic primitives

def wrap(x):
    # float64 holds every integer below 2^53 exactly, and no sum here comes near that
    span = float(1 << ACC_BITS)
    half = float(1 << (ACC_BITS - 1))
    real = np.mod(np.real(x) + half, span) - half
    imag = np.mod(np.imag(x) + half, span) - half
    return real + 1j * imag


def round_part(part, shift):
    shift = np.asarray(shift, dtype=np.int64)
    half = np.where(shift > 0, np.ldexp(1.0, np.maximum(shift - 1, 0)), 0.0)
    value = np.floor(np.ldexp(part + half, -shift))
    return np.clip(value, -32768, 32767)


def rnd(x, shift):
    x = wrap(np.asarray(x, dtype=np.complex128))
    return round_part(np.real(x), shift) + 1j * round_part(np.imag(x), shift)


def scale(t, y, n, k0):
    y = np.asarray(y, dtype=np.float64)
    shift = k0 - np.asarray(n, dtype=np.int64)
    return round_part(np.real(t) * y, shift) + 1j * round_part(np.imag(t) * y, shift)


SEED = [0] * 16 + [int(math.floor(131072.0 / math.sqrt(index + 0.5) + 0.5)) for index in range(16, 64)]


def rsqrt(pivot, floor):
    limit = floor if floor else 1
    clamped = pivot <= limit
    if clamped:
        pivot = limit
    exponent = 0
    while exponent < 7 and pivot * 4 ** (exponent + 1) < 65536:
        exponent += 1
    mantissa = pivot * 4 ** exponent
    y0 = SEED[mantissa >> 10]
    square = (y0 * y0) >> 14
    product = (mantissa * square) >> 16
    step = max(3 * (1 << 14) - product, 0)
    y = min((y0 * step + (1 << 14)) >> 15, 65535)
    return y, exponent, clamped


def entry_word(value):
    return ((int(np.real(value)) & 0xFFFF) << 16) | (int(np.imag(value)) & 0xFFFF)


def word_entry(word):
    real = (word >> 16) & 0xFFFF
    imag = word & 0xFFFF
    return complex(real - 65536 if real >= 32768 else real, imag - 65536 if imag >= 32768 else imag)


def chip_entry(data):
    real = (data >> 8) & 0xFF
    imag = data & 0xFF
    return complex(real - 256 if real >= 128 else real, imag - 256 if imag >= 128 else imag)


# code and midamble chips

def walsh(row):
    return np.array([-1 if bin(row & column).count("1") & 1 else 1 for column in range(16)])


def scramble_chips(register):
    return np.array([1 if (register >> bit) & 1 else -1 for bit in range(16)])


def midamble_chips(registers):
    return np.array([1 if (registers[index >> 4] >> (index & 15)) & 1 else -1 for index in range(LS_LENGTH)])


def shifted_midamble(basic, shift):
    return np.array([basic[(index - 16 - 16 * shift) % LS_LENGTH] for index in range(144)])


def code_chips(codes, scramble_register):
    scramble = scramble_chips(scramble_register)
    return [walsh(row) * scramble for row, _ in codes]


# slot command

class SlotCommand:
    def __init__(self, words):
        header = words[0]
        self.codes_field = (header >> 24) & 0xF
        self.slot = (header >> 20) & 0xF
        self.track = (header >> 18) & 0x3
        self.subframe = (header >> 8) & 0xFF
        self.ar = signed16(words[1] >> 16)
        self.q = signed16(words[1])
        self.r = signed16(words[2] >> 16)
        self.sigma2 = signed16(words[2])
        self.p0 = signed16(words[3] >> 16)
        self.floor = words[3] & 0xFFFF
        self.codes = []
        for index in range(self.codes_field + 1):
            byte = (words[4 + index // 4] >> (8 * (index % 4))) & 0xFF
            self.codes.append((byte >> 4, byte & 0x7))

    def header(self, clamps):
        return ((0x1 << 28) | (self.codes_field << 24) | (self.slot << 20) | (self.track << 18)
                | (self.subframe << 8) | min(clamps, 255))


def signed16(value):
    value &= 0xFFFF
    return value - 65536 if value >= 32768 else value


def slot_words(codes_field, slot, track, subframe, ar, q, r, sigma2, p0, floor, codes):
    words = [(0x3 << 28) | (codes_field << 24) | (slot << 20) | (track << 18) | (subframe << 8),
             ((ar & 0xFFFF) << 16) | (q & 0xFFFF),
             ((r & 0xFFFF) << 16) | (sigma2 & 0xFFFF),
             ((p0 & 0xFFFF) << 16) | (floor & 0xFFFF)]
    for first in range(0, codes_field + 1, 4):
        word = 0
        for index, (row, shift) in enumerate(codes[first:first + 4]):
            word |= ((row << 4) | shift) << (8 * index)
        words.append(word)
    return words


# fixed-point detector

class Pivots:
    def __init__(self, floor):
        self.floor = floor
        self.clamps = 0
        self.values = []

    def __call__(self, rounded):
        pivot = int(np.real(rounded))
        y, exponent, clamped = rsqrt(pivot, self.floor)
        self.clamps += int(clamped)
        self.values.append(pivot)
        return y, exponent


def hermitian(upper):
    full = np.triu(upper) + np.conj(np.triu(upper, 1)).T
    return full


def kalman_shift(h_ls, h_prev, p_prev, command, a2, tap_shift, pivots):
    size = TAPS
    h_pred = rnd(h_prev * command.ar, PREDICT_SHIFT)
    diagonal = np.eye(size) * float(command.q << PREDICT_SHIFT)
    p_pred = np.triu(rnd(diagonal + p_prev * a2, PREDICT_SHIFT))
    p_full = hermitian(p_pred)

    factor = np.zeros((size, size), dtype=np.complex128)
    recip = []
    for j in range(size):
        head = factor[j, :j]
        acc = p_pred[j, j] * 2.0 ** 14 + command.r * 16384.0 - np.sum(head * np.conj(head))
        y, exponent = pivots(rnd(acc, 14))
        recip.append((y, exponent))
        below = np.conj(p_pred[j, j + 1:]) * 2.0 ** 14 - factor[j + 1:, :j] @ np.conj(head)
        factor[j + 1:, j] = scale(rnd(below, 14), y, exponent, FACTOR_K0)

    gain = np.zeros((size, size), dtype=np.complex128)
    for i in range(size):
        y, exponent = recip[i]
        acc = p_full[i, :] * 2.0 ** 14 - factor[i, :i] @ gain[:i, :]
        gain[i, :] = scale(rnd(acc, 14), y, exponent, FACTOR_K0)

    p_post = np.triu(rnd(p_pred * 2.0 ** 14 - np.conj(gain).T @ gain, 14))

    sigma = 7 + tap_shift
    innovation = rnd(h_ls - h_pred, 0)
    white = np.zeros(size, dtype=np.complex128)
    for i in range(size):
        y, exponent = recip[i]
        acc = innovation[i] * 2.0 ** sigma - factor[i, :i] @ white[:i]
        white[i] = scale(rnd(acc, sigma), y, exponent, 22 - tap_shift)
    h_post = rnd(h_pred * 2.0 ** sigma + np.conj(gain).T @ white, sigma)

    dump = {"h_pred": h_pred, "p_pred": p_pred, "factor": factor, "recip": recip, "gain": gain,
            "innovation": innovation, "white": white, "h_post": h_post, "p_post": p_post}
    return h_post, p_post, dump


def cholesky_block(t0, t1, previous, pivots):
    size = t0.shape[0]
    t0_full = hermitian(t0)
    block_m = None
    if previous is not None:
        prev_factor, prev_recip = previous
        block_m = np.zeros((size, size), dtype=np.complex128)
        for j in range(size):
            y, exponent = prev_recip[j]
            acc = np.conj(t1[j, :]) * 2.0 ** 14 - block_m[:, :j] @ np.conj(prev_factor[j, :j])
            block_m[:, j] = scale(rnd(acc, 14), y, exponent, FACTOR_K0)
        reduction = block_m @ np.conj(block_m).T
    else:
        reduction = np.zeros((size, size))
    factor = np.zeros((size, size), dtype=np.complex128)
    recip = []
    for j in range(size):
        head = factor[j, :j]
        acc = t0_full[j, j] * 2.0 ** 14 - reduction[j, j] - np.sum(head * np.conj(head))
        y, exponent = pivots(rnd(acc, 14))
        recip.append((y, exponent))
        below = t0_full[j + 1:, j] * 2.0 ** 14 - reduction[j + 1:, j] - factor[j + 1:, :j] @ np.conj(head)
        factor[j + 1:, j] = scale(rnd(below, 14), y, exponent, FACTOR_K0)
    return factor, recip, block_m


def substitute(matched, blocks):
    rows, size = matched.shape
    forward = np.zeros((rows, size), dtype=np.complex128)
    for n in range(rows):
        factor, recip, block_m = blocks[min(n, 2)]
        for i in range(size):
            y, exponent = recip[i]
            acc = matched[n, i] * 2.0 ** 14 - factor[i, :i] @ forward[n, :i]
            if n > 0:
                acc = acc - block_m[i, :] @ forward[n - 1, :]
            forward[n, i] = scale(rnd(acc, 14), y, exponent, FACTOR_K0)
    back = np.zeros((rows, size), dtype=np.complex128)
    for n in range(rows - 1, -1, -1):
        factor, recip, _ = blocks[min(n, 2)]
        for i in range(size - 1, -1, -1):
            y, exponent = recip[i]
            acc = forward[n, i] * 2.0 ** BACK_SHIFT - back[n, i + 1:] @ np.conj(factor[i + 1:, i])
            if n < rows - 1:
                block_m = blocks[min(n + 1, 2)][2]
                acc = acc - back[n + 1, :] @ np.conj(block_m[:, i])
            back[n, i] = scale(rnd(acc, BACK_SHIFT), y, exponent, BACK_K0)
    return forward, back


def detect_slot(chips, command, registers, sequence, tracked):
    shift_est = registers[REG_SHIFT_EST]
    shift_sys = registers[REG_SHIFT_SYS]
    s_corr = shift_est & 0x1F
    s_tap = (shift_est >> 8) & 0x1F
    s_resp = shift_sys & 0x1F
    s_sys = (shift_sys >> 8) & 0x1F
    s_mf = registers[REG_SHIFT_MF] & 0x1F
    s_soft = registers[REG_SHIFT_SOFT] & 0x1F
    pivots = Pivots(command.floor)
    dump = {}

    # corr
    window = chips[368:496]
    index = (np.arange(LS_LENGTH)[None, :] - np.arange(LS_LENGTH)[:, None]) % LS_LENGTH
    estimate = rnd(sequence[index] @ window, s_corr)
    h_ls = estimate.reshape(SHIFTS, TAPS)
    dump["h_ls"] = h_ls

    # kal
    taps = h_ls
    if command.track in (0, 1):
        state = tracked[command.track]
        a2 = int(np.real(rnd(float(command.ar) * float(command.ar), 15)))
        taps = np.zeros_like(h_ls)
        dump["kal"] = []
        for shift in range(SHIFTS):
            if state["valid"]:
                h_prev = state["taps"][shift]
                p_prev = state["cov"][shift]
            else:
                h_prev = np.zeros(TAPS, dtype=np.complex128)
                p_prev = np.eye(TAPS, dtype=np.complex128) * command.p0
            h_post, p_post, shift_dump = kalman_shift(h_ls[shift], h_prev, p_prev, command, a2, s_tap, pivots)
            taps[shift] = h_post
            state["taps"][shift] = h_post
            state["cov"][shift] = p_post
            dump["kal"].append(shift_dump)
        state["valid"] = True
    dump["taps"] = taps

    # mid
    basic = midamble_chips([registers[REG_MIDAMBLE0 + index] for index in range(8)])
    shifted = [shifted_midamble(basic, shift) for shift in range(SHIFTS)]
    edge1 = np.zeros(15, dtype=np.complex128)
    edge2 = np.zeros(15, dtype=np.complex128)
    for j in range(15):
        acc1 = chips[352 + j] * 2.0 ** TAP_BITS
        acc2 = chips[496 + j] * 2.0 ** TAP_BITS
        for shift in range(SHIFTS):
            for t in range(j + 1):
                acc1 -= taps[shift, t] * shifted[shift][j - t]
            for t in range(j + 1, TAPS):
                acc2 -= taps[shift, t] * shifted[shift][144 + j - t]
        edge1[j] = rnd(acc1, TAP_BITS)
        edge2[j] = rnd(acc2, TAP_BITS)
    dump["e1"] = edge1
    dump["e2"] = edge2

    # sys
    codes = command.codes
    count = len(codes)
    code_list = code_chips(codes, registers[REG_SCRAMBLE])
    response = np.zeros((count, RESPONSE), dtype=np.complex128)
    for k, (_, shift) in enumerate(codes):
        for q in range(RESPONSE):
            acc = 0j
            for t in range(max(0, q - 15), min(15, q) + 1):
                acc += taps[shift, t] * code_list[k][q - t]
            response[k, q] = rnd(acc, s_resp)
    gram = np.conj(response) @ response.T
    t0 = np.triu(rnd(gram + np.eye(count) * float(command.sigma2 << s_sys), s_sys))
    t1 = rnd(np.conj(response[:, 16:]) @ response[:, :15].T, s_sys)
    dump["b"] = response
    dump["t0"] = t0
    dump["t1"] = t1

    # mf
    field1 = np.concatenate([chips[:352], edge1])
    field2 = np.concatenate([edge2, chips[511:863]])
    matched = []
    for field in (field1, field2):
        rows = np.array([field[16 * n:16 * n + RESPONSE] for n in range(SYMBOLS)])
        matched.append(rnd(rows @ np.conj(response).T, s_mf))
    dump["y"] = matched

    # chol
    block1 = cholesky_block(t0, t1, None, pivots)
    block2 = cholesky_block(t0, t1, block1[:2], pivots)
    block3 = cholesky_block(t0, t1, block2[:2], pivots)
    blocks = [block1, block2, block3]
    dump["chol"] = blocks

    # sub
    solved = []
    dump["z"] = []
    for field in matched:
        forward, back = substitute(field, blocks)
        dump["z"].append(forward)
        solved.append(back)
    dump["x"] = solved

    # fmt
    soft = []
    for field in solved:
        for n in range(SYMBOLS):
            for k in range(count):
                value = rnd(field[n, k], s_soft)
                soft.append((int(np.clip(np.real(value), -128, 127)), int(np.clip(np.imag(value), -128, 127))))
    dump["soft"] = soft
    dump["clamps"] = pivots.clamps
    dump["pivots"] = pivots.values
    return soft, pivots.clamps, dump


def soft_words(soft):
    words = []
    for first in range(0, len(soft), 2):
        pair = []
        for real, imag in soft[first:first + 2]:
            pair.append(((real & 0xFF) << 8) | (imag & 0xFF))
        words.append(pair[0] | (pair[1] << 16))
    return words


# port-level model

class JdModel:
    def __init__(self):
        self.sequence = np.zeros(LS_LENGTH, dtype=np.complex128)
        self.reset()

    def reset(self):
        self.registers = {address: REG_RESET.get(address, 0) for address in range(256)}
        self.tracked = [self.empty_track() for _ in range(2)]
        self.last_subframe = [None, None]
        self.waiting = []
        self.results = []
        self.fates = []
        self.dumps = []
        self.strobes = 0

    @staticmethod
    def empty_track():
        return {"valid": False,
                "taps": np.zeros((SHIFTS, TAPS), dtype=np.complex128),
                "cov": np.zeros((SHIFTS, TAPS, TAPS), dtype=np.complex128)}

    def count(self, address, amount=1):
        self.registers[address] = min(self.registers[address] + amount, 0xFFFF)

    def read(self, address):
        if address == REG_SLOT_STATE:
            value = ((self.strobes - 1) & 0xF if self.strobes else 0)
            value |= int(self.tracked[0]["valid"]) << 4
            value |= int(self.tracked[1]["valid"]) << 5
            return value
        value = self.registers.get(address, 0)
        if address in COUNTERS:
            self.registers[address] = 0
        return value

    def command_length(self, header):
        opcode = header >> 28
        if opcode == 0x3:
            return 4 + ((header >> 24) & 0xF) // 4 + 1
        if opcode == 0x4:
            return 129
        return 1

    def run(self, words, slots):
        # commands are taken in order, a third waiting slot command holds the port until a slot completes
        pending = list(slots)
        position = 0
        while position < len(words):
            header = words[position]
            length = self.command_length(header)
            body = words[position:position + length]
            position += length
            opcode = header >> 28
            if opcode == 0x1:
                address = (header >> 16) & 0xFF
                if address in REG_MASK:
                    self.registers[address] = header & REG_MASK[address]
            elif opcode == 0x2:
                address = (header >> 16) & 0xFF
                self.results.append((0x2 << 28) | (address << 16) | self.read(address))
            elif opcode == 0x4:
                self.sequence = np.array([word_entry(word) for word in body[1:]])
            elif opcode == 0x3:
                while len(self.waiting) == 2 and pending:
                    self.complete(pending.pop(0))
                self.accept(SlotCommand(body))
            else:
                self.count(REG_REFUSED)
        while pending:
            self.complete(pending.pop(0))
        return self.results

    def accept(self, command):
        if command.track == 2:
            self.count(REG_REFUSED)
            return
        if command.track in (0, 1):
            if self.last_subframe[command.track] == command.subframe:
                self.count(REG_REFUSED)
                return
            self.last_subframe[command.track] = command.subframe
        self.waiting.append(command)

    def complete(self, chips):
        number = self.strobes & 0xF
        self.strobes += 1
        while self.waiting:
            command = self.waiting[0]
            distance = (number - command.slot) % 16
            if distance == 0:
                self.waiting.pop(0)
                soft, clamps, dump = detect_slot(chips, command, self.registers, self.sequence, self.tracked)
                self.count(REG_CLAMPED, clamps)
                self.results.append(command.header(clamps))
                self.results.extend(soft_words(soft))
                self.fates.append(0)
                self.dumps.append(dump)
                return
            if 1 <= distance <= 8:
                self.waiting.pop(0)
                self.count(REG_UNMATCHED)
                continue
            break
        self.count(REG_UNMATCHED)
        self.results.append((0x3 << 28) | (number << 20) | 0x4)
        self.fates.append(1)
        self.dumps.append(None)


# channel and software side of the test generator

def inverse_sequence(basic):
    circulant = np.array([[basic[(i - p) % LS_LENGTH] for p in range(LS_LENGTH)] for i in range(LS_LENGTH)], dtype=float)
    return np.linalg.inv(circulant)[0]


def choose_midamble(seed=11, starts=4):
    # a bit-flip search for a flat spectrum, since this is not a standard basic midamble
    rng = np.random.default_rng(seed)

    def noise_gain(bits):
        spectrum = np.abs(np.fft.fft(2 * bits - 1)) ** 2
        return np.inf if spectrum.min() < 1e-9 else np.sum(1.0 / spectrum)

    best = None
    for _ in range(starts):
        bits = rng.integers(0, 2, LS_LENGTH)
        cost = noise_gain(bits)
        improved = True
        while improved:
            improved = False
            for index in rng.permutation(LS_LENGTH):
                bits[index] ^= 1
                trial = noise_gain(bits)
                if trial < cost:
                    cost = trial
                    improved = True
                else:
                    bits[index] ^= 1
        if best is None or cost < best[0]:
            best = (cost, bits.copy())
    bits = best[1]
    return [int(sum(int(bits[16 * word + bit]) << bit for bit in range(16))) for word in range(8)]


def quantized_sequence(registers, s_corr):
    basic = midamble_chips(registers)
    inverse = inverse_sequence(basic)
    values = np.round(inverse * 2.0 ** (s_corr + TAP_BITS))
    assert np.abs(values).max() < 32768
    return values.astype(np.int64), inverse


PROFILE = np.exp(-np.arange(TAPS) / 3.0)
PROFILE = PROFILE / PROFILE.sum()


def rayleigh_taps(rng):
    # every shift of a downlink slot comes from the same base station, so all see one channel
    channel = (rng.standard_normal(TAPS) + 1j * rng.standard_normal(TAPS)) * np.sqrt(PROFILE / 2)
    return np.tile(channel, (SHIFTS, 1))


def evolve_taps(taps, coefficient, rng):
    return coefficient * taps + math.sqrt(1 - coefficient ** 2) * rayleigh_taps(rng)


def qpsk(rng, count):
    return ((2 * rng.integers(0, 2, count) - 1) + 1j * (2 * rng.integers(0, 2, count) - 1)) / math.sqrt(2)


def transmit(codes, scramble_register, midamble_registers, taps, snr_db, rng, rms=20.0):
    count = len(codes)
    symbols = qpsk(rng, 2 * SYMBOLS * count).reshape(2, SYMBOLS, count)
    chips_of = code_chips(codes, scramble_register)
    basic = midamble_chips(midamble_registers)
    drive = np.zeros((SHIFTS, SLOT_CHIPS), dtype=np.complex128)
    for k, (_, shift) in enumerate(codes):
        for field, start in ((0, 0), (1, 496)):
            for n in range(SYMBOLS):
                drive[shift, start + 16 * n:start + 16 * n + 16] += symbols[field, n, k] * chips_of[k]
    for shift in sorted({shift for _, shift in codes}):
        drive[shift, 352:496] += shifted_midamble(basic, shift)
    received = np.zeros(SLOT_CHIPS, dtype=np.complex128)
    for shift in range(SHIFTS):
        received += np.convolve(drive[shift], taps[shift])[:SLOT_CHIPS]
    noise_var = 16.0 / 10 ** (snr_db / 10)
    received += np.sqrt(noise_var / 2) * (rng.standard_normal(SLOT_CHIPS) + 1j * rng.standard_normal(SLOT_CHIPS))
    gain = rms * math.sqrt(2) / np.sqrt(np.mean(np.abs(received) ** 2))
    scaled = received * gain
    real = np.clip(np.round(scaled.real), -128, 127).astype(int)
    imag = np.clip(np.round(scaled.imag), -128, 127).astype(int)
    data = [((r & 0xFF) << 8) | (i & 0xFF) for r, i in zip(real, imag)]
    return data, symbols, gain, noise_var


def software_parameters(gain, noise_var, inverse, registers, coefficient):
    shift_est = registers.get(REG_SHIFT_EST, REG_RESET[REG_SHIFT_EST])
    shift_sys = registers.get(REG_SHIFT_SYS, REG_RESET[REG_SHIFT_SYS])
    s_resp = shift_sys & 0x1F
    s_sys = (shift_sys >> 8) & 0x1F
    tap_power = gain ** 2 * 2.0 ** (2 * TAP_BITS) * PROFILE[0]
    unit_shift = max(0, int(round(math.log2(tap_power / 8192.0))))
    unit = 2.0 ** unit_shift
    chip_noise = noise_var * gain ** 2
    p0 = int(round(tap_power / unit))
    q = int(round((1 - coefficient ** 2) * tap_power / unit))
    r = int(round(chip_noise * np.sum(inverse ** 2) * 2.0 ** (2 * TAP_BITS) / unit))
    system_unit = 2.0 ** (16 - 2 * s_resp - s_sys)
    # a floor of 4 bounds the condition of T0 where the chip noise is below the rounding of the system blocks
    sigma2 = max(int(round(chip_noise * system_unit)), 4)
    ar = min(int(round(coefficient * 32768)), 32767)
    return {"ar": ar, "q": max(q, 0), "r": max(r, 1), "sigma2": sigma2, "p0": min(p0, 32767), "unit": unit,
            "system_unit": system_unit}


# floating-point reference of the same detector

def float_detect(chips, codes, scramble_register, midamble_registers, inverse, params, tracked=None, known=None):
    e = np.array(chips, dtype=np.complex128)
    index = (np.arange(LS_LENGTH)[None, :] - np.arange(LS_LENGTH)[:, None]) % LS_LENGTH
    h_ls = (inverse[index] @ e[368:496]).reshape(SHIFTS, TAPS)
    if known is not None:
        h_ls = known
    taps = h_ls
    if tracked is not None:
        unit = params["unit"] / 2.0 ** (2 * TAP_BITS)
        ar = params["ar"] / 32768.0
        q = params["q"] * unit
        r = params["r"] * unit
        if not tracked["valid"]:
            tracked["taps"] = np.zeros((SHIFTS, TAPS), dtype=np.complex128)
            tracked["cov"] = np.array([np.eye(TAPS) * params["p0"] * unit for _ in range(SHIFTS)], dtype=np.complex128)
        taps = np.zeros_like(h_ls)
        for shift in range(SHIFTS):
            h_pred = ar * tracked["taps"][shift]
            p_pred = ar * ar * tracked["cov"][shift] + q * np.eye(TAPS)
            gain = p_pred @ np.linalg.inv(p_pred + r * np.eye(TAPS))
            tracked["taps"][shift] = h_pred + gain @ (h_ls[shift] - h_pred)
            tracked["cov"][shift] = p_pred - gain @ p_pred
            taps[shift] = tracked["taps"][shift]
        tracked["valid"] = True
    basic = midamble_chips(midamble_registers)
    midamble = np.zeros(SLOT_CHIPS + TAPS, dtype=np.complex128)
    for shift in range(SHIFTS):
        drive = np.zeros(SLOT_CHIPS, dtype=np.complex128)
        drive[352:496] = shifted_midamble(basic, shift)
        midamble[:SLOT_CHIPS + TAPS - 1] += np.convolve(drive, taps[shift])
    clean = e - midamble[:SLOT_CHIPS]
    chips_of = code_chips(codes, scramble_register)
    response = np.array([np.convolve(chips_of[k], taps[shift]) for k, (_, shift) in enumerate(codes)])
    count = len(codes)
    t0 = np.conj(response) @ response.T + np.eye(count) * params["sigma2"] / params["system_unit"]
    t1 = np.conj(response[:, 16:]) @ response[:, :15].T
    l1 = np.linalg.cholesky(t0)
    blocks = [(l1, None)]
    previous = l1
    for _ in range(2):
        block_m = np.conj(t1).T @ np.linalg.inv(np.conj(previous).T)
        factor = np.linalg.cholesky(t0 - block_m @ np.conj(block_m).T)
        blocks.append((factor, block_m))
        previous = factor
    results = []
    for start in (0, 496):
        field = clean[start:start + FIELD_CHIPS]
        matched = np.array([np.conj(response) @ field[16 * n:16 * n + RESPONSE] for n in range(SYMBOLS)])
        forward = np.zeros_like(matched)
        for n in range(SYMBOLS):
            factor, block_m = blocks[min(n, 2)]
            rhs = matched[n] - (block_m @ forward[n - 1] if n > 0 else 0)
            forward[n] = np.linalg.solve(factor, rhs)
        back = np.zeros_like(matched)
        for n in range(SYMBOLS - 1, -1, -1):
            factor, _ = blocks[min(n, 2)]
            rhs = forward[n] - (np.conj(blocks[min(n + 1, 2)][1]).T @ back[n + 1] if n < SYMBOLS - 1 else 0)
            back[n] = np.linalg.solve(np.conj(factor).T, rhs)
        results.append(back)
    return np.array(results)


# dumps

def dump_slot(dump, folder):
    os.makedirs(folder, exist_ok=True)

    def write(name, values):
        with open(os.path.join(folder, name + ".hex"), "w") as handle:
            for value in np.asarray(values).ravel():
                handle.write("%08x\n" % entry_word(value))

    def write_recip(name, recip):
        with open(os.path.join(folder, name + ".hex"), "w") as handle:
            for y, exponent in recip:
                handle.write("%08x\n" % ((y << 16) | exponent))

    with open(os.path.join(folder, "pivots.hex"), "w") as handle:
        for value in dump["pivots"]:
            handle.write("%04x\n" % (value & 0xFFFF))
    write("h_ls", dump["h_ls"])
    for shift, shift_dump in enumerate(dump.get("kal", [])):
        for name in ("h_pred", "p_pred", "factor", "gain", "innovation", "white", "h_post", "p_post"):
            write("kal%d_%s" % (shift, name), shift_dump[name])
        write_recip("kal%d_recip" % shift, shift_dump["recip"])
    write("taps", dump["taps"])
    write("e1", dump["e1"])
    write("e2", dump["e2"])
    write("b", dump["b"])
    write("t0", dump["t0"])
    write("t1", dump["t1"])
    for row, (factor, recip, block_m) in enumerate(dump["chol"], start=1):
        write("l%d" % row, factor)
        write_recip("r%d" % row, recip)
        if block_m is not None:
            write("m%d" % row, block_m)
    for field in range(2):
        write("y%d" % (field + 1), dump["y"][field])
        write("z%d" % (field + 1), dump["z"][field])
        write("x%d" % (field + 1), dump["x"][field])


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def run_case(folder):
    params = read_hex(os.path.join(folder, "params.hex"))
    slot_count = params[0]
    commands = read_hex(os.path.join(folder, "cmds.hex"))
    chip_words = read_hex(os.path.join(folder, "chips.hex"))
    slots = [np.array([chip_entry(word) for word in chip_words[SLOT_CHIPS * slot:SLOT_CHIPS * (slot + 1)]])
             for slot in range(slot_count)]
    model = JdModel()
    results = model.run(commands, slots)
    return model, results


# cycle estimate of the planned schedule

LANE_LATENCY = 9
READ_CYCLES = 4
PIVOT_LOOP = 14
CHOL_PIVOT = 24

# a result reaches a dependent term after the lane, the write register, the write and the read
CHAIN = LANE_LATENCY + 2 + READ_CYCLES


def mac_counts(codes=16, tracked=True):
    k = codes
    triangle = k * (k - 1) // 2
    lower = sum(j * (k - 1 - j) for j in range(k))
    kal_shift = {"prediction": TAPS + 136,
                 "factor": TAPS * (TAPS - 1) // 2 + TAPS + sum(j * (TAPS - 1 - j) for j in range(TAPS)),
                 "Y": TAPS * (TAPS * (TAPS - 1) // 2),
                 "covariance update": 136 * TAPS,
                 "innovation": TAPS,
                 "whitening": TAPS * (TAPS - 1) // 2,
                 "tap update": TAPS * TAPS}
    counts = {"CORR": LS_LENGTH * LS_LENGTH,
              "KAL": (1 + SHIFTS * sum(kal_shift.values())) if tracked else 0,
              "MID": 2 * SHIFTS * sum(range(1, 16)),
              "SYS": k * TAPS * TAPS + (k * (k + 1) // 2) * RESPONSE + k * k * 15,
              "MF": 2 * SYMBOLS * k * RESPONSE,
              "CHOL": triangle + lower + 2 * (k * k * triangle // k + (k * (k + 1) // 2) * k + triangle + lower),
              "SUB": 2 * 2 * (SYMBOLS * triangle + (SYMBOLS - 1) * k * k)}
    return counts, kal_shift


def steps(work_and_chain, lanes):
    return sum(max(math.ceil(work / lanes), chain) for work, chain in work_and_chain)


def cycle_estimate(lanes, codes=16, tracked=True):
    k = codes
    cycles = {}

    # corr: one tap per lane, 128 terms each
    cycles["CORR"] = math.ceil(LS_LENGTH / lanes) * LS_LENGTH + READ_CYCLES + LANE_LATENCY

    # kal: 8 factors interleaved, then one shift at a time
    if tracked:
        prediction = math.ceil(SHIFTS * (TAPS + 136) / lanes)
        factor = steps([(SHIFTS * ((j + 1) + (TAPS - 1 - j) * max(j, 1)), CHOL_PIVOT) for j in range(TAPS)], lanes)
        gain = steps([(TAPS * max(i, 1), CHAIN) for i in range(TAPS)], lanes)
        update = math.ceil((136 * TAPS + TAPS + TAPS * (TAPS - 1) // 2 + TAPS * TAPS) / lanes) + CHAIN
        cycles["KAL"] = prediction + factor + SHIFTS * (gain + update) + 2 * CHAIN
    else:
        cycles["KAL"] = 0

    cycles["MID"] = math.ceil(2 * SHIFTS * sum(range(1, 16)) / lanes) + CHAIN
    responses = math.ceil(k * TAPS * TAPS / lanes) + CHAIN
    blocks = math.ceil(((k * (k + 1) // 2) * RESPONSE + k * k * 15) / lanes) + CHAIN
    cycles["SYS"] = responses + blocks
    cycles["MF"] = math.ceil(2 * SYMBOLS * k * RESPONSE / lanes) + CHAIN

    # chol: every column waits for its pivot, the entry below it and the read back
    chol = steps([(j + (k - 1 - j) * max(j, 1), CHOL_PIVOT) for j in range(k)], lanes)
    for _ in range(2):
        chol += steps([(k * max(j, 1), CHAIN) for j in range(k)], lanes)
        chol += steps([((k + j) * (k - j), CHOL_PIVOT) for j in range(k)], lanes)
    cycles["CHOL"] = chol

    # sub: both fields interleaved, each entry waits for the one before it
    rows = []
    for n in range(SYMBOLS):
        for i in range(k):
            rows.append((2 * max(i + (k if n else 0), 1), CHAIN + 1))
    cycles["SUB"] = 2 * steps(rows, lanes)

    cycles["phase changes"] = 7 * (CHAIN + READ_CYCLES)
    return cycles


def print_cycles():
    counts, kal_shift = mac_counts()
    print("complex MACs, 16 codes, tracked, both fields")
    for name, value in counts.items():
        print("  %-14s %7d" % (name, value))
    print("  %-14s %7d" % ("total", sum(counts.values())))
    print("KAL per shift: " + ", ".join("%s %d" % item for item in kal_shift.items()))
    for lanes in (3, 4):
        cycles = cycle_estimate(lanes)
        print("estimated cycles, LANES = %d" % lanes)
        for name, value in cycles.items():
            print("  %-14s %7d" % (name, value))
        print("  %-14s %7d" % ("total", sum(cycles.values())))


# fixed-point error against the floating-point detector

def error_study(snrs=(5, 10, 15, 20, 30, 40), slot_count=20, seed=1, codes=16):
    # the reference takes the same chips and the same command fields, so only the datapath differs
    rng = np.random.default_rng(seed)
    midamble = choose_midamble()
    scramble = 0x5A3C
    sequence, inverse = quantized_sequence(midamble, 11)
    registers = dict(REG_RESET)
    for index, value in enumerate(midamble):
        registers[REG_MIDAMBLE0 + index] = value
    registers[REG_SCRAMBLE] = scramble
    peaks = {}
    print("SNR dB  track  SER float  SER fixed  soft SNR float  soft SNR fixed  fixed vs float  clamps")
    for snr in snrs:
        for track in (3, 0):
            tracked = [JdModel.empty_track() for _ in range(2)]
            reference = {"valid": False}
            taps = rayleigh_taps(rng)
            errors = np.zeros(2)
            power = np.zeros(3)
            clamps = 0
            total = 0
            for slot in range(slot_count):
                taps = evolve_taps(taps, 0.95, rng)
                code_list = [(int(row), index * SHIFTS // codes) for index, row in enumerate(rng.permutation(16)[:codes])]
                data, symbols, gain, noise_var = transmit(code_list, scramble, midamble, taps, snr, rng)
                params = software_parameters(gain, noise_var, inverse, registers, 0.95)
                command = SlotCommand(slot_words(codes - 1, 0, track, slot, params["ar"], params["q"], params["r"],
                                                 params["sigma2"], params["p0"], 1, code_list))
                chips = np.array([chip_entry(word) for word in data])
                _, slot_clamps, dump = detect_slot(chips, command, registers, sequence.astype(np.complex128), tracked)
                fixed = np.array(dump["x"]) / 2.0 ** BACK_SHIFT
                floating = float_detect(chips, code_list, scramble, midamble, inverse, params,
                                        reference if track != 3 else None)
                for column, estimate in enumerate((floating, fixed)):
                    wrong = (np.sign(estimate.real) != np.sign(symbols.real)) | (np.sign(estimate.imag) != np.sign(symbols.imag))
                    errors[column] += np.sum(wrong)
                    power[column] += np.sum(np.abs(estimate - symbols) ** 2)
                power[2] += np.sum(np.abs(fixed - floating) ** 2)
                clamps += slot_clamps
                for name, values in peak_values(dump).items():
                    peaks[name] = max(peaks.get(name, 0), values)
                total += symbols.size
            print("%6.0f  %5s  %9.4f  %9.4f  %14.1f  %14.1f  %14.1f  %6d" % (
                snr, "none" if track == 3 else "0", errors[0] / total, errors[1] / total,
                10 * math.log10(total / power[0]), 10 * math.log10(total / power[1]),
                10 * math.log10(total / power[2]), clamps))
    print("largest part of any entry: " + ", ".join("%s %d" % item for item in peaks.items()))


def peak_values(dump):
    def largest(values):
        values = np.asarray(values)
        return int(max(np.abs(values.real).max(), np.abs(values.imag).max()))

    peaks = {"h_ls": largest(dump["h_ls"]), "e1 e2": largest([dump["e1"], dump["e2"]]), "b": largest(dump["b"]),
             "T0": largest(dump["t0"]), "T1": largest(dump["t1"]), "y": largest(dump["y"]), "z": largest(dump["z"]),
             "x": largest(dump["x"]), "L": max(largest(block[0]) for block in dump["chol"]),
             "M": max(largest(block[2]) for block in dump["chol"][1:])}
    for name in ("p_pred", "gain", "white", "h_post"):
        if "kal" in dump:
            peaks["KAL " + name] = max(largest(shift[name]) for shift in dump["kal"])
    return peaks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", action="store_true")
    parser.add_argument("--error", action="store_true")
    parser.add_argument("--slots", type=int, default=20)
    parser.add_argument("--check", metavar="CASE")
    parser.add_argument("--dump", metavar="CASE")
    parser.add_argument("--out", default="build/model/dump")
    args = parser.parse_args()
    if args.cycles:
        print_cycles()
    if args.error:
        error_study(slot_count=args.slots)
    if args.check:
        _, results = run_case(args.check)
        expected = read_hex(os.path.join(args.check, "expect.hex"))
        print("%s: %s" % (args.check, "match" if results == expected else "MISMATCH"))
        if results != expected:
            sys.exit(1)
    if args.dump:
        model, _ = run_case(args.dump)
        for slot, dump in enumerate(model.dumps):
            if dump is not None:
                dump_slot(dump, os.path.join(args.out, os.path.basename(os.path.normpath(args.dump)), "slot%d" % slot))
        print("dumped to %s" % args.out)


if __name__ == "__main__":
    main()
