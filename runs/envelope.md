# Window envelope

Every window of the reference geometry fits its 64 x 32 buffer half, and no tap of the full fixed-point
run falls outside its window. The worst window is 56 columns by 31 rows, so the rows have one to spare.
With the source at 640 voxel pitches (5 reconstruction radii) 1,728 windows do not fit and the run ends
with the window error. Detector shifts of 16 samples in either direction move the windows and leave
their sizes unchanged.

## Run

| item | value |
|---|---|
| command | `make envelope` (model/full_size.cfg, 4 threads) |
| commit | 16155fc |
| run time | 3 min 59 s for both radii, each with its four shifted surveys |
| geometry | 256^3 voxels, 300 views, 256 x 256 detector, u0 = v0 = 127.5, R = 832 and R = 640 |

For each of the 1,024 tiles and 300 views the survey bounds the window with the specification's rule
(corner columns, margin of 32 units of 2^-12 sample, even u_org) and records the unclipped size
u_end - u_org + 1 by v_end - v_org + 1. It also records the span of the bilinear taps without margin,
from floor(umin) to floor(umax) + 1, both from the fixed-point corners and from exact double-precision
corners. Every column of every tile is then evaluated to find how far an interior column's u_q or v_q
reaches beyond the corner values.

```
full_size: R 832.000 (R6 53248), u0 127.500, v0 127.500, 256x256x256 voxels, 300 views, 256x256 detector
  tile-view windows 307200, fit 307200, window errors 0, geometry errors 0
  worst window after bounding 56 x 31, columns (view 187, tile x 0, y 32, z 0), rows (view 183, tile x 0, y 0, z 240)
  largest interior excursion beyond the corner hull: u 0, v 0 (2^-12 sample, margin 32)
  full run: error 0, steps 38912 of 38912, window misses 0
full_size: R 640.000 (R6 40960), u0 127.500, v0 127.500, 256x256x256 voxels, 300 views, 256x256 detector
  tile-view windows 307200, fit 305472, window errors 1728, geometry errors 0
  worst window after bounding 62 x 37, columns (view 264, tile x 224, y 0, z 0), rows (view 262, tile x 224, y 0, z 0)
  full run: error 1, steps 20 of 38912, window misses 0
```

## Results

| geometry | windows that fit | worst window after bounding | worst tap span, fixed point | worst tap span, double | full run |
|---|---|---|---|---|---|
| R = 832 | 307,200 of 307,200 | 56 x 31 | 56 x 31 | 56 x 31 | ok, 0 window misses |
| R = 832, u0 + 16 | 307,200 | 56 x 31 | 56 x 31 | 56 x 31 | not run |
| R = 832, u0 - 16 | 307,200 | 56 x 31 | 56 x 31 | 56 x 31 | not run |
| R = 832, v0 + 16 | 307,200 | 56 x 31 | 56 x 31 | 56 x 31 | not run |
| R = 832, v0 - 16 | 307,200 | 56 x 31 | 56 x 31 | 56 x 31 | not run |
| R = 640 | 305,472 of 307,200 | 62 x 37 | 61 x 37 | 61 x 37 | window error after 20 steps |
| R = 640, each of the four shifts | 305,472 | 62 x 37 | 61 x 37 | 61 x 37 | not run |

At the reference geometry the margin and the even origin never widen the worst window beyond the
tap span. No interior column went beyond the corner values in either coordinate, at either radius, so
the 32-unit margin is not used at all by these geometries. No interior column raised a geometry flag.

At R = 640 the first failing step is group 20 (views 160 to 167) of tile 0 (x, y and z from 0), so the
run ends after 20 complete steps and writes no tile back.

## Checks

The target fails unless every window fits at R = 832 with no geometry error, no interior excursion
beyond the margin, a full run without error or window miss, and at R = 640 some windows fail with no
geometry error and the full run ends with the window error. Each shifted survey must reproduce the
unshifted worst size and error counts. The same checks fail as they should on a bad input: the
`window_error` test case run with `--expect fit` reports two failures and exits with status 1.

## Not checked

The full fixed-point run was not repeated for the shifted detectors, because a whole-sample shift moves
every tap and window origin by the same amount. Shifts that are not whole samples were not surveyed.
The envelope was not rerun with the wider arithmetic proposed in the accuracy record.
