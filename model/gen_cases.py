#!/usr/bin/env python3
import argparse
import math
import os

import jd_model as jm
import numpy as np

SCRAMBLE = 0x5A3C
S_CORR = 11


def write(address, value):
    return (0x1 << 28) | (address << 16) | (value & 0xFFFF)


def read(address):
    return (0x2 << 28) | (address << 16)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.midamble = jm.choose_midamble()
        self.sequence, self.inverse = jm.quantized_sequence(self.midamble, S_CORR)
        self.registers = dict(jm.REG_RESET)
        self.commands = []
        self.slot_commands = []
        self.chips = []

    def setup(self, extra=(), turn=1):
        for index, value in enumerate(self.midamble):
            self.commands.append(write(jm.REG_MIDAMBLE0 + index, value))
        self.commands.append(write(jm.REG_SCRAMBLE, SCRAMBLE))
        for address, value in extra:
            self.commands.append(write(address, value))
            self.registers[address] = value
        self.commands.append(0x4 << 28)
        self.commands.extend(jm.entry_word(complex(value, 0) * turn) for value in self.sequence)

    def slot(self, number, codes, track, subframe, taps, snr_db, coefficient=0.95, sigma2=None, floor=1):
        data, _, gain, noise_var = jm.transmit(codes, SCRAMBLE, self.midamble, taps, snr_db, self.rng)
        params = jm.software_parameters(gain, noise_var, self.inverse, self.registers, coefficient)
        if track in (0, 1):
            unit_shift = int(round(math.log2(params["unit"])))
            tap_shift = (self.registers[jm.REG_SHIFT_EST] >> 8) & 0x1F
            assert tap_shift == 12 - (unit_shift + 1) // 2, (tap_shift, unit_shift)
        if sigma2 is None:
            sigma2 = params["sigma2"]
        self.slot_commands.extend(jm.slot_words(len(codes) - 1, number, track, subframe, params["ar"], params["q"],
                                                params["r"], sigma2, params["p0"], floor, codes))
        self.chips.extend(data)

    def save(self, root, reads=()):
        commands = self.commands + self.slot_commands + list(reads)
        slot_count = len(self.chips) // jm.SLOT_CHIPS
        slots = [np.array([jm.chip_entry(word) for word in self.chips[jm.SLOT_CHIPS * slot:jm.SLOT_CHIPS * (slot + 1)]])
                 for slot in range(slot_count)]
        model = jm.JdModel()
        results = model.run(commands, slots)
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "params.hex"), "w") as handle:
            for value in [slot_count, len(commands), len(results)] + model.fates:
                handle.write("%x\n" % value)
        with open(os.path.join(folder, "chips.hex"), "w") as handle:
            for word in self.chips:
                handle.write("%04x\n" % word)
        with open(os.path.join(folder, "cmds.hex"), "w") as handle:
            for word in commands:
                handle.write("%08x\n" % word)
        with open(os.path.join(folder, "expect.hex"), "w") as handle:
            for word in results:
                handle.write("%08x\n" % word)
        clamps = [dump["clamps"] for dump in model.dumps if dump is not None]
        print("%-9s slots %d commands %d results %d fates %s clamps %s" % (self.name, slot_count, len(commands),
                                                                          len(results), model.fates, clamps))
        return model


def full_codes(rng, count):
    rows = rng.permutation(16)[:count]
    return [(int(row), index * jm.SHIFTS // count) for index, row in enumerate(rows)]


def workload(root):
    case = Case("workload", 101)
    case.setup()
    taps = jm.rayleigh_taps(case.rng)
    for number, track in enumerate((0, 1, 3)):
        taps = jm.evolve_taps(taps, 0.999, case.rng)
        case.slot(number, full_codes(case.rng, 16), track, 0, taps, 15.0)
    case.save(root)


def kalman(root):
    case = Case("kalman", 202)
    case.setup()
    taps = jm.rayleigh_taps(case.rng)
    for number, subframe in enumerate((0, 1, 2, 2)):
        taps = jm.evolve_taps(taps, 0.95, case.rng)
        case.slot(number, full_codes(case.rng, 8), 0, subframe, taps, 15.0)
    case.save(root)


def small(root):
    case = Case("small", 303)
    case.setup([(jm.REG_SHIFT_SYS, 0x0E01), (jm.REG_SHIFT_MF, 0x0007)])
    taps = jm.rayleigh_taps(case.rng)
    case.slot(0, full_codes(case.rng, 4), 3, 0, taps, 20.0)
    case.save(root)


def pivots(root):
    # two pairs of equal codes on one shift make the system matrix singular without sigma2
    case = Case("pivots", 409)
    case.setup()
    taps = jm.rayleigh_taps(case.rng)
    codes = [(9, 1), (9, 1), (6, 1), (6, 1)]
    case.slot(0, codes, 3, 0, taps, 30.0, sigma2=0, floor=64)
    case.save(root)


def light(root):
    case = Case("light", 707)
    case.setup()
    taps = jm.rayleigh_taps(case.rng)
    for number, count in enumerate((2, 3)):
        taps = jm.evolve_taps(taps, 0.95, case.rng)
        case.slot(number, full_codes(case.rng, count), 3, 0, taps, 20.0)
    case.save(root)


def sequence(root):
    # the sequence turned by a quarter, so that a slot's symbols show which of the two sequences it used
    case = Case("sequence", 606)
    case.setup(turn=1j)
    taps = jm.rayleigh_taps(case.rng)
    case.slot(0, full_codes(case.rng, 16), 3, 0, taps, 15.0)
    case.save(root)


def readback(root):
    case = Case("readback", 505)
    addresses = list(range(0x00, 0x18))
    case.commands.extend(read(address) for address in addresses)
    values = {jm.REG_CTRL: 0x0000, jm.REG_SCRAMBLE: 0xC35A, jm.REG_SHIFT_EST: 0x0709, jm.REG_SHIFT_SYS: 0x0E02,
              jm.REG_SHIFT_MF: 0x0011, jm.REG_SHIFT_SOFT: 0x001F}
    for index in range(8):
        values[jm.REG_MIDAMBLE0 + index] = (0x1111 * (index + 1)) ^ 0x8421
    for address, value in values.items():
        case.commands.append(write(address, value))
    for address in (jm.REG_LOST, jm.REG_CLAMPED, jm.REG_SLOT_STATE, jm.REG_CYCLES, 0x0E, 0x20):
        case.commands.append(write(address, 0x1234))
    case.commands.extend(read(address) for address in addresses)
    case.commands.append(read(0x20))
    case.commands.append(0x5 << 28)
    case.commands.extend(jm.slot_words(0, 0, 2, 0, 0, 0, 0, 0, 0, 1, [(0, 0)]))
    case.commands.append(read(jm.REG_REFUSED))
    case.commands.append(read(jm.REG_REFUSED))
    for address, value in jm.REG_RESET.items():
        case.commands.append(write(address, value))
        case.commands.append(read(address))
    case.save(root)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    args = parser.parse_args()
    root = os.path.normpath(args.out)
    os.makedirs(root, exist_ok=True)
    for build in (workload, kalman, small, pivots, readback, light, sequence):
        build(root)
    with open(os.path.join(root, "README.txt"), "w") as handle:
        handle.write("Generated by model/gen_cases.py; regenerate with python3 model/gen_cases.py from the repository root.\n")


if __name__ == "__main__":
    main()
