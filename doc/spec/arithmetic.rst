Backprojection arithmetic
=========================

The engine backprojects filtered cone-beam views in fixed point, and the C++ model in ``model/``
defines every bit of it. The formulation is that of "An FPGA-based Computing Platform for Real-time
3D Medical Imaging and its Application to Cone-beam CT Reconstruction", Section 4.1: for a voxel at
(x, y, z) and a view at angle beta, with the source at distance R from the axis,

.. math::

   d = x\cos\beta + y\sin\beta,\quad t = y\cos\beta - x\sin\beta,\quad
   m = \frac{R}{R - d},\quad u = u_0 + m\,t,\quad v = v_0 + m\,z,\quad W = m^2

and the voxel receives W times the bilinear interpolation of the filtered view at (u, v). All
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
     - round(cos beta * 2^17), round(sin beta * 2^17), clamped to +-131071, ties away from zero
     - 18 signed
     - 2^-17
   * - beta
     - 2 pi n / n_views for view n
     -
     - rad
   * - R6
     - round(R * 64)
     - 18 unsigned
     - 2^-6 voxel
   * - u0, v0
     - detector position of the axis, in sample index space
     - 32 signed
     - 2^-12 sample

Column math
-----------

Once per (view, column) a coordinate unit evaluates the ten steps below. The fetch engine uses the
same function on the corner columns of a tile to bound the window, so both are bit-identical.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Width
     - Unit
     - Operation
   * - 1
     - dq = X2 c + Y2 s, tq = Y2 c - X2 s
     - 27 signed
     - 2^-18 voxel
     - exact
   * - 2
     - Dq = (R6 << 12) - dq
     - 31 unsigned
     - 2^-18 voxel
     - exact, geometry error if Dq < 2^17
   * - 3
     - e = index of the leading one of Dq, dn = Dq >> (e - 17)
     - 5, 18 unsigned
     -
     - 17 <= e <= 30, 2^17 <= dn < 2^18, truncation
   * - 4
     - y0 = SEED[dn[16:7]]
     - 17 unsigned
     - 2^-17
     - table lookup
   * - 5
     - e1 = rnd(2^35 - dn y0, 17)
     - 18 unsigned
     - 2^-17
     - round
   * - 6
     - y1 = rnd(y0 e1, 14)
     - 21 unsigned
     - 2^-20
     - round
   * - 7
     - m17 = rnd(R6 y1, e - 9)
     - 18 unsigned
     - 2^-17
     - round, geometry error if m17 >= 2^18
   * - 8
     - W16 = rnd(m17 m17, 18)
     - 17 unsigned
     - 2^-16
     - round, geometry error if W16 >= 2^17
   * - 9
     - u_q = u0 + rnd(m17 tq, 23)
     - 32 signed
     - 2^-12 sample
     - round
   * - 10
     - v18_first = (v0 << 6) + m17 Z2_first, v18_step = 2 m17
     - 39 signed, 19 unsigned
     - 2^-18 sample
     - exact

Z2_first is the Z2 of the first voxel of the column in the tile (k = 16 tz). When Dq < 2^17 the
later steps have no defined result and only the flag counts. The reciprocal 1/dn is a seed followed
by one Newton step. The seed table has 1024 entries, SEED[i] = (2^29 + q) div (2q) with
q = 2049 + 2i, which is 2^17 divided by the centre of segment i of [1, 2), rounded to nearest.
Entry 0 is 131008 and entry 1023 is 65552.

Over 200,000 random columns the largest difference between m17 and the exact m * 2^17 is 2.10 LSB.
The truncation of Dq to the 18 bits of dn contributes most of it (up to 2^-17 relative), the
rounding of e1 next (2^-18 relative).

Voxel walk, gather and weight
-----------------------------

For the 16 voxels of a column (kz = 0..15) the lane forms v18 = v18_first + kz v18_step exactly and
v_q = v18 >> 6 (floor, 2^-12 sample). Each voxel then takes these steps.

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
value. An m17 error of 2.1 LSB (the largest measured) moves u_q by 12 units of 2^-12 at 181 voxels
from the axis and v_q by 9 units at 128 voxels from the centre plane, including the floor. A corner
and an interior column can therefore disagree by about 24 units, which the margin of 32 units
(1/128 sample) covers, while a whole-sample margin would cost a row and two columns of every window.
The model counts every tap that falls outside its window, and the count must stay at zero.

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
     - the header check fails, or a corner column of a step has a geometry error

The header check accepts the magic 0x46444B31, nx and ny multiples of 32 and nz a multiple of 16,
each in 32..256, n_views in 1..300, nu and nv in 2..256 and out_shift in 1..48. It fails before any
step. Otherwise the run ends at the first step, in run order, for which any lane's bounding fails.
A geometry error in any lane of that step takes precedence over a window error in another lane.
The steps before it are complete, every tile whose last step is among them is written back, and
window misses are counted over those steps only. A geometry flag raised by an interior column,
with every corner clear, has no effect on the run. The model counts such flags separately, and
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

The worst window at R = 832 equals the span of the bilinear taps computed from exact corners, so the
margin and the even origin cost nothing there. No interior column reaches beyond the corner values.
Shifting u0 or v0 by 16 samples in either direction moves every window by 16 samples and leaves the
worst sizes and the error counts unchanged, so the detector shifts of the later release fit at
R = 832 as long as the window is not clipped. Only one row of the 32 is spare at R = 832.

Accuracy
--------

The model is judged against a double-precision backprojection of the same int16 samples. It sums
W * bilinear(I, u, v) * 2^6 over the views with exact cos and sin, the exact R, u0 and v0, and the
same rule for taps off the detector. The result is scaled to out_double = A_double * out_mul /
2^out_shift without rounding. A voxel passes when abs(out - out_double) <= 1, and only voxels inside
the reconstruction circle (x^2 + y^2 <= (nx / 2)^2) count. The specification requires at least 99.5 %.

The test input is the modified 3D Shepp-Logan phantom (ten ellipsoids, scaled so that its unit length
is half the volume in each axis), projected analytically along the cone-beam rays to a flat detector
through the axis. Each view is weighted by R / sqrt(R^2 + u^2 + v^2), filtered along u with the Ram-Lak
kernel at unit pitch (h(0) = 1/4, h(n) = -1 / (pi^2 n^2) for odd n), multiplied by pi / n_views and
quantized to int16 with the largest magnitude at 30,000. The output scale maps the largest
accumulator to 24,576, with out_mul in [2^17, 2^18).

.. list-table::
   :header-rows: 1

   * - Arithmetic
     - Voxels within one step
     - Largest difference
   * - As specified above, every voxel
     - 87.25 %
     - 11.17
   * - Proposed wider column math, every voxel
     - 99.93 %
     - 1.91

The arithmetic as specified misses the requirement, and this is a known issue. The loss comes from
the magnification (m17), the angle terms (c, s) and the floor of v_q. A column math with 22 fraction
bits for the angle terms and the magnification, one Newton step from the same seed table, and v
rounded instead of floored meets it, with the gather, the weight, the accumulators and the window
rule unchanged. The run record "Accuracy of the fixed-point arithmetic" gives the measurements and the
exact proposed steps.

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
     - detector shifts in samples, written to the term table only
     - 0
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

``expect.memh`` holds the window miss count, the run error code, nx, ny, nz and n_views. For a run
that ends with an error only the tiles written back before the failing step are defined, and
``volume.memh`` holds them with zero elsewhere. The six cases are generated in about one second.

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
   * - c, s, r6
     - 18 each
   * - u0, v0
     - 32 each
   * - dq, tq
     - 28 each
   * - Dq
     - 32
   * - e
     - 8
   * - dn, y0, e1
     - 20 each
   * - y1
     - 24
   * - m17
     - 32
   * - w16
     - 48
   * - u_q
     - 32
   * - v18_first
     - 40
   * - v18_step
     - 32
   * - geometry error flag
     - 4

The file starts with the corners of the input ranges, then Dq at and beside each exponent boundary
and seed segment edge, then inputs with a geometry error, then random columns. When the flag is set
only the fields up to the failing step are defined (all later fields are 0 when Dq < 2^17).

``fdk_vectors step <case.cfg> <directory> [tile group]`` runs the case and writes the chosen step
as ``$readmemh`` files, one word per line:

.. list-table::
   :header-rows: 1

   * - File
     - Words
     - Content
   * - params.memh
     - 49 of 32 bits
     - r6, u0, v0, nu, nv, x2_base, y2_base, z2_base, first group flag, then for lanes 0..7:
       view valid, c, s, u_org, v_org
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
the gather must mask them. An idle lane has an all-zero window and all-zero terms.
