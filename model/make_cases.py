#!/usr/bin/env python3
"""Writes the directed cases of the block's testbench to tests/cases."""

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import aoa_model as model  # noqa: E402

OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases"

LINE_FORMATS = {
    "srs": "SRS beats {tlast, tuser[7:0], tdata[255:0]}",
    "cfg": "CONFIG writes {beat index[31:0], value[31:0]}, written before that beat moves",
    "mfd": "manifold words {address[15:0], word[127:0]}",
    "res": "expected result words [63:0]",
    "cov": "expected dsp_cov beats {tlast, tuser[7:0], tdata[255:0]}",
    "inv": "dsp_inv beats {tlast, tuser[7:0], tdata[255:0]}, sent once the pull has ended",
    "count": "line counts of srs, cfg, mfd, res, cov and inv",
}


# Steering vectors

def steering(az, el):
    """Q1.7 elements of a 4 x 8 planar array at half-wavelength spacing."""
    azimuth = math.radians(-62 + 4 * az)
    elevation = math.radians(4 * el)
    elements = []
    for antenna in range(model.ANTENNAS):
        row, column = divmod(antenna, 8)
        phase = math.pi * (column * math.sin(azimuth) * math.cos(elevation) + row * math.sin(elevation))
        elements.append((quantize(127 * math.cos(phase), 127), quantize(127 * math.sin(phase), 127)))
    return elements


def quantize(value, limit):
    return max(-limit - 1, min(limit, math.floor(value + 0.5)))


def manifold_for(configs):
    """Manifold words of every point inside the bounds of the given configs."""
    words = {}
    for config in configs:
        for el in range(config.el_min, config.el_max + 1):
            for az in range(config.az_min, config.az_max + 1):
                for word, value in enumerate(model.pack_point(steering(az, el))):
                    words[model.manifold_address(az, el, word)] = value
    return dict(sorted(words.items()))


# Stimulus

def source_snapshot(rng, az, el, amplitude, noise):
    rotation = rng.uniform(0, 2 * math.pi)
    samples = []
    for a_in, a_quad in steering(az, el):
        phase = math.atan2(a_quad, a_in) + rotation
        samples.append((
            quantize(amplitude * math.cos(phase) + rng.gauss(0, noise), 2047),
            quantize(amplitude * math.sin(phase) + rng.gauss(0, noise), 2047),
        ))
    return samples


def group_beats(datas, tag):
    return [(data, tag, index == len(datas) - 1) for index, data in enumerate(datas)]


def snapshot_beats(samples, tag):
    return group_beats(model.encode_snapshot(samples), tag)


def malformed_beats(rng, length, tag):
    return group_beats([rng.getrandbits(model.STREAM_BITS) for _ in range(length)], tag)


# Inverse for the Capon case

def hermitian(matrix):
    full = [[0j] * model.ANTENNAS for _ in range(model.ANTENNAS)]
    for (i, j), (real, imag) in matrix.items():
        full[i][j] = complex(real, imag)
        full[j][i] = complex(real, -imag)
    return full


def invert(full):
    size = len(full)
    work = [row[:] + [1.0 + 0j if column == index else 0j for column in range(size)] for index, row in enumerate(full)]
    for pivot in range(size):
        best = max(range(pivot, size), key=lambda row: abs(work[row][pivot]))
        work[pivot], work[best] = work[best], work[pivot]
        scale = work[pivot][pivot]
        work[pivot] = [value / scale for value in work[pivot]]
        for row in range(size):
            if row != pivot and work[row][pivot] != 0:
                factor = work[row][pivot]
                work[row] = [value - factor * lead for value, lead in zip(work[row], work[pivot])]
    return [row[size:] for row in work]


def inverse_context(matrix, peak):
    """Loaded inverse of a covariance, scaled to the given largest component."""
    full = hermitian(matrix)
    loading = 0.05 * sum(full[index][index].real for index in range(model.ANTENNAS)) / model.ANTENNAS + 1
    for index in range(model.ANTENNAS):
        full[index][index] += loading
    inverse = invert(full)
    largest = max(max(abs(value.real), abs(value.imag)) for row in inverse for value in row)
    scale = peak / largest
    entries = {}
    for i in range(model.ANTENNAS):
        entries[(i, i)] = (round(inverse[i][i].real * scale), 0)
        for j in range(i + 1, model.ANTENNAS):
            entries[(i, j)] = (round(inverse[i][j].real * scale), round(inverse[i][j].imag * scale))
    return model.pack_context(entries)


# Cases

def case_neg2048():
    config = model.Config(mode=model.BARTLETT, az_min=0, az_max=3, el_min=0, el_max=1, count=1)
    samples = [(0, 0)] * model.ANTENNAS
    samples[0] = (2047, 56)
    samples[1] = (-56, 2047)
    return {
        "beats": snapshot_beats(samples, 0x5A),
        "configs": [(0, config.encode())],
        "manifold": manifold_for([config]),
    }


def case_bartlett():
    rng = random.Random(2)
    config = model.Config(mode=model.BARTLETT, az_min=6, az_max=17, el_min=2, el_max=9, count=16)
    beats = []
    for _ in range(config.count):
        beats += snapshot_beats(source_snapshot(rng, 11, 5, 1100, 90), 0x21)
    return {"beats": beats, "configs": [(0, config.encode())], "manifold": manifold_for([config])}


def case_framing():
    rng = random.Random(3)
    beats = []
    configs = []
    used = []

    def configure(**fields):
        config = model.Config(**fields)
        configs.append((len(beats), config.encode()))
        used.append(config)

    def snapshots(tag, count, az, el):
        for _ in range(count):
            beats.extend(snapshot_beats(source_snapshot(rng, az, el, 900, 120), tag))

    # Short group inside the count
    configure(az_min=2, az_max=6, el_min=1, el_max=3, count=3)
    snapshots(0x11, 1, 4, 2)
    beats.extend(malformed_beats(rng, 1, 0x11))
    snapshots(0x11, 1, 4, 2)

    # Four-beat group counts as two, with a CONFIG write inside the UE
    configure(az_min=0, az_max=4, el_min=0, el_max=2, count=4)
    snapshots(0x22, 1, 3, 1)
    configure(mode=model.BARTLETT, az_min=20, az_max=23, el_min=10, el_max=12, count=5)
    beats.extend(malformed_beats(rng, 4, 0x22))
    snapshots(0x22, 1, 3, 1)

    # New tag closes the UE early
    snapshots(0x33, 2, 21, 11)
    configure(az_min=9, az_max=5, el_min=2, el_max=4, count=0)
    snapshots(0x44, 1, 7, 3)

    # Only dropped groups, closed early by a dropped group of the next tag
    configure(az_min=5, az_max=5, el_min=3, el_max=3, count=3)
    beats.extend(malformed_beats(rng, 2, 0x55))
    beats.extend(malformed_beats(rng, 2, 0x55))
    configure(az_min=12, az_max=16, el_min=6, el_max=8, count=4)
    beats.extend(malformed_beats(rng, 5, 0x66))
    snapshots(0x66, 1, 13, 7)
    beats.extend(malformed_beats(rng, 7, 0x66))

    # Clean single-point UE
    configure(az_min=30, az_max=30, el_min=15, el_max=15, count=1)
    snapshots(0x77, 1, 30, 15)

    return {"beats": beats, "configs": configs, "manifold": manifold_for(used)}


def case_capon():
    rng = random.Random(4)
    config = model.Config(mode=model.CAPON, az_min=4, az_max=13, el_min=3, el_max=8, count=12)
    beats = []
    for _ in range(config.count):
        first = source_snapshot(rng, 8, 5, 700, 60)
        second = source_snapshot(rng, 12, 7, 500, 60)
        mixed = [
            (quantize(a[0] + b[0], 2047), quantize(a[1] + b[1], 2047))
            for a, b in zip(first, second)
        ]
        beats += snapshot_beats(mixed, 0x42)

    def dsp(tag, cov):
        matrix = model.unpack_context(model.beats_to_context([data for data, _, _ in cov]))
        return [model.cov_beats(inverse_context(matrix, 1 << 24), tag)]

    return {"beats": beats, "configs": [(0, config.encode())], "manifold": manifold_for([config]), "dsp": dsp}


def case_saturate():
    rng = random.Random(5)
    config = model.Config(mode=model.BARTLETT, az_min=10, az_max=14, el_min=4, el_max=6, count=260)
    base = []
    for a_in, a_quad in steering(12, 5):
        base.append((2047 if a_in >= 0 else -2047, 2047 if a_quad >= 0 else -2047))
    beats = []
    for _ in range(config.count):
        turns = rng.randrange(4)
        samples = base
        for _ in range(turns):
            samples = [(-quad, real) for real, quad in samples]
        beats += snapshot_beats(samples, 0x7E)
    return {"beats": beats, "configs": [(0, config.encode())], "manifold": manifold_for([config])}


CASES = {
    "neg2048": ("one snapshot x0 = 2047+56j, x1 = j x0, normalized entries at the clamp", case_neg2048),
    "bartlett": ("one Bartlett UE of 16 snapshots, source at az 11, el 5", case_bartlett),
    "framing": ("dropped groups, tag changes, CONFIG latching, inverted and single-point bounds", case_framing),
    "capon": ("one Capon UE with its pull and a returned inverse", case_capon),
    "saturate": ("260 full-scale snapshots that saturate the covariance", case_saturate),
}


# Output

def stream_line(data, tag, last):
    return f"{int(last) << 264 | tag << 256 | data:067x}"


def build(name):
    case = CASES[name][1]()
    returns = []
    dsp = case.get("dsp")

    def recorded(tag, beats):
        runs = dsp(tag, beats)
        for run in runs:
            returns.extend(run)
        return runs

    machine = model.AoaModel(manifold=case["manifold"], dsp=recorded if dsp else None)
    position = 0
    configs = case["configs"]
    for index, beat in enumerate(case["beats"]):
        while position < len(configs) and configs[position][0] <= index:
            machine.write_config(configs[position][1])
            position += 1
        machine.srs_beat(*beat)
    cov = [beat for _, beats in machine.pulls for beat in beats]
    return {
        "srs": [stream_line(*beat) for beat in case["beats"]],
        "cfg": [f"{index:08x}{value:08x}" for index, value in configs],
        "mfd": [f"{address:04x}{word:032x}" for address, word in case["manifold"].items()],
        "res": [f"{word:016x}" for word in machine.results],
        "cov": [stream_line(*beat) for beat in cov],
        "inv": [stream_line(*beat) for beat in returns],
    }, machine


def write_case(name, directory):
    files, machine = build(name)
    files["count"] = [f"{len(files[kind]):08x}" for kind in ("srs", "cfg", "mfd", "res", "cov", "inv")]
    written = []
    for kind, lines in files.items():
        if kind in ("cov", "inv") and not lines:
            continue
        path = directory / f"{name}_{kind}.hex"
        header = f"// make_cases.py generated this file: {name} case ({CASES[name][0]}), {LINE_FORMATS[kind]}"
        path.write_text("\n".join([header] + lines) + "\n")
        written.append(path)
    return written, machine


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=Path, default=OUTPUT)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    arguments.output.mkdir(parents=True, exist_ok=True)
    for name in arguments.cases:
        written, machine = write_case(name, arguments.output)
        sizes = sum(path.stat().st_size for path in written)
        print(f"{name}: {len(machine.results)} results, {len(written)} files, {sizes} bytes")


if __name__ == "__main__":
    main()
