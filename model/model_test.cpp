#include "fdk_fixed.h"
#include "phantom.h"
#include "reference.h"
#include "scan.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>

using namespace fdk;

static int passed = 0;
static int failed = 0;
static int planted = 0;

static void check(bool condition, const char* what, long long got, long long expected)
{
    if (condition) {
        passed++;
        return;
    }
    failed++;
    std::printf("FAIL %s: got %lld, expected %lld\n", what, got, expected);
}

#define CHECK_EQ(got, expected) check((got) == (expected), #got, (long long)(got), (long long)(expected))

static void test_rounding()
{
    CHECK_EQ(rnd(1, 1), 1);
    CHECK_EQ(rnd(-1, 1), 0);
    CHECK_EQ(rnd(3, 1), 2);
    CHECK_EQ(rnd(-3, 1), -1);
    CHECK_EQ(rnd(2047, 12), 0);
    CHECK_EQ(rnd(2048, 12), 1);
    CHECK_EQ(rnd(-2048, 12), 0);
    CHECK_EQ(rnd(-2049, 12), -1);
    CHECK_EQ(floor_shift(-1, 12), -1);
    CHECK_EQ(floor_shift(-4096, 12), -1);
    CHECK_EQ(floor_shift(-4097, 12), -2);
    CHECK_EQ(most_significant_bit(1 << 17), 17);
    CHECK_EQ(most_significant_bit((1 << 18) - 1), 17);

    // output scaler
    CHECK_EQ(scale_output(3, 1, 1), 2);
    CHECK_EQ(scale_output(uint32_t(-3), 1, 1), -1);
    CHECK_EQ(scale_output(0x7FFFFFFF, (1 << 18) - 1, 1), 32767);
    CHECK_EQ(scale_output(0x80000000, (1 << 18) - 1, 48), -2);
    CHECK_EQ(scale_output(0x80000000, 1, 1), -32768);
    CHECK_EQ(scale_output(65534, 1, 1), 32767);
    CHECK_EQ(scale_output(65535, 1, 1), 32767);
    CHECK_EQ(scale_output(uint32_t(-65536), 1, 1), -32768);
    CHECK_EQ(scale_output(uint32_t(-65537), 1, 1), -32768);
    CHECK_EQ(scale_output(uint32_t(-65535), 1, 1), -32767);

    // 32-bit accumulator wraps
    const uint32_t top = 0x7FFFFFFF;
    CHECK_EQ(int32_t(top + uint32_t(1)), INT32_MIN);
}

static void test_seed()
{
    CHECK_EQ(seed(0), 131008);
    CHECK_EQ(seed(512), 87353);
    CHECK_EQ(seed(639), 80684);
    CHECK_EQ(seed(1023), 65552);

    int worst = 0;
    for (int i = 0; i < kSeedEntries; i++) {
        const double centre = (2049.0 + 2 * i) / 2048.0;
        const double exact = 131072.0 / centre;
        worst = std::max(worst, int(std::fabs(seed(i) - exact) > 0.5));
    }
    CHECK_EQ(worst, 0);
}

constexpr int32_t kOne = (1 << 22) - 1;

static ColumnInput reference_column()
{
    ColumnInput in;
    in.x2 = 1;
    in.y2 = -1;
    in.z2_first = -255;
    in.c = kOne;
    in.s = 0;
    in.r6 = 832 * 64;
    in.u_origin = 522240;
    in.v_origin = 522240;
    return in;
}

static void test_column_by_hand()
{
    // exact values: m = 4196826.13, W = 65614.84, u = 520190.77, v = -314.03 and 61162.91
    const ColumnOutput out = column_math(reference_column());
    CHECK_EQ(out.dq, 4194303);
    CHECK_EQ(out.tq, -4194303);
    CHECK_EQ(out.Dq, 6975127553);
    CHECK_EQ(out.e, 32);
    CHECK_EQ(out.dn, 13623296);
    CHECK_EQ(out.y0, 80684);
    CHECK_EQ(out.e1, 1074063712);
    CHECK_EQ(out.y1, 661161473);
    CHECK_EQ(out.m22, 4196826 + planted);
    CHECK_EQ(out.w16, 65615);
    CHECK_EQ(out.u_q, 520191);
    CHECK_EQ(out.v23_first, -642086);
    CHECK_EQ(out.v23_step, 8393652);
    CHECK_EQ(out.geometry_error, false);
    CHECK_EQ(v_q_at(out, 0), -314);
    CHECK_EQ(v_q_at(out, 15), 61163);
}

static void test_column_errors()
{
    ColumnInput in = reference_column();

    // source inside half a voxel of the column
    in.r6 = 32;
    in.x2 = 1;
    in.y2 = 1;
    ColumnOutput out = column_math(in);
    CHECK_EQ(out.Dq, 1);
    CHECK_EQ(out.geometry_error, true);
    CHECK_EQ(out.m22, 0);

    // Dq exactly 2^22 is allowed and is normalized by a left shift
    in.c = 0;
    out = column_math(in);
    CHECK_EQ(out.Dq, 1 << 22);
    CHECK_EQ(out.e, 22);
    CHECK_EQ(out.dn, 1 << 23);
    CHECK_EQ(out.m22, (1 << 22) - 1);
    CHECK_EQ(out.w16, 1 << 16);
    CHECK_EQ(out.v23_first, (in.v_origin << 11) - 255 * int64_t((1 << 22) - 1) + 1024);
    CHECK_EQ(out.geometry_error, false);

    // magnification 2 less one lsb trips the weight limit
    in.r6 = 64;
    in.c = kOne;
    in.s = 1;
    out = column_math(in);
    CHECK_EQ(out.Dq, 1 << 22);
    CHECK_EQ(out.m22, (1 << 23) - 2);
    CHECK_EQ(out.w16, 1 << 18);
    CHECK_EQ(out.geometry_error, true);

    // magnification near 256 trips both limits
    in.r6 = 8192;
    in.x2 = 255;
    in.y2 = 0;
    in.s = 0;
    out = column_math(in);
    CHECK_EQ(out.Dq, (1 << 22) + 255);
    CHECK_EQ(out.m22 >= (1 << 23), true);
    CHECK_EQ(out.geometry_error, true);

    // magnification near 1.46 trips the weight limit alone
    in.r6 = 64 * 100;
    in.x2 = 63;
    in.s = 1;
    out = column_math(in);
    CHECK_EQ(out.m22, 6123070);
    CHECK_EQ(out.w16, 139669);
    CHECK_EQ(out.geometry_error, true);
}

static ColumnInput random_column(std::mt19937_64& random)
{
    ColumnInput in;
    in.x2 = int32_t(random() % 256) * 2 - 255;
    in.y2 = int32_t(random() % 256) * 2 - 255;
    in.z2_first = int32_t(random() % 256) * 2 - 255;
    const double beta = (random() % 1000000) * 2 * M_PI / 1e6;
    in.c = angle_term(std::cos(beta));
    in.s = angle_term(std::sin(beta));
    in.r6 = uint32_t(64 * 500 + random() % (64 * 3000));
    in.u_origin = int64_t(random() % (1 << 20));
    in.v_origin = int64_t(random() % (1 << 20));
    return in;
}

static void test_column_against_double()
{
    std::mt19937_64 random(7);
    long long worst_m = 0, worst_u = 0, worst_v = 0;
    for (int n = 0; n < 200000; n++) {
        const ColumnInput in = random_column(random);
        const ColumnOutput out = column_math(in);
        if (out.geometry_error)
            continue;
        const double d = out.dq / 8388608.0;
        const double m = (in.r6 / 64.0) / (in.r6 / 64.0 - d);
        worst_m = std::max(worst_m, (long long)std::llround(std::fabs(out.m22 - m * 4194304.0) * 100));
        const double u = in.u_origin + double(out.m22) * double(out.tq) / 8589934592.0;
        worst_u = std::max(worst_u, (long long)std::llround(std::fabs(out.u_q - u) * 100));
        for (int kz : {0, 7, 15}) {
            const double v = in.v_origin + double(out.m22) * (in.z2_first + 2 * kz) / 2048.0;
            worst_v = std::max(worst_v, (long long)std::llround(std::fabs(v_q_at(out, kz) - v) * 100));
        }
    }

    // hundredths of an lsb; m22 is off by the truncation of dn, e1, y1 and its own rounding
    check(worst_m <= 150, "m22 error against double, 1/100 lsb", worst_m, 150);
    check(worst_u <= 50, "u_q rounding, 1/100 lsb", worst_u, 50);
    check(worst_v <= 50, "v_q rounding, 1/100 lsb", worst_v, 50);
    std::printf("note: worst m22 error %.2f lsb over 200000 random columns\n", worst_m / 100.0);
}

static void test_voxel_by_hand()
{
    WindowImage window;
    window.u_org = 100;
    window.v_org = 50;
    window.sample[(60 - 50) * kWindowColumns + (110 - 100)] = 1000;
    window.sample[(60 - 50) * kWindowColumns + (111 - 100)] = 2000;
    window.sample[(61 - 50) * kWindowColumns + (110 - 100)] = -3000;
    window.sample[(61 - 50) * kWindowColumns + (111 - 100)] = 5;

    const int64_t u_q = (110 << 12) + 1024;
    const int64_t v_q = (60 << 12) + 2048;
    VoxelResult voxel = gather_voxel(window, 256, 256, u_q, v_q, 70000);
    CHECK_EQ(voxel.val, -998);
    CHECK_EQ(voxel.contrib, -34111);
    CHECK_EQ(voxel.miss, false);

    // row 61 off a 61-row detector reads zero without a miss
    voxel = gather_voxel(window, 256, 61, u_q, v_q, 70000);
    CHECK_EQ(voxel.val, 1250);
    CHECK_EQ(voxel.contrib, rnd(1250 * 70000, 11));
    CHECK_EQ(voxel.miss, false);

    // column 111 outside a window that ends at 110 reads zero and misses
    window.u_org = 110 - 63;
    voxel = gather_voxel(window, 256, 256, u_q, v_q, 70000);
    CHECK_EQ(voxel.miss, true);

    // the most negative full-scale step
    WindowImage extreme;
    extreme.u_org = 0;
    extreme.v_org = 0;
    extreme.sample[0] = -32768;
    extreme.sample[1] = 32767;
    extreme.sample[kWindowColumns] = -32768;
    extreme.sample[kWindowColumns + 1] = 32767;
    voxel = gather_voxel(extreme, 256, 256, 4095, 0, (1 << 17) - 1);
    CHECK_EQ(voxel.val, 65502);
    CHECK_EQ(voxel.contrib, 4192096);
    CHECK_EQ(voxel.contrib < (1 << 23), true);
}

static void test_window_rule()
{
    Header header;
    header.nx = header.ny = 256;
    header.nz = 256;
    header.nu = header.nv = 256;
    header.n_views = 300;
    header.r6 = 832 * 64;
    header.u0 = header.v0 = 522240;
    ViewTerms terms;
    terms.c = kOne;
    const Window window = bound_window(header, terms, tile_base(header, 4, 4, 8));
    CHECK_EQ(window.status, kRunOk);
    CHECK_EQ(window.u_org % 2, 0);
    CHECK_EQ(window.u_org, 2 * floor_shift(window.umin - kMargin, 13));
    CHECK_EQ(window.v_end, floor_shift(window.vmax + kMargin, 12) + 1);
    CHECK_EQ(window.columns() <= 64 && window.rows() <= 32, true);
}

static std::vector<uint32_t> per_voxel_loop(const Scan& scan, bool use_window)
{
    const Header& h = scan.header;
    std::vector<uint32_t> acc(size_t(h.nx) * h.ny * h.nz, 0);

    // windows of every (tile, view), bounded on first use
    const int tiles_x = int(h.nx) / kTileX, tiles_y = int(h.ny) / kTileY;
    std::vector<WindowImage> windows(size_t(tile_count(h)) * h.n_views);
    std::vector<uint8_t> bounded(windows.size(), 0);

    for (int k = 0; k < int(h.nz); k++) {
        for (int j = 0; j < int(h.ny); j++) {
            for (int i = 0; i < int(h.nx); i++) {
                const TileBase base = tile_base(h, i / kTileX, j / kTileY, k / kTileZ);
                const int tile = ((k / kTileZ) * tiles_y + j / kTileY) * tiles_x + i / kTileX;
                uint32_t sum = 0;
                for (int view = 0; view < int(h.n_views); view++) {
                    const ViewTerms& terms = scan.terms[view];
                    ColumnInput in;
                    in.x2 = 2 * i - int(h.nx - 1);
                    in.y2 = 2 * j - int(h.ny - 1);
                    in.z2_first = base.z2;
                    in.c = terms.c;
                    in.s = terms.s;
                    in.r6 = h.r6;
                    in.u_origin = u_origin(h, terms);
                    in.v_origin = v_origin(h, terms);
                    const ColumnOutput column = column_math(in);
                    const int64_t v_q = v_q_at(column, k % kTileZ);
                    int32_t contrib;
                    if (use_window) {
                        WindowImage& image = windows[size_t(tile) * h.n_views + view];
                        if (!bounded[size_t(tile) * h.n_views + view]) {
                            const Window window = bound_window(h, terms, base);
                            fill_window(scan, view, window.u_org, window.v_org, image);
                            bounded[size_t(tile) * h.n_views + view] = 1;
                        }
                        contrib = gather_voxel(image, h.nu, h.nv, column.u_q, v_q, column.w16).contrib;
                    } else {
                        // taps straight from the detector
                        auto tap = [&](int64_t u, int64_t v) -> int64_t {
                            if (u < 0 || u >= h.nu || v < 0 || v >= h.nv)
                                return 0;
                            return scan.sample(view, int(u), int(v));
                        };
                        const int64_t ui = floor_shift(column.u_q, 12), vi = floor_shift(v_q, 12);
                        const int64_t fu = column.u_q & 4095, fv = v_q & 4095;
                        const int64_t r0 = rnd((tap(ui, vi) << 12) + fu * (tap(ui + 1, vi) - tap(ui, vi)), 11);
                        const int64_t r1 =
                            rnd((tap(ui, vi + 1) << 12) + fu * (tap(ui + 1, vi + 1) - tap(ui, vi + 1)), 11);
                        const int64_t val = r0 + rnd(fv * (r1 - r0), 12);
                        contrib = int32_t(rnd(val * column.w16, 11));
                    }
                    sum += uint32_t(contrib);
                }
                acc[voxel_index(h, i, j, k)] = sum;
            }
        }
    }
    return acc;
}

static void test_upload_layout()
{
    CaseConfig config;
    config.name = "layout";
    config.values = {{"nx", "32"}, {"ny", "32"}, {"nz", "32"}, {"nu", "6"}, {"nv", "3"},
                     {"views", "2"}, {"phantom", "noise"}, {"seed", "9"}};
    const Scan scan = build_scan(config, 1);
    const std::vector<uint32_t> words = upload_words(scan);
    CHECK_EQ(words.size(), size_t(2 + 64 + 2 + 8 + 2 * 3 * (2 + 3) + 1));
    CHECK_EQ(words[0], 0);
    CHECK_EQ(words[1], 64);
    CHECK_EQ(words[2], kMagic);
    CHECK_EQ(words[8], 2);
    CHECK_EQ(words[9], 104 * 64);
    CHECK_EQ(words[66], 0x100);
    CHECK_EQ(words[67], 8);
    CHECK_EQ(words[68], kOne);
    CHECK_EQ(words[69], 0);
    const size_t last_row = words.size() - 1 - 5;
    CHECK_EQ(words[last_row], 0x8000 * 2 + 128 * 2);
    CHECK_EQ(words[last_row + 1], 3);
    CHECK_EQ(words[last_row + 2] & 0xFFFF, uint16_t(scan.sample(1, 0, 2)));
    CHECK_EQ(words[last_row + 4] >> 16, uint16_t(scan.sample(1, 5, 2)));
    CHECK_EQ(words.back(), 0xFFFFFFFF);

    // an odd nu fails the header check and still uploads nu / 2 words a row
    config.values["nu"] = "7";
    const Scan odd = build_scan(config, 1);
    CHECK_EQ(header_valid(odd.header), false);
    CHECK_EQ(upload_words(odd).size(), words.size());
    CHECK_EQ(reconstruct(odd, 1).error, kRunGeometryError);
}

static void test_axis_rule()
{
    Header header;
    header.nx = header.ny = header.nz = 64;
    header.nu = header.nv = 64;
    header.n_views = 20;
    header.r6 = 208 * 64;
    header.u0 = header.v0 = 0;
    CHECK_EQ(header_valid(header), true);
    header.u0 = 64 * 4096 - 1;
    header.v0 = 64 * 4096 - 1;
    CHECK_EQ(header_valid(header), true);
    header.u0 = 64 * 4096;
    CHECK_EQ(header_valid(header), false);
    header.u0 = 0;
    header.v0 = -1;
    CHECK_EQ(header_valid(header), false);
}

static void test_header_field_range()
{
    Header header;
    header.nx = header.ny = header.nz = 64;
    header.nu = header.nv = 64;
    header.n_views = 20;
    header.r6 = (1u << 18) - 1;
    header.out_mul = (1u << 18) - 1;
    CHECK_EQ(header_valid(header), true);
    header.r6 = 1u << 18;
    CHECK_EQ(header_valid(header), false);
    header.r6 = (1u << 18) - 1;
    header.out_mul = 1u << 18;
    CHECK_EQ(header_valid(header), false);
}

// window origins outside u_org in [-256, 510] or v_org in [-181, 436] over every tile and 64 views, windows
// with a geometry error skipped
static long long origins_outside(uint32_t r6, int32_t u0, int32_t v0, int32_t du = 0, int32_t dv = 0)
{
    Header header;
    header.nx = header.ny = header.nz = 256;
    header.nu = header.nv = 256;
    header.n_views = 64;
    header.r6 = r6;
    header.u0 = u0;
    header.v0 = v0;
    long long outside = 0;
    for (int view = 0; view < 64; view++) {
        ViewTerms terms;
        terms.c = angle_term(std::cos(view_angle(view, 64)));
        terms.s = angle_term(std::sin(view_angle(view, 64)));
        terms.du = du;
        terms.dv = dv;
        for (int tz = 0; tz < 16; tz++)
            for (int ty = 0; ty < 8; ty++)
                for (int tx = 0; tx < 8; tx++) {
                    const Window window = bound_window(header, terms, tile_base(header, tx, ty, tz));
                    if (window.status != kRunGeometryError)
                        outside += window.u_org < -256 || window.u_org > 510 || window.v_org < -181 ||
                                   window.v_org > 436;
                }
    }
    return outside;
}

static void test_window_origin_range()
{
    // magnification at the corners up to the weight limit, axis at either edge of the detector
    const int32_t top = 256 * 4096 - 1;
    for (uint32_t r6 : {616u * 64, 700u * 64, 832u * 64})
        for (int32_t u0 : {0, top})
            for (int32_t v0 : {0, top})
                check(origins_outside(r6, u0, v0) == 0, "window origins outside their ranges",
                      origins_outside(r6, u0, v0), 0);

    // shifted origins at either edge, axis at the centre
    const int32_t centre = 522240;
    for (uint32_t r6 : {616u * 64, 832u * 64})
        for (int32_t du : {-centre, top - centre})
            for (int32_t dv : {-centre, top - centre})
                check(origins_outside(r6, centre, centre, du, dv) == 0, "shifted window origins outside their ranges",
                      origins_outside(r6, centre, centre, du, dv), 0);

    // the same count must see an axis far off the detector
    check(origins_outside(616 * 64, -400 * 4096, 0) > 0, "origins outside their ranges with the axis off the detector",
          origins_outside(616 * 64, -400 * 4096, 0), 1);
}

static CaseConfig small_noise_case()
{
    CaseConfig config;
    config.name = "unit";
    config.values = {{"nx", "64"}, {"ny", "32"}, {"nz", "32"}, {"nu", "64"}, {"nv", "48"},
                     {"views", "11"}, {"radius", "200"}, {"u0", "30.25"}, {"v0", "22.75"},
                     {"phantom", "noise"}, {"seed", "5"}};
    return config;
}

// the tiled run against the per-voxel loops, with and without windows
static void check_against_loops(const Scan& scan, const RunResult& tiled)
{
    const std::vector<uint32_t> windowed = per_voxel_loop(scan, true);
    const std::vector<uint32_t> direct = per_voxel_loop(scan, false);
    size_t differ_windowed = 0, differ_direct = 0;
    for (size_t i = 0; i < windowed.size(); i++) {
        differ_windowed += windowed[i] != tiled.acc[i];
        differ_direct += direct[i] != tiled.acc[i];
    }
    CHECK_EQ(differ_windowed, 0);
    CHECK_EQ(differ_direct, 0);
}

static void test_tiled_equals_loop()
{
    const Scan scan = build_scan(small_noise_case(), 1);
    const RunResult tiled = reconstruct(scan, 3);
    CHECK_EQ(tiled.error, kRunOk);
    CHECK_EQ(tiled.window_misses, 0);
    CHECK_EQ(tiled.steps, 2 * 1 * 2 * 2);
    check_against_loops(scan, tiled);

    // a geometry error at the first corner ends the run before any step
    Scan close = scan;
    close.header.r6 = 64 * 20;
    const RunResult failed_run = reconstruct(close, 1);
    CHECK_EQ(failed_run.error, kRunGeometryError);
    CHECK_EQ(failed_run.steps, 0);

    Scan bad = scan;
    bad.header.nz = 40;
    CHECK_EQ(reconstruct(bad, 1).error, kRunGeometryError);
    bad = scan;
    bad.header.out_shift = 49;
    CHECK_EQ(reconstruct(bad, 1).error, kRunGeometryError);
}

static void test_window_error_run()
{
    CaseConfig config;
    config.name = "tall";
    config.values = {{"nx", "64"}, {"ny", "64"}, {"nz", "128"}, {"nu", "64"}, {"nv", "128"},
                     {"views", "20"}, {"radius", "208"}, {"phantom", "noise"}, {"seed", "2"}};
    const Scan scan = build_scan(config, 1);
    const Header& h = scan.header;

    // first failing step by a plain search in run order
    const int groups = group_count(h);
    int64_t first = -1;
    for (int tile = 0; tile < tile_count(h) && first < 0; tile++) {
        const int tx = tile % 2, ty = (tile / 2) % 2, tz = tile / 4;
        for (int g = 0; g < groups && first < 0; g++)
            for (int lane = 0; lane < kLanes; lane++) {
                const int view = kLanes * g + lane;
                if (view < int(h.n_views) &&
                    bound_window(h, scan.terms[view], tile_base(h, tx, ty, tz)).status != kRunOk)
                    first = int64_t(tile) * groups + g;
            }
    }
    const RunResult result = reconstruct(scan, 2);
    CHECK_EQ(first >= 0, true);
    CHECK_EQ(result.error, kRunWindowError);
    CHECK_EQ(result.failed_step, first);
    CHECK_EQ(result.steps, uint64_t(first));
    size_t written = 0;
    for (uint8_t done : result.tile_done)
        written += done;
    CHECK_EQ(written, size_t(first / groups));
}

static void test_phantom_reconstructs()
{
    CaseConfig config;
    config.name = "density";
    config.values = {{"nx", "64"}, {"ny", "64"}, {"nz", "32"}, {"nu", "96"}, {"nv", "64"}, {"views", "120"}};
    ScanGeometry exact;
    double scale = 0;
    const Scan scan = build_scan(config, 2, &exact, &scale);
    const std::vector<double> a_double = backproject_double(scan, exact, 2);

    // reconstruction in density units against the phantom, thousandths
    ConeGeometry geometry;
    geometry.nx = 64;
    geometry.ny = 64;
    geometry.nz = 32;
    double error = 0;
    int points = 0;
    for (int k = 2; k < 32; k += 5)
        for (int j = 1; j < 64; j += 4)
            for (int i = 1; i < 64; i += 4) {
                const double density = phantom_density(geometry, i - 31.5, j - 31.5, k - 15.5);
                error += std::fabs(a_double[voxel_index(scan.header, i, j, k)] / (64 * scale) - density);
                points++;
            }
    const double centre = a_double[voxel_index(scan.header, 32, 32, 16)] / (64 * scale);
    check(error / points < 0.05, "mean density error, 1/1000", std::llround(1000 * error / points), 50);
    check(std::fabs(centre - 0.2) < 0.02, "centre density, 1/1000", std::llround(1000 * centre), 200);
    std::printf("note: phantom density error %.3f on average, %.3f at the centre against 0.2\n", error / points,
                centre);
}

// FNV-1a over the accumulator words
static uint64_t accumulator_hash(const std::vector<uint32_t>& acc)
{
    uint64_t hash = 1469598103934665603ull;
    for (uint32_t word : acc) {
        hash ^= word;
        hash *= 1099511628211ull;
    }
    return hash;
}

static void test_zero_shifts_as_release_1_0()
{
    // the hash was taken from the release 1.0 model (1b7fb51) on the same scan
    const Scan scan = build_scan(small_noise_case(), 1);
    const RunResult result = reconstruct(scan, 3);
    CHECK_EQ(result.error, kRunOk);
    check(accumulator_hash(result.acc) == 0xe9c5255d274b2709ull, "zero shifts give the release 1.0 accumulators",
          (long long)accumulator_hash(result.acc), (long long)0xe9c5255d274b2709ull);

    // explicit zero words change nothing
    CaseConfig config = small_noise_case();
    config.values["du_word.0"] = "0";
    config.values["dv_word.10"] = "0x0";
    config.values["shift_profile"] = "none";
    CHECK_EQ(accumulator_hash(reconstruct(build_scan(config, 1), 2).acc), accumulator_hash(result.acc));
}

static bool refused_before_first_step(const Scan& scan)
{
    const RunResult result = reconstruct(scan, 2);
    return result.error == kRunGeometryError && result.steps == 0 && result.failed_step == 0 &&
           result.window_misses == 0 && result.acc.empty();
}

static void test_shift_rule()
{
    const Scan base = build_scan(small_noise_case(), 1);
    const int64_t u0 = base.header.u0, v0 = base.header.v0;
    const int64_t u_top = int64_t(base.header.nu) << 12, v_top = int64_t(base.header.nv) << 12;

    struct Edge {
        const char* name;
        bool u;
        int64_t origin;
        bool accepted;
    };
    const Edge edges[] = {
        {"u origin 0 accepted", true, 0, true},
        {"u origin -1 refused", true, -1, false},
        {"u origin nu 2^12 - 1 accepted", true, u_top - 1, true},
        {"u origin nu 2^12 refused", true, u_top, false},
        {"v origin 0 accepted", false, 0, true},
        {"v origin -1 refused", false, -1, false},
        {"v origin nv 2^12 - 1 accepted", false, v_top - 1, true},
        {"v origin nv 2^12 refused", false, v_top, false},
    };
    for (const Edge& edge : edges) {
        for (int view : {3, 10}) {
            Scan scan = base;
            int32_t& word = edge.u ? scan.terms[view].du : scan.terms[view].dv;
            word = int32_t(edge.origin - (edge.u ? u0 : v0));
            const bool accepted = scan.valid();
            const RunResult result = reconstruct(scan, 2);
            const bool as_expected = edge.accepted ? accepted && result.error == kRunOk
                                                   : !accepted && refused_before_first_step(scan);
            check(as_expected, edge.name, result.error, edge.accepted ? kRunOk : kRunGeometryError);
        }
    }

    // words past the view count are not checked
    Scan longer = base;
    longer.terms.push_back(ViewTerms());
    longer.terms.back().du = INT32_MIN;
    CHECK_EQ(longer.valid(), true);

    // a check on the low 24 bits would take 0x01000800 for 0x000800, half a sample
    const int32_t wide = 0x01000800;
    const int32_t low24 = int32_t(uint32_t(wide) << 8) >> 8;
    CHECK_EQ(low24, 0x800);
    Scan scan = base;
    scan.terms[5].du = low24;
    CHECK_EQ(scan.valid(), true);
    scan.terms[5].du = wide;
    check(refused_before_first_step(scan), "du 0x01000800 refused before the first step", scan.valid(), 0);
    scan = base;
    scan.terms[5].dv = int32_t(0xFF000800u);
    check(refused_before_first_step(scan), "dv 0xFF000800 refused before the first step", scan.valid(), 0);

    // u0 + du wraps in 32 bits but not in the rule
    scan = base;
    scan.terms[0].du = INT32_MAX;
    check(refused_before_first_step(scan), "du 0x7FFFFFFF refused before the first step", scan.valid(), 0);
}

static void test_shift_adds_exactly()
{
    std::mt19937_64 random(11);
    long long u_wrong = 0, v_wrong = 0, other_wrong = 0;
    for (int n = 0; n < 50000; n++) {
        const ColumnInput in = random_column(random);
        const ColumnOutput out = column_math(in);

        // any shift that keeps the shifted origin in [0, 2^20)
        ColumnInput shifted = in;
        shifted.u_origin = int64_t(random() % (1 << 20));
        shifted.v_origin = int64_t(random() % (1 << 20));
        const int64_t du = shifted.u_origin - in.u_origin, dv = shifted.v_origin - in.v_origin;
        const ColumnOutput moved = column_math(shifted);
        other_wrong += moved.m22 != out.m22 || moved.w16 != out.w16 || moved.geometry_error != out.geometry_error;
        if (out.geometry_error)
            continue;
        u_wrong += moved.u_q != out.u_q + du;
        for (int kz = 0; kz < kTileZ; kz++)
            v_wrong += v_q_at(moved, kz) != v_q_at(out, kz) + dv;
    }
    check(u_wrong == 0, "columns whose u_q moves by other than du", u_wrong, 0);
    check(v_wrong == 0, "voxels whose v_q moves by other than dv", v_wrong, 0);
    CHECK_EQ(other_wrong, 0);
}

static void test_shift_case_keys()
{
    CaseConfig config = small_noise_case();
    config.values["du"] = "0.5";
    config.values["dv"] = "-0.25";
    config.values["du_word.3"] = "0x01000800";
    config.values["dv_word.4"] = "-5";
    config.values["du_word.10"] = "0xFFFFFFFF";
    Scan scan = build_scan(config, 1);
    CHECK_EQ(scan.terms[0].du, 2048);
    CHECK_EQ(scan.terms[0].dv, -1024);
    CHECK_EQ(scan.terms[3].du, 0x01000800);
    CHECK_EQ(scan.terms[3].dv, -1024);
    CHECK_EQ(scan.terms[4].dv, -5);
    CHECK_EQ(scan.terms[10].du, -1);
    const std::vector<uint32_t> words = upload_words(scan);
    CHECK_EQ(words[68 + 4 * 3 + 2], 0x01000800u);
    CHECK_EQ(words[68 + 4 * 4 + 3], 0xFFFFFFFBu);
    CHECK_EQ(words[68 + 4 * 10 + 2], 0xFFFFFFFFu);
    CHECK_EQ(refused_before_first_step(scan), true);

    // profiles on the 2^-12 grid, added to the constant shift
    config = small_noise_case();
    config.values["views"] = "300";
    config.values["shift_profile"] = "extreme";
    scan = build_scan(config, 1);
    int32_t low = INT32_MAX, high = INT32_MIN;
    int distinct = 0;
    for (uint32_t n = 0; n < 300; n++) {
        low = std::min({low, scan.terms[n].du, scan.terms[n].dv});
        high = std::max({high, scan.terms[n].du, scan.terms[n].dv});
        distinct += scan.terms[n].du != scan.terms[n].dv && (n == 0 || scan.terms[n].du != scan.terms[n - 1].du);
    }
    check(low >= -65536 && low < -60000, "lowest extreme shift, 2^-12 sample", low, -65536);
    check(high <= 65536 && high > 60000, "highest extreme shift, 2^-12 sample", high, 65536);
    CHECK_EQ(distinct > 290, true);
    config.values["shift_seed"] = "2";
    CHECK_EQ(build_scan(config, 1).terms[7].du != scan.terms[7].du, true);

    config = small_noise_case();
    config.values["shift_profile"] = "calibration";
    config.values["du"] = "1";
    scan = build_scan(config, 1);
    const double beta = view_angle(2, 11);
    CHECK_EQ(scan.terms[2].du, 4096 + std::llround((2.5 * std::sin(beta + 0.4) + 0.6 * std::cos(2 * beta)) * 4096));
    CHECK_EQ(scan.terms[2].dv, std::llround((-1.75 * std::cos(beta - 0.3) + 0.4 * std::sin(3 * beta)) * 4096));
}

static void test_shifted_tiled_equals_loop()
{
    CaseConfig config = small_noise_case();
    config.values["shift_profile"] = "extreme";
    config.values["u0"] = "31.5";
    const Scan scan = build_scan(config, 1);
    CHECK_EQ(scan.valid(), true);
    const RunResult tiled = reconstruct(scan, 3);
    CHECK_EQ(tiled.error, kRunOk);
    CHECK_EQ(tiled.window_misses, 0);
    check_against_loops(scan, tiled);
}

// check values of the frame and volume CRC, as zlib gives them for the little-endian bytes
static void test_crc32()
{
    CHECK_EQ(~crc32_update(0xFFFFFFFFu, 0x00000000u), 0x2144DF1Cu);
    CHECK_EQ(~crc32_update(0xFFFFFFFFu, 0x04030201u), 0xB63CFBCDu);

    Header header{};
    header.nx = 32;
    header.ny = 32;
    header.nz = 32;
    RunResult result;
    result.volume.assign(32 * 32 * 32, 0);
    result.tile_done = {1, 0};
    for (size_t index = 0; index < result.volume.size(); index++)
        result.volume[index] = int16_t(index * 7);
    uint32_t state = 0xFFFFFFFFu;
    for (int k = 0; k < 16; k++)
        for (int j = 0; j < 32; j++)
            for (int i = 0; i < 32; i += 2) {
                const size_t index = voxel_index(header, i, j, k);
                state = crc32_update(state, uint16_t(result.volume[index]) | uint32_t(uint16_t(result.volume[index + 1])) << 16);
            }
    const VolumeChecksum checksum = volume_checksum(header, result);
    CHECK_EQ(checksum.words, 8192u);
    CHECK_EQ(checksum.crc, ~state);
}

int main(int argc, char** argv)
{
    // a wrong hand-checked value, which must make the run fail
    if (argc == 2 && std::string(argv[1]) == "--plant")
        planted = 1;
    else if (argc != 1) {
        std::fprintf(stderr, "usage: model_test [--plant]\n");
        return 2;
    }

    test_rounding();
    test_seed();
    test_column_by_hand();
    test_column_errors();
    test_column_against_double();
    test_voxel_by_hand();
    test_window_rule();
    test_upload_layout();
    test_axis_rule();
    test_header_field_range();
    test_window_origin_range();
    test_tiled_equals_loop();
    test_zero_shifts_as_release_1_0();
    test_shift_rule();
    test_shift_adds_exactly();
    test_shift_case_keys();
    test_shifted_tiled_equals_loop();
    test_window_error_run();
    test_phantom_reconstructs();
    test_crc32();
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? EXIT_SUCCESS : EXIT_FAILURE;
}
