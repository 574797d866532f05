#pragma once

#include "fdk_fixed.h"
#include "scan.h"

#include <vector>

namespace fdk {

// sum over views of W * bilinear(I, u, v) * 2^6 in double precision, volume order
std::vector<double> backproject_double(const Scan& scan, const ScanGeometry& exact, int threads);

struct Accuracy {
    size_t inside = 0;
    size_t within_one = 0;
    double largest = 0;
    size_t largest_index = 0;
    double mean = 0;
    // |out - out_double| in (0, 0.5], (0.5, 1], (1, 1.5], (1.5, 2], (2, 3], (3, 5], above 5
    size_t histogram[7] = {};

    double fraction() const { return inside ? double(within_one) / double(inside) : 0.0; }
};

extern const char* const kHistogramLabels[7];

bool inside_circle(const Header& header, int i, int j);

Accuracy compare_to_double(const Header& header, const std::vector<int16_t>& volume,
                           const std::vector<double>& a_double);

}
