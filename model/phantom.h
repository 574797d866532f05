#pragma once

#include <vector>

namespace fdk {

struct ConeGeometry {
    int nx = 0, ny = 0, nz = 0;
    int nu = 0, nv = 0;
    int n_views = 0;
    double radius = 0;
    double u0 = 0;
    double v0 = 0;
};

double view_angle(int view, int n_views);

// line integrals of the modified 3D Shepp-Logan phantom, one view, row-major nv x nu
std::vector<double> project_shepp_logan(const ConeGeometry& geometry, int view);

// cosine weight, ramp filter along u and the angular factor, in place
void weight_and_filter(const ConeGeometry& geometry, std::vector<double>& projection);

double phantom_density(const ConeGeometry& geometry, double x, double y, double z);

}
