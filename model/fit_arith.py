# ---------------------------------------------------------------------------
# fit_arith.py : bit-exact fixed-point fit arithmetic
# ---------------------------------------------------------------------------
import math

BINS = 60
S_MIN = 256
S_MAX = (1 << 18) - 1
K_SEED = 24227
K_LOG2E = 94548

ET_MAX = (1 << 20) - 1

STATUS_CONVERGED = 0
STATUS_LIMIT = 1
STATUS_CLAMPED = 2
STATUS_NOFIT = 3

# passes field of a pixel below the minimum count
PASSES_BELOW_MIN = 7

LOG_T = [round(65536 * math.log2(1 + i / 64)) for i in range(65)]
EXP_T = [round(262144 * 2 ** (-k / 64)) for k in range(65)]
RCP_T = [round(65536 * 128 / (128 + 2 * i + 1)) for i in range(64)]


def sat(value, bits):
    return min(max(value, 0), (1 << bits) - 1)


def log2q(x):
    p = x.bit_length() - 1
    f = ((x << 16) >> p) & 0xFFFF
    i = f >> 10
    r = f & 0x3FF
    frac = LOG_T[i] + (((LOG_T[i + 1] - LOG_T[i]) * r) >> 10)
    return (p << 16) + frac


def expq(s):
    x = (s * K_LOG2E) >> 16
    i = x >> 16
    f = x & 0xFFFF
    k = f >> 10
    r = f & 0x3FF
    y = EXP_T[k] - (((EXP_T[k] - EXP_T[k + 1]) * r) >> 10)
    return min(y >> i, (1 << 18) - 1)


def divq(a, b):
    if b == 0:
        return (1 << 20) - 1
    return min(a // b, (1 << 20) - 1)


def recip(m):
    p = m.bit_length() - 1
    mn = (m << (23 - p)) >> 8
    i = (mn >> 9) & 0x3F
    r0 = RCP_T[i]
    t = (mn * r0) >> 15
    t2 = (1 << 17) - t
    r1 = (r0 * t2) >> 16
    return r1, p


def amp_operand(amp):
    # A is U20.4; its products take it in 20 bits, in whole counts from 2^16
    # counts up
    return amp if amp < (1 << 20) else amp & ~0xF


def seed(hist):
    early = sum(hist[:30])
    late = sum(hist[30:])
    return early, late


def newton_pass(hist, irf, shift, bg, d, amp, ebar):
    c_prev = 0
    e_prev = 0
    g = 0
    fisher = 0
    csum = 0
    esum = 0
    amp_p = amp_operand(amp)
    for b in range(BINS):
        j = b - shift
        irf_b = (irf[j] << 1) if j >= 0 else 0
        c = sat(((d * c_prev) >> 18) + irf_b, 18)
        e = sat((d * (e_prev + (c_prev >> 3))) >> 18, 20)
        csum += c
        esum += e
        # only an IRF that sums beyond one drives c * ebar past 64 bins
        et = max(e - ((c * ebar) >> 17), -ET_MAX)
        m = max(1, sat(((amp_p * c) >> 17) + bg, 24))
        r1, p = recip(m)
        q = sat((hist[b] * r1) >> p, 20)
        rho = sat((amp_p * r1) >> (p + 4), 24)
        g += ((q - 4096) * et) >> 12
        v = sat((abs(et) * rho) >> 14, 24)
        fisher += (abs(et) * v) >> 12
        c_prev = c
        e_prev = e
    return g, fisher, csum, esum


def seed_state(early, late, bg):
    if early <= late:
        s = S_MIN
    else:
        s = ((log2q(early) - log2q(late)) * K_SEED) >> 20
        s = min(max(s, S_MIN), S_MAX)
    nnet = max(0, 16 * (early + late) - 60 * bg)
    d = expq(s)
    amp = sat((nnet * ((1 << 18) - d)) >> 18, 24)
    ebar = divq(d << 14, (1 << 18) - d)
    return s, d, amp, ebar, nnet


def update(s, g, fisher, csum, esum, nnet):
    step = 0 if fisher == 0 else min(divq(abs(g) << 16, fisher), s >> 1)
    ds = -step if g > 0 else step
    s_new = min(max(s + ds, S_MIN), S_MAX)
    inv_c = divq(1 << 36, csum)
    amp_k = sat((nnet * inv_c) >> 19, 24)
    ebar = sat((esum * inv_c) >> 19, 20)
    t = min(max((ds * ebar) >> 14, -32768), 32768)
    amp = sat(amp_k + ((amp_operand(amp_k) * t) >> 16), 24)
    return s_new, expq(s_new), amp, ebar, step


def fit_pixel(hist, irf, shift, bg, limit, threshold, bin_width, trace=None, min_count=0):
    early, late = seed(hist)
    if early + late < min_count:
        return dict(status=STATUS_NOFIT, tau=0, amp=0, iters=PASSES_BELOW_MIN, s=0)
    if early == 0 or late == 0:
        return dict(status=STATUS_NOFIT, tau=0, amp=0, iters=0, s=0)
    s, d, amp, ebar, nnet = seed_state(early, late, bg)
    iters = 0
    converged = False
    while True:
        g, fisher, csum, esum = newton_pass(hist, irf, shift, bg, d, amp, ebar)
        s, d, amp, ebar, step = update(s, g, fisher, csum, esum, nnet)
        if trace is not None:
            trace.append(dict(g=g, fisher=fisher, csum=csum, esum=esum, s=s, d=d, amp=amp, ebar=ebar, step=step))
        iters += 1
        converged = step <= threshold
        if converged or iters == limit:
            break
    tau = min(65535, divq(bin_width << 16, s))
    if s == S_MIN or s == S_MAX:
        status = STATUS_CLAMPED
    elif converged:
        status = STATUS_CONVERGED
    else:
        status = STATUS_LIMIT
    return dict(status=status, tau=tau, amp=min(65535, amp >> 4), iters=iters, s=s)
