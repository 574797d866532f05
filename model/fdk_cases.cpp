#include "fdk_fixed.h"
#include "reference.h"
#include "scan.h"

#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <stdexcept>
#include <string>
#include <sys/stat.h>

using namespace fdk;

static double seconds_since(std::chrono::steady_clock::time_point start)
{
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

static double report_accuracy(const Scan& scan, const ScanGeometry& exact, const RunResult& result, int threads)
{
    const auto start = std::chrono::steady_clock::now();
    const Header& h = scan.header;
    const std::vector<double> a_double = backproject_double(scan, exact, threads);
    const Accuracy accuracy = compare_to_double(h, result.volume, a_double);

    const size_t i = accuracy.largest_index % h.nx;
    const size_t j = (accuracy.largest_index / h.nx) % h.ny;
    const size_t k = accuracy.largest_index / (size_t(h.nx) * h.ny);
    std::printf("double backprojection %.1f s\n", seconds_since(start));
    std::printf("voxels inside the reconstruction circle %zu\n", accuracy.inside);
    std::printf("within one output step %zu (%.4f %%)\n", accuracy.within_one, 100.0 * accuracy.fraction());
    std::printf("largest |out - out_double| %.3f at voxel (%zu, %zu, %zu), out %d, out_double %.3f\n",
                accuracy.largest, i, j, k, int(result.volume[accuracy.largest_index]),
                a_double[accuracy.largest_index] * h.out_mul / std::ldexp(1.0, int(h.out_shift)));
    std::printf("mean out - out_double %.4f\n", accuracy.mean);
    for (int b = 0; b < 7; b++)
        std::printf("  |difference| %-10s %10zu  %8.4f %%\n", kHistogramLabels[b], accuracy.histogram[b],
                    100.0 * double(accuracy.histogram[b]) / double(accuracy.inside));
    return 100.0 * accuracy.fraction();
}

int main(int argc, char** argv)
{
    std::string config_path, directory;
    int threads = 1;
    bool accuracy = false;
    double required = -1;
    for (int a = 1; a < argc; a++) {
        if (!std::strcmp(argv[a], "--threads") && a + 1 < argc)
            threads = std::atoi(argv[++a]);
        else if (!std::strcmp(argv[a], "--out") && a + 1 < argc)
            directory = argv[++a];
        else if (!std::strcmp(argv[a], "--accuracy"))
            accuracy = true;
        else if (!std::strcmp(argv[a], "--require") && a + 1 < argc) {
            accuracy = true;
            required = std::atof(argv[++a]);
        }
        else if (config_path.empty() && argv[a][0] != '-')
            config_path = argv[a];
        else {
            config_path.clear();
            break;
        }
    }
    if (config_path.empty()) {
        std::fprintf(stderr, "usage: fdk_cases <case.cfg> [--out directory] [--threads n] [--accuracy] "
                             "[--require percent]\n");
        return 2;
    }

    try {
        const auto start = std::chrono::steady_clock::now();
        const CaseConfig config = load_config(config_path);
        ScanGeometry exact;
        Scan scan = build_scan(config, threads, &exact);
        Header& h = scan.header;
        const double projection_time = seconds_since(start);

        const auto run_start = std::chrono::steady_clock::now();
        RunResult result = reconstruct(scan, threads);
        const double run_time = seconds_since(run_start);

        const OutputScale scale = choose_output_scale(result.acc);
        if (!config.has("out_mul") && !config.has("out_shift")) {
            h.out_mul = scale.out_mul;
            h.out_shift = scale.out_shift;
        }
        scale_volume(h, result);
        if (result.volume.empty())
            result.volume.assign(size_t(h.nx) * h.ny * h.nz, 0);

        std::printf("%s: %ux%ux%u voxels, %u views, %ux%u detector, R6 %u, u0 %d, v0 %d\n", config.name.c_str(),
                    h.nx, h.ny, h.nz, h.n_views, h.nu, h.nv, h.r6, h.u0, h.v0);
        std::printf("run error %d, steps %llu, window misses %llu, interior geometry flags %llu\n",
                    int(result.error), (unsigned long long)result.steps,
                    (unsigned long long)result.window_misses,
                    (unsigned long long)result.interior_geometry_flags);
        std::printf("largest accumulator %d, out_mul %u, out_shift %u, largest output %d\n", scale.acc_max,
                    h.out_mul, h.out_shift,
                    int(scale_output(uint32_t(scale.acc_max), h.out_mul, h.out_shift)));
        const VolumeChecksum checksum = volume_checksum(h, result);
        std::printf("volume checksum 0x%08x over %u words\n", checksum.crc, checksum.words);
        std::printf("projections %.1f s, fixed-point run %.1f s\n", projection_time, run_time);

        if (!directory.empty()) {
            mkdir(directory.c_str(), 0777);
            write_memh(directory + "/upload.memh", upload_words(scan));
            write_memh(directory + "/volume.memh", volume_words(result.volume));
            const VolumeChecksum checksum = volume_checksum(h, result);
            write_memh(directory + "/checksum.memh", {checksum.crc, checksum.words});
            write_memh(directory + "/expect.memh",
                       {uint32_t(result.window_misses), uint32_t(result.error), h.nx, h.ny, h.nz, h.n_views});
        }
        double within = -1;
        if (accuracy && result.error == kRunOk)
            within = report_accuracy(scan, exact, result, threads);
        std::printf("total %.1f s\n", seconds_since(start));
        if (required >= 0) {
            const bool met = result.error == kRunOk && result.window_misses == 0 && within >= required;
            std::printf("%s: %.4f %% within one step against %.4f %% required, run error %d, window misses %llu\n",
                        met ? "pass" : "FAIL", within, required, int(result.error),
                        (unsigned long long)result.window_misses);
            if (!met)
                return 1;
        }
    } catch (const std::exception& error) {
        std::fprintf(stderr, "fdk_cases: %s\n", error.what());
        return 1;
    }
    return 0;
}
