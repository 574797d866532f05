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
every tap and window origin by the same amount. Shifts that are not whole samples were not surveyed.
Origins near the limits of the ports are covered only by the bound in the specification and by the
unit test over extreme axis positions, not by a full-size survey.
