#pragma once

#include "fdk_fixed.h"

#include <map>
#include <string>

namespace fdk {

struct CaseConfig {
    std::string name;
    std::map<std::string, std::string> values;

    bool has(const std::string& key) const { return values.count(key) != 0; }
    std::string text(const std::string& key, const std::string& fallback) const;
    double number(const std::string& key, double fallback) const;
    long integer(const std::string& key, long fallback) const;
};

CaseConfig load_config(const std::string& path);

struct ScanGeometry {
    double radius = 0;
    double u0 = 0;
    double v0 = 0;
};

int32_t angle_term(double value);
ScanGeometry scan_geometry(const Header& header);

// projections, terms and header, the output scale as given or 1 / 2^1
Scan build_scan(const CaseConfig& config, int threads, ScanGeometry* exact = nullptr,
                double* filtered_scale = nullptr);

struct OutputScale {
    uint32_t out_mul = 1;
    uint32_t out_shift = 1;
    int32_t acc_max = 0;
};

OutputScale choose_output_scale(const std::vector<uint32_t>& acc);

std::vector<uint32_t> upload_words(const Scan& scan);

void write_memh(const std::string& path, const std::vector<uint32_t>& words, int digits = 8);

}
