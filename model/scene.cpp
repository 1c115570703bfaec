#include "scene.h"
#include "scenario.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <sstream>

namespace knn {

// splitmix64, so that scenes do not depend on the C++ library's generators
uint64_t Random::next()
{
    uint64_t z = (state_ += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

double Random::uniform()
{
    return static_cast<double>(next() >> 11) * (1.0 / 9007199254740992.0);
}

double Random::normal()
{
    double u = uniform();
    double v = uniform();
    if (u < 1e-300)
        u = 1e-300;
    return std::sqrt(-2.0 * std::log(u)) * std::cos(2.0 * 3.14159265358979323846 * v);
}

int Random::integer(int low, int high)
{
    return low + static_cast<int>(next() % static_cast<uint64_t>(high - low + 1));
}

// scene table

std::string SceneSpec::text(const std::string& key, const std::string& fallback) const
{
    auto found = fields.find(key);
    return found == fields.end() ? fallback : found->second;
}

double SceneSpec::number(const std::string& key, double fallback) const
{
    auto found = fields.find(key);
    return found == fields.end() ? fallback : std::atof(found->second.c_str());
}

std::vector<double> SceneSpec::numbers(const std::string& key, const std::vector<double>& fallback) const
{
    auto found = fields.find(key);
    if (found == fields.end())
        return fallback;
    std::vector<double> values;
    std::stringstream list(found->second);
    std::string item;
    while (std::getline(list, item, ','))
        values.push_back(std::atof(item.c_str()));
    return values;
}

bool read_scene_table(const std::string& path, std::vector<SceneSpec>& specs, std::string& error)
{
    std::ifstream input(path);
    if (!input) {
        error = "cannot open " + path;
        return false;
    }
    std::string text;
    int line = 0;
    while (std::getline(input, text)) {
        line++;
        size_t hash = text.find('#');
        if (hash != std::string::npos)
            text.resize(hash);
        std::istringstream words(text);
        std::string word;
        SceneSpec spec;
        while (words >> word) {
            size_t equals = word.find('=');
            if (spec.name.empty() && equals == std::string::npos) {
                spec.name = word;
                continue;
            }
            if (equals == std::string::npos || equals == 0) {
                error = path + ":" + std::to_string(line) + ": expected key=value, found " + word;
                return false;
            }
            spec.fields[word.substr(0, equals)] = word.substr(equals + 1);
        }
        if (spec.name.empty() && spec.fields.empty())
            continue;
        if (spec.name.empty()) {
            error = path + ":" + std::to_string(line) + ": scene without a name";
            return false;
        }
        specs.push_back(spec);
    }
    return true;
}

namespace {

constexpr double pi = 3.14159265358979323846;
constexpr double ground_level = -0.4;
constexpr double max_range = 100.0;
constexpr double min_range = 1.0;
constexpr double range_noise = 0.015;

enum Material { road, sidewalk, wall, vehicle, pole, trunk, foliage, hedge, rack, container, fence };

const uint32_t material_intensity[] = {12, 30, 60, 90, 110, 40, 25, 20, 70, 80, 50};

struct Box {
    Vector center;
    Vector half;
    double yaw = 0.0;
    double density = 0.0;
    Material material = wall;
};

struct Cylinder {
    double x = 0.0;
    double y = 0.0;
    double radius = 0.1;
    double bottom = ground_level;
    double top = 0.0;
    Material material = pole;
};

struct Sphere {
    Vector center;
    double radius = 1.0;
    double density = 0.0;
    Material material = foliage;
};

struct World {
    std::vector<Box> boxes;
    std::vector<Cylinder> cylinders;
    std::vector<Sphere> spheres;
};

struct Lidar {
    Vector mount;
    double from = 0.0;
    double to = 360.0;
};

Vector add(const Vector& a, const Vector& b) { return {a.x + b.x, a.y + b.y, a.z + b.z}; }
Vector scale(const Vector& a, double s) { return {a.x * s, a.y * s, a.z * s}; }

Vector rotate_z(const Vector& v, double yaw)
{
    double c = std::cos(yaw);
    double s = std::sin(yaw);
    return {c * v.x - s * v.y, s * v.x + c * v.y, v.z};
}

Vector to_world(const Pose& pose, const Vector& v)
{
    return add(rotate_z(v, pose.yaw), {pose.x, pose.y, pose.z});
}

Vector to_vehicle(const Pose& pose, const Vector& v)
{
    return rotate_z({v.x - pose.x, v.y - pose.y, v.z - pose.z}, -pose.yaw);
}

bool slab(double origin, double direction, double half, double& enter, double& exit)
{
    if (std::fabs(direction) < 1e-12)
        return origin >= -half && origin <= half;
    double a = (-half - origin) / direction;
    double b = (half - origin) / direction;
    if (a > b)
        std::swap(a, b);
    enter = std::max(enter, a);
    exit = std::min(exit, b);
    return enter <= exit;
}

bool box_span(const Box& box, const Vector& origin, const Vector& direction, double& enter, double& exit)
{
    Vector local = rotate_z({origin.x - box.center.x, origin.y - box.center.y, origin.z - box.center.z}, -box.yaw);
    Vector way = rotate_z(direction, -box.yaw);
    enter = 0.0;
    exit = 1e30;
    return slab(local.x, way.x, box.half.x, enter, exit) && slab(local.y, way.y, box.half.y, enter, exit)
        && slab(local.z, way.z, box.half.z, enter, exit);
}

bool cylinder_hit(const Cylinder& cylinder, const Vector& origin, const Vector& direction, double& hit)
{
    double ox = origin.x - cylinder.x;
    double oy = origin.y - cylinder.y;
    double a = direction.x * direction.x + direction.y * direction.y;
    if (a < 1e-12)
        return false;
    double b = 2.0 * (ox * direction.x + oy * direction.y);
    double c = ox * ox + oy * oy - cylinder.radius * cylinder.radius;
    double disc = b * b - 4.0 * a * c;
    if (disc < 0.0)
        return false;
    double t = (-b - std::sqrt(disc)) / (2.0 * a);
    if (t <= 0.0)
        return false;
    double z = origin.z + t * direction.z;
    if (z < cylinder.bottom || z > cylinder.top)
        return false;
    hit = t;
    return true;
}

bool sphere_span(const Sphere& sphere, const Vector& origin, const Vector& direction, double& enter, double& exit)
{
    Vector o{origin.x - sphere.center.x, origin.y - sphere.center.y, origin.z - sphere.center.z};
    double b = o.x * direction.x + o.y * direction.y + o.z * direction.z;
    double c = o.x * o.x + o.y * o.y + o.z * o.z - sphere.radius * sphere.radius;
    double disc = b * b - c;
    if (disc < 0.0)
        return false;
    double root = std::sqrt(disc);
    enter = std::max(0.0, -b - root);
    exit = -b + root;
    return exit > 0.0;
}

// a porous volume returns at an exponentially distributed depth, or lets the ray through
bool porous_hit(double density, double enter, double exit, Random& random, double& hit)
{
    if (density <= 0.0) {
        hit = enter;
        return enter > 0.0;
    }
    double depth = -std::log(1.0 - random.uniform()) / density;
    if (enter + depth >= exit)
        return false;
    hit = enter + depth;
    return true;
}

bool trace(const World& world, const Vector& origin, const Vector& direction, Random& random, double& range,
           Material& material)
{
    double best = 1e30;
    if (direction.z < -1e-9) {
        double t = (ground_level - origin.z) / direction.z;
        if (t > 0.0) {
            best = t;
            material = road;
        }
    }
    for (const Box& box : world.boxes) {
        double enter, exit, hit;
        if (box_span(box, origin, direction, enter, exit) && enter < best
            && porous_hit(box.density, enter, exit, random, hit) && hit < best) {
            best = hit;
            material = box.material;
        }
    }
    for (const Cylinder& cylinder : world.cylinders) {
        double hit;
        if (cylinder_hit(cylinder, origin, direction, hit) && hit < best) {
            best = hit;
            material = cylinder.material;
        }
    }
    for (const Sphere& sphere : world.spheres) {
        double enter, exit, hit;
        if (sphere_span(sphere, origin, direction, enter, exit) && enter < best
            && porous_hit(sphere.density, enter, exit, random, hit) && hit < best) {
            best = hit;
            material = sphere.material;
        }
    }
    range = best;
    return best < 1e29;
}

// scene furniture

void add_box(World& world, double x0, double x1, double y0, double y1, double z0, double z1, Material material,
             double density = 0.0, double yaw = 0.0)
{
    Box box;
    box.center = {(x0 + x1) / 2, (y0 + y1) / 2, (z0 + z1) / 2};
    box.half = {std::fabs(x1 - x0) / 2, std::fabs(y1 - y0) / 2, std::fabs(z1 - z0) / 2};
    box.yaw = yaw;
    box.density = density;
    box.material = material;
    world.boxes.push_back(box);
}

void add_tree(World& world, Random& random, double x, double y, double crown_low, double crown_high)
{
    double crown = random.uniform(crown_low, crown_high);
    double trunk_height = random.uniform(1.8, 3.0);
    Cylinder trunk_part;
    trunk_part.x = x;
    trunk_part.y = y;
    trunk_part.radius = random.uniform(0.12, 0.3);
    trunk_part.top = ground_level + trunk_height + crown * 0.5;
    trunk_part.material = trunk;
    world.cylinders.push_back(trunk_part);
    Sphere leaves;
    leaves.center = {x + random.uniform(-0.3, 0.3), y + random.uniform(-0.3, 0.3), ground_level + trunk_height + crown};
    leaves.radius = crown;
    leaves.density = random.uniform(1.5, 3.5);
    world.spheres.push_back(leaves);
}

void add_pole(World& world, Random& random, double x, double y, double height)
{
    Cylinder post;
    post.x = x;
    post.y = y;
    post.radius = random.uniform(0.08, 0.16);
    post.top = ground_level + height;
    world.cylinders.push_back(post);
}

void add_car(World& world, Random& random, double x, double y, bool along_x)
{
    double length = random.uniform(3.9, 5.0);
    double width = random.uniform(1.7, 1.95);
    double height = random.uniform(1.4, 1.9);
    double yaw = random.uniform(-0.05, 0.05) + (along_x ? 0.0 : pi / 2);
    Box body;
    body.center = {x, y, ground_level + 0.25 + (height - 0.25) / 2};
    body.half = {length / 2, width / 2, (height - 0.25) / 2};
    body.yaw = yaw;
    body.material = vehicle;
    world.boxes.push_back(body);
}

// a row of buildings along x on one side, front faces about "front" from the axis
void add_building_row(World& world, Random& random, double x0, double x1, int side, double front, double depth,
                      double height_low, double height_high, double length_low, double length_high, double gap_chance)
{
    double x = x0;
    while (x < x1) {
        double length = random.uniform(length_low, length_high);
        if (random.uniform() < gap_chance) {
            x += random.uniform(3.0, 10.0);
            continue;
        }
        double setback = front + random.uniform(0.0, 1.5);
        double height = random.uniform(height_low, height_high);
        double end = std::min(x + length, x1);
        add_box(world, x, end, side * setback, side * (setback + depth), ground_level, ground_level + height, wall);
        x = end + random.uniform(0.0, 1.0);
    }
}

void add_parked_cars(World& world, Random& random, double x0, double x1, double y, double fill)
{
    double x = x0;
    while (x < x1) {
        double slot = random.uniform(5.2, 7.5);
        if (random.uniform() < fill && std::fabs(x) > 4.0)
            add_car(world, random, x + slot / 2, y + random.uniform(-0.15, 0.15), true);
        x += slot;
    }
}

void add_sidewalks(World& world, double inner, double outer, double offset)
{
    add_box(world, -140, 140, offset + inner, offset + outer, ground_level, ground_level + 0.14, sidewalk);
    add_box(world, -140, 140, offset - outer, offset - inner, ground_level, ground_level + 0.14, sidewalk);
}

void layout_canyon(World& world, Random& random)
{
    double axis = 2.0;
    add_sidewalks(world, 5.0, 8.0, axis);
    for (int side : {-1, 1}) {
        double offset = axis + side * 8.0;
        add_building_row(world, random, -130, 130, side, std::fabs(offset), 15.0, 12.0, 26.0, 10.0, 30.0, 0.12);
        add_parked_cars(world, random, -120, 120, axis + side * 3.9, 0.7);
        for (double x = -120 + random.uniform(0, 20); x < 120; x += random.uniform(20, 30))
            add_pole(world, random, x, axis + side * 5.5, random.uniform(6, 9));
        for (double x = -120; x < 120; x += random.uniform(12, 20))
            if (random.uniform() < 0.3)
                add_tree(world, random, x, axis + side * 6.6, 1.2, 2.2);
    }
}

void layout_suburb(World& world, Random& random)
{
    double axis = 1.5;
    add_sidewalks(world, 4.0, 6.0, axis);
    for (int side : {-1, 1}) {
        for (double x = -130; x < 130;) {
            double length = random.uniform(9, 16);
            double front = random.uniform(12, 18);
            add_box(world, x, x + length, axis + side * front, axis + side * (front + random.uniform(9, 12)),
                    ground_level, ground_level + random.uniform(5, 8.5), wall);
            if (random.uniform() < 0.55)
                add_box(world, x - 1, x + length + 1, axis + side * 7.0, axis + side * 7.9, ground_level,
                        ground_level + random.uniform(0.9, 1.6), hedge, random.uniform(3.0, 6.0));
            x += length + random.uniform(6, 15);
        }
        for (double x = -125; x < 125; x += random.uniform(7, 13))
            if (random.uniform() < 0.6)
                add_tree(world, random, x, axis + side * random.uniform(6.5, 11), 1.5, 3.0);
        if (side > 0)
            add_parked_cars(world, random, -110, 110, axis + side * 3.2, 0.4);
        else
            for (double x = -110 + random.uniform(0, 30); x < 110; x += random.uniform(30, 40))
                add_pole(world, random, x, axis - 4.6, random.uniform(6, 8));
    }
}

void layout_boulevard(World& world, Random& random)
{
    double axis = 5.0;
    add_box(world, -140, 140, axis - 1.5, axis + 1.5, ground_level, ground_level + 0.18, sidewalk);
    for (double x = -125; x < 125; x += random.uniform(7, 10))
        add_tree(world, random, x, axis + random.uniform(-0.4, 0.4), 2.2, 3.5);
    add_sidewalks(world, 10.0, 14.0, axis);
    for (int side : {-1, 1}) {
        add_building_row(world, random, -130, 130, side, std::fabs(axis + side * 14.0), 18.0, 15.0, 30.0, 15.0, 40.0,
                         0.08);
        add_parked_cars(world, random, -120, 120, axis + side * 8.8, 0.8);
        for (double x = -125; x < 125; x += random.uniform(9, 12))
            add_tree(world, random, x, axis + side * 11.5, 1.8, 3.0);
        for (double x = -120 + random.uniform(0, 20); x < 120; x += random.uniform(25, 35))
            add_pole(world, random, x, axis + side * 10.5, random.uniform(7, 10));
    }
}

void layout_junction(World& world, Random& random)
{
    double cross = 18.0;
    double half = 6.0;
    add_box(world, -140, cross - half - 3, half, half + 3, ground_level, ground_level + 0.14, sidewalk);
    add_box(world, cross + half + 3, 140, half, half + 3, ground_level, ground_level + 0.14, sidewalk);
    add_box(world, -140, cross - half - 3, -half - 3, -half, ground_level, ground_level + 0.14, sidewalk);
    add_box(world, cross + half + 3, 140, -half - 3, -half, ground_level, ground_level + 0.14, sidewalk);
    for (int side : {-1, 1}) {
        add_building_row(world, random, -130, cross - half - 4, side, half + 4, 14.0, 10.0, 22.0, 10.0, 25.0, 0.1);
        add_building_row(world, random, cross + half + 4, 130, side, half + 4, 14.0, 10.0, 22.0, 10.0, 25.0, 0.1);
        for (double y = half + 4; y < 130;) {
            double length = random.uniform(10, 25);
            double height = random.uniform(10, 22);
            add_box(world, cross + side * (half + 4), cross + side * (half + 18), y, y + length, ground_level,
                    ground_level + height, wall);
            add_box(world, cross + side * (half + 4), cross + side * (half + 18), -y - length, -y, ground_level,
                    ground_level + random.uniform(10, 22), wall);
            y += length + random.uniform(0.5, 6.0);
        }
        add_parked_cars(world, random, -110, cross - half - 8, side * 4.6, 0.6);
        for (double y = half + 8; y < 100; y += random.uniform(5.5, 7.5))
            if (random.uniform() < 0.5)
                add_car(world, random, cross + side * 4.6, (random.uniform() < 0.5 ? 1 : -1) * y, false);
    }
    for (int sx : {-1, 1})
        for (int sy : {-1, 1})
            add_pole(world, random, cross + sx * (half + 1), sy * (half + 1), 6.5);
    for (int i = 0; i < 6; i++)
        add_car(world, random, cross + random.uniform(-4, 4), random.uniform(-4, 4), random.uniform() < 0.5);
    for (double x = -120; x < 120; x += random.uniform(15, 25))
        if (std::fabs(x - cross) > 12 && random.uniform() < 0.4)
            add_tree(world, random, x, (random.uniform() < 0.5 ? 1 : -1) * (half + 2), 1.5, 2.5);
}

void layout_rural(World& world, Random& random)
{
    for (double x = -130; x < 130; x += 3.0) {
        Cylinder post;
        post.x = x;
        post.y = 11.0;
        post.radius = 0.05;
        post.top = ground_level + 1.3;
        post.material = fence;
        world.cylinders.push_back(post);
    }
    add_box(world, -130, 130, 10.98, 11.02, ground_level + 0.3, ground_level + 1.2, fence, 0.6);
    for (double x = -120 + random.uniform(0, 30); x < 120; x += random.uniform(40, 50))
        add_pole(world, random, x, -5.0, random.uniform(8, 10));
    for (int i = 0; i < 40; i++) {
        double x = random.uniform(-100, 100);
        double y = (random.uniform() < 0.5 ? 1 : -1) * random.uniform(9, 80);
        add_tree(world, random, x, y, 1.5, 4.0);
    }
    for (int i = 0; i < 3; i++) {
        double x = random.uniform(-80, 80);
        double y = (random.uniform() < 0.5 ? 1 : -1) * random.uniform(40, 80);
        add_box(world, x, x + random.uniform(10, 25), y, y + random.uniform(8, 15), ground_level,
                ground_level + random.uniform(4, 9), wall, 0.0, random.uniform(-0.5, 0.5));
    }
}

void layout_yard_racks(World& world, Random& random)
{
    // open yard on the left
    for (int i = 0; i < 6; i++) {
        double x = random.uniform(-90, 90);
        double y = random.uniform(30, 90);
        double yaw = random.uniform(0, pi);
        add_box(world, x - 3, x + 3, y - 1.2, y + 1.2, ground_level, ground_level + 2.6, container, 0.0, yaw);
    }
    for (int i = 0; i < 4; i++)
        add_pole(world, random, random.uniform(-60, 60), random.uniform(15, 60), 12.0);

    // racks on the right, the nearest 2.5 m from the vehicle's axis
    for (int row = 0; row < 4; row++) {
        double y = -2.5 - 3.2 * row;
        for (double x = -40; x < 40; x += 2.7) {
            for (double dy : {0.0, -1.1}) {
                Cylinder upright;
                upright.x = x;
                upright.y = y + dy;
                upright.radius = 0.05;
                upright.top = ground_level + 6.0;
                upright.material = rack;
                world.cylinders.push_back(upright);
            }
            for (double level : {0.1, 1.6, 3.1, 4.6}) {
                add_box(world, x, x + 2.7, y - 1.1, y, ground_level + level, ground_level + level + 0.12, rack);
                if (random.uniform() < 0.75)
                    add_box(world, x + 0.2, x + 2.5, y - 1.0, y - 0.1, ground_level + level + 0.12,
                            ground_level + level + 0.12 + random.uniform(0.5, 1.3), container);
            }
        }
    }
    add_box(world, -45, 45, -16.0, -16.4, ground_level, ground_level + 9.0, wall);
}

bool build_world(const std::string& layout, Random& random, World& world)
{
    if (layout == "canyon")
        layout_canyon(world, random);
    else if (layout == "suburb")
        layout_suburb(world, random);
    else if (layout == "boulevard")
        layout_boulevard(world, random);
    else if (layout == "junction")
        layout_junction(world, random);
    else if (layout == "rural")
        layout_rural(world, random);
    else if (layout == "yard_racks")
        layout_yard_racks(world, random);
    else
        return false;
    return true;
}

bool hits_ego(const Vector& origin, const Vector& direction)
{
    Box ego;
    ego.center = {0.0, 0.0, 0.4};
    ego.half = {2.4, 1.0, 0.8};
    double enter, exit;
    return box_span(ego, origin, direction, enter, exit);
}

// one revolution of a 16-beam lidar, points in the vehicle frame
std::vector<ScenePoint> sweep(const World& world, const Pose& pose, const Lidar& lidar, double step, double phase,
                              Random& random)
{
    std::vector<ScenePoint> points;
    for (double azimuth = lidar.from + phase; azimuth < lidar.to; azimuth += step) {
        for (int beam = 0; beam < 16; beam++) {
            double elevation = (-15.0 + 2.0 * beam) * pi / 180.0;
            double a = azimuth * pi / 180.0;
            Vector way{std::cos(elevation) * std::cos(a), std::cos(elevation) * std::sin(a), std::sin(elevation)};
            if (hits_ego(lidar.mount, way))
                continue;
            Vector origin = to_world(pose, lidar.mount);
            Vector direction = rotate_z(way, pose.yaw);
            double range;
            Material material;
            if (!trace(world, origin, direction, random, range, material))
                continue;
            range += range_noise * random.normal();
            if (range > max_range || range < min_range)
                continue;
            ScenePoint point;
            point.position = to_vehicle(pose, add(origin, scale(direction, range)));
            int intensity = static_cast<int>(material_intensity[material] + 12.0 * random.normal());
            point.intensity = static_cast<uint32_t>(std::clamp(intensity, 0, 255));
            points.push_back(point);
        }
    }
    return points;
}

// chooses the azimuth step so that the revolution gives about the wanted count, then trims the tail
std::vector<ScenePoint> sweep_count(const World& world, const Pose& pose, const Lidar& lidar, size_t wanted,
                                    uint64_t seed)
{
    double step = 0.2;
    std::vector<ScenePoint> points;
    for (int attempt = 0; attempt < 4; attempt++) {
        Random random(seed);
        double phase = random.uniform(0.0, step);
        points = sweep(world, pose, lidar, step, phase, random);
        if (points.size() >= wanted && points.size() < wanted + wanted / 50)
            break;
        if (points.empty())
            break;
        step *= static_cast<double>(points.size()) / (static_cast<double>(wanted) * 1.01);
    }
    if (points.size() > wanted)
        points.resize(wanted);
    return points;
}

ScenePoint crowd_point(Random& random, const Vector& low, const Vector& size, const Pose& pose)
{
    Vector world{low.x + random.uniform() * size.x, low.y + random.uniform() * size.y, low.z + random.uniform() * size.z};
    ScenePoint point;
    point.position = to_vehicle(pose, world);
    point.intensity = static_cast<uint32_t>(random.integer(60, 120));
    return point;
}

void insert_block(std::vector<ScenePoint>& points, const std::vector<ScenePoint>& block, Random& random)
{
    size_t at = points.empty() ? 0 : static_cast<size_t>(random.next() % (points.size() + 1));
    points.insert(points.begin() + static_cast<long>(at), block.begin(), block.end());
}

// Voxels of a block, each with the same number of points in the keyframe and in the scan. The scan visits
// the voxels in one shuffled order, again and again, so that queries of one voxel are a whole round apart in
// pass order.
bool spread_scene(const SceneSpec& spec, const std::array<Pose, 2>& poses, GeneratedScene& scene, std::string& error)
{
    std::vector<double> at = spec.numbers("at", {2, -8, -6});
    std::vector<double> size = spec.numbers("size", {16, 16, 16});
    size_t voxel_points = static_cast<size_t>(spec.number("voxel_points", 8));
    if (at.size() != 3 || size.size() != 3 || size[0] < 1 || size[1] < 1 || size[2] < 1 || voxel_points < 1) {
        error = spec.name + ": spread needs at, size and voxel_points";
        return false;
    }
    int side = 1 << scene.shift;
    std::vector<std::array<int32_t, 3>> voxels;
    for (int z = 0; z < static_cast<int>(size[2]); z++)
        for (int y = 0; y < static_cast<int>(size[1]); y++)
            for (int x = 0; x < static_cast<int>(size[0]); x++)
                voxels.push_back({static_cast<int32_t>(std::floor(at[0] * 256 / side)) + x,
                                  static_cast<int32_t>(std::floor(at[1] * 256 / side)) + y,
                                  static_cast<int32_t>(std::floor(at[2] * 256 / side)) + z});
    size_t total = voxels.size() * voxel_points;
    if (total % (2 * burst_slots) != 0 || total / 2 > static_cast<size_t>(port_slots)) {
        error = spec.name + ": spread needs a multiple of 32 points, at most 32,768";
        return false;
    }

    Random random(static_cast<uint64_t>(spec.number("seed", 1)));
    auto point_in = [&](const std::array<int32_t, 3>& voxel, const Pose& pose) {
        Vector world;
        double* axis[3] = {&world.x, &world.y, &world.z};
        for (int a = 0; a < 3; a++)
            *axis[a] = static_cast<double>(voxel[a] * side + random.integer(0, side - 1)) / 256.0;
        ScenePoint point;
        point.position = to_vehicle(pose, world);
        point.intensity = static_cast<uint32_t>(random.integer(60, 120));
        return point;
    };

    std::vector<ScenePoint> keyframe;
    for (const auto& voxel : voxels)
        for (size_t i = 0; i < voxel_points; i++)
            keyframe.push_back(point_in(voxel, poses[0]));
    scene.keyframe[0].assign(keyframe.begin(), keyframe.begin() + static_cast<long>(total / 2));
    scene.keyframe[1].assign(keyframe.begin() + static_cast<long>(total / 2), keyframe.end());

    std::vector<size_t> order(voxels.size());
    for (size_t i = 0; i < order.size(); i++)
        order[i] = i;
    for (size_t i = order.size() - 1; i > 0; i--)
        std::swap(order[i], order[static_cast<size_t>(random.next() % (i + 1))]);

    // pass order alternates bursts of 16 slots between the ports
    scene.query[0].resize(total / 2);
    scene.query[1].resize(total / 2);
    for (size_t i = 0; i < total; i++) {
        size_t port = (i / burst_slots) & 1;
        size_t slot = i / (2 * burst_slots) * burst_slots + i % burst_slots;
        scene.query[port][slot] = point_in(voxels[order[i % order.size()]], poses[1]);
    }
    return true;
}

}

RawPoint raw_point(const ScenePoint& point)
{
    RawPoint raw;
    float x = static_cast<float>(point.position.x);
    float y = static_cast<float>(point.position.y);
    float z = static_cast<float>(point.position.z);
    std::memcpy(&raw.x, &x, 4);
    std::memcpy(&raw.y, &y, 4);
    std::memcpy(&raw.z, &z, 4);
    raw.intensity = point.intensity & 0xFF;
    return raw;
}

Transform fixed_transform(double x, double y, double z, double yaw)
{
    Transform transform;
    double c = std::cos(yaw);
    double s = std::sin(yaw);
    transform.rotation = {static_cast<int32_t>(std::lround(c * 65536)), static_cast<int32_t>(std::lround(-s * 65536)), 0,
                          static_cast<int32_t>(std::lround(s * 65536)), static_cast<int32_t>(std::lround(c * 65536)), 0,
                          0, 0, 65536};
    transform.translation = {static_cast<int32_t>(std::lround(x * 256)), static_cast<int32_t>(std::lround(y * 256)),
                             static_cast<int32_t>(std::lround(z * 256))};
    return transform;
}

bool generate_scene(const SceneSpec& spec, GeneratedScene& scene, std::string& error)
{
    scene = GeneratedScene();
    scene.name = spec.name;
    scene.shift = static_cast<int>(spec.number("k", 8));
    uint64_t seed = static_cast<uint64_t>(spec.number("seed", 1));
    size_t per_port = static_cast<size_t>(spec.number("points", 16000));
    std::string layout = spec.text("layout", "");
    std::string crowd = spec.text("crowd", "none");

    std::vector<double> move = spec.numbers("move", {0.8, 0.0});
    double yaw = spec.number("yaw", 1.5) * pi / 180.0;
    if (move.size() != 2) {
        error = spec.name + ": move needs dx,dy";
        return false;
    }
    scene.motion = {move[0], move[1], 0.0, yaw};

    Random random(seed);
    World world;
    if (!build_world(layout, random, world)) {
        error = spec.name + ": unknown layout " + layout;
        return false;
    }

    std::array<Lidar, 2> lidars;
    lidars[0].mount = {1.2, 0.6, 1.5};
    lidars[1].mount = {-1.2, -0.6, 1.5};
    if (layout == "yard_racks") {
        lidars[0] = {{0.5, 0.6, 1.5}, 0.0, 180.0};
        lidars[1] = {{0.5, -0.6, 1.5}, 180.0, 360.0};
    }

    // crowd geometry in the keyframe's frame, voxels of one metre
    std::vector<double> at = spec.numbers("at", {3, -1, 0});
    std::vector<double> size = spec.numbers("size", {2, 2, 2});
    double fraction = spec.number("fraction", 0.0);
    if (at.size() != 3 || size.size() != 3) {
        error = spec.name + ": at and size need three values";
        return false;
    }
    Vector low{at[0], at[1], at[2]};

    std::array<Pose, 2> poses = {Pose(), scene.motion};
    if (crowd == "spread" && !spread_scene(spec, poses, scene, error))
        return false;

    // slots of the query scan that a late crowd takes, counted back from the end of the pass order
    std::array<std::vector<char>, 2> late_slots;
    if (crowd == "late") {
        size_t late = static_cast<size_t>(spec.number("late", 200));
        bool unsampled = spec.number("unsampled", 0) != 0;
        if (per_port > static_cast<size_t>(port_slots) || late > 2 * per_port || fraction <= 0.0 || fraction > 1.0) {
            error = spec.name + ": late needs points of at most 16384, late of at most both ports and a fraction";
            return false;
        }
        Scan shape;
        for (int port = 0; port < 2; port++) {
            shape.ports[port].resize(per_port);
            late_slots[port].assign(per_port, 0);
        }
        std::vector<uint32_t> order = shape.pass_order();
        for (size_t rank = order.size(); rank > 0 && late > 0; rank--) {
            uint32_t index = order[rank - 1];
            uint32_t slot = index % port_slots;
            uint32_t first = census_offset(slot / census_group);
            bool sampled = slot % census_group >= first && slot % census_group < first + census_sample_slots;
            if (unsampled && sampled)
                continue;
            late_slots[index / port_slots][slot] = 1;
            late--;
        }
    }
    for (int scan = 0; scan < 2 && crowd != "spread"; scan++) {
        for (int port = 0; port < 2; port++) {
            uint64_t sweep_seed = seed * 1000003ull + scan * 17 + port;
            Random extra(sweep_seed ^ 0x5DEECE66Dull);
            std::vector<ScenePoint> points;
            std::vector<ScenePoint> block;

            if (crowd == "none") {
                points = sweep_count(world, poses[scan], lidars[port], per_port, sweep_seed);
            } else if (crowd == "block") {
                size_t crowded = static_cast<size_t>(per_port * fraction);
                points = sweep_count(world, poses[scan], lidars[port], per_port - crowded, sweep_seed);
                for (size_t i = 0; i < crowded; i++)
                    block.push_back(crowd_point(extra, low, {size[0], size[1], size[2]}, poses[scan]));
            } else if (crowd == "centre") {
                double neighbours = spec.number("neighbours", 0.3);
                size_t centre = static_cast<size_t>(per_port * fraction);
                size_t around = static_cast<size_t>(per_port * neighbours);
                points = sweep_count(world, poses[scan], lidars[port], per_port - centre - around, sweep_seed);
                for (size_t i = 0; i < centre; i++)
                    block.push_back(crowd_point(extra, add(low, {1, 1, 1}), {1, 1, 1}, poses[scan]));
                for (size_t i = 0; i < around; i++) {
                    int cell = extra.integer(0, 25);
                    if (cell >= 13)
                        cell++;
                    Vector corner = add(low, {double(cell % 3), double(cell / 3 % 3), double(cell / 9)});
                    block.push_back(crowd_point(extra, corner, {1, 1, 1}, poses[scan]));
                }
            } else if (crowd == "corner") {
                size_t voxel_points = static_cast<size_t>(spec.number("voxel_points", 200));
                double radius = spec.number("radius", 0.1);
                if (scan == 0) {
                    size_t own = voxel_points * 8 / 2;
                    points = sweep_count(world, poses[scan], lidars[port], per_port - own, sweep_seed);
                    for (size_t i = 0; i < own; i++) {
                        int cell = static_cast<int>(i % 8);
                        Vector corner = add(low, {double(cell & 1) - 1, double(cell >> 1 & 1) - 1, double(cell >> 2) - 1});
                        block.push_back(crowd_point(extra, corner, {1, 1, 1}, poses[scan]));
                    }
                } else {
                    for (size_t i = 0; i < per_port; i++) {
                        Vector offset;
                        do {
                            offset = {extra.uniform(-1, 1), extra.uniform(-1, 1), extra.uniform(-1, 1)};
                        } while (offset.x * offset.x + offset.y * offset.y + offset.z * offset.z > 1.0);
                        ScenePoint point;
                        point.position = to_vehicle(poses[scan], add(low, scale(offset, radius)));
                        point.intensity = static_cast<uint32_t>(extra.integer(60, 120));
                        points.push_back(point);
                    }
                }
            } else if (crowd == "columns") {
                // the first 16 slots of every 256 see the street, the other 240 the crowd
                size_t street = 0;
                for (size_t i = 0; i < per_port; i++)
                    street += i % 256 < 16;
                std::vector<ScenePoint> far = sweep_count(world, poses[scan], lidars[port], street, sweep_seed);
                size_t next = 0;
                for (size_t i = 0; i < per_port; i++) {
                    if (i % 256 < 16 && next < far.size())
                        points.push_back(far[next++]);
                    else if (i % 256 >= 16)
                        points.push_back(crowd_point(extra, low, {size[0], size[1], size[2]}, poses[scan]));
                }
            } else if (crowd == "unsampled") {
                // Within each group of 64 the crowd takes every spacing-th slot from the fourth after the census
                // sample, so no crowd point is ever read by the census.
                size_t spacing = static_cast<size_t>(spec.number("spacing", 1));
                if (spacing < 1 || spacing > 60 || per_port > static_cast<size_t>(port_slots)) {
                    error = spec.name + ": spacing must be 1 to 60 and points at most 16384";
                    return false;
                }
                std::vector<char> crowded(per_port, 0);
                size_t street = 0;
                for (size_t i = 0; i < per_port; i++) {
                    size_t sample = census_offset(static_cast<uint32_t>(i / census_group));
                    size_t after = (i % census_group + census_group - sample) % census_group;
                    crowded[i] = after >= census_sample_slots && (after - census_sample_slots) % spacing == 0;
                    street += !crowded[i];
                }
                // a short sweep is repeated from its start so that the crowd keeps its slots
                std::vector<ScenePoint> far = sweep_count(world, poses[scan], lidars[port], street, sweep_seed);
                if (far.empty() && street > 0) {
                    error = spec.name + ": the sweep gave no street point";
                    return false;
                }
                size_t next = 0;
                for (size_t i = 0; i < per_port; i++) {
                    if (crowded[i])
                        points.push_back(crowd_point(extra, low, {size[0], size[1], size[2]}, poses[scan]));
                    else
                        points.push_back(far[next++ % far.size()]);
                }
            } else if (crowd == "late" && scan == 0) {
                size_t crowded = static_cast<size_t>(per_port * fraction);
                points = sweep_count(world, poses[scan], lidars[port], per_port - crowded, sweep_seed);
                for (size_t i = 0; i < crowded; i++)
                    block.push_back(crowd_point(extra, low, {size[0], size[1], size[2]}, poses[scan]));
            } else if (crowd == "late") {
                std::vector<ScenePoint> far = sweep_count(world, poses[scan], lidars[port], per_port, sweep_seed);
                if (far.empty()) {
                    error = spec.name + ": the sweep gave no street point";
                    return false;
                }
                for (size_t i = 0; i < per_port; i++) {
                    if (late_slots[port][i])
                        points.push_back(crowd_point(extra, low, {size[0], size[1], size[2]}, poses[scan]));
                    else
                        points.push_back(far[i % far.size()]);
                }
            } else {
                error = spec.name + ": unknown crowd " + crowd;
                return false;
            }
            insert_block(points, block, extra);
            (scan == 0 ? scene.keyframe : scene.query)[port] = points;
        }
    }

    // pass transforms converge on the true motion, halving the error each pass
    int passes = static_cast<int>(spec.number("passes", 8));
    std::vector<double> start = spec.numbers("error", {0.2, -0.1, 0.03, 0.5});
    if (start.size() != 4) {
        error = spec.name + ": error needs dx,dy,dz,yaw";
        return false;
    }
    for (int pass = 0; pass < passes; pass++) {
        double weight = std::ldexp(1.0, -pass);
        scene.passes.push_back(fixed_transform(scene.motion.x + weight * start[0], scene.motion.y + weight * start[1],
                                               weight * start[2], scene.motion.yaw + weight * start[3] * pi / 180.0));
    }
    return true;
}

void write_scene_scenario(std::ostream& output, const GeneratedScene& scene, const std::string& source)
{
    output << "# generated by knn_scenes from " << source << ", scene " << scene.name << "\n";
    uint32_t sequence[2] = {0, 0};
    for (int scan = 0; scan < 2; scan++) {
        const auto& ports = scan == 0 ? scene.keyframe : scene.query;
        size_t next[2] = {0, 0};
        while (next[0] < ports[0].size() || next[1] < ports[1].size()) {
            for (int port = 0; port < 2; port++) {
                if (next[port] >= ports[port].size())
                    continue;
                size_t end = std::min(next[port] + points_per_packet, ports[port].size());
                output << "packet " << (port ? 'B' : 'A') << ' ' << scan + 1 << ' ' << sequence[port]++ << '\n';
                for (size_t i = next[port]; i < end; i++)
                    write_scenario_point(output, raw_point(ports[port][i]));
                next[port] = end;
            }
        }
        output << "commit\n";
        if (scan == 0)
            output << "build " << scene.shift << "\n";
    }
    for (const Transform& transform : scene.passes) {
        output << "pass";
        for (int32_t value : transform.rotation)
            output << ' ' << value;
        for (int32_t value : transform.translation)
            output << ' ' << value;
        output << '\n';
    }
}

}
