#include "knn_model.h"

#include <algorithm>

namespace knn {

namespace {

int64_t shift_right_floor(int64_t value, int shift)
{
    return value >= 0 ? value >> shift : -((-value - 1) >> shift) - 1;
}

bool in_coordinate_range(int64_t value)
{
    return value >= -32768 && value <= 32767;
}

}

// point conversion

bool convert_coordinate(uint32_t bits, int32_t& value)
{
    uint32_t exponent = (bits >> 23) & 0xFF;
    uint64_t mantissa = bits & 0x7FFFFF;
    bool negative = (bits >> 31) != 0;

    if (exponent == 0xFF)
        return false;
    if (exponent == 0) {
        value = 0;
        return true;
    }

    // value x 256 = mantissa x 2^(exponent - 142)
    mantissa |= 0x800000;
    int shift = static_cast<int>(exponent) - 142;
    uint64_t magnitude;
    if (shift >= 0) {
        if (shift > 8)
            return false;
        magnitude = mantissa << shift;
    } else if (-shift > 40) {
        magnitude = 0;
    } else {
        int right = -shift;
        uint64_t quotient = mantissa >> right;
        uint64_t remainder = mantissa & ((uint64_t(1) << right) - 1);
        uint64_t half = uint64_t(1) << (right - 1);
        if (remainder > half || (remainder == half && (quotient & 1)))
            quotient++;
        magnitude = quotient;
    }

    int64_t result = negative ? -static_cast<int64_t>(magnitude) : static_cast<int64_t>(magnitude);
    if (!in_coordinate_range(result))
        return false;
    value = static_cast<int32_t>(result);
    return true;
}

uint64_t slot_word(const Slot& slot)
{
    return (uint64_t(uint16_t(slot.point.x)))
         | (uint64_t(uint16_t(slot.point.y)) << 16)
         | (uint64_t(uint16_t(slot.point.z)) << 32)
         | (uint64_t(slot.intensity & 0xFF) << 48)
         | (uint64_t(slot.port & 1) << 56);
}

// scans

const Slot& Scan::slot(uint32_t index) const
{
    return index < port_slots ? ports[0][index] : ports[1][index - port_slots];
}

std::vector<uint32_t> Scan::index_order() const
{
    std::vector<uint32_t> order;
    order.reserve(size());
    for (uint32_t i = 0; i < count(0); i++)
        order.push_back(i);
    for (uint32_t i = 0; i < count(1); i++)
        order.push_back(port_slots + i);
    return order;
}

std::vector<uint32_t> Scan::pass_order() const
{
    std::vector<uint32_t> order;
    order.reserve(size());
    uint32_t next[2] = {0, 0};
    int port = 0;
    while (next[0] < count(0) || next[1] < count(1)) {
        if (next[port] >= count(port))
            port ^= 1;
        uint32_t end = std::min(next[port] + burst_slots, count(port));
        for (uint32_t i = next[port]; i < end; i++)
            order.push_back(port * port_slots + i);
        next[port] = end;
        port ^= 1;
    }
    return order;
}

void ScanWriter::receive(int port, const std::vector<RawPoint>& points, PacketFault fault)
{
    PortCounters& counter = counters[port];
    if (fault == PacketFault::crc_error) {
        counter.crc_errors++;
        return;
    }
    if (fault == PacketFault::malformed) {
        counter.malformed++;
        return;
    }

    for (const RawPoint& raw : points) {
        Slot slot;
        bool good = convert_coordinate(raw.x, slot.point.x)
                  & convert_coordinate(raw.y, slot.point.y)
                  & convert_coordinate(raw.z, slot.point.z);
        if (!good) {
            counter.invalid_points++;
            continue;
        }
        if (fill.ports[port].size() >= static_cast<size_t>(port_slots)) {
            counter.excess_points++;
            continue;
        }
        slot.intensity = raw.intensity & 0xFF;
        slot.port = static_cast<uint32_t>(port);
        fill.ports[port].push_back(slot);
    }
}

void ScanWriter::commit()
{
    search = fill;
    fill = Scan();
    fill.valid = true;
}

// keys and hash

const std::array<uint32_t, 27> hash_constants = {
    0x1C24, 0x1173, 0x0C9C, 0x0002, 0x1E55, 0x1FDA, 0x1152, 0x024E, 0x12CA,
    0x08DD, 0x027A, 0x13B6, 0x11C1, 0x13C8, 0x04D1, 0x1CFC, 0x1DD8, 0x0951,
    0x0257, 0x1539, 0x1F92, 0x0798, 0x111B, 0x0F1A, 0x11A4, 0x0C6D, 0x00D9,
};

int32_t axis_key(int32_t coordinate, int shift)
{
    return static_cast<int32_t>(shift_right_floor(coordinate, shift));
}

bool axis_key_in_range(int32_t key, int shift)
{
    int32_t limit = 1 << (15 - shift);
    return key >= -limit && key < limit;
}

uint32_t pack_key(int32_t kx, int32_t ky, int32_t kz)
{
    return ((uint32_t(kx) & 0x1FF) << 18) | ((uint32_t(ky) & 0x1FF) << 9) | (uint32_t(kz) & 0x1FF);
}

uint32_t home_slot(uint32_t key)
{
    uint32_t slot = 0;
    for (int i = 0; i < 27; i++)
        if ((key >> i) & 1)
            slot ^= hash_constants[i];
    return slot;
}

uint64_t directory_word(const DirectorySlot& slot)
{
    return uint64_t(slot.key & 0x7FFFFFF)
         | (uint64_t(slot.start & 0x7FFF) << 27)
         | (uint64_t(slot.count & 0xFFFF) << 42)
         | (uint64_t(slot.displacement & 0x1F) << 58)
         | (uint64_t(slot.valid ? 1 : 0) << 63);
}

int Keyframe::lookup(uint32_t key, uint32_t* probes) const
{
    uint32_t home = home_slot(key);
    uint32_t limit = directory[home].displacement;
    for (uint32_t d = 0; d <= limit; d++) {
        uint32_t address = (home + d) & (directory_slots - 1);
        if (probes)
            (*probes)++;
        const DirectorySlot& slot = directory[address];
        if (slot.valid && slot.key == key)
            return static_cast<int>(address);
    }
    return -1;
}

bool Keyframe::bucket(int32_t kx, int32_t ky, int32_t kz, Bucket& result, uint32_t* probes) const
{
    int address = lookup(pack_key(kx, ky, kz), probes);
    if (address < 0)
        return false;
    result.start = directory[address].start;
    result.count = directory[address].count;
    return true;
}

uint64_t reference_word(const Point& point, uint32_t index, int shift)
{
    uint32_t mask = (1u << shift) - 1;
    return uint64_t(uint32_t(point.x) & mask)
         | (uint64_t(uint32_t(point.y) & mask) << 10)
         | (uint64_t(uint32_t(point.z) & mask) << 20)
         | (uint64_t(index & 0x7FFF) << 30)
         | (uint64_t(1) << 45);
}

// keyframe build

BuildReport build_keyframe(const Scan& scan, int shift, Keyframe& keyframe)
{
    BuildReport report;
    report.shift = shift;
    if (!scan.valid) {
        report.status = status_no_scan;
        return report;
    }

    keyframe = Keyframe();
    keyframe.shift = shift;
    std::vector<DirectorySlot>& directory = keyframe.directory;
    std::vector<uint32_t> order = scan.index_order();

    auto key_of = [shift](const Point& p) {
        return pack_key(axis_key(p.x, shift), axis_key(p.y, shift), axis_key(p.z, shift));
    };

    // count
    for (uint32_t index : order) {
        uint32_t key = key_of(scan.slot(index).point);
        uint32_t home = home_slot(key);
        bool done = false;
        for (uint32_t d = 0; d < probe_limit && !done; d++) {
            DirectorySlot& slot = directory[(home + d) & (directory_slots - 1)];
            report.probes++;
            if (slot.valid && slot.key == key) {
                slot.count++;
                done = true;
            } else if (!slot.valid) {
                if (report.voxels >= max_voxels) {
                    report.dropped_full++;
                } else {
                    slot.valid = true;
                    slot.key = key;
                    slot.count = 1;
                    report.voxels++;
                    directory[home].displacement = std::max(directory[home].displacement, d);
                    report.longest_displacement = std::max(report.longest_displacement, d);
                }
                done = true;
            }
        }
        if (!done)
            report.dropped_probe++;
    }

    // assign
    uint32_t running = 0;
    for (DirectorySlot& slot : directory) {
        if (!slot.valid)
            continue;
        slot.start = running;
        running += slot.count;
    }

    // place
    std::vector<uint32_t> placed(directory_slots, 0);
    for (uint32_t index : order) {
        const Point& point = scan.slot(index).point;
        int address = keyframe.lookup(key_of(point));
        if (address < 0)
            continue;
        uint32_t word = directory[address].start + placed[address]++;
        keyframe.reference[word] = reference_word(point, index, shift);
        keyframe.reference_point[word] = point;
        keyframe.reference_index[word] = index;
        report.placed++;
    }

    keyframe.valid = true;
    return report;
}

// transform

bool transform_point(const Transform& transform, const Point& point, Point& result)
{
    int64_t value[3];
    for (int axis = 0; axis < 3; axis++) {
        const int32_t* row = &transform.rotation[3 * axis];
        int64_t sum = int64_t(row[0]) * point.x + int64_t(row[1]) * point.y + int64_t(row[2]) * point.z + 32768;
        value[axis] = shift_right_floor(sum, 16) + transform.translation[axis];
    }
    bool in_range = in_coordinate_range(value[0]) && in_coordinate_range(value[1]) && in_coordinate_range(value[2]);
    result.x = static_cast<int32_t>(value[0]);
    result.y = static_cast<int32_t>(value[1]);
    result.z = static_cast<int32_t>(value[2]);
    return in_range;
}

// caps

uint32_t rung_cap(int rung)
{
    return rung == 0 ? 0 : 1024u >> rung;
}

uint32_t bucket_stride(uint32_t count, int rung)
{
    uint32_t cap = rung_cap(rung);
    if (cap == 0 || count <= cap)
        return 1;
    return (count + cap - 1) / cap;
}

uint32_t streamed_words(uint32_t count, int rung)
{
    uint32_t stride = bucket_stride(count, rung);
    return (count + stride - 1) / stride;
}

// lanes

void NearestList::insert(uint32_t distance, uint32_t index)
{
    Neighbor candidate{distance, index};
    Neighbor eighth = full() ? entries[neighbor_count - 1] : Neighbor{bound, 0};
    if (!nearer(candidate, eighth))
        return;
    int position = count < neighbor_count ? count++ : neighbor_count - 1;
    while (position > 0 && nearer(candidate, entries[position - 1])) {
        entries[position] = entries[position - 1];
        position--;
    }
    entries[position] = candidate;
}

uint32_t squared_distance(const Point& a, const Point& b)
{
    int64_t dx = a.x - b.x;
    int64_t dy = a.y - b.y;
    int64_t dz = a.z - b.z;
    return static_cast<uint32_t>(dx * dx + dy * dy + dz * dz);
}

uint32_t box_distance(const Point& query, int32_t kx, int32_t ky, int32_t kz, int shift)
{
    auto axis = [shift](int32_t q, int32_t key) -> int64_t {
        int32_t low = key * (1 << shift);
        int32_t high = low + (1 << shift) - 1;
        if (q < low)
            return low - q;
        if (q > high)
            return q - high;
        return 0;
    };
    int64_t dx = axis(query.x, kx);
    int64_t dy = axis(query.y, ky);
    int64_t dz = axis(query.z, kz);
    return static_cast<uint32_t>(dx * dx + dy * dy + dz * dz);
}

bool lane_needs(const NearestList& list, uint32_t box)
{
    return box <= list.farthest();
}

static std::array<std::array<int, 3>, 27> make_neighbor_offsets()
{
    std::array<std::array<int, 3>, 27> offsets{};
    int n = 0;
    for (int group = 0; group <= 3; group++)
        for (int dz = -1; dz <= 1; dz++)
            for (int dy = -1; dy <= 1; dy++)
                for (int dx = -1; dx <= 1; dx++)
                    if ((dx != 0) + (dy != 0) + (dz != 0) == group)
                        offsets[n++] = {dx, dy, dz};
    return offsets;
}

const std::array<std::array<int, 3>, 27> neighbor_offsets = make_neighbor_offsets();

uint32_t match_seed(const PassParameters& parameters)
{
    uint32_t distance = parameters.match_distance & 0xFFFF;
    if (!parameters.match_enable || distance >= match_range)
        return open_seed;
    return distance * distance + 1;
}

NearestList search_query(const Keyframe& keyframe, const Point& query, int rung, uint32_t seed)
{
    NearestList list(seed);
    int shift = keyframe.shift;
    int32_t kx = axis_key(query.x, shift);
    int32_t ky = axis_key(query.y, shift);
    int32_t kz = axis_key(query.z, shift);

    for (const auto& offset : neighbor_offsets) {
        int32_t nx = kx + offset[0];
        int32_t ny = ky + offset[1];
        int32_t nz = kz + offset[2];
        if (!axis_key_in_range(nx, shift) || !axis_key_in_range(ny, shift) || !axis_key_in_range(nz, shift))
            continue;
        Bucket bucket;
        if (!keyframe.bucket(nx, ny, nz, bucket))
            continue;
        uint32_t stride = bucket_stride(bucket.count, rung);
        for (uint32_t offset_word = 0; offset_word < bucket.count; offset_word += stride) {
            uint32_t word = bucket.start + offset_word;
            list.insert(squared_distance(query, keyframe.reference_point[word]), keyframe.reference_index[word]);
        }
    }
    return list;
}

// census

uint32_t census_offset(uint32_t group)
{
    static const std::vector<uint32_t> offsets = [] {
        std::vector<uint32_t> table(port_slots / census_group);
        uint32_t state = census_seed;
        for (uint32_t& offset : table) {
            uint32_t feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1;
            state = ((state << 1) | feedback) & 0xFFFF;
            offset = census_sample_slots * (state & 15);
        }
        return table;
    }();
    return offsets[group];
}

std::vector<uint32_t> census_order(const Scan& scan)
{
    std::vector<uint32_t> order;
    uint32_t groups = (std::max(scan.count(0), scan.count(1)) + census_group - 1) / census_group;
    for (uint32_t group = 0; group < groups; group++)
        for (int port = 0; port < 2; port++) {
            uint32_t first = group * census_group + census_offset(group);
            for (uint32_t slot = first; slot < first + census_sample_slots && slot < scan.count(port); slot++)
                order.push_back(port * port_slots + slot);
        }
    return order;
}

CensusResult run_census(const Scan& scan, const Keyframe& keyframe, const PassParameters& parameters,
                        const CensusCut* cut)
{
    CensusResult census;
    int shift = keyframe.shift;
    uint32_t seed = match_seed(parameters);
    std::vector<char> summed;
    if (cut) {
        summed.assign(scan_slots, 0);
        for (uint32_t index : cut->summed)
            if (index < scan_slots)
                summed[index] = 1;
    }

    for (uint32_t index : census_order(scan)) {
        if (cut && census.samples == cut->taken)
            break;
        census.samples++;
        if (cut && !summed[index])
            continue;
        Point query;
        if (!transform_point(parameters.transform, scan.slot(index).point, query))
            continue;

        int32_t kx = axis_key(query.x, shift);
        int32_t ky = axis_key(query.y, shift);
        int32_t kz = axis_key(query.z, shift);

        // present buckets, own first
        std::vector<std::pair<int, Bucket>> present;
        for (int n = 0; n < 27; n++) {
            int32_t nx = kx + neighbor_offsets[n][0];
            int32_t ny = ky + neighbor_offsets[n][1];
            int32_t nz = kz + neighbor_offsets[n][2];
            if (!axis_key_in_range(nx, shift) || !axis_key_in_range(ny, shift) || !axis_key_in_range(nz, shift))
                continue;
            Bucket bucket;
            if (keyframe.bucket(nx, ny, nz, bucket))
                present.push_back({n, bucket});
        }

        // the top rung, with the lane's decisions after the own voxel alone, which counts whole
        bool own = !present.empty() && present[0].first == 0;
        NearestList list(seed);
        if (own) {
            const Bucket& bucket = present[0].second;
            if (bucket.count <= census_own_limit)
                for (uint32_t word = bucket.start; word < bucket.start + bucket.count; word++)
                    list.insert(squared_distance(query, keyframe.reference_point[word]), keyframe.reference_index[word]);
            census.sums[0] += bucket.count;
        }
        for (size_t i = own ? 1 : 0; i < present.size(); i++) {
            const auto& offset = neighbor_offsets[present[i].first];
            if (lane_needs(list, box_distance(query, kx + offset[0], ky + offset[1], kz + offset[2], shift)))
                census.sums[0] += present[i].second.count;
        }

        // capped rungs count every present bucket
        for (const auto& entry : present)
            for (int rung = 1; rung < cap_rungs; rung++)
                census.sums[rung] += std::min(entry.second.count, rung_cap(rung));
    }

    for (int rung = 0; rung < cap_rungs; rung++)
        census.predicted[rung] = (census.sums[rung] * parameters.census_scale) >> 12;
    return census;
}

int choose_rung(const CensusResult& census, const PassParameters& parameters)
{
    for (int rung = static_cast<int>(parameters.cap_min_rung & 7); rung < cap_rungs; rung++)
        if (census.predicted[rung] <= parameters.pass_budget)
            return rung;
    return cap_rungs - 1;
}

// pass

PassResult run_pass(const Scan& scan, const Keyframe& keyframe, const PassParameters& parameters, const CensusCut* cut)
{
    PassResult pass;
    pass.sequence = parameters.sequence;
    if (!keyframe.valid) {
        pass.status = status_no_keyframe;
        return pass;
    }
    if (!scan.valid) {
        pass.status = status_no_scan;
        return pass;
    }

    pass.census = run_census(scan, keyframe, parameters, cut);
    pass.census_cut = cut != nullptr;
    pass.rung = cut && cut->rung >= 0 ? cut->rung & 7 : choose_rung(pass.census, parameters);

    uint32_t seed = match_seed(parameters);
    std::vector<uint32_t> order = scan.index_order();
    pass.results.resize(order.size());
    for (size_t i = 0; i < order.size(); i++) {
        QueryResult& result = pass.results[i];
        result.query = order[i];
        result.rung = pass.rung;
        if (!transform_point(parameters.transform, scan.slot(order[i]).point, result.position)) {
            result.out_of_range = true;
            pass.out_of_range++;
            continue;
        }
        result.nearest = search_query(keyframe, result.position, pass.rung, seed);
    }
    return pass;
}

QueryResult requery(const Keyframe& keyframe, const PassParameters& parameters, const QueryResult& base, int rung,
                    bool unsearched)
{
    QueryResult result;
    result.query = base.query;
    result.out_of_range = base.out_of_range;
    result.position = base.position;
    if (base.out_of_range) {
        result.rung = rung & 7;
        return result;
    }
    if (unsearched) {
        result.unsearched = true;
        return result;
    }
    result.rung = rung & 7;
    result.nearest = search_query(keyframe, base.position, result.rung, match_seed(parameters));
    return result;
}

void apply_bound(const Keyframe& keyframe, const PassParameters& parameters, const std::vector<uint32_t>& raised,
                 const std::vector<uint32_t>& unsearched, PassResult& pass)
{
    std::vector<int32_t> position(scan_slots, -1);
    for (size_t i = 0; i < pass.results.size(); i++)
        position[pass.results[i].query] = static_cast<int32_t>(i);
    for (uint32_t query : raised)
        if (query < scan_slots && position[query] >= 0) {
            QueryResult& result = pass.results[position[query]];
            result = requery(keyframe, parameters, result, fallback_rung, false);
        }
    for (uint32_t query : unsearched)
        if (query < scan_slots && position[query] >= 0) {
            QueryResult& result = pass.results[position[query]];
            result = requery(keyframe, parameters, result, 0, true);
        }
}

MatchCounts count_matches(const std::vector<QueryResult>& results)
{
    MatchCounts counts;
    for (const QueryResult& result : results) {
        counts.matched += result.nearest.count > 0;
        counts.full += result.nearest.count == neighbor_count;
        counts.pairs += static_cast<uint32_t>(result.nearest.count);
    }
    return counts;
}

BoundCounts count_bound(const PassResult& pass)
{
    BoundCounts counts;
    for (const QueryResult& result : pass.results) {
        counts.raised += !result.unsearched && result.rung == fallback_rung && pass.rung != fallback_rung;
        counts.unsearched += result.unsearched;
    }
    return counts;
}

TailCounts count_tail(const PassResult& pass, const PassCounts& counts)
{
    std::vector<int32_t> position(scan_slots, -1);
    for (size_t i = 0; i < pass.results.size(); i++)
        position[pass.results[i].query] = static_cast<int32_t>(i);
    auto tally = [&](const std::vector<uint32_t>& queries, bool raised) {
        uint32_t count = 0;
        for (uint32_t query : queries) {
            if (query >= scan_slots || position[query] < 0)
                continue;
            const QueryResult& result = pass.results[position[query]];
            count += raised ? !result.unsearched && result.rung == fallback_rung && pass.rung != fallback_rung
                            : result.unsearched;
        }
        return count;
    };
    TailCounts tail;
    tail.raised = tally(counts.tail_raised_queries, true);
    tail.unsearched = tally(counts.tail_unsearched_queries, false);
    tail.stopped = tally(counts.stopped_queries, false);
    return tail;
}

// records

uint32_t scaled_distance(uint32_t distance, int shift)
{
    return distance >> (2 * shift - 13);
}

std::vector<uint32_t> result_record(const QueryResult& result, int shift, uint32_t sequence)
{
    std::vector<uint32_t> words(9, 0xFFFFFFFFu);
    words[0] = (result.query & 0x7FFF)
             | (uint32_t(result.nearest.count) << 15)
             | (uint32_t(result.rung != 0 ? 1 : 0) << 19)
             | (uint32_t(result.out_of_range ? 1 : 0) << 20)
             | (uint32_t(result.unsearched ? 1 : 0) << 21)
             | ((sequence & 7) << 22)
             | ((uint32_t(result.rung) & 7) << 25)
             | (record_result << 28);
    for (int i = 0; i < result.nearest.count; i++) {
        const Neighbor& neighbor = result.nearest.entries[i];
        words[1 + i] = ((neighbor.index & 0x7FFF) << 17) | (scaled_distance(neighbor.distance, shift) & 0x1FFFF);
    }
    return words;
}

std::vector<uint32_t> pass_end_record(const PassResult& pass, const PassCounts& counts)
{
    MatchCounts matches = count_matches(pass.results);
    return {
        (record_pass_end << 28) | ((pass.sequence & 7) << 22) | (pass.status & 0xF),
        pass.sequence,
        static_cast<uint32_t>(pass.results.size()),
        0,
        pass.out_of_range,
        counts.cycles,
        (uint32_t(pass.rung) & 7) | (uint32_t(counts.census_cut ? 1 : 0) << 3) | ((pass.census.samples & 0xFFFF) << 16),
        counts.words_streamed,
        matches.matched,
        matches.full,
        matches.pairs,
        (counts.raised & 0xFFFF) | ((counts.unsearched & 0xFFFF) << 16),
        std::min(counts.raise_cycle, 0xFFFFFu),
        std::min(counts.cutoff_cycle, 0xFFFFFu),
        (counts.tail_raised & 0xFFFF) | ((counts.tail_unsearched & 0xFFFF) << 16),
        counts.stopped & 0xFFFF,
        std::min(counts.last_query_cycle, 0xFFFFFu),
    };
}

std::vector<uint32_t> build_record(const BuildReport& report)
{
    return {
        (record_build << 28) | ((uint32_t(report.shift) & 0xF) << 4) | (report.status & 0xF),
        report.voxels,
        report.placed,
        report.dropped_full,
        report.dropped_probe,
        (report.longest_displacement & 0x1F) | ((report.probes & 0xFFFFFF) << 8),
    };
}

std::vector<uint32_t> dump_record(const Scan& scan)
{
    std::vector<uint32_t> words;
    words.push_back((record_dump << 28) | (scan.valid ? status_complete : status_no_scan));
    words.push_back((scan.count(0) & 0x7FFF) | ((scan.count(1) & 0x7FFF) << 16));
    if (!scan.valid)
        return words;
    for (int port = 0; port < 2; port++)
        for (uint32_t first = 0; first < scan.count(port); first += burst_slots) {
            uint32_t count = std::min<uint32_t>(burst_slots, scan.count(port) - first);
            uint32_t index = port * port_slots + first;
            words.push_back((record_dump_block << 28) | (count << 16) | index);
            for (uint32_t slot = index; slot < index + count; slot++) {
                uint64_t word = slot_word(scan.slot(slot));
                words.push_back(static_cast<uint32_t>(word));
                words.push_back(static_cast<uint32_t>(word >> 32));
            }
        }
    return words;
}

std::vector<uint32_t> read_record(uint32_t address, uint32_t data)
{
    return {(record_read << 28) | (address & 0xFFFF), data};
}

std::vector<WordDifference> compare_words(const std::vector<uint32_t>& expected, const std::vector<uint32_t>& actual)
{
    std::vector<WordDifference> differences;
    size_t length = std::max(expected.size(), actual.size());
    for (size_t i = 0; i < length; i++) {
        uint32_t want = i < expected.size() ? expected[i] : 0;
        uint32_t got = i < actual.size() ? actual[i] : 0;
        if (i >= expected.size() || i >= actual.size() || want != got)
            differences.push_back({i, want, got});
    }
    return differences;
}

}
