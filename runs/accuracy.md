# Accuracy of the fixed-point arithmetic

The model now meets the specification's accuracy figure. With the second column math (22-bit angle
terms and magnification, v rounded to nearest) 99.9251 % of the voxels inside the reconstruction
circle are within one output step of the double-precision backprojection, against the 99.5 %
required. The first version reached only 87.25 %.

## Runs

| item | first version | second version |
|---|---|---|
| command | `make accuracy` (model/full_size.cfg, 4 threads) | same |
| commit | 16155fc | 55e6354 |
| run time | 2 min 45 s (projections 4.4 s, fixed-point run 57.2 s, double backprojection 102.9 s) | 2 min 46 s (projections 4.2 s, fixed-point run 58.5 s, double backprojection 103.3 s) |
| largest accumulator (phantom maximum) | 45,896,768 | 45,899,291 |
| output scale | out_mul = 143,737, out_shift = 28 | out_mul = 143,729, out_shift = 28 |
| window misses | 0 | 0 |

Both runs use 256^3 voxels, 300 views, a 256 x 256 detector, R = 832 (R6 = 53248) and
u0 = v0 = 127.5. The input is the modified 3D Shepp-Logan phantom with analytic cone-beam line
integrals, cosine weight and Ram-Lak filter at unit pitch with the pi / n_views factor, the largest
filtered magnitude scaled to 30,000. The output scale maps the largest accumulator to 24,576, three
quarters of full scale, which leaves a quarter for overshoot.

Second version:

```
run error 0, steps 38912, window misses 0, interior geometry flags 0
voxels inside the reconstruction circle 13175808
within one output step 13165938 (99.9251 %)
largest |out - out_double| 1.958 at voxel (196, 56, 108), out 5375, out_double 5373.042
mean out - out_double 0.0048
pass: 99.9251 % within one step against 99.5000 % required, run error 0, window misses 0
```

| abs(out - out_double) | first version | second version |
|---|---|---|
| 0 to 0.5 | 67.99 % | 89.356 % |
| 0.5 to 1 | 19.26 % | 10.569 % |
| 1 to 1.5 | 6.91 % | 0.0745 % (9,819) |
| 1.5 to 2 | 3.02 % | 0.0004 % (51) |
| 2 to 3 | 1.94 % | 0 |
| 3 to 5 | 0.73 % | 0 |
| above 5 | 0.16 % | 0 |
| within one step | 87.2527 % | 99.9251 % |
| largest | 11.168 | 1.958 |

## Cause

The first version lost its accuracy in the geometry path, not in the interpolation or the
accumulation. `make accuracy-budget` runs a copy of the voxel arithmetic in which any rounding can be
replaced by its exact value, on every eighth slice. With nothing replaced the copy matches the model
on every voxel, and every run checks this. On the first version three steps each missed the figure
on their own: the 17-bit magnification (89.23 % with only it rounded), the 17-bit angle terms
(95.88 %) and the truncation of v_q (99.15 %).

The ramp-filtered views change by up to about 20,000 between neighbouring samples at the ellipsoid
edges, while one output step is worth about 29 sample units summed over 300 views. A position error
of 10^-4 sample in a view that lands on an edge therefore moves the voxel by a tenth of a step. The
m17 error reached 2.1 LSB (1.3 x 10^-5 relative, mostly from truncating Dq to the 18 bits of dn),
which is 0.002 sample at 128 voxels from the axis. The angle terms were off by up to 2^-18, which is
5 x 10^-4 sample at the same distance. The truncation of v_q is a bias of half an LSB in every view,
so it adds up over the views instead of averaging out.

## Fix

The angle terms and the magnification were widened to 22 fraction bits, the reciprocal keeps its
seed table and single Newton step on a 24-bit normalized depth, and the v walk carries 23 fraction
bits with 2^10 added to its first value, so that v_q = v23 >> 11 rounds to nearest. The gather, the
blend, W16, u_q in units of 2^-12 sample, the accumulators, the output scaler and the window rule
are unchanged. The lane ports cos_term and sin_term grow from 18 to 23 bits.

Width sweeps on every eighth slice of the first version had shown that 22 bits for the angle terms
and m are enough once v is rounded (99.93 %), that 20 bits give 99.88 %, that v truncated stays near
99.0 % at any width, and that a second Newton step gains nothing. A bit-exact copy of the second
version in 128-bit integers (the candidate c:22,24,1,22,12,1 of `fdk_ablation`) scored 99.9250 %
over the whole volume before the model changed, with a largest difference of 1.910. The small
differences from the model's 99.9251 % and 1.958 are expected from the output scale, which that run
took from the first version's accumulators (out_mul 143,737 instead of 143,729). The full-volume
candidate was not rerun with the new scale. On the small cases smoke and
second_geometry the same candidate now gives exactly the model's figures, and the ablation copy
differs from the model on no voxel.

The second version's model-test finds m22 within 1.46 LSB of the exact m * 2^22 over 200,000
random columns (3.5 x 10^-7 relative), and u_q and v_q within half an LSB of the values computed
from that m22.

`make accuracy-budget` was rerun on the second version (commit 55e6354, 10 min 48 s with 4 threads,
every eighth slice, 1,646,976 voxels inside the circle). The copy matches the model on every voxel.
The remaining error comes mostly from the 12 fraction bits of u_q, which the gather unit and the
window rule are built on. Making the angle terms or the reciprocal exact now gains less than
0.003 %.

| variant | first version | second version | largest, second |
|---|---|---|---|
| arithmetic as specified | 87.28 % | 99.9268 % | 1.676 |
| exact angle terms c, s | 88.69 % | 99.9274 % | 1.665 |
| exact reciprocal m | 94.68 % | 99.9287 % | 1.665 |
| exact weight W16 | 87.28 % | 99.9271 % | 1.676 |
| exact u_q | 87.48 % | 99.9971 % | 1.222 |
| exact v_q | 87.38 % | 99.9517 % | 1.676 |
| exact r0, r1 | 87.38 % | 99.9420 % | 1.676 |
| exact val | 87.41 % | 99.9491 % | 1.676 |
| exact contrib | 87.28 % | 99.9268 % | 1.676 |
| every step exact | 100.00 % | 100.0000 % | 0.500 |
| only c, s rounded | 95.88 % | 100.0000 % | 0.594 |
| only m rounded | 89.23 % | 100.0000 % | 0.580 |
| only W16 rounded | 100.00 % | 100.0000 % | 0.545 |
| only u_q rounded | 99.98 % | 99.9803 % | 1.420 |
| only v_q rounded | 99.15 % (truncated) | 99.9994 % | 1.125 |
| only r0, r1 rounded | 100.00 % | 100.0000 % | 0.810 |
| only val rounded | 100.00 % | 100.0000 % | 0.930 |
| only contrib rounded | 100.00 % | 100.0000 % | 0.509 |

## Not checked

No RTL of the second version has been run against these vectors in this record. The width sweeps
and the two-step Newton comparison were run on the first version's copy only, on every eighth slice. Only the modified
Shepp-Logan contrasts and the reference geometry were tried at full size, and the small test cases
(64^3-class volumes with 20 or 27 views) are not judged against the figure: they give about 92 %
because one output step is worth far fewer sample units with so few views. The multiplier count of
the wider column math (about 24 MULT18X18 partial products a column instead of about 12) is an
estimate and has not been synthesized here.

## Detector shifts

The figure also holds with per-view detector shifts. `make accuracy-shift` ran at commit cc2b06a
from an export of that commit with 6 threads, and `make accuracy` ran beside it on the same export.
The geometry and the phantom are those above. Each view is projected onto its shifted detector, and
the double-precision reference uses u0 + du(n) and v0 + dv(n) with the exact values of the words.
The `calibration` profile gives du from -3.003 to 2.330 samples and dv from -1.765 to 1.765, and
the `extreme` profile (seed 1) du from -15.821 to 15.982 and dv from -15.930 to 15.857.

```
full_size_calibration: 256x256x256 voxels, 300 views, 256x256 detector, R6 53248, u0 522240, v0 522240
run error 0, steps 38912, window misses 0, interior geometry flags 0
pass: 99.9288 % within one step against 99.5000 % required, run error 0, window misses 0
full_size_extreme: 256x256x256 voxels, 300 views, 256x256 detector, R6 53248, u0 522240, v0 522240
run error 0, steps 38912, window misses 0, interior geometry flags 0
pass: 99.8439 % within one step against 99.5000 % required, run error 0, window misses 0
```

| item | no shifts | calibration | extreme |
|---|---|---|---|
| within one output step | 99.9251 % (13,165,938) | 99.9288 % (13,166,422) | 99.8439 % (13,155,241) |
| largest difference | 1.958 | 1.994 | 1.939 |
| mean out - out_double | 0.0048 | 0.0052 | 0.0068 |
| 0 to 0.5 | 89.356 % | 89.462 % | 86.690 % |
| 0.5 to 1 | 10.569 % | 10.467 % | 13.154 % |
| 1 to 1.5 | 0.0745 % | 0.0707 % (9,320) | 0.1553 % (20,457) |
| 1.5 to 2 | 0.0004 % | 0.0005 % (66) | 0.0008 % (110) |
| above 2 | 0 | 0 | 0 |
| largest accumulator | 45,899,291 | 46,302,103 | 30,501,197 |
| output scale | 143,729 / 2^28 | 142,479 / 2^28 | 216,289 / 2^28 |
| run time (projections, fixed point, double) | 25.8 s (1.5, 14.2, 10.0) | 26.4 s (1.5, 15.5, 9.4) | 35.0 s (1.4, 20.1, 13.3) |

The unshifted run at cc2b06a repeats the figures of 55e6354 and of the release to the last digit,
as it must with zero shifts. The extreme profile loses 0.08 % against the unshifted scan. Its
largest accumulator is a third lower, so the output scale, which maps that value to 24,576, is 1.5
times larger, and the same arithmetic error weighs 1.5 times more in output steps. Why the largest
value falls was not analysed. A one-off check outside the targets, the density comparison of
model-test (64 x 64 x 32 voxels, 120 views, 96 x 64 detector) run with each profile, gave mean
density errors of 0.033, 0.039 and 0.041 and a centre density of 0.201, 0.198 and 0.205 against
0.2, so the shifted scans reconstruct the phantom.

Not run with shifts: `make accuracy-budget`, whose copy of the voxel arithmetic now takes the
shifted origins but was only compiled, and any geometry other than the reference one.
