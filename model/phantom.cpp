#include "phantom.h"

#include <cmath>

namespace fdk {

namespace {

struct Ellipsoid {
    double density;
    double a, b, c;
    double x0, y0, z0;
    double phi, theta, psi;
};

// modified contrasts, lengths relative to the half size of the volume, angles in degrees
const Ellipsoid kSheppLogan[10] = {
    {1.0, 0.6900, 0.920, 0.810, 0.00, 0.0000, 0.00, 0, 0, 0},
    {-0.8, 0.6624, 0.874, 0.780, 0.00, -0.0184, 0.00, 0, 0, 0},
    {-0.2, 0.1100, 0.310, 0.220, 0.22, 0.0000, 0.00, -18, 0, 10},
    {-0.2, 0.1600, 0.410, 0.280, -0.22, 0.0000, 0.00, 18, 0, 10},
    {0.1, 0.2100, 0.250, 0.410, 0.00, 0.3500, -0.15, 0, 0, 0},
    {0.1, 0.0460, 0.046, 0.050, 0.00, 0.1000, 0.25, 0, 0, 0},
    {0.1, 0.0460, 0.046, 0.050, 0.00, -0.1000, 0.25, 0, 0, 0},
    {0.1, 0.0460, 0.023, 0.050, -0.08, -0.6050, 0.00, 0, 0, 0},
    {0.1, 0.0230, 0.023, 0.020, 0.00, -0.6060, 0.00, 0, 0, 0},
    {0.1, 0.0230, 0.046, 0.020, 0.06, -0.6050, 0.00, 0, 0, 0},
};

struct Frame {
    double rotation[3][3];
    double centre[3];
    double axis[3];
    double density;
};

Frame make_frame(const Ellipsoid& e)
{
    const double degree = M_PI / 180.0;
    const double cphi = std::cos(e.phi * degree), sphi = std::sin(e.phi * degree);
    const double ctheta = std::cos(e.theta * degree), stheta = std::sin(e.theta * degree);
    const double cpsi = std::cos(e.psi * degree), spsi = std::sin(e.psi * degree);
    Frame f;
    const double rotation[3][3] = {
        {cpsi * cphi - ctheta * sphi * spsi, cpsi * sphi + ctheta * cphi * spsi, spsi * stheta},
        {-spsi * cphi - ctheta * sphi * cpsi, -spsi * sphi + ctheta * cphi * cpsi, cpsi * stheta},
        {stheta * sphi, -stheta * cphi, ctheta},
    };
    for (int r = 0; r < 3; r++)
        for (int c = 0; c < 3; c++)
            f.rotation[r][c] = rotation[r][c];
    f.centre[0] = e.x0;
    f.centre[1] = e.y0;
    f.centre[2] = e.z0;
    f.axis[0] = e.a;
    f.axis[1] = e.b;
    f.axis[2] = e.c;
    f.density = e.density;
    return f;
}

// point in voxel pitches to the unit-sphere frame of one ellipsoid
void to_frame(const Frame& f, const double half[3], const double p[3], bool is_point, double out[3])
{
    double scaled[3];
    for (int i = 0; i < 3; i++)
        scaled[i] = p[i] / half[i];
    for (int r = 0; r < 3; r++) {
        double sum = 0;
        for (int c = 0; c < 3; c++)
            sum += f.rotation[r][c] * scaled[c];
        out[r] = ((is_point ? sum - f.centre[r] : sum)) / f.axis[r];
    }
}

}

double view_angle(int view, int n_views)
{
    return 2.0 * M_PI * view / n_views;
}

std::vector<double> project_shepp_logan(const ConeGeometry& g, int view)
{
    const double beta = view_angle(view, g.n_views);
    const double c = std::cos(beta), s = std::sin(beta);
    const double half[3] = {g.nx / 2.0, g.ny / 2.0, g.nz / 2.0};
    Frame frames[10];
    for (int e = 0; e < 10; e++)
        frames[e] = make_frame(kSheppLogan[e]);

    const double source[3] = {g.radius * c, g.radius * s, 0.0};
    double source_frame[10][3];
    for (int e = 0; e < 10; e++)
        to_frame(frames[e], half, source, true, source_frame[e]);

    std::vector<double> projection(size_t(g.nu) * g.nv, 0.0);
    for (int row = 0; row < g.nv; row++) {
        for (int column = 0; column < g.nu; column++) {
            // detector plane through the axis
            const double t = column - g.u0;
            const double z = row - g.v0;
            double direction[3] = {-s * t - source[0], c * t - source[1], z - source[2]};
            const double length = std::sqrt(direction[0] * direction[0] + direction[1] * direction[1] +
                                            direction[2] * direction[2]);
            for (double& d : direction)
                d /= length;

            double sum = 0;
            for (int e = 0; e < 10; e++) {
                double b[3];
                to_frame(frames[e], half, direction, false, b);
                const double* a = source_frame[e];
                const double bb = b[0] * b[0] + b[1] * b[1] + b[2] * b[2];
                const double ab = a[0] * b[0] + a[1] * b[1] + a[2] * b[2];
                const double aa = a[0] * a[0] + a[1] * a[1] + a[2] * a[2];
                const double discriminant = ab * ab - bb * (aa - 1.0);
                if (discriminant > 0)
                    sum += frames[e].density * 2.0 * std::sqrt(discriminant) / bb;
            }
            projection[size_t(row) * g.nu + column] = sum;
        }
    }
    return projection;
}

void weight_and_filter(const ConeGeometry& g, std::vector<double>& projection)
{
    const double radius2 = g.radius * g.radius;
    for (int row = 0; row < g.nv; row++) {
        for (int column = 0; column < g.nu; column++) {
            const double t = column - g.u0;
            const double z = row - g.v0;
            projection[size_t(row) * g.nu + column] *= g.radius / std::sqrt(radius2 + t * t + z * z);
        }
    }

    // ram-lak at unit pitch, times half the angular step
    const double factor = M_PI / g.n_views;
    std::vector<double> kernel(2 * g.nu - 1, 0.0);
    for (int n = -(g.nu - 1); n <= g.nu - 1; n++) {
        double h = 0;
        if (n == 0)
            h = 0.25;
        else if (n % 2 != 0)
            h = -1.0 / (M_PI * M_PI * double(n) * double(n));
        kernel[n + g.nu - 1] = h * factor;
    }

    std::vector<double> row_in(g.nu);
    for (int row = 0; row < g.nv; row++) {
        double* line = &projection[size_t(row) * g.nu];
        for (int k = 0; k < g.nu; k++)
            row_in[k] = line[k];
        for (int u = 0; u < g.nu; u++) {
            double sum = 0;
            const double* h = &kernel[u + g.nu - 1];
            for (int k = 0; k < g.nu; k++)
                sum += h[-k] * row_in[k];
            line[u] = sum;
        }
    }
}

double phantom_density(const ConeGeometry& g, double x, double y, double z)
{
    const double half[3] = {g.nx / 2.0, g.ny / 2.0, g.nz / 2.0};
    const double p[3] = {x, y, z};
    double density = 0;
    for (const Ellipsoid& e : kSheppLogan) {
        const Frame f = make_frame(e);
        double q[3];
        to_frame(f, half, p, true, q);
        if (q[0] * q[0] + q[1] * q[1] + q[2] * q[2] <= 1.0)
            density += f.density;
    }
    return density;
}

}
