# Accuracy of the fixed-point arithmetic

The full-size accuracy run misses the specification's figure. With the arithmetic as specified, 87.25 % of
the voxels inside the reconstruction circle are within one output step of the double-precision
backprojection, against the 99.5 % required. The loss comes from the geometry path (the 17 fraction
bits of the magnification and of the angle terms, and the floor of v), not from interpolation or
accumulation. A wider column arithmetic that leaves the gather unit, the window rule and the
accumulators as they are reaches 99.925 % over the whole volume. The change is proposed below and is
not yet in the model, because the RTL is being built against the current arithmetic.

## Run

| item | value |
|---|---|
| command | `make accuracy` (model/full_size.cfg, 4 threads) |
| commit | 16155fc |
| run time | 2 min 45 s (projections 4.4 s, fixed-point run 57.2 s, double backprojection 102.9 s) |
| geometry | 256^3 voxels, 300 views, 256 x 256 detector, R = 832 (R6 = 53248), u0 = v0 = 127.5 |
| input | modified 3D Shepp-Logan, analytic cone-beam line integrals, cosine weight, Ram-Lak at unit pitch with the pi / n_views factor, largest filtered magnitude scaled to 30,000 |
| largest accumulator (phantom maximum) | 45,896,768 |
| output scale | out_mul = 143,737, out_shift = 28, so the largest accumulator maps to 24,576 |
| window misses | 0 |

The output scale puts the phantom maximum at three quarters of full scale. That leaves a quarter for
overshoot and keeps the step within a factor of 1.5 of the finest that the specification allows
(largest value at 16,384).

```
voxels inside the reconstruction circle 13175808
within one output step 11496244 (87.2527 %)
largest |out - out_double| 11.168 at voxel (175, 128, 40), out 10232, out_double 10243.168
mean out - out_double 0.0044
FAIL: 87.2527 % within one step against 99.5000 % required, run error 0, window misses 0
```

| abs(out - out_double) | voxels | share |
|---|---|---|
| 0 to 0.5 | 8,958,464 | 67.99 % |
| 0.5 to 1 | 2,537,780 | 19.26 % |
| 1 to 1.5 | 910,168 | 6.91 % |
| 1.5 to 2 | 397,501 | 3.02 % |
| 2 to 3 | 255,021 | 1.94 % |
| 3 to 5 | 95,716 | 0.73 % |
| above 5 | 21,158 | 0.16 % |

A coarser output step does not rescue it. Even at the coarsest scale allowed (largest value at
16,384, two thirds of the step used here), the histogram puts only about 94 % of the voxels within one
step. This figure is read off the histogram, not run.

## Cause

`make accuracy-budget` runs a copy of the voxel arithmetic in double precision in which any rounding
can be replaced by its exact value. With nothing replaced it matches the fixed-point model on every
voxel, which each run checks. It evaluates every eighth slice (1,646,976 voxels inside the circle).

| variant | within one step | largest |
|---|---|---|
| specified arithmetic | 87.28 % | 11.17 |
| exact angle terms c, s | 88.69 % | 13.00 |
| exact reciprocal m17 | 94.68 % | 5.49 |
| exact weight W16 | 87.28 % | 11.17 |
| exact u_q | 87.48 % | 11.17 |
| exact v_q | 87.38 % | 9.14 |
| exact r0, r1 | 87.38 % | 11.17 |
| exact val | 87.41 % | 11.17 |
| exact contrib | 87.28 % | 11.17 |
| every step exact | 100.00 % | 0.50 |
| only c, s rounded | 95.88 % | 4.71 |
| only m17 rounded | 89.23 % | 10.00 |
| only W16 rounded | 100.00 % | 0.55 |
| only u_q rounded | 99.98 % | 1.61 |
| only v_q rounded (floor) | 99.15 % | 3.82 |
| only r0, r1 rounded | 100.00 % | 0.81 |
| only val rounded | 100.00 % | 0.84 |
| only contrib rounded | 100.00 % | 0.51 |

Three steps each miss the figure on their own: the magnification m17, the angle terms and the floor of
v_q. The ramp-filtered Shepp-Logan views change by up to about 20,000 between neighbouring samples at
the ellipsoid edges, while one output step is worth about 29 sample units summed over 300 views. A
position error of 10^-4 sample in a view that lands on an edge therefore moves the voxel by a tenth of
a step. The m17 error reaches 2.1 LSB (1.3 x 10^-5 relative, mostly from truncating Dq to the 18 bits
of dn), which is 0.002 sample at 128 voxels from the axis. The angle terms are off by up to 2^-18, which
is 5 x 10^-4 sample at the same distance. The floor of v_q is a bias of half an LSB (1.2 x 10^-4
sample) in every view, so it adds up instead of averaging out.

Widths were then swept in the same copy, with m rounded from the exact reciprocal (angle fraction
bits, m fraction bits, position fraction bits, v rounded or floored, blend fraction bits):

| widths | within one step | largest |
|---|---|---|
| 17, 22, 12, floor, 1 | 94.93 % | 4.81 |
| 20, 20, 12, floor, 1 | 98.98 % | 3.53 |
| 22, 22, 12, floor, 1 | 99.02 % | 3.59 |
| 24, 24, 12, floor, 1 | 99.03 % | 3.82 |
| 22, 22, 12, rounded, 1 | 99.93 % | 1.80 |
| 24, 24, 12, rounded, 1 | 99.93 % | 1.55 |
| 24, 24, 14, rounded, 1 | 99.9999 % | 1.04 |
| 24, 24, 16, floor, 1 | 100.00 % | 0.98 |
| 20, 20, 16, rounded, 1 | 99.998 % | 1.18 |

Twelve position bits are enough once v is rounded, and 22 bits for m and the angle terms are enough.

## Proposed change

Only the column math and the angle terms change. The gather, the blend, the weight W16 (still
m^2 * 2^16), the accumulators, the output scaler, u_q (2^-12 sample) and the window rule stay as
specified.

1. c, s = clamp(round(cos beta * 2^22), -(2^22 - 1), 2^22 - 1), 23 bits signed, in the same 32-bit
   words of the term table.
2. dq = X2 c + Y2 s, tq = Y2 c - X2 s, units 2^-23 voxel, 33 bits signed.
3. Dq = (R6 << 17) - dq, 36 bits, geometry error if Dq < 2^22.
4. e = index of the leading one of Dq (e >= 22), dn = Dq >> (e - 23) for e >= 23 and Dq << 1 for
   e = 22, so 2^23 <= dn < 2^24.
5. y0 = SEED[dn[22:13]], the same 1024-entry table.
6. e1 = rnd(2^41 - dn y0, 10), about 31 bits.
7. y1 = rnd(y0 e1, 17), 31 bits, 2^-30.
8. m22 = rnd(R6 y1, e - 9), geometry error if m22 >= 2^23.
9. W16 = rnd(m22 m22, 28), geometry error if W16 >= 2^17.
10. u_q = u0 + rnd(m22 tq, 33).
11. v23_first = (v0 << 11) + m22 Z2_first + 2^10, v23_step = 2 m22 (units 2^-23 sample). The walk
    takes v_q = (v23_first + kz v23_step) >> 11, so the added 2^10 turns the floor into rounding to
    nearest.

Measured bit-exact as listed over the whole volume (`make accuracy-proposed`, 16 min 32 s with 4
threads on a loaded machine, from commit 16155fc): 99.925 % of the voxels inside the circle within one
step, largest difference 1.910. The same run reproduced the specified arithmetic's 87.2527 % with no
voxel differing from the fixed-point model, which checks the copy. On every eighth slice two Newton
steps give no gain (99.017 % against 99.014 %, both with v floored), so one Newton step from the
existing seed table is as good as the exact reciprocal at 22 bits. With 14 position bits (which would
touch the gather and the window margin) every-eighth-slice accuracy reaches 99.9999 %.

| arithmetic | voxels | within one step | largest |
|---|---|---|---|
| specified | whole volume | 87.2527 % | 11.168 |
| proposed (22-bit angle and m, one Newton step, v rounded, 12 position bits) | whole volume | 99.9250 % | 1.910 |
| proposed, v floored | every eighth slice | 99.014 % | 3.82 |
| proposed, 20-bit angle and m | every eighth slice | 99.876 % | 1.69 |
| proposed, 14 position bits | every eighth slice | 99.9999 % | 1.04 |

The lane ports cos_term and sin_term grow from 18 to 23 bits. A column then needs about 24
MULT18X18 partial products instead of about 12 (the widest are m22 tq at 23 x 33 bits and m22 m22 at
23 x 23), which still fit the 16-cycle column time on the seven multipliers of a coordinate unit. A
fully pipelined bounding copy in the fetch engine would need about twice its present multipliers.
These counts are estimates and have not been synthesized.

## Not checked

The width sweeps and the variants other than the proposal were run on every eighth slice only, with
`build/model/fdk_ablation model/full_size.cfg 4 8 <widths>` by hand. The window envelope was not rerun
with the proposed arithmetic, and no RTL of it exists. Only the modified Shepp-Logan contrasts and the
reference geometry were tried.
