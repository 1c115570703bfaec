#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace knn {

constexpr int port_slots = 16384;
constexpr int scan_slots = 32768;
constexpr int points_per_packet = 90;
constexpr int burst_slots = 16;
constexpr int directory_slots = 8192;
constexpr int max_voxels = 4096;
constexpr int probe_limit = 32;
constexpr int reference_words = 32768;
constexpr int neighbor_count = 8;
constexpr int cap_rungs = 8;
constexpr uint32_t census_group = 64;
constexpr uint32_t census_sample_slots = 4;
constexpr uint32_t census_own_limit = 64;
constexpr uint32_t census_seed = 0xACE1;
constexpr int fallback_rung = 7;
constexpr uint32_t drain_cycles = 18;
constexpr uint32_t fifo_records = 910;
constexpr uint32_t open_seed = 0xFFFFFF;
constexpr uint32_t match_range = 4096;
constexpr int min_voxel_shift = 7;
constexpr int max_voxel_shift = 10;

// register defaults chosen by the study
constexpr uint32_t default_pass_budget = 564000;
constexpr uint32_t default_census_scale = 1740;

// pass time bound defaults, which the specification derives
constexpr uint32_t default_census_limit = 49152;
constexpr uint32_t default_raise_limit = 675000;
constexpr uint32_t default_cutoff_limit = 735000;

// tail bound defaults and the stop rule's allowance, which the specification derives
constexpr uint32_t default_tail_raise_limit = 30000;
constexpr uint32_t default_tail_limit = 66000;
constexpr uint32_t default_tail_pace_limit = 32768;
constexpr uint32_t stop_cost = 1536;

enum Status : uint32_t {
    status_complete = 0,
    status_aborted = 1,
    status_no_keyframe = 2,
    status_no_scan = 3,
};

struct Point {
    int32_t x = 0;
    int32_t y = 0;
    int32_t z = 0;
};

struct Slot {
    Point point;
    uint32_t intensity = 0;
    uint32_t port = 0;
};

bool convert_coordinate(uint32_t bits, int32_t& value);
uint64_t slot_word(const Slot& slot);

// scan buffers
struct Scan {
    std::array<std::vector<Slot>, 2> ports;
    bool valid = false;

    uint32_t count(int port) const { return static_cast<uint32_t>(ports[port].size()); }
    uint32_t size() const { return count(0) + count(1); }
    const Slot& slot(uint32_t index) const;
    std::vector<uint32_t> index_order() const;
    std::vector<uint32_t> pass_order() const;
};

struct PortCounters {
    uint32_t crc_errors = 0;
    uint32_t malformed = 0;
    uint32_t invalid_points = 0;
    uint32_t excess_points = 0;
};

struct RawPoint {
    uint32_t x = 0;
    uint32_t y = 0;
    uint32_t z = 0;
    uint32_t intensity = 0;
};

enum class PacketFault { none, crc_error, malformed };

struct ScanWriter {
    Scan fill;
    Scan search;
    std::array<PortCounters, 2> counters;

    ScanWriter() { fill.valid = true; }
    void receive(int port, const std::vector<RawPoint>& points, PacketFault fault);
    void commit();
};

// voxel keys
int32_t axis_key(int32_t coordinate, int shift);
bool axis_key_in_range(int32_t key, int shift);
uint32_t pack_key(int32_t kx, int32_t ky, int32_t kz);
uint32_t home_slot(uint32_t key);
extern const std::array<uint32_t, 27> hash_constants;

struct DirectorySlot {
    bool valid = false;
    uint32_t key = 0;
    uint32_t start = 0;
    uint32_t count = 0;
    uint32_t displacement = 0;
};

uint64_t directory_word(const DirectorySlot& slot);

struct BuildReport {
    int shift = 0;
    uint32_t status = status_complete;
    uint32_t voxels = 0;
    uint32_t placed = 0;
    uint32_t dropped_full = 0;
    uint32_t dropped_probe = 0;
    uint32_t longest_displacement = 0;
    uint32_t probes = 0;
};

struct Bucket {
    uint32_t start = 0;
    uint32_t count = 0;
};

struct Keyframe {
    int shift = 0;
    bool valid = false;
    std::vector<DirectorySlot> directory = std::vector<DirectorySlot>(directory_slots);
    std::vector<uint64_t> reference = std::vector<uint64_t>(reference_words, 0);
    std::vector<Point> reference_point = std::vector<Point>(reference_words);
    std::vector<uint32_t> reference_index = std::vector<uint32_t>(reference_words, 0);

    // returns the slot or -1, probes counts the slots read
    int lookup(uint32_t key, uint32_t* probes = nullptr) const;
    bool bucket(int32_t kx, int32_t ky, int32_t kz, Bucket& bucket, uint32_t* probes = nullptr) const;
};

BuildReport build_keyframe(const Scan& scan, int shift, Keyframe& keyframe);
uint64_t reference_word(const Point& point, uint32_t index, int shift);

// search
struct Transform {
    std::array<int32_t, 9> rotation = {65536, 0, 0, 0, 65536, 0, 0, 0, 65536};
    std::array<int32_t, 3> translation = {0, 0, 0};
};

bool transform_point(const Transform& transform, const Point& point, Point& result);

struct PassParameters {
    Transform transform;
    uint32_t cap_min_rung = 0;
    uint32_t pass_budget = default_pass_budget;
    uint32_t census_scale = default_census_scale;
    bool match_enable = false;
    uint32_t match_distance = 0;
    uint32_t census_limit = default_census_limit;
    uint32_t raise_limit = default_raise_limit;
    uint32_t cutoff_limit = default_cutoff_limit;
    uint32_t tail_raise_limit = default_tail_raise_limit;
    uint32_t tail_limit = default_tail_limit;
    uint32_t tail_pace_limit = default_tail_pace_limit;
    uint32_t sequence = 0;
};

// R x R + 1, or open_seed when the limit is off or R is 4,096 or more
uint32_t match_seed(const PassParameters& parameters);

uint32_t rung_cap(int rung);
uint32_t bucket_stride(uint32_t count, int rung);
uint32_t streamed_words(uint32_t count, int rung);

struct Neighbor {
    uint32_t distance = 0;
    uint32_t index = 0;
};

inline bool nearer(const Neighbor& a, const Neighbor& b)
{
    return a.distance < b.distance || (a.distance == b.distance && a.index < b.index);
}

// an empty eighth entry stands for (bound, 0), so a point enters only below it
struct NearestList {
    int count = 0;
    uint32_t bound = UINT32_MAX;
    std::array<Neighbor, neighbor_count> entries;

    NearestList() = default;
    explicit NearestList(uint32_t seed) : bound(seed) {}
    void insert(uint32_t distance, uint32_t index);
    bool full() const { return count == neighbor_count; }
    uint32_t farthest() const { return full() ? entries[neighbor_count - 1].distance : bound; }
};

uint32_t squared_distance(const Point& a, const Point& b);
uint32_t box_distance(const Point& query, int32_t kx, int32_t ky, int32_t kz, int shift);
bool lane_needs(const NearestList& list, uint32_t box);

// neighbor offsets in bucket order: own, faces, edges, corners
extern const std::array<std::array<int, 3>, 27> neighbor_offsets;

NearestList search_query(const Keyframe& keyframe, const Point& query, int rung, uint32_t seed);

struct QueryResult {
    uint32_t query = 0;
    bool out_of_range = false;
    int rung = 0;
    bool unsearched = false;
    Point position;
    NearestList nearest;
};

// the expected result of one query at a stated rung, or unsearched with zero neighbors
QueryResult requery(const Keyframe& keyframe, const PassParameters& parameters, const QueryResult& base, int rung,
                    bool unsearched);

struct CensusResult {
    std::array<uint64_t, cap_rungs> sums = {};
    std::array<uint64_t, cap_rungs> predicted = {};
    uint32_t samples = 0;
};

// What CENSUS_LIMIT left of a census: the sampled queries it took, in census order, and the slots of those whose
// batches the probe engine accepted before the limit, which alone add to the sums. A rung of 0 to 7 replaces the
// choice from the sums, for a caller that knows only the census rung of end-of-pass word 6.
struct CensusCut {
    uint32_t taken = 0;
    std::vector<uint32_t> summed;
    int rung = -1;
};

// first sampled slot of a census group, relative to the group
uint32_t census_offset(uint32_t group);
std::vector<uint32_t> census_order(const Scan& scan);
CensusResult run_census(const Scan& scan, const Keyframe& keyframe, const PassParameters& parameters,
                        const CensusCut* cut = nullptr);
int choose_rung(const CensusResult& census, const PassParameters& parameters);

struct PassResult {
    uint32_t status = status_complete;
    uint32_t sequence = 0;
    int rung = 0;
    bool census_cut = false;
    uint32_t out_of_range = 0;
    CensusResult census;
    std::vector<QueryResult> results;
};

// every query at the census rung, with the census as CENSUS_LIMIT left it when a cut is given
PassResult run_pass(const Scan& scan, const Keyframe& keyframe, const PassParameters& parameters,
                    const CensusCut* cut = nullptr);

// moves the given queries to rung 7 or to unsearched, as the pass time bound decided
void apply_bound(const Keyframe& keyframe, const PassParameters& parameters, const std::vector<uint32_t>& raised,
                 const std::vector<uint32_t>& unsearched, PassResult& pass);

struct MatchCounts {
    uint32_t matched = 0;
    uint32_t full = 0;
    uint32_t pairs = 0;
};

MatchCounts count_matches(const std::vector<QueryResult>& results);

// raised counts the records at rung 7 of a pass whose census rung is below 7, out-of-range ones included
struct BoundCounts {
    uint32_t raised = 0;
    uint32_t unsearched = 0;
};

BoundCounts count_bound(const PassResult& pass);

// records
constexpr uint32_t record_result = 0x1;
constexpr uint32_t record_pass_end = 0x2;
constexpr uint32_t record_build = 0x3;
constexpr uint32_t record_dump = 0x4;
constexpr uint32_t record_read = 0x5;
constexpr uint32_t record_dump_block = 0x6;

uint32_t scaled_distance(uint32_t distance, int shift);
std::vector<uint32_t> result_record(const QueryResult& result, int shift, uint32_t sequence);

constexpr size_t pass_end_words = 17;

// Figures of the device that depend on timing, and the queries the bound moved. The raised and unsearched lists
// hold every moved query, and the tail lists repeat those that tail_raise, tail_cutoff and the stop moved.
struct PassCounts {
    uint32_t cycles = 0;
    uint32_t words_streamed = 0;
    uint32_t raised = 0;
    uint32_t unsearched = 0;
    uint32_t raise_cycle = 0;
    uint32_t cutoff_cycle = 0;
    bool census_cut = false;
    CensusCut census;
    std::vector<uint32_t> raised_queries;
    std::vector<uint32_t> unsearched_queries;
    uint32_t tail_raised = 0;
    uint32_t tail_unsearched = 0;
    uint32_t stopped = 0;
    uint32_t last_query_cycle = 0;
    std::vector<uint32_t> tail_raised_queries;
    std::vector<uint32_t> tail_unsearched_queries;
    std::vector<uint32_t> stopped_queries;
};

// words 14 and 15: records of the tail lists that are raised or unsearched as the pass stands
struct TailCounts {
    uint32_t raised = 0;
    uint32_t unsearched = 0;
    uint32_t stopped = 0;
};

TailCounts count_tail(const PassResult& pass, const PassCounts& counts);

std::vector<uint32_t> pass_end_record(const PassResult& pass, const PassCounts& counts);
std::vector<uint32_t> build_record(const BuildReport& report);
std::vector<uint32_t> dump_record(const Scan& scan);
std::vector<uint32_t> read_record(uint32_t address, uint32_t data);

struct WordDifference {
    size_t position = 0;
    uint32_t expected = 0;
    uint32_t actual = 0;
};

std::vector<WordDifference> compare_words(const std::vector<uint32_t>& expected, const std::vector<uint32_t>& actual);

}
