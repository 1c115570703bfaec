#include "estimate.h"
#include "scenario.h"
#include "scene.h"

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <sstream>
#include <string>
#include <vector>

using namespace knn;

namespace {

int checks_failed = 0;

#define CHECK(condition)                                                                   \
    do {                                                                                   \
        if (!(condition)) {                                                                \
            std::printf("  %s:%d: check failed: %s\n", __FILE__, __LINE__, #condition); \
            checks_failed++;                                                               \
        }                                                                                  \
    } while (0)

#define CHECK_EQUAL(actual, expected)                                                                    \
    do {                                                                                                 \
        long long a_ = static_cast<long long>(actual);                                                   \
        long long e_ = static_cast<long long>(expected);                                                 \
        if (a_ != e_) {                                                                                  \
            std::printf("  %s:%d: %s is %lld (0x%llx), expected %lld (0x%llx)\n", __FILE__, __LINE__, \
                        #actual, a_, a_, e_, e_);                                                         \
            checks_failed++;                                                                             \
        }                                                                                                \
    } while (0)

bool planted()
{
    const char* value = std::getenv("KNN_PLANTED_FAULT");
    return value && std::strcmp(value, "1") == 0;
}

uint32_t float_bits(float value)
{
    uint32_t bits;
    std::memcpy(&bits, &value, 4);
    return bits;
}

Slot make_slot(int32_t x, int32_t y, int32_t z, uint32_t port = 0)
{
    Slot slot;
    slot.point = {x, y, z};
    slot.port = port;
    return slot;
}

Scan scan_of(const std::vector<Point>& a, const std::vector<Point>& b = {})
{
    Scan scan;
    scan.valid = true;
    for (const Point& p : a)
        scan.ports[0].push_back(make_slot(p.x, p.y, p.z, 0));
    for (const Point& p : b)
        scan.ports[1].push_back(make_slot(p.x, p.y, p.z, 1));
    return scan;
}

// conversion

void test_conversion_ties()
{
    int32_t value = 99;
    auto convert = [&](float f) {
        value = 99;
        return convert_coordinate(float_bits(f), value);
    };

    CHECK(convert(0.5f / 256) && value == 0);
    CHECK(convert(1.5f / 256) && value == 2);
    CHECK(convert(2.5f / 256) && value == 2);
    CHECK(convert(3.5f / 256) && value == 4);
    CHECK(convert(-0.5f / 256) && value == 0);
    CHECK(convert(-1.5f / 256) && value == -2);
    CHECK(convert(-2.5f / 256) && value == -2);
    CHECK(convert(1.25f) && value == 320);
    CHECK(convert(-7.00390625f) && value == -1793);
    CHECK(convert(100.0f) && value == 25600);
    CHECK(convert(1e-3f) && value == 0);
    CHECK(convert(2e-3f) && value == 1);
}

void test_conversion_drops()
{
    int32_t value = 0;
    CHECK(!convert_coordinate(0x7FC00000u, value));
    CHECK(!convert_coordinate(0xFFC00001u, value));
    CHECK(!convert_coordinate(0x7F800000u, value));
    CHECK(!convert_coordinate(0xFF800000u, value));
    CHECK(!convert_coordinate(float_bits(128.0f), value));
    CHECK(!convert_coordinate(float_bits(1e30f), value));
    CHECK(!convert_coordinate(float_bits(-128.01f), value));

    // 127.998046875 m is 32,767.5 units and rounds to the even 32,768
    CHECK(!convert_coordinate(float_bits(127.998046875f), value));
    CHECK(convert_coordinate(float_bits(127.998f), value) && value == 32767);
    CHECK(convert_coordinate(float_bits(-128.0f), value) && value == -32768);
    CHECK(convert_coordinate(float_bits(-128.001953125f), value) && value == -32768);

    CHECK(convert_coordinate(0x00000001u, value) && value == 0);
    CHECK(convert_coordinate(0x807FFFFFu, value) && value == 0);
    CHECK(convert_coordinate(0x80000000u, value) && value == 0);
}

void test_port_counters()
{
    ScanWriter writer;
    RawPoint good{float_bits(1.0f), float_bits(2.0f), float_bits(3.0f), 9};
    RawPoint bad{float_bits(1.0f), 0x7FC00000u, float_bits(3.0f), 9};
    writer.receive(0, {good, bad, good}, PacketFault::none);
    writer.receive(0, {good}, PacketFault::crc_error);
    writer.receive(1, {good}, PacketFault::malformed);
    CHECK_EQUAL(writer.fill.count(0), 2);
    CHECK_EQUAL(writer.fill.count(1), 0);
    CHECK_EQUAL(writer.counters[0].invalid_points, 1);
    CHECK_EQUAL(writer.counters[0].crc_errors, 1);
    CHECK_EQUAL(writer.counters[1].malformed, 1);
    CHECK_EQUAL(writer.fill.ports[0][0].point.y, 512);

    std::vector<RawPoint> packet(90, good);
    for (int i = 0; i < 183; i++)
        writer.receive(1, packet, PacketFault::none);
    CHECK_EQUAL(writer.fill.count(1), 16384);
    CHECK_EQUAL(writer.counters[1].excess_points, 183 * 90 - 16384);
}

void test_fill_counts()
{
    ScanWriter writer;
    RawPoint good{float_bits(1.0f), float_bits(2.0f), float_bits(3.0f), 9};
    writer.receive(0, std::vector<RawPoint>(90, good), PacketFault::none);
    writer.receive(0, std::vector<RawPoint>(90, good), PacketFault::none);
    writer.commit();
    CHECK_EQUAL(writer.search.count(0), 180);
    CHECK(writer.search.valid);
    writer.receive(0, std::vector<RawPoint>(30, good), PacketFault::none);
    writer.commit();
    CHECK_EQUAL(writer.search.count(0), 30);
    std::vector<uint32_t> dump = dump_record(writer.search);
    CHECK_EQUAL(dump.size(), 2 + 2 + 2 * 30);
    if (dump.size() == 64) {
        CHECK_EQUAL(dump[1], 30);
        CHECK_EQUAL(dump[2], 0x60100000);
        CHECK_EQUAL(dump[3 + 32], 0x600E0010);
    }
}

// keys and hash

void test_hash_constants()
{
    uint32_t state = 0x2545F491;
    for (int i = 0; i < 27; i++) {
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        CHECK_EQUAL(hash_constants[i], (state >> 19) & 0x1FFF);
    }

    // home slots worked out by hand from the constant table
    CHECK_EQUAL(home_slot(0x0000001), 0x1C24);
    CHECK_EQUAL(home_slot(0x0000009), 0x1C26);
    CHECK_EQUAL(home_slot(pack_key(1, 0, 0)), 0x0257);
    CHECK_EQUAL(home_slot(pack_key(0, 1, 0)), 0x08DD);
    CHECK_EQUAL(home_slot(pack_key(1, 1, 1)), 0x16AE);
    CHECK_EQUAL(home_slot(0), 0);

    // each axis' nine constants are independent over GF(2)
    for (int axis = 0; axis < 3; axis++) {
        std::vector<uint32_t> rows(hash_constants.begin() + 9 * axis, hash_constants.begin() + 9 * axis + 9);
        int rank = 0;
        for (int bit = 12; bit >= 0; bit--) {
            size_t pivot = rank;
            while (pivot < rows.size() && !((rows[pivot] >> bit) & 1))
                pivot++;
            if (pivot == rows.size())
                continue;
            std::swap(rows[rank], rows[pivot]);
            for (size_t r = 0; r < rows.size(); r++)
                if (r != static_cast<size_t>(rank) && ((rows[r] >> bit) & 1))
                    rows[r] ^= rows[rank];
            rank++;
        }
        CHECK_EQUAL(rank, 9);
    }
}

void test_keys()
{
    CHECK_EQUAL(axis_key(-1, 8), -1);
    CHECK_EQUAL(axis_key(-256, 8), -1);
    CHECK_EQUAL(axis_key(-257, 8), -2);
    CHECK_EQUAL(axis_key(32767, 7), 255);
    CHECK_EQUAL(axis_key(-32768, 10), -32);
    CHECK_EQUAL(pack_key(-1, 0, 0), 0x1FFu << 18);
    CHECK_EQUAL(pack_key(0, 0, -256), 0x100);
    CHECK(axis_key_in_range(127, 8));
    CHECK(!axis_key_in_range(128, 8));
    CHECK(axis_key_in_range(-128, 8));
    CHECK(!axis_key_in_range(-129, 8));
    CHECK(!axis_key_in_range(32, 10));
    CHECK(axis_key_in_range(-32, 10));
}

void test_key_edge()
{
    // a query at x = 127.9 m must not see points near -128 m through a wrapped key
    int32_t near_minus = -32768 + 20;
    int32_t near_plus = static_cast<int32_t>(std::lround(127.9 * 256));
    for (int shift = min_voxel_shift; shift <= max_voxel_shift; shift++) {
        Keyframe keyframe;
        Scan scan = scan_of({{near_minus, 0, 0}, {near_minus, 5, 0}, {0, near_minus, 0}, {0, 0, near_minus}});
        build_keyframe(scan, shift, keyframe);
        CHECK_EQUAL(search_query(keyframe, {near_plus, 0, 0}, 0, open_seed).count, 0);
        CHECK_EQUAL(search_query(keyframe, {0, near_plus, 0}, 0, open_seed).count, 0);
        CHECK_EQUAL(search_query(keyframe, {0, 0, near_plus}, 0, open_seed).count, 0);
        CHECK_EQUAL(search_query(keyframe, {near_minus + 3, 0, 0}, 0, open_seed).count, 2);
    }

    Keyframe keyframe;
    build_keyframe(scan_of({{near_plus, 0, 0}, {32767, 0, 0}}), 8, keyframe);
    NearestList list = search_query(keyframe, {near_plus - 300, 0, 0}, 0, open_seed);
    CHECK_EQUAL(list.count, 2);
}

// directory

void test_directory_full()
{
    std::vector<Point> points;
    for (int ky = 0; ky < 9 && points.size() < 4097; ky++)
        for (int kx = -256; kx < 256 && points.size() < 4097; kx++)
            points.push_back({kx * 128 + 5, ky * 128, 0});
    Point last = points.back();
    points.push_back(last);
    points.push_back(points[0]);

    Keyframe keyframe;
    BuildReport report = build_keyframe(scan_of(points), 7, keyframe);
    CHECK_EQUAL(report.status, status_complete);
    CHECK_EQUAL(report.voxels, 4096);
    CHECK_EQUAL(report.dropped_full, 2);
    CHECK_EQUAL(report.dropped_probe, 0);
    CHECK_EQUAL(report.placed, 4097);
    CHECK_EQUAL(search_query(keyframe, last, 0, open_seed).entries[0].distance == 0 ? 1 : 0, 0);
    CHECK_EQUAL(search_query(keyframe, points[0], 0, open_seed).entries[1].index, 4098);

    uint32_t valid = 0;
    for (const DirectorySlot& slot : keyframe.directory)
        valid += slot.valid;
    CHECK_EQUAL(valid, 4096);
}

std::vector<uint32_t> keys_with_home(uint32_t home, size_t wanted)
{
    std::vector<uint32_t> keys;
    for (uint32_t key = 0; key < (1u << 27) && keys.size() < wanted; key++)
        if (home_slot(key) == home)
            keys.push_back(key);
    return keys;
}

Point point_of_key(uint32_t key, int shift)
{
    auto axis = [shift](uint32_t bits) {
        int32_t value = static_cast<int32_t>(bits & 0x1FF);
        if (value >= 256)
            value -= 512;
        return value * (1 << shift);
    };
    return {axis(key >> 18), axis(key >> 9), axis(key)};
}

void test_probe_limit()
{
    uint32_t home = 0x0ABC;
    std::vector<uint32_t> keys = keys_with_home(home, 34);
    CHECK_EQUAL(keys.size(), 34);
    std::vector<Point> points;
    for (uint32_t key : keys)
        points.push_back(point_of_key(key, 7));

    Keyframe keyframe;
    BuildReport report = build_keyframe(scan_of(points), 7, keyframe);
    CHECK_EQUAL(report.voxels, 32);
    CHECK_EQUAL(report.dropped_probe, 2);
    CHECK_EQUAL(report.longest_displacement, 31);
    CHECK_EQUAL(report.probes, 32 * 33 / 2 + 2 * 32);
    CHECK_EQUAL(keyframe.directory[home].displacement, 31);

    uint32_t probes = 0;
    CHECK_EQUAL(keyframe.lookup(keys[31], &probes), static_cast<int>((home + 31) % directory_slots));
    CHECK_EQUAL(probes, 32);
    probes = 0;
    CHECK_EQUAL(keyframe.lookup(keys[32], &probes), -1);
    CHECK_EQUAL(probes, 32);
}

void test_early_miss()
{
    // four keys homed at h fill h to h + 3, a fifth homed at h + 1 lands at h + 4
    uint32_t home = 0x1F00;
    std::vector<uint32_t> keys = keys_with_home(home, 5);
    std::vector<uint32_t> next = keys_with_home(home + 1, 2);
    std::vector<Point> points;
    for (int i = 0; i < 4; i++)
        points.push_back(point_of_key(keys[i], 7));
    points.push_back(point_of_key(next[0], 7));

    Keyframe keyframe;
    BuildReport report = build_keyframe(scan_of(points), 7, keyframe);
    CHECK_EQUAL(report.voxels, 5);
    CHECK_EQUAL(keyframe.directory[home].displacement, 3);
    CHECK_EQUAL(keyframe.directory[home + 1].displacement, 3);
    CHECK_EQUAL(keyframe.directory[home + 1].key, keys[1]);
    CHECK_EQUAL(keyframe.directory[home + 4].key, next[0]);
    CHECK_EQUAL(report.longest_displacement, 3);

    uint32_t probes = 0;
    CHECK_EQUAL(keyframe.lookup(keys[4], &probes), -1);
    CHECK_EQUAL(probes, 4);
    probes = 0;
    CHECK_EQUAL(keyframe.lookup(next[1], &probes), -1);
    CHECK_EQUAL(probes, 4);
    probes = 0;
    CHECK_EQUAL(keyframe.lookup(next[0], &probes), static_cast<int>(home + 4));
    CHECK_EQUAL(probes, 4);
    probes = 0;
    CHECK_EQUAL(keyframe.lookup(keys_with_home(0x0123, 1)[0], &probes), -1);
    CHECK_EQUAL(probes, 1);

    // an invalid slot reads as zero
    CHECK_EQUAL(directory_word(keyframe.directory[0x0123]), 0);
    DirectorySlot slot = keyframe.directory[home + 4];
    CHECK_EQUAL(directory_word(slot), (uint64_t(1) << 63) | (uint64_t(0) << 58) | (uint64_t(1) << 42)
                                          | (uint64_t(slot.start) << 27) | next[0]);
}

// caps and search

void test_cap_stride()
{
    CHECK_EQUAL(rung_cap(0), 0);
    CHECK_EQUAL(rung_cap(1), 512);
    CHECK_EQUAL(rung_cap(7), 8);
    CHECK_EQUAL(bucket_stride(1000, 1), 2);
    CHECK_EQUAL(streamed_words(1000, 1), 500);
    CHECK_EQUAL(bucket_stride(513, 1), 2);
    CHECK_EQUAL(streamed_words(513, 1), 257);
    CHECK_EQUAL(bucket_stride(512, 1), 1);
    CHECK_EQUAL(bucket_stride(9, 7), 2);
    CHECK_EQUAL(streamed_words(9, 7), 5);
    CHECK_EQUAL(bucket_stride(17, 7), 3);
    CHECK_EQUAL(streamed_words(17, 7), 6);
    CHECK_EQUAL(bucket_stride(32768, 0), 1);
    CHECK_EQUAL(bucket_stride(32768, 7), 4096);

    // twenty points of one voxel in index order, capped at 8: offsets 0, 3, ... 18
    std::vector<Point> points;
    for (int i = 0; i < 20; i++)
        points.push_back({10 + i, 10, 10});
    Keyframe keyframe;
    build_keyframe(scan_of(points), 8, keyframe);
    NearestList list = search_query(keyframe, {10, 10, 10}, 7, open_seed);
    CHECK_EQUAL(list.count, 7);
    for (int i = 0; i < list.count; i++)
        CHECK_EQUAL(list.entries[i].index, 3 * i);
    CHECK_EQUAL(search_query(keyframe, {10, 10, 10}, 0, open_seed).count, 8);
}

void test_tie_by_index()
{
    // nine points at the same distance, the highest index is left out
    std::vector<Point> points = {{110, 100, 100}, {90, 100, 100}, {100, 110, 100}, {100, 90, 100}, {100, 100, 110},
                                 {100, 100, 90},  {106, 108, 100}, {94, 92, 100},  {108, 100, 106}};
    Keyframe keyframe;
    build_keyframe(scan_of({}, points), 8, keyframe);
    NearestList list = search_query(keyframe, {100, 100, 100}, 0, open_seed);
    CHECK_EQUAL(list.count, 8);
    for (int i = 0; i < 8; i++) {
        CHECK_EQUAL(list.entries[i].distance, 100);
        CHECK_EQUAL(list.entries[i].index, port_slots + i);
    }

    NearestList order;
    order.insert(5, 9);
    order.insert(5, 3);
    order.insert(4, 20);
    CHECK_EQUAL(order.entries[0].index, 20);
    CHECK_EQUAL(order.entries[1].index, 3);
    CHECK_EQUAL(order.entries[2].index, 9);
}

void test_transform_rounding()
{
    Transform half;
    half.rotation = {32768, 0, 0, 0, 32768, 0, 0, 0, 32768};
    Point result;
    CHECK(transform_point(half, {1, -1, 3}, result));
    CHECK_EQUAL(result.x, 1);
    CHECK_EQUAL(result.y, 0);
    CHECK_EQUAL(result.z, 2);
    CHECK(transform_point(half, {-3, 5, -5}, result));
    CHECK_EQUAL(result.x, -1);
    CHECK_EQUAL(result.y, 3);
    CHECK_EQUAL(result.z, -2);

    Transform turn;
    turn.rotation = {0, -65536, 0, 65536, 0, 0, 0, 0, 65536};
    turn.translation = {-5, 7, -32768};
    CHECK(transform_point(turn, {100, 200, 32767}, result));
    CHECK_EQUAL(result.x, -205);
    CHECK_EQUAL(result.y, 107);
    CHECK_EQUAL(result.z, -1);

    Transform shift;
    shift.translation = {100, 0, 0};
    CHECK(!transform_point(shift, {32700, 0, 0}, result));
    CHECK(transform_point(shift, {32667, 0, 0}, result));
    CHECK_EQUAL(result.x, 32767);

    Transform extreme;
    extreme.rotation = {-131072, 131071, 0, 0, 65536, 0, 0, 0, 65536};
    CHECK(!transform_point(extreme, {-32768, 0, 0}, result));
    CHECK_EQUAL(result.x, 65536);
    CHECK(transform_point(extreme, {1, 1, 0}, result));
    CHECK_EQUAL(result.x, 0);
}

void test_pass_order_and_census()
{
    std::vector<Point> a(40, {0, 0, 0});
    std::vector<Point> b(20, {0, 0, 0});
    Scan scan = scan_of(a, b);
    std::vector<uint32_t> order = scan.pass_order();
    CHECK_EQUAL(order.size(), 60);
    CHECK_EQUAL(order[0], 0);
    CHECK_EQUAL(order[16], port_slots);
    CHECK_EQUAL(order[32], 16);
    CHECK_EQUAL(order[48], port_slots + 16);
    CHECK_EQUAL(order[52], 32);
    CHECK_EQUAL(order[59], 39);

    // sampled slots: LFSR states 0x59C3, 0xB387 and 0x670F after one, two and three steps from 0xACE1
    CHECK_EQUAL(census_offset(0), 12);
    CHECK_EQUAL(census_offset(1), 28);
    CHECK_EQUAL(census_offset(2), 60);
    std::array<int, 16> used = {};
    for (uint32_t group = 0; group < port_slots / census_group; group++)
        used[census_offset(group) / census_sample_slots]++;
    for (int position = 0; position < 16; position++)
        CHECK(used[position] >= 8 && used[position] <= 24);

    // a port ends inside a sample, the other before its second group
    std::vector<uint32_t> sample = census_order(scan_of(std::vector<Point>(94), std::vector<Point>(30)));
    const std::vector<uint32_t> expected = {12, 13, 14, 15, port_slots + 12, port_slots + 13, port_slots + 14,
                                            port_slots + 15, 92, 93};
    CHECK(sample == expected);
    CHECK_EQUAL(census_order(scan_of(std::vector<Point>(16384), std::vector<Point>(16384))).size(), 2048);

    // one voxel of 61 points, queries inside it, a far neighbor of one point that no lane needs
    std::vector<Point> voxel;
    for (int i = 0; i < 60; i++)
        voxel.push_back({300 + i % 10, 300 + i / 10, 300});
    voxel.push_back({256 + 255, 300, 300});
    voxel.push_back({600, 300, 300});
    Keyframe keyframe;
    build_keyframe(scan_of(voxel), 8, keyframe);

    Scan queries = scan_of(std::vector<Point>(300, {301, 301, 300}));
    uint64_t samples = census_order(queries).size();
    CHECK_EQUAL(samples, 16);
    PassParameters parameters;
    parameters.census_scale = 4096;
    CensusResult census = run_census(queries, keyframe, parameters);
    CHECK_EQUAL(census.samples, samples);
    const uint64_t per_query[8] = {61, 62, 62, 62, 62, 33, 17, 9};
    for (int r = 0; r < 8; r++)
        CHECK_EQUAL(census.sums[r], samples * per_query[r]);

    // lowest rung at or above CAP_MIN_RUNG within the budget, else rung 7
    parameters.pass_budget = static_cast<uint32_t>(33 * samples);
    CHECK_EQUAL(choose_rung(census, parameters), 5);
    parameters.pass_budget = static_cast<uint32_t>(33 * samples - 1);
    CHECK_EQUAL(choose_rung(census, parameters), 6);
    parameters.pass_budget = 0;
    CHECK_EQUAL(choose_rung(census, parameters), 7);
    parameters.pass_budget = static_cast<uint32_t>(33 * samples);
    parameters.cap_min_rung = 6;
    CHECK_EQUAL(choose_rung(census, parameters), 6);
    parameters.cap_min_rung = 0;
    parameters.census_scale = 2048;
    CensusResult half = run_census(queries, keyframe, parameters);
    CHECK_EQUAL(half.predicted[0], samples * 61 / 2);
    parameters.pass_budget = static_cast<uint32_t>(31 * samples);
    CHECK_EQUAL(choose_rung(half, parameters), 0);
    parameters.pass_budget = static_cast<uint32_t>(30 * samples);
    CHECK_EQUAL(choose_rung(half, parameters), 5);

    // an own voxel of 64 points is streamed, one of 65 is not and every present bucket counts
    for (int own : {64, 65}) {
        std::vector<Point> crowded;
        for (int i = 0; i < own; i++)
            crowded.push_back({300 + i % 10, 300 + i / 10, 300});
        crowded.push_back({600, 300, 300});
        build_keyframe(scan_of(crowded), 8, keyframe);
        census = run_census(queries, keyframe, parameters);
        CHECK_EQUAL(census.sums[0], samples * (own == 64 ? 64 : 66));
        CHECK_EQUAL(census.sums[1], samples * (own + 1));
        CHECK_EQUAL(census.sums[4], samples * 65);
        CHECK_EQUAL(census.sums[7], samples * 9);
    }

    // an out-of-range sample is counted and adds nothing
    parameters.transform.translation = {32767, 0, 0};
    census = run_census(queries, keyframe, parameters);
    CHECK_EQUAL(census.samples, samples);
    CHECK_EQUAL(census.sums[0] + census.sums[1] + census.sums[7], 0);
}

void test_lane_need()
{
    NearestList list;
    CHECK(lane_needs(list, 1000000));
    for (int i = 0; i < 8; i++)
        list.insert(100 + i, i);
    CHECK(lane_needs(list, 107));
    CHECK(!lane_needs(list, 108));
    CHECK_EQUAL(box_distance({10, 10, 10}, 0, 0, 0, 8), 0);
    CHECK_EQUAL(box_distance({-1, 10, 10}, 0, 0, 0, 8), 1);
    CHECK_EQUAL(box_distance({260, 258, 10}, 0, 0, 0, 8), 25 + 9);
    CHECK_EQUAL(box_distance({-3, -4, 0}, 0, 0, 0, 7), 25);
}

// records

void test_record_packing()
{
    QueryResult result;
    result.query = 0x1234;
    result.nearest.insert(800, 0x4321);
    result.nearest.insert(7, 0x0001);
    result.nearest.insert(97920 << 3, 0x7FFF);
    result.rung = 3;
    std::vector<uint32_t> words = result_record(result, 8, 13);
    CHECK_EQUAL(words.size(), 9);
    CHECK_EQUAL(words[0], planted() ? 0x17499235u : 0x17499234u);
    CHECK_EQUAL(words[1], 0x00020000);
    CHECK_EQUAL(words[2], 0x86420064);
    CHECK_EQUAL(words[3], 0xFFFF7E80);
    for (int i = 4; i < 9; i++)
        CHECK_EQUAL(words[i], 0xFFFFFFFF);

    QueryResult outside;
    outside.query = 0x7FFF;
    outside.out_of_range = true;
    CHECK_EQUAL(result_record(outside, 10, 8)[0], 0x10107FFF);
    outside.rung = 7;
    CHECK_EQUAL(result_record(outside, 10, 8)[0], 0x1E187FFF);

    PassResult pass;
    pass.sequence = 0x1234567D;
    pass.rung = 3;
    pass.out_of_range = 2;
    pass.census.samples = 2048;
    pass.results.resize(5);
    PassCounts counts;
    counts.cycles = 777;
    counts.words_streamed = 0xFFFFFFFF;
    std::vector<uint32_t> end = pass_end_record(pass, counts);
    std::vector<uint32_t> expected = {0x21400000, 0x1234567D, 5, 0, 2, 777, 0x08000003, 0xFFFFFFFF, 0,
                                      0,          0,          0, 0, 0,   0,          0,          0};
    CHECK_EQUAL(pass_end_words, 17);
    CHECK(compare_words(expected, end).empty());

    // a query at rung 7 after the raise, an unsearched one, the counters and the switch cycles
    QueryResult raised = result;
    raised.rung = fallback_rung;
    CHECK_EQUAL(result_record(raised, 8, 13)[0], planted() ? 0x1F499235u : 0x1F499234u);
    QueryResult unsearched;
    unsearched.query = 0x0042;
    unsearched.unsearched = true;
    words = result_record(unsearched, 8, 13);
    CHECK_EQUAL(words[0], 0x11600042);
    CHECK_EQUAL(words[1], 0xFFFFFFFF);
    pass.results[0] = result;
    pass.results[1] = raised;
    pass.results[2] = unsearched;
    for (int i = 0; i < 8; i++)
        pass.results[3].nearest.insert(100 + i, i);
    counts.census_cut = true;
    counts.raised = 0x18001;
    counts.unsearched = 0x7FFF;
    counts.raise_cycle = 0x1A5E0;
    counts.cutoff_cycle = 0x1234567;
    counts.tail_raised = 0x8001;
    counts.tail_unsearched = 0x7FFE;
    counts.stopped = 0x4003;
    counts.last_query_cycle = 0x100000;
    end = pass_end_record(pass, counts);
    expected = {0x21400000, 0x1234567D, 5, 0, 2, 777, 0x0800000B, 0xFFFFFFFF, 3, 1, 3 + 3 + 8, 0x7FFF8001, 0x1A5E0,
                0xFFFFF, 0x7FFE8001, 0x4003, 0xFFFFF};
    CHECK(compare_words(expected, end).empty());
    counts.last_query_cycle = 0xFFFFE;
    CHECK_EQUAL(pass_end_record(pass, counts)[16], 0xFFFFE);

    BuildReport build;
    build.shift = 9;
    build.voxels = 4096;
    build.placed = 32000;
    build.dropped_full = 3;
    build.dropped_probe = 4;
    build.longest_displacement = 31;
    build.probes = 0x123456;
    expected = {0x30000090, 4096, 32000, 3, 4, 0x1234561F};
    CHECK(compare_words(expected, build_record(build)).empty());

    Scan scan;
    scan.valid = true;
    scan.ports[1].push_back(make_slot(-1, 2, -32768, 1));
    scan.ports[1][0].intensity = 7;
    expected = {0x40000000, 0x00010000, 0x60014000, 0x0002FFFF, 0x01078000};
    CHECK(compare_words(expected, dump_record(scan)).empty());
    // blocks of one burst each, port A first, never across the ports
    scan = scan_of(std::vector<Point>(17, {1, 2, 3}), std::vector<Point>(16, {4, 5, 6}));
    std::vector<uint32_t> dump = dump_record(scan);
    CHECK_EQUAL(dump.size(), 2 + 3 + 2 * 33);
    if (dump.size() == 2 + 3 + 2 * 33) {
        CHECK_EQUAL(dump[1], 0x00100011);
        CHECK_EQUAL(dump[2], 0x60100000);
        CHECK_EQUAL(dump[3], 0x00020001);
        CHECK_EQUAL(dump[4], 0x00000003);
        CHECK_EQUAL(dump[35], 0x60010010);
        CHECK_EQUAL(dump[38], 0x60104000);
        CHECK_EQUAL(dump[39], 0x00050004);
        CHECK_EQUAL(dump[40], 0x01000006);
    }

    Scan missing;
    expected = {0x40000003, 0};
    CHECK(compare_words(expected, dump_record(missing)).empty());
    expected = {0x50000024, 0x00050010};
    CHECK(compare_words(expected, read_record(0x24, 0x00050010)).empty());
}

void test_scaled_distance_bound()
{
    for (int shift = min_voxel_shift; shift <= max_voxel_shift; shift++) {
        uint32_t span = (2u << shift) - 1;
        CHECK(scaled_distance(3 * span * span, shift) < 98304);
    }
    CHECK_EQUAL(scaled_distance(0xFFFFFF, 10), 0x1FFFF);
}

void test_compare_reports_difference()
{
    // a corrupted copy of a record must be reported, word by word
    QueryResult result;
    result.query = 77;
    result.nearest.insert(64, 5);
    std::vector<uint32_t> good = result_record(result, 8, 1);
    std::vector<uint32_t> bad = good;
    bad[1] ^= 0x00000100;
    std::vector<WordDifference> differences = compare_words(good, bad);
    CHECK_EQUAL(differences.size(), 1);
    if (!differences.empty()) {
        CHECK_EQUAL(differences[0].position, 1);
        CHECK_EQUAL(differences[0].expected, good[1]);
        CHECK_EQUAL(differences[0].actual, bad[1]);
    }
    bad.pop_back();
    CHECK_EQUAL(compare_words(good, bad).size(), 2);
    CHECK(compare_words(good, good).empty());
}

// skipping never changes a result, checked through the estimator's lanes

void test_skipping_exact()
{
    std::vector<Point> points;
    uint32_t state = 12345;
    auto next = [&state]() {
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    };
    for (int i = 0; i < 3000; i++)
        points.push_back({int32_t(next() % 1500) - 750, int32_t(next() % 1500) - 750, int32_t(next() % 600) - 300});
    std::vector<Point> queries;
    for (int i = 0; i < 700; i++)
        queries.push_back({int32_t(next() % 1600) - 800, int32_t(next() % 1600) - 800, int32_t(next() % 700) - 350});
    Scan keyframe_scan = scan_of(points);
    Scan query_scan = scan_of(queries, std::vector<Point>(queries.begin(), queries.begin() + 200));

    for (int shift : {7, 8}) {
        Keyframe keyframe;
        build_keyframe(keyframe_scan, shift, keyframe);
        for (int rung : {0, 5}) {
            PassParameters parameters;
            parameters.cap_min_rung = static_cast<uint32_t>(rung);
            parameters.census_scale = 0;
            PassResult pass = run_pass(query_scan, keyframe, parameters);
            CHECK_EQUAL(pass.rung, rung);
            PassEstimate estimate = estimate_pass(query_scan, keyframe, parameters, pass, EstimatorConfig());
            CHECK_EQUAL(estimate.result_mismatches, 0);
            CHECK_EQUAL(estimate.result_words, 900 * 9 + pass_end_words);
            CHECK(estimate.end_record_written > 0);
        }
    }

    Keyframe keyframe;
    build_keyframe(keyframe_scan, 8, keyframe);
    PassParameters outside;
    outside.transform.translation = {32300, 0, 0};
    PassResult shifted = run_pass(query_scan, keyframe, outside);
    CHECK(shifted.out_of_range > 100 && shifted.out_of_range < 900);
    PassEstimate estimate_outside = estimate_pass(query_scan, keyframe, outside, shifted, EstimatorConfig());
    CHECK_EQUAL(estimate_outside.result_mismatches, 0);
    CHECK_EQUAL(estimate_outside.result_words, 900 * 9 + pass_end_words);

    Keyframe empty_keyframe;
    build_keyframe(scan_of({}), 8, empty_keyframe);
    PassParameters parameters;
    PassResult pass = run_pass(scan_of({}), empty_keyframe, parameters);
    CHECK_EQUAL(pass.results.size(), 0);
    PassEstimate estimate = estimate_pass(scan_of({}), empty_keyframe, parameters, pass, EstimatorConfig());
    CHECK_EQUAL(estimate.result_words, pass_end_words);
}

// distance limit

NearestList limited(const NearestList& open, uint32_t distance)
{
    NearestList list;
    for (int i = 0; i < open.count; i++)
        if (open.entries[i].distance <= distance * distance)
            list.insert(open.entries[i].distance, open.entries[i].index);
    return list;
}

bool same_neighbors(const NearestList& a, const NearestList& b)
{
    bool same = a.count == b.count;
    for (int i = 0; same && i < a.count; i++)
        same = a.entries[i].distance == b.entries[i].distance && a.entries[i].index == b.entries[i].index;
    return same;
}

void test_match_seed()
{
    PassParameters parameters;
    parameters.match_distance = 128;
    CHECK_EQUAL(match_seed(parameters), open_seed);
    parameters.match_enable = true;
    CHECK_EQUAL(match_seed(parameters), 16385);
    parameters.match_distance = 0;
    CHECK_EQUAL(match_seed(parameters), 1);
    parameters.match_distance = 4095;
    CHECK_EQUAL(match_seed(parameters), 16769026);
    parameters.match_distance = 4096;
    CHECK_EQUAL(match_seed(parameters), 0xFFFFFF);
    parameters.match_distance = 0xFFFF;
    CHECK_EQUAL(match_seed(parameters), 0xFFFFFF);

    // the bound stands for the eighth entry until eight are held, for the sorter and for the skip
    NearestList list(26);
    list.insert(26, 0);
    CHECK_EQUAL(list.count, 0);
    list.insert(25, 9);
    CHECK_EQUAL(list.count, 1);
    CHECK(lane_needs(list, 26));
    CHECK(!lane_needs(list, 27));
    CHECK(lane_needs(NearestList(open_seed), 3 * 2047 * 2047));
    for (int i = 0; i < 7; i++)
        list.insert(1 + i, i);
    CHECK(list.full());
    CHECK(lane_needs(list, 25));
    CHECK(!lane_needs(list, 26));
}

// points at exactly R, one LSB inside and one outside, in coordinates and in d^2
void test_match_exact_distance()
{
    const Point query{1000, 1000, 1000};
    std::vector<Point> points = {
        {1000 + 128, 1000, 1000},      // 0: d^2 = R^2
        {1000, 1000 + 127, 1000},      // 1: R - 1
        {1000, 1000, 1000 + 129},      // 2: R + 1
        {1000 - 128, 1001, 1000},      // 3: R^2 + 1
        {1000, 1000 - 128, 1000},      // 4: R^2
        {1000 + 4, 1000 + 2, 1000 + 2} // 5: d^2 = 24
    };
    Keyframe keyframe;
    build_keyframe(scan_of(points), 8, keyframe);
    PassParameters parameters;
    parameters.match_enable = true;
    parameters.match_distance = 128;

    // seeding with R^2 alone would drop the points at exactly R
    uint32_t seed = planted() ? 128u * 128u : match_seed(parameters);
    NearestList list = search_query(keyframe, query, 0, seed);
    CHECK_EQUAL(list.count, 4);
    if (list.count == 4) {
        CHECK_EQUAL(list.entries[0].index, 5);
        CHECK_EQUAL(list.entries[1].index, 1);
        CHECK_EQUAL(list.entries[2].index, 0);
        CHECK_EQUAL(list.entries[2].distance, 16384);
        CHECK_EQUAL(list.entries[3].index, 4);
    }

    // R = 5: d^2 = 24, 25 and 26 around R^2 = 25
    std::vector<Point> small = {{1005, 1000, 1000}, {1003, 1004, 1001}, {1004, 1002, 1002}, {1006, 1000, 1000},
                                {1000, 1000, 1000}};
    build_keyframe(scan_of(small), 8, keyframe);
    parameters.match_distance = 5;
    list = search_query(keyframe, query, 0, match_seed(parameters));
    CHECK_EQUAL(list.count, 3);
    if (list.count == 3) {
        CHECK_EQUAL(list.entries[0].index, 4);
        CHECK_EQUAL(list.entries[1].distance, 24);
        CHECK_EQUAL(list.entries[2].distance, 25);
    }

    // R = 0 keeps a point on the query and nothing else, and R below every distance keeps nothing
    parameters.match_distance = 0;
    list = search_query(keyframe, query, 0, match_seed(parameters));
    CHECK_EQUAL(list.count, 1);
    list = search_query(keyframe, {1001, 1000, 1000}, 0, match_seed(parameters));
    CHECK_EQUAL(list.count, 0);
    parameters.match_distance = 3;
    list = search_query(keyframe, {1000, 990, 1000}, 0, match_seed(parameters));
    CHECK_EQUAL(list.count, 0);

    // nine points at exactly R = 5, the highest index is left out
    std::vector<Point> ring = {{1005, 1000, 1000}, {995, 1000, 1000}, {1000, 1005, 1000}, {1000, 995, 1000},
                               {1000, 1000, 1005}, {1000, 1000, 995}, {1003, 1004, 1000}, {1004, 1003, 1000},
                               {997, 996, 1000}};
    build_keyframe(scan_of({}, ring), 8, keyframe);
    parameters.match_distance = 5;
    list = search_query(keyframe, query, 0, match_seed(parameters));
    CHECK_EQUAL(list.count, 8);
    for (int i = 0; i < list.count; i++)
        CHECK_EQUAL(list.entries[i].index, port_slots + i);

    // the records of a whole pass: counts in the header, zero neighbors below every distance
    Scan queries = scan_of({query, {1001, 1000, 1000}, {1000, 990, 1000}});
    parameters.match_distance = 0;
    PassResult pass = run_pass(queries, keyframe, parameters);
    CHECK_EQUAL(pass.results.size(), 3);
    for (const QueryResult& result : pass.results) {
        CHECK_EQUAL(result.nearest.count, 0);
        CHECK_EQUAL(result_record(result, 8, 0)[0], 0x10000000u | result.query);
    }
    MatchCounts counts = count_matches(pass.results);
    CHECK_EQUAL(counts.matched + counts.full + counts.pairs, 0);
    parameters.match_distance = 5;
    pass = run_pass(queries, keyframe, parameters);
    counts = count_matches(pass.results);
    CHECK_EQUAL(counts.matched, 3);
    CHECK_EQUAL(counts.full, 1);
    CHECK_EQUAL(counts.pairs, 8 + 3 + 1);
}

// a limit gives the unlimited neighbors within R, with and without the lanes' skipping
void test_match_limit_pass()
{
    std::vector<Point> points;
    uint32_t state = 4242;
    auto next = [&state]() {
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    };
    for (int i = 0; i < 3000; i++)
        points.push_back({int32_t(next() % 1500) - 750, int32_t(next() % 1500) - 750, int32_t(next() % 600) - 300});
    std::vector<Point> queries;
    for (int i = 0; i < 600; i++)
        queries.push_back({int32_t(next() % 1600) - 800, int32_t(next() % 1600) - 800, int32_t(next() % 700) - 350});
    Scan keyframe_scan = scan_of(points);
    Scan query_scan = scan_of(queries);
    Keyframe keyframe;
    build_keyframe(keyframe_scan, 8, keyframe);

    for (int rung : {0, 5}) {
        PassParameters parameters;
        parameters.cap_min_rung = static_cast<uint32_t>(rung);
        parameters.census_scale = 0;
        PassResult open = run_pass(query_scan, keyframe, parameters);
        PassEstimate open_estimate = estimate_pass(query_scan, keyframe, parameters, open, EstimatorConfig());
        uint64_t words = open_estimate.search.words;
        for (uint32_t distance : {0u, 40u, 64u, 128u, 256u, 4095u, 4096u}) {
            parameters.match_enable = true;
            parameters.match_distance = distance;
            PassResult pass = run_pass(query_scan, keyframe, parameters);
            CHECK_EQUAL(pass.rung, rung);
            uint32_t differ = 0;
            for (size_t q = 0; q < pass.results.size(); q++)
                differ += !same_neighbors(pass.results[q].nearest, limited(open.results[q].nearest, distance));
            CHECK_EQUAL(differ, 0);
            PassEstimate estimate = estimate_pass(query_scan, keyframe, parameters, pass, EstimatorConfig());
            CHECK_EQUAL(estimate.result_mismatches, 0);
            if (distance >= match_range)
                CHECK_EQUAL(estimate.search.words, words);
            else
                CHECK(estimate.search.words <= words);
            if (distance == 40)
                CHECK(estimate.search.words < words / 2);
        }
    }
}

// the census counts a bucket other than the own voxel only when a lane would need it under the seed
void test_census_seed()
{
    std::vector<Point> crowded;
    for (int i = 0; i < 65; i++)
        crowded.push_back({300 + i % 10, 300 + i / 10, 300});
    crowded.push_back({600, 300, 300});
    Keyframe keyframe;
    build_keyframe(scan_of(crowded), 8, keyframe);
    Scan queries = scan_of(std::vector<Point>(300, {301, 301, 300}));
    uint64_t samples = census_order(queries).size();

    // the box of voxel (2, 1, 1) is (512 - 301)^2 = 44,521 from the queries
    PassParameters parameters;
    parameters.match_enable = true;
    parameters.match_distance = 211;
    CHECK_EQUAL(run_census(queries, keyframe, parameters).sums[0], samples * 66);
    parameters.match_distance = 210;
    CensusResult census = run_census(queries, keyframe, parameters);
    CHECK_EQUAL(census.sums[0], samples * 65);
    CHECK_EQUAL(census.sums[7], samples * 9);
}

// with the limit off, every result of every scene is the search without a seed

NearestList unseeded_search(const Keyframe& keyframe, const Point& query, int rung)
{
    std::vector<Neighbor> candidates;
    int shift = keyframe.shift;
    for (const auto& offset : neighbor_offsets) {
        int32_t kx = axis_key(query.x, shift) + offset[0];
        int32_t ky = axis_key(query.y, shift) + offset[1];
        int32_t kz = axis_key(query.z, shift) + offset[2];
        Bucket bucket;
        if (!axis_key_in_range(kx, shift) || !axis_key_in_range(ky, shift) || !axis_key_in_range(kz, shift)
            || !keyframe.bucket(kx, ky, kz, bucket))
            continue;
        uint32_t stride = bucket_stride(bucket.count, rung);
        for (uint32_t word = bucket.start; word < bucket.start + bucket.count; word += stride) {
            const Point& p = keyframe.reference_point[word];
            int64_t dx = p.x - query.x;
            int64_t dy = p.y - query.y;
            int64_t dz = p.z - query.z;
            candidates.push_back({static_cast<uint32_t>(dx * dx + dy * dy + dz * dz), keyframe.reference_index[word]});
        }
    }
    size_t keep = std::min<size_t>(candidates.size(), neighbor_count);
    std::partial_sort(candidates.begin(), candidates.begin() + static_cast<long>(keep), candidates.end(), nearer);
    NearestList list;
    list.count = static_cast<int>(keep);
    for (size_t i = 0; i < keep; i++)
        list.entries[i] = candidates[i];
    return list;
}

std::string scene_table;

void test_scenes_limit_off()
{
    std::vector<SceneSpec> specs;
    std::string error;
    CHECK(!scene_table.empty() && read_scene_table(scene_table, specs, error));
    CHECK(!specs.empty());
    if (!error.empty())
        std::printf("  %s\n", error.c_str());
    for (const SceneSpec& spec : specs) {
        GeneratedScene scene;
        if (!generate_scene(spec, scene, error)) {
            std::printf("  %s\n", error.c_str());
            checks_failed++;
            continue;
        }
        ScanWriter writer;
        for (int port = 0; port < 2; port++) {
            std::vector<RawPoint> raw;
            for (const ScenePoint& point : scene.keyframe[port])
                raw.push_back(raw_point(point));
            writer.receive(port, raw, PacketFault::none);
        }
        writer.commit();
        Keyframe keyframe;
        build_keyframe(writer.search, scene.shift, keyframe);
        for (int port = 0; port < 2; port++) {
            std::vector<RawPoint> raw;
            for (const ScenePoint& point : scene.query[port])
                raw.push_back(raw_point(point));
            writer.receive(port, raw, PacketFault::none);
        }
        writer.commit();

        PassParameters parameters;
        parameters.transform = scene.passes.back();
        PassResult pass = run_pass(writer.search, keyframe, parameters);
        parameters.match_enable = true;
        parameters.match_distance = match_range;
        PassResult far = run_pass(writer.search, keyframe, parameters);
        uint32_t differ = 0;
        uint32_t searched = 0;
        for (size_t q = 0; q < pass.results.size(); q++) {
            const QueryResult& result = pass.results[q];
            differ += !same_neighbors(result.nearest, far.results[q].nearest) || far.rung != pass.rung;
            if (result.out_of_range)
                continue;
            searched++;
            differ += !same_neighbors(result.nearest, unseeded_search(keyframe, result.position, pass.rung));
        }
        if (differ || searched == 0) {
            std::printf("  %s: %u of %u results differ\n", spec.name.c_str(), differ, searched);
            checks_failed++;
        }
    }
}

// pass time bound: a dense voxel that the census never samples

Keyframe dense_keyframe(Scan& queries, int points = 4000, int count = 1500)
{
    std::vector<Point> dense;
    uint32_t state = 777;
    auto next = [&state]() {
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    };
    for (int i = 0; i < points; i++)
        dense.push_back({int32_t(next() % 256), int32_t(next() % 256), int32_t(next() % 256)});
    Keyframe keyframe;
    build_keyframe(scan_of(dense), 8, keyframe);
    queries = scan_of(std::vector<Point>(dense.begin(), dense.begin() + count));
    return keyframe;
}

// 3,000 points spread over about 12 m x 12 m x 2.3 m, queried by all of them and by the first 1,000 again
Keyframe scattered_keyframe(Scan& queries)
{
    std::vector<Point> points;
    uint32_t state = 99;
    auto next = [&state]() {
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    };
    for (int i = 0; i < 3000; i++)
        points.push_back({int32_t(next() % 3000) - 1500, int32_t(next() % 3000) - 1500, int32_t(next() % 600) - 300});
    Keyframe keyframe;
    build_keyframe(scan_of(points), 8, keyframe);
    queries = scan_of(points, std::vector<Point>(points.begin(), points.begin() + 1000));
    return keyframe;
}

// 1,024 voxels of 8 points, and queries that visit them in turn, so that every batch holds one query
Keyframe spread_keyframe(Scan& queries)
{
    uint32_t state = 31337;
    auto inside = [&state](int voxel) {
        auto next = [&state]() {
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            return state;
        };
        return Point{int32_t((voxel % 16) * 256 + next() % 256), int32_t((voxel / 16 % 8) * 256 + next() % 256),
                     int32_t((voxel / 128) * 256 + next() % 256)};
    };
    std::vector<Point> points;
    for (int voxel = 0; voxel < 1024; voxel++)
        for (int i = 0; i < 8; i++)
            points.push_back(inside(voxel));
    std::vector<Point> scan;
    for (int i = 0; i < 3000; i++)
        scan.push_back(inside(i % 1024));
    Keyframe keyframe;
    build_keyframe(scan_of(points), 8, keyframe);
    queries = scan_of(scan);
    return keyframe;
}

void test_pass_bound()
{
    Scan queries;
    Keyframe keyframe = spread_keyframe(queries);
    const uint64_t records = 3000;

    PassParameters parameters;
    parameters.raise_limit = 0xFFFFF;
    parameters.cutoff_limit = 0xFFFFF;
    PassResult plain = run_pass(queries, keyframe, parameters);
    CHECK_EQUAL(plain.rung, 0);
    PassEstimate open = estimate_pass(queries, keyframe, parameters, plain, EstimatorConfig());
    CHECK(open.raised.empty() && open.unsearched.empty());
    CHECK_EQUAL(open.raise_cycle + open.cutoff_cycle, 0);
    CHECK_EQUAL(open.search.batches, records);

    parameters.raise_limit = 62000;
    parameters.cutoff_limit = 68000;
    PassResult pass = run_pass(queries, keyframe, parameters);
    PassEstimate bound = estimate_pass(queries, keyframe, parameters, pass, EstimatorConfig());
    CHECK_EQUAL(bound.result_mismatches, 0);
    CHECK(bound.raise_cycle > bound.search.start);
    CHECK(bound.cutoff_cycle > bound.raise_cycle);

    // M = T' + 18 (N - P) rises by at most one a cycle and never exceeds T + 18 N
    CHECK(bound.raise_cycle - 1 + drain_cycles * records >= parameters.raise_limit);
    CHECK(bound.cutoff_cycle - bound.raise_cycle >= parameters.cutoff_limit - parameters.raise_limit);
    CHECK_EQUAL(bound.monitor_start, bound.search.start + drain_cycles * records);
    CHECK(!bound.raised.empty() && !bound.unsearched.empty());
    CHECK(bound.raised.size() + bound.unsearched.size() <= records);
    CHECK(bound.last_word_out < open.last_word_out);

    // every record as the bound left it, and the model reproduces each at its stated rung or flag
    apply_bound(keyframe, parameters, bound.raised, bound.unsearched, pass);
    BoundCounts counts = count_bound(pass);
    CHECK_EQUAL(counts.raised, bound.raised.size());
    CHECK_EQUAL(counts.unsearched, bound.unsearched.size());
    uint32_t differ = 0;
    for (const QueryResult& result : pass.results) {
        QueryResult again = requery(keyframe, parameters, plain.results[&result - pass.results.data()], result.rung,
                                    result.unsearched);
        differ += !same_neighbors(again.nearest, result.nearest) || again.rung != result.rung;
        if (result.unsearched) {
            differ += result.nearest.count != 0 || result.rung != 0;
            CHECK_EQUAL(result_record(result, 8, 0)[0] & 0x0FFFFFFF, 0x00200000 | result.query);
        } else if (result.rung == fallback_rung) {
            differ += !same_neighbors(result.nearest, search_query(keyframe, result.position, 7, open_seed));
        } else {
            differ += result.rung != 0;
        }
    }
    CHECK_EQUAL(differ, 0);

    // a raised record is one at rung 7 below a census rung of 7, out-of-range records included
    PassResult counted;
    counted.rung = 3;
    counted.results.resize(5);
    counted.results[0].rung = fallback_rung;
    counted.results[1].rung = fallback_rung;
    counted.results[1].out_of_range = true;
    counted.results[2].out_of_range = true;
    counted.results[2].rung = 3;
    counted.results[3].unsearched = true;
    counted.results[4].rung = 3;
    BoundCounts tally = count_bound(counted);
    CHECK_EQUAL(tally.raised, 2);
    CHECK_EQUAL(tally.unsearched, 1);
    counted.rung = fallback_rung;
    tally = count_bound(counted);
    CHECK_EQUAL(tally.raised, 0);
    CHECK_EQUAL(tally.unsearched, 1);

    // an unsearched record states rung 0 whatever rung it is asked at, and an out-of-range one keeps its rung
    QueryResult asked = requery(keyframe, parameters, plain.results[0], fallback_rung, true);
    CHECK(asked.unsearched && asked.rung == 0 && asked.nearest.count == 0);
    QueryResult outside = plain.results[0];
    outside.out_of_range = true;
    asked = requery(keyframe, parameters, outside, fallback_rung, false);
    CHECK(!asked.unsearched && asked.rung == fallback_rung && asked.nearest.count == 0);

    // A dense voxel keeps every stream busy, so the batches that wait for a stream were accepted by the probe
    // engine before the switch. With both limits equal, each of them starts under the cutoff and none is raised.
    keyframe = dense_keyframe(queries);
    parameters.census_scale = 0;
    parameters.raise_limit = 40000;
    parameters.cutoff_limit = 40000;
    pass = run_pass(queries, keyframe, parameters);
    bound = estimate_pass(queries, keyframe, parameters, pass, EstimatorConfig());
    CHECK_EQUAL(bound.cutoff_cycle, bound.raise_cycle);
    CHECK(bound.raised.empty() && !bound.unsearched.empty());
    CHECK_EQUAL(bound.result_mismatches, 0);

    // the same voxel: rung 7 clears the backlog, and the pass ends without the cutoff
    parameters.raise_limit = 60000;
    parameters.cutoff_limit = 61000;
    pass = run_pass(queries, keyframe, parameters);
    bound = estimate_pass(queries, keyframe, parameters, pass, EstimatorConfig());
    CHECK(bound.raised.size() > 1000 && bound.unsearched.empty());
    CHECK_EQUAL(bound.cutoff_cycle, 0);

    // a census at rung 7 raises nothing
    parameters.cap_min_rung = 7;
    parameters.raise_limit = 1;
    pass = run_pass(queries, keyframe, parameters);
    bound = estimate_pass(queries, keyframe, parameters, pass, EstimatorConfig());
    CHECK(bound.raised.empty());
    CHECK(bound.raise_cycle > 0);
}

// A slow host fills the result fifo while the virtual drain is empty, and T' leaves those cycles out, so the host's
// rate alone raises no pass. Before that M runs ahead of its value at 150 MB/s by at most one fifo of records.
void test_bound_host_rate()
{
    Scan queries;
    Keyframe keyframe = scattered_keyframe(queries);

    PassParameters parameters;
    PassResult pass = run_pass(queries, keyframe, parameters);
    PassEstimate fast = estimate_pass(queries, keyframe, parameters, pass, EstimatorConfig());
    CHECK(fast.raised.empty());
    CHECK(fast.monitor_peak < fast.monitor_start + 1000);
    CHECK_EQUAL(fast.monitor_left_out, 0);

    const uint64_t fifo_records = EstimatorConfig().fifo_words / 9;
    parameters.raise_limit = static_cast<uint32_t>(fast.monitor_peak + drain_cycles * fifo_records + 100);
    parameters.cutoff_limit = parameters.raise_limit + 10000;
    CHECK(estimate_pass(queries, keyframe, parameters, pass, EstimatorConfig()).raised.empty());
    for (double rate : {80e6, 50e6, 40e6}) {
        EstimatorConfig slow;
        slow.host_rate = rate;
        PassEstimate late = estimate_pass(queries, keyframe, parameters, pass, slow);
        CHECK_EQUAL(late.result_mismatches, 0);
        CHECK_EQUAL(late.raise_cycle + late.cutoff_cycle, 0);
        CHECK(late.raised.empty() && late.unsearched.empty());
        CHECK(late.monitor_left_out > 0);
        CHECK(late.monitor_peak <= fast.monitor_peak + drain_cycles * fifo_records);
        CHECK(late.last_word_out > fast.last_word_out + late.monitor_left_out / 2);
    }

    // A small result fifo makes the packer wait early, and those waits are left out as well. Every record then
    // holds T' up for exactly 18 cycles, so M stays within one fifo of records, here seven, of its 150 MB/s value.
    EstimatorConfig waiting_config;
    waiting_config.host_rate = 50e6;
    waiting_config.fifo_words = 64;
    PassEstimate waiting = estimate_pass(queries, keyframe, parameters, pass, waiting_config);
    CHECK(waiting.fifo_full_cycles > 0);
    CHECK(waiting.monitor_left_out > 0);
    CHECK(waiting.monitor_peak <= fast.monitor_peak + drain_cycles * (waiting_config.fifo_words / 9));
    CHECK(waiting.raised.empty() && waiting.unsearched.empty());

    // the search still raises a slow host's pass when its own work runs ahead
    parameters.raise_limit = static_cast<uint32_t>(fast.monitor_start - 1000);
    parameters.cutoff_limit = 0xFFFFF;
    EstimatorConfig slow;
    slow.host_rate = 50e6;
    PassEstimate raised = estimate_pass(queries, keyframe, parameters, pass, slow);
    CHECK(raised.raise_cycle > 0 && !raised.raised.empty());
}

void test_census_limit()
{
    Scan queries;
    Keyframe keyframe = dense_keyframe(queries);
    Scan scan = scan_of(std::vector<Point>(queries.ports[0].size(), {10, 10, 10}));
    for (size_t i = 0; i < scan.ports[0].size(); i++)
        scan.ports[0][i].point = queries.ports[0][i].point;
    uint32_t samples = static_cast<uint32_t>(census_order(scan).size());

    PassParameters parameters;
    PassResult whole = run_pass(scan, keyframe, parameters);
    CensusCut cut;
    PhaseFigures census = estimate_census(scan, keyframe, parameters, EstimatorConfig(), &cut);
    CHECK_EQUAL(cut.taken, samples);
    CHECK_EQUAL(cut.summed.size(), samples);
    CHECK(!census.cut);
    CHECK(!whole.census_cut);
    CHECK_EQUAL(run_census(scan, keyframe, parameters, &cut).sums[0], whole.census.sums[0]);

    // the samples still in the scheduler at the limit were taken and add nothing
    parameters.census_limit = static_cast<uint32_t>((census.end - census.start) / 3);
    PhaseFigures short_census = estimate_census(scan, keyframe, parameters, EstimatorConfig(), &cut);
    CHECK(short_census.cut);
    CHECK(cut.taken > 0 && cut.taken < samples);
    CHECK(!cut.summed.empty() && cut.summed.size() < cut.taken);
    CHECK(short_census.end < census.end);
    PassResult pass = run_pass(scan, keyframe, parameters, &cut);
    CHECK(pass.census_cut);
    CHECK_EQUAL(pass.census.samples, cut.taken);
    CensusCut every_taken = cut;
    std::vector<uint32_t> order = census_order(scan);
    every_taken.summed.assign(order.begin(), order.begin() + cut.taken);
    CHECK(pass.census.sums[0] < run_census(scan, keyframe, parameters, &every_taken).sums[0]);
    PassEstimate estimate = estimate_pass(scan, keyframe, parameters, whole, EstimatorConfig());
    CHECK(estimate.census_cut);
    CHECK_EQUAL(estimate.census_taken, cut.taken);
    CHECK_EQUAL(estimate.rung, pass.rung);
    CHECK_EQUAL(estimate.result_mismatches, 0);

    // a caller that knows only word 6 states the rung
    CensusCut stated;
    stated.taken = cut.taken;
    stated.rung = 5;
    pass = run_pass(scan, keyframe, parameters, &stated);
    CHECK_EQUAL(pass.rung, 5);
    CHECK_EQUAL(pass.census.samples, cut.taken);
    CHECK_EQUAL(pass.results[0].rung, 5);

    // the sums count only the summed samples, each of which adds the same here
    Scan same = scan_of(std::vector<Point>(300, {301, 301, 300}));
    std::vector<uint32_t> same_order = census_order(same);
    PassParameters plain;
    uint64_t each = run_census(same, keyframe, plain).sums[0] / same_order.size();
    CHECK(each > 0);
    CensusCut part;
    part.taken = 10;
    part.summed = {same_order[0], same_order[3], same_order[9], same_order[10], same_order[11]};
    CensusResult partial = run_census(same, keyframe, plain, &part);
    CHECK_EQUAL(partial.samples, 10);
    CHECK_EQUAL(partial.sums[0], 3 * each);

    parameters.census_limit = 0;
    parameters.cap_min_rung = 2;
    short_census = estimate_census(scan, keyframe, parameters, EstimatorConfig(), &cut);
    CHECK_EQUAL(cut.taken, 0);
    CHECK(cut.summed.empty());
    CHECK(short_census.cut);
    CHECK_EQUAL(choose_rung(run_census(scan, keyframe, parameters, &cut), parameters), 2);
}

// tail bound: a voxel of 2,000 points and 200 queries in it, seven to a batch of 2,000 words at rung 0

class TailHook : public PassHook {
public:
    bool estimate = true;
    std::vector<PassParameters> seen;
    std::vector<PassEstimate> estimates;

    PassCounts pass(const Scan& scan, const Keyframe& keyframe, const PassParameters& parameters,
                    const PassResult& result) override
    {
        seen.push_back(parameters);
        if (!estimate || result.status != status_complete)
            return PassCounts();
        estimates.push_back(estimate_pass(scan, keyframe, parameters, result, EstimatorConfig()));
        return pass_counts(estimates.back());
    }
};

const char* const rung_zero_pass = "pass 65536 0 0 0 65536 0 0 0 65536 0 0 0 0 564000 0\n";

// the 17-word end-of-pass record through a scenario, with the stop forced by a low TAIL_LIMIT
void test_tail_record()
{
    Scan queries;
    Keyframe keyframe = dense_keyframe(queries, 2000, 200);
    Device device;
    device.writer.search = queries;
    device.keyframe = keyframe;
    TailHook hook;
    std::istringstream input(std::string(rung_zero_pass) + "write 0x002C 3000\n" + rung_zero_pass
                             + "write 0x002C 66000\nwrite 0x002B 1000\n" + rung_zero_pass + "write 0x002C 0\n"
                             + rung_zero_pass);
    std::vector<Step> steps;
    std::vector<Section> sections;
    std::string error;
    CHECK(parse_scenario(input, steps, error) && device.run(steps, &hook, sections, error));
    CHECK_EQUAL(sections.size(), 4);
    CHECK_EQUAL(hook.estimates.size(), 4);
    if (sections.size() != 4 || hook.estimates.size() != 4)
        return;

    const size_t records = queries.size();
    for (const Section& section : sections)
        CHECK_EQUAL(section.words.size(), 9 * records + 17);
    std::vector<uint32_t> end(sections[0].words.end() - 17, sections[0].words.end());
    CHECK_EQUAL(end[11], 0);
    CHECK_EQUAL(end[14], 0);
    CHECK_EQUAL(end[15], 0);
    CHECK(end[16] > 0);
    CHECK_EQUAL(end[16], hook.estimates[0].last_query_read);

    // every stopped query answered as the cutoff answers one, and words 11, 14 and 15 count them
    const PassEstimate& stopped = hook.estimates[1];
    CHECK(!stopped.stopped.empty());
    end.assign(sections[1].words.end() - 17, sections[1].words.end());
    CHECK_EQUAL(end[15], stopped.stopped.size());
    CHECK_EQUAL(end[14], stopped.records().tail_raised | (stopped.records().tail_unsearched << 16));
    CHECK_EQUAL(end[11] >> 16, stopped.unsearched.size());
    CHECK_EQUAL(end[16], stopped.last_query_read);
    PassResult plain = run_pass(queries, keyframe, hook.seen[1]);
    std::vector<char> is_stopped(scan_slots, 0);
    for (uint32_t query : stopped.stopped)
        is_stopped[query] = 1;
    uint32_t unsearched = 0;
    for (size_t i = 0; i < records; i++) {
        std::vector<uint32_t> record(sections[1].words.begin() + 9 * i, sections[1].words.begin() + 9 * i + 9);
        const QueryResult& base = plain.results[i];
        if (!is_stopped[base.query]) {
            CHECK_EQUAL(record[0] & (1u << 21), 0);
            continue;
        }
        unsearched++;
        CHECK(record == result_record(requery(keyframe, hook.seen[1], base, 0, true), 8, 1));
        CHECK_EQUAL(record[0], 0x10600000u | base.query);
        for (size_t w = 1; w < 9; w++)
            CHECK_EQUAL(record[w], 0xFFFFFFFF);
    }
    CHECK_EQUAL(unsearched, stopped.stopped.size());

    // tail_raise alone, then tail_cutoff and the stop together, each counted in words 11, 14 and 15
    for (size_t pass = 2; pass < 4; pass++) {
        const PassEstimate& estimate = hook.estimates[pass];
        BoundRecords moved = estimate.records();
        end.assign(sections[pass].words.end() - 17, sections[pass].words.end());
        CHECK(pass == 2 ? moved.tail_raised > 0 : moved.tail_unsearched > 0 && moved.stopped > 0);
        CHECK_EQUAL(moved.pass_raised + moved.pass_unsearched, 0);
        CHECK_EQUAL(end[11], (moved.tail_raised & 0xFFFF) | ((moved.tail_unsearched + moved.stopped) << 16));
        CHECK_EQUAL(end[12] + end[13], 0);
        CHECK_EQUAL(end[14], moved.tail_raised | (moved.tail_unsearched << 16));
        CHECK_EQUAL(end[15], moved.stopped);
        CHECK_EQUAL(end[16], estimate.last_query_read);
    }

    // without an estimate the timing words are zero, and an empty scan has no Q
    Device plain_device;
    plain_device.writer.search = queries;
    plain_device.keyframe = keyframe;
    sections.clear();
    CHECK(plain_device.run(steps, nullptr, sections, error));
    for (const Section& section : sections)
        for (size_t w = section.words.size() - 3; w < section.words.size(); w++)
            CHECK_EQUAL(section.words[w], 0);
    Device empty;
    empty.writer.search.valid = true;
    empty.keyframe = keyframe;
    TailHook empty_hook;
    sections.clear();
    CHECK(empty.run(steps, &empty_hook, sections, error));
    CHECK_EQUAL(sections.size(), 4);
    for (const Section& section : sections) {
        CHECK_EQUAL(section.words.size(), 17);
        CHECK_EQUAL(section.words[0] & 0xF, status_complete);
        CHECK_EQUAL(section.words[16], 0);
    }
}

// TAIL_RAISE_LIMIT, TAIL_LIMIT and TAIL_PACE_LIMIT: reset values, 17 bits, captured when a pass is queued
void test_tail_registers()
{
    Device device;
    TailHook hook;
    hook.estimate = false;
    std::istringstream input("read 0x002B\nread 0x002C\nread 0x002D\n"
                             "pass 65536 0 0 0 65536 0 0 0 65536 0 0 0\n"
                             "write 0x002B 0x3FFFF\nwrite 0x002C 100\nwrite 0x002D 0x12345\n"
                             "pass 65536 0 0 0 65536 0 0 0 65536 0 0 0\n"
                             "write 0x002C 0x20000\n"
                             "read 0x002B\nread 0x002C\nread 0x002D\n");
    std::vector<Step> steps;
    std::vector<Section> sections;
    std::string error;
    CHECK(parse_scenario(input, steps, error) && device.run(steps, &hook, sections, error));
    CHECK_EQUAL(sections.size(), 8);
    CHECK_EQUAL(hook.seen.size(), 2);
    if (sections.size() != 8 || hook.seen.size() != 2)
        return;
    CHECK_EQUAL(sections[0].words[1], 30000);
    CHECK_EQUAL(sections[1].words[1], 66000);
    CHECK_EQUAL(sections[2].words[1], 32768);
    CHECK_EQUAL(sections[5].words[0], 0x5000002B);
    CHECK_EQUAL(sections[5].words[1], 0x1FFFF);
    CHECK_EQUAL(sections[6].words[1], 0);
    CHECK_EQUAL(sections[7].words[1], 0x12345);
    CHECK_EQUAL(hook.seen[0].tail_raise_limit, default_tail_raise_limit);
    CHECK_EQUAL(hook.seen[0].tail_limit, default_tail_limit);
    CHECK_EQUAL(hook.seen[0].tail_pace_limit, default_tail_pace_limit);
    CHECK_EQUAL(hook.seen[1].tail_raise_limit, 0x1FFFF);
    CHECK_EQUAL(hook.seen[1].tail_limit, 100);
    CHECK_EQUAL(hook.seen[1].tail_pace_limit, 0x12345);
}

// a forced low TAIL_LIMIT stops the batches still streaming at Q, and a TAIL_LIMIT of zero cuts off the rest
void test_tail_stop()
{
    Scan queries;
    Keyframe keyframe = dense_keyframe(queries, 2000, 200);
    PassParameters parameters;
    parameters.census_scale = 0;
    PassResult plain = run_pass(queries, keyframe, parameters);
    CHECK_EQUAL(plain.rung, 0);
    PassEstimate open = estimate_pass(queries, keyframe, parameters, plain, EstimatorConfig());
    CHECK(open.raised.empty() && open.unsearched.empty() && open.stopped.empty());
    CHECK_EQUAL(open.batches_stopped + open.tail_raise_cycle + open.tail_cutoff_cycle, 0);
    CHECK(open.tail_bound_met() && open.pass_bound_met());

    parameters.tail_limit = 3000;
    PassEstimate low = estimate_pass(queries, keyframe, parameters, plain, EstimatorConfig());
    CHECK_EQUAL(low.result_mismatches, 0);
    CHECK(low.batches_stopped > 0 && !low.stopped.empty());
    CHECK_EQUAL(low.tail_cutoff_cycle, 0);
    CHECK(low.tail_unsearched.empty());
    CHECK(low.search.words < open.search.words);
    CHECK(low.last_word_out < open.last_word_out);
    CHECK(low.tail_monitor_peak < parameters.tail_limit);
    BoundRecords records = low.records();
    CHECK_EQUAL(records.stopped, low.stopped.size());
    CHECK_EQUAL(records.pass_unsearched + records.tail_unsearched, 0);
    CHECK(records.stopped <= 7 * low.batches_stopped);

    // the stopped records are the cutoff's unsearched records, and no other record moves
    PassResult bound = plain;
    apply_bound(keyframe, parameters, low.raised, low.unsearched, bound);
    PassCounts counts = pass_counts(low);
    TailCounts tail = count_tail(bound, counts);
    CHECK_EQUAL(tail.stopped, low.stopped.size());
    CHECK_EQUAL(count_bound(bound).unsearched, low.stopped.size());
    uint32_t differ = 0;
    for (size_t i = 0; i < bound.results.size(); i++) {
        const QueryResult& result = bound.results[i];
        if (!result.unsearched) {
            differ += !same_neighbors(result.nearest, plain.results[i].nearest);
            continue;
        }
        QueryResult cut = requery(keyframe, parameters, plain.results[i], 0, true);
        differ += result_record(result, 8, 0) != result_record(cut, 8, 0) || result.rung != 0
                || result.nearest.count != 0;
    }
    CHECK_EQUAL(differ, 0);

    // With TAIL_PACE_LIMIT at 0 the last query's batch runs alone after Q and holds W = min(2,000, C) words when
    // it starts a few cycles after Q, so it is stopped while TAIL_LIMIT <= U + 2 W + STOP_COST and never above
    uint32_t last = queries.pass_order().back();
    for (int rung : {0, 1}) {
        PassParameters paced = parameters;
        paced.cap_min_rung = static_cast<uint32_t>(rung);
        paced.tail_pace_limit = 0;
        PassResult at_rung = run_pass(queries, keyframe, paced);
        uint32_t words = rung == 0 ? 2000 : rung_cap(rung);
        paced.tail_limit = 2 * words + stop_cost;
        PassEstimate alone = estimate_pass(queries, keyframe, paced, at_rung, EstimatorConfig());
        CHECK_EQUAL(alone.batches_stopped, 1);
        CHECK(alone.stopped == std::vector<uint32_t>{last});
        CHECK_EQUAL(alone.tail_cutoff_cycle, 0);
        paced.tail_limit += 100;
        alone = estimate_pass(queries, keyframe, paced, at_rung, EstimatorConfig());
        CHECK_EQUAL(alone.batches_stopped, 0);
        CHECK(alone.unsearched.empty());
    }

    // a low TAIL_RAISE_LIMIT raises every batch started after Q, and the model computes them at rung 7
    PassParameters raising = parameters;
    raising.tail_limit = default_tail_limit;
    raising.tail_raise_limit = 1000;
    PassEstimate raised = estimate_pass(queries, keyframe, raising, plain, EstimatorConfig());
    CHECK_EQUAL(raised.result_mismatches, 0);
    CHECK_EQUAL(raised.tail_raise_cycle, raised.last_query_read + 1);
    CHECK_EQUAL(raised.raise_cycle, 0);
    CHECK(!raised.raised.empty() && raised.tail_raised == raised.raised);
    CHECK(raised.unsearched.empty());
    bound = plain;
    apply_bound(keyframe, raising, raised.raised, raised.unsearched, bound);
    CHECK_EQUAL(count_tail(bound, pass_counts(raised)).raised, raised.raised.size());
    CHECK_EQUAL(count_bound(bound).raised, raised.raised.size());

    // a TAIL_LIMIT of zero stops the batches started at Q, at most one a stream, and cuts off every later one
    parameters.tail_limit = 0;
    PassEstimate none = estimate_pass(queries, keyframe, parameters, plain, EstimatorConfig());
    CHECK_EQUAL(none.result_mismatches, 0);
    CHECK_EQUAL(none.tail_cutoff_cycle, none.last_query_read + 1);
    CHECK(none.batches_stopped > 0 && !none.tail_unsearched.empty());
    CHECK(none.batches_stopped <= static_cast<uint64_t>(EstimatorConfig().streams));
    CHECK(none.search.probes < open.search.probes);
    CHECK(none.raised.empty());
    records = none.records();
    CHECK_EQUAL(records.pass_unsearched, 0);
    CHECK_EQUAL(records.tail_unsearched + records.stopped, none.unsearched.size());
    std::vector<uint32_t> moved = none.unsearched;
    std::sort(moved.begin(), moved.end());
    CHECK(std::adjacent_find(moved.begin(), moved.end()) == moved.end());
}

// pacing holds the last query until the window and the probe engine are empty and the streams hold little
void test_tail_pacing()
{
    Scan queries;
    Keyframe keyframe = dense_keyframe(queries, 2000, 200);
    PassParameters parameters;
    parameters.census_scale = 0;
    PassResult plain = run_pass(queries, keyframe, parameters);
    EstimatorConfig unpaced;
    unpaced.tail_bound = false;
    PassEstimate free_read = estimate_pass(queries, keyframe, parameters, plain, unpaced);
    PassEstimate paced = estimate_pass(queries, keyframe, parameters, plain, EstimatorConfig());
    parameters.tail_pace_limit = 0;
    PassEstimate empty_streams = estimate_pass(queries, keyframe, parameters, plain, EstimatorConfig());
    CHECK(free_read.last_query_read > free_read.search.start);
    CHECK(paced.last_query_read > free_read.last_query_read + 5000);
    CHECK(empty_streams.last_query_read > paced.last_query_read + 2000);
    CHECK(paced.tail() < free_read.tail());
    CHECK(empty_streams.tail() < paced.tail());
    for (const PassEstimate* estimate : {&free_read, &paced, &empty_streams}) {
        CHECK_EQUAL(estimate->result_mismatches, 0);
        CHECK(estimate->raised.empty() && estimate->unsearched.empty() && estimate->stopped.empty());
    }

    // At 150 MB/s a fast search fills the result fifo, and an unpaced last read leaves a window of records
    // owed at Q, which would raise the tail at once. Paced, G at Q is within 18 (910 + 85).
    keyframe = scattered_keyframe(queries);
    parameters = PassParameters();
    plain = run_pass(queries, keyframe, parameters);
    free_read = estimate_pass(queries, keyframe, parameters, plain, unpaced);
    paced = estimate_pass(queries, keyframe, parameters, plain, EstimatorConfig());
    CHECK(free_read.tail_monitor_start >= default_tail_raise_limit);
    CHECK(paced.tail_monitor_start <= drain_cycles * (fifo_records + 85));
    CHECK_EQUAL(paced.tail_raise_cycle, 0);
    CHECK(paced.raised.empty() && paced.unsearched.empty());
    CHECK(paced.last_word_out <= free_read.last_word_out + 100);
}

// A host below 150 MB/s holds the packer while V is zero, and U leaves those cycles out, so its tail, longer
// than TAIL_LIMIT, causes no switch and no stop. At 1 MB/s the end-of-pass record is written more than
// TAIL_RAISE_LIMIT cycles after Q. The pause J at Q delays the last word by J.
void test_tail_host()
{
    Scan queries;
    Keyframe keyframe = scattered_keyframe(queries);
    PassParameters parameters;
    PassResult pass = run_pass(queries, keyframe, parameters);
    PassEstimate fast = estimate_pass(queries, keyframe, parameters, pass, EstimatorConfig());
    CHECK_EQUAL(fast.tail_left_out, 0);
    CHECK(fast.tail_bound_met());
    for (double rate : {80e6, 40e6, 20e6, 1e6}) {
        EstimatorConfig slow;
        slow.host_rate = rate;
        PassEstimate late = estimate_pass(queries, keyframe, parameters, pass, slow);
        CHECK_EQUAL(late.result_mismatches, 0);
        CHECK(late.tail_left_out > 0);
        CHECK_EQUAL(late.tail_raise_cycle + late.tail_cutoff_cycle + late.batches_stopped, 0);
        CHECK(late.raised.empty() && late.unsearched.empty());
        CHECK(late.tail_monitor_peak <= fast.tail_monitor_peak);
        CHECK(late.tail() > fast.tail());
        if (rate <= 20e6)
            CHECK(late.tail() > default_tail_limit && !late.tail_bound_met());
        if (rate == 1e6)
            CHECK(late.end_record_written > late.last_query_read + default_tail_raise_limit);
    }

    // a fast host leaves V far above the fifo's fill, and V_t, which keeps at most 910, keeps G as at 150 MB/s
    EstimatorConfig faster;
    faster.host_rate = 400e6;
    PassEstimate early = estimate_pass(queries, keyframe, parameters, pass, faster);
    CHECK(early.tail_monitor_peak <= drain_cycles * (fifo_records + 85));
    CHECK_EQUAL(early.tail_raise_cycle + early.tail_cutoff_cycle + early.batches_stopped, 0);
    CHECK(early.tail() < fast.tail());

    EstimatorConfig pause;
    pause.host_pause = 512;
    PassEstimate paused = estimate_pass(queries, keyframe, parameters, pass, pause);
    CHECK_EQUAL(paused.last_query_read, fast.last_query_read);
    CHECK(paused.last_word_out >= fast.last_word_out + 500 && paused.last_word_out <= fast.last_word_out + 530);
    CHECK_EQUAL(paused.tail_raise_cycle + paused.tail_cutoff_cycle + paused.batches_stopped, 0);
    CHECK(paused.tail_bound_met());
}

// A full scan of 32,768 queries over 3,000 scattered points, whose last queries in pass order lie in dense
// voxels: first_queries in a voxel of first_points, then second_queries in one of second_points.
struct Xorshift {
    uint32_t state;

    uint32_t operator()()
    {
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    }
};

Keyframe late_keyframe(Scan& queries, int first_points, int second_points, size_t first_queries,
                       size_t second_queries)
{
    Xorshift next{11};
    auto first = [&next]() { return Point{int32_t(4096 + next() % 256), int32_t(next() % 256), int32_t(next() % 256)}; };
    auto second = [&next]() { return Point{int32_t(6144 + next() % 256), int32_t(next() % 256), int32_t(next() % 256)}; };
    std::vector<Point> scattered;
    for (int i = 0; i < 3000; i++)
        scattered.push_back({int32_t(next() % 3000) - 1500, int32_t(next() % 3000) - 1500, int32_t(next() % 600) - 300});
    std::vector<Point> points = scattered;
    for (int i = 0; i < first_points; i++)
        points.push_back(first());
    for (int i = 0; i < second_points; i++)
        points.push_back(second());
    Keyframe keyframe;
    build_keyframe(scan_of(std::vector<Point>(points.begin(), points.begin() + std::min<size_t>(points.size(), port_slots)),
                           points.size() > size_t(port_slots)
                               ? std::vector<Point>(points.begin() + port_slots, points.end())
                               : std::vector<Point>()),
                   8, keyframe);

    queries = scan_of(std::vector<Point>(port_slots), std::vector<Point>(port_slots));
    std::vector<uint32_t> order = queries.pass_order();
    for (size_t rank = 0; rank < order.size(); rank++) {
        size_t back = order.size() - rank;
        Point point = scattered[next() % scattered.size()];
        point.x += int32_t(next() % 16) - 8;
        if (back <= second_queries)
            point = second();
        else if (back <= first_queries + second_queries)
            point = first();
        Slot& slot = order[rank] < uint32_t(port_slots) ? queries.ports[0][order[rank]]
                                                        : queries.ports[1][order[rank] - port_slots];
        slot.point = point;
    }
    return keyframe;
}

// A host faster than 150 MB/s takes records before the virtual drain lets them go, so V runs far above the
// fifo's fill. V_t keeps at most 910 of them and drains as the host did, so the tail switches see no drain that
// the host has already done, and the records are those of a 150 MB/s host.
void test_tail_fast_host()
{
    struct Case {
        int first_points;
        int second_points;
        size_t first_queries;
        size_t second_queries;
    };
    for (const Case& shape : {Case{16000, 1000, 28, 21}, Case{16000, 3000, 14, 21}}) {
        Scan queries;
        Keyframe keyframe = late_keyframe(queries, shape.first_points, shape.second_points, shape.first_queries,
                                          shape.second_queries);
        PassParameters parameters;
        PassResult pass = run_pass(queries, keyframe, parameters);
        CHECK_EQUAL(pass.rung, 0);
        for (double rate : {150e6, 200e6, 400e6}) {
            EstimatorConfig host;
            host.host_rate = rate;
            PassEstimate estimate = estimate_pass(queries, keyframe, parameters, pass, host);
            CHECK_EQUAL(estimate.result_mismatches, 0);
            CHECK_EQUAL(estimate.tail_raise_cycle + estimate.tail_cutoff_cycle + estimate.batches_stopped, 0);
            CHECK(estimate.raised.empty() && estimate.unsearched.empty());
            CHECK(estimate.tail_monitor_start <= drain_cycles * (fifo_records + 85));
            CHECK(estimate.tail_monitor_peak < default_tail_raise_limit);
            CHECK(estimate.tail_bound_met() && estimate.pass_bound_met());
        }
    }
}

// A batch that has finished its buckets waits only for its shadow copy, so a stop would throw its records away and
// end it no sooner. Under a TAIL_LIMIT of 1,536 every started batch with a bucket left is stopped at Q, and the four
// batches that wait for their shadow copies at Q keep their records.
void test_tail_stop_finished()
{
    Scan queries;
    Keyframe keyframe = late_keyframe(queries, 2000, 0, 2700, 0);
    PassParameters parameters;
    PassResult plain = run_pass(queries, keyframe, parameters);
    PassEstimate open = estimate_pass(queries, keyframe, parameters, plain, EstimatorConfig());
    CHECK(open.stopped.empty() && open.tail_unsearched.empty());

    parameters.tail_limit = stop_cost;
    PassResult pass = run_pass(queries, keyframe, parameters);
    PassEstimate low = estimate_pass(queries, keyframe, parameters, pass, EstimatorConfig());
    CHECK_EQUAL(low.result_mismatches, 0);
    CHECK_EQUAL(low.tail_cutoff_cycle, low.last_query_read + 1);
    CHECK(!low.tail_unsearched.empty());
    CHECK_EQUAL(low.batches_stopped, 0);
    CHECK(low.stopped.empty());
    CHECK_EQUAL(low.last_word_out, open.last_word_out);
    CHECK(low.tail_bound_met() && low.pass_bound_met());
}

// A scan whose queries in the slots that crowded() picks, by port slot and rank in pass order, lie in a voxel of
// dense_points, and the others near background_points scattered over about 12 m x 12 m x 2.3 m.
Keyframe crowd_scene(Scan& queries, int dense_points, int background_points, uint32_t port_a, uint32_t port_b,
                     const std::function<bool(uint32_t, size_t)>& crowded)
{
    Xorshift next{7};
    auto dense = [&next]() { return Point{int32_t(4096 + next() % 256), int32_t(next() % 256), int32_t(next() % 256)}; };
    std::vector<Point> background;
    for (int i = 0; i < background_points; i++)
        background.push_back({int32_t(next() % 3000) - 1500, int32_t(next() % 3000) - 1500, int32_t(next() % 600) - 300});
    std::vector<Point> points = background;
    for (int i = 0; i < dense_points; i++)
        points.push_back(dense());
    size_t split = std::min<size_t>(points.size(), port_slots);
    Keyframe keyframe;
    build_keyframe(scan_of(std::vector<Point>(points.begin(), points.begin() + split),
                           std::vector<Point>(points.begin() + split, points.end())),
                   8, keyframe);

    queries = scan_of(std::vector<Point>(port_a), std::vector<Point>(port_b));
    std::vector<uint32_t> order = queries.pass_order();
    for (size_t rank = 0; rank < order.size(); rank++) {
        uint32_t slot = order[rank] % port_slots;
        Point point;
        if (crowded(slot, rank) || background.empty()) {
            point = dense();
        } else {
            point = background[next() % background.size()];
            point.x += int32_t(next() % 16) - 8;
        }
        (order[rank] < uint32_t(port_slots) ? queries.ports[0] : queries.ports[1])[slot].point = point;
    }
    return keyframe;
}

bool census_sampled(uint32_t slot)
{
    uint32_t first = census_offset(slot / census_group);
    return slot % census_group >= first && slot % census_group < first + census_sample_slots;
}

// The cases of the tail bound review (Design review, section Tail bound review). At the specification's host every
// tail ends within 75,000 cycles of Q and every pass within 750,000 cycles, every record is the model's at its rung
// or flag, and a host at 80 MB/s takes no switch and stops no batch that one at 150 MB/s does not.
void test_tail_review()
{
    struct Case {
        const char* name;
        int dense_points;
        int background_points;
        uint32_t port_a;
        uint32_t port_b;
        std::function<bool(uint32_t, size_t)> crowded;
    };
    const std::vector<Case> cases = {
        {"small scan, unsampled crowd", 16000, 2000, 520, 520, [](uint32_t slot, size_t) { return !census_sampled(slot); }},
        {"late crowd, full scan", 24000, 3000, port_slots, port_slots,
         [](uint32_t slot, size_t rank) { return rank + 200 >= size_t(scan_slots) && !census_sampled(slot); }},
        {"one port, late crowd", 16000, 3000, port_slots, 0,
         [](uint32_t, size_t rank) { return rank + 300 >= size_t(port_slots); }},
        {"28 queries at rung 0", 32768, 0, 28, 0, [](uint32_t, size_t) { return true; }},
        {"one query at rung 0", 32768, 0, 1, 0, [](uint32_t, size_t) { return true; }},
    };
    for (const Case& review : cases) {
        Scan queries;
        Keyframe keyframe =
            crowd_scene(queries, review.dense_points, review.background_points, review.port_a, review.port_b, review.crowded);
        PassParameters parameters;
        PassResult pass = run_pass(queries, keyframe, parameters);
        CHECK_EQUAL(pass.rung, 0);
        PassEstimate paced = estimate_pass(queries, keyframe, parameters, pass, EstimatorConfig());
        for (double rate : {80e6, 150e6, 400e6, 0.0}) {
            EstimatorConfig host;
            host.host_rate = rate > 0 ? rate : 150e6;
            host.host_pause = rate > 0 ? 0 : 512;
            PassEstimate estimate = estimate_pass(queries, keyframe, parameters, pass, host);
            int before = checks_failed;
            CHECK_EQUAL(estimate.result_mismatches, 0);
            CHECK(estimate.tail_monitor_start <= drain_cycles * (fifo_records + 85));
            if (rate != 80e6) {
                CHECK(estimate.tail_bound_met() && estimate.pass_bound_met());
            } else {
                CHECK(estimate.tail_raise_cycle == 0 || paced.tail_raise_cycle > 0);
                CHECK(estimate.tail_cutoff_cycle == 0 || paced.tail_cutoff_cycle > 0);
                CHECK(estimate.batches_stopped <= paced.batches_stopped);
            }

            // every moved record as the model computes it at its stated rung or flag
            PassResult bound = pass;
            apply_bound(keyframe, parameters, estimate.raised, estimate.unsearched, bound);
            BoundCounts counts = count_bound(bound);
            BoundRecords moved = estimate.records();
            CHECK_EQUAL(counts.raised, moved.pass_raised + moved.tail_raised);
            CHECK_EQUAL(counts.unsearched, estimate.unsearched.size());
            for (const QueryResult& result : bound.results)
                if (result.unsearched)
                    CHECK(result.nearest.count == 0 && result.rung == 0);
                else
                    CHECK(same_neighbors(result.nearest, search_query(keyframe, result.position, result.rung, open_seed)));
            if (checks_failed != before)
                std::printf("  %s at %.0f MB/s, pause %d\n", review.name, host.host_rate / 1e6, host.host_pause);
        }

        // A batch of the whole store, 32,768 words, cannot fit under the default TAIL_LIMIT, so the last query's
        // batch is stopped when it starts, behind a batch held at Q or alone. Every other query is searched.
        if (review.dense_points == scan_slots) {
            uint32_t last = queries.pass_order().back();
            CHECK(paced.stopped == std::vector<uint32_t>{last});
            CHECK(paced.raised.empty() && paced.unsearched == std::vector<uint32_t>{last});
        }
    }

    // The same 28 queries with the last one out of range. Its batch has no bucket, so nothing is stopped and the
    // other 27 are searched at rung 0.
    {
        Scan queries;
        Keyframe keyframe = crowd_scene(queries, 32768, 0, 28, 0, [](uint32_t, size_t) { return true; });
        uint32_t last = queries.pass_order().back();
        queries.ports[0][last].point.x = 32767;
        PassParameters parameters;
        parameters.transform.translation[0] = 1;
        PassResult pass = run_pass(queries, keyframe, parameters);
        CHECK_EQUAL(pass.out_of_range, 1);
        CHECK(pass.results[last].out_of_range);
        PassEstimate outside = estimate_pass(queries, keyframe, parameters, pass, EstimatorConfig());
        CHECK_EQUAL(outside.result_mismatches, 0);
        CHECK_EQUAL(outside.batches_stopped, 0);
        CHECK(outside.raised.empty() && outside.unsearched.empty());
        CHECK(outside.tail_bound_met() && outside.pass_bound_met());
    }

    // Limits at their ends on a crowd of 100 queries: a TAIL_LIMIT of 68,368 bounds the tail with the other two at
    // 0x1FFFF or 0, and one of 0x1FFFF, above the derivation's limit, lets a batch held at Q run past 1 ms.
    Scan queries;
    Keyframe keyframe = crowd_scene(queries, 32768, 0, 50, 50, [](uint32_t, size_t) { return true; });
    PassParameters parameters;
    PassResult pass = run_pass(queries, keyframe, parameters);
    for (uint32_t others : {0u, 0x1FFFFu}) {
        parameters.tail_limit = 68368;
        parameters.tail_pace_limit = others;
        parameters.tail_raise_limit = others;
        PassEstimate limited = estimate_pass(queries, keyframe, parameters, pass, EstimatorConfig());
        CHECK_EQUAL(limited.result_mismatches, 0);
        CHECK(limited.tail_bound_met() && limited.pass_bound_met());
    }
    parameters.tail_limit = 0x1FFFF;
    PassEstimate open = estimate_pass(queries, keyframe, parameters, pass, EstimatorConfig());
    CHECK(!open.tail_bound_met() && open.stopped.empty());

    // RAISE_LIMIT and CUTOFF_LIMIT at their largest with the paced last query, and pacing that holds the last
    // query until every stream is empty, on a small scan whose unsampled crowd needs about a second of rung 0
    keyframe = crowd_scene(queries, 30000, 2000, 520, 520, [](uint32_t slot, size_t) { return !census_sampled(slot); });
    parameters = PassParameters();
    parameters.raise_limit = 676180;
    parameters.cutoff_limit = 742175;
    pass = run_pass(queries, keyframe, parameters);
    for (uint32_t pace : {0u, 0x1FFFFu}) {
        parameters.tail_pace_limit = pace;
        EstimatorConfig pausing;
        pausing.host_pause = 512;
        PassEstimate longest = estimate_pass(queries, keyframe, parameters, pass, pausing);
        CHECK_EQUAL(longest.result_mismatches, 0);
        CHECK(longest.raise_cycle > 0 && !longest.raised.empty());
        CHECK(longest.tail_bound_met() && longest.pass_bound_met());
    }

    // A host pausing 60,000 cycles at Q, outside the specification, delays the last word by its pause and causes
    // no switch or stop.
    keyframe = crowd_scene(queries, 0, 6000, port_slots, port_slots, [](uint32_t, size_t) { return false; });
    parameters = PassParameters();
    pass = run_pass(queries, keyframe, parameters);
    PassEstimate reading = estimate_pass(queries, keyframe, parameters, pass, EstimatorConfig());
    EstimatorConfig pausing;
    pausing.host_pause = 60000;
    PassEstimate paused = estimate_pass(queries, keyframe, parameters, pass, pausing);
    CHECK(reading.tail_bound_met() && !paused.tail_bound_met());
    CHECK_EQUAL(paused.last_word_out, reading.last_word_out + 60000);
    CHECK_EQUAL(paused.tail_raise_cycle + paused.tail_cutoff_cycle + paused.batches_stopped, 0);
}

// scene generator: a crowd in the slots that the census never reads

void test_unsampled_crowd()
{
    for (int spacing : {1, 16}) {
        SceneSpec spec;
        spec.name = "unsampled";
        spec.fields = {{"layout", "rural"}, {"seed", "5"},       {"points", "2048"},     {"crowd", "unsampled"},
                       {"spacing", std::to_string(spacing)},   {"at", "3,-1,0"},       {"size", "1,1,1"},
                       {"passes", "1"}};
        GeneratedScene scene;
        std::string error;
        CHECK(generate_scene(spec, scene, error));
        if (!error.empty())
            std::printf("  %s\n", error.c_str());
        for (int port = 0; port < 2; port++) {
            const std::vector<ScenePoint>& points = scene.query[port];
            CHECK_EQUAL(points.size(), 2048);
            uint32_t crowded = 0;
            uint32_t sampled = 0;
            for (uint32_t slot = 0; slot < points.size(); slot++) {
                const Vector& p = points[slot].position;
                // the crowd block in the vehicle frame of the second scan, with room for the motion
                bool in_crowd = p.x > 1.0 && p.x < 4.5 && p.y > -2.0 && p.y < 1.0 && p.z > -0.2 && p.z < 1.2;
                uint32_t sample = census_offset(slot / census_group);
                bool in_sample = slot % census_group >= sample && slot % census_group < sample + census_sample_slots;
                crowded += in_crowd;
                sampled += in_crowd && in_sample;
            }
            CHECK_EQUAL(sampled, 0);
            CHECK(crowded >= (spacing == 1 ? 1920u : 128u) - 10 && crowded <= (spacing == 1 ? 1920u : 128u) + 10);
        }
    }
}

// scene generator: a crowd in the last queries of the pass order, and in the keyframe

void test_late_crowd()
{
    for (int unsampled : {0, 1}) {
        SceneSpec spec;
        spec.name = "late";
        spec.fields = {{"layout", "rural"}, {"seed", "5"},    {"points", "2048"},   {"crowd", "late"},
                       {"late", "200"},     {"at", "3,-1,0"}, {"size", "1,1,1"},    {"fraction", "0.25"},
                       {"passes", "1"},     {"unsampled", std::to_string(unsampled)}};
        GeneratedScene scene;
        std::string error;
        CHECK(generate_scene(spec, scene, error));
        if (!error.empty())
            std::printf("  %s\n", error.c_str());

        // the crowd block in the vehicle frame of each scan, with room for the motion
        auto in_crowd = [](const Vector& p) {
            return p.x > 1.0 && p.x < 4.5 && p.y > -2.0 && p.y < 1.0 && p.z > -0.2 && p.z < 1.2;
        };
        Scan shape;
        for (int port = 0; port < 2; port++) {
            CHECK_EQUAL(scene.query[port].size(), 2048);
            CHECK_EQUAL(scene.keyframe[port].size(), 2048);
            shape.ports[port].resize(scene.query[port].size());
            uint32_t keyframe_crowd = 0;
            for (const ScenePoint& point : scene.keyframe[port])
                keyframe_crowd += in_crowd(point.position);
            CHECK(keyframe_crowd >= 512 && keyframe_crowd <= 522);
        }

        // every late slot, counted back from the end of the pass order, holds a crowd point
        std::vector<uint32_t> order = shape.pass_order();
        uint32_t late = 0;
        uint32_t skipped = 0;
        uint32_t sampled = 0;
        std::vector<char> is_late(scan_slots, 0);
        for (size_t rank = order.size(); rank > 0 && late < 200; rank--) {
            uint32_t index = order[rank - 1];
            uint32_t slot = index % port_slots;
            uint32_t sample = census_offset(slot / census_group);
            bool in_sample = slot % census_group >= sample && slot % census_group < sample + census_sample_slots;
            const ScenePoint& point = scene.query[index / port_slots][slot];
            if (unsampled && in_sample) {
                skipped++;
                continue;
            }
            is_late[index] = 1;
            late++;
            sampled += in_sample;
            CHECK(in_crowd(point.position));
        }
        CHECK(unsampled ? sampled == 0 && skipped > 0 : sampled > 0);
        uint32_t elsewhere = 0;
        for (uint32_t index : order)
            elsewhere += !is_late[index] && in_crowd(scene.query[index / port_slots][index % port_slots].position);
        CHECK(elsewhere <= 10);
    }

    SceneSpec bad;
    bad.name = "late";
    bad.fields = {{"layout", "rural"}, {"crowd", "late"}, {"points", "100"}, {"late", "201"}, {"fraction", "0.5"}};
    GeneratedScene scene;
    std::string error;
    CHECK(!generate_scene(bad, scene, error) && error.find("late needs") != std::string::npos);
}

// scene generator: voxels of eight points, one query of each in every window

void test_voxel_spread()
{
    SceneSpec spec;
    spec.name = "spread";
    spec.fields = {{"layout", "rural"}, {"seed", "7"},           {"crowd", "spread"}, {"at", "2,-8,-6"},
                   {"size", "16,16,16"}, {"voxel_points", "8"}, {"move", "0,0"},     {"yaw", "0"},
                   {"error", "0,0,0,0"}};
    GeneratedScene scene;
    std::string error;
    CHECK(generate_scene(spec, scene, error));
    if (!error.empty())
        std::printf("  %s\n", error.c_str());
    ScanWriter writer;
    for (const auto* ports : {&scene.keyframe, &scene.query}) {
        for (int port = 0; port < 2; port++) {
            CHECK_EQUAL((*ports)[port].size(), port_slots);
            std::vector<RawPoint> raw;
            for (const ScenePoint& point : (*ports)[port])
                raw.push_back(raw_point(point));
            writer.receive(port, raw, PacketFault::none);
        }
        writer.commit();
        if (ports == &scene.keyframe) {
            Keyframe keyframe;
            BuildReport report = build_keyframe(writer.search, scene.shift, keyframe);
            CHECK_EQUAL(report.voxels, max_voxels);
            CHECK_EQUAL(report.placed, scan_slots);
            uint32_t largest = 0;
            for (const DirectorySlot& slot : keyframe.directory)
                largest = std::max(largest, slot.count);
            CHECK_EQUAL(largest, 8);
        }
    }
    CHECK_EQUAL(scene.passes.size(), 8);
    std::vector<uint32_t> keys;
    for (uint32_t index : writer.search.pass_order()) {
        Point position;
        CHECK(transform_point(scene.passes.back(), writer.search.slot(index).point, position));
        keys.push_back(pack_key(axis_key(position.x, 8), axis_key(position.y, 8), axis_key(position.z, 8)));
    }
    std::map<uint32_t, int> window;
    uint32_t repeated = 0;
    for (size_t i = 0; i < keys.size(); i++) {
        repeated += window[keys[i]]++ > 0;
        if (i >= 1024 && --window[keys[i - 1024]] == 0)
            window.erase(keys[i - 1024]);
    }
    CHECK_EQUAL(keys.size(), scan_slots);
    CHECK_EQUAL(repeated, 0);
}

// reference store banks and groups

void test_bank_rows()
{
    for (uint32_t row = 0; row < reference_words / reference_banks; row++) {
        uint32_t used = 0;
        for (uint32_t column = 0; column < reference_banks; column++)
            used |= 1u << bank_of(row * reference_banks + column);
        if (used != UINT32_MAX) {
            std::printf("  row %u leaves banks 0x%08x unused\n", row, ~used);
            checks_failed++;
        }
    }

    CHECK_EQUAL(bank_of(31), 31);
    CHECK_EQUAL(bank_of(32), 1);
    CHECK_EQUAL(bank_of(1023), 30);
    CHECK_EQUAL(bank_of(1024), 1);
    CHECK_EQUAL(bank_of(32767), 29);
}

void test_bank_stride_32()
{
    for (uint32_t address = 0; address + 32 < reference_words; address++) {
        int here = bank_of(address);
        int next = bank_of(address + 32);
        if (here == next || group_of(here) == group_of(next)) {
            std::printf("  stride 32 from address %u reads bank %d, then bank %d\n", address, here, next);
            checks_failed++;
        }
    }
}

void test_bank_groups()
{
    int members[bank_groups] = {};
    for (int bank = 0; bank < reference_banks; bank++) {
        int group = group_of(bank);
        CHECK(group >= 0 && group < bank_groups);
        if (group >= 0 && group < bank_groups)
            members[group]++;
    }
    for (int group = 0; group < bank_groups; group++)
        CHECK_EQUAL(members[group], 8);

    // the table as the store packs it, two bits a bank
    const uint64_t packed = 0xD34DB6DB2CB24924ull;
    for (int bank = 0; bank < reference_banks; bank++)
        CHECK_EQUAL(group_of(bank), (packed >> (2 * bank)) & 3);
}

void test_bank_group_strides()
{
    for (int stride : {1, 2, 4, 8, 16})
        for (int bank = 0; bank < reference_banks; bank++) {
            int here = group_of(bank);
            int next = group_of((bank + stride) % reference_banks);
            if (here == next) {
                std::printf("  stride %d reads group %d twice from bank %d\n", stride, here, bank);
                checks_failed++;
            }
        }
}

void test_read_ports()
{
    const uint32_t none = UINT32_MAX;
    ReadPorts ports(4, 2);
    std::vector<char> granted;
    auto cycle = [&](std::vector<uint32_t> addresses) {
        std::vector<int> wanted;
        for (uint32_t address : addresses)
            wanted.push_back(address == none ? -1 : group_of(bank_of(address)));
        ports.arbitrate(wanted, granted);
        std::string grants;
        for (char grant : granted)
            grants += grant ? '1' : '0';
        return grants;
    };

    // addresses 0, 3, 34, 40 and 1057 are in group 0, 1 and 35 in group 1, 10 in group 3
    CHECK(cycle({0, 1, 34, 10}) == "1101");
    CHECK(cycle({40, 1, 3, 10}) == "0111");
    CHECK(cycle({0, 1, 3, 35}) == "1100");
    CHECK(cycle({0, 1, 3, 35}) == "0011");

    // different groups on one port, one group on both ports
    CHECK(cycle({0, 0, 1, 10}) == "1111");
    CHECK(cycle({3, 3, none, 1057}) == "1100");

    // port A keeps its priority through cycles without a conflict
    CHECK(cycle({0, 0, 3, 3}) == "1001");
}

// scenario files and jobs

std::vector<Section> run_text(const std::string& text, std::string& error, Device& device)
{
    std::istringstream input(text);
    std::vector<Step> steps;
    std::vector<Section> sections;
    if (parse_scenario(input, steps, error))
        device.run(steps, nullptr, sections, error);
    return sections;
}

void test_scenario_jobs()
{
    std::string error;
    Device device;
    std::vector<Section> sections = run_text(
        "pass 65536 0 0 0 65536 0 0 0 65536 0 0 0\n"
        "dump\n"
        "build 6\n"
        "build 8\n"
        "packet A 1 0\n"
        "point 3f800000 40000000 40400000 9  # 1 m, 2 m, 3 m\n"
        "point 7fc00000 40000000 40400000 9\n"
        "packet B 1 0 crc_error\n"
        "point 3f800000 40000000 40400000 9\n"
        "commit\n"
        "build 8\n"
        "pass 65536 0 0 0 65536 0 0 0 65536 0 0 0 2 100 4096\n"
        "read 0x0023\n"
        "read 0x0038\n"
        "read 0x0045\n"
        "read 5\n",
        error, device);
    CHECK(error.empty());
    CHECK_EQUAL(sections.size(), 11);
    if (sections.size() != 11)
        return;
    CHECK(sections[0].title == "job 0 pass 0");
    CHECK_EQUAL(sections[0].words.size(), pass_end_words);
    CHECK_EQUAL(sections[0].words[0], 0x20000002);
    CHECK(sections[1].title == "job 1 dump");
    CHECK_EQUAL(sections[1].words[0], 0x40000003);
    CHECK(sections[2].title == "refused build 6");
    CHECK(sections[3].title == "job 2 build");
    CHECK_EQUAL(sections[3].words[0], 0x30000083);
    CHECK(sections[4].title == "job 3 commit 1 0");
    CHECK(sections[5].title == "job 4 build");
    CHECK_EQUAL(sections[5].words[1], 1);
    CHECK(sections[6].title == "job 5 pass 1");
    CHECK_EQUAL(sections[6].words.size(), 9 + pass_end_words);
    CHECK_EQUAL(sections[6].words[0], 0x14488000);
    CHECK_EQUAL(sections[6].words[1], 0);
    CHECK_EQUAL(sections[6].words[9 + 6], 0x00000002);
    CHECK(sections[7].title == "read 0x0023");
    CHECK_EQUAL(sections[7].words[1], 0x00010018);
    CHECK_EQUAL(sections[8].words[1], 1);
    CHECK_EQUAL(sections[9].words[1], 1);
    CHECK_EQUAL(sections[10].words[0], 0x50000005);
    CHECK_EQUAL(sections[10].words[1], 1);
}

void test_scenario_match()
{
    std::string error;
    Device device;
    std::vector<Section> sections = run_text(
        "write 0x001C 0x10000\n"
        "pass 65536 0 0 0 65536 0 0 0 65536 0 0 0\n"
        "read 0x0063\n"
        "packet A 1 0\n"
        "point 3f800000 40000000 40400000 9\n"
        "point 3f800000 40000000 40400001 9\n"
        "point 3f800000 40000000 40800000 9  # 256 units above\n"
        "commit\n"
        "build 8\n"
        "pass 65536 0 0 0 65536 0 0 0 65536 0 0 0\n"
        "read 0x0060\n"
        "read 0x0061\n"
        "read 0x0062\n"
        "read 0x0063\n"
        "read 0x0064\n"
        "write 0x001C 0x1FF00\n"
        "pass 65536 0 0 0 65536 0 0 0 65536 0 0 0\n"
        "read 0x0062\n"
        "write 0x001C 0x00100\n"
        "pass 65536 0 0 0 65536 0 0 0 65536 0 0 0\n"
        "read 0x001C\n"
        "read 0x0062\n"
        "read 0x0063\n"
        "write 0x0028 0x123456\n"
        "read 0x0028\n"
        "read 0x0029\n"
        "read 0x002A\n"
        "read 0x006F\n",
        error, device);
    CHECK(error.empty());
    CHECK_EQUAL(sections.size(), 20);
    if (sections.size() != 20)
        return;

    // a refusal carries zeros in words 8 to 13
    CHECK_EQUAL(sections[0].words.size(), pass_end_words);
    for (size_t i = 8; i < pass_end_words; i++)
        CHECK_EQUAL(sections[0].words[i], 0);
    CHECK_EQUAL(sections[1].words[1], 0);

    // R = 0: two queries on two points each, one on itself alone
    const std::vector<uint32_t>& pass = sections[4].words;
    CHECK_EQUAL(pass.size(), 3 * 9 + pass_end_words);
    if (pass.size() == 3 * 9 + pass_end_words) {
        CHECK_EQUAL(pass[0], 0x10410000);
        CHECK_EQUAL(pass[18], 0x10408002);
        CHECK_EQUAL(pass[27 + 8], 3);
        CHECK_EQUAL(pass[27 + 9], 0);
        CHECK_EQUAL(pass[27 + 10], 5);
        CHECK_EQUAL(pass[27 + 11], 0);
    }
    CHECK_EQUAL(sections[5].words[1], 3);
    CHECK_EQUAL(sections[6].words[1], 0);
    CHECK_EQUAL(sections[7].words[1], 5);
    CHECK_EQUAL(sections[8].words[1], 1);
    CHECK_EQUAL(sections[9].words[1], 0);

    // R = 65,280 and R = 256 both reach every point
    CHECK_EQUAL(sections[11].words[1], 9);
    CHECK_EQUAL(sections[13].words[1], 0x00100);
    CHECK_EQUAL(sections[14].words[1], 9);
    CHECK_EQUAL(sections[15].words[1], 3);
    CHECK_EQUAL(sections[16].words[1], 0x23456);
    CHECK_EQUAL(sections[17].words[1], default_cutoff_limit);
    CHECK_EQUAL(sections[18].words[1], default_census_limit);
    CHECK_EQUAL(sections[19].words[0], 0x5000006F);
    CHECK_EQUAL(sections[19].words[1], 0xDEADBEEF);

    // MATCH_SEQUENCE after power-up, and the undefined addresses after the counters
    Device fresh;
    sections = run_text("read 0x0063\nread 0x0064\nread 0x0065\nread 0x006A\n", error, fresh);
    CHECK(error.empty());
    CHECK_EQUAL(sections.size(), 4);
    if (sections.size() == 4) {
        CHECK_EQUAL(sections[0].words[1], 0xFFFFFFFF);
        CHECK_EQUAL(sections[1].words[1], 0);
        CHECK_EQUAL(sections[2].words[1], 0xDEADBEEF);
        CHECK_EQUAL(sections[3].words[1], 0xDEADBEEF);
    }
}

void test_scenario_errors()
{
    const char* bad[] = {
        "point 3f800000 40000000 40400000 9\n",
        "packet A 1 0\ncommit\n",
        "packet C 1 0\npoint 3f800000 40000000 40400000 9\n",
        "packet A 1 0\npoint 3f80000 40000000 40400000 9\n",
        "packet A 1 0\npoint 3f800000 40000000 40400000 256\n",
        "pass 65536 0 0 0 65536 0 0 0 65536 0 0\n",
        "pass 131072 0 0 0 65536 0 0 0 65536 0 0 0\n",
        "pass 65536 0 0 0 65536 0 0 0 65536 0 0 0 8 0 0\n",
        "write 0x0004 3\n",
        "read 0x0034\n",
        "read 0x0070\n",
        "write 0x0060 1\n",
        "write 0x002E 1\n",
        "read 0x002E\n",
        "frobnicate\n",
    };
    for (const char* text : bad) {
        std::istringstream input(text);
        std::vector<Step> steps;
        std::string error;
        CHECK(!parse_scenario(input, steps, error));
        CHECK(!error.empty());
    }

    std::string packet = "packet A 1 0\n";
    for (int i = 0; i < 91; i++)
        packet += "point 3f800000 40000000 40400000 9\n";
    std::istringstream input(packet);
    std::vector<Step> steps;
    std::string error;
    CHECK(!parse_scenario(input, steps, error));
}

struct Test {
    const char* name;
    std::function<void()> run;
};

}

int main(int argc, char** argv)
{
    if (argc > 1)
        scene_table = argv[1];
    std::vector<Test> tests = {
        {"conversion ties", test_conversion_ties},
        {"conversion drops", test_conversion_drops},
        {"port counters", test_port_counters},
        {"fill counts", test_fill_counts},
        {"hash constants", test_hash_constants},
        {"keys", test_keys},
        {"key edge", test_key_edge},
        {"directory full", test_directory_full},
        {"probe limit", test_probe_limit},
        {"early miss", test_early_miss},
        {"cap stride", test_cap_stride},
        {"tie by index", test_tie_by_index},
        {"transform rounding", test_transform_rounding},
        {"pass order and census", test_pass_order_and_census},
        {"lane need", test_lane_need},
        {"record packing", test_record_packing},
        {"scaled distance bound", test_scaled_distance_bound},
        {"compare reports difference", test_compare_reports_difference},
        {"skipping exact", test_skipping_exact},
        {"match seed", test_match_seed},
        {"match exact distance", test_match_exact_distance},
        {"match limit pass", test_match_limit_pass},
        {"census seed", test_census_seed},
        {"scenes limit off", test_scenes_limit_off},
        {"pass bound", test_pass_bound},
        {"bound host rate", test_bound_host_rate},
        {"census limit", test_census_limit},
        {"tail record", test_tail_record},
        {"tail registers", test_tail_registers},
        {"tail stop", test_tail_stop},
        {"tail pacing", test_tail_pacing},
        {"tail host", test_tail_host},
        {"tail fast host", test_tail_fast_host},
        {"tail stop finished", test_tail_stop_finished},
        {"tail review", test_tail_review},
        {"unsampled crowd", test_unsampled_crowd},
        {"late crowd", test_late_crowd},
        {"voxel spread", test_voxel_spread},
        {"bank rows", test_bank_rows},
        {"bank stride 32", test_bank_stride_32},
        {"bank groups", test_bank_groups},
        {"bank group strides", test_bank_group_strides},
        {"read ports", test_read_ports},
        {"scenario jobs", test_scenario_jobs},
        {"scenario match", test_scenario_match},
        {"scenario errors", test_scenario_errors},
    };

    int passed = 0;
    int failed = 0;
    for (const Test& test : tests) {
        int before = checks_failed;
        test.run();
        bool good = checks_failed == before;
        std::printf("%s %s\n", good ? "pass" : "FAIL", test.name);
        (good ? passed : failed)++;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
