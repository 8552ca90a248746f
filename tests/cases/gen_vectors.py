#!/usr/bin/env python3
# Receiver test vectors
# Writes <case>.cells, .packets, .cfg and .counts for every case from the reference model, deterministically,
# then reads them back and checks the model's receiver against them. Usage: gen_vectors.py [case ...]

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import isdbt  # noqa: E402
import receiver  # noqa: E402
import transmitter  # noqa: E402

EXTRA_PACKETS = 4
COUNTS_HEADER = "// bytes corrected in each delivered packet, in hex, written by tests/cases/gen_vectors.py\n"

# name: modulation, rate, interleave code, symbols, impairment
CASES = {
    "qpsk_r12_i0": (0, 0, 0, 82, None),
    "16qam_r23_i1": (1, 1, 1, 126, None),
    "64qam_r34_i2": (2, 2, 2, 209, None),
    "qpsk_r56_i4": (0, 3, 3, 429, None),
    "16qam_r78_i0": (1, 4, 0, 24, None),
    "64qam_r12_i0": (2, 0, 0, 28, None),
    "sustained": (2, 4, 3, 410, None),
    "noisy": (2, 2, 0, 40, {"noise": 2.6, "seed": 7, "csi_low": 8, "erase": (14, 100, 64)}),
}


def build(name):
    modulation, rate, code, symbols, impairment = CASES[name]
    stimulus = transmitter.transmit(modulation, rate, code, symbols, seed=1)
    if impairment is not None:
        stimulus = transmitter.impair(stimulus, **impairment)
    return stimulus


def write_case(name, stimulus):
    modulation, rate, code, symbols, _ = CASES[name]
    words = transmitter.cell_words(stimulus)

    # run the model receiver on the stimulus
    result = receiver.receive(words, modulation, rate, code)
    delivered = len(result["packets"])
    first = stimulus["first_packet"]
    source = stimulus["packets"]
    if first + delivered + EXTRA_PACKETS > source.shape[0]:
        raise RuntimeError(f"{name}: source too short for the expected packets")

    # write the cells, 18 bits as 5 hex digits
    with open(os.path.join(HERE, name + ".cells"), "w") as handle:
        handle.write("".join(f"{int(word):05x}\n" for word in words))

    # write the expected packets, first delivered packet first
    expected = source[first:first + delivered + EXTRA_PACKETS]
    with open(os.path.join(HERE, name + ".packets"), "w") as handle:
        handle.write("".join(f"{int(byte):02x}\n" for byte in expected.reshape(-1)))

    # write the settings and the model's counts
    lines = [
        f"modulation {modulation}",
        f"rate {rate}",
        f"interleave {code}",
        f"symbols {symbols}",
        f"errored {sum(result['errors'])}",
        f"corrected {sum(result['corrected'])}",
        f"delivered {delivered}",
        f"frame_symbol {95 * isdbt.INTERLEAVE_LENGTH[code]}",
    ]
    with open(os.path.join(HERE, name + ".cfg"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # write the bytes corrected in each delivered packet, in delivery order, 0 for a flagged one
    with open(os.path.join(HERE, name + ".counts"), "w") as handle:
        handle.write(COUNTS_HEADER + "".join(f"{int(count):02x}\n" for count in result["corrected"]))


def read_config(name):
    config = {}
    with open(os.path.join(HERE, name + ".cfg")) as handle:
        for line in handle:
            key, value = line.split()
            config[key] = int(value)
    return config


def check_case(name, clean):
    """Read the case back and run the model receiver on it; returns a list of faults."""
    faults = []
    config = read_config(name)
    with open(os.path.join(HERE, name + ".cells")) as handle:
        words = np.array([int(line, 16) for line in handle], dtype=np.int64)
    with open(os.path.join(HERE, name + ".packets")) as handle:
        expected = bytes(int(line, 16) for line in handle)
    expected = [expected[k:k + isdbt.PACKET_BYTES] for k in range(0, len(expected), isdbt.PACKET_BYTES)]
    with open(os.path.join(HERE, name + ".counts")) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] + "\n" != COUNTS_HEADER:
        faults.append("counts file lacks its header")
    counts = [int(line, 16) for line in lines[1:]]
    if words.size != config["symbols"] * isdbt.CARRIERS:
        faults.append(f"{words.size} cells for {config['symbols']} symbols")

    # check the frame marks
    frames = np.flatnonzero((words >> 17) & 1)
    marks = sorted(set(range(config["frame_symbol"] % isdbt.FRAME_SYMBOLS, config["symbols"], isdbt.FRAME_SYMBOLS)))
    if list(frames) != [symbol * isdbt.CARRIERS for symbol in marks]:
        faults.append("frame marks not on the first cell of symbols 95*I mod 204")

    result = receiver.receive(words, config["modulation"], config["rate"], config["interleave"])
    packets = result["packets"]
    if len(packets) != config["delivered"]:
        faults.append(f"delivered {len(packets)}, cfg says {config['delivered']}")
    if sum(result["errors"]) != config["errored"]:
        faults.append(f"errored {sum(result['errors'])}, cfg says {config['errored']}")
    if sum(result["corrected"]) != config["corrected"]:
        faults.append(f"corrected {sum(result['corrected'])}, cfg says {config['corrected']}")
    if counts != [int(count) for count in result["corrected"]]:
        faults.append(f"counts file gives {counts}, the model {[int(count) for count in result['corrected']]}")
    if sum(counts) != config["corrected"]:
        faults.append(f"counts file sums to {sum(counts)}, cfg says {config['corrected']}")
    if len(packets) < 6:
        faults.append(f"only {len(packets)} packets delivered")
    if not result["locked"]:
        faults.append("byte deinterleaver not locked at the end")

    # compare every packet delivered without error, in order from the first
    for index, packet in enumerate(packets):
        if index >= len(expected):
            faults.append(f"packet {index} beyond the expected list")
            break
        if not result["errors"][index] and packet != expected[index]:
            faults.append(f"packet {index} differs from the source")
    if clean and (config["errored"] != 0 or any(result["errors"])):
        faults.append("clean case has errored packets")
    if not clean and not (config["errored"] >= 1 and sum(1 for count in result["corrected"] if count) >= 3):
        faults.append("noisy case does not both correct and fail packets")
    return faults, config


def main(names):
    failed = False
    total = 0
    for name in names:
        print(f"gen_vectors: {name}: building", flush=True)
        write_case(name, build(name))
        faults, config = check_case(name, CASES[name][4] is None)
        size = sum(os.path.getsize(os.path.join(HERE, name + suffix)) for suffix in (".cells", ".packets", ".cfg", ".counts"))
        total += size
        summary = ", ".join(f"{key} {value}" for key, value in config.items())
        print(f"gen_vectors: {name}: {summary}, {size} bytes", flush=True)
        for fault in faults:
            print(f"gen_vectors: {name}: FAIL {fault}", flush=True)
        failed = failed or bool(faults)
    print(f"gen_vectors: {total} bytes written", flush=True)
    if failed:
        print("gen_vectors: FAIL", flush=True)
        return 1
    print("gen_vectors: all cases match the model", flush=True)
    return 0


if __name__ == "__main__":
    selected = sys.argv[1:] or list(CASES)
    unknown = [name for name in selected if name not in CASES]
    if unknown:
        raise SystemExit(f"gen_vectors: unknown case {' '.join(unknown)}")
    sys.exit(main(selected))
