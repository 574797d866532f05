#!/usr/bin/env python3
import argparse
import sys

import numpy as np

TERM_BASE = 0x100
MARGIN = 32 / 4096


def signed(word):
    return word - (1 << 32) if word & 0x80000000 else word


def read_scan(path):
    with open(path) as memh:
        words = [int(line, 16) for _, line in zip(range(4096), memh)]
    if words[0] != 0 or words[1] != 64 or words[2] != 0x46444B31:
        sys.exit(f"{path}: the first transfer is not the 64-word header")
    header = words[2:66]
    views = header[6]
    if words[66] != TERM_BASE or words[67] != 4 * views:
        sys.exit(f"{path}: the second transfer is not the term table of {views} views")
    terms = words[68:68 + 4 * views]
    return header, terms


def main():
    parser = argparse.ArgumentParser(description="window bursts per step of every tile, from double-precision corners")
    parser.add_argument("upload", help="upload.memh of the case")
    # an upload of a whole scan at the 200 MB/s that the engine leaves takes about 40 tiles
    parser.add_argument("--run", type=int, default=40, help="tiles in the busiest run of consecutive tiles")
    parser.add_argument("--step", action="store_true", help="print only the first step of the busiest run")
    args = parser.parse_args()

    header, terms = read_scan(args.upload)
    nx, ny, nz, nu, nv, views = header[1:7]
    radius = header[7] / 64
    u0 = signed(header[8]) / 4096
    v0 = signed(header[9]) / 4096
    cosine = np.array([signed(terms[4 * n]) for n in range(views)]) / 2**22
    sine = np.array([signed(terms[4 * n + 1]) for n in range(views)]) / 2**22
    groups = -(-views // 8)

    # window of every view by the fetch engine's rule, then the rows and bursts that it reads
    bursts = {}
    for tz in range(nz // 16):
        for ty in range(ny // 32):
            for tx in range(nx // 32):
                u = []
                v = []
                for cx in (0, 31):
                    for cy in (0, 31):
                        x = (2 * (32 * tx + cx) - (nx - 1)) / 2
                        y = (2 * (32 * ty + cy) - (ny - 1)) / 2
                        magnification = radius / (radius - (x * cosine + y * sine))
                        u.append(u0 + magnification * (y * cosine - x * sine))
                        for kz in (0, 15):
                            v.append(v0 + magnification * (2 * (16 * tz + kz) - (nz - 1)) / 2)
                u_org = 2 * np.floor((np.min(u, 0) - MARGIN) / 2)
                v_org = np.floor(np.min(v, 0) - MARGIN)
                rows = np.clip(np.minimum(31, nv - 1 - v_org) - np.maximum(0, -v_org) + 1, 0, None)
                first = np.where(u_org < 0, 0, u_org // 16)
                last = np.minimum(u_org + 63, nu - 1) // 16
                columns = np.clip(last - first + 1, 0, None) * (u_org + 63 >= 0) * (u_org <= nu - 1)
                bursts[(tz, ty, tx)] = (rows * columns).sum() / groups

    order = sorted(bursts)
    sequence = [bursts[key] for key in order]
    start = max(range(len(sequence) - args.run + 1), key=lambda i: sum(sequence[i:i + args.run]))
    if args.step:
        print(start * groups)
        return

    for tz in range(nz // 16):
        slab = [bursts[(tz, ty, tx)] for ty in range(ny // 32) for tx in range(nx // 32)]
        print(f"slab tz {tz}: {np.mean(slab):.0f} bursts per step on average, {max(slab):.0f} in its busiest tile")

    tz, ty, tx = order[start]
    print(f"busiest {args.run} consecutive tiles start at tile {start} (tz {tz}, ty {ty}, tx {tx}), "
          f"step {start * groups}, {np.mean(sequence[start:start + args.run]):.0f} bursts per step")


if __name__ == "__main__":
    main()
