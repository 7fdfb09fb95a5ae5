import numpy as np

from mos_model import CHANNELS, SNAPSHOTS, encode_beats

FULL_SCALE = 32768.0


def steering(angle_degrees):
    phase = np.pi * np.sin(np.radians(angle_degrees))
    return np.exp(1j * phase * np.arange(CHANNELS))


def amplitude(power_dbfs):
    return FULL_SCALE * 10.0 ** (power_dbfs / 20.0)


def quantise(samples):
    in_phase = np.clip(np.rint(samples.real), -32768, 32767).astype(np.int64)
    quadrature = np.clip(np.rint(samples.imag), -32768, 32767).astype(np.int64)
    return in_phase, quadrature


def samples(sources, noise_dbfs=None, seed=0, waveform="gaussian"):
    """Complex samples (snapshot, channel) before quantisation.

    sources is a list of (angle in degrees, power in dBFS). A gaussian source draws a
    complex Gaussian amplitude per snapshot; a constant source keeps its magnitude and
    draws only the phase, so that a full-scale source does not clip.
    """
    generator = np.random.default_rng(seed)
    field = np.zeros((SNAPSHOTS, CHANNELS), dtype=np.complex128)
    for angle_degrees, power_dbfs in sources:
        if waveform == "gaussian":
            weights = (generator.standard_normal(SNAPSHOTS)
                       + 1j * generator.standard_normal(SNAPSHOTS)) / np.sqrt(2.0)
        else:
            weights = np.exp(2j * np.pi * generator.random(SNAPSHOTS))
        field += amplitude(power_dbfs) * np.outer(weights, steering(angle_degrees))
    if noise_dbfs is not None:
        noise = (generator.standard_normal((SNAPSHOTS, CHANNELS))
                 + 1j * generator.standard_normal((SNAPSHOTS, CHANNELS))) / np.sqrt(2.0)
        field += amplitude(noise_dbfs) * noise
    return field


def scene(sources, noise_dbfs=None, seed=0, waveform="gaussian"):
    in_phase, quadrature = quantise(samples(sources, noise_dbfs, seed, waveform))
    return encode_beats(in_phase.tolist(), quadrature.tolist())


def scene_snr(sources, snr_db=None, seed=0, waveform="gaussian"):
    """As scene, with the noise set snr_db below the strongest source per channel."""
    noise_dbfs = None
    if snr_db is not None:
        noise_dbfs = max(power for _, power in sources) - snr_db
    return scene(sources, noise_dbfs, seed, waveform)


def constant(in_phase, quadrature):
    grid_i = np.full((SNAPSHOTS, CHANNELS), in_phase, dtype=np.int64)
    grid_q = np.full((SNAPSHOTS, CHANNELS), quadrature, dtype=np.int64)
    return encode_beats(grid_i.tolist(), grid_q.tolist())
