#!/usr/bin/env python3
# ============================================================================
# saturation_audit.py : saturating quantities of the fit over legal input
# ============================================================================
# Fits random legal pixels with the reference arithmetic, with release 2.1's
# (A saturating at 20 bits) and with no saturation or clamp at all, and names
# for each pixel whose result (lifetime or status) differs from the
# unsaturated fit the quantities that, widened alone, give the unsaturated
# result. The figures of the specification, section 3.4, come from
#
#     python3 model/saturation_audit.py
#
# which takes some minutes on eight processes. The arithmetic is fit_arith.py
# itself, with each width turned into a setting by replacing its text; a
# replacement that matches nothing stops the script.
import collections
import math
import multiprocessing
import os
import random
import sys
import types

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "fit_arith.py")

# text of fit_arith.py -> the same with the width taken from W
SETTINGS = [
    ("c = sat(((d * c_prev) >> 18) + irf_b, 18)", "c = sat(((d * c_prev) >> 18) + irf_b, W['c'])"),
    ("e = sat((d * (e_prev + (c_prev >> 3))) >> 18, 20)", "e = sat((d * (e_prev + (c_prev >> 3))) >> 18, W['e'])"),
    ("et = max(e - ((c * ebar) >> 17), -ET_MAX)", "et = max(e - ((c * ebar) >> 17), -W['et'])"),
    ("m = max(1, sat(((amp_p * c) >> 17) + bg, 24))", "m = max(1, sat(((amp_p * c) >> 17) + bg, W['m']))"),
    ("q = sat((hist[b] * r1) >> p, 20)", "q = sat((hist[b] * r1) >> p, W['q'])"),
    ("rho = sat((amp_p * r1) >> (p + 4), 24)", "rho = sat((amp_p * r1) >> (p + 4), W['rho'])"),
    ("v = sat((abs(et) * rho) >> 14, 24)", "v = sat((abs(et) * rho) >> 14, W['v'])"),
    ("amp = sat((nnet * ((1 << 18) - d)) >> 18, 24)", "amp = sat((nnet * ((1 << 18) - d)) >> 18, W['amp'])"),
    ("ebar = divq(d << 14, (1 << 18) - d)", "ebar = min(divq(d << 14, (1 << 18) - d), (1 << W['ebar']) - 1)"),
    ("amp_k = sat((nnet * inv_c) >> 19, 24)", "amp_k = sat((nnet * inv_c) >> 19, W['amp'])"),
    ("ebar = sat((esum * inv_c) >> 19, 20)", "ebar = sat((esum * inv_c) >> 19, W['ebar'])"),
    ("t = min(max((ds * ebar) >> 14, -32768), 32768)", "t = min(max((ds * ebar) >> 14, -W['t']), W['t'])"),
    ("amp = sat(amp_k + ((amp_operand(amp_k) * t) >> 16), 24)",
     "amp = sat(amp_k + ((amp_operand(amp_k) * t) >> 16), W['amp'])"),
    ("return amp if amp < (1 << 20) else amp & ~0xF", "return amp if amp < (1 << W['whole']) else amp & ~0xF"),
    ("        return (1 << 20) - 1\n    return min(a // b, (1 << 20) - 1)",
     "        return (1 << W['div']) - 1\n    return min(a // b, (1 << W['div']) - 1)"),
    ("tau = min(65535, divq(bin_width << 16, s))", "tau = min(65535, (bin_width << 16) // s)"),
]

# name -> (width as built, as unsaturated); 'whole' is the products' A in
# whole counts, 'div' the divider's quotient
WIDTHS = {
    "c": (18, 40), "e": (20, 40), "et": ((1 << 20) - 1, 1 << 40), "m": (24, 40), "q": (20, 40),
    "rho": (24, 40), "v": (24, 40), "amp": (24, 40), "ebar": (20, 40), "t": (32768, 1 << 40),
    "whole": (20, 60), "div": (20, 40),
}
NAMES = {
    "c": "c", "e": "e", "et": "e-tilde", "m": "m", "q": "h/m", "rho": "A/m", "v": "v", "amp": "A",
    "ebar": "e-bar", "t": "amplitude correction t", "whole": "A in whole counts in the products",
    "div": "divider quotient",
}


def load_model():
    text = open(MODEL).read()
    for old, new in SETTINGS:
        if text.count(old) != 1:
            raise SystemExit(f"saturation_audit: fit_arith.py no longer holds '{old}'")
        text = text.replace(old, new)
    module = types.ModuleType("fit_arith_widths")
    module.W = {}
    exec(compile(text, "fit_arith_widths", "exec"), module.__dict__)
    return module


FA = load_model()
BUILT = {k: v[0] for k, v in WIDTHS.items()}
WIDE = {k: v[1] for k, v in WIDTHS.items()}
RELEASE_2_1 = dict(BUILT, amp=20)


def fit(widths, hist, irf, shift, bg):
    FA.W = widths
    return FA.fit_pixel(hist, irf, shift, bg, 7, 16, 208)


def box_irf(width):
    table = [0] * 60
    for j in range(width):
        table[j] = 65536 // width
    table[0] += 65536 - sum(table)
    return table


def tailed_irf(rng):
    centre, sigma, tail = rng.uniform(2, 8), rng.uniform(0.5, 2), rng.uniform(1, 10)
    weights = [math.exp(-0.5 * ((j - centre) / sigma) ** 2)
               + (0.3 * math.exp(-(j - centre) / tail) if j >= centre else 0.0) for j in range(60)]
    total = sum(weights)
    table = [int(65536 * w / total) for w in weights]
    table[0] += 65536 - sum(table)
    return table


# A legal pixel of the model's form: 16-bit bins, early + late below 2^22,
# background up to 4,000 counts a bin, IRF shift up to 20, lifetime of 2.6
# to 256 bins. Half are scaled to 80 to 100% of the largest legal scale.
def draw(rng, noisy):
    kind = rng.random()
    if kind < 0.6:
        irf = gen_cases.gaussian_irf(rng.uniform(1.5, 12), rng.uniform(0.5, 4))
        name = "Gaussian"
    elif kind < 0.8:
        irf = box_irf(rng.randint(1, 60))
        name = "box"
    else:
        irf = tailed_irf(rng)
        name = "Gaussian with a tail"
    shift = rng.choice([0, 0, 0, rng.randint(0, 20)])
    tau = math.exp(rng.uniform(math.log(2.6), math.log(256)))
    background = rng.choice([0, 0, rng.uniform(0, 50), rng.uniform(0, 4000)])
    bright = rng.random() >= 0.5
    decay = math.exp(-1 / tau)
    level = 0.0
    shape = []
    for b in range(60):
        j = b - shift
        level = decay * level + (irf[j] if j >= 0 else 0)
        shape.append(level)
    if max(shape) == 0:
        return None
    largest = min((65535 - background) / max(shape), ((1 << 22) - 1 - 60 * background) / sum(shape))
    if largest <= 0:
        return None
    scale = largest * (rng.uniform(0.8, 1.0) if bright else math.exp(rng.uniform(math.log(1e-3), 0)))
    hist = [min(65535, round(scale * x + background)) for x in shape]
    if noisy:
        hist = [min(65535, gen_cases.poisson(rng, x)) for x in hist]
    if sum(hist) >= (1 << 22):
        return None
    return name, hist, irf, shift, round(background * 16), tau


def audit(job):
    seed, count, noisy = job
    rng = random.Random(seed)
    rows = []
    for _ in range(count):
        pixel = draw(rng, noisy)
        if pixel is None:
            continue
        name, hist, irf, shift, bg, tau = pixel
        wide = fit(WIDE, hist, irf, shift, bg)
        built = fit(BUILT, hist, irf, shift, bg)
        old = fit(RELEASE_2_1, hist, irf, shift, bg)

        def differs(result):
            return result["status"] != wide["status"] or result["tau"] != wide["tau"]

        keys = ()
        if differs(built):
            keys = tuple(k for k in WIDTHS if not differs(fit(dict(BUILT, **{k: WIDE[k]}), hist, irf, shift, bg)))
        rows.append((noisy, differs(old), differs(built), keys, wide["status"], wide["tau"],
                     built["status"], built["tau"]))
    return rows


JOBS = [(31, 5000, False), (32, 5000, False), (33, 5000, False), (34, 5000, False), (35, 5000, False),
        (41, 3000, True), (42, 3000, True)]


def main():
    with multiprocessing.Pool(min(8, len(JOBS))) as pool:
        rows = [row for part in pool.map(audit, JOBS) for row in part]
    noiseless = sum(1 for r in rows if not r[0])
    print(f"pixels {len(rows)} ({noiseless} noiseless, {len(rows) - noiseless} with Poisson noise)")
    print(f"release 2.1 (A saturating at 2^16 counts) differs from the unsaturated fit: "
          f"{sum(1 for r in rows if r[1])}")
    moved = [r for r in rows if r[2]]
    print(f"this model differs from the unsaturated fit: {len(moved)}")
    groups = collections.defaultdict(list)
    for r in moved:
        groups[" and ".join(NAMES[k] for k in r[3]) or "no single quantity"].append(r)
    for key, group in sorted(groups.items(), key=lambda item: -len(item[1])):
        converged = [r for r in group if r[4] == 0 and r[6] == 0]
        change = max((abs(r[7] / r[5] - 1) for r in converged if r[5]), default=0.0)
        print(f"  {key}: {len(group)} pixels; {len(converged)} converge in both, lifetime within "
              f"{100 * change:.2f}%; status changes {sum(1 for r in group if r[4] != r[6])}; "
              f"at the iteration limit in both {sum(1 for r in group if r[4] == 1 and r[6] == 1)}")
    if not rows:
        raise SystemExit("saturation_audit: no pixel was drawn")


if __name__ == "__main__":
    main()
