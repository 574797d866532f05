#include "scan.h"

#include "phantom.h"

#include <algorithm>
#include <atomic>
#include <climits>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <random>
#include <sstream>
#include <stdexcept>
#include <thread>

namespace fdk {

std::string CaseConfig::text(const std::string& key, const std::string& fallback) const
{
    auto found = values.find(key);
    return found == values.end() ? fallback : found->second;
}

double CaseConfig::number(const std::string& key, double fallback) const
{
    auto found = values.find(key);
    if (found == values.end())
        return fallback;
    size_t used = 0;
    const double value = std::stod(found->second, &used);
    if (used != found->second.size())
        throw std::runtime_error(name + ": bad number for " + key + ": " + found->second);
    return value;
}

long CaseConfig::integer(const std::string& key, long fallback) const
{
    auto found = values.find(key);
    if (found == values.end())
        return fallback;
    size_t used = 0;
    const long value = std::stol(found->second, &used, 0);
    if (used != found->second.size())
        throw std::runtime_error(name + ": bad integer for " + key + ": " + found->second);
    return value;
}

static std::string trim(const std::string& text)
{
    const size_t first = text.find_first_not_of(" \t\r");
    if (first == std::string::npos)
        return "";
    const size_t last = text.find_last_not_of(" \t\r");
    return text.substr(first, last - first + 1);
}

CaseConfig load_config(const std::string& path)
{
    std::ifstream input(path);
    if (!input)
        throw std::runtime_error("cannot read " + path);
    CaseConfig config;
    const size_t slash = path.find_last_of('/');
    config.name = path.substr(slash == std::string::npos ? 0 : slash + 1);
    if (config.name.size() > 4 && config.name.substr(config.name.size() - 4) == ".cfg")
        config.name.resize(config.name.size() - 4);

    std::string line;
    int number = 0;
    while (std::getline(input, line)) {
        number++;
        const std::string body = trim(line.substr(0, line.find('#')));
        if (body.empty())
            continue;
        const size_t equals = body.find('=');
        if (equals == std::string::npos)
            throw std::runtime_error(path + ":" + std::to_string(number) + ": expected key = value");
        const std::string key = trim(body.substr(0, equals));
        const std::string value = trim(body.substr(equals + 1));
        if (key.empty() || value.empty() || config.values.count(key))
            throw std::runtime_error(path + ":" + std::to_string(number) + ": empty or repeated key");
        config.values[key] = value;
    }
    return config;
}

int32_t angle_term(double value)
{
    const long long limit = (1 << 22) - 1;
    return static_cast<int32_t>(std::clamp<long long>(std::llround(value * 4194304.0), -limit, limit));
}

ScanGeometry scan_geometry(const Header& header)
{
    ScanGeometry geometry;
    geometry.radius = header.r6 / 64.0;
    geometry.u0 = header.u0 / 4096.0;
    geometry.v0 = header.v0 / 4096.0;
    return geometry;
}

static const char* const kKeys[] = {"nx", "ny", "nz", "nu", "nv", "views", "radius", "u0", "v0",
                                    "phantom", "seed", "noise_amplitude", "out_mul", "out_shift",
                                    "du", "dv", "shift_profile", "shift_seed", "magic", "description"};

// view number of a du_word.<n> or dv_word.<n> key, or -1
static long word_key_view(const std::string& key)
{
    for (const char* prefix : {"du_word.", "dv_word."}) {
        const std::string head = prefix;
        if (key.compare(0, head.size(), head) != 0 || key.size() == head.size())
            continue;
        const std::string digits = key.substr(head.size());
        if (digits.find_first_not_of("0123456789") != std::string::npos || digits.size() > 3)
            return -1;
        return std::stol(digits);
    }
    return -1;
}

static int32_t shift_word(const CaseConfig& config, const std::string& key)
{
    const long long value = config.integer(key, 0);
    if (value < INT32_MIN || value > int64_t(UINT32_MAX))
        throw std::runtime_error(config.name + ": " + key + " does not fit 32 bits");
    return int32_t(uint32_t(value));
}

// du and dv words of every view, in 2^-12 sample
static void set_shifts(const CaseConfig& config, std::vector<ViewTerms>& terms)
{
    const int64_t du = std::llround(config.number("du", 0) * 4096.0);
    const int64_t dv = std::llround(config.number("dv", 0) * 4096.0);
    const std::string profile = config.text("shift_profile", "none");
    std::mt19937_64 random(uint64_t(config.integer("shift_seed", 1)));
    const int views = int(terms.size());

    for (int n = 0; n < views; n++) {
        int64_t u = du, v = dv;
        if (profile == "calibration") {
            const double beta = view_angle(n, views);
            u += std::llround((2.5 * std::sin(beta + 0.4) + 0.6 * std::cos(2 * beta)) * 4096.0);
            v += std::llround((-1.75 * std::cos(beta - 0.3) + 0.4 * std::sin(3 * beta)) * 4096.0);
        } else if (profile == "extreme") {
            // uniform over [-16, 16] samples on the 2^-12 grid, from the generator's raw words
            u += int64_t(random() % (32 * 4096 + 1)) - 16 * 4096;
            v += int64_t(random() % (32 * 4096 + 1)) - 16 * 4096;
        } else if (profile != "none") {
            throw std::runtime_error(config.name + ": unknown shift_profile " + profile);
        }
        if (u < INT32_MIN || u > INT32_MAX || v < INT32_MIN || v > INT32_MAX)
            throw std::runtime_error(config.name + ": shift does not fit 32 bits");
        terms[n].du = int32_t(u);
        terms[n].dv = int32_t(v);
    }

    // exact words override everything else for their view
    for (const auto& entry : config.values) {
        const long n = word_key_view(entry.first);
        if (n < 0)
            continue;
        if (n >= views)
            throw std::runtime_error(config.name + ": " + entry.first + " names a view beyond the scan");
        (entry.first[1] == 'u' ? terms[n].du : terms[n].dv) = shift_word(config, entry.first);
    }
}

Scan build_scan(const CaseConfig& config, int threads, ScanGeometry* exact, double* filtered_scale)
{
    for (const auto& entry : config.values)
        if (std::find(std::begin(kKeys), std::end(kKeys), entry.first) == std::end(kKeys) &&
            word_key_view(entry.first) < 0)
            throw std::runtime_error(config.name + ": unknown key " + entry.first);

    Scan scan;
    Header& h = scan.header;
    h.magic = uint32_t(config.integer("magic", kMagic));
    h.nx = uint32_t(config.integer("nx", 64));
    h.ny = uint32_t(config.integer("ny", 64));
    h.nz = uint32_t(config.integer("nz", 32));
    h.nu = uint32_t(config.integer("nu", 64));
    h.nv = uint32_t(config.integer("nv", 64));
    h.n_views = uint32_t(config.integer("views", 20));
    const double radius = config.number("radius", 6.5 * h.nx / 2.0);
    const double u0 = config.number("u0", (h.nu - 1) / 2.0);
    const double v0 = config.number("v0", (h.nv - 1) / 2.0);
    h.r6 = uint32_t(std::llround(radius * 64.0));
    h.u0 = int32_t(std::llround(u0 * 4096.0));
    h.v0 = int32_t(std::llround(v0 * 4096.0));
    if (exact) {
        exact->radius = radius;
        exact->u0 = u0;
        exact->v0 = v0;
    }
    h.out_mul = uint32_t(config.integer("out_mul", 1));
    h.out_shift = uint32_t(config.integer("out_shift", 1));
    if (h.nx == 0 || h.ny == 0 || h.nz == 0 || h.nu < 2 || h.nv < 2 || h.n_views == 0 ||
        h.nx > 256 || h.ny > 256 || h.nz > 256 || h.nu > 256 || h.nv > 256 || h.n_views > 300)
        throw std::runtime_error(config.name + ": sizes out of the generator's range");

    // view terms
    scan.terms.resize(h.n_views);
    for (uint32_t n = 0; n < h.n_views; n++) {
        const double beta = view_angle(int(n), int(h.n_views));
        scan.terms[n].c = angle_term(std::cos(beta));
        scan.terms[n].s = angle_term(std::sin(beta));
    }
    set_shifts(config, scan.terms);

    const size_t view_size = size_t(h.nu) * h.nv;
    scan.samples.assign(view_size * h.n_views, 0);
    const std::string phantom = config.text("phantom", "shepp_logan");

    if (phantom == "noise") {
        std::mt19937_64 random(uint64_t(config.integer("seed", 1)));
        const long amplitude = config.integer("noise_amplitude", 30000);
        for (int16_t& sample : scan.samples)
            sample = int16_t(long(random() % uint64_t(2 * amplitude + 1)) - amplitude);
        return scan;
    }
    if (phantom != "shepp_logan")
        throw std::runtime_error(config.name + ": unknown phantom " + phantom);

    // projections, weighting and filtering in double precision
    ConeGeometry geometry;
    geometry.nx = int(h.nx);
    geometry.ny = int(h.ny);
    geometry.nz = int(h.nz);
    geometry.nu = int(h.nu);
    geometry.nv = int(h.nv);
    geometry.n_views = int(h.n_views);
    geometry.radius = radius;
    geometry.u0 = u0;
    geometry.v0 = v0;

    std::vector<std::vector<double>> filtered(h.n_views);
    std::atomic<int> next{0};
    auto work = [&]() {
        for (int view = next++; view < int(h.n_views); view = next++) {
            ConeGeometry shifted = geometry;
            shifted.u0 += scan.terms[view].du / 4096.0;
            shifted.v0 += scan.terms[view].dv / 4096.0;
            filtered[view] = project_shepp_logan(shifted, view);
            weight_and_filter(shifted, filtered[view]);
        }
    };
    std::vector<std::thread> pool;
    for (int t = 1; t < std::max(threads, 1); t++)
        pool.emplace_back(work);
    work();
    for (std::thread& thread : pool)
        thread.join();

    // quantize with the largest magnitude near 30000
    double largest = 0;
    for (const auto& view : filtered)
        for (double value : view)
            largest = std::max(largest, std::fabs(value));
    const double scale = largest > 0 ? 30000.0 / largest : 1.0;
    for (uint32_t n = 0; n < h.n_views; n++)
        for (size_t i = 0; i < view_size; i++)
            scan.samples[n * view_size + i] =
                int16_t(std::clamp<long long>(std::llround(filtered[n][i] * scale), -32768, 32767));
    if (filtered_scale)
        *filtered_scale = scale;
    return scan;
}

OutputScale choose_output_scale(const std::vector<uint32_t>& acc)
{
    OutputScale scale;
    for (uint32_t word : acc)
        scale.acc_max = std::max(scale.acc_max, int32_t(word));
    if (scale.acc_max <= 0)
        return scale;

    // largest reconstructed value to 3/4 of full scale, leaving room for overshoot
    const double target = 24576.0;
    for (int shift = 48; shift >= 1; shift--) {
        const long long mul = std::llround(target * std::ldexp(1.0, shift) / scale.acc_max);
        if (mul >= 1 && mul < (1 << 18)) {
            scale.out_mul = uint32_t(mul);
            scale.out_shift = uint32_t(shift);
            break;
        }
    }
    return scale;
}

std::vector<uint32_t> upload_words(const Scan& scan)
{
    const Header& h = scan.header;
    std::vector<uint32_t> words;

    // header
    words.push_back(0x0);
    words.push_back(64);
    const uint32_t fields[] = {h.magic, h.nx, h.ny, h.nz, h.nu, h.nv, h.n_views, h.r6,
                               uint32_t(h.u0), uint32_t(h.v0), h.out_mul, h.out_shift};
    for (uint32_t field : fields)
        words.push_back(field);
    for (size_t i = std::size(fields); i < 64; i++)
        words.push_back(0);

    // view terms
    words.push_back(0x100);
    words.push_back(4 * h.n_views);
    for (const ViewTerms& terms : scan.terms) {
        words.push_back(uint32_t(terms.c));
        words.push_back(uint32_t(terms.s));
        words.push_back(uint32_t(terms.du));
        words.push_back(uint32_t(terms.dv));
    }

    // detector rows; an odd nu fails the header check, and its last sample is not uploaded
    const uint32_t row_words = h.nu / 2;
    for (uint32_t n = 0; n < h.n_views; n++) {
        for (uint32_t v = 0; v < h.nv; v++) {
            words.push_back(0x8000 * (n + 1) + 128 * v);
            words.push_back(row_words);
            for (uint32_t w = 0; w < row_words; w++) {
                const uint32_t even = uint16_t(scan.sample(int(n), int(2 * w), int(v)));
                const uint32_t odd = uint16_t(scan.sample(int(n), int(2 * w + 1), int(v)));
                words.push_back(even | odd << 16);
            }
        }
    }
    words.push_back(0xFFFFFFFF);
    return words;
}

void write_memh(const std::string& path, const std::vector<uint32_t>& words, int digits)
{
    FILE* file = std::fopen(path.c_str(), "w");
    if (!file)
        throw std::runtime_error("cannot write " + path);
    for (uint32_t word : words)
        std::fprintf(file, "%0*x\n", digits, word);
    if (std::fclose(file) != 0)
        throw std::runtime_error("write failed on " + path);
}

}
