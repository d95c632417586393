# Floating-point MMSE block equalizer

import numpy as np

import jd_model

K = jd_model.K
OUTPUT_EXPONENT = (K["S_MD"] + K["S_MZ"] + 8 - K["S_MF"] + K["S_R"] - K["S_X"] - K["S_U"] - K["S_Y"])
OUTPUT_GAIN = 2.0 ** OUTPUT_EXPONENT


def system_matrix(h12, codes, code_mask, symbols):
    """Columns (s, k) of the chip-level system for a window of symbols."""
    responses = []
    for k in range(16):
        b = codes[0][k] + 1j * codes[1][k]
        responses.append(np.convolve(b, h12) if (code_mask >> k) & 1 else np.zeros(31))
    rows = 16 * symbols + 15
    matrix = np.zeros((rows, 16 * symbols), dtype=complex)
    for s in range(symbols):
        for k in range(16):
            matrix[16 * s:16 * s + 31, 16 * s + k] = responses[k]
    return matrix


def mmse(e, field, n0, n1, h, x_ext, codes, code_mask, noise):
    """Exact MMSE solution of one system, scaled like the model's output."""
    h12 = (jd_model.op(h[0]) + 1j * jd_model.op(h[1])).astype(complex)
    offset = jd_model.FIELD_OFFSET[field]
    x = (x_ext[0] + 1j * x_ext[1]).astype(complex)

    # Received chips with the known chips outside the system removed
    xo = x.copy()
    xo[n0 + 15:n1 + 15] = 0
    received = np.array([e[0][offset + n] + 1j * e[1][offset + n] for n in range(n0, n1 + 15)])
    for index, n in enumerate(range(n0, n1 + 15)):
        lags = xo[n + 15 - np.arange(16)]
        received[index] -= np.dot(h12, lags) / 2.0 ** K["S_X"]

    # Full regularized system
    symbols = (n1 - n0) // 16
    matrix = system_matrix(h12, codes, code_mask, symbols) / 2.0 ** K["S_X"]
    loading = noise * 2.0 ** (K["S_R"] - 2 * K["S_X"])
    gram = matrix.conj().T @ matrix + loading * np.eye(16 * symbols)
    for k in range(16):
        if not (code_mask >> k) & 1:
            gram[k::16, :] = 0
            gram[:, k::16] = 0
            gram[k::16, k::16] = np.eye(symbols)
    solution = np.linalg.solve(gram, matrix.conj().T @ received)
    return solution.reshape(symbols, 16) * OUTPUT_GAIN
