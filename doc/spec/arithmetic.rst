Backprojection arithmetic
=========================

The engine backprojects filtered cone-beam views in fixed point, and the C++ model in ``model/``
defines every bit of it. The formulation is that of "An FPGA-based Computing Platform for Real-time
3D Medical Imaging and its Application to Cone-beam CT Reconstruction", Section 4.1: for a voxel at
(x, y, z) and a view at angle beta, with the source at distance R from the axis,

.. math::

   d = x\cos\beta + y\sin\beta,\quad t = y\cos\beta - x\sin\beta,\quad
   m = \frac{R}{R - d},\quad u = u_0 + m\,t,\quad v = v_0 + m\,z,\quad W = m^2

and the voxel receives W times the bilinear interpolation of the filtered view at (u, v). The
detector of view n is shifted by its own calibration offsets du(n) and dv(n), so the engine uses
u = u0 + du + m t and v = v0 + dv + m z for that view. All
lengths are in voxel pitches, and the detector sample pitch projected onto the axis equals the
voxel pitch. Along a column of voxels (fixed x, y) the values d, t, m, u and W are constant and v
is linear in z, so the reciprocal is taken once per column and the column is walked by addition.

The RTL reproduces the model bit for bit. Every product below is an exact integer product, every
shift is arithmetic, and no intermediate value wraps at the widths given.

Notation
--------

``x >> n`` is an arithmetic shift (floor division by 2^n). ``rnd(x, n) = (x + 2^(n-1)) >> n``
rounds to nearest with ties toward plus infinity. ``sat16`` saturates to [-32768, 32767].

Scan parameters
---------------

The scan header and the per-view term table carry the geometry. The voxel and detector
coordinates are integers in the units below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Width
     - Unit
   * - X2, Y2, Z2
     - 2i - (nx - 1), 2j - (ny - 1), 2k - (nz - 1), odd
     - 10 signed
     - half voxel
   * - c, s
     - round(cos beta * 2^22), round(sin beta * 2^22), clamped to +-(2^22 - 1), ties away from zero
     - 23 signed
     - 2^-22
   * - beta
     - 2 pi n / n_views for view n
     -
     - rad
   * - R6
     - round(R * 64)
     - 18 unsigned
     - 2^-6 voxel
   * - u0, v0
     - detector position of the axis, in sample index space, 0 <= u0 < nu 2^12 and 0 <= v0 < nv 2^12
     - 32 signed
     - 2^-12 sample
   * - du, dv
     - detector shift of view n
     - 32 signed
     - 2^-12 sample
   * - u_origin, v_origin
     - u0 + du, v0 + dv for view n, 0 <= u_origin < nu 2^12 and 0 <= v_origin < nv 2^12
     - 20 unsigned
     - 2^-12 sample

The term table holds four words per view (c, s, du, dv). The angle terms sit in the low bits of
their words, sign-extended. The shift words are used whole, as 32-bit two's complement values, and
a host without calibration data writes them as zero.

The rule on u_origin and v_origin is the shifted axis rule. It is evaluated on the full words with
signed sums of at least 33 bits for every view n < n_views, so no 32-bit wrap and no truncated copy
of a word can bring an out-of-range shift into range. A shift word of 0x01000800 (about 4096.5
samples) is refused with any u0 on the detector, although its low 24 bits alone are half a sample.
Once the rule has passed, u_origin and v_origin are below 2^20 because nu and nv are at most 256,
and the term store keeps them in 20 bits each beside c and s (86 bits per view).

Column math
-----------

Once per (view, column) a coordinate unit evaluates the ten steps below, with the shifted origins
of the column's view. The fetch engine uses the same function on the corner columns of a tile to
bound the window, with the origins of the window's view, so both are bit-identical.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Width
     - Unit
     - Operation
   * - 1
     - dq = X2 c + Y2 s, tq = Y2 c - X2 s
     - 33 signed
     - 2^-23 voxel
     - exact
   * - 2
     - Dq = (R6 << 17) - dq
     - 36 unsigned
     - 2^-23 voxel
     - exact, geometry error if Dq < 2^22
   * - 3
     - e = index of the leading one of Dq, dn = Dq >> (e - 23) for e >= 23, dn = Dq << 1 for e = 22
     - 6, 24 unsigned
     -
     - 22 <= e <= 35, 2^23 <= dn < 2^24, truncation
   * - 4
     - y0 = SEED[dn[22:13]]
     - 17 unsigned
     - 2^-17
     - table lookup
   * - 5
     - e1 = rnd(2^41 - dn y0, 10)
     - 31 unsigned
     - 2^-30
     - round
   * - 6
     - y1 = rnd(y0 e1, 17)
     - 31 unsigned
     - 2^-30
     - round
   * - 7
     - m22 = rnd(R6 y1, e - 9)
     - 23 unsigned
     - 2^-22
     - round, geometry error if m22 >= 2^23
   * - 8
     - W16 = rnd(m22 m22, 28)
     - 17 unsigned
     - 2^-16
     - round, geometry error if W16 >= 2^17
   * - 9
     - u_q = u_origin + rnd(m22 tq, 33)
     - 32 signed
     - 2^-12 sample
     - round
   * - 10
     - v23_first = (v_origin << 11) + m22 Z2_first + 2^10, v23_step = 2 m22
     - 44 signed, 24 unsigned
     - 2^-23 sample
     - exact

Z2_first is the Z2 of the first voxel of the column in the tile (k = 16 tz). When Dq < 2^22 the
later steps have no defined result and only the flag counts. The widest products are R6 y1 (49
bits), m22 tq (56 bits) and m22 m22 (46 bits). The reciprocal 1/dn is a seed followed by one Newton
step. The seed table has 1024 entries, SEED[i] = (2^29 + q) div (2q) with q = 2049 + 2i, which is
2^17 divided by the centre of segment i of [1, 2), rounded to nearest. Entry 0 is 131008 and entry
1023 is 65552. A second Newton step was measured to gain nothing at these widths.

A shift moves u_q and every v_q of a column by exactly du and dv. It enters step 9 after the
rounding, and in step 10 it adds dv 2^11, a multiple of the 2^11 that the walk shifts out, so
floor((v23 + dv 2^11) / 2^11) = floor(v23 / 2^11) + dv at every kz with the rounding offset kept.
The origin can therefore be added at any stage of the column pipeline with the same result, and
with all shifts zero every value is that of release 1.0 (commit 1b7fb51). ``make zero-shift-check``
writes the release 1.0 test cases with the current model and compares the checksums of their
``volume.memh`` and ``expect.memh`` with those that the release 1.0 model wrote
(``tests/cases/release_1_0_volumes.txt``).

Over 200,000 random columns the largest difference between m22 and the exact m * 2^22 is 1.46 LSB
(3.5 x 10^-7 relative). At 181 voxels from the axis this moves u by less than 0.4 units of 2^-12
sample, so u_q and v_q are within about one unit of their exact values.

Voxel walk, gather and weight
-----------------------------

For the 16 voxels of a column (kz = 0..15) the lane forms v23 = v23_first + kz v23_step exactly and
v_q = v23 >> 11 (2^-12 sample). The 2^10 added once in v23_first makes this shift round to nearest
instead of truncating. A truncated v_q is low by half an LSB on average in every view, and because
that bias has the same sign in all 300 views it does not average out. On its own it cost about one
percent of the voxels in the accuracy run. Adding the offset to the first value keeps the walk a
plain adder with no rounding per voxel. Each voxel then takes these steps.

.. list-table::
   :header-rows: 1

   * - Result
     - Width
     - Unit
     - Operation
   * - ui = u_q >> 12, fu = u_q & 4095, vi = v_q >> 12, fv = v_q & 4095
     - 12 unsigned fractions
     - sample, 2^-12 sample
     - floor
   * - taps S(a, b) at column ui + a, row vi + b, a, b in {0, 1}
     - 16 signed
     - sample value
     - see below
   * - h0 = (S00 << 12) + fu (S10 - S00), h1 likewise with S01, S11
     - 29 signed
     - 2^-12
     - exact
   * - r0 = rnd(h0, 11), r1 = rnd(h1, 11)
     - 18 signed
     - 2^-1
     - round
   * - val = r0 + rnd(fv (r1 - r0), 12)
     - 18 signed
     - 2^-1
     - round
   * - contrib = rnd(val W16, 11)
     - 24 signed
     - 2^-6
     - round

A tap whose column is outside [0, nu) or whose row is outside [0, nv) reads 0. A tap on the
detector but outside the window of its step (column - u_org outside [0, 63] or row - v_org outside
[0, 31]) also reads 0, and the voxel then counts one window miss, however many of its taps are
outside. A lane without a view in its group contributes 0 and counts no miss.

Accumulation and output
-----------------------

The eight contributions of a voxel are summed (27 bits signed) and added to the voxel's 32-bit
accumulator modulo 2^32. The first group of a tile adds to 0 instead of the stored word. After the
last group the tile is scaled:

.. math::

   out = sat16(rnd(acc \cdot out\_mul,\ out\_shift))

with acc taken as signed 32 bits, out_mul < 2^18 and 1 <= out_shift <= 48. The product needs 50
bits.

Tile, group and step order
--------------------------

A tile is 32 x 32 x 16 voxels. Tiles are taken with tz outermost, then ty, then tx. The views form
groups of eight, and lane L of group g takes view 8g + L when that view exists, so the last group
of a 300-view scan has four idle lanes. A step is one group over one tile. Within a step the
columns run in the order col = 32 cy + cx (cx fastest) and each column's 16 voxels follow
(kz = 0..15). The accumulator address is col * 16 + kz.

Windows
-------

Before a step the fetch engine bounds one window per lane from the column math of the four corner
columns of the tile (cx, cy in {0, 31}). It takes u_q of each corner and v_q at kz = 0 and kz = 15
of each corner, so umin and umax come from four values and vmin and vmax from eight. With
MARGIN = 32 (units of 2^-12 sample):

.. list-table::
   :header-rows: 1

   * - Value
     - Rule
   * - u_org
     - 2 ((umin - MARGIN) >> 13), always even
   * - u_end
     - ((umax + MARGIN) >> 12) + 1
   * - v_org
     - (vmin - MARGIN) >> 12
   * - v_end
     - ((vmax + MARGIN) >> 12) + 1
   * - fit
     - u_end - u_org <= 63 and v_end - v_org <= 31

The window is never clipped to the detector. In exact arithmetic the projection of the tile lies
inside the hull of its projected corners, so only rounding can put an interior tap past a corner
value. With m22 within 1.5 LSB, u_q and v_q of any column are within about one unit of 2^-12 sample
of their exact values, so a corner and an interior column can disagree by two or three units. The
margin of 32 units (1/128 sample) covers that with room to spare, while a whole-sample margin would
cost a row and two columns of every window. The model counts every tap that falls outside its
window, and the count must stay at zero.

The lanes take u_org and v_org as 10-bit signed values (-512 to 511). The shifted axis rule keeps
every origin inside that range, whatever the shifts. A window is used only when its four corners
pass the weight limit, so m < sqrt(2) there. A corner column is at most 127.5 sqrt(2) = 180.3
voxels from the axis and at most 127.5 voxels from the centre plane, so abs(m t) < 255 samples and
abs(m z) < 180.4 samples. With u_origin and v_origin in [0, 256) samples, umin lies in (-255, 511)
and vmin in (-180.4, 436.4), apart from the rounding of u_q and v_q by about one unit of 2^-12
sample. Taking off the margin and rounding down gives u_org in [-256, 510] and v_org in
[-181, 436]. ``make model-test`` bounds every window of 64 views over 256^3 voxels with the axis,
or the shifted origins, at each edge of a 256 x 256 detector, down to R = 616, and finds no origin
outside these ranges.

Run errors
----------

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
     - Cause
   * - 0
     - ok
     -
   * - 1
     - window error
     - a lane's window does not fit 64 x 32
   * - 2
     - geometry error
     - the header check or the term-load check fails, or a corner column of a step has a geometry
       error

The header check accepts the magic 0x46444B31, nx and ny multiples of 32 and nz a multiple of 16,
each in 32..256, n_views in 1..300, nu even and in 2..256, nv in 2..256, R6 and out_mul below
2^18, out_shift in 1..48, 0 <= u0 < nu 2^12 and 0 <= v0 < nv 2^12. It fails before any step. The rule on nu matches the scan
buffer, whose rows hold nu / 2 words with two samples each. The rule on u0 and v0 is that of
release 1.0. The shifted axis rule, checked at term load, keeps the window origins inside the lane
ports (see Windows).

The term-load check applies the shifted axis rule to the du and dv words of every view n < n_views
as they arrive, on the full 32-bit words. The words of views at or past n_views are not used and
not checked. A scan that fails ends the run with code 2 at the end of the term load, exactly as a
failed header check does: no step is run, no tile is written back and the window miss count is 0.

Once the header and the terms have passed, the run ends at the first step, in run order, for which
any lane's bounding fails. A geometry error in any lane of that step takes precedence over a window
error in another lane. The steps before it are complete, every tile whose last step is among them is
written back, and window misses are counted over those steps only. A geometry flag raised by an
interior column, with every corner clear, has no effect on the run. The model counts such flags separately, and
none occurs in the runs below.

Geometry envelope
-----------------

The supported geometry is the set for which every unclipped window fits 64 x 32. Over all 1,024 tiles
and 300 views of the reference geometry (256^3 voxels, 256 x 256 detector, R = 832, u0 = v0 = 127.5)
the results are these.

.. list-table::
   :header-rows: 1

   * - Source distance
     - Windows that fit
     - Worst window
     - Full fixed-point run
   * - 832 (6.5 radii)
     - 307,200 of 307,200
     - 56 x 31
     - no error, 0 window misses
   * - 640 (5 radii)
     - 305,472 of 307,200
     - 62 x 37
     - window error after 20 steps
   * - 832, extreme shifts
     - 307,200 of 307,200
     - 58 x 31
     - no error, 0 window misses
   * - 640, extreme shifts
     - 305,358 of 307,200
     - 62 x 37
     - not run

The unshifted figures are from the column math above and equal those of the first, narrower
version. Every origin of the unshifted surveys lies between -78 and 286, inside the 10-bit ports. The worst window at
R = 832 equals the span of the bilinear taps computed from exact corners, so the margin and the even
origin cost nothing there. No interior column reaches beyond the corner values.
Shifting u0 or v0 by 16 samples in either direction moves every window by 16 samples and leaves the
worst sizes and the error counts unchanged.

A fractional shift can widen a window by one column or one row, because its fraction moves the
corner taps across sample boundaries and u_org is even. The envelope is therefore also surveyed with
the ``extreme`` shift profile, in which du and dv of every view are drawn independently from
[-16, 16] samples (``make envelope-shift``). At R = 832 every window still fits, the worst is
58 x 31 (the taps span 57 x 31 both in fixed point and from exact corners, so the even origin costs
one column there), no interior column
reaches past the corner values, the origins lie in [-72, 280] for u_org and [-52, 277] for v_org,
and the whole run ends without error or window miss. Only one row of the 32 is spare at R = 832,
and the supported geometry is the same with and without shifts. The row for R = 640 with shifts comes
from the survey alone, run outside the target. These figures come from commit cc2b06a (run
record "Window envelope").

Accuracy
--------

The model is judged against a double-precision backprojection of the same int16 samples. It sums
W * bilinear(I, u, v) * 2^6 over the views with exact cos and sin, the exact R, u0 + du(n) and
v0 + dv(n) (the exact values of the uploaded words), and the same rule for taps off the detector. The result is scaled to out_double = A_double * out_mul /
2^out_shift without rounding. A voxel passes when abs(out - out_double) <= 1, and only voxels inside
the reconstruction circle (x^2 + y^2 <= (nx / 2)^2) count. The specification requires at least 99.5 %.

The test input is the modified 3D Shepp-Logan phantom (ten ellipsoids, scaled so that its unit length
is half the volume in each axis), projected analytically along the cone-beam rays to a flat detector
through the axis. A shifted view is projected onto its shifted detector (axis at u0 + du, v0 + dv),
so a shifted scan reconstructs the same phantom. Each view is weighted by R / sqrt(R^2 + u^2 + v^2), filtered along u with the Ram-Lak
kernel at unit pitch (h(0) = 1/4, h(n) = -1 / (pi^2 n^2) for odd n), multiplied by pi / n_views and
quantized to int16 with the largest magnitude at 30,000. The output scale maps the largest
accumulator to 24,576, with out_mul in [2^17, 2^18).

The full-size run (``make accuracy``, 256^3 voxels, 300 views, 256 x 256 detector, R = 832) meets the
requirement with the column math above.

.. list-table::
   :header-rows: 1

   * - Column math
     - Voxels within one step
     - Largest difference
   * - 17-bit angle terms and magnification, v truncated (first version)
     - 87.25 %
     - 11.17
   * - 22-bit angle terms and magnification, v rounded (as specified)
     - 99.93 % (13,165,938 of 13,175,808)
     - 1.96
   * - as specified, ``calibration`` shifts
     - 99.93 % (13,166,422 of 13,175,808)
     - 1.99
   * - as specified, ``extreme`` shifts
     - 99.84 % (13,155,241 of 13,175,808)
     - 1.94

No voxel differs by more than 2 output steps, and without shifts 0.075 % differ by more than one. The first version
lost its accuracy in the 17-bit magnification, the 17-bit angle terms and the truncation of v_q,
each of which missed the requirement on its own. The gather, the weight, the accumulators, the
output scaler and the window rule did not change. The run record "Accuracy of the fixed-point
arithmetic" gives the figures, the cause and the run. The two runs with shifts (``make
accuracy-shift``, commit cc2b06a) use the reference geometry with the ``calibration`` and the
``extreme`` shift profile.

Test cases
----------

``make cases`` turns every ``tests/cases/<name>.cfg`` into ``upload.memh``, ``volume.memh`` and
``expect.memh`` under ``build/cases/<name>/``. A case file holds ``key = value`` lines, and ``#``
starts a comment.

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
     - Default
   * - nx, ny, nz, nu, nv, views
     - sizes and view count
     - 64, 64, 32, 64, 64, 20
   * - radius, u0, v0
     - source distance in voxel pitches, axis position in samples
     - 6.5 nx / 2, (nu - 1) / 2, (nv - 1) / 2
   * - phantom
     - ``shepp_logan`` or ``noise`` (uniform int16 samples)
     - shepp_logan
   * - seed, noise_amplitude
     - noise generator seed and amplitude
     - 1, 30000
   * - out_mul, out_shift
     - output scale, chosen from the largest accumulator when absent
     -
   * - du, dv
     - shift in samples added to every view, rounded to 2^-12 sample
     - 0
   * - shift_profile
     - ``none``, ``calibration`` (du = 2.5 sin(beta + 0.4) + 0.6 cos(2 beta), dv = -1.75 cos(beta - 0.3)
       + 0.4 sin(3 beta)) or ``extreme`` (du and dv of every view drawn independently and uniformly
       from the multiples of 2^-12 in [-16, 16]), in samples, added to du and dv
     - none
   * - shift_seed
     - seed of the ``extreme`` profile (``mt19937_64``, du then dv of each view, each the raw word
       modulo 131,073 less 65,536)
     - 1
   * - du_word.<n>, dv_word.<n>
     - exact 32-bit word for view n (decimal, negative decimal or hexadecimal with 0x), in place of
       every other shift of that view
     -
   * - magic
     - header magic word
     - 0x46444B31

.. list-table::
   :header-rows: 1

   * - Case
     - Content
     - Expected end
   * - smoke
     - 64 x 64 x 32 voxels, 20 views (last group half full), 64 x 64 detector, R = 208
     - ok
   * - second_geometry
     - as smoke with R = 240, u0 = 33.25, v0 = 29.625 and 27 views
     - ok
   * - window_error
     - 64 x 64 x 128 voxels, 64 x 128 detector, R = 208, the top and bottom tiles need 34 rows
     - window error after one step
   * - window_error_late
     - 64 x 64 x 96 voxels, 8 views, R = 180, v0 = 64.25, only the top layer of tiles needs 33 rows
     - window error after 20 steps, 20 of 24 tiles written back
   * - geometry_error
     - nx = 48 fails the header check
     - geometry error before any step
   * - source_inside
     - R = 40, the first corner column fails the column math
     - geometry error before any step
   * - odd_detector
     - nu = 63 fails the header check, rows upload 31 words
     - geometry error before any step
   * - axis_off_detector
     - u0 = 64 on a 64-column detector fails the header check
     - geometry error before any step
   * - r6_range, out_mul_range
     - R6 or out_mul above 2^18, whose low 18 bits alone would be usable
     - geometry error before any step
   * - shift_calibration
     - smoke frame with the calibration profile
     - ok
   * - shift_second
     - second_geometry with the extreme profile (seed 5)
     - ok
   * - shift_off_detector
     - extreme profile (seed 2) on a 100 x 64 detector, where only the shifts take 26 of the 160
       windows past an edge of the detector
     - ok
   * - shift_edges
     - 21 views of noise, u0 + du and v0 + dv exactly at 0 and at n 2^12 - 1 on views 0 to 3 and 20
     - ok
   * - shift_past_u_low, shift_past_u_high, shift_past_v_low, shift_past_v_high
     - as shift_edges with one view one unit past an edge of the rule
     - geometry error before any step
   * - shift_wrap_u, shift_wrap_v
     - as shift_edges with du = 0x01000800 or dv = 0xFFF00800 on one view, whose low 24 or 20 bits
       alone would be in range
     - geometry error before any step

The projections of a view are taken on its shifted detector (axis at u0 + du, v0 + dv), and the
model and the reference use the words exactly as uploaded. ``expect.memh`` holds the window miss
count, the run error code, nx, ny, nz and n_views. For a run
that ends with an error only the tiles written back before the failing step are defined, and
``volume.memh`` holds them with zero elsewhere. Every case is generated in about a second.

Test vectors
------------

``fdk_vectors`` writes vectors for the unit testbenches. ``make model-vectors`` writes
``column_math.hex`` and the step of tile 3, group 2 of the ``smoke`` case to ``build/model/vectors``.
Every value is hexadecimal two's complement, masked to the width given.

``fdk_vectors column <file> [count] [seed]`` writes one column per line, 22 space-separated fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - x2, y2, z2_first
     - 10 each
   * - c, s
     - 23 each
   * - r6
     - 18
   * - u_origin, v_origin
     - 32 each, values in [0, 2^20)
   * - dq, tq, Dq
     - 36 each
   * - e
     - 8
   * - dn
     - 24
   * - y0
     - 20
   * - e1, y1
     - 32 each
   * - m22
     - 24
   * - w16
     - 20
   * - u_q
     - 32
   * - v23_first
     - 44
   * - v23_step
     - 24
   * - geometry error flag
     - 4

The file starts with the corners of the input ranges, then Dq at and beside each exponent boundary
(e = 22 to 34) and seed segment edge with the origins at 0 and 2^20 - 1, then inputs with a geometry error, then random columns. When the flag is set
only the fields up to the failing step are defined (all later fields are 0 when Dq < 2^22).

``fdk_vectors step <case.cfg> <directory> [tile group]`` runs the case and writes the chosen step
as ``$readmemh`` files, one word per line:

.. list-table::
   :header-rows: 1

   * - File
     - Words
     - Content
   * - params.memh
     - 65 of 32 bits
     - r6, u0, v0, nu, nv, x2_base, y2_base, z2_base, first group flag, then for lanes 0..7:
       view valid, c, s, u_org, v_org, u_origin, v_origin
   * - window<L>.memh
     - 2048 of 16 bits
     - window of lane L, index r * 64 + q (r = row - v_org, q = column - u_org)
   * - contrib<L>.memh
     - 16,384 of 25 bits
     - {miss, contrib[23:0]} of lane L in accumulator address order
   * - acc_in.memh, acc_out.memh
     - 16,384 of 32 bits
     - accumulator words before and after the step

Window places that lie off the detector hold 0x5A5A, because the fetch engine never writes them and
the gather must mask them. An idle lane has an all-zero window and all-zero terms and origins.
