"""Random user drops shared by the fixed-point and floating-point models."""

from dataclasses import dataclass, field

import numpy as np

CARRIERS = 2
SUBBANDS = 14
CANDIDATES = 48
PORTS = 32
ARRAY = 16
BEAMS = 128
BEAMS_PER_CANDIDATE = 4
COEFFICIENTS = 8
GROUP = 8

# 8x oversampled DFT beams of the 16-element ULA, unit norm at 2^15
BEAM_SCALE = 1 << 15
COEFFICIENT_PEAK = 24000
FULL_SCALE = 32767

CARRIER_BANDWIDTH = 20e6
SPEED_OF_LIGHT = 3e8


def codebook():
    """128 x 16 complex integer beams (I and Q each 16-bit signed)."""
    beam = np.arange(BEAMS)[:, None]
    element = np.arange(ARRAY)[None, :]
    direction = (beam - BEAMS // 2) / (BEAMS // 2)
    phase = np.pi * element * direction
    amplitude = BEAM_SCALE / np.sqrt(ARRAY)
    real = np.clip(np.round(amplitude * np.cos(phase)), -FULL_SCALE, FULL_SCALE)
    imag = np.clip(np.round(amplitude * np.sin(phase)), -FULL_SCALE, FULL_SCALE)
    return real.astype(np.int64), imag.astype(np.int64)


@dataclass
class DropSettings:
    candidates: int = CANDIDATES
    radius_min: float = 20.0
    radius_max: float = 500.0
    path_loss_exponent: float = 3.5
    shadowing_db: float = 4.0
    sector_half_width_deg: float = 60.0
    clusters: int = 3
    rays_per_cluster: int = 6
    cluster_spread_deg: float = 15.0
    ray_spread_deg: float = 2.0
    delay_spread_s: float = 300e-9
    cross_polar_db: float = 8.0
    zero_priority_fraction: float = 0.1


@dataclass
class CarrierDrop:
    """The DU's view of one carrier in one slot."""

    priority: np.ndarray          # (n,) unsigned 16-bit
    beams: np.ndarray             # (n, 4) beam index bytes
    coefficient_i: np.ndarray     # (n, 14, 8) signed 16-bit
    coefficient_q: np.ndarray
    power_db: np.ndarray          # (n,) large-scale gain, for reports only
    valid: np.ndarray = field(default=None)

    def __post_init__(self):
        if self.valid is None:
            self.valid = np.ones(len(self.priority), dtype=bool)


def _steering(angles):
    element = np.arange(ARRAY)
    return np.exp(1j * np.pi * np.outer(np.sin(angles), element))


def user_channel(rng, settings, azimuth):
    """Frequency response (14 subbands, 2 polarizations, 16 elements) of unit mean power."""
    frequencies = (np.arange(SUBBANDS) - (SUBBANDS - 1) / 2) * CARRIER_BANDWIDTH / SUBBANDS
    response = np.zeros((SUBBANDS, 2, ARRAY), dtype=complex)
    cluster_power = rng.exponential(1.0, settings.clusters)
    cluster_power[0] *= 4.0
    cluster_power /= cluster_power.sum()
    cross = 10 ** (-settings.cross_polar_db / 20)
    rays = settings.rays_per_cluster
    for cluster in range(settings.clusters):
        centre = azimuth + np.deg2rad(rng.normal(0, settings.cluster_spread_deg) if cluster else 0)
        angles = centre + np.deg2rad(rng.normal(0, settings.ray_spread_deg, rays))
        delays = rng.exponential(settings.delay_spread_s, rays)
        steering = _steering(angles)
        # per ray a 2x2 polarization matrix mapped onto the two port groups
        gain = (rng.normal(size=(rays, 2)) + 1j * rng.normal(size=(rays, 2))) / np.sqrt(2)
        mix = (rng.normal(size=(rays, 2)) + 1j * rng.normal(size=(rays, 2))) / np.sqrt(2) * cross
        amplitude = np.sqrt(cluster_power[cluster] / rays / (1 + cross ** 2))
        rotation = np.exp(-2j * np.pi * np.outer(frequencies, delays))
        for pol in range(2):
            weight = amplitude * (gain[:, pol] + mix[:, 1 - pol])
            response[:, pol, :] += (rotation * weight[None, :]) @ steering
    return response


def beam_choice(response, beam_matrix):
    """Four strongest wideband beams from the best orthogonal set, and their projections.

    The 128 beams form eight rotated orthogonal sets of 16 (beams b, b + 8, ...).
    We take the set that holds the most wideband power, then its four strongest
    beams, so the projections are least-squares coefficients as well."""
    projection = np.einsum("spe,be->bsp", response, beam_matrix.conj())
    wideband = np.sum(np.abs(projection) ** 2, axis=(1, 2))
    rotation = int(np.argmax(wideband.reshape(ARRAY, BEAMS // ARRAY).sum(axis=0)))
    members = np.arange(rotation, BEAMS, BEAMS // ARRAY)
    chosen = members[np.argsort(-wideband[members], kind="stable")[:BEAMS_PER_CANDIDATE]]
    coefficients = np.zeros((SUBBANDS, COEFFICIENTS), dtype=complex)
    for slot, beam in enumerate(chosen):
        for pol in range(2):
            coefficients[:, 2 * slot + pol] = projection[beam, :, pol]
    return chosen, coefficients


def carrier_drop(rng, settings=None):
    settings = settings or DropSettings()
    count = settings.candidates
    beam_real, beam_imag = codebook()
    beam_matrix = (beam_real + 1j * beam_imag) / BEAM_SCALE

    # positions, log-uniform in distance so that users spread evenly over the path loss
    radius = settings.radius_min * (settings.radius_max / settings.radius_min) ** rng.random(count)
    azimuth = np.deg2rad(rng.uniform(-settings.sector_half_width_deg, settings.sector_half_width_deg, count))
    power_db = -10 * settings.path_loss_exponent * np.log10(radius / settings.radius_min)
    power_db += rng.normal(0, settings.shadowing_db, count)

    coefficients = np.zeros((count, SUBBANDS, COEFFICIENTS), dtype=complex)
    beams = np.zeros((count, BEAMS_PER_CANDIDATE), dtype=np.int64)
    for user in range(count):
        response = user_channel(rng, settings, azimuth[user]) * 10 ** (power_db[user] / 20)
        beams[user], coefficients[user] = beam_choice(response, beam_matrix)

    # one absolute scale for the whole carrier, so weak users keep small coefficients
    peak = max(np.max(np.abs(coefficients.real)), np.max(np.abs(coefficients.imag)))
    scale = COEFFICIENT_PEAK / peak
    coefficient_i = np.clip(np.round(coefficients.real * scale), -FULL_SCALE, FULL_SCALE).astype(np.int64)
    coefficient_q = np.clip(np.round(coefficients.imag * scale), -FULL_SCALE, FULL_SCALE).astype(np.int64)

    priority = rng.integers(1, 1 << 16, count)
    priority[rng.random(count) < settings.zero_priority_fraction] = 0
    return CarrierDrop(priority.astype(np.int64), beams, coefficient_i, coefficient_q, power_db)


def slot_drop(seed, settings=None):
    """Both carriers of one slot, reproducible from the seed."""
    rng = np.random.default_rng(seed)
    return [carrier_drop(rng, settings) for _ in range(CARRIERS)]
