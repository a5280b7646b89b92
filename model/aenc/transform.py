"""Integer MDCT: window, fold, pre-twiddle, radix-2 FFT, post-twiddle."""

import numpy as np

from . import bands

LIMIT = 1 << 23


def rnd15(values):
    return (values + 16384) >> 15


def multiply(real, imag, twiddle):
    twiddle_real = twiddle[..., 0]
    twiddle_imag = twiddle[..., 1]
    return (rnd15(real * twiddle_real - imag * twiddle_imag),
            rnd15(real * twiddle_imag + imag * twiddle_real))


def check_range(name, *arrays):
    for values in arrays:
        if values.size and (values.min() < -LIMIT or values.max() >= LIMIT):
            raise OverflowError(f"{name} leaves 24 bits")


def window(samples, table):
    """samples has shape (..., 512); the second half takes the window reversed."""
    full = np.concatenate([table["window"], table["window"][::-1]])
    return rnd15(samples * full)


def fold(values, size):
    """Fold 2 * size windowed samples into size values, scaled by 1/4."""
    half = size // 2
    edge = 3 * size // 2
    index = np.arange(size)
    folded = np.empty(values.shape[:-1] + (size,), dtype=np.int64)
    low = index[:half]
    high = index[half:]
    folded[..., :half] = (-values[..., edge - 1 - low] - values[..., edge + low]) >> 2
    folded[..., half:] = (values[..., high - half] - values[..., edge - 1 - high]) >> 2
    return folded


def bit_reverse(count):
    width = count.bit_length() - 1
    return np.array([int(format(n, f"0{width}b")[::-1], 2) for n in range(count)])


def fft(real, imag, twiddles, stride):
    """In-place radix-2 decimation in time, halving at every stage."""
    points = real.shape[-1]
    order = np.argsort(bit_reverse(points))
    real = real[..., order]
    imag = imag[..., order]
    butterfly = np.arange(points // 2)
    stages = points.bit_length() - 1
    for stage in range(1, stages + 1):
        span = 1 << (stage - 1)
        top = (butterfly >> (stage - 1)) * 2 * span + (butterfly & (span - 1))
        bottom = top + span
        twiddle = twiddles[(butterfly & (span - 1)) * points // (2 * span) * stride]
        product_real, product_imag = multiply(real[..., bottom], imag[..., bottom], twiddle)
        top_real = real[..., top]
        top_imag = imag[..., top]
        real[..., top] = (top_real + product_real) >> 1
        imag[..., top] = (top_imag + product_imag) >> 1
        real[..., bottom] = (top_real - product_real) >> 1
        imag[..., bottom] = (top_imag - product_imag) >> 1
        check_range(f"FFT stage {stage}", real, imag)
    return real, imag


def dct4(folded, pre, post, twiddles, stride):
    """DCT-IV of the folded values through a complex FFT of half the length."""
    real, imag = multiply(folded[..., 0::2], folded[..., ::-1][..., 0::2], pre)
    check_range("pre-twiddle", real, imag)
    real, imag = fft(real, imag, twiddles, stride)
    real, imag = multiply(real, imag, post)
    size = folded.shape[-1]
    coefficients = np.empty(folded.shape[:-1] + (size,), dtype=np.int64)
    coefficients[..., 0::2] = real
    coefficients[..., ::-1][..., 0::2] = -imag
    check_range("coefficients", coefficients)
    return coefficients


def long_block(windowed, table):
    folded = fold(windowed, 256)
    return dct4(folded, table["long_pre"], table["long_post"], table["fft"], 1)


def short_block(windowed, table):
    coefficients = np.empty(windowed.shape[:-1] + (256,), dtype=np.int64)
    for half in range(2):
        folded = fold(windowed[..., 256 * half:256 * half + 256], 128)
        coefficients[..., half::2] = dct4(folded, table["short_pre"], table["short_post"],
                                          table["fft"], 2)
    return coefficients


def spectrum(old, new, short, table):
    """Coefficients X[0..255] for each channel-block, shape (..., 256)."""
    windowed = window(np.concatenate([old, new], axis=-1), table)
    check_range("windowed samples", windowed)
    long_coefficients = long_block(windowed, table)
    short_coefficients = short_block(windowed, table)
    return np.where(short[..., None], short_coefficients, long_coefficients)


def band_energies(coefficients):
    """e[b] = L(sum of X^2 over band b)."""
    return bands.log_code(bands.band_sums(coefficients * coefficients))
