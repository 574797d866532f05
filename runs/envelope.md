# Window envelope

The windows are unchanged by the second column math. Every window of the reference geometry still
fits its 64 x 32 buffer half, the worst is still 56 columns by 31 rows, and the full fixed-point run
has no window miss. With the source at 640 voxel pitches (5 reconstruction radii) the same 1,728
windows fail and the run ends with the window error after 20 steps. Every window origin lies
between -78 and 286, well inside the 10-bit signed origin ports of the lanes.

## Runs

| item | first column math | second column math |
|---|---|---|
| command | `make envelope` (model/full_size.cfg, 4 threads) | same |
| commit | 16155fc | 5ad0f19 (arithmetic from 55e6354) |
| run time, both radii with four shifted surveys each | 3 min 59 s | 4 min 39 s on a loaded machine |
| geometry | 256^3 voxels, 300 views, 256 x 256 detector, u0 = v0 = 127.5, R = 832 and R = 640 | same |

For each of the 1,024 tiles and 300 views the survey bounds the window with the specification's rule
(corner columns, margin of 32 units of 2^-12 sample, even u_org) and records the unclipped size
u_end - u_org + 1 by v_end - v_org + 1. It also records the span of the bilinear taps without margin,
from floor(umin) to floor(umax) + 1, both from the fixed-point corners and from exact double-precision
corners, and the range of u_org and v_org. Every column of every tile is then evaluated to find how
far an interior column's u_q or v_q reaches beyond the corner values.

```
full_size: R 832.000 (R6 53248), u0 127.500, v0 127.500, 256x256x256 voxels, 300 views, 256x256 detector
  tile-view windows 307200, fit 307200, window errors 0, geometry errors 0
  worst window after bounding 56 x 31, columns (view 262, tile x 192, y 0, z 0), rows (view 108, tile x 0, y 224, z 0)
  largest interior excursion beyond the corner hull: u 0, v 0 (2^-12 sample, margin 32)
  window origins u_org, v_org from -58 to 264 (lane ports take -512 to 511)
  full run: error 0, steps 38912 of 38912, window misses 0
full_size: R 640.000 (R6 40960), u0 127.500, v0 127.500, 256x256x256 voxels, 300 views, 256x256 detector
  tile-view windows 307200, fit 305472, window errors 1728, geometry errors 0
  worst window after bounding 62 x 37, columns (view 189, tile x 0, y 0, z 32), rows (view 187, tile x 0, y 0, z 0)
  full run: error 1, steps 20 of 38912, window misses 0
```

## Results

| geometry | windows that fit | worst window, first / second | worst tap span, fixed point | worst tap span, double | origins, second | full run, second |
|---|---|---|---|---|---|---|
| R = 832 | 307,200 of 307,200 | 56 x 31 / 56 x 31 | 56 x 31 | 56 x 31 | -58 to 264 | ok, 0 window misses |
| R = 832, u0 + 16 | 307,200 | 56 x 31 / 56 x 31 | 56 x 31 | 56 x 31 | -42 to 280 | not run |
| R = 832, u0 - 16 | 307,200 | 56 x 31 / 56 x 31 | 56 x 31 | 56 x 31 | -74 to 262 | not run |
| R = 832, v0 + 16 | 307,200 | 56 x 31 / 56 x 31 | 56 x 31 | 56 x 31 | -58 to 278 | not run |
| R = 832, v0 - 16 | 307,200 | 56 x 31 / 56 x 31 | 56 x 31 | 56 x 31 | -58 to 264 | not run |
| R = 640 | 305,472 of 307,200 | 62 x 37 / 62 x 37 | 61 x 37 | 61 x 37 | -62 to 270 | window error after 20 steps |
| R = 640, each of the four shifts | 305,472 | 62 x 37 / 62 x 37 | 61 x 37 | 61 x 37 | -78 to 286 over the four | not run |

The worst sizes and error counts of both versions are equal. The places printed for the worst window
differ from the first run's, but many windows share the worst size and the survey prints whichever
its threads met first, so the place carries no information. No interior column went beyond the corner values in either coordinate, at either
radius, and no interior column raised a geometry flag. The margin of 32 units is not used at all by
these geometries. The origin ranges combine u_org and v_org.

## Checks

The target fails unless every window fits at R = 832 with no geometry error, no interior excursion
beyond the margin, every origin inside -512 to 511 and a full run without error or window miss, and
unless at R = 640 some windows fail with no geometry error, the origins fit and the full run ends
with the window error. Each shifted survey must reproduce the unshifted worst size and error counts,
with its origins inside the ports. The origin check was seen to fail on a bad input: the smoke case
with u0 moved to -600 samples gives origins down to -646, and the survey run with `--expect fit`
reports that failure and exits with status 1.

## Not checked

The full fixed-point run was not repeated for the shifted detectors, because a whole-sample shift moves
every tap and window origin by the same amount. Fractional shifts, different for every view, are
surveyed in the next section.
Origins near the limits of the ports are covered only by the bound in the specification and by the
unit test over extreme axis positions, not by a full-size survey.

## Detector shifts

A fractional shift can widen a window by one column or row, so `make envelope-shift` surveys the
reference geometry with the `extreme` profile: du and dv of every view drawn independently from
[-16, 16] samples on the 2^-12 grid (seed 1, du from -15.821 to 15.982, dv from -15.930 to 15.857).
It ran at commit cc2b06a from an export of that commit with 6 threads in 17.6 s and passes. The
zero-shift `make envelope` passed on the same export.

```
full_size_extreme: R 832.000 (R6 53248), u0 127.500, v0 127.500, 256x256x256 voxels, 300 views, 256x256 detector
  shifts du from -15.8213 to 15.9817, dv from -15.9299 to 15.8569 samples, header and shifted axis rules pass
  tile-view windows 307200, fit 307200, window errors 0, geometry errors 0
  worst window after bounding 58 x 31, columns (view 262, tile x 224, y 0, z 0), rows (view 260, tile x 224, y 0, z 0)
  worst tap span, fixed point, no margin 57 x 31
  worst tap span, double precision, no margin 57 x 31
  largest interior excursion beyond the corner hull: u 0, v 0 (2^-12 sample, margin 32)
  window origins u_org from -72 to 280, v_org from -52 to 277 (lane ports take -512 to 511)
  full run: error 0, steps 38912 of 38912, window misses 0
```

| geometry | windows that fit | worst window | tap span, fixed / double | u_org | v_org | full run |
|---|---|---|---|---|---|---|
| R = 832, no shifts | 307,200 | 56 x 31 | 56 x 31 / 56 x 31 | -58 to 264 | -36 to 262 | ok, 0 window misses |
| R = 832, extreme | 307,200 | 58 x 31 | 57 x 31 / 57 x 31 | -72 to 280 | -52 to 277 | ok, 0 window misses |
| R = 832, calibration | 307,200 | 58 x 31 | 57 x 31 / 57 x 31 | -60 to 268 | -37 to 263 | not run |
| R = 640, no shifts | 305,472 | 62 x 37 | 61 x 37 / 61 x 37 | | | window error after 20 steps |
| R = 640, extreme | 305,358 | 62 x 37 | | | | not run |

The shifts cost one column of the worst window through the tap span and a second through the even
u_org, and no row: the worst window still has one spare row of the 32. No interior column went past
the corner values. The target fails unless the scan passes the header and shifted axis rules, every
window fits, no interior column passes the margin, the origins fit the lane ports and the full run
ends without error or window miss. Its new rule check was seen to fail on the smoke case with
du_word.3 = 0x01000800 (origins up to 4,128, full run ending with code 2, three checks failing,
exit status 1), and the survey with `--radius 640 --expect fit` on the extreme profile fails its fit
check as it must.

The calibration and R = 640 rows come from surveys of the same binary run outside the target, without
the full run. The place printed for a worst window is whichever one the threads met first.
