#include "fdk_fixed.h"

#include <algorithm>
#include <atomic>
#include <thread>

namespace fdk {

int64_t rnd(int64_t x, int n)
{
    return (x + (int64_t(1) << (n - 1))) >> n;
}

int64_t floor_shift(int64_t x, int n)
{
    return x >> n;
}

int most_significant_bit(int64_t x)
{
    int index = -1;
    while (x > 0) {
        x >>= 1;
        index++;
    }
    return index;
}

uint32_t seed(int index)
{
    const uint64_t q = 2049 + 2 * static_cast<uint64_t>(index);
    return static_cast<uint32_t>(((uint64_t(1) << 29) + q) / (2 * q));
}

int16_t saturate_int16(int64_t x)
{
    return static_cast<int16_t>(std::clamp<int64_t>(x, -32768, 32767));
}

ColumnOutput column_math(const ColumnInput& in)
{
    ColumnOutput out;

    out.dq = int64_t(in.x2) * in.c + int64_t(in.y2) * in.s;
    out.tq = int64_t(in.y2) * in.c - int64_t(in.x2) * in.s;

    out.Dq = (int64_t(in.r6) << 17) - out.dq;
    if (out.Dq < (int64_t(1) << 22)) {
        out.geometry_error = true;
        return out;
    }

    // normalize to 24 bits, a left shift only at the lowest exponent
    out.e = most_significant_bit(out.Dq);
    out.dn = out.e >= 23 ? out.Dq >> (out.e - 23) : out.Dq << 1;

    out.y0 = seed(static_cast<int>((out.dn >> 13) & 1023));
    out.e1 = rnd((int64_t(1) << 41) - out.dn * out.y0, 10);
    out.y1 = rnd(out.y0 * out.e1, 17);

    out.m22 = rnd(int64_t(in.r6) * out.y1, out.e - 9);
    out.w16 = rnd(out.m22 * out.m22, 28);
    if (out.m22 >= (int64_t(1) << 23) || out.w16 >= (int64_t(1) << 17))
        out.geometry_error = true;

    // the added 2^10 makes the walk's shift by 11 round to nearest
    out.u_q = in.u_origin + rnd(out.m22 * out.tq, 33);
    out.v23_first = (in.v_origin << 11) + out.m22 * in.z2_first + (int64_t(1) << 10);
    out.v23_step = 2 * out.m22;
    return out;
}

bool header_valid(const Header& h)
{
    auto multiple_in = [](uint32_t value, uint32_t step, uint32_t low, uint32_t high) {
        return value % step == 0 && value >= low && value <= high;
    };
    // the axis must project onto the detector, so that every window origin fits the lanes' 10 bits
    const bool axis_on_detector = h.u0 >= 0 && int64_t(h.u0) < int64_t(h.nu) << 12 && h.v0 >= 0 &&
                                  int64_t(h.v0) < int64_t(h.nv) << 12;
    return h.magic == kMagic && multiple_in(h.nx, 32, 32, 256) && multiple_in(h.ny, 32, 32, 256) &&
           multiple_in(h.nz, 16, 32, 256) && h.n_views >= 1 && h.n_views <= 300 && multiple_in(h.nu, 2, 2, 256) &&
           h.nv >= 2 && h.nv <= 256 && h.r6 < (1u << 18) && h.out_mul < (1u << 18) && h.out_shift >= 1 &&
           h.out_shift <= 48 && axis_on_detector;
}

// the sums are taken in 64 bits on the whole words, so that no shift wraps into range
bool shifts_valid(const Header& h, const ViewTerms& terms)
{
    const int64_t u = u_origin(h, terms), v = v_origin(h, terms);
    return u >= 0 && u < int64_t(h.nu) << 12 && v >= 0 && v < int64_t(h.nv) << 12;
}

bool Scan::valid() const
{
    if (!header_valid(header))
        return false;
    for (uint32_t n = 0; n < header.n_views; n++)
        if (!shifts_valid(header, terms.at(n)))
            return false;
    return true;
}

TileBase tile_base(const Header& header, int tx, int ty, int tz)
{
    TileBase base;
    base.x2 = 2 * (kTileX * tx) - (int32_t(header.nx) - 1);
    base.y2 = 2 * (kTileY * ty) - (int32_t(header.ny) - 1);
    base.z2 = 2 * (kTileZ * tz) - (int32_t(header.nz) - 1);
    return base;
}

static ColumnInput column_input(const Header& header, const ViewTerms& terms, int32_t x2, int32_t y2,
                                int32_t z2)
{
    ColumnInput in;
    in.x2 = x2;
    in.y2 = y2;
    in.z2_first = z2;
    in.c = terms.c;
    in.s = terms.s;
    in.r6 = header.r6;
    in.u_origin = u_origin(header, terms);
    in.v_origin = v_origin(header, terms);
    return in;
}

Window bound_window(const Header& header, const ViewTerms& terms, const TileBase& base)
{
    Window window;
    bool first = true;

    // four corner columns
    for (int cy : {0, kTileY - 1}) {
        for (int cx : {0, kTileX - 1}) {
            const ColumnOutput column =
                column_math(column_input(header, terms, base.x2 + 2 * cx, base.y2 + 2 * cy, base.z2));
            if (column.geometry_error) {
                window.status = kRunGeometryError;
                continue;
            }
            const int64_t v_top = v_q_at(column, 0);
            const int64_t v_bottom = v_q_at(column, kTileZ - 1);
            if (first) {
                window.umin = window.umax = column.u_q;
                window.vmin = window.vmax = v_top;
                first = false;
            }
            window.umin = std::min(window.umin, column.u_q);
            window.umax = std::max(window.umax, column.u_q);
            window.vmin = std::min({window.vmin, v_top, v_bottom});
            window.vmax = std::max({window.vmax, v_top, v_bottom});
        }
    }
    if (window.status != kRunOk)
        return window;

    // origin, end and fit
    window.u_org = static_cast<int32_t>(2 * floor_shift(window.umin - kMargin, 13));
    window.u_end = static_cast<int32_t>(floor_shift(window.umax + kMargin, 12) + 1);
    window.v_org = static_cast<int32_t>(floor_shift(window.vmin - kMargin, 12));
    window.v_end = static_cast<int32_t>(floor_shift(window.vmax + kMargin, 12) + 1);
    if (window.u_end - window.u_org > kWindowColumns - 1 || window.v_end - window.v_org > kWindowRows - 1)
        window.status = kRunWindowError;
    return window;
}

void fill_window(const Scan& scan, int view, int32_t u_org, int32_t v_org, WindowImage& image,
                 int16_t off_detector_fill)
{
    image.u_org = u_org;
    image.v_org = v_org;
    for (int r = 0; r < kWindowRows; r++) {
        const int row = v_org + r;
        for (int q = 0; q < kWindowColumns; q++) {
            const int column = u_org + q;
            const bool on_detector = column >= 0 && column < int(scan.header.nu) && row >= 0 &&
                                     row < int(scan.header.nv);
            image.sample[r * kWindowColumns + q] =
                on_detector ? scan.sample(view, column, row) : off_detector_fill;
        }
    }
}

VoxelResult gather_voxel(const WindowImage& window, uint32_t nu, uint32_t nv, int64_t u_q,
                         int64_t v_q, int64_t w16)
{
    VoxelResult result;
    const int64_t ui = floor_shift(u_q, 12);
    const int64_t fu = u_q & 4095;
    const int64_t vi = floor_shift(v_q, 12);
    const int64_t fv = v_q & 4095;

    // four taps
    int64_t tap[2][2];
    for (int a = 0; a < 2; a++) {
        for (int b = 0; b < 2; b++) {
            const int64_t column = ui + a;
            const int64_t row = vi + b;
            tap[a][b] = 0;
            if (column < 0 || column >= int64_t(nu) || row < 0 || row >= int64_t(nv))
                continue;
            const int64_t q = column - window.u_org;
            const int64_t r = row - window.v_org;
            if (q < 0 || q >= kWindowColumns || r < 0 || r >= kWindowRows) {
                result.miss = true;
                continue;
            }
            tap[a][b] = window.sample[r * kWindowColumns + q];
        }
    }

    // interpolate and weight
    const int64_t h0 = (tap[0][0] << 12) + fu * (tap[1][0] - tap[0][0]);
    const int64_t h1 = (tap[0][1] << 12) + fu * (tap[1][1] - tap[0][1]);
    const int64_t r0 = rnd(h0, 11);
    const int64_t r1 = rnd(h1, 11);
    result.val = r0 + rnd(fv * (r1 - r0), 12);
    result.contrib = static_cast<int32_t>(rnd(result.val * w16, 11));
    return result;
}

int tile_count(const Header& header)
{
    return int(header.nx / kTileX) * int(header.ny / kTileY) * int(header.nz / kTileZ);
}

int group_count(const Header& header)
{
    return int((header.n_views + kLanes - 1) / kLanes);
}

namespace {

struct TileOutcome {
    int failed_group = -1;
    RunError error = kRunOk;
    uint64_t misses = 0;
    uint64_t interior_flags = 0;
};

struct TileWorker {
    const Scan& scan;
    StepCapture* capture;
    LaneStep lanes[kLanes];
    std::vector<uint32_t> acc = std::vector<uint32_t>(kStepVoxels);
    std::vector<ColumnOutput> columns = std::vector<ColumnOutput>(kTileX * kTileY);

    TileWorker(const Scan& s, StepCapture* c) : scan(s), capture(c)
    {
        for (LaneStep& lane : lanes) {
            lane.contrib.assign(kStepVoxels, 0);
            lane.miss.assign(kStepVoxels, 0);
        }
    }

    TileOutcome run_tile(int tile, RunResult& result);
    void run_lane(LaneStep& lane, const TileBase& base, TileOutcome& outcome);
};

void TileWorker::run_lane(LaneStep& lane, const TileBase& base, TileOutcome& outcome)
{
    const Header& header = scan.header;
    std::fill(lane.contrib.begin(), lane.contrib.end(), 0);
    std::fill(lane.miss.begin(), lane.miss.end(), 0);
    if (!lane.view_valid)
        return;

    fill_window(scan, lane.view, lane.window.u_org, lane.window.v_org, lane.image);
    for (int cy = 0; cy < kTileY; cy++) {
        for (int cx = 0; cx < kTileX; cx++) {
            const int col = kTileX * cy + cx;
            const ColumnOutput column = column_math(
                column_input(header, lane.terms, base.x2 + 2 * cx, base.y2 + 2 * cy, base.z2));
            if (column.geometry_error)
                outcome.interior_flags++;
            for (int kz = 0; kz < kTileZ; kz++) {
                const VoxelResult voxel =
                    gather_voxel(lane.image, header.nu, header.nv, column.u_q, v_q_at(column, kz), column.w16);
                lane.contrib[col * kTileZ + kz] = voxel.contrib;
                lane.miss[col * kTileZ + kz] = voxel.miss;
                outcome.misses += voxel.miss;
            }
        }
    }
}

TileOutcome TileWorker::run_tile(int tile, RunResult& result)
{
    const Header& header = scan.header;
    const int tiles_x = int(header.nx) / kTileX;
    const int tiles_y = int(header.ny) / kTileY;
    const int tx = tile % tiles_x;
    const int ty = (tile / tiles_x) % tiles_y;
    const int tz = tile / (tiles_x * tiles_y);
    const TileBase base = tile_base(header, tx, ty, tz);
    const int groups = group_count(header);
    TileOutcome outcome;

    for (int g = 0; g < groups; g++) {
        // bound the eight windows
        bool geometry = false, window = false;
        for (int lane = 0; lane < kLanes; lane++) {
            LaneStep& step = lanes[lane];
            step.view = kLanes * g + lane;
            step.view_valid = step.view < int(header.n_views);
            step.terms = ViewTerms();
            step.window = Window();
            if (!step.view_valid)
                continue;
            step.terms = scan.terms[step.view];
            step.window = bound_window(header, step.terms, base);
            geometry |= step.window.status == kRunGeometryError;
            window |= step.window.status == kRunWindowError;
        }
        if (geometry || window) {
            outcome.failed_group = g;
            outcome.error = geometry ? kRunGeometryError : kRunWindowError;
            return outcome;
        }

        const bool capturing = capture && capture->tile == tile && capture->group == g;
        if (capturing)
            capture->acc_in.assign(acc.begin(), acc.end());

        for (LaneStep& lane : lanes)
            run_lane(lane, base, outcome);

        // adder tree and accumulate
        for (int address = 0; address < kStepVoxels; address++) {
            int64_t sum = 0;
            for (int lane = 0; lane < kLanes; lane++)
                sum += lanes[lane].contrib[address];
            const uint32_t previous = g == 0 ? 0 : acc[address];
            acc[address] = previous + static_cast<uint32_t>(sum);
        }

        if (capturing) {
            if (g == 0)
                std::fill(capture->acc_in.begin(), capture->acc_in.end(), 0);
            capture->captured = true;
            capture->base = base;
            capture->first_group = g == 0;
            for (int lane = 0; lane < kLanes; lane++)
                capture->lanes[lane] = lanes[lane];
            capture->acc_out.assign(acc.begin(), acc.end());
        }
    }

    // tile to volume order
    for (int cy = 0; cy < kTileY; cy++)
        for (int cx = 0; cx < kTileX; cx++)
            for (int kz = 0; kz < kTileZ; kz++)
                result.acc[voxel_index(header, kTileX * tx + cx, kTileY * ty + cy, kTileZ * tz + kz)] =
                    acc[(kTileX * cy + cx) * kTileZ + kz];
    return outcome;
}

}

RunResult reconstruct(const Scan& scan, int threads, StepCapture* capture)
{
    RunResult result;
    const Header& header = scan.header;
    if (!scan.valid()) {
        result.error = kRunGeometryError;
        result.failed_step = 0;
        return result;
    }

    const int tiles = tile_count(header);
    const int groups = group_count(header);
    result.acc.assign(size_t(header.nx) * header.ny * header.nz, 0);
    std::vector<TileOutcome> outcomes(tiles);
    std::atomic<int> next_tile{0};

    auto work = [&]() {
        TileWorker worker(scan, capture);
        for (int tile = next_tile++; tile < tiles; tile = next_tile++)
            outcomes[tile] = worker.run_tile(tile, result);
    };
    std::vector<std::thread> pool;
    for (int t = 1; t < std::max(threads, 1); t++)
        pool.emplace_back(work);
    work();
    for (std::thread& thread : pool)
        thread.join();

    // the run ends at the first failing step in run order
    result.tile_done.assign(tiles, 0);
    for (int tile = 0; tile < tiles; tile++) {
        const TileOutcome& outcome = outcomes[tile];
        result.window_misses += outcome.misses;
        result.interior_geometry_flags += outcome.interior_flags;
        if (outcome.error != kRunOk) {
            result.error = outcome.error;
            result.failed_step = int64_t(tile) * groups + outcome.failed_group;
            result.steps = uint64_t(result.failed_step);
            break;
        }
        result.tile_done[tile] = 1;
        result.steps += groups;
    }

    // tiles that never completed hold nothing
    const int tiles_x = int(header.nx) / kTileX;
    const int tiles_y = int(header.ny) / kTileY;
    for (size_t index = 0; index < result.acc.size(); index++) {
        const int i = int(index % header.nx);
        const int j = int((index / header.nx) % header.ny);
        const int k = int(index / (size_t(header.nx) * header.ny));
        const int tile = ((k / kTileZ) * tiles_y + j / kTileY) * tiles_x + i / kTileX;
        if (!result.tile_done[tile])
            result.acc[index] = 0;
    }
    return result;
}

int16_t scale_output(uint32_t acc, uint32_t out_mul, uint32_t out_shift)
{
    const int64_t signed_acc = static_cast<int32_t>(acc);
    return saturate_int16(rnd(signed_acc * int64_t(out_mul), int(out_shift)));
}

void scale_volume(const Header& header, RunResult& result)
{
    result.volume.assign(result.acc.size(), 0);
    if (!header_valid(header))
        return;
    for (size_t index = 0; index < result.acc.size(); index++)
        result.volume[index] = scale_output(result.acc[index], header.out_mul, header.out_shift);
}

std::vector<uint32_t> volume_words(const std::vector<int16_t>& volume)
{
    std::vector<uint32_t> words(volume.size() / 2);
    for (size_t w = 0; w < words.size(); w++)
        words[w] = uint16_t(volume[2 * w]) | uint32_t(uint16_t(volume[2 * w + 1])) << 16;
    return words;
}

uint32_t crc32_update(uint32_t state, uint32_t word)
{
    state ^= word;
    for (int bit = 0; bit < 32; bit++)
        state = (state >> 1) ^ ((state & 1u) ? 0xEDB88320u : 0u);
    return state;
}

VolumeChecksum volume_checksum(const Header& header, const RunResult& result)
{
    VolumeChecksum checksum;
    uint32_t state = 0xFFFFFFFFu;
    const int tiles_x = int(header.nx) / kTileX;
    const int tiles_y = int(header.ny) / kTileY;

    // tiles with x fastest, then bursts by z, row and half row
    for (size_t tile = 0; tile < result.tile_done.size(); tile++) {
        if (!result.tile_done[tile])
            continue;
        const int x0 = kTileX * (int(tile) % tiles_x);
        const int y0 = kTileY * ((int(tile) / tiles_x) % tiles_y);
        const int z0 = kTileZ * (int(tile) / (tiles_x * tiles_y));
        for (int k = z0; k < z0 + kTileZ; k++)
            for (int j = y0; j < y0 + kTileY; j++)
                for (int i = x0; i < x0 + kTileX; i += 2) {
                    const size_t index = voxel_index(header, i, j, k);
                    const uint32_t word = uint16_t(result.volume[index])
                                        | uint32_t(uint16_t(result.volume[index + 1])) << 16;
                    state = crc32_update(state, word);
                    checksum.words++;
                }
    }
    checksum.crc = ~state;
    return checksum;
}

}
