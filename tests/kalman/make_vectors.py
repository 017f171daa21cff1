#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import jd_model as jd


def write(path, values, width=8):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (width, value))


def entries(values):
    return [jd.entry_word(value) for value in np.asarray(values).ravel()]


def recips(pairs):
    return [(y << 16) | n for y, n in pairs]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--codes", type=int, default=16)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--snr", type=float, default=15.0)
    parser.add_argument("--slots", type=int, default=2)
    parser.add_argument("--tap-shift", type=int, default=8)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rng = np.random.default_rng(args.seed)
    midamble = jd.choose_midamble()
    scramble = int(rng.integers(0, 1 << 16))
    registers = dict(jd.REG_RESET)
    for index in range(8):
        registers[jd.REG_MIDAMBLE0 + index] = midamble[index]
    registers[jd.REG_SCRAMBLE] = scramble
    registers[jd.REG_SHIFT_EST] = (registers[jd.REG_SHIFT_EST] & 0x1F) | (args.tap_shift << 8)
    s_corr = registers[jd.REG_SHIFT_EST] & 0x1F
    sequence, inverse = jd.quantized_sequence(midamble, s_corr)

    rows = rng.permutation(16)[:args.codes]
    codes = [(int(row), index * jd.SHIFTS // args.codes) for index, row in enumerate(rows)]
    shift_est = registers[jd.REG_SHIFT_EST]
    shift_sys = registers[jd.REG_SHIFT_SYS]
    setup = [args.codes - 1, 0, scramble, shift_est & 0x1F, (shift_est >> 8) & 0x1F,
             shift_sys & 0x1F, (shift_sys >> 8) & 0x1F, registers[jd.REG_SHIFT_MF], args.slots]
    setup += midamble
    setup += [row for row, _ in codes] + [0] * (16 - args.codes)
    setup += [shift for _, shift in codes] + [0] * (16 - args.codes)
    write(os.path.join(args.out, "setup.hex"), setup)
    write(os.path.join(args.out, "ls.hex"), [((int(v) & 0xFFFF) << 16) for v in sequence])

    tracked = [jd.JdModel.empty_track() for _ in range(2)]
    taps = jd.rayleigh_taps(rng)
    for slot in range(args.slots):
        taps = jd.evolve_taps(taps, 0.95, rng)
        data, _, gain, noise_var = jd.transmit(codes, scramble, midamble, taps, args.snr, rng)
        params = jd.software_parameters(gain, noise_var, inverse, registers, 0.95)
        words = jd.slot_words(args.codes - 1, slot, 0, slot, params["ar"], params["q"], params["r"],
                              params["sigma2"], params["p0"], 1, codes)
        command = jd.SlotCommand(words)
        chips = np.array([jd.chip_entry(word) for word in data])
        soft, clamps, dump = jd.detect_slot(chips, command, registers, sequence.astype(np.complex128), tracked)
        folder = os.path.join(args.out, "slot%d" % slot)
        os.makedirs(folder, exist_ok=True)
        write(os.path.join(folder, "chips.hex"), data, 4)
        write(os.path.join(folder, "params.hex"), [params["ar"] & 0xFFFF, params["q"], params["r"],
                                                   params["sigma2"], params["p0"], 1])
        kal = dump["kal"]
        for name in ("h_pred", "p_pred", "factor", "gain", "white", "h_post", "p_post"):
            write(os.path.join(folder, name + ".hex"), [w for shift in range(8) for w in entries(kal[shift][name])])
        write(os.path.join(folder, "recip.hex"), [w for shift in range(8) for w in recips(kal[shift]["recip"])])
        for name in ("e1", "e2", "b", "t0", "t1"):
            write(os.path.join(folder, name + ".hex"), entries(dump[name]))
        write(os.path.join(folder, "y1.hex"), entries(dump["y"][0]))
        write(os.path.join(folder, "y2.hex"), entries(dump["y"][1]))
        print("slot %d ar %d q %d r %d p0 %d clamps %d" % (slot, params["ar"], params["q"], params["r"],
                                                         params["p0"], clamps))


if __name__ == "__main__":
    main()
