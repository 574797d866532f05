#include "fdk_fixed.h"
#include "scan.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <stdexcept>
#include <string>
#include <sys/stat.h>

using namespace fdk;

static uint64_t field(int64_t value, int bits)
{
    return uint64_t(value) & ((bits == 64) ? ~uint64_t(0) : ((uint64_t(1) << bits) - 1));
}

struct Field {
    int64_t value;
    int bits;
};

static void write_column_vector(FILE* file, const ColumnInput& in)
{
    const ColumnOutput out = column_math(in);
    const Field fields[] = {
        {in.x2, 10}, {in.y2, 10}, {in.z2_first, 10}, {in.c, 23}, {in.s, 23}, {in.r6, 18},
        {in.u_origin, 32}, {in.v_origin, 32}, {out.dq, 36}, {out.tq, 36}, {out.Dq, 36}, {out.e, 8},
        {out.dn, 24}, {out.y0, 20}, {out.e1, 32}, {out.y1, 32}, {out.m22, 24}, {out.w16, 20},
        {out.u_q, 32}, {out.v23_first, 44}, {out.v23_step, 24}, {out.geometry_error, 4},
    };
    bool first = true;
    for (const Field& f : fields) {
        std::fprintf(file, "%s%0*llx", first ? "" : " ", (f.bits + 3) / 4,
                     (unsigned long long)field(f.value, f.bits));
        first = false;
    }
    std::fprintf(file, "\n");
}

static int column_vectors(const std::string& path, int count, uint64_t seed_value)
{
    FILE* file = std::fopen(path.c_str(), "w");
    if (!file)
        throw std::runtime_error("cannot write " + path);

    // corners of the input ranges
    const int32_t x_values[] = {-255, -1, 1, 255};
    const int32_t one = (1 << 22) - 1, diagonal = 2965821;
    const int32_t terms[][2] = {{one, 0}, {0, one}, {-one, 0}, {0, -one},
                                {diagonal, diagonal}, {-diagonal, diagonal}, {diagonal, -diagonal},
                                {-diagonal, -diagonal}};
    const uint32_t radii[] = {1 << 12, 640 * 64, 832 * 64, (1 << 18) - 1};
    int written = 0;
    for (int32_t x2 : x_values)
        for (int32_t y2 : x_values)
            for (const auto& cs : terms)
                for (uint32_t r6 : radii) {
                    ColumnInput in;
                    in.x2 = x2;
                    in.y2 = y2;
                    in.z2_first = -x2;
                    in.c = cs[0];
                    in.s = cs[1];
                    in.r6 = r6;
                    in.u_origin = 127 * 4096 + 2048;
                    in.v_origin = 127 * 4096 + 2048;
                    write_column_vector(file, in);
                    written++;
                }

    // exponent boundaries and seed segment edges, in steps of one lsb of dn
    for (int e = 22; e <= 34; e++) {
        const int64_t unit = e >= 23 ? int64_t(1) << (e - 23) : 1;
        const int64_t segment = e >= 23 ? 8192 : 4096;
        for (int64_t offset : {int64_t(-1), int64_t(0), int64_t(1), segment - 1, segment}) {
            const int64_t wanted_Dq = (int64_t(1) << e) + offset * unit;
            ColumnInput in;
            in.x2 = 1;
            in.y2 = 1;
            in.z2_first = 255;
            in.r6 = uint32_t((wanted_Dq >> 17) + 32);
            const int64_t dq = (int64_t(in.r6) << 17) - wanted_Dq;
            in.c = int32_t(std::min<int64_t>(dq, one));
            in.s = int32_t(dq - in.c);
            in.u_origin = (e & 1) ? 0 : (1 << 20) - 1;
            in.v_origin = (e & 1) ? (1 << 20) - 1 : 0;
            write_column_vector(file, in);
            written++;
        }
    }

    // geometry errors and the edges around them
    const uint32_t small_radii[] = {0, 1, 32, 33, 63, 64, 65, 90, 91, 2000};
    for (uint32_t r6 : small_radii) {
        ColumnInput in;
        in.x2 = 1;
        in.y2 = 1;
        in.z2_first = 1;
        in.c = one;
        in.s = 0;
        in.r6 = r6;
        write_column_vector(file, in);
        written++;
    }

    // random columns
    std::mt19937_64 random(seed_value);
    while (written < count) {
        ColumnInput in;
        in.x2 = int32_t(random() % 256) * 2 - 255;
        in.y2 = int32_t(random() % 256) * 2 - 255;
        in.z2_first = int32_t(random() % 256) * 2 - 255;
        const double beta = double(random() % 3600000) * 2 * M_PI / 3600000.0;
        in.c = angle_term(std::cos(beta));
        in.s = angle_term(std::sin(beta));
        in.r6 = uint32_t(random() % 4 == 0 ? random() % (1 << 18) : 64 * 400 + random() % (64 * 2000));
        in.u_origin = int64_t(random() % (1 << 20));
        in.v_origin = int64_t(random() % (1 << 20));
        write_column_vector(file, in);
        written++;
    }
    std::fclose(file);
    std::printf("%d column vectors in %s\n", written, path.c_str());
    return 0;
}

static int step_vectors(const std::string& config_path, const std::string& directory, int tile, int group)
{
    const CaseConfig config = load_config(config_path);
    const Scan scan = build_scan(config, 4);
    const Header& h = scan.header;
    if (tile < 0 || tile >= tile_count(h) || group < 0 || group >= group_count(h))
        throw std::runtime_error("step outside the case");

    StepCapture capture;
    capture.tile = tile;
    capture.group = group;
    const RunResult result = reconstruct(scan, 4, &capture);
    if (!capture.captured)
        throw std::runtime_error("the run ended before the chosen step");
    mkdir(directory.c_str(), 0777);

    // run and step parameters
    std::vector<uint32_t> params = {h.r6, uint32_t(h.u0), uint32_t(h.v0), h.nu, h.nv,
                                    uint32_t(capture.base.x2), uint32_t(capture.base.y2),
                                    uint32_t(capture.base.z2), capture.first_group ? 1u : 0u};
    for (const LaneStep& lane : capture.lanes) {
        params.push_back(lane.view_valid);
        params.push_back(uint32_t(lane.terms.c));
        params.push_back(uint32_t(lane.terms.s));
        params.push_back(uint32_t(lane.window.u_org));
        params.push_back(uint32_t(lane.window.v_org));
        params.push_back(lane.view_valid ? uint32_t(u_origin(h, lane.terms)) : 0u);
        params.push_back(lane.view_valid ? uint32_t(v_origin(h, lane.terms)) : 0u);
    }
    write_memh(directory + "/params.memh", params);

    // window images with a marker where the detector ends
    for (int lane = 0; lane < kLanes; lane++) {
        const LaneStep& step = capture.lanes[lane];
        WindowImage image;
        if (step.view_valid)
            fill_window(scan, step.view, step.window.u_org, step.window.v_org, image, 0x5A5A);
        std::vector<uint32_t> samples(kWindowSamples);
        for (int i = 0; i < kWindowSamples; i++)
            samples[i] = uint16_t(image.sample[i]);
        write_memh(directory + "/window" + std::to_string(lane) + ".memh", samples, 4);

        std::vector<uint32_t> contrib(kStepVoxels);
        for (int i = 0; i < kStepVoxels; i++)
            contrib[i] = (uint32_t(step.contrib[i]) & 0xFFFFFF) | uint32_t(step.miss[i]) << 24;
        write_memh(directory + "/contrib" + std::to_string(lane) + ".memh", contrib, 7);
    }
    write_memh(directory + "/acc_in.memh", capture.acc_in);
    write_memh(directory + "/acc_out.memh", capture.acc_out);

    uint64_t misses = 0;
    for (const LaneStep& lane : capture.lanes)
        for (uint8_t miss : lane.miss)
            misses += miss;
    std::printf("%s: tile %d group %d, %llu window misses in the step, run error %d\n",
                config.name.c_str(), tile, group, (unsigned long long)misses, int(result.error));
    return 0;
}

int main(int argc, char** argv)
{
    try {
        const std::string mode = argc > 1 ? argv[1] : "";
        if (mode == "column" && (argc == 3 || argc == 4 || argc == 5))
            return column_vectors(argv[2], argc > 3 ? std::atoi(argv[3]) : 4096,
                                  argc > 4 ? std::strtoull(argv[4], nullptr, 0) : 1);
        if (mode == "step" && (argc == 4 || argc == 6))
            return step_vectors(argv[2], argv[3], argc > 4 ? std::atoi(argv[4]) : 0,
                                argc > 4 ? std::atoi(argv[5]) : 0);
        std::fprintf(stderr,
                     "usage: fdk_vectors column <file> [count] [seed]\n"
                     "       fdk_vectors step <case.cfg> <directory> [tile group]\n");
        return 2;
    } catch (const std::exception& error) {
        std::fprintf(stderr, "fdk_vectors: %s\n", error.what());
        return 1;
    }
}
