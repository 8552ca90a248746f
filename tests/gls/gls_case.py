#!/usr/bin/env python3
# Short case for the timed simulation

import os
import sys

MODULATION = 2
RATE = 4
INTERLEAVE = 0
SYMBOLS = 11


def main(model_dir, out_dir):
    sys.path.insert(0, os.path.abspath(model_dir))
    import receiver
    import transmitter

    # Transmit 64QAM rate 7/8 at I = 0, the shortest run that the model says delivers two packets
    print(f"gls case: {SYMBOLS} symbols of 64QAM rate 7/8 at I = 0 from {model_dir}", flush=True)
    stimulus = transmitter.transmit(MODULATION, RATE, INTERLEAVE, SYMBOLS, seed=1)
    words = transmitter.cell_words(stimulus)
    result = receiver.receive(words, MODULATION, RATE, INTERLEAVE)
    packets = result["packets"]

    # Refuse a case that checks too little or that the source does not confirm
    first = stimulus["first_packet"]
    if len(packets) < 2:
        print(f"gls case: FAIL, the model delivers {len(packets)} packets, at least 2 are needed")
        return 1
    for index, packet in enumerate(packets):
        source = bytes(int(byte) for byte in stimulus["packets"][first + index])
        if result["errors"][index] or packet != source:
            print(f"gls case: FAIL, model packet {index} differs from the source packet")
            return 1

    # Write the cells, the delivered packets and the settings
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "gls.cells"), "w") as handle:
        handle.write("".join(f"{int(word):05x}\n" for word in words))
    with open(os.path.join(out_dir, "gls.packets"), "w") as handle:
        handle.write("".join(f"{byte:02x}\n" for packet in packets for byte in packet))
    with open(os.path.join(out_dir, "gls.cfg"), "w") as handle:
        handle.write(f"config {MODULATION | RATE << 2 | INTERLEAVE << 5}\n")
        handle.write(f"cells {len(words)}\n")
        handle.write(f"packets {len(packets)}\n")
    print(f"gls case: {len(words)} cells, {len(packets)} packets, written to {out_dir}", flush=True)
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: gls_case.py MODEL_DIR OUT_DIR")
    sys.exit(main(sys.argv[1], sys.argv[2]))
