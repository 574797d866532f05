#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace fdk {

constexpr uint32_t kMagic = 0x46444B31;
constexpr int kTileX = 32;
constexpr int kTileY = 32;
constexpr int kTileZ = 16;
constexpr int kLanes = 8;
constexpr int kStepVoxels = kTileX * kTileY * kTileZ;
constexpr int kWindowColumns = 64;
constexpr int kWindowRows = 32;
constexpr int kWindowSamples = kWindowColumns * kWindowRows;
constexpr int64_t kMargin = 32;
constexpr int kSeedEntries = 1024;

enum RunError { kRunOk = 0, kRunWindowError = 1, kRunGeometryError = 2 };

int64_t rnd(int64_t x, int n);
int64_t floor_shift(int64_t x, int n);
int most_significant_bit(int64_t x);
uint32_t seed(int index);
int16_t saturate_int16(int64_t x);

struct ColumnInput {
    int32_t x2 = 0;
    int32_t y2 = 0;
    int32_t z2_first = 0;
    int32_t c = 0;
    int32_t s = 0;
    uint32_t r6 = 0;
    int64_t u_origin = 0;
    int64_t v_origin = 0;
};

// every field after Dq is zero when Dq < 2^22, because the exponent search has no answer there
struct ColumnOutput {
    int64_t dq = 0;
    int64_t tq = 0;
    int64_t Dq = 0;
    int e = 0;
    int64_t dn = 0;
    int64_t y0 = 0;
    int64_t e1 = 0;
    int64_t y1 = 0;
    int64_t m22 = 0;
    int64_t w16 = 0;
    int64_t u_q = 0;
    int64_t v23_first = 0;
    int64_t v23_step = 0;
    bool geometry_error = false;
};

ColumnOutput column_math(const ColumnInput& in);

inline int64_t v_q_at(const ColumnOutput& column, int kz)
{
    return floor_shift(column.v23_first + kz * column.v23_step, 11);
}

struct Header {
    uint32_t magic = kMagic;
    uint32_t nx = 0, ny = 0, nz = 0;
    uint32_t nu = 0, nv = 0;
    uint32_t n_views = 0;
    uint32_t r6 = 0;
    int32_t u0 = 0, v0 = 0;
    uint32_t out_mul = 1;
    uint32_t out_shift = 1;
};

bool header_valid(const Header& header);

struct ViewTerms {
    int32_t c = 0;
    int32_t s = 0;
    int32_t du = 0;
    int32_t dv = 0;
};

// the view's detector origins u0 + du and v0 + dv, in 2^-12 sample
inline int64_t u_origin(const Header& header, const ViewTerms& terms)
{
    return int64_t(header.u0) + terms.du;
}

inline int64_t v_origin(const Header& header, const ViewTerms& terms)
{
    return int64_t(header.v0) + terms.dv;
}

bool shifts_valid(const Header& header, const ViewTerms& terms);

struct Scan {
    Header header;
    std::vector<ViewTerms> terms;
    std::vector<int16_t> samples;

    // header rule and shifted axis rule of every view
    bool valid() const;

    int16_t sample(int view, int column, int row) const
    {
        return samples[(static_cast<size_t>(view) * header.nv + row) * header.nu + column];
    }
};

struct Window {
    int64_t umin = 0, umax = 0, vmin = 0, vmax = 0;
    int32_t u_org = 0, u_end = 0;
    int32_t v_org = 0, v_end = 0;
    RunError status = kRunOk;

    int columns() const { return u_end - u_org + 1; }
    int rows() const { return v_end - v_org + 1; }
};

struct TileBase {
    int32_t x2 = 0;
    int32_t y2 = 0;
    int32_t z2 = 0;
};

TileBase tile_base(const Header& header, int tx, int ty, int tz);
Window bound_window(const Header& header, const ViewTerms& terms, const TileBase& base);

// window memory image, index row * 64 + column relative to the origin
struct WindowImage {
    int32_t u_org = 0;
    int32_t v_org = 0;
    int16_t sample[kWindowSamples] = {};
};

void fill_window(const Scan& scan, int view, int32_t u_org, int32_t v_org, WindowImage& image,
                 int16_t off_detector_fill = 0);

struct VoxelResult {
    int32_t contrib = 0;
    bool miss = false;
    int64_t val = 0;
};

VoxelResult gather_voxel(const WindowImage& window, uint32_t nu, uint32_t nv, int64_t u_q,
                         int64_t v_q, int64_t w16);

struct LaneStep {
    bool view_valid = false;
    int view = 0;
    ViewTerms terms;
    Window window;
    WindowImage image;
    std::vector<int32_t> contrib;
    std::vector<uint8_t> miss;
};

struct StepCapture {
    int tile = -1;
    int group = -1;
    bool captured = false;
    TileBase base;
    bool first_group = false;
    LaneStep lanes[kLanes];
    std::vector<uint32_t> acc_in;
    std::vector<uint32_t> acc_out;
};

struct RunResult {
    RunError error = kRunOk;
    uint64_t window_misses = 0;
    uint64_t steps = 0;
    int64_t failed_step = -1;
    uint64_t interior_geometry_flags = 0;
    std::vector<uint32_t> acc;
    std::vector<uint8_t> tile_done;
    std::vector<int16_t> volume;
};

int tile_count(const Header& header);
int group_count(const Header& header);

RunResult reconstruct(const Scan& scan, int threads = 1, StepCapture* capture = nullptr);

int16_t scale_output(uint32_t acc, uint32_t out_mul, uint32_t out_shift);
void scale_volume(const Header& header, RunResult& result);

std::vector<uint32_t> volume_words(const std::vector<int16_t>& volume);

// CRC-32 of IEEE 802.3 over 32-bit words, least significant bit first
uint32_t crc32_update(uint32_t state, uint32_t word);

struct VolumeChecksum {
    uint32_t crc = 0;
    uint32_t words = 0;
};

// the words of the completed tiles in write-back order
VolumeChecksum volume_checksum(const Header& header, const RunResult& result);

inline size_t voxel_index(const Header& header, int i, int j, int k)
{
    return (static_cast<size_t>(k) * header.ny + j) * header.nx + i;
}

}
