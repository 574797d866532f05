#include "fdk_fixed.h"
#include "phantom.h"
#include "reference.h"
#include "scan.h"

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <stdexcept>
#include <string>
#include <thread>

using namespace fdk;

namespace {

enum Step { kAngle, kReciprocal, kWeight, kU, kV, kRows, kBlend, kContrib, kSteps };

const char* const kStepNames[kSteps] = {"angle terms c, s", "reciprocal m22", "weight W16", "u_q", "v_q",
                                        "r0, r1",           "val",            "contrib"};

double round_half_up(double x)
{
    return std::floor(x + 0.5);
}

struct Variant {
    bool exact[kSteps] = {};
};

// the fixed reciprocal of a depth Dq in 2^-23 voxel, m * 2^22
int64_t fixed_magnification(int64_t r6, int64_t Dq)
{
    const int e = most_significant_bit(Dq);
    const int64_t dn = e >= 23 ? Dq >> (e - 23) : Dq << 1;
    const int64_t y0 = seed(int((dn >> 13) & 1023));
    const int64_t e1 = rnd((int64_t(1) << 41) - dn * y0, 10);
    const int64_t y1 = rnd(y0 * e1, 17);
    return rnd(r6 * y1, e - 9);
}

// the voxel arithmetic again, each rounding replaceable by the exact value; with none replaced it must
// match the model bit for bit, which every run checks
double voxel_sum(const Scan& scan, const ScanGeometry& exact_geometry, const Variant& variant, int i, int j,
                 int k)
{
    const Header& h = scan.header;
    const int x2 = 2 * i - int(h.nx - 1), y2 = 2 * j - int(h.ny - 1);
    const int z2_first = 2 * (k - k % kTileZ) - int(h.nz - 1);
    const int kz = k % kTileZ;
    double sum = 0;

    for (int view = 0; view < int(h.n_views); view++) {
        // angle terms and the column projections in 2^-23 voxel
        double c, s;
        if (variant.exact[kAngle]) {
            c = std::cos(view_angle(view, int(h.n_views))) * 4194304.0;
            s = std::sin(view_angle(view, int(h.n_views))) * 4194304.0;
        } else {
            c = scan.terms[view].c;
            s = scan.terms[view].s;
        }
        const double dq = x2 * c + y2 * s;
        const double tq = y2 * c - x2 * s;

        // magnification in 2^-22
        double m22;
        if (variant.exact[kReciprocal]) {
            const double radius = variant.exact[kAngle] ? exact_geometry.radius : h.r6 / 64.0;
            m22 = radius / (radius - dq / 8388608.0) * 4194304.0;
        } else {
            const int64_t Dq = std::llround(double(int64_t(h.r6) << 17) - dq);
            m22 = double(fixed_magnification(h.r6, Dq));
        }
        const bool integral = !variant.exact[kAngle] && !variant.exact[kReciprocal];

        // m22 tq reaches 2^55, beyond the exact range of a double, so it is rounded in integers
        const double w16 = variant.exact[kWeight] ? m22 * m22 / 268435456.0 : round_half_up(m22 * m22 / 268435456.0);
        double u_offset;
        if (variant.exact[kU])
            u_offset = m22 * tq / 8589934592.0;
        else if (integral)
            u_offset = double(rnd(int64_t(m22) * int64_t(tq), 33));
        else
            u_offset = round_half_up(m22 * tq / 8589934592.0);
        const double u_q = double(u_origin(h, scan.terms[view])) + u_offset;
        const double v23 = double(v_origin(h, scan.terms[view]) << 11) + m22 * z2_first + kz * 2.0 * m22;
        const double v_q = variant.exact[kV] ? v23 / 2048.0 : std::floor((v23 + 1024.0) / 2048.0);

        // taps and blend
        const double ui = std::floor(u_q / 4096.0), vi = std::floor(v_q / 4096.0);
        const double fu = u_q - ui * 4096.0, fv = v_q - vi * 4096.0;
        auto tap = [&](double column, double row) -> double {
            if (column < 0 || column >= h.nu || row < 0 || row >= h.nv)
                return 0.0;
            return scan.sample(view, int(column), int(row));
        };
        const double s00 = tap(ui, vi), s10 = tap(ui + 1, vi), s01 = tap(ui, vi + 1), s11 = tap(ui + 1, vi + 1);
        const double h0 = s00 * 4096.0 + fu * (s10 - s00);
        const double h1 = s01 * 4096.0 + fu * (s11 - s01);
        const double r0 = variant.exact[kRows] ? h0 / 2048.0 : round_half_up(h0 / 2048.0);
        const double r1 = variant.exact[kRows] ? h1 / 2048.0 : round_half_up(h1 / 2048.0);
        const double blend = fv * (r1 - r0) / 4096.0;
        const double val = r0 + (variant.exact[kBlend] ? blend : round_half_up(blend));
        const double contrib = val * w16 / 2048.0;
        sum += variant.exact[kContrib] ? contrib : round_half_up(contrib);
    }
    return sum;
}

// the same steps at other widths: angle terms, magnification, detector position fraction bits and the
// fraction bits of the blend, with m rounded from the exact reciprocal
struct Widths {
    int angle = 17;
    int magnification = 17;
    int position = 12;
    bool round_v = false;
    int blend = 1;
};

double round_to(double x, int bits)
{
    return std::floor(std::ldexp(x, bits) + 0.5) / std::ldexp(1.0, bits);
}

double voxel_sum_widths(const Scan& scan, const Widths& widths, int i, int j, int k)
{
    const Header& h = scan.header;
    const double x = (2 * i - int(h.nx - 1)) / 2.0, y = (2 * j - int(h.ny - 1)) / 2.0;
    const double z = (2 * k - int(h.nz - 1)) / 2.0;
    const double radius = h.r6 / 64.0;
    const double grid = std::ldexp(1.0, widths.position);
    double sum = 0;

    for (int view = 0; view < int(h.n_views); view++) {
        const double c = round_to(std::cos(view_angle(view, int(h.n_views))), widths.angle);
        const double s = round_to(std::sin(view_angle(view, int(h.n_views))), widths.angle);
        const double m = round_to(radius / (radius - (x * c + y * s)), widths.magnification);
        const double w = round_to(m * m, 16);
        const double u0 = u_origin(h, scan.terms[view]) / 4096.0, v0 = v_origin(h, scan.terms[view]) / 4096.0;
        const double u = u0 + round_to(m * (y * c - x * s), widths.position);
        const double v = widths.round_v ? round_to(v0 + m * z, widths.position)
                                        : std::floor((v0 + m * z) * grid) / grid;

        const double ui = std::floor(u), vi = std::floor(v);
        const double fu = u - ui, fv = v - vi;
        auto tap = [&](double column, double row) -> double {
            if (column < 0 || column >= h.nu || row < 0 || row >= h.nv)
                return 0.0;
            return scan.sample(view, int(column), int(row));
        };
        const double s00 = tap(ui, vi), s10 = tap(ui + 1, vi), s01 = tap(ui, vi + 1), s11 = tap(ui + 1, vi + 1);
        const double r0 = round_to(s00 + fu * (s10 - s00), widths.blend);
        const double r1 = round_to(s01 + fu * (s11 - s01), widths.blend);
        const double val = r0 + round_to(fv * (r1 - r0), widths.blend);
        sum += round_to(val * w * 64.0, 0);
    }
    return sum;
}

// a bit-exact candidate for wider arithmetic: angle terms with `angle` fraction bits, the depth normalized
// to `normal` bits, the 1024-entry seed followed by `newton` Newton steps, m with `magnification` fraction
// bits and detector positions with `position` fraction bits
struct Candidate {
    int angle = 23;
    int normal = 24;
    int newton = 2;
    int magnification = 24;
    int position = 16;
    bool round_v = true;
};

using Wide = __int128;

Wide wide_rnd(Wide x, int n)
{
    if (n <= 0)
        return x << -n;
    return (x + (Wide(1) << (n - 1))) >> n;
}

double voxel_sum_candidate(const Scan& scan, const Candidate& w, int i, int j, int k)
{
    const Header& h = scan.header;
    const Wide x2 = 2 * i - int(h.nx - 1), y2 = 2 * j - int(h.ny - 1);
    const Wide z2_first = 2 * (k - k % kTileZ) - int(h.nz - 1);
    const int kz = k % kTileZ;
    const Wide limit = (Wide(1) << w.angle) - 1;
    const int fraction = 30;
    double sum = 0;

    for (int view = 0; view < int(h.n_views); view++) {
        // terms and projections in 2^-(angle + 1) voxel
        const Wide c = std::clamp<Wide>(std::llround(std::cos(view_angle(view, int(h.n_views))) * std::ldexp(1.0, w.angle)), -limit, limit);
        const Wide s = std::clamp<Wide>(std::llround(std::sin(view_angle(view, int(h.n_views))) * std::ldexp(1.0, w.angle)), -limit, limit);
        const Wide dq = x2 * c + y2 * s;
        const Wide tq = y2 * c - x2 * s;
        const Wide Dq = (Wide(h.r6) << (w.angle + 1 - 6)) - dq;

        // normalize and take the reciprocal, y in 2^-fraction of 2^(normal-1) / dn
        int e = 0;
        while ((Wide(1) << (e + 1)) <= Dq)
            e++;
        const int top = w.normal - 1;
        const Wide dn = e >= top ? Dq >> (e - top) : Dq << (top - e);
        Wide y = Wide(seed(int((dn >> (top - 10)) & 1023))) << (fraction - 17);
        for (int step = 0; step < w.newton; step++) {
            const Wide p = dn * y;
            const Wide correction = wide_rnd((Wide(1) << (top + fraction + 1)) - p, top);
            y = wide_rnd(y * correction, fraction);
        }

        // m = R / D with D = dn 2^(e - top - angle - 1) and R = R6 2^-6
        const int shift = fraction + 5 + e - w.angle - w.magnification;
        const Wide m = wide_rnd(Wide(h.r6) * y, shift);
        const Wide w16 = wide_rnd(m * m, 2 * w.magnification - 16);
        const Wide u_q = (Wide(u_origin(h, scan.terms[view])) << (w.position - 12)) + wide_rnd(m * tq, w.magnification + w.angle + 1 - w.position);
        const Wide v_m = (Wide(v_origin(h, scan.terms[view])) << (w.magnification + 1 - 12)) + m * z2_first + 2 * m * kz;
        const Wide v_q = w.round_v ? wide_rnd(v_m, w.magnification + 1 - w.position)
                                   : v_m >> (w.magnification + 1 - w.position);

        // gather and blend with position fraction bits
        const Wide mask = (Wide(1) << w.position) - 1;
        const Wide ui = u_q >> w.position, vi = v_q >> w.position;
        const Wide fu = u_q & mask, fv = v_q & mask;
        auto tap = [&](Wide column, Wide row) -> Wide {
            if (column < 0 || column >= Wide(h.nu) || row < 0 || row >= Wide(h.nv))
                return 0;
            return scan.sample(view, int(column), int(row));
        };
        const Wide s00 = tap(ui, vi), s10 = tap(ui + 1, vi), s01 = tap(ui, vi + 1), s11 = tap(ui + 1, vi + 1);
        const Wide r0 = wide_rnd((s00 << w.position) + fu * (s10 - s00), w.position - 1);
        const Wide r1 = wide_rnd((s01 << w.position) + fu * (s11 - s01), w.position - 1);
        const Wide val = r0 + wide_rnd(fv * (r1 - r0), w.position);
        sum += double(wide_rnd(val * w16, 11));
    }
    return sum;
}

struct Outcome {
    size_t inside = 0;
    size_t within_one = 0;
    size_t mismatches = 0;
    double largest = 0;
};

}

int main(int argc, char** argv)
{
    if (argc < 2) {
        std::fprintf(stderr, "usage: fdk_ablation <case.cfg> [threads] [slice stride] "
                             "[angle,m,position,round_v,blend | c:angle,normal,newton,m,position,round_v ...]\n");
        return 2;
    }
    const int threads = argc > 2 ? std::atoi(argv[2]) : 1;
    const int stride = argc > 3 ? std::atoi(argv[3]) : 1;

    try {
        const auto start = std::chrono::steady_clock::now();
        const CaseConfig config = load_config(argv[1]);
        ScanGeometry exact;
        Scan scan = build_scan(config, threads, &exact);
        Header& h = scan.header;
        RunResult result = reconstruct(scan, threads);
        if (result.error != kRunOk)
            throw std::runtime_error("the fixed-point run failed");
        const OutputScale scale = choose_output_scale(result.acc);
        h.out_mul = scale.out_mul;
        h.out_shift = scale.out_shift;
        scale_volume(h, result);
        const std::vector<double> a_double = backproject_double(scan, exact, threads);
        const double out_scale = h.out_mul / std::ldexp(1.0, int(h.out_shift));
        std::printf("%s: out_mul %u, out_shift %u, every %d-th slice\n", config.name.c_str(), h.out_mul,
                    h.out_shift, stride);

        // single steps exact, then every step exact but one
        std::vector<std::pair<std::string, std::function<double(int, int, int)>>> variants;
        auto add_steps = [&](const std::string& name, const Variant& variant) {
            variants.push_back({name, [&scan, &exact, variant](int i, int j, int k) {
                                    return voxel_sum(scan, exact, variant, i, j, k);
                                }});
        };
        add_steps("specified arithmetic", Variant());
        if (argc <= 4) {
            for (int step = 0; step < kSteps; step++) {
                Variant variant;
                variant.exact[step] = true;
                add_steps(std::string("exact ") + kStepNames[step], variant);
            }
            Variant everything;
            for (bool& flag : everything.exact)
                flag = true;
            add_steps("every step exact", everything);
            for (int step = 0; step < kSteps; step++) {
                Variant variant = everything;
                variant.exact[step] = false;
                add_steps(std::string("only ") + kStepNames[step] + " rounded", variant);
            }
        }

        // other widths, given as angle,m,position,round_v,blend
        for (int a = 4; a < argc; a++) {
            if (argv[a][0] == 'c')
                continue;
            Widths widths;
            int round_v = 0;
            if (std::sscanf(argv[a], "%d,%d,%d,%d,%d", &widths.angle, &widths.magnification, &widths.position,
                            &round_v, &widths.blend) != 5)
                throw std::runtime_error(std::string("bad widths ") + argv[a]);
            widths.round_v = round_v != 0;
            variants.push_back({std::string("widths ") + argv[a], [&scan, widths](int i, int j, int k) {
                                    return voxel_sum_widths(scan, widths, i, j, k);
                                }});
        }

        // bit-exact candidates, given as c:angle,normal,newton,m,position,round_v
        for (int a = 4; a < argc; a++) {
            if (argv[a][0] != 'c')
                continue;
            Candidate candidate;
            int round_v = 1;
            if (std::sscanf(argv[a], "c:%d,%d,%d,%d,%d,%d", &candidate.angle, &candidate.normal, &candidate.newton,
                            &candidate.magnification, &candidate.position, &round_v) != 6)
                throw std::runtime_error(std::string("bad candidate ") + argv[a]);
            candidate.round_v = round_v != 0;
            variants.push_back({std::string("candidate ") + argv[a], [&scan, candidate](int i, int j, int k) {
                                    return voxel_sum_candidate(scan, candidate, i, j, k);
                                }});
        }

        for (size_t v = 0; v < variants.size(); v++) {
            const auto& evaluate = variants[v].second;
            std::vector<Outcome> partial(std::max(threads, 1));
            std::atomic<int> next{0};
            auto work = [&](int worker) {
                Outcome& outcome = partial[worker];
                for (int k = stride * next++; k < int(h.nz); k = stride * next++) {
                    for (int j = 0; j < int(h.ny); j++) {
                        for (int i = 0; i < int(h.nx); i++) {
                            if (!inside_circle(h, i, j))
                                continue;
                            const size_t index = voxel_index(h, i, j, k);
                            const double sum = evaluate(i, j, k);
                            const double scaled = std::clamp(round_half_up(sum * out_scale), -32768.0, 32767.0);
                            if (v == 0 && scaled != result.volume[index])
                                outcome.mismatches++;
                            const double difference = std::fabs(scaled - a_double[index] * out_scale);
                            outcome.inside++;
                            outcome.within_one += difference <= 1.0;
                            outcome.largest = std::max(outcome.largest, difference);
                        }
                    }
                }
            };
            std::vector<std::thread> pool;
            for (int t = 1; t < std::max(threads, 1); t++)
                pool.emplace_back(work, t);
            work(0);
            for (std::thread& thread : pool)
                thread.join();
            Outcome total;
            for (const Outcome& outcome : partial) {
                total.inside += outcome.inside;
                total.within_one += outcome.within_one;
                total.mismatches += outcome.mismatches;
                total.largest = std::max(total.largest, outcome.largest);
            }
            std::printf("%-34s within one %.4f %%, largest %.3f", variants[v].first.c_str(),
                        100.0 * double(total.within_one) / double(total.inside), total.largest);
            if (v == 0)
                std::printf(", %zu voxels differ from the fixed-point model", total.mismatches);
            std::printf("\n");
            std::fflush(stdout);
            if (v == 0 && total.mismatches != 0)
                throw std::runtime_error("the copy of the arithmetic no longer matches the model");
        }
        std::printf("time %.1f s\n", std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count());
    } catch (const std::exception& error) {
        std::fprintf(stderr, "fdk_ablation: %s\n", error.what());
        return 1;
    }
    return 0;
}
