"""Tests of the reference model against independent computations."""

import random
from collections import Counter
from fractions import Fraction
from math import floor

import pytest

import aoa_model as model
import make_cases

N = model.ANTENNAS


# Independent helpers

def random_samples(rng, limit=2048):
    return [(rng.randrange(-limit, limit), rng.randrange(-limit, limit)) for _ in range(N)]


def complex_covariance(snapshots):
    total = [[0j] * N for _ in range(N)]
    for samples in snapshots:
        x = [complex(i, q) for i, q in samples]
        for i in range(N):
            for j in range(N):
                total[i][j] += x[i] * x[j].conjugate()
    return total


def reference_exponent(largest):
    exponent = 0
    while largest >= 2048 << exponent:
        exponent += 1
    return exponent


def reference_round(value, exponent):
    scaled = Fraction(abs(value), 1 << exponent)
    magnitude = floor(scaled + Fraction(1, 2))
    result = magnitude if value >= 0 else -magnitude
    return max(-2047, min(2047, result))


def reference_normalized(full):
    """Full complex matrix with integer parts to (exponent, complex matrix)."""
    largest = max(max(abs(int(value.real)), abs(int(value.imag))) for row in full for value in row)
    exponent = reference_exponent(largest)
    normalized = [
        [complex(reference_round(int(value.real), exponent), reference_round(int(value.imag), exponent)) for value in row]
        for row in full
    ]
    return exponent, normalized


def reference_metric(normalized, elements):
    a = [complex(i, q) for i, q in elements]
    return sum(a[r].conjugate() * normalized[r][c] * a[c] for r in range(N) for c in range(N)).real


def grid_search(config, evaluate):
    """Brute force over the whole grid: coarse best, then best of the clipped window."""
    sign = 1 if config.mode == model.BARTLETT else -1

    def order(az, el):
        return (el, az)

    def pick(points):
        values = {point: evaluate(*point) for point in points}
        best_value = max(sign * value for value in values.values())
        return min((point for point in points if sign * values[point] == best_value), key=lambda p: order(*p))

    everything = [(az, el) for el in range(16) for az in range(32)]
    inside = [
        (az, el) for az, el in everything
        if config.az_min <= az <= config.az_max and config.el_min <= el <= config.el_max
    ]
    coarse = [(az, el) for az, el in inside if (az - config.az_min) % 2 == 0 and (el - config.el_min) % 2 == 0]
    az_c, el_c = pick(coarse)
    window = [(az, el) for az, el in inside if abs(az - az_c) <= 2 and abs(el - el_c) <= 2]
    az, el = pick(window)
    return az, el, evaluate(az, el)


def random_manifold(rng, config):
    words = {}
    for el in range(config.el_min, config.el_max + 1):
        for az in range(config.az_min, config.az_max + 1):
            point = [(rng.randrange(-128, 128), rng.randrange(-128, 128)) for _ in range(N)]
            for word in range(4):
                value = 0
                for element in range(8):
                    i, q = point[8 * word + element]
                    value |= ((q & 0xFF) << 8 | (i & 0xFF)) << (16 * element)
                words[4 * (32 * el + az) + word] = value
    return words


def reference_result(tag, error, saturated, mode, exponent, az, el, value):
    metric_bits = format(value & ((1 << 40) - 1), "040b")[:32]
    text = (
        format(tag, "08b") + str(int(error)) + str(int(saturated)) + str(mode) + format(exponent, "05b")
        + "0" * 7 + format(az, "05b") + format(el, "04b") + metric_bits
    )
    assert len(text) == 64
    return int(text, 2)


def snapshot_group(samples, tag):
    datas = model.encode_snapshot(samples)
    return [(data, tag, index == 2) for index, data in enumerate(datas)]


def junk_group(rng, length, tag):
    return [(rng.getrandbits(256), tag, index == length - 1) for index in range(length)]


def small_config(**fields):
    values = dict(mode=model.BARTLETT, az_min=0, az_max=3, el_min=0, el_max=2, count=1)
    values.update(fields)
    return model.Config(**values)


# Snapshot and CONFIG fields

def test_config_fields():
    assert model.Config.decode(model.CONFIG_RESET) == model.Config(count=64)
    word = 1 | 7 << 1 | 19 << 6 | 3 << 11 | 12 << 15 | 4321 << 19
    config = model.Config.decode(word)
    assert (config.mode, config.az_min, config.az_max, config.el_min, config.el_max, config.count) == (1, 7, 19, 3, 12, 4321)
    assert config.encode() == word
    assert model.Config(count=0).snapshots == 1


def test_snapshot_bit_positions():
    samples = [(0, 0)] * N
    samples[11] = (-1, 5)
    beats = model.encode_snapshot(samples)
    # Antenna 11 sits at snapshot bits 287..264, beat 1 bits 31..8
    assert beats[0] == 0 and beats[2] == 0
    assert beats[1] == (0x005FFF << 8)
    rng = random.Random(1)
    for _ in range(20):
        samples = random_samples(rng)
        assert model.decode_snapshot(model.encode_snapshot(samples)) == samples


# Fold

def test_fold_matches_complex_products():
    rng = random.Random(2)
    snapshots = [random_samples(rng) for _ in range(5)]
    matrix = model.zero_matrix()
    for index, samples in enumerate(snapshots):
        assert not model.fold(matrix, samples, first=index == 0)
    expected = complex_covariance(snapshots)
    for (i, j), (real, imag) in matrix.items():
        assert complex(real, imag) == expected[i][j]


def test_first_fold_does_not_read_old_words():
    rng = random.Random(3)
    matrix = {key: (rng.getrandbits(31), rng.getrandbits(31)) for key in model.zero_matrix()}
    samples = random_samples(rng)
    model.fold(matrix, samples, first=True)
    expected = complex_covariance([samples])
    assert all(complex(*matrix[(i, j)]) == expected[i][j] for i, j in matrix)


def test_saturation_limit_and_sticky_flag():
    samples = [(-2048, -2048)] * N
    power = 2 * 2048 * 2048
    matrix = model.zero_matrix()
    flags = [model.fold(matrix, samples, first=index == 0) for index in range(256)]
    assert not any(flags[:255])
    assert matrix[(3, 3)][0] == model.COMPONENT_MAX
    assert flags[255]
    assert 256 * power == 1 << 31

    # Clamped at every fold, so a later negative fold starts from the limit
    opposite = [(2047, 2047)] * 16 + [(-2048, -2048)] * 16
    cross = 2 * 2047 * -2048
    for _ in range(3):
        model.fold(matrix, opposite)
    assert matrix[(0, 31)][0] == model.COMPONENT_MAX + 3 * cross
    assert matrix[(0, 1)][0] == model.COMPONENT_MAX


def test_negative_saturation_and_flag_in_block():
    config = small_config(count=300)
    samples = [(2047, 2047)] * 16 + [(-2048, -2048)] * 16
    beats = []
    for _ in range(300):
        beats += snapshot_group(samples, 0x31)
    machine = model.AoaModel(manifold=random_manifold(random.Random(4), config))
    machine.write_config(config.encode())
    for beat in beats:
        machine.srs_beat(*beat)
    ue = machine.closed[0]
    assert ue.saturated
    assert ue.matrix[(0, 31)][0] == model.COMPONENT_MIN
    assert model.decode_result(machine.results[0])["saturated"] == 1
    assert model.decode_result(machine.results[0])["exponent"] == 21

    quiet = model.run(snapshot_group(samples, 0x32), [(0, small_config().encode())], random_manifold(random.Random(4), config))
    assert model.decode_result(quiet[0])["saturated"] == 0


# Covariance word placement

def test_placement_examples():
    assert model.entry_location(0, 3) == (3, 48, None)
    assert model.entry_location(2, 29) == (7, 18, None)
    assert model.entry_location(5, 5) == (2, 51, 1)
    assert model.entry_location(1, 1) == (2, 51, 0)


def test_same_block_table_banks():
    for bank, pairs in enumerate(model.SAME_BLOCK_PAIRS):
        for pair in pairs:
            if pair is not None:
                assert sum(pair) % 8 == bank


def test_placement_is_one_to_one():
    locations = {}
    for i in range(N):
        for j in range(i, N):
            locations[(i, j)] = model.entry_location(i, j)
    assert len(locations) == 528
    assert len(set(locations.values())) == 528
    words = Counter((bank, address) for bank, address, _ in locations.values())
    assert len(words) == 512
    assert set(words) == {(bank, address) for bank in range(8) for address in range(64)}
    shared = [word for word, uses in words.items() if uses == 2]
    assert len(shared) == 16
    for row in range(N):
        if row % 8 < 4:
            low = locations[(row, row)]
            high = locations[(row + 4, row + 4)]
            assert low[:2] == high[:2] and low[2] == 0 and high[2] == 1


def test_half_rows_meet_every_bank_twice():
    for row in range(N):
        for half in range(2):
            banks = Counter(
                model.entry_location(min(row, column), max(row, column))[0]
                for column in range(16 * half, 16 * half + 16)
            )
            assert banks == Counter({bank: 2 for bank in range(8)})
            columns = []
            for bank in range(8):
                for column in model.normalizer_columns(row, half, bank):
                    assert model.entry_location(min(row, column), max(row, column))[0] == bank
                    columns.append(column)
            assert sorted(columns) == list(range(16 * half, 16 * half + 16))


def test_context_round_trip_and_bits():
    rng = random.Random(5)
    matrix = {}
    for i in range(N):
        for j in range(i, N):
            imag = 0 if i == j else rng.randrange(-(1 << 31), 1 << 31)
            matrix[(i, j)] = (rng.randrange(-(1 << 31), 1 << 31), imag)
    banks = model.pack_context(matrix)
    assert model.unpack_context(banks) == matrix
    word = banks[3][48]
    assert word & 0xFFFFFFFF == matrix[(0, 3)][0] & 0xFFFFFFFF
    assert word >> 32 == matrix[(0, 3)][1] & 0xFFFFFFFF
    assert banks[2][51] >> 32 == matrix[(5, 5)][0] & 0xFFFFFFFF
    assert banks[2][51] & 0xFFFFFFFF == matrix[(1, 1)][0] & 0xFFFFFFFF


# dsp_cov beats

def test_cov_beat_packing():
    rng = random.Random(6)
    banks = [[rng.getrandbits(64) for _ in range(64)] for _ in range(8)]
    beats = model.cov_beats(banks, 0xC3)
    assert len(beats) == 128
    assert [beat[2] for beat in beats] == [False] * 127 + [True]
    assert all(beat[1] == 0xC3 for beat in beats)
    assert beats[0][0] == sum(banks[m][0] << (64 * m) for m in range(4))
    assert beats[1][0] == sum(banks[4 + m][0] << (64 * m) for m in range(4))
    for t, (data, _, _) in enumerate(beats):
        text = format(data, "0256b")
        for m in range(4):
            lane = int(text[256 - 64 * (m + 1):256 - 64 * m], 2)
            assert lane == banks[4 * (t % 2) + m][t // 2]
    assert model.beats_to_context([beat[0] for beat in beats]) == banks


# Normalizer

@pytest.mark.parametrize("largest, exponent", [
    (0, 0), (1, 0), (2047, 0), (2048, 1), (4095, 1), (4096, 2), ((1 << 31) - 1, 20), (1 << 31, 21),
])
def test_block_exponent(largest, exponent):
    assert reference_exponent(largest) == exponent
    matrix = model.zero_matrix()
    matrix[(4, 9)] = (0, -largest)
    assert model.block_exponent(matrix) == exponent


@pytest.mark.parametrize("value, exponent, expected", [
    (1, 1, 1), (-1, 1, -1), (3, 1, 2), (-3, 1, -2), (5, 1, 3), (-5, 1, -3),
    (4, 3, 1), (-4, 3, -1), (12, 3, 2), (-12, 3, -2), (11, 3, 1), (-11, 3, -1),
    (2047, 0, 2047), (-2047, 0, -2047), (4095, 1, 2047), (-4095, 1, -2047), (-4096, 1, -2047),
    (-(1 << 31), 21, -1024), ((1 << 31) - 1, 21, 1024),
])
def test_rounding_ties_and_clamp(value, exponent, expected):
    assert model.round_component(value, exponent) == expected
    assert reference_round(value, exponent) == expected


def test_rounding_against_fractions():
    rng = random.Random(7)
    for _ in range(20000):
        exponent = rng.randrange(0, 22)
        value = rng.randrange(-(2048 << exponent), 2048 << exponent)
        assert model.round_component(value, exponent) == reference_round(value, exponent)


def test_minus_2048_case():
    samples = [(0, 0)] * N
    samples[0] = (2047, 56)
    samples[1] = (-56, 2047)
    x0 = complex(2047, 56)
    assert complex(*samples[1]) == 1j * x0
    matrix = model.zero_matrix()
    model.fold(matrix, samples, first=True)
    assert matrix[(0, 1)] == (0, -4193345)

    exponent, expanded = model.normalize(matrix)
    assert exponent == 11
    # Without the clamp these round to 2048 and -2048
    assert floor(Fraction(4193345, 2048) + Fraction(1, 2)) == 2048
    assert expanded[0][1] == (0, -2047)
    assert expanded[1][0] == (0, 2047)
    assert expanded[0][0] == (2047, 0)
    for r in range(N):
        for c in range(N):
            real, imag = expanded[r][c]
            assert -2047 <= real <= 2047 and -2047 <= imag <= 2047
            assert expanded[c][r] == (real, -imag)


def test_expansion_against_reference():
    rng = random.Random(8)
    snapshots = [random_samples(rng) for _ in range(40)]
    matrix = model.zero_matrix()
    for index, samples in enumerate(snapshots):
        model.fold(matrix, samples, first=index == 0)
    exponent, expanded = model.normalize(matrix)
    expected_exponent, expected = reference_normalized(complex_covariance(snapshots))
    assert exponent == expected_exponent
    for r in range(N):
        for c in range(N):
            assert complex(*expanded[r][c]) == expected[r][c]


# Scan words

def test_scan_words():
    rng = random.Random(9)
    expanded = [[(rng.randrange(-2047, 2048), rng.randrange(-2047, 2048)) for _ in range(N)] for _ in range(N)]
    words = model.scan_words(expanded)
    assert len(words) == 64
    for (row, half), word in words.items():
        assert word < 1 << 384
        for m in range(16):
            entry = (word >> (24 * m)) & 0xFFFFFF
            real = entry & 0xFFF
            imag = entry >> 12
            real = real - 4096 if real >= 2048 else real
            imag = imag - 4096 if imag >= 2048 else imag
            assert (real, imag) == expanded[row][16 * half + m]
        banks = model.scan_bank_words(word)
        assert banks[0] | banks[1] << 128 | banks[2] << 256 == word
        assert all(bank < 1 << 128 for bank in banks)
    addresses = [model.scan_address(slot, row, half) for slot in range(4) for row in range(N) for half in range(2)]
    assert sorted(addresses) == list(range(256))
    assert model.scan_address(1, 3, 1) == 64 + 7


# Manifold

def test_manifold_layout():
    rng = random.Random(10)
    elements = [(rng.randrange(-128, 128), rng.randrange(-128, 128)) for _ in range(N)]
    words = model.pack_point(elements)
    assert model.unpack_point(words) == elements
    # Element 13 is word 1, bits 95..80
    assert (words[1] >> 80) & 0xFF == elements[13][0] & 0xFF
    assert (words[1] >> 88) & 0xFF == elements[13][1] & 0xFF
    assert model.manifold_address(az=5, el=3, word=2) == 4 * (32 * 3 + 5) + 2
    assert model.manifold_bank(model.manifold_address(31, 15, 3)) == (7, 255)
    assert model.manifold_bank(1023) == (3, 255)
    with pytest.raises(KeyError):
        model.point_elements({}, 0, 0)


# Quadratic form

def test_quadratic_form_against_complex():
    rng = random.Random(11)
    for _ in range(5):
        full = [[0j] * N for _ in range(N)]
        for r in range(N):
            full[r][r] = complex(rng.randrange(-2047, 2048), 0)
            for c in range(r + 1, N):
                value = complex(rng.randrange(-2047, 2048), rng.randrange(-2047, 2048))
                full[r][c] = value
                full[c][r] = value.conjugate()
        expanded = [[(int(v.real), int(v.imag)) for v in row] for row in full]
        elements = [(rng.randrange(-128, 128), rng.randrange(-128, 128)) for _ in range(N)]
        a = [complex(*element) for element in elements]
        sums = model.lane_sums(expanded, elements)
        for c in range(N):
            assert complex(*sums[c]) == sum(a[r].conjugate() * full[r][c] for r in range(N))
        value = model.metric(expanded, elements)
        assert value == reference_metric(full, elements)
        assert value == sum((complex(*sums[c]) * a[c]).real for c in range(N))


def test_quadratic_form_ranges():
    expanded = [[(-2047, -2047)] * N for _ in range(N)]
    elements = [(-128, -128)] * N
    sums = model.lane_sums(expanded, elements)
    assert all(abs(real) < 1 << 24 and abs(imag) < 1 << 24 for real, imag in sums)
    assert max(abs(real) for real, _ in sums) == 32 * 2 * 128 * 2047
    flipped = [[(2047, -2047) if (r + c) % 2 else (-2047, 2047) for c in range(N)] for r in range(N)]
    for matrix in (expanded, flipped):
        for point in ([(-128, 127)] * N, [(127, -128) if n % 2 else (-128, -128) for n in range(N)]):
            assert -(1 << 39) <= model.metric(matrix, point) < 1 << 39


# Peak search

def random_bounds(rng):
    az_min = rng.randrange(32)
    el_min = rng.randrange(16)
    return rng.randrange(az_min, 32), rng.randrange(el_min, 16), az_min, el_min


@pytest.mark.parametrize("mode", [model.BARTLETT, model.CAPON])
def test_peak_search_brute_force(mode):
    rng = random.Random(12 + mode)
    for _ in range(400):
        az_max, el_max, az_min, el_min = random_bounds(rng)
        config = model.Config(mode=mode, az_min=az_min, az_max=az_max, el_min=el_min, el_max=el_max)
        spread = rng.choice([3, 50, 1 << 39])
        table = {(az, el): rng.randrange(-spread, spread) for az in range(32) for el in range(16)}
        assert model.peak_search(config, lambda az, el: table[(az, el)]) == grid_search(config, lambda az, el: table[(az, el)])


def test_ties_pick_first_in_scan_order():
    config = model.Config(az_min=0, az_max=8, el_min=0, el_max=8)
    flat = model.peak_search(config, lambda az, el: 7)
    assert flat == (0, 0, 7)

    # (3, 3) is not a coarse point but ties the coarse best (4, 4) and comes first in the window
    table = {(az, el): 0 for az in range(32) for el in range(16)}
    table[(4, 4)] = 10
    table[(3, 3)] = 10
    table[(5, 5)] = 10
    assert model.peak_search(config, lambda az, el: table[(az, el)]) == (3, 3, 10)

    # Equal coarse points: the first of them in scan order centres the window
    table = {(az, el): 0 for az in range(32) for el in range(16)}
    table[(6, 2)] = 9
    table[(2, 6)] = 9
    assert model.peak_search(config, lambda az, el: table[(az, el)]) == (6, 2, 9)

    capon = model.Config(mode=model.CAPON, az_min=0, az_max=8, el_min=0, el_max=8)
    table = {(az, el): 5 for az in range(32) for el in range(16)}
    table[(8, 8)] = -3
    table[(7, 8)] = -4
    assert model.peak_search(capon, lambda az, el: table[(az, el)]) == (7, 8, -4)


def test_fine_window_is_clipped_and_rescanned():
    config = model.Config(az_min=10, az_max=20, el_min=3, el_max=9)
    visited = []

    def evaluate(az, el):
        visited.append((az, el))
        return -abs(az - 10) - abs(el - 9)

    assert model.peak_search(config, evaluate) == (10, 9, 0)
    coarse = [(az, el) for el in (3, 5, 7, 9) for az in (10, 12, 14, 16, 18, 20)]
    fine = [(az, el) for el in (7, 8, 9) for az in (10, 11, 12)]
    assert visited == coarse + fine


def test_single_point_bounds():
    config = model.Config(az_min=17, az_max=17, el_min=13, el_max=13)
    visited = []
    assert model.peak_search(config, lambda az, el: visited.append((az, el)) or -5) == (17, 13, -5)
    assert visited == [(17, 13), (17, 13)]


@pytest.mark.parametrize("bounds", [dict(az_min=9, az_max=5), dict(el_min=4, el_max=2), dict(az_min=31, az_max=0, el_min=15, el_max=0)])
def test_inverted_bounds(bounds):
    config = small_config(**bounds)
    samples = random_samples(random.Random(13))
    results = model.run(snapshot_group(samples, 0x90), [(0, config.encode())], manifold={})
    fields = model.decode_result(results[0])
    assert fields["error"] == 1
    assert (fields["az"], fields["el"], fields["metric"]) == (config.az_min, config.el_min, 0)
    covariance = complex_covariance([samples])
    largest = max(max(abs(int(v.real)), abs(int(v.imag))) for row in covariance for v in row)
    assert fields["exponent"] == reference_exponent(largest)


# Result word

@pytest.mark.parametrize("value", [0, 1, 255, 256, -1, -256, -257, (1 << 39) - 1, -(1 << 39), 123456789012])
def test_result_word(value):
    word = model.result_word(0xA5, True, False, 1, 17, 29, 14, value)
    assert word == reference_result(0xA5, True, False, 1, 17, 29, 14, value)
    fields = model.decode_result(word)
    assert fields["metric"] == value >> 8
    assert (fields["tag"], fields["error"], fields["saturated"], fields["mode"]) == (0xA5, 1, 0, 1)
    assert (fields["exponent"], fields["zero"], fields["az"], fields["el"]) == (17, 0, 29, 14)


# SRS framing

@pytest.mark.parametrize("length", [1, 2, 4, 5, 6, 7, 10])
def test_malformed_group_counts_rounded_up(length):
    rng = random.Random(14 + length)
    counted = -(-length // 3)
    config = small_config(az_max=1, el_max=0, count=counted)
    manifold = random_manifold(rng, config)
    machine = model.AoaModel(manifold=manifold)
    machine.write_config(config.encode())
    for beat in junk_group(rng, length, 0x12):
        machine.srs_beat(*beat)
    assert machine.dropped_groups == 1
    assert len(machine.results) == 1
    fields = model.decode_result(machine.results[0])
    assert (fields["error"], fields["exponent"], fields["metric"], fields["saturated"]) == (1, 0, 0, 0)
    assert (fields["az"], fields["el"]) == (0, 0)
    assert all(value == (0, 0) for value in model.unpack_context(machine.closed[0].context).values())

    longer = small_config(az_max=1, el_max=0, count=counted + 1)
    assert model.run(junk_group(rng, length, 0x12), [(0, longer.encode())], manifold) == []


def test_drop_counter_saturates():
    machine = model.AoaModel(manifold={})
    machine.write_config(small_config(count=100).encode())
    machine.dropped_groups = 0xFFFE
    rng = random.Random(15)
    for _ in range(3):
        for beat in junk_group(rng, 2, 0x13):
            machine.srs_beat(*beat)
    assert machine.errors_register == 0xFFFF
    machine.clear_errors()
    assert machine.errors_register == 0


def test_dropped_groups_mix_with_snapshots():
    rng = random.Random(16)
    config = small_config(count=6)
    manifold = random_manifold(rng, config)
    good = [random_samples(rng) for _ in range(3)]
    beats = snapshot_group(good[0], 7) + junk_group(rng, 4, 7) + snapshot_group(good[1], 7) + junk_group(rng, 1, 7)
    beats += snapshot_group(good[2], 7)
    machine = model.AoaModel(manifold=manifold)
    machine.write_config(config.encode())
    for beat in beats[:-3]:
        machine.srs_beat(*beat)
    assert machine.results == []
    for beat in beats[-3:]:
        machine.srs_beat(*beat)
    assert len(machine.results) == 1 and machine.dropped_groups == 2
    expected = complex_covariance(good)
    assert all(complex(*value) == expected[i][j] for (i, j), value in machine.closed[0].matrix.items())


def test_new_tag_closes_ue_early():
    rng = random.Random(17)
    first = small_config(count=5)
    second = small_config(az_min=2, az_max=4, count=2)
    manifold = random_manifold(rng, small_config(az_max=4))
    snapshots = [random_samples(rng) for _ in range(4)]
    beats = snapshot_group(snapshots[0], 1) + snapshot_group(snapshots[1], 1)
    configs = [(0, first.encode()), (6, second.encode())]
    beats += snapshot_group(snapshots[2], 2) + snapshot_group(snapshots[3], 2)
    machine_results = model.run(beats, configs, manifold)
    assert len(machine_results) == 2
    one, two = (model.decode_result(word) for word in machine_results)
    assert (one["tag"], one["error"]) == (1, 1)
    assert (two["tag"], two["error"]) == (2, 0)
    assert 2 <= two["az"] <= 4


def test_dropped_group_with_new_tag_opens_ue():
    rng = random.Random(18)
    config = small_config(count=3)
    manifold = random_manifold(rng, config)
    beats = snapshot_group(random_samples(rng), 1) + junk_group(rng, 5, 2) + snapshot_group(random_samples(rng), 2)
    results = model.run(beats, [(0, config.encode())], manifold)
    assert [model.decode_result(word)["tag"] for word in results] == [1, 2]
    assert [model.decode_result(word)["error"] for word in results] == [1, 1]


def test_group_tag_comes_from_first_beat():
    rng = random.Random(34)
    config = small_config(count=2)
    manifold = random_manifold(rng, config)
    first = snapshot_group(random_samples(rng), 8)
    second = [(data, 8 if index == 0 else 0xEE, last) for index, (data, _, last) in enumerate(snapshot_group(random_samples(rng), 8))]
    results = model.run(first + second, [(0, config.encode())], manifold)
    assert [(model.decode_result(word)["tag"], model.decode_result(word)["error"]) for word in results] == [(8, 0)]


def test_count_zero_acts_as_one():
    rng = random.Random(19)
    config = small_config(count=0)
    manifold = random_manifold(rng, config)
    beats = snapshot_group(random_samples(rng), 3) + snapshot_group(random_samples(rng), 3)
    results = model.run(beats, [(0, config.encode())], manifold)
    assert [model.decode_result(word)["error"] for word in results] == [0, 0]


def test_config_latched_at_first_beat_of_ue():
    rng = random.Random(20)
    narrow = small_config(az_min=1, az_max=1, el_min=1, el_max=1, count=2)
    other = small_config(az_min=3, az_max=3, el_min=2, el_max=2, mode=model.BARTLETT, count=1)
    manifold = random_manifold(rng, small_config())
    beats = snapshot_group(random_samples(rng), 4) + snapshot_group(random_samples(rng), 4)
    beats += snapshot_group(random_samples(rng), 5)

    # Written after the first beat moved, so the first UE keeps the narrow bounds
    results = model.run(beats, [(0, narrow.encode()), (1, other.encode())], manifold)
    fields = [model.decode_result(word) for word in results]
    assert [(f["az"], f["el"]) for f in fields] == [(1, 1), (3, 2)]
    assert fields[0]["error"] == 0

    # Written in the middle of the first UE, so it applies from the next one
    results = model.run(beats, [(0, narrow.encode()), (4, other.encode())], manifold)
    assert [(model.decode_result(word)["az"], model.decode_result(word)["el"]) for word in results] == [(1, 1), (3, 2)]

    # Written before the first beat
    results = model.run(beats[:3], [(0, narrow.encode()), (0, other.encode())], manifold)
    assert [(model.decode_result(word)["az"], model.decode_result(word)["el"]) for word in results] == [(3, 2)]


def test_open_ue_gives_no_result():
    rng = random.Random(21)
    config = small_config(count=3)
    beats = snapshot_group(random_samples(rng), 6) + snapshot_group(random_samples(rng), 6) + junk_group(rng, 2, 6)[:1]
    assert model.run(beats, [(0, config.encode())], random_manifold(rng, config)) == []


# DSP returns

def capon_setup(rng, tags, count=1):
    config = small_config(mode=model.CAPON, count=count)
    manifold = random_manifold(rng, config)
    machine = model.AoaModel(manifold=manifold)
    machine.write_config(config.encode())
    snapshots = {}
    for tag in tags:
        snapshots[tag] = [random_samples(rng) for _ in range(count)]
        for samples in snapshots[tag]:
            for beat in snapshot_group(samples, tag):
                machine.srs_beat(*beat)
    return machine, config, manifold, snapshots


def send_return(machine, datas, tags):
    if isinstance(tags, int):
        tags = [tags] * len(datas)
    for index, (data, tag) in enumerate(zip(datas, tags)):
        machine.dsp_inv_beat(data, tag, index == len(datas) - 1)


def expected_from_context(banks, config, manifold, tag, error):
    full = [[0j] * N for _ in range(N)]
    for (i, j), (real, imag) in model.unpack_context(banks).items():
        full[i][j] = complex(real, imag)
        full[j][i] = complex(real, -imag)
    exponent, normalized = reference_normalized(full)

    def evaluate(az, el):
        return int(reference_metric(normalized, model.point_elements(manifold, az, el)))

    az, el, value = grid_search(config, evaluate)
    return reference_result(tag, error, False, config.mode, exponent, az, el, value)


def random_inverse(rng):
    banks = [[rng.getrandbits(64) for _ in range(64)] for _ in range(8)]
    return banks, [beat[0] for beat in model.cov_beats(banks, 0)]


def test_pull_carries_the_covariance():
    rng = random.Random(22)
    machine, _, _, snapshots = capon_setup(rng, [0x40], count=2)
    assert machine.results == []
    tag, beats = machine.pulls[0]
    assert tag == 0x40
    expected = complex_covariance(snapshots[0x40])
    matrix = model.unpack_context(model.beats_to_context([beat[0] for beat in beats]))
    assert all(complex(*value) == expected[i][j] for (i, j), value in matrix.items())


def test_return_taken():
    rng = random.Random(23)
    machine, config, manifold, _ = capon_setup(rng, [0x41])
    banks, datas = random_inverse(rng)
    send_return(machine, datas, 0x41)
    assert not machine.outstanding and machine.discarded_returns == 0
    assert machine.results == [expected_from_context(banks, config, manifold, 0x41, False)]


def test_return_tag_comes_from_first_beat():
    rng = random.Random(24)
    machine, config, manifold, _ = capon_setup(rng, [0x42])
    banks, datas = random_inverse(rng)
    send_return(machine, datas, [0x42] + [0x99] * 127)
    assert machine.results == [expected_from_context(banks, config, manifold, 0x42, False)]


@pytest.mark.parametrize("length", [1, 5, 127, 129, 140])
def test_return_of_wrong_length(length):
    rng = random.Random(25 + length)
    machine, config, manifold, _ = capon_setup(rng, [0x43])
    covariance = [row[:] for row in machine.closed[0].context]
    datas = [rng.getrandbits(256) for _ in range(length)]
    send_return(machine, datas, 0x43)
    expected = [row[:] for row in covariance]
    for beat, data in enumerate(datas[:128]):
        for m in range(4):
            expected[4 * (beat % 2) + m][beat // 2] = (data >> (64 * m)) & ((1 << 64) - 1)
    assert not machine.outstanding and machine.discarded_returns == 0
    assert machine.closed[0].context == expected
    assert machine.results == [expected_from_context(expected, config, manifold, 0x43, True)]


def test_wrong_tag_is_discarded_without_retiring():
    rng = random.Random(26)
    machine, config, manifold, _ = capon_setup(rng, [0x44])
    _, junk = random_inverse(rng)
    send_return(machine, junk, 0x45)
    send_return(machine, junk[:3], 0x45)
    assert machine.discarded_returns == 2
    assert len(machine.outstanding) == 1 and machine.results == []
    banks, datas = random_inverse(rng)
    send_return(machine, datas, 0x44)
    assert machine.results == [expected_from_context(banks, config, manifold, 0x44, False)]
    assert machine.errors_register == 2 << 16


def test_return_without_pull_is_discarded():
    machine = model.AoaModel(manifold={})
    _, datas = random_inverse(random.Random(27))
    send_return(machine, datas, 0)
    assert machine.discarded_returns == 1 and machine.results == []
    machine.discarded_returns = 0xFFFF
    send_return(machine, datas[:2], 0)
    assert machine.errors_register == 0xFFFF << 16


def test_at_most_two_pulls_and_results_in_order():
    rng = random.Random(28)
    machine, config, manifold, _ = capon_setup(rng, [0x51, 0x52, 0x53])
    assert [tag for tag, _ in machine.pulls] == [0x51, 0x52]

    # A return is checked against the oldest pull only
    _, datas = random_inverse(rng)
    send_return(machine, datas, 0x52)
    assert machine.discarded_returns == 1 and [tag for tag, _ in machine.pulls] == [0x51, 0x52]

    banks = {}
    for tag in (0x51, 0x52, 0x53):
        banks[tag], datas = random_inverse(rng)
        send_return(machine, datas, tag)
    assert [tag for tag, _ in machine.pulls] == [0x51, 0x52, 0x53]
    assert machine.results == [expected_from_context(banks[tag], config, manifold, tag, False) for tag in (0x51, 0x52, 0x53)]


def test_bartlett_waits_behind_capon():
    rng = random.Random(29)
    capon = small_config(mode=model.CAPON)
    bartlett = small_config()
    manifold = random_manifold(rng, capon)
    machine = model.AoaModel(manifold=manifold)
    machine.write_config(capon.encode())
    for beat in snapshot_group(random_samples(rng), 0x61):
        machine.srs_beat(*beat)
    machine.write_config(bartlett.encode())
    for beat in snapshot_group(random_samples(rng), 0x62):
        machine.srs_beat(*beat)
    assert machine.results == []
    _, datas = random_inverse(rng)
    send_return(machine, datas, 0x61)
    assert [model.decode_result(word)["tag"] for word in machine.results] == [0x61, 0x62]


def test_dsp_callback():
    rng = random.Random(30)
    config = small_config(mode=model.CAPON)
    manifold = random_manifold(rng, config)
    inverses = {}

    def dsp(tag, beats):
        assert len(beats) == 128 and beats[-1][2]
        banks, datas = random_inverse(rng)
        inverses[tag] = banks
        return [[(data, tag, index == 127) for index, data in enumerate(datas)]]

    beats = []
    for tag in (1, 2, 3):
        beats += snapshot_group(random_samples(rng), tag)
    results = model.run(beats, [(0, config.encode())], manifold, dsp)
    assert results == [expected_from_context(inverses[tag], config, manifold, tag, False) for tag in (1, 2, 3)]


# End to end

@pytest.mark.parametrize("seed", [31, 32, 33])
def test_bartlett_end_to_end(seed):
    rng = random.Random(seed)
    az_max, el_max, az_min, el_min = random_bounds(rng)
    config = model.Config(az_min=az_min, az_max=min(az_max, az_min + 7), el_min=el_min, el_max=min(el_max, el_min + 5), count=6)
    manifold = random_manifold(rng, config)
    snapshots = [random_samples(rng, limit=rng.choice([8, 300, 2048])) for _ in range(6)]
    beats = [beat for samples in snapshots for beat in snapshot_group(samples, seed)]
    expected = expected_from_context(
        model.pack_context({
            (i, j): (int(v.real), int(v.imag))
            for i, row in enumerate(complex_covariance(snapshots)) for j, v in enumerate(row) if i <= j
        }),
        config, manifold, seed, False,
    )
    assert model.run(beats, [(0, config.encode())], manifold) == [expected]


# Directed cases

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// make_cases.py generated this file")
    return [int(line, 16) for line in lines[1:]]


def test_directed_cases(tmp_path):
    for name in make_cases.CASES:
        written, _ = make_cases.write_case(name, tmp_path)
        assert all(path.stat().st_size < 200_000 for path in written)
        counts = read_hex(tmp_path / f"{name}_count.hex")
        files = {}
        for position, kind in enumerate(("srs", "cfg", "mfd", "res", "cov", "inv")):
            path = tmp_path / f"{name}_{kind}.hex"
            files[kind] = read_hex(path) if path.exists() else []
            assert len(files[kind]) == counts[position]

        beats = [(line & ((1 << 256) - 1), (line >> 256) & 0xFF, bool(line >> 264)) for line in files["srs"]]
        configs = [(line >> 32, line & 0xFFFFFFFF) for line in files["cfg"]]
        manifold = {line >> 128: line & ((1 << 128) - 1) for line in files["mfd"]}
        returns = [(line & ((1 << 256) - 1), (line >> 256) & 0xFF, bool(line >> 264)) for line in files["inv"]]
        machine = model.AoaModel(manifold=manifold)
        position = 0
        for index, beat in enumerate(beats):
            while position < len(configs) and configs[position][0] <= index:
                machine.write_config(configs[position][1])
                position += 1
            machine.srs_beat(*beat)
        cov = [line for _, pulled in machine.pulls for line in pulled]
        assert [int(make_cases.stream_line(*beat), 16) for beat in cov] == files["cov"]
        for beat in returns:
            machine.dsp_inv_beat(*beat)
        assert machine.results == files["res"]
        assert len(files["res"]) >= 1


def test_directed_minus_2048_case(tmp_path):
    make_cases.write_case("neg2048", tmp_path)
    _, machine = make_cases.build("neg2048")
    ue = machine.closed[0]
    assert ue.expanded[0][1] == (0, -2047) and ue.expanded[1][0] == (0, 2047)
    assert model.decode_result(machine.results[0])["exponent"] == 11


def test_committed_cases_are_current():
    directory = make_cases.OUTPUT
    if not (directory / "bartlett_res.hex").exists():
        pytest.fail("tests/cases has not been generated; run python3 model/make_cases.py")
    for name in make_cases.CASES:
        files, _ = make_cases.build(name)
        for kind in ("srs", "cfg", "mfd", "res", "cov", "inv"):
            path = directory / f"{name}_{kind}.hex"
            if not files[kind]:
                assert not path.exists()
                continue
            assert read_hex(path) == [int(line, 16) for line in files[kind]]
