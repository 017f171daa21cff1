import argparse
import os
import random

import arithmetic as model

EXTREMES = [-32768, -32767, -1, 0, 1, 32766, 32767]


def part(rng):
    if rng.random() < 0.2:
        return rng.choice(EXTREMES)
    return rng.randint(-32768, 32767)


def random_entry(rng):
    return model.entry(part(rng), part(rng))


class DotProduct:
    def __init__(self, rng, terms, **fields):
        self.terms = terms
        self.init_use = fields.get("init_use", rng.randint(0, 1))
        self.init = fields.get("init", random_entry(rng))
        self.init_conj = fields.get("init_conj", rng.randint(0, 1))
        self.init_negate = fields.get("init_negate", rng.randint(0, 1))
        self.init_shift = fields.get("init_shift", rng.randint(0, 31))
        self.round_shift = fields.get("round_shift", rng.randint(0, 31))
        self.scale_use = fields.get("scale_use", rng.randint(0, 1))
        self.scale_n = fields.get("scale_n", rng.randint(0, 7))
        self.scale_k0 = fields.get("scale_k0", rng.randint(self.scale_n + 1, 31))
        self.scale_y = fields.get("scale_y", rng.randint(0, 65535))
        self.tag = rng.randint(0, 255)

    def expected(self):
        acc_re, acc_im = model.dot(self.init, self.init_use, self.init_conj, self.init_negate,
                                   self.init_shift, self.terms)
        round_re = model.round_part(acc_re, self.round_shift)
        round_im = model.round_part(acc_im, self.round_shift)
        rounded = model.entry(round_re, round_im)
        result = rounded
        if self.scale_use:
            result = model.entry(model.scale_part(round_re, self.scale_y, self.scale_n, self.scale_k0),
                                 model.scale_part(round_im, self.scale_y, self.scale_n, self.scale_k0))
        return result, rounded, self.tag


def random_terms(rng, count):
    return [(random_entry(rng), random_entry(rng), rng.randint(0, 1), rng.randint(0, 1),
             int(rng.random() < 0.1)) for _ in range(count)]


def lane_cases(rng):
    cases = []

    # conjugate and negate on extreme operands
    corners = [model.entry(re, im) for re in (-32768, 32767, 0) for im in (-32768, 32767, 1)]
    for a in corners:
        for b in corners:
            for conj in (0, 1):
                for negate in (0, 1):
                    for shift in (0, 15):
                        cases.append(DotProduct(rng, [(a, b, conj, negate, 0)], init_use=0,
                                                round_shift=shift, scale_use=0))

    # initial term alone, every shift
    for init_shift in range(32):
        for conj in (0, 1):
            for negate in (0, 1):
                for _ in range(4):
                    cases.append(DotProduct(rng, [(0, 0, 0, 0, 1)], init_use=1, init_shift=init_shift,
                                            init_conj=conj, init_negate=negate))

    # ties, value (2k + 1) * 2^(s - 1) rounded by s
    for shift in range(1, 32):
        for _ in range(8):
            init = model.entry(rng.randrange(-32767, 32767, 2), rng.randrange(-32767, 32767, 2))
            cases.append(DotProduct(rng, [(0, 0, 0, 0, 1)], init_use=1, init=init, init_shift=shift - 1,
                                    init_conj=rng.randint(0, 1), init_negate=rng.randint(0, 1),
                                    round_shift=shift, scale_use=0))

    # saturation both ways from long sums
    big = model.entry(32767, 32767)
    low = model.entry(-32768, -32768)
    for negate in (0, 1):
        for shift in (0, 8, 16, 17, 18, 19, 20, 24):
            terms = [(big, big, 1, negate, 0)] * 12 + [(low, low, 1, negate, 0)] * 4
            cases.append(DotProduct(rng, terms, init_use=0, round_shift=shift, scale_use=0))

    # accumulator wrap, near 2^39 from the initial term, then through a full turn of products
    for negate in (0, 1):
        for shift in (0, 20, 24, 25, 31):
            terms = [(big, big, 1, negate, 0)] * 40
            cases.append(DotProduct(rng, terms, init_use=1, init=model.entry(32767, -32768), init_shift=24,
                                    init_conj=0, init_negate=0, round_shift=shift, scale_use=0))
    for shift in (0, 24, 31):
        terms = [(low, low, 1, 0, 0)] * 600
        cases.append(DotProduct(rng, terms, init_use=0, round_shift=shift, scale_use=0))

    # scaling, every exponent and every legal k0
    for scale_n in range(8):
        for scale_k0 in range(scale_n + 1, 32):
            for _ in range(3):
                value = random_entry(rng)
                cases.append(DotProduct(rng, [(0, 0, 0, 0, 1)], init_use=1, init=value, init_shift=0,
                                        init_conj=0, init_negate=0, round_shift=0, scale_use=1,
                                        scale_n=scale_n, scale_k0=scale_k0,
                                        scale_y=rng.choice([0, 1, 32768, 65535, rng.randint(0, 65535)])))
    for value in (model.entry(-32768, 32767), model.entry(32767, -32768)):
        for scale_n in range(8):
            cases.append(DotProduct(rng, [(0, 0, 0, 0, 1)], init_use=1, init=value, init_shift=0,
                                    init_conj=0, init_negate=0, round_shift=0, scale_use=1,
                                    scale_n=scale_n, scale_k0=scale_n + 1, scale_y=65535))

    # random dot products
    for _ in range(6000):
        length = min(1 + int(rng.expovariate(0.25)), 40)
        cases.append(DotProduct(rng, random_terms(rng, length)))

    return cases


def write_lane(rng, directory):
    cases = lane_cases(rng)
    order = cases[:]
    rng.shuffle(order)
    with open(os.path.join(directory, "jd_lane.stim"), "w") as stim, \
            open(os.path.join(directory, "jd_lane.expect"), "w") as expect:

        def cycle(enable, valid, first, last, term, case):
            a, b, conj, negate, skip = term if term else (rng.getrandbits(32), rng.getrandbits(32), 0, 0, 0)
            garbage = case is None
            init_fields = (case.init_use, case.init, case.init_conj, case.init_negate, case.init_shift) \
                if case and first else (rng.randint(0, 1), rng.getrandbits(32), rng.randint(0, 1),
                                        rng.randint(0, 1), rng.randint(0, 31))
            last_fields = (case.round_shift, case.scale_use, case.scale_k0, case.scale_y, case.scale_n,
                           case.tag) if case and last else (rng.randint(0, 31), rng.randint(0, 1),
                                                            rng.randint(0, 31), rng.getrandbits(16),
                                                            rng.randint(0, 7), rng.getrandbits(8))
            if garbage:
                conj, negate, skip = rng.randint(0, 1), rng.randint(0, 1), rng.randint(0, 1)
            fields = (enable, valid, first, last, a, b, conj, negate, skip) + init_fields + last_fields
            stim.write(" ".join(f"{value:x}" for value in fields) + "\n")

        for case in order:
            gap = 0 if rng.random() < 0.6 else rng.randint(1, 3)
            for _ in range(gap):
                cycle(rng.randint(0, 1), 0, rng.randint(0, 1), rng.randint(0, 1), None, None)
            for index, term in enumerate(case.terms):
                if index > 0 and rng.random() < 0.15:
                    for _ in range(rng.randint(1, 2)):
                        cycle(rng.randint(0, 1), 0, rng.randint(0, 1), rng.randint(0, 1), None, None)
                first = int(index == 0)
                last = int(index == len(case.terms) - 1)
                cycle(rng.randint(0, 1), 1, first, last, term, case)
            result, rounded, tag = case.expected()
            expect.write(f"{result:08x} {rounded:08x} {tag:02x}\n")
    return len(cases)


def rsqrt_cases(rng):
    cases = []

    # every positive pivot above the least floor
    for pivot in range(1, 32768):
        cases.append((pivot, 0))

    # every clamped value: pivot at or below the floor
    for floor in range(0, 65536):
        cases.append((rng.choice([floor if floor < 32768 else -1, rng.randint(-32768, 0), -32768]), floor))

    # at, below and above random floors
    for _ in range(4000):
        floor = rng.choice([0, 1, 2, 32767, 32768, 65535, rng.randint(0, 32767), rng.randint(0, 65535)])
        for pivot in (floor - 1, floor, floor + 1, -floor, rng.randint(-32768, 32767)):
            if -32768 <= pivot <= 32767:
                cases.append((pivot, floor))
    return cases


def write_rsqrt(rng, directory):
    cases = rsqrt_cases(rng)
    with open(os.path.join(directory, "jd_rsqrt.stim"), "w") as stim, \
            open(os.path.join(directory, "jd_rsqrt.expect"), "w") as expect:
        for pivot, floor in cases:
            while rng.random() < 0.1:
                stim.write(f"{rng.randint(0, 1):x} 0 {rng.getrandbits(16):x} {rng.getrandbits(16):x}\n")
            stim.write(f"{rng.randint(0, 1):x} 1 {pivot & 0xFFFF:x} {floor:x}\n")
            y, n, clamped = model.rsqrt(pivot, floor)
            expect.write(f"{y:04x} {n:x} {clamped:x}\n")
    return len(cases)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("module", choices=["jd_lane", "jd_rsqrt"])
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.directory, exist_ok=True)
    if arguments.module == "jd_lane":
        count = write_lane(rng, arguments.directory)
    else:
        count = write_rsqrt(rng, arguments.directory)
    print(f"{count} vectors for {arguments.module}")


if __name__ == "__main__":
    main()
