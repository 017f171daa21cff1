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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--codes", type=int, default=16)
    parser.add_argument("--track", type=int, default=3)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--snr", type=float, default=15.0)
    parser.add_argument("--floor", type=int, default=64)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rng = np.random.default_rng(args.seed)
    midamble = jd.choose_midamble()
    scramble = int(rng.integers(0, 1 << 16))
    registers = dict(jd.REG_RESET)
    for index in range(8):
        registers[jd.REG_MIDAMBLE0 + index] = midamble[index]
    registers[jd.REG_SCRAMBLE] = scramble
    s_corr = registers[jd.REG_SHIFT_EST] & 0x1F
    sequence, inverse = jd.quantized_sequence(midamble, s_corr)

    rows = rng.permutation(16)[:args.codes]
    codes = [(int(row), int(rng.integers(0, 8))) for row in rows]
    taps = jd.rayleigh_taps(rng)
    data, _, gain, noise_var = jd.transmit(codes, scramble, midamble, taps, args.snr, rng)
    params = jd.software_parameters(gain, noise_var, inverse, registers, 0.95)
    words = jd.slot_words(args.codes - 1, 0, args.track, 0, params["ar"], params["q"], params["r"],
                          params["sigma2"], params["p0"], args.floor, codes)
    command = jd.SlotCommand(words)
    chips = np.array([jd.chip_entry(word) for word in data])
    tracked = [jd.JdModel.empty_track() for _ in range(2)]
    soft, clamps, dump = jd.detect_slot(chips, command, registers, sequence.astype(np.complex128), tracked)

    write(os.path.join(args.out, "chips.hex"), data, 4)
    write(os.path.join(args.out, "ls.hex"), [((int(v) & 0xFFFF) << 16) for v in sequence])
    shift_est = registers[jd.REG_SHIFT_EST]
    shift_sys = registers[jd.REG_SHIFT_SYS]
    setup = [args.codes - 1, args.track, scramble, shift_est & 0x1F, (shift_est >> 8) & 0x1F,
             shift_sys & 0x1F, (shift_sys >> 8) & 0x1F, registers[jd.REG_SHIFT_MF],
             params["ar"] & 0xFFFF, params["q"], params["r"], params["sigma2"], params["p0"], args.floor]
    setup += midamble
    setup += [row for row, _ in codes] + [0] * (16 - args.codes)
    setup += [shift for _, shift in codes] + [0] * (16 - args.codes)
    write(os.path.join(args.out, "setup.hex"), setup)
    write(os.path.join(args.out, "h_ls.hex"), entries(dump["h_ls"]))
    write(os.path.join(args.out, "taps.hex"), entries(dump["taps"]))
    write(os.path.join(args.out, "e1.hex"), entries(dump["e1"]))
    write(os.path.join(args.out, "e2.hex"), entries(dump["e2"]))
    write(os.path.join(args.out, "b.hex"), entries(dump["b"]))
    write(os.path.join(args.out, "t0.hex"), entries(dump["t0"]))
    write(os.path.join(args.out, "t1.hex"), entries(dump["t1"]))
    write(os.path.join(args.out, "y1.hex"), entries(dump["y"][0]))
    write(os.path.join(args.out, "y2.hex"), entries(dump["y"][1]))
    for block, (factor, recip, block_m) in enumerate(dump["chol"], start=1):
        write(os.path.join(args.out, "l%d.hex" % block), entries(factor))
        write(os.path.join(args.out, "r%d.hex" % block), [((y & 0xFFFF) << 16) | n for y, n in recip])
        if block_m is not None:
            write(os.path.join(args.out, "m%d.hex" % block), entries(block_m))
    for field in range(2):
        write(os.path.join(args.out, "z%d.hex" % (field + 1)), entries(dump["z"][field]))
        write(os.path.join(args.out, "x%d.hex" % (field + 1)), entries(dump["x"][field]))
    write(os.path.join(args.out, "clamps.hex"), [clamps])
    print("clamps %d" % clamps)


if __name__ == "__main__":
    main()
