# Doline-JD bit-accurate model

import numpy as np

import jd_constants

K = jd_constants.load()

ACC_LIMIT = 1 << (K["ACC_WIDTH"] - 1)
FIELD_OFFSET = (0, K["FIELD2_OFFSET"])
SEGMENT_START = (0, 6, 11, 16)
SEGMENT_LENGTH = (6, 5, 5, 6)
CODES = K["CODES"]
TAPS = K["TAPS"]
REVISIONS = ("base", "final")


class AccumulatorOverflow(ArithmeticError):
    pass


def check_constants():
    """Check the scale relations of the chapter Detection algorithm."""
    relations = {
        "S_MF": K["S_MF"] == 6,
        "factor pivot": K["SA_F"] + K["SP_F"] == K["P_PIV"] - 4,
        "forward pivot": K["SA_Z"] + K["SP_Z"] == K["P_PIV"] - 4,
        "back pivot": K["SA_D"] + K["SP_D"] == K["P_PIV"] - 4,
        "output scale": K["S_MZ"] + K["S_MD"] + K["S_R"] == K["S_X"] + K["S_U"] + K["S_Y"] + 4,
        "tap scale": K["S_MZ"] + K["S_MD"] + K["S_G"] == K["S_V"] + K["S_X"] + K["S_DT"] + 2,
        "16QAM threshold": K["THR_16"] == 2 * K["P_16"] * 64,
        "pilot chip range": 16 * 3 * K["P_16"] < 2048 and 16 * K["P_QPSK"] < 2048,
    }
    shifts = ("S_R", "SA_F", "SP_F", "S_X", "S_U", "S_Y", "SA_Z", "SP_Z", "SA_D", "SP_D",
              "S_G", "S_V", "S_LD", "S_DT")
    for name in shifts:
        relations[f"{name} >= 1"] = K[name] >= 1
    failed = [name for name, holds in relations.items() if not holds]
    if failed:
        raise ValueError("constants break the scale relations: " + ", ".join(failed))


check_constants()


# Integer helpers

def check_acc(*values):
    for value in values:
        array = np.asarray(value)
        if array.size and int(np.max(np.abs(array))) >= ACC_LIMIT:
            raise AccumulatorOverflow("accumulator overflow")


def rnd(a, s):
    if s <= 0:
        raise ValueError("rounding shift must be positive")
    return (np.asarray(a, dtype=np.int64) + (1 << (s - 1))) >> s


def sat(a, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(np.asarray(a, dtype=np.int64), low, high)


def q16(a, s):
    return sat(rnd(a, s), 16)


def op(v):
    return np.asarray(v, dtype=np.int64) >> 4


def isqrt(n):
    n = int(n)
    if n < 0:
        raise ValueError("negative argument")
    root = 0
    bit = 1 << ((n.bit_length() + 1) & ~1)
    while bit > n:
        bit >>= 2
    while bit:
        if n >= root + bit:
            n -= root + bit
            root = (root >> 1) + bit
        else:
            root >>= 1
        bit >>= 2
    return root


def pivot(t):
    t = max(int(t), 1)
    return min(65535, isqrt((1 << (2 * K["P_PIV"])) // t))


# Complex integer arrays are pairs (re, im) of int64 arrays

def complex_zeros(shape):
    return (np.zeros(shape, dtype=np.int64), np.zeros(shape, dtype=np.int64))


def complex_dot(a, b, conj_a=False, conj_b=False):
    ar, ai = a
    br, bi = b
    if conj_a:
        ai = -ai
    if conj_b:
        bi = -bi
    re = int(np.dot(ar, br)) - int(np.dot(ai, bi))
    im = int(np.dot(ar, bi)) + int(np.dot(ai, br))
    return re, im


def fin(a, p, sa, sp):
    re, im = a
    check_acc(re, im)
    scaled_re = int(q16(re, sa)) * p
    scaled_im = int(q16(im, sa)) * p
    return int(q16(scaled_re, sp)), int(q16(scaled_im, sp))


# Codes and midamble

def effective_codes(scramble):
    """b[k][q] as (re, im) arrays of shape (16, 16)."""
    rotation_re = np.array([1, 0, -1, 0], dtype=np.int64)
    rotation_im = np.array([0, 1, 0, -1], dtype=np.int64)
    re = np.zeros((CODES, 16), dtype=np.int64)
    im = np.zeros((CODES, 16), dtype=np.int64)
    for k in range(CODES):
        for q in range(16):
            walsh = -1 if bin(k & q).count("1") % 2 else 1
            scrambling = 1 - 2 * ((scramble >> q) & 1)
            sign = walsh * scrambling
            re[k, q] = sign * rotation_re[q % 4]
            im[k, q] = sign * rotation_im[q % 4]
    return re, im


def midamble_edge(head, tail):
    """Midamble chips m[0..14] and m[129..143] as dict index -> (re, im)."""
    chips = {}
    for i in range(15):
        for index, bits in ((i, head), (129 + i, tail)):
            sign = 1 - 2 * ((bits >> i) & 1)
            rotation = ((1, 0), (0, 1), (-1, 0), (0, -1))[index % 4]
            chips[index] = (sign * rotation[0], sign * rotation[1])
    return chips


def extended_pilot_chips(field, pilot_chips, descriptor):
    """x_f[n] for n = -15..366, stored at index n + 15."""
    re = np.zeros(382, dtype=np.int64)
    im = np.zeros(382, dtype=np.int64)
    if pilot_chips is not None:
        re[15:367] = pilot_chips[0]
        im[15:367] = pilot_chips[1]
    chips = midamble_edge(descriptor["midamble_head"], descriptor["midamble_tail"])
    for i in range(15):
        if field == 0:
            chip = chips[i]
            position = 352 + i
        else:
            chip = chips[129 + i]
            position = -15 + i
        re[position + 15] = K["P_MID"] * chip[0]
        im[position + 15] = K["P_MID"] * chip[1]
    return re, im


# Correlation blocks

def combined_responses(h12, codes, code_mask):
    g_re = np.zeros((CODES, 31), dtype=np.int64)
    g_im = np.zeros((CODES, 31), dtype=np.int64)
    for k in range(CODES):
        if not (code_mask >> k) & 1:
            continue
        for q in range(16):
            br = codes[0][k, q]
            bi = codes[1][k, q]
            g_re[k, q:q + 16] += br * h12[0] - bi * h12[1]
            g_im[k, q:q + 16] += br * h12[1] + bi * h12[0]
    return g_re, g_im


def correlation_blocks(h, codes, code_mask, noise):
    h12 = (op(h[0]), op(h[1]))
    g_re, g_im = combined_responses(h12, codes, code_mask)

    # R0 and R1 exactly, as conj(g_k) . g_k'
    r0_re = g_re @ g_re.T + g_im @ g_im.T
    r0_im = g_re @ g_im.T - g_im @ g_re.T
    r1_re = g_re[:, 0:15] @ g_re[:, 16:31].T + g_im[:, 0:15] @ g_im[:, 16:31].T
    r1_im = g_re[:, 0:15] @ g_im[:, 16:31].T - g_im[:, 0:15] @ g_re[:, 16:31].T
    check_acc(r0_re, r0_im, r1_re, r1_im)

    d_re = q16(r0_re, K["S_R"])
    d_im = q16(r0_im, K["S_R"])
    d_re = sat(d_re + noise * np.eye(CODES, dtype=np.int64), 16)
    b_re = q16(r1_re, K["S_R"])
    b_im = q16(r1_im, K["S_R"])
    for k in range(CODES):
        if not (code_mask >> k) & 1:
            d_re[k, :] = 0
            d_re[:, k] = 0
            d_im[k, :] = 0
            d_im[:, k] = 0
            b_re[k, :] = 0
            b_re[:, k] = 0
            b_im[k, :] = 0
            b_im[:, k] = 0
            d_re[k, k] = K["D_ONE"]
    return (d_re, d_im), (b_re, b_im)


# Factor step

def factor_step(d, b, previous, size=CODES):
    """One block row (C, L, p, t) from D, B and the diagonal block above.

    previous is None for a first block row, else (L', p').
    """
    s_mf = K["S_MF"]
    c = complex_zeros((size, size))
    l = complex_zeros((size, size))
    p = np.zeros(size, dtype=np.int64)
    t = np.zeros(size, dtype=np.int64)
    c_op = complex_zeros((size, size))
    l_op = complex_zeros((size, size))
    if previous is not None:
        prev_l, prev_p = previous
        prev_op = (op(prev_l[0]), op(prev_l[1]))

    for i in range(size):
        # Off-diagonal block row i
        if previous is not None:
            for j in range(size):
                re, im = complex_dot((c_op[0][i, :j], c_op[1][i, :j]),
                              (prev_op[0][j, :j], prev_op[1][j, :j]), conj_b=True)
                a = ((int(b[0][i, j]) << s_mf) - re, (int(b[1][i, j]) << s_mf) - im)
                value = fin(a, int(prev_p[j]), K["SA_F"], K["SP_F"])
                c[0][i, j], c[1][i, j] = value
                c_op[0][i, j] = value[0] >> 4
                c_op[1][i, j] = value[1] >> 4

        # Diagonal block row i
        for j in range(i):
            re_c, im_c = complex_dot((c_op[0][i], c_op[1][i]), (c_op[0][j], c_op[1][j]), conj_b=True)
            re_l, im_l = complex_dot((l_op[0][i, :j], l_op[1][i, :j]),
                              (l_op[0][j, :j], l_op[1][j, :j]), conj_b=True)
            a = ((int(d[0][i, j]) << s_mf) - re_c - re_l, (int(d[1][i, j]) << s_mf) - im_c - im_l)
            value = fin(a, int(p[j]), K["SA_F"], K["SP_F"])
            l[0][i, j], l[1][i, j] = value
            l_op[0][i, j] = value[0] >> 4
            l_op[1][i, j] = value[1] >> 4

        # Pivot of row i
        energy = int(np.dot(c_op[0][i], c_op[0][i]) + np.dot(c_op[1][i], c_op[1][i]))
        energy += int(np.dot(l_op[0][i, :i], l_op[0][i, :i]) + np.dot(l_op[1][i, :i], l_op[1][i, :i]))
        t[i] = (int(d[0][i, i]) << s_mf) - energy
        check_acc(t[i])
        p[i] = pivot(t[i])
    return {"C": c, "L": l, "p": p, "t": t}


# Edge terms and matched filter

def matched_filter(e, field, n0, n1, h, x_ext, codes, code_mask):
    h12 = (op(h[0]), op(h[1]))
    offset = FIELD_OFFSET[field]

    # Remove the known chips outside the system
    xo_re = x_ext[0].copy()
    xo_im = x_ext[1].copy()
    xo_re[n0 + 15:n1 + 15] = 0
    xo_im[n0 + 15:n1 + 15] = 0
    count = n1 + 15 - n0
    ec_re = np.zeros(count, dtype=np.int64)
    ec_im = np.zeros(count, dtype=np.int64)
    for index in range(count):
        n = n0 + index
        window = slice(n - 15 + 15, n + 1 + 15)
        # xo[n - l] for l = 0..15 is window reversed
        re, im = complex_dot(h12, (xo_re[window][::-1], xo_im[window][::-1]))
        ec_re[index] = sat(e[0][offset + n] - rnd(re, K["S_X"]), 12)
        ec_im[index] = sat(e[1][offset + n] - rnd(im, K["S_X"]), 12)

    # Channel matched filter
    chips = n1 - n0
    u_re = np.zeros(chips, dtype=np.int64)
    u_im = np.zeros(chips, dtype=np.int64)
    for index in range(chips):
        re, im = complex_dot(h12, (ec_re[index:index + 16], ec_im[index:index + 16]), conj_a=True)
        check_acc(re, im)
        u_re[index] = q16(re, K["S_U"])
        u_im[index] = q16(im, K["S_U"])

    # Despread
    symbols = chips // 16
    y_re = np.zeros((symbols, CODES), dtype=np.int64)
    y_im = np.zeros((symbols, CODES), dtype=np.int64)
    for s in range(symbols):
        for k in range(CODES):
            if not (code_mask >> k) & 1:
                continue
            window = slice(16 * s, 16 * s + 16)
            re, im = complex_dot((codes[0][k], codes[1][k]), (u_re[window], u_im[window]), conj_a=True)
            y_re[s, k] = q16(re, K["S_Y"])
            y_im[s, k] = q16(im, K["S_Y"])
    return {"ec": (ec_re, ec_im), "u": (u_re, u_im), "y": (y_re, y_im)}


# Substitution

def substitute(y, first, converged, size=CODES):
    blocks = y[0].shape[0]
    z = complex_zeros((blocks, size))
    d = complex_zeros((blocks, size))
    c_op = (op(converged["C"][0]), op(converged["C"][1]))

    def diagonal(b):
        row = first if b == 0 else converged
        return (op(row["L"][0]), op(row["L"][1])), row["p"]

    # Forward substitution
    for b in range(blocks):
        l_op, p = diagonal(b)
        z_op = complex_zeros(size)
        previous_op = (op(z[0][b - 1]), op(z[1][b - 1])) if b > 0 else None
        for i in range(size):
            re = int(y[0][b, i]) << K["S_MZ"]
            im = int(y[1][b, i]) << K["S_MZ"]
            if previous_op is not None:
                sr, si = complex_dot((c_op[0][i], c_op[1][i]), previous_op)
                re -= sr
                im -= si
            sr, si = complex_dot((l_op[0][i, :i], l_op[1][i, :i]), (z_op[0][:i], z_op[1][:i]))
            re -= sr
            im -= si
            value = fin((re, im), int(p[i]), K["SA_Z"], K["SP_Z"])
            z[0][b, i], z[1][b, i] = value
            z_op[0][i] = value[0] >> 4
            z_op[1][i] = value[1] >> 4

    # Back substitution
    for b in range(blocks - 1, -1, -1):
        l_op, p = diagonal(b)
        d_op = complex_zeros(size)
        next_op = (op(d[0][b + 1]), op(d[1][b + 1])) if b < blocks - 1 else None
        for i in range(size - 1, -1, -1):
            re = int(z[0][b, i]) << K["S_MD"]
            im = int(z[1][b, i]) << K["S_MD"]
            sr, si = complex_dot((l_op[0][i + 1:, i], l_op[1][i + 1:, i]),
                          (d_op[0][i + 1:], d_op[1][i + 1:]), conj_a=True)
            re -= sr
            im -= si
            if next_op is not None:
                sr, si = complex_dot((c_op[0][:, i], c_op[1][:, i]), next_op, conj_a=True)
                re -= sr
                im -= si
            value = fin((re, im), int(p[i]), K["SA_D"], K["SP_D"])
            d[0][b, i], d[1][b, i] = value
            d_op[0][i] = value[0] >> 4
            d_op[1][i] = value[1] >> 4
    return z, d


# Slicing and pilot chips

def slice_levels(d, modulation_mask, code_mask):
    levels = complex_zeros(d[0].shape)
    for k in range(CODES):
        if not (code_mask >> k) & 1:
            continue
        for axis in range(2):
            value = d[axis][:, k]
            sign = np.where(value >= 0, 1, -1)
            if (modulation_mask >> k) & 1:
                magnitude = np.where(np.abs(value) >= K["THR_16"], 3, 1)
            else:
                magnitude = 1
            levels[axis][:, k] = sign * magnitude
    return levels


def pilot_values(levels, modulation_mask, code_mask):
    pilots = complex_zeros(levels[0].shape)
    for k in range(CODES):
        if not (code_mask >> k) & 1:
            continue
        scale = K["P_16"] if (modulation_mask >> k) & 1 else K["P_QPSK"]
        pilots[0][:, k] = scale * levels[0][:, k]
        pilots[1][:, k] = scale * levels[1][:, k]
    return pilots


def respread(pilots, codes):
    symbols = pilots[0].shape[0]
    x_re = np.zeros(16 * symbols, dtype=np.int64)
    x_im = np.zeros(16 * symbols, dtype=np.int64)
    for s in range(symbols):
        # b_k[q] * pilot_k[s], summed over codes
        re = codes[0].T @ pilots[0][s] - codes[1].T @ pilots[1][s]
        im = codes[0].T @ pilots[1][s] + codes[1].T @ pilots[0][s]
        x_re[16 * s:16 * s + 16] = re
        x_im[16 * s:16 * s + 16] = im
    return x_re, x_im


# Soft pilots of the final revision

def noise_sums(d1, modulation_mask, code_mask):
    """V_k, the squared distance of both fields' solutions to their hard levels."""
    sums = np.zeros(CODES, dtype=np.int64)
    for field in range(2):
        levels = slice_levels(d1[field], modulation_mask, code_mask)
        for k in range(CODES):
            if not (code_mask >> k) & 1:
                continue
            unit = 4 * (K["P_16"] if (modulation_mask >> k) & 1 else K["P_QPSK"])
            for axis in range(2):
                error = op(d1[field][axis][:, k]) - unit * levels[axis][:, k]
                sums[k] += int(np.dot(error, error))
    check_acc(sums)
    return sums


def soft_reciprocal(noise):
    """Mantissa reciprocal and shift of one code's noise sum."""
    value = max(int(noise), K["SOFT_V_MIN"])
    exponent = value.bit_length() - 1
    index = (value >> (exponent - 4)) & 15
    return K[f"SOFT_RECIP_{index}"], exponent - K["SOFT_E0"]


def soft_table(x, modulation):
    """Piecewise-linear table at input 0 <= x <= SOFT_X_MAX."""
    segment = 0
    for j in range(1, 8):
        if x >= K[f"SOFT_{modulation}_X{j}"]:
            segment = j
    offset = x - K[f"SOFT_{modulation}_X{segment}"]
    slope = K[f"SOFT_{modulation}_M{segment}"]
    return K[f"SOFT_{modulation}_Y{segment}"] + ((slope * offset) >> K["SOFT_S_T"])


def soft_axis(value, reciprocal, shift, large_constellation):
    """Soft pilot of one axis of a pass-1 solution, in pilot units."""
    alpha = int(value) >> 4
    product = abs(alpha) * reciprocal
    x = min(product >> shift, K["SOFT_X_MAX"])
    if large_constellation:
        outer = (product - 2 * 4 * K["P_16"] * reciprocal) >> shift
        outer_value = soft_table(min(abs(outer), K["SOFT_X_MAX"]), "16")
        magnitude = soft_table(x, "16") + K["P_16"] + (outer_value if outer >= 0 else -outer_value)
    else:
        magnitude = soft_table(x, "QPSK")
    return magnitude if alpha >= 0 else -magnitude


def soft_pilots(d1, modulation_mask, code_mask):
    noise = noise_sums(d1, modulation_mask, code_mask)
    weights = [soft_reciprocal(noise[k]) for k in range(CODES)]
    fields = []
    for field in range(2):
        pilots = complex_zeros(d1[field][0].shape)
        for k in range(CODES):
            if not (code_mask >> k) & 1:
                continue
            reciprocal, shift = weights[k]
            large = bool((modulation_mask >> k) & 1)
            for axis in range(2):
                for s, value in enumerate(d1[field][axis][:, k]):
                    pilots[axis][s, k] = soft_axis(value, reciprocal, shift, large)
        fields.append(pilots)
    return {"noise": noise, "weights": weights, "pilots": fields}


def pilot_words(pilots):
    """Pilot memory words of the final revision, three pilots a word."""
    bits = K["SOFT_PILOT_BITS"]
    mask = (1 << bits) - 1
    words = [0] * (2 * K["SOFT_FIELD_WORDS"])
    for field in range(2):
        re = pilots[field][0].reshape(-1)
        im = pilots[field][1].reshape(-1)
        for j in range(re.size):
            word = K["SOFT_FIELD_WORDS"] * field + j // 3
            slot = 2 * bits * (j % 3)
            words[word] |= ((int(re[j]) & mask) | ((int(im[j]) & mask) << bits)) << slot
    return words


# Segment least squares

def least_squares_taps(e, field, start, length, h, x_ext, noise):
    h12 = (op(h[0]), op(h[1]))
    offset = FIELD_OFFSET[field]
    n0 = 16 * start
    n1 = 16 * (start + length)

    # Residual against the midamble taps
    residual = complex_zeros(n1 - n0)
    lagged = complex_zeros((n1 - n0, TAPS))
    for index in range(n1 - n0):
        n = n0 + index
        window = slice(n - 15 + 15, n + 1 + 15)
        lag_re = x_ext[0][window][::-1]
        lag_im = x_ext[1][window][::-1]
        lagged[0][index] = lag_re
        lagged[1][index] = lag_im
        re, im = complex_dot(h12, (lag_re, lag_im))
        residual[0][index] = sat(e[0][offset + n] - rnd(re, K["S_X"]), 12)
        residual[1][index] = sat(e[1][offset + n] - rnd(im, K["S_X"]), 12)

    # Gram matrix and correlation with the residual
    xr, xi = lagged
    g_re = xr.T @ xr + xi.T @ xi
    g_im = xr.T @ xi - xi.T @ xr
    r_re = xr.T @ residual[0] + xi.T @ residual[1]
    r_im = xr.T @ residual[1] - xi.T @ residual[0]
    check_acc(g_re, g_im, r_re, r_im)

    # Loaded system
    loading = max(1, int(rnd(noise << K["S_LN"], K["S_LD"])))
    a_re = sat(q16(g_re, K["S_G"]) + loading * np.eye(TAPS, dtype=np.int64), 16)
    a_im = q16(g_im, K["S_G"])
    v_re = q16(r_re, K["S_V"]).reshape(1, TAPS)
    v_im = q16(r_im, K["S_V"]).reshape(1, TAPS)
    factor = factor_step((a_re, a_im), None, None, size=TAPS)
    floored = bool(np.any(factor["t"] < K["T_FLOOR"]))
    result = {
        "G": (g_re, g_im), "r": (r_re, r_im), "A": (a_re, a_im), "v": (v_re[0], v_im[0]),
        "factor": factor, "floored": floored, "loading": loading,
        "residual": residual,
    }
    if floored:
        result["delta"] = complex_zeros(TAPS)
        result["taps"] = (h[0].copy(), h[1].copy())
        return result

    # Solve for the tap change
    z, delta = substitute((v_re, v_im), factor, factor, size=TAPS)
    result["delta"] = (delta[0][0], delta[1][0])
    result["taps"] = (sat(h[0] + rnd(delta[0][0], K["S_DT"]), 16),
                      sat(h[1] + rnd(delta[1][0], K["S_DT"]), 16))
    return result


# Slot

def run_slot(e, h, descriptor, trace=None, known_levels=None, revision="base"):
    """Detect one slot. e: (re, im) of 864 chips, h: (re, im) of 16 taps."""
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision}")
    codes = effective_codes(descriptor["scramble"])
    code_mask = descriptor["code_mask"]
    modulation_mask = descriptor["modulation_mask"]
    noise = descriptor["noise"]
    h = (np.asarray(h[0], dtype=np.int64), np.asarray(h[1], dtype=np.int64))
    e = (np.asarray(e[0], dtype=np.int64), np.asarray(e[1], dtype=np.int64))
    record = trace if trace is not None else {}

    # Pass 1 correlation blocks and factor
    d_block, b_block = correlation_blocks(h, codes, code_mask, noise)
    first = factor_step(d_block, b_block, None)
    rows = [first]
    for _ in range(K["P1_STEPS"]):
        rows.append(factor_step(d_block, b_block, (rows[-1]["L"], rows[-1]["p"])))
    converged = rows[-1]
    record["pass1"] = {"D": d_block, "B": b_block, "first": first, "rows": rows}

    # Pass 1 detection of both fields
    d1 = []
    record["pass1_fields"] = []
    for field in range(2):
        x_ext = extended_pilot_chips(field, None, descriptor)
        mf = matched_filter(e, field, 0, 352, h, x_ext, codes, code_mask)
        z, d = substitute(mf["y"], first, converged)
        d1.append(d)
        record["pass1_fields"].append({"mf": mf, "z": z, "d": d})

    # Virtual pilots
    pilot_chips = []
    record["pilots"] = []
    if revision == "final":
        soft = soft_pilots(d1, modulation_mask, code_mask)
        record["soft"] = soft
    for field in range(2):
        levels = slice_levels(d1[field], modulation_mask, code_mask)
        if known_levels is not None:
            levels = (known_levels[0][field], known_levels[1][field])
        pilots = pilot_values(levels, modulation_mask, code_mask)
        if revision == "final":
            pilots = soft["pilots"][field]
        chips = respread(pilots, codes)
        pilot_chips.append(extended_pilot_chips(field, chips, descriptor))
        record["pilots"].append({"levels": levels, "pilots": pilots, "chips": chips})

    # Pass 2 segments
    outputs = []
    record["segments"] = []
    for field in range(2):
        for segment in range(4):
            start = SEGMENT_START[segment]
            length = SEGMENT_LENGTH[segment]
            ls = least_squares_taps(e, field, start, length, h, pilot_chips[field], noise)
            taps = ls["taps"]
            segment_d, segment_b = correlation_blocks(taps, codes, code_mask, noise)
            segment_first = factor_step(segment_d, segment_b, None)
            segment_row = factor_step(segment_d, segment_b, (segment_first["L"], segment_first["p"]))
            mf = matched_filter(e, field, 16 * start, 16 * (start + length), taps,
                                pilot_chips[field], codes, code_mask)
            z, d = substitute(mf["y"], segment_first, segment_row)
            record["segments"].append({
                "field": field, "segment": segment, "start": start, "length": length,
                "ls": ls, "taps": taps, "D": segment_d, "B": segment_b, "first": segment_first,
                "converged": segment_row, "mf": mf, "z": z, "d": d,
            })
            for i in range(length):
                for k in range(CODES):
                    if (code_mask >> k) & 1:
                        index = start + i + 22 * field
                        outputs.append((k, index, int(d[0][i, k]), int(d[1][i, k])))
    record["outputs"] = outputs
    record["d1"] = d1
    return outputs
