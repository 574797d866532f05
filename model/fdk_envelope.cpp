#include "fdk_fixed.h"
#include "phantom.h"
#include "scan.h"

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <climits>
#include <cstdlib>
#include <cstring>
#include <mutex>
#include <stdexcept>
#include <string>
#include <thread>

using namespace fdk;

namespace {

struct Worst {
    int size = 0;
    int tile = -1;
    int view = -1;
};

struct Envelope {
    uint64_t windows = 0;
    uint64_t fit = 0;
    uint64_t window_errors = 0;
    uint64_t geometry_errors = 0;
    Worst columns, rows;
    Worst exact_columns, exact_rows;
    Worst bare_columns, bare_rows;
    int64_t u_excursion = INT64_MIN;
    int64_t v_excursion = INT64_MIN;
    uint64_t interior_flags = 0;
    int32_t u_low = INT32_MAX, u_high = INT32_MIN;
    int32_t v_low = INT32_MAX, v_high = INT32_MIN;

    bool origins_fit() const { return u_low >= -512 && u_high <= 511 && v_low >= -512 && v_high <= 511; }
};

void keep(Worst& worst, int size, int tile, int view)
{
    if (size > worst.size) {
        worst.size = size;
        worst.tile = tile;
        worst.view = view;
    }
}

void merge(Worst& into, const Worst& from)
{
    keep(into, from.size, from.tile, from.view);
}

Envelope survey(const Scan& scan, const ScanGeometry& exact, int threads)
{
    const Header& h = scan.header;
    const int tiles_x = int(h.nx) / kTileX, tiles_y = int(h.ny) / kTileY;
    const int tiles = tile_count(h);
    Envelope total;
    std::mutex lock;
    std::atomic<int> next{0};

    auto work = [&]() {
        Envelope local;
        for (int tile = next++; tile < tiles; tile = next++) {
            const int tx = tile % tiles_x, ty = (tile / tiles_x) % tiles_y, tz = tile / (tiles_x * tiles_y);
            const TileBase base = tile_base(h, tx, ty, tz);
            for (int view = 0; view < int(h.n_views); view++) {
                const ViewTerms& terms = scan.terms[view];
                const Window window = bound_window(h, terms, base);
                local.windows++;
                if (window.status == kRunGeometryError) {
                    local.geometry_errors++;
                    continue;
                }
                local.fit += window.status == kRunOk;
                local.window_errors += window.status == kRunWindowError;
                keep(local.columns, window.columns(), tile, view);
                keep(local.rows, window.rows(), tile, view);
                local.u_low = std::min(local.u_low, window.u_org);
                local.u_high = std::max(local.u_high, window.u_org);
                local.v_low = std::min(local.v_low, window.v_org);
                local.v_high = std::max(local.v_high, window.v_org);

                // fixed-point span of the bilinear taps without margin
                keep(local.bare_columns, int(floor_shift(window.umax, 12) + 2 - floor_shift(window.umin, 12)),
                     tile, view);
                keep(local.bare_rows, int(floor_shift(window.vmax, 12) + 2 - floor_shift(window.vmin, 12)),
                     tile, view);

                // the same span from the exact corners
                const double beta = view_angle(view, int(h.n_views));
                const double c = std::cos(beta), s = std::sin(beta);
                const double u0 = exact.u0 + terms.du / 4096.0, v0 = exact.v0 + terms.dv / 4096.0;
                double umin = 1e30, umax = -1e30, vmin = 1e30, vmax = -1e30;
                for (int cy : {0, kTileY - 1}) {
                    for (int cx : {0, kTileX - 1}) {
                        const double x = (base.x2 + 2 * cx) / 2.0, y = (base.y2 + 2 * cy) / 2.0;
                        const double m = exact.radius / (exact.radius - (x * c + y * s));
                        const double u = u0 + m * (y * c - x * s);
                        umin = std::min(umin, u);
                        umax = std::max(umax, u);
                        for (int kz : {0, kTileZ - 1}) {
                            const double v = v0 + m * (base.z2 + 2 * kz) / 2.0;
                            vmin = std::min(vmin, v);
                            vmax = std::max(vmax, v);
                        }
                    }
                }
                keep(local.exact_columns, int(std::floor(umax) + 2 - std::floor(umin)), tile, view);
                keep(local.exact_rows, int(std::floor(vmax) + 2 - std::floor(vmin)), tile, view);

                // interior columns beyond the corner hull
                for (int cy = 0; cy < kTileY; cy++) {
                    for (int cx = 0; cx < kTileX; cx++) {
                        ColumnInput in;
                        in.x2 = base.x2 + 2 * cx;
                        in.y2 = base.y2 + 2 * cy;
                        in.z2_first = base.z2;
                        in.c = terms.c;
                        in.s = terms.s;
                        in.r6 = h.r6;
                        in.u_origin = u_origin(h, terms);
                        in.v_origin = v_origin(h, terms);
                        const ColumnOutput column = column_math(in);
                        local.interior_flags += column.geometry_error;
                        local.u_excursion = std::max({local.u_excursion, window.umin - column.u_q,
                                                      column.u_q - window.umax});
                        const int64_t top = v_q_at(column, 0), bottom = v_q_at(column, kTileZ - 1);
                        local.v_excursion = std::max({local.v_excursion, window.vmin - std::min(top, bottom),
                                                      std::max(top, bottom) - window.vmax});
                    }
                }
            }
        }
        std::lock_guard<std::mutex> guard(lock);
        total.windows += local.windows;
        total.fit += local.fit;
        total.window_errors += local.window_errors;
        total.geometry_errors += local.geometry_errors;
        total.interior_flags += local.interior_flags;
        merge(total.columns, local.columns);
        merge(total.rows, local.rows);
        merge(total.exact_columns, local.exact_columns);
        merge(total.exact_rows, local.exact_rows);
        merge(total.bare_columns, local.bare_columns);
        merge(total.bare_rows, local.bare_rows);
        total.u_excursion = std::max(total.u_excursion, local.u_excursion);
        total.v_excursion = std::max(total.v_excursion, local.v_excursion);
        total.u_low = std::min(total.u_low, local.u_low);
        total.u_high = std::max(total.u_high, local.u_high);
        total.v_low = std::min(total.v_low, local.v_low);
        total.v_high = std::max(total.v_high, local.v_high);
    };
    std::vector<std::thread> pool;
    for (int t = 1; t < std::max(threads, 1); t++)
        pool.emplace_back(work);
    work();
    for (std::thread& thread : pool)
        thread.join();
    return total;
}

std::string where(const Header& h, const Worst& worst)
{
    if (worst.tile < 0)
        return "";
    const int tiles_x = int(h.nx) / kTileX, tiles_y = int(h.ny) / kTileY;
    const int tx = worst.tile % tiles_x, ty = (worst.tile / tiles_x) % tiles_y;
    const int tz = worst.tile / (tiles_x * tiles_y);
    char text[96];
    std::snprintf(text, sizeof text, " (view %d, tile x %d, y %d, z %d)", worst.view, kTileX * tx, kTileY * ty,
                  kTileZ * tz);
    return text;
}

struct Outcome {
    bool valid = false;
    Envelope envelope;
    bool ran = false;
    RunResult result;
};

Outcome examine(CaseConfig config, double radius, double shift_u, double shift_v, bool full_run, int threads)
{
    if (radius > 0)
        config.values["radius"] = std::to_string(radius);
    const double u0 = config.number("u0", (config.integer("nu", 64) - 1) / 2.0) + shift_u;
    const double v0 = config.number("v0", (config.integer("nv", 64) - 1) / 2.0) + shift_v;
    char text[32];
    std::snprintf(text, sizeof text, "%.6f", u0);
    config.values["u0"] = text;
    std::snprintf(text, sizeof text, "%.6f", v0);
    config.values["v0"] = text;

    // window bounds do not depend on the samples
    if (!full_run)
        config.values["phantom"] = "noise";

    ScanGeometry exact;
    const Scan scan = build_scan(config, threads, &exact);
    const Header& h = scan.header;
    std::printf("%s: R %.3f (R6 %u), u0 %.3f, v0 %.3f, %ux%ux%u voxels, %u views, %ux%u detector\n",
                config.name.c_str(), exact.radius, h.r6, exact.u0, exact.v0, h.nx, h.ny, h.nz, h.n_views, h.nu,
                h.nv);

    Outcome outcome;
    int32_t du_low = INT32_MAX, du_high = INT32_MIN, dv_low = INT32_MAX, dv_high = INT32_MIN;
    for (const ViewTerms& terms : scan.terms) {
        du_low = std::min(du_low, terms.du);
        du_high = std::max(du_high, terms.du);
        dv_low = std::min(dv_low, terms.dv);
        dv_high = std::max(dv_high, terms.dv);
    }
    outcome.valid = scan.valid();
    std::printf("  shifts du from %.4f to %.4f, dv from %.4f to %.4f samples, header and shifted axis rules %s\n",
                du_low / 4096.0, du_high / 4096.0, dv_low / 4096.0, dv_high / 4096.0,
                outcome.valid ? "pass" : "fail");
    const Envelope& e = outcome.envelope = survey(scan, exact, threads);
    std::printf("  tile-view windows %llu, fit %llu, window errors %llu, geometry errors %llu\n",
                (unsigned long long)e.windows, (unsigned long long)e.fit, (unsigned long long)e.window_errors,
                (unsigned long long)e.geometry_errors);
    std::printf("  worst window after bounding %d x %d, columns%s, rows%s\n", e.columns.size, e.rows.size,
                where(h, e.columns).c_str(), where(h, e.rows).c_str());
    std::printf("  worst tap span, fixed point, no margin %d x %d\n", e.bare_columns.size, e.bare_rows.size);
    std::printf("  worst tap span, double precision, no margin %d x %d\n", e.exact_columns.size,
                e.exact_rows.size);
    std::printf("  largest interior excursion beyond the corner hull: u %lld, v %lld (2^-12 sample, margin %lld)\n",
                (long long)e.u_excursion, (long long)e.v_excursion, (long long)kMargin);
    std::printf("  interior geometry flags %llu\n", (unsigned long long)e.interior_flags);
    std::printf("  window origins u_org from %d to %d, v_org from %d to %d (lane ports take -512 to 511)\n",
                e.u_low, e.u_high, e.v_low, e.v_high);

    if (full_run) {
        outcome.ran = true;
        outcome.result = reconstruct(scan, threads);
        std::printf("  full run: error %d, steps %llu of %llu, window misses %llu\n", int(outcome.result.error),
                    (unsigned long long)outcome.result.steps,
                    (unsigned long long)tile_count(h) * group_count(h),
                    (unsigned long long)outcome.result.window_misses);
    }
    std::fflush(stdout);
    return outcome;
}

int failures = 0;

void expect(bool condition, const std::string& what)
{
    std::printf("  %s: %s\n", condition ? "pass" : "FAIL", what.c_str());
    failures += !condition;
}

}

int main(int argc, char** argv)
{
    std::string config_path, expected;
    int threads = 1;
    bool full_run = false;
    double radius = 0, shifts = 0;
    for (int a = 1; a < argc; a++) {
        if (!std::strcmp(argv[a], "--threads") && a + 1 < argc)
            threads = std::atoi(argv[++a]);
        else if (!std::strcmp(argv[a], "--radius") && a + 1 < argc)
            radius = std::atof(argv[++a]);
        else if (!std::strcmp(argv[a], "--shifts") && a + 1 < argc)
            shifts = std::atof(argv[++a]);
        else if (!std::strcmp(argv[a], "--expect") && a + 1 < argc)
            expected = argv[++a];
        else if (!std::strcmp(argv[a], "--full-run"))
            full_run = true;
        else if (config_path.empty() && argv[a][0] != '-')
            config_path = argv[a];
        else {
            config_path.clear();
            break;
        }
    }
    if (config_path.empty() || (expected != "" && expected != "fit" && expected != "window-error")) {
        std::fprintf(stderr, "usage: fdk_envelope <case.cfg> [--radius R] [--shifts d] [--threads n] [--full-run] "
                             "[--expect fit|window-error]\n");
        return 2;
    }

    try {
        const auto start = std::chrono::steady_clock::now();
        const CaseConfig config = load_config(config_path);
        const Outcome base = examine(config, radius, 0, 0, full_run, threads);
        const Envelope& e = base.envelope;

        if (expected == "fit") {
            expect(base.valid, "scan passes the header and shifted axis rules");
            expect(e.geometry_errors == 0 && e.window_errors == 0, "every window fits 64 x 32");
            expect(e.interior_flags == 0, "no interior geometry flag");
            expect(e.u_excursion <= kMargin && e.v_excursion <= kMargin, "interior excursion within the margin");
            expect(e.origins_fit(), "window origins fit 10 bits signed");
            if (base.ran)
                expect(base.result.error == kRunOk && base.result.window_misses == 0,
                       "full run ends without error and without window misses");
        } else if (expected == "window-error") {
            expect(e.geometry_errors == 0 && e.window_errors > 0, "some windows do not fit, no geometry error");
            expect(e.origins_fit(), "window origins fit 10 bits signed");
            if (base.ran)
                expect(base.result.error == kRunWindowError, "full run ends with the window error");
        }

        // shifted detector, the windows move by whole samples and keep their size
        if (shifts != 0) {
            const double moves[4][2] = {{shifts, 0}, {-shifts, 0}, {0, shifts}, {0, -shifts}};
            for (const auto& move : moves) {
                const Outcome shifted = examine(config, radius, move[0], move[1], false, threads);
                const Envelope& s = shifted.envelope;
                expect(s.columns.size == e.columns.size && s.rows.size == e.rows.size &&
                           s.window_errors == e.window_errors && s.geometry_errors == e.geometry_errors,
                       "worst window and error counts unchanged by the shift");
                expect(s.origins_fit(), "shifted window origins fit 10 bits signed");
            }
        }
        std::printf("time %.1f s, %d failed\n",
                    std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count(), failures);
    } catch (const std::exception& error) {
        std::fprintf(stderr, "fdk_envelope: %s\n", error.what());
        return 1;
    }
    return failures == 0 ? 0 : 1;
}
