#include "reference.h"

#include "phantom.h"

#include <algorithm>
#include <atomic>
#include <cmath>
#include <thread>

namespace fdk {

const char* const kHistogramLabels[7] = {"0 to 0.5", "0.5 to 1", "1 to 1.5", "1.5 to 2",
                                         "2 to 3",   "3 to 5",   "above 5"};

std::vector<double> backproject_double(const Scan& scan, const ScanGeometry& exact, int threads)
{
    const Header& h = scan.header;
    const int nx = int(h.nx), ny = int(h.ny), nz = int(h.nz);
    const int nu = int(h.nu), nv = int(h.nv);
    std::vector<double> result(size_t(nx) * ny * nz, 0.0);
    std::vector<double> cosines(h.n_views), sines(h.n_views);
    for (uint32_t n = 0; n < h.n_views; n++) {
        cosines[n] = std::cos(view_angle(int(n), int(h.n_views)));
        sines[n] = std::sin(view_angle(int(n), int(h.n_views)));
    }

    auto tap = [&](int view, long column, long row) -> double {
        if (column < 0 || column >= nu || row < 0 || row >= nv)
            return 0.0;
        return scan.sample(view, int(column), int(row));
    };

    std::atomic<int> next{0};
    auto work = [&]() {
        for (int j = next++; j < ny; j = next++) {
            const double y = (2 * j - (ny - 1)) / 2.0;
            for (int i = 0; i < nx; i++) {
                const double x = (2 * i - (nx - 1)) / 2.0;
                for (uint32_t n = 0; n < h.n_views; n++) {
                    const double c = cosines[n], s = sines[n];
                    const double u0 = exact.u0 + scan.terms[n].du / 4096.0;
                    const double v0 = exact.v0 + scan.terms[n].dv / 4096.0;
                    const double m = exact.radius / (exact.radius - (x * c + y * s));
                    const double u = u0 + m * (y * c - x * s);
                    const double weight = m * m * 64.0;
                    const double ui = std::floor(u);
                    const double fu = u - ui;
                    for (int k = 0; k < nz; k++) {
                        const double z = (2 * k - (nz - 1)) / 2.0;
                        const double v = v0 + m * z;
                        const double vi = std::floor(v);
                        const double fv = v - vi;
                        const long a = long(ui), b = long(vi);
                        const double top = tap(int(n), a, b) * (1 - fu) + tap(int(n), a + 1, b) * fu;
                        const double bottom = tap(int(n), a, b + 1) * (1 - fu) + tap(int(n), a + 1, b + 1) * fu;
                        result[voxel_index(h, i, j, k)] += weight * (top * (1 - fv) + bottom * fv);
                    }
                }
            }
        }
    };
    std::vector<std::thread> pool;
    for (int t = 1; t < std::max(threads, 1); t++)
        pool.emplace_back(work);
    work();
    for (std::thread& thread : pool)
        thread.join();
    return result;
}

bool inside_circle(const Header& header, int i, int j)
{
    const double x = (2 * i - (int(header.nx) - 1)) / 2.0;
    const double y = (2 * j - (int(header.ny) - 1)) / 2.0;
    const double radius = header.nx / 2.0;
    return x * x + y * y <= radius * radius;
}

Accuracy compare_to_double(const Header& header, const std::vector<int16_t>& volume,
                           const std::vector<double>& a_double)
{
    Accuracy accuracy;
    const double scale = double(header.out_mul) / std::ldexp(1.0, int(header.out_shift));
    double sum = 0;
    for (int k = 0; k < int(header.nz); k++) {
        for (int j = 0; j < int(header.ny); j++) {
            for (int i = 0; i < int(header.nx); i++) {
                if (!inside_circle(header, i, j))
                    continue;
                const size_t index = voxel_index(header, i, j, k);
                const double difference = volume[index] - a_double[index] * scale;
                const double size = std::fabs(difference);
                accuracy.inside++;
                accuracy.within_one += size <= 1.0;
                sum += difference;
                const double edges[6] = {0.5, 1, 1.5, 2, 3, 5};
                int bin = 6;
                for (int b = 0; b < 6; b++) {
                    if (size <= edges[b]) {
                        bin = b;
                        break;
                    }
                }
                accuracy.histogram[bin]++;
                if (size > accuracy.largest) {
                    accuracy.largest = size;
                    accuracy.largest_index = index;
                }
            }
        }
    }
    accuracy.mean = accuracy.inside ? sum / double(accuracy.inside) : 0.0;
    return accuracy;
}

}
